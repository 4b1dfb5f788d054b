// Hold test design with a late capture clock

module hold_case #(
  parameter bit LATE_CLOCK = 1'b1
) (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q
);

  // Delay the clock through six LUTs
  logic [6:0] clock_chain;
  assign clock_chain[0] = clk;

  for (genvar stage = 0; stage < 6; stage++) begin : delay
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(clock_chain[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clock_chain[stage + 1])
    );
  end

  logic capture_clock;
  assign capture_clock = LATE_CLOCK ? clock_chain[6] : clk;

  // Launch on the pin clock
  logic [3:0] launch;
  logic [3:0] middle;
  always_ff @(posedge clk) begin
    launch <= d;
    middle <= launch + 4'd1;
  end

  // Capture one bit on the delayed clock, the rest on the pin clock
  always_ff @(posedge capture_clock) q[0] <= launch[0];
  always_ff @(posedge clk) q[3:1] <= middle[3:1] ^ launch[3:1];

endmodule
