// Concentrator top level

module abiuret_top
  import abiuret_pkg::*;
(
  // front-end boards, LVDS
  input  logic        reference_p,
  input  logic [31:0] link_p,
  output logic [3:0]  command_p,

  // SRAM, LVCMOS25
  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,

  // USB FIFO bridge, LVCMOS33
  input  logic        bridge_clock,
  inout  wire  [31:0] bridge_data,
  inout  wire  [3:0]  bridge_byte_enable,
  input  logic        bridge_txe_n,
  input  logic        bridge_rxf_n,
  output logic        bridge_write_n,
  output logic        bridge_read_n,
  output logic        bridge_output_enable_n,
  output logic        bridge_siwu_n,
  output logic        bridge_reset_n,

  // status, LVCMOS25
  output logic [3:0]  led
);

  logic clk_edge_bank7, clk_edge_bank6, clk_edge_bank2, clk_edge_bank3;
  logic clk_word_left, clk_word_right;
  logic clk_merge, clk_command, clk_sram, clk_bridge, clk_oscillator;
  logic reference_toggle;
  logic pll_left_lock, pll_right_lock, pll_sram_lock;
  logic eclk_stop, divider_reset, deserializer_reset;
  logic [3:0] start_eclk_stop, start_bank_reset;
  logic [1:0] start_divider_reset;

  // Generate the clocks
  clock_unit clock_unit (
    .reference(reference_p), .bridge_clock,
    .eclk_stop(start_eclk_stop), .divider_reset(start_divider_reset),
    .clk_edge_bank7, .clk_edge_bank6, .clk_edge_bank2, .clk_edge_bank3,
    .clk_word_left, .clk_word_right, .clk_merge, .clk_command, .clk_sram, .clk_bridge,
    .clk_oscillator, .reference_toggle, .pll_left_lock, .pll_right_lock, .pll_sram_lock
  );

  // Copy the start signals next to each bank and side
  // The sequencer sits in the core, and one route from it to all 38 start pins spreads over
  // most of an edge clock cycle. Every copy adds one command cycle to its signal, and every
  // step is eight cycles long, so the order of the steps is kept. keep stops synthesis from
  // merging the copies.
  for (genvar bank = 0; bank < 4; bank++) begin : start_bank
    logic eclk_stop_copy = 1'b0;
    logic reset_copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk_command) begin
      eclk_stop_copy <= eclk_stop;
      reset_copy     <= deserializer_reset;
    end

    assign start_eclk_stop[bank]  = eclk_stop_copy;
    assign start_bank_reset[bank] = reset_copy;
  end

  for (genvar side = 0; side < 2; side++) begin : start_side
    logic reset_copy = 1'b1;

    (* keep *)
    always_ff @(posedge clk_command) reset_copy <= divider_reset;

    assign start_divider_reset[side] = reset_copy;
  end

  // Place one input cell per link
  // Links 0 to 7 are in bank 7, 8 to 15 in bank 6, 16 to 23 in bank 2 and 24 to 31 in bank 3.
  logic [LINKS-1:0][3:0] link_sample;
  logic [LINKS-1:0] delay_load_n, delay_move, delay_direction;

  for (genvar link = 0; link < LINKS; link++) begin : link_cell
    localparam int BANK_INDEX = link / 8;
    logic clk_edge;
    if (BANK_INDEX == 0)      begin : bank7 assign clk_edge = clk_edge_bank7; end
    else if (BANK_INDEX == 1) begin : bank6 assign clk_edge = clk_edge_bank6; end
    else if (BANK_INDEX == 2) begin : bank2 assign clk_edge = clk_edge_bank2; end
    else                      begin : bank3 assign clk_edge = clk_edge_bank3; end

    link_phy phy (
      .pad(link_p[link]), .clk_edge,
      .clk_word(link < LINKS_PER_SIDE ? clk_word_left : clk_word_right),
      .clk_command, .deserializer_reset(start_bank_reset[BANK_INDEX]),
      .delay_load_n(delay_load_n[link]), .delay_move(delay_move[link]),
      .delay_direction(delay_direction[link]),
      .sample(link_sample[link])
    );
  end

  // Register the command outputs in the I/O cells
  // All four leave on the same command clock edge with matched clock-to-out. The clear
  // asserts only at configuration and on a reference loss, and acts without a clock edge,
  // because the command clock may have stopped with the reference and would otherwise
  // leave a high bit on the line until it returns.
  logic [BOARDS-1:0] command_out;
  logic              command_out_reset;

  (* syn_useioff, keep *)
  always_ff @(posedge clk_command or posedge command_out_reset) begin
    if (command_out_reset) command_p <= '0;
    else                   command_p <= command_out;
  end

  // Connect the SRAM pins
  logic [20:0] sram_address_core;
  logic [35:0] sram_data_out, sram_data_in;
  logic        sram_data_enable;
  logic [3:0]  sram_byte_write_n_core;
  logic        sram_write_n_core, sram_chip_enable_n_core, sram_advance_load_core;
  logic        sram_output_enable_n_core, sram_clock_enable_n_core;

  sram_io sram_io (
    .clk_sram,
    .address(sram_address_core), .data_out(sram_data_out), .data_enable(sram_data_enable),
    .data_in(sram_data_in), .byte_write_n(sram_byte_write_n_core),
    .write_n(sram_write_n_core), .chip_enable_n(sram_chip_enable_n_core),
    .advance_load(sram_advance_load_core), .output_enable_n(sram_output_enable_n_core),
    .clock_enable_n(sram_clock_enable_n_core),
    .sram_clock, .sram_address, .sram_data, .sram_byte_write_n, .sram_write_n,
    .sram_chip_enable_n, .sram_advance_load, .sram_output_enable_n, .sram_clock_enable_n
  );

  // Connect the bridge pins
  logic [31:0] bridge_data_in, bridge_data_out;
  logic        bridge_data_enable;
  logic [3:0]  bridge_byte_enable_out;
  logic        bridge_txe_n_q, bridge_rxf_n_q;
  logic        bridge_write_n_core, bridge_read_n_core, bridge_output_enable_n_core;

  bridge_io bridge_io (
    .clk_bridge,
    .data_in(bridge_data_in), .data_out(bridge_data_out), .data_enable(bridge_data_enable),
    .byte_enable_out(bridge_byte_enable_out), .txe_n(bridge_txe_n_q), .rxf_n(bridge_rxf_n_q),
    .write_n(bridge_write_n_core), .read_n(bridge_read_n_core),
    .output_enable_n(bridge_output_enable_n_core),
    .bridge_data, .bridge_byte_enable, .bridge_txe_n, .bridge_rxf_n,
    .bridge_write_n, .bridge_read_n, .bridge_output_enable_n, .bridge_siwu_n, .bridge_reset_n
  );

  // Instantiate the core
  concentrator_core core (
    .clk_word_left, .clk_word_right, .clk_merge, .clk_command, .clk_sram,
    .clk_bridge, .clk_oscillator,
    .reference_toggle, .pll_left_lock, .pll_right_lock, .pll_sram_lock,
    .eclk_stop, .divider_reset, .deserializer_reset,
    .link_sample, .delay_load_n, .delay_move, .delay_direction,
    .command_out, .command_out_reset,
    .sram_address(sram_address_core), .sram_data_out, .sram_data_enable, .sram_data_in,
    .sram_byte_write_n(sram_byte_write_n_core), .sram_write_n(sram_write_n_core),
    .sram_chip_enable_n(sram_chip_enable_n_core), .sram_advance_load(sram_advance_load_core),
    .sram_output_enable_n(sram_output_enable_n_core),
    .sram_clock_enable_n(sram_clock_enable_n_core),
    .bridge_data_in, .bridge_data_out, .bridge_data_enable, .bridge_byte_enable_out,
    .bridge_txe_n(bridge_txe_n_q), .bridge_rxf_n(bridge_rxf_n_q),
    .bridge_write_n(bridge_write_n_core), .bridge_read_n(bridge_read_n_core),
    .bridge_output_enable_n(bridge_output_enable_n_core),
    .status_led(led),
    .test_time_step_valid(1'b0), .test_time_step(48'd0)
  );

endmodule
