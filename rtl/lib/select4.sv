// Four-way select in two LUTs

module select4 #(
  parameter int WIDTH = 1
) (
  input  logic [1:0]            select,
  input  logic [3:0][WIDTH-1:0] in,
  output logic [WIDTH-1:0]      out
);

`ifdef SYNTHESIS
  // Build every bit from two kept LUT4s, because the mapper makes a four-way
  // select from three. The first LUT passes select[0] on when select[1] is
  // set, and the second uses it to pick input 2 or 3.
  localparam logic [15:0] FIRST  = 16'hF0CA;   // D ? C : (C ? B : A)
  localparam logic [15:0] SECOND = 16'hCAF0;   // D ? (C ? B : A) : C

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : bits
    logic low;

    logic_cut #(.INIT(FIRST)) first (
      .in({select[1], select[0], in[1][bit_index], in[0][bit_index]}), .out(low)
    );

    logic_cut #(.INIT(SECOND)) second (
      .in({select[1], low, in[3][bit_index], in[2][bit_index]}), .out(out[bit_index])
    );
  end
`else
  // Select directly in simulation, because thousands of LUT instances make
  // the Verilator build of a side take most of an hour.
  assign out = in[select];
`endif

endmodule
