// Concentrator core

module concentrator_core
  import abiuret_pkg::*;
#(
  parameter int DWELL = TAP_DWELL
) (
  // clocks from the clock unit
  input  logic        clk_word_left,     // 100 MHz, CLKDIVF of the left side
  input  logic        clk_word_right,    // 100 MHz, CLKDIVF of the right side
  input  logic        clk_merge,         // 75 MHz
  input  logic        clk_command,       // 50 MHz, phase of the reference
  input  logic        clk_sram,          // 125 MHz from the bridge clock
  input  logic        clk_bridge,        // 100 MHz bridge clock
  input  logic        clk_oscillator,    // about 38 MHz, OSCG
  input  logic        reference_toggle,  // reference divided by two in the clock unit, for loss detection
  input  logic        pll_left_lock,
  input  logic        pll_right_lock,
  input  logic        pll_sram_lock,

  // controlled deserializer start
  output logic        eclk_stop,         // ECLKSYNCB STOP, all four banks
  output logic        divider_reset,     // CLKDIVF RST, both sides
  output logic        deserializer_reset,// IDDRX2F RST, every link

  // link pairs, word clock of the link's side
  input  logic [LINKS-1:0][3:0] link_sample,  // IDDRX2F samples, bit 3 received first
  output logic [LINKS-1:0] delay_load_n,
  output logic [LINKS-1:0] delay_move,
  output logic [LINKS-1:0] delay_direction,

  // command outputs, clk_command
  output logic [BOARDS-1:0] command_out,
  output logic        command_out_reset, // clears the I/O registers of the command outputs

  // SRAM, clk_sram, registered in the I/O cells by the top level
  output logic [20:0] sram_address,
  output logic [35:0] sram_data_out,
  output logic        sram_data_enable,  // drive sram_data_out this cycle
  input  logic [35:0] sram_data_in,      // sampled by the top level's input registers
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,

  // bridge, clk_bridge, registered in the I/O cells by the top level
  input  logic [31:0] bridge_data_in,
  output logic [31:0] bridge_data_out,
  output logic        bridge_data_enable,
  output logic [3:0]  bridge_byte_enable_out,
  input  logic        bridge_txe_n,      // transmit FIFO has space
  input  logic        bridge_rxf_n,      // receive FIFO has data
  output logic        bridge_write_n,
  output logic        bridge_read_n,
  output logic        bridge_output_enable_n,

  // status
  output logic [3:0]  status_led,

  // Steps the time base for testbenches that need hours of chip time. The
  // top level ties both to zero, so the image carries none of it.
  input  logic        test_time_step_valid,  // clk_command
  input  logic [47:0] test_time_step
);

  // power-on reset of the supervisor, from flip-flop initial values
  /* verilator lint_off PROCASSINIT */
  logic [7:0] power_on = 8'hFF;
  logic       rst_oscillator;

  always_ff @(posedge clk_oscillator) power_on <= {power_on[6:0], 1'b0};
  assign rst_oscillator = power_on[7];

  // bridge clock evidence for the supervisor
  logic [2:0] bridge_divider = 3'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_bridge) bridge_divider <= bridge_divider + 1'b1;

  // supervisor and domain resets
  logic supervisor_word_left, supervisor_word_right, supervisor_merge;
  logic supervisor_command, supervisor_sram, supervisor_bridge;
  logic [1:0] supervisor_settings;
  logic rst_word_left, rst_word_right, rst_merge, rst_command, rst_sram, rst_bridge;
  logic start_request, start_done, supervisor_start, rst_start;
  logic supervisor_command_output, rst_command_output;
  logic reference_present, bridge_present, reference_lost;

  logic        supervisor_request, supervisor_write, supervisor_done, supervisor_error;
  logic [11:0] supervisor_address;
  logic [31:0] supervisor_write_data, supervisor_read_data;

  supervisor supervisor (
    .clk(clk_oscillator), .rst(rst_oscillator),
    .reference_toggle, .bridge_toggle(bridge_divider[2]),
    .pll_left_lock, .pll_right_lock, .pll_sram_lock,
    .start_request, .start_done, .reset_start(supervisor_start),
    .reset_command_output(supervisor_command_output),
    .reset_word_left(supervisor_word_left), .reset_word_right(supervisor_word_right),
    .reset_merge(supervisor_merge), .reset_command(supervisor_command),
    .reset_sram(supervisor_sram), .reset_bridge(supervisor_bridge),
    .reset_settings_left(supervisor_settings[0]), .reset_settings_right(supervisor_settings[1]),
    .reference_present, .bridge_present, .reference_lost_flag(reference_lost),
    .reg_request(supervisor_request), .reg_write(supervisor_write),
    .reg_address(supervisor_address), .reg_write_data(supervisor_write_data),
    .reg_done(supervisor_done), .reg_read_data(supervisor_read_data),
    .reg_address_error(supervisor_error)
  );

  reset_sync word_left_reset  (.clk(clk_word_left),  .rst_in(supervisor_word_left),  .rst_out(rst_word_left));
  reset_sync word_right_reset (.clk(clk_word_right), .rst_in(supervisor_word_right), .rst_out(rst_word_right));
  reset_sync merge_reset      (.clk(clk_merge),      .rst_in(supervisor_merge),      .rst_out(rst_merge));
  reset_sync command_reset    (.clk(clk_command),    .rst_in(supervisor_command),    .rst_out(rst_command));
  reset_sync start_reset      (.clk(clk_command),    .rst_in(supervisor_start),      .rst_out(rst_start));
  reset_sync command_output_reset (.clk(clk_command), .rst_in(supervisor_command_output),
                                   .rst_out(rst_command_output));
  reset_sync sram_reset       (.clk(clk_sram),       .rst_in(supervisor_sram),       .rst_out(rst_sram));
  reset_sync bridge_reset     (.clk(clk_bridge),     .rst_in(supervisor_bridge),     .rst_out(rst_bridge));

  // Copy the SRAM reset for each unit of the domain. Every copy is set with
  // the synchronized reset and released one cycle after it, so all SRAM
  // units leave reset on the same edge.
  localparam int SRAM_RESET_COPIES = 5;
  localparam int SRAM_RESET_FIFOS = 0, SRAM_RESET_CONTROLLER = 1, SRAM_RESET_FRAMER = 2,
                 SRAM_RESET_OUTPUT = 3, SRAM_RESET_REGISTERS = 4;
  logic [SRAM_RESET_COPIES-1:0] rst_sram_copy;

  for (genvar copy = 0; copy < SRAM_RESET_COPIES; copy++) begin : sram_reset_tree
    (* keep *)
    always_ff @(posedge clk_sram or posedge rst_sram) begin
      if (rst_sram) rst_sram_copy[copy] <= 1'b1;
      else          rst_sram_copy[copy] <= 1'b0;
    end
  end

  // Copy the bridge reset for each unit of the domain in the same way. One
  // net to all 1,549 reset pins of the domain took up to 9.3 ns of the
  // 10 ns bridge cycle on a full die.
  localparam int BRIDGE_RESET_COPIES = 9;
  localparam int BRIDGE_RESET_OUTPUT = 0, BRIDGE_RESET_BRIDGE = 1, BRIDGE_RESET_HUB = 2,
                 BRIDGE_RESET_CROSSING = 3;
  logic [BRIDGE_RESET_COPIES-1:0] rst_bridge_copy;

  for (genvar copy = 0; copy < BRIDGE_RESET_COPIES; copy++) begin : bridge_reset_tree
    (* keep *)
    always_ff @(posedge clk_bridge or posedge rst_bridge) begin
      if (rst_bridge) rst_bridge_copy[copy] <= 1'b1;
      else            rst_bridge_copy[copy] <= 1'b0;
    end
  end

  // Give the burst and side FIFOs a merge reset of their own, synchronized
  // beside them, so that its assertion reaches the SRAM side of the crossing
  // within one SRAM cycle wherever the merge tree is placed.
  logic rst_merge_burst;
  reset_sync merge_burst_reset (.clk(clk_merge), .rst_in(supervisor_merge), .rst_out(rst_merge_burst));

  // controlled deserializer start, timed from the reference phase, reset
  // only with the whole acquisition side
  logic start_request_command;

  sync_bits #(.WIDTH(1)) start_request_sync (
    .clk(clk_command), .rst(rst_start), .in(start_request), .out(start_request_command)
  );

  deserializer_start deserializer_start (
    .clk(clk_command), .rst(rst_start), .start_request(start_request_command),
    .eclk_stop, .divider_reset, .deserializer_reset, .start_done
  );

  // time base and epochs
  logic                            sync_start;
  logic [LINKS-1:0]                sync_silent;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]                     command_time;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            command_epoch_valid;
  logic [47:0]                     command_epoch_start;
  logic [11:0]                     command_epoch_number;
  logic [1:0][47:0]                side_time;
  logic [1:0]                      side_tick_microsecond, side_tick_interval;
  logic [1:0]                      side_epoch_valid, side_epoch_event;
  logic [1:0][47:0]                side_epoch_start;
  logic [1:0][11:0]                side_epoch_number;
  logic [1:0][LINKS_PER_SIDE-1:0]  side_epoch_silent;
  logic [47:0]                     merge_time;
  logic                            epoch_next_valid;
  logic [47:0]                     epoch_next_start;
  logic [11:0]                     epoch_next_number;

  // time copy resets, one leaf of each side's word reset tree
  logic [1:0] time_copy_rst;

  time_base time_base (
    .clk_command, .rst_command, .sync_start, .sync_silent,
    .step_valid(test_time_step_valid), .step_units(test_time_step),
    .command_time, .command_epoch_valid, .command_epoch_start, .command_epoch_number,
    .clk_word_left, .rst_word_left(time_copy_rst[0]),
    .left_time(side_time[0]), .left_tick_microsecond(side_tick_microsecond[0]),
    .left_tick_interval(side_tick_interval[0]), .left_epoch_valid(side_epoch_valid[0]),
    .left_epoch_start(side_epoch_start[0]), .left_epoch_number(side_epoch_number[0]),
    .left_epoch_event(side_epoch_event[0]), .left_epoch_silent(side_epoch_silent[0]),
    .clk_word_right, .rst_word_right(time_copy_rst[1]),
    .right_time(side_time[1]), .right_tick_microsecond(side_tick_microsecond[1]),
    .right_tick_interval(side_tick_interval[1]), .right_epoch_valid(side_epoch_valid[1]),
    .right_epoch_start(side_epoch_start[1]), .right_epoch_number(side_epoch_number[1]),
    .right_epoch_event(side_epoch_event[1]), .right_epoch_silent(side_epoch_silent[1]),
    .clk_merge, .rst_merge, .merge_time, .epoch_next_valid, .epoch_next_start, .epoch_next_number
  );

  // command outputs
  logic [LINKS-1:0]      command_request, command_done;
  logic [LINKS-1:0][2:0] command_opcode;

  logic        command_reg_request, command_reg_write, command_reg_done, command_reg_error;
  logic [11:0] command_reg_address;
  logic [31:0] command_reg_write_data, command_reg_read_data;

  command_unit command_unit (
    .clk(clk_command), .rst(rst_command), .rst_start, .rst_output(rst_command_output),
    .command_request, .command_opcode, .command_done, .command_out,
    .sync_start, .sync_silent,
    .epoch_valid(command_epoch_valid), .epoch_start(command_epoch_start), .epoch_number(command_epoch_number),
    .reg_request(command_reg_request), .reg_write(command_reg_write), .reg_address(command_reg_address),
    .reg_write_data(command_reg_write_data), .reg_done(command_reg_done),
    .reg_read_data(command_reg_read_data), .reg_address_error(command_reg_error)
  );

  assign command_out_reset = rst_command_output;

  // links, one side at a time
  logic [1:0] side_clk, side_rst;
  assign side_clk = {clk_word_right, clk_word_left};
  assign side_rst = {rst_word_right, rst_word_left};

  logic [LINKS-1:0]         fifo_empty, fifo_read;
  logic [LINKS-1:0][35:0]   fifo_data;
  logic [10:0]              eye_read_address;
  logic [1:0][7:0]          eye_read_data;

  logic [1:0]        side_reg_request, side_reg_write, side_reg_done, side_reg_error;
  logic [1:0][11:0]  side_reg_address;
  logic [1:0][31:0]  side_reg_write_data, side_reg_read_data;

  for (genvar side = 0; side < 2; side++) begin : link_side
    localparam int BASE = side * LINKS_PER_SIDE;

    logic [LINKS_PER_SIDE-1:0]       word_valid, link_ready, retrain_request;
    logic [LINKS_PER_SIDE-1:0][31:0] word;
    logic [LINKS_PER_SIDE-1:0]       link_up, link_ack_pending;
    logic [LINKS_PER_SIDE-1:0][7:0]  link_epoch;
    logic [LINKS_PER_SIDE-1:0][7:0]  count_event;
    logic [LINKS_PER_SIDE-1:0][11:0] fifo_level;
    logic [LINKS_PER_SIDE-1:0][15:0] channel_mask;
    logic [LINKS_PER_SIDE-1:0][6:0]  energy_threshold;
    logic [LINKS_PER_SIDE-1:0]       filter_event;

    // Copy the side's word reset once per group of four links and once for
    // each shared unit. Every copy is set with the synchronized reset and
    // released one cycle after it, so all of them leave reset on the same
    // edge. The receivers build the same tree inside their side.
    localparam int RESET_GROUPS   = LINKS_PER_SIDE / 4;
    localparam int RESET_SPLIT    = RESET_GROUPS;
    localparam int RESET_COUNTERS = RESET_GROUPS + 1;
    localparam int RESET_PEAKS    = RESET_GROUPS + 2;
    localparam int RESET_FANOUT   = RESET_GROUPS + 3;
    localparam int RESET_TIME     = RESET_GROUPS + 4;
    localparam int RESET_FILTERS  = RESET_GROUPS + 5;
    localparam int RESET_COPIES   = RESET_GROUPS + 6;
    logic [RESET_COPIES-1:0] word_rst;

    for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : word_reset_tree
      (* keep *)
      always_ff @(posedge side_clk[side] or posedge side_rst[side]) begin
        if (side_rst[side]) word_rst[copy] <= 1'b1;
        else                word_rst[copy] <= 1'b0;
      end
    end

    assign time_copy_rst[side] = word_rst[RESET_TIME];

    // Copy the merge domain reset for this side's link FIFOs
    logic merge_reset_copy;

    (* keep *)
    always_ff @(posedge clk_merge or posedge rst_merge) begin
      if (rst_merge) merge_reset_copy <= 1'b1;
      else           merge_reset_copy <= 1'b0;
    end

    // split the side's registers between receivers and decoders
    logic [1:0]       unit_request, unit_done, unit_error;
    logic             unit_write;
    logic [11:0]      unit_address;
    logic [31:0]      unit_write_data;
    logic [1:0][31:0] unit_read_data;

    register_split #(.REGISTER_REQUEST(1'b1)) register_split (
      .clk(side_clk[side]), .rst(word_rst[RESET_SPLIT]),
      .reg_request(side_reg_request[side]), .reg_write(side_reg_write[side]),
      .reg_address(side_reg_address[side]), .reg_write_data(side_reg_write_data[side]),
      .reg_done(side_reg_done[side]), .reg_read_data(side_reg_read_data[side]),
      .reg_address_error(side_reg_error[side]),
      .unit_request, .unit_write, .unit_address, .unit_write_data,
      .unit_done, .unit_read_data, .unit_address_error(unit_error)
    );

    // Copy the deserializer reset beside each side. The route from the
    // sequencer to both sides came within 0.27 ns of a word clock period, and
    // the extra command cycle is far inside the eight-cycle start step.
    /* verilator lint_off PROCASSINIT */
    logic phase_reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_command) phase_reset <= deserializer_reset;

    receiver_side #(.DWELL(DWELL)) receivers (
      .clk(side_clk[side]), .rst(side_rst[side]), .phase_reset,
      .link_sample(link_sample[BASE +: LINKS_PER_SIDE]),
      .delay_load_n(delay_load_n[BASE +: LINKS_PER_SIDE]),
      .delay_move(delay_move[BASE +: LINKS_PER_SIDE]),
      .delay_direction(delay_direction[BASE +: LINKS_PER_SIDE]),
      .command_request(command_request[BASE +: LINKS_PER_SIDE]),
      .command_opcode(command_opcode[BASE +: LINKS_PER_SIDE]),
      .command_done(command_done[BASE +: LINKS_PER_SIDE]),
      .word_valid, .word, .link_ready, .retrain_request,
      .full_retrain_request(1'b0),
      .reg_request(unit_request[0]), .reg_write(unit_write), .reg_address(unit_address),
      .reg_write_data(unit_write_data), .reg_done(unit_done[0]),
      .reg_read_data(unit_read_data[0]), .reg_address_error(unit_error[0]),
      .eye_clk(clk_bridge), .eye_read_address, .eye_read_data(eye_read_data[side]),
      .sweep_start(), .sweep_done(), .choice_done(), .chosen_rule(), .chosen_tap(),
      .align_start(), .align_done(), .align_ok(), .chosen_slip()
    );

    // give every group of decoders its own copy of the time base
    logic [LINKS_PER_SIDE-1:0][47:0] link_time, link_epoch_start;
    logic [LINKS_PER_SIDE-1:0][11:0] link_epoch_number;
    logic [LINKS_PER_SIDE-1:0]       link_tick_microsecond, link_tick_interval;
    logic [LINKS_PER_SIDE-1:0]       link_epoch_valid, link_epoch_event, link_epoch_silent;

    time_fanout #(.GROUP_LINKS(4)) time_fanout (
      .clk(side_clk[side]), .rst(word_rst[RESET_FANOUT]),
      .time_base(side_time[side]), .tick_microsecond(side_tick_microsecond[side]),
      .tick_interval(side_tick_interval[side]), .epoch_valid(side_epoch_valid[side]),
      .epoch_start(side_epoch_start[side]), .epoch_number(side_epoch_number[side]),
      .epoch_event(side_epoch_event[side]), .epoch_silent(side_epoch_silent[side]),
      .link_time, .link_tick_microsecond, .link_tick_interval, .link_epoch_valid,
      .link_epoch_start, .link_epoch_number, .link_epoch_event, .link_epoch_silent
    );

    for (genvar index = 0; index < LINKS_PER_SIDE; index++) begin : link
      logic        write_enable, write_full, write_in_reset;
      logic [35:0] write_data;
      logic [11:0] write_level;

      // Register link_ready at the decoder, because the receiver sits apart
      // and the flag feeds the decoder's up and down decisions. The decoder
      // sees a change one cycle later, three cycles ahead of any word.
      logic decoder_link_ready;
      logic link_rst;

      assign link_rst = word_rst[index / 4];

      always_ff @(posedge side_clk[side] or posedge link_rst) begin
        if (link_rst) decoder_link_ready <= 1'b0;
        else          decoder_link_ready <= link_ready[index];
      end

      link_decoder decoder (
        .clk(side_clk[side]), .rst(link_rst),
        .word_valid(word_valid[index]), .word(word[index]), .link_ready(decoder_link_ready),
        .retrain_request(retrain_request[index]),
        .time_base(link_time[index]), .tick_microsecond(link_tick_microsecond[index]),
        .tick_interval(link_tick_interval[index]),
        .epoch_valid(link_epoch_valid[index]), .epoch_start(link_epoch_start[index]),
        .epoch_number(link_epoch_number[index]), .epoch_event(link_epoch_event[index]),
        .epoch_silent(link_epoch_silent[index]),
        .write_enable, .write_data, .write_level, .write_full, .write_in_reset,
        .channel_mask(channel_mask[index]), .energy_threshold(energy_threshold[index]),
        .filter_event(filter_event[index]),
        .link_up(link_up[index]), .link_ack_pending(link_ack_pending[index]),
        .link_epoch(link_epoch[index]), .count_event(count_event[index])
      );

      async_fifo #(.WIDTH(36), .ADDRESS_BITS(11)) fifo (
        .write_clk(side_clk[side]), .write_rst_in(link_rst),
        .write_enable, .write_data, .write_full, .write_level, .write_in_reset,
        .read_clk(clk_merge), .read_rst_in(merge_reset_copy),
        .read_enable(fifo_read[BASE + index]), .read_data(fifo_data[BASE + index]),
        .read_empty(fifo_empty[BASE + index]), .read_level(), .read_in_reset()
      );

      assign fifo_level[index] = write_level;
    end

    // decoder registers: counters and status, the FIFO peaks at 0x020, then
    // the filter counters at 0x030 and the filter settings at 0x040
    logic        peak_select, filter_select;
    logic        counters_done, counters_error, peaks_done, peaks_error, filters_done, filters_error;
    logic [31:0] counters_read_data, peaks_read_data, filters_read_data;

    assign peak_select   = unit_address[11:4] == 8'h02;
    assign filter_select = unit_address[11:4] == 8'h03 || unit_address[11:4] == 8'h04;

    link_counters counters (
      .clk(side_clk[side]), .rst(word_rst[RESET_COUNTERS]),
      .count_event, .link_up, .link_ack_pending, .link_epoch,
      .reg_request(unit_request[1] && !peak_select && !filter_select), .reg_write(unit_write), .reg_address(unit_address),
      .reg_write_data(unit_write_data), .reg_done(counters_done),
      .reg_read_data(counters_read_data), .reg_address_error(counters_error)
    );

    fifo_peaks #(.COUNT(LINKS_PER_SIDE), .LEVEL_BITS(12)) peaks (
      .clk(side_clk[side]), .rst(word_rst[RESET_PEAKS]), .level(fifo_level),
      .reg_request(unit_request[1] && peak_select), .reg_write(unit_write),
      .reg_index(unit_address[3:0]), .reg_done(peaks_done),
      .reg_read_data(peaks_read_data), .reg_address_error(peaks_error)
    );

    // Give the filter settings a reset of their own that the supervisor
    // asserts only at configuration and for a host reset of this side
    logic settings_rst;

    reset_sync settings_reset (.clk(side_clk[side]), .rst_in(supervisor_settings[side]), .rst_out(settings_rst));

    link_filters filters (
      .clk(side_clk[side]), .rst(word_rst[RESET_FILTERS]), .settings_rst,
      .filter_event, .channel_mask, .energy_threshold,
      .reg_request(unit_request[1] && filter_select), .reg_write(unit_write),
      .reg_index({unit_address[6], unit_address[3:0]}), .reg_write_data(unit_write_data),
      .reg_done(filters_done), .reg_read_data(filters_read_data), .reg_address_error(filters_error)
    );

    // The peaks and the filters give 0 outside their answers, so one level
    // of logic selects the data as the split did with two units.
    assign unit_done[1]      = counters_done || peaks_done || filters_done;
    assign unit_read_data[1] = counters_done ? counters_read_data : peaks_read_data | filters_read_data;
    assign unit_error[1]     = counters_done ? counters_error : peaks_error || filters_error;
  end

  // merge tree
  logic        merge_valid, merge_ready, merge_boundary;
  logic [63:0] merge_record;
  logic [11:0] merge_epoch;
  logic [11:0] tree_epoch;
  logic [31:0] late_count;
  logic [LINKS-1:0] link_present, link_done;

  merge_tree merge_tree (
    .clk(clk_merge), .reset(rst_merge),
    .fifo_empty, .fifo_data, .fifo_read,
    .time_base(merge_time), .epoch_next_valid, .epoch_next_start, .epoch_next_number,
    .out_valid(merge_valid), .out_ready(merge_ready), .out_boundary(merge_boundary),
    .out_record(merge_record), .out_epoch(merge_epoch),
    .epoch_number(tree_epoch), .late_count, .link_present, .link_done
  );

  // merge domain registers: tree status, then the burst writer
  logic        merge_reg_request, merge_reg_write, merge_reg_done, merge_reg_error;
  logic [11:0] merge_reg_address;
  logic [31:0] merge_reg_write_data, merge_reg_read_data;

  logic [1:0]       merge_unit_request, merge_unit_done, merge_unit_error;
  logic             merge_unit_write;
  logic [11:0]      merge_unit_address;
  logic [31:0]      merge_unit_write_data;
  logic [1:0][31:0] merge_unit_read_data;

  register_split merge_register_split (
    .clk(clk_merge), .rst(rst_merge),
    .reg_request(merge_reg_request), .reg_write(merge_reg_write), .reg_address(merge_reg_address),
    .reg_write_data(merge_reg_write_data), .reg_done(merge_reg_done),
    .reg_read_data(merge_reg_read_data), .reg_address_error(merge_reg_error),
    .unit_request(merge_unit_request), .unit_write(merge_unit_write),
    .unit_address(merge_unit_address), .unit_write_data(merge_unit_write_data),
    .unit_done(merge_unit_done), .unit_read_data(merge_unit_read_data),
    .unit_address_error(merge_unit_error)
  );

  logic [12:0] burst_write_level;

  merge_status merge_status (
    .clk(clk_merge), .rst(rst_merge),
    .tree_epoch, .late_count, .link_present, .link_done, .burst_level(burst_write_level),
    .reg_request(merge_unit_request[0]), .reg_write(merge_unit_write),
    .reg_address(merge_unit_address), .reg_done(merge_unit_done[0]),
    .reg_read_data(merge_unit_read_data[0]), .reg_address_error(merge_unit_error[0])
  );

  // burst FIFO and the boundary side FIFO into the SRAM domain
  logic        burst_write_enable, burst_write_full, burst_write_in_reset;
  logic [71:0] burst_write_data;
  logic        side_write_enable, side_write_full, side_write_in_reset;
  logic [60:0] side_write_data;
  logic [4:0]  side_write_level;

  burst_writer burst_writer (
    .clk(clk_merge), .rst(rst_merge),
    .merge_valid, .merge_ready, .merge_boundary, .merge_record, .merge_epoch,
    .burst_write_enable, .burst_write_data, .burst_write_full, .burst_write_level, .burst_write_in_reset,
    .side_write_enable, .side_write_data, .side_write_full, .side_write_level, .side_write_in_reset,
    .reg_request(merge_unit_request[1]), .reg_write(merge_unit_write),
    .reg_address(merge_unit_address), .reg_write_data(merge_unit_write_data),
    .reg_done(merge_unit_done[1]), .reg_read_data(merge_unit_read_data[1]),
    .reg_address_error(merge_unit_error[1])
  );

  logic        burst_read_enable, burst_read_empty, burst_read_in_reset;
  logic [71:0] burst_read_data;
  logic [12:0] burst_read_level;
  logic        side_read_enable, side_read_empty, side_read_in_reset;
  logic [60:0] side_read_data;

  async_fifo #(.WIDTH(72), .ADDRESS_BITS(12), .READ_RESET_TREE(1'b1)) burst_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge_burst),
    .write_enable(burst_write_enable), .write_data(burst_write_data),
    .write_full(burst_write_full), .write_level(burst_write_level), .write_in_reset(burst_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram_copy[SRAM_RESET_FIFOS]),
    .read_enable(burst_read_enable), .read_data(burst_read_data), .read_empty(burst_read_empty),
    .read_level(burst_read_level), .read_in_reset(burst_read_in_reset)
  );

  async_fifo #(.WIDTH(61), .ADDRESS_BITS(4), .READ_RESET_TREE(1'b1)) side_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge_burst),
    .write_enable(side_write_enable), .write_data(side_write_data),
    .write_full(side_write_full), .write_level(side_write_level), .write_in_reset(side_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram_copy[SRAM_RESET_FIFOS]),
    .read_enable(side_read_enable), .read_data(side_read_data), .read_empty(side_read_empty),
    .read_level(), .read_in_reset(side_read_in_reset)
  );

  // SRAM controller and framer
  logic        framer_read_request, mark_valid, mark_pop, open_pending, record_valid, settled;
  logic [20:0] write_pointer, stored_pointer, mark_position;
  logic [31:0] loss_total, mark_loss;
  logic [11:0] mark_epoch, open_epoch;
  logic [71:0] record_code;

  logic        sram_reg_request, sram_reg_write, sram_reg_done, sram_reg_error;
  logic [11:0] sram_reg_address;
  logic [31:0] sram_reg_write_data, sram_reg_read_data;

  logic [1:0]       sram_unit_request, sram_unit_done, sram_unit_error;
  logic             sram_unit_write;
  logic [11:0]      sram_unit_address;
  logic [31:0]      sram_unit_write_data;
  logic [1:0][31:0] sram_unit_read_data;

  register_split sram_register_split (
    .clk(clk_sram), .rst(rst_sram_copy[SRAM_RESET_REGISTERS]),
    .reg_request(sram_reg_request), .reg_write(sram_reg_write), .reg_address(sram_reg_address),
    .reg_write_data(sram_reg_write_data), .reg_done(sram_reg_done),
    .reg_read_data(sram_reg_read_data), .reg_address_error(sram_reg_error),
    .unit_request(sram_unit_request), .unit_write(sram_unit_write),
    .unit_address(sram_unit_address), .unit_write_data(sram_unit_write_data),
    .unit_done(sram_unit_done), .unit_read_data(sram_unit_read_data),
    .unit_address_error(sram_unit_error)
  );

  sram_controller sram_controller (
    .clk(clk_sram), .rst(rst_sram_copy[SRAM_RESET_CONTROLLER]),
    .rst_registers(rst_sram_copy[SRAM_RESET_REGISTERS]),
    .burst_read_data, .burst_read_empty, .burst_read_level, .burst_read_in_reset, .burst_read_enable,
    .side_read_data, .side_read_empty, .side_read_in_reset, .side_read_enable,
    .read_request(framer_read_request), .write_pointer, .stored_pointer, .settled, .loss_total,
    .mark_valid, .mark_position, .mark_epoch, .mark_loss, .mark_pop,
    .open_pending, .open_epoch, .record_valid, .record_code,
    .sram_address, .sram_data_out, .sram_data_enable, .sram_data_in, .sram_byte_write_n,
    .sram_write_n, .sram_chip_enable_n, .sram_advance_load, .sram_output_enable_n, .sram_clock_enable_n,
    .reg_request(sram_unit_request[0]), .reg_write(sram_unit_write), .reg_address(sram_unit_address),
    .reg_write_data(sram_unit_write_data), .reg_done(sram_unit_done[0]),
    .reg_read_data(sram_unit_read_data[0]), .reg_address_error(sram_unit_error[0])
  );

  logic reference_lost_sram;

  sync_bits #(.WIDTH(1)) reference_lost_sync (
    .clk(clk_sram), .rst(rst_sram_copy[SRAM_RESET_REGISTERS]), .in(reference_lost), .out(reference_lost_sram)
  );

  logic        output_write_enable, output_block_end;
  logic [31:0] output_write_data;
  logic [11:0] output_write_space;

  framer framer (
    .clk(clk_sram), .rst(rst_sram_copy[SRAM_RESET_FRAMER]),
    .rst_registers(rst_sram_copy[SRAM_RESET_REGISTERS]), .reference_lost(reference_lost_sram),
    .read_request(framer_read_request), .write_pointer, .stored_pointer, .settled, .loss_total,
    .mark_valid, .mark_position, .mark_epoch, .mark_loss, .mark_pop,
    .open_pending, .open_epoch, .record_valid, .record_code,
    .write_enable(output_write_enable), .write_data(output_write_data),
    .block_end(output_block_end), .write_space(output_write_space),
    .reg_request(sram_unit_request[1]), .reg_write(sram_unit_write), .reg_address(sram_unit_address),
    .reg_write_data(sram_unit_write_data), .reg_done(sram_unit_done[1]),
    .reg_read_data(sram_unit_read_data[1]), .reg_address_error(sram_unit_error[1])
  );

  // output FIFO into the bridge domain
  logic        fifo_block_ready, fifo_read_enable, fifo_read_last;
  logic [31:0] fifo_read_data;

  output_fifo output_fifo (
    .write_clk(clk_sram), .write_rst(rst_sram_copy[SRAM_RESET_OUTPUT]),
    .write_enable(output_write_enable), .write_data(output_write_data),
    .block_end(output_block_end), .write_space(output_write_space), .write_discarded(),
    .read_clk(clk_bridge), .read_rst(rst_bridge_copy[BRIDGE_RESET_OUTPUT]),
    .read_enable(fifo_read_enable), .read_data(fifo_read_data), .read_last(fifo_read_last),
    .read_block_ready(fifo_block_ready)
  );

  // bridge and register hub
  logic        access_valid, access_write, access_done;
  logic [15:0] access_address;
  logic [31:0] access_write_data, access_read_data;
  logic [1:0]  access_status;

  bridge bridge (
    .clk(clk_bridge), .rst(rst_bridge_copy[BRIDGE_RESET_BRIDGE]),
    .fifo_block_ready, .fifo_read_data, .fifo_read_last, .fifo_read_enable,
    .bridge_data_in, .bridge_data_out, .bridge_data_enable, .bridge_byte_enable_out,
    .bridge_txe_n, .bridge_rxf_n, .bridge_write_n, .bridge_read_n, .bridge_output_enable_n,
    .access_valid, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_read_data
  );

  logic [5:0]       target_request, target_abort, target_ready, target_done;
  logic [5:0]       target_address_error, target_no_answer, target_held, target_in_reset, target_clock_lost;
  logic             target_write;
  logic [11:0]      target_address;
  logic [31:0]      target_write_data;
  logic [5:0][31:0] target_read_data;

  register_hub register_hub (
    .clk(clk_bridge), .rst(rst_bridge_copy[BRIDGE_RESET_HUB]),
    .access_valid, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_read_data,
    .target_request, .target_abort, .target_write, .target_address, .target_write_data,
    .target_ready, .target_done, .target_read_data, .target_address_error, .target_no_answer,
    .target_held, .target_in_reset, .target_clock_lost,
    .eye_read_address, .eye_left_read_data(eye_read_data[0]), .eye_right_read_data(eye_read_data[1])
  );

  // register crossings, index is the domain number less one
  logic [5:0] target_clk, target_rst;
  assign target_clk = {clk_word_right, clk_word_left, clk_sram, clk_merge, clk_command, clk_oscillator};
  assign target_rst = {rst_word_right, rst_word_left, rst_sram_copy[SRAM_RESET_REGISTERS], rst_merge, rst_command, rst_oscillator};
  assign target_in_reset = {supervisor_word_right, supervisor_word_left, supervisor_sram,
                            supervisor_merge, supervisor_command, rst_oscillator};
  assign target_clock_lost = {!reference_present, !reference_present, 1'b0,
                              !reference_present, !reference_present, 1'b0};

  logic [5:0]        domain_request, domain_write, domain_done, domain_error;
  logic [5:0][11:0]  domain_address;
  logic [5:0][31:0]  domain_write_data, domain_read_data;

  for (genvar target = 0; target < 6; target++) begin : crossing
    register_crossing register_crossing (
      .bridge_clk(clk_bridge), .bridge_rst(rst_bridge_copy[BRIDGE_RESET_CROSSING + target]),
      .bridge_request(target_request[target]), .bridge_abort(target_abort[target]),
      .bridge_write(target_write), .bridge_address(target_address),
      .bridge_write_data(target_write_data),
      .bridge_ready(target_ready[target]), .bridge_done(target_done[target]),
      .bridge_read_data(target_read_data[target]),
      .bridge_address_error(target_address_error[target]),
      .bridge_no_answer(target_no_answer[target]), .bridge_held(target_held[target]),
      .target_clk(target_clk[target]), .target_rst(target_rst[target]),
      .reg_request(domain_request[target]), .reg_write(domain_write[target]),
      .reg_address(domain_address[target]), .reg_write_data(domain_write_data[target]),
      .reg_done(domain_done[target]), .reg_read_data(domain_read_data[target]),
      .reg_address_error(domain_error[target])
    );
  end

  assign supervisor_request    = domain_request[0];
  assign supervisor_write      = domain_write[0];
  assign supervisor_address    = domain_address[0];
  assign supervisor_write_data = domain_write_data[0];
  assign domain_done[0]        = supervisor_done;
  assign domain_read_data[0]   = supervisor_read_data;
  assign domain_error[0]       = supervisor_error;

  assign command_reg_request    = domain_request[1];
  assign command_reg_write      = domain_write[1];
  assign command_reg_address    = domain_address[1];
  assign command_reg_write_data = domain_write_data[1];
  assign domain_done[1]         = command_reg_done;
  assign domain_read_data[1]    = command_reg_read_data;
  assign domain_error[1]        = command_reg_error;

  assign merge_reg_request    = domain_request[2];
  assign merge_reg_write      = domain_write[2];
  assign merge_reg_address    = domain_address[2];
  assign merge_reg_write_data = domain_write_data[2];
  assign domain_done[2]       = merge_reg_done;
  assign domain_read_data[2]  = merge_reg_read_data;
  assign domain_error[2]      = merge_reg_error;

  assign sram_reg_request    = domain_request[3];
  assign sram_reg_write      = domain_write[3];
  assign sram_reg_address    = domain_address[3];
  assign sram_reg_write_data = domain_write_data[3];
  assign domain_done[3]      = sram_reg_done;
  assign domain_read_data[3] = sram_reg_read_data;
  assign domain_error[3]     = sram_reg_error;

  for (genvar side = 0; side < 2; side++) begin : side_registers
    assign side_reg_request[side]    = domain_request[4 + side];
    assign side_reg_write[side]      = domain_write[4 + side];
    assign side_reg_address[side]    = domain_address[4 + side];
    assign side_reg_write_data[side] = domain_write_data[4 + side];
    assign domain_done[4 + side]      = side_reg_done[side];
    assign domain_read_data[4 + side] = side_reg_read_data[side];
    assign domain_error[4 + side]     = side_reg_error[side];
  end

  // status lights
  assign status_led = {fifo_block_ready, |link_present, reference_present, bridge_present};

endmodule
