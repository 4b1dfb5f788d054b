// Link input cell

module link_phy (
  input  logic       pad,
  input  logic       clk_edge,
  input  logic       clk_word,
  input  logic       clk_command,
  input  logic       deserializer_reset,

  input  logic       delay_load_n,
  input  logic       delay_move,
  input  logic       delay_direction,

  output logic [3:0] sample
);

  logic delayed;
  logic [3:0] captured;

  // Register the reset next to the pin
  // A copy per link keeps the route to RST short. keep stops synthesis from merging the
  // 32 copies.
  logic start_reset = 1'b1;

  (* keep *)
  always_ff @(posedge clk_command) start_reset <= deserializer_reset;

  // Delay the input, 128 taps from tap 0
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(pad), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG()
  );

  // Deserialize 1:4 on the edge clock
  IDDRX2F deserializer (
    .D(delayed), .ECLK(clk_edge), .SCLK(clk_word), .RST(start_reset), .ALIGNWD(1'b0),
    .Q0(captured[0]), .Q1(captured[1]), .Q2(captured[2]), .Q3(captured[3])
  );

  // Put the earliest bit (Q0) on bit 3
  assign sample = {captured[0], captured[1], captured[2], captured[3]};

endmodule
