// SRAM I/O cells alone

module io_top (
  input  logic        clk_sram,
  output logic        check,

  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n
);

  // Drive the core side from an accumulator and fold the read data into one
  // pin, so that every port of this top has a pin. A shift register would not
  // do, because yosys merges the I/O registers with its equal stages.
  logic [63:0] pattern = '0;
  logic [35:0] data_in;

  always_ff @(posedge clk_sram) begin
    pattern <= pattern + 64'h9E37_79B9_7F4A_7C15;
    check   <= ^data_in;
  end

  // tie the two fixed controls low, as the controller does
  sram_io sram_io (
    .clk_sram, .address(pattern[20:0]), .data_out(pattern[56:21]), .data_enable(pattern[57]),
    .data_in, .byte_write_n({4{pattern[58]}}), .write_n(pattern[58]), .chip_enable_n(pattern[59]),
    .advance_load(1'b0), .output_enable_n(pattern[60]), .clock_enable_n(1'b0),
    .sram_clock, .sram_address, .sram_data, .sram_byte_write_n, .sram_write_n,
    .sram_chip_enable_n, .sram_advance_load, .sram_output_enable_n, .sram_clock_enable_n
  );

endmodule
