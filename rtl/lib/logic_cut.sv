// Single LUT kept apart

module logic_cut #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic [3:0] in,
  output logic       out
);

`ifdef SYNTHESIS
  (* keep *)
  LUT4 #(.INIT(INIT)) lut (.A(in[0]), .B(in[1]), .C(in[2]), .D(in[3]), .Z(out));
`else
  // Select in a tree as the LUT does, so that an unknown input whose value
  // does not matter gives a known output in four-state simulation.
  logic [7:0] half;
  logic [3:0] quarter;
  logic [1:0] pair;

  assign half    = in[3] ? INIT[15:8]    : INIT[7:0];
  assign quarter = in[2] ? half[7:4]     : half[3:0];
  assign pair    = in[1] ? quarter[3:2]  : quarter[1:0];
  assign out     = in[0] ? pair[1]       : pair[0];
`endif

endmodule
