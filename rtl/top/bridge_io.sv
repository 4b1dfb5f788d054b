// Bridge I/O registers

module bridge_io (
  input  logic        clk_bridge,

  // core side
  output logic [31:0] data_in,
  input  logic [31:0] data_out,
  input  logic        data_enable,
  input  logic [3:0]  byte_enable_out,
  output logic        txe_n,
  output logic        rxf_n,
  input  logic        write_n,
  input  logic        read_n,
  input  logic        output_enable_n,

  // pins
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

  // Register strobes in the I/O cells
  // The strobes start high so the bridge sees no access in the first cycles after configuration.
  logic write_n_q = 1'b1;
  logic read_n_q = 1'b1;
  logic output_enable_n_q = 1'b1;

  (* syn_useioff, keep *)
  always_ff @(posedge clk_bridge) begin
    write_n_q         <= write_n;
    read_n_q          <= read_n;
    output_enable_n_q <= output_enable_n;
  end

  // Synchronize the flags
  // A flag can change anywhere in the clock period at its I/O cell, so the falling-edge register
  // there can go metastable. The fabric register takes it half a period later, and a change
  // reaches the core at most one cycle late, which the bridge logic allows.
  logic txe_n_fall;
  logic rxf_n_fall;

  (* syn_useioff, keep *)
  always_ff @(negedge clk_bridge) begin
    txe_n_fall <= bridge_txe_n;
    rxf_n_fall <= bridge_rxf_n;
  end

  // Place each fabric register beside its pin (C14 and B13). nextpnr times every I/O register
  // on the rising edge, so it gives this half-period path a whole period and would place the
  // register anywhere.
  (* BEL = "X74/Y2/SLICEA.FF0" *)
  always_ff @(posedge clk_bridge) txe_n <= txe_n_fall;

  (* BEL = "X76/Y2/SLICEA.FF0" *)
  always_ff @(posedge clk_bridge) rxf_n <= rxf_n_fall;

  assign bridge_write_n         = write_n_q;
  assign bridge_read_n          = read_n_q;
  assign bridge_output_enable_n = output_enable_n_q;

  // Hold the bridge out of suspend and reset
  assign bridge_siwu_n  = 1'b1;
  assign bridge_reset_n = 1'b1;

  // Register data and byte enables in the I/O cells
  // Received byte enables are not used, so their input path is left open.
  logic [35:0] pad_out;
  logic [35:0] pad_in;

  assign pad_out = {byte_enable_out, data_out};

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : data_pad
    logic out_q;
    logic tristate_q = 1'b1;

    (* syn_useioff, keep *)
    always_ff @(posedge clk_bridge) begin
      out_q      <= pad_out[bit_index];
      tristate_q <= ~data_enable;
    end

    if (bit_index < 32) begin : data
      (* syn_useioff, keep *)
      always_ff @(posedge clk_bridge) data_in[bit_index] <= pad_in[bit_index];

      BB pad (.I(out_q), .T(tristate_q), .O(pad_in[bit_index]), .B(bridge_data[bit_index]));
    end else begin : byte_enable
      BB pad (.I(out_q), .T(tristate_q), .O(pad_in[bit_index]),
              .B(bridge_byte_enable[bit_index - 32]));
    end
  end

endmodule
