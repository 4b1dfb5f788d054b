// Bridge I/O cells alone

module io_top (
  input  logic        bridge_clock,
  output logic        check,

  inout  wire  [31:0] bridge_data,
  inout  wire  [3:0]  bridge_byte_enable,
  input  logic        bridge_txe_n,
  input  logic        bridge_rxf_n,
  output logic        bridge_write_n,
  output logic        bridge_read_n,
  output logic        bridge_output_enable_n,
  output logic        bridge_siwu_n,
  output logic        bridge_reset_n
);

  // Drive the core side from an accumulator and fold the inputs into one
  // pin, so that every port of this top has a pin and no register is merged
  logic [63:0] pattern = '0;
  logic [31:0] data_in;
  logic        txe_n;
  logic        rxf_n;

  always_ff @(posedge bridge_clock) begin
    pattern <= pattern + 64'h9E37_79B9_7F4A_7C15;
    check   <= ^{data_in, txe_n, rxf_n};
  end

  bridge_io bridge_io (
    .clk_bridge(bridge_clock),
    .data_in, .data_out(pattern[31:0]), .data_enable(pattern[32]), .byte_enable_out(pattern[36:33]),
    .txe_n, .rxf_n, .write_n(pattern[37]), .read_n(pattern[38]), .output_enable_n(pattern[39]),
    .bridge_data, .bridge_byte_enable, .bridge_txe_n, .bridge_rxf_n,
    .bridge_write_n, .bridge_read_n, .bridge_output_enable_n, .bridge_siwu_n, .bridge_reset_n
  );

endmodule
