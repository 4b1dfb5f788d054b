// Command unit and time base testbench

`timescale 1ns/1ps

module command_tb;
  import abiuret_pkg::*;

  // clocks: command 50 MHz, word clocks 100 MHz at two phases, merge 75 MHz
  logic clk_command = 1'b0;
  logic clk_word_left = 1'b0;
  logic clk_word_right = 1'b0;
  logic clk_merge = 1'b0;
  always #10 clk_command = ~clk_command;
  real left_phase = 1.3;
  initial begin
    if ($value$plusargs("left_phase=%f", left_phase)) $display("left word clock phase %0.1f ns", left_phase);
    #(left_phase);
    forever #5 clk_word_left = ~clk_word_left;
  end
  initial begin #3.7; forever #5 clk_word_right = ~clk_word_right; end
  initial begin #2.1; forever #(20.0/3.0) clk_merge = ~clk_merge; end

  logic rst_command = 1'b1;
  logic rst_start = 1'b1;
  logic rst_output = 1'b1;
  logic rst_word_left = 1'b1;
  logic rst_word_right = 1'b1;
  logic rst_merge = 1'b1;

  // command unit
  logic [LINKS-1:0]      command_request = '0;
  logic [LINKS-1:0][2:0] command_opcode = '0;
  logic [LINKS-1:0]      command_done;
  logic [BOARDS-1:0]     command_out;
  logic                  sync_start;
  logic [LINKS-1:0]      sync_silent;
  logic                  reg_request = 1'b0;
  logic                  reg_write = 1'b0;
  logic [11:0]           reg_address = '0;
  logic [31:0]           reg_write_data = '0;
  logic                  reg_done;
  logic [31:0]           reg_read_data;
  logic                  reg_address_error;

  // time base
  logic        step_valid = 1'b0;
  logic [47:0] step_units = '0;
  logic [47:0] command_time;
  logic        command_epoch_valid;
  logic [47:0] command_epoch_start;
  logic [11:0] command_epoch_number;
  logic [47:0] left_time, right_time, merge_time;
  logic        left_tick_microsecond, left_tick_interval, right_tick_microsecond, right_tick_interval;
  logic        left_epoch_valid, right_epoch_valid, left_epoch_event, right_epoch_event;
  logic [47:0] left_epoch_start, right_epoch_start;
  logic [11:0] left_epoch_number, right_epoch_number;
  logic [LINKS_PER_SIDE-1:0] left_epoch_silent, right_epoch_silent;
  logic        epoch_next_valid;
  logic [47:0] epoch_next_start;
  logic [11:0] epoch_next_number;

  command_unit commands (
    .clk(clk_command), .rst(rst_command), .rst_start, .rst_output,
    .command_request, .command_opcode, .command_done, .command_out,
    .sync_start, .sync_silent,
    .epoch_valid(command_epoch_valid), .epoch_start(command_epoch_start),
    .epoch_number(command_epoch_number),
    .reg_request, .reg_write, .reg_address, .reg_write_data,
    .reg_done, .reg_read_data, .reg_address_error
  );

  time_base times (.*);

  // the decoders' view of each word copy, one group register later
  logic [LINKS_PER_SIDE-1:0][47:0] left_link_time, right_link_time, left_link_start, right_link_start;
  logic [LINKS_PER_SIDE-1:0][11:0] left_link_number, right_link_number;
  logic [LINKS_PER_SIDE-1:0]       left_link_valid, right_link_valid, left_link_event, right_link_event;
  logic [LINKS_PER_SIDE-1:0]       left_link_silent, right_link_silent;

  time_fanout left_fanout (
    .clk(clk_word_left), .rst(rst_word_left),
    .time_base(left_time), .tick_microsecond(left_tick_microsecond), .tick_interval(left_tick_interval),
    .epoch_valid(left_epoch_valid), .epoch_start(left_epoch_start), .epoch_number(left_epoch_number),
    .epoch_event(left_epoch_event), .epoch_silent(left_epoch_silent),
    .link_time(left_link_time), .link_tick_microsecond(), .link_tick_interval(),
    .link_epoch_valid(left_link_valid), .link_epoch_start(left_link_start),
    .link_epoch_number(left_link_number), .link_epoch_event(left_link_event),
    .link_epoch_silent(left_link_silent)
  );

  time_fanout right_fanout (
    .clk(clk_word_right), .rst(rst_word_right),
    .time_base(right_time), .tick_microsecond(right_tick_microsecond), .tick_interval(right_tick_interval),
    .epoch_valid(right_epoch_valid), .epoch_start(right_epoch_start), .epoch_number(right_epoch_number),
    .epoch_event(right_epoch_event), .epoch_silent(right_epoch_silent),
    .link_time(right_link_time), .link_tick_microsecond(), .link_tick_interval(),
    .link_epoch_valid(right_link_valid), .link_epoch_start(right_link_start),
    .link_epoch_number(right_link_number), .link_epoch_event(right_link_event),
    .link_epoch_silent(right_link_silent)
  );

  // deserializer start
  logic start_request = 1'b0;
  logic eclk_stop, divider_reset, deserializer_reset, start_done;
  deserializer_start starter (
    .clk(clk_command), .rst(rst_start), .start_request,
    .eclk_stop, .divider_reset, .deserializer_reset, .start_done
  );

  int failures = 0;
  task automatic check(input string name, input bit ok);
    if (ok) $display("  ok   %s", name);
    else begin
      $display("  FAIL %s", name);
      failures++;
    end
  endtask

  // decode the four command outputs
  longint command_cycle = 0;
  int     bit_index [BOARDS];
  logic [8:0] frame [BOARDS];
  longint frame_start [BOARDS];
  longint frame_end [BOARDS];
  longint previous_end [BOARDS];
  longint quiet_before_sync = 0;
  longint sync_cycle = -1;
  int     frames [BOARDS];
  int     sync_frames = 0;
  int     frame_errors = 0;
  logic [8:0] last_frame [BOARDS];
  bit         sweeping = 1'b0;
  logic [8:0] allowed [BOARDS][$];

  function automatic logic [8:0] frame_of(input logic broadcast, input logic [2:0] chip,
                                          input logic [2:0] opcode);
    return {1'b1, broadcast, chip, opcode, ^{broadcast, chip, opcode}};
  endfunction

  localparam logic [8:0] SYNC_FRAME = {1'b1, 1'b1, 3'd0, OP_SYNC, ^{1'b1, 3'd0, OP_SYNC}};
  logic [47:0] time_at [longint];

  always @(posedge clk_command) begin
    command_cycle <= command_cycle + 1;
    time_at[command_cycle] = command_time;
    for (int b = 0; b < BOARDS; b++) begin
      if (bit_index[b] == 0) begin
        if (command_out[b]) begin
          if (frame_end[b] >= 0 && command_cycle - frame_end[b] <= 4) begin
            $display("FAIL board %0d: frame after %0d idle cycles", b, command_cycle - frame_end[b] - 1);
            frame_errors++;
          end
          if (sync_cycle >= 0 && command_cycle - sync_cycle > 0
              && command_cycle - sync_cycle < 29) begin
            $display("FAIL board %0d: frame %0d cycles after the SYNC start", b, command_cycle - sync_cycle);
            frame_errors++;
          end
          frame[b] = 9'b1;
          frame_start[b] = command_cycle;
          previous_end[b] = frame_end[b];
          bit_index[b] = 1;
        end
      end else begin
        frame[b] = {frame[b][7:0], command_out[b]};
        bit_index[b]++;
        if (bit_index[b] == 9) begin
          bit_index[b] = 0;
          frame_end[b] = command_cycle;
          frames[b]++;
          last_frame[b] = frame[b];
          if (^frame[b][7:0] != 1'b0) begin
            $display("FAIL board %0d: parity of frame %b", b, frame[b]);
            frame_errors++;
          end else if (!(frame[b][3:1] inside {OP_TRAIN_ON, OP_TRAIN_OFF}) && frame[b] != SYNC_FRAME) begin
            $display("FAIL board %0d: frame %b is cut or unknown", b, frame[b]);
            frame_errors++;
          end else if (sweeping && !(frame[b] inside {allowed[b]})) begin
            $display("FAIL board %0d: frame %b was never started", b, frame[b]);
            frame_errors++;
          end
          if (frame[b][3:1] == OP_SYNC) begin
            if (b == 0) begin
              sync_frames++;
              sync_cycle = frame_start[0];
              quiet_before_sync = frame_start[0] - previous_end[0] - 1;
            end else if (frame_start[b] != frame_start[0]) begin
              $display("FAIL SYNC on board %0d started in cycle %0d, board 0 in %0d",
                       b, frame_start[b], frame_start[0]);
              frame_errors++;
            end
          end
        end
      end
    end
  end

  // receivers: four-phase requests from the word clocks
  task automatic receiver_command(input int link, input logic [2:0] opcode);
    @(posedge clk_word_left);
    command_opcode[link]  <= opcode;
    command_request[link] <= 1'b1;
    while (!command_done[link]) @(posedge clk_word_left);
    command_request[link] <= 1'b0;
    while (command_done[link]) @(posedge clk_word_left);
  endtask

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_command);
    reg_request    <= 1'b1;
    reg_write      <= write;
    reg_address    <= address;
    reg_write_data <= data;
    @(posedge clk_command);
    reg_request <= 1'b0;
    while (!reg_done) @(posedge clk_command);
    read_data = reg_read_data;
  endtask

  // Reset the command domain alone from the middle of command cycle `cycle`
  // for `length` cycles, release it on an edge and read the training mask in
  // the first cycle after the release.
  task automatic command_reset_at(input longint cycle, input int length, output longint released,
                                  output logic answered, output logic [31:0] mask);
    while (command_cycle < cycle) begin
      @(posedge clk_command);
      #1;
    end
    if (command_cycle != cycle) begin
      $display("FAIL reset meant for cycle %0d came in cycle %0d", cycle, command_cycle);
      failures++;
    end
    #4 rst_command = 1'b1;

    // release just after an edge, as reset_sync does, and request at once
    repeat (length) @(posedge clk_command);
    #1;
    rst_command = 1'b0;
    reg_request = 1'b1;
    reg_write   = 1'b0;
    reg_address = 12'h002;
    released    = command_cycle;
    @(posedge clk_command);
    #1;
    reg_request = 1'b0;
    answered    = reg_done && !reg_address_error;
    mask        = reg_read_data;
  endtask

  // offset of each copy against the time base at its own clock edge
  real    left_min = 1e9, left_max = -1e9, merge_min = 1e9, merge_max = -1e9;
  realtime command_edge;
  logic [47:0] command_value;
  always @(posedge clk_command) begin
    command_edge = $realtime;
    #0.01 command_value = command_time;
  end

  function automatic real offset(input logic [47:0] copy);
    real reference;
    reference = real'(command_value) + ($realtime - command_edge) / 1.25;
    return real'(copy) - reference;
  endfunction

  bit measure = 1'b0;
  always @(posedge clk_word_left) if (measure) begin
    #0.02;
    for (int l = 0; l < LINKS_PER_SIDE; l++) begin
      if (offset(left_link_time[l]) < left_min) left_min = offset(left_link_time[l]);
      if (offset(left_link_time[l]) > left_max) left_max = offset(left_link_time[l]);
    end
  end
  always @(posedge clk_merge) if (measure) begin
    #0.02;
    if (offset(merge_time) < merge_min) merge_min = offset(merge_time);
    if (offset(merge_time) > merge_max) merge_max = offset(merge_time);
  end

  // epoch events reach the word domains ahead of the chips' zero cycle
  realtime sync_time;
  realtime left_event_time;
  always @(posedge clk_command) if (sync_start) sync_time = $realtime;
  always @(posedge clk_word_left) if (left_link_event[LINKS_PER_SIDE-1]) left_event_time = $realtime;

  initial begin
    logic [31:0] value;
    for (int b = 0; b < BOARDS; b++) begin
      bit_index[b] = 0; frames[b] = 0; frame_end[b] = -100;
    end

    $display("reset release and startup SYNC");
    #100 rst_command = 1'b0;
    rst_start = 1'b0;
    rst_output = 1'b0;
    #40  rst_word_left = 1'b0;
    rst_word_right = 1'b0;
    rst_merge = 1'b0;
    #2000;
    check("one startup SYNC on all four outputs", sync_frames == 1 && frame_errors == 0);
    check("epoch 0 recorded", command_epoch_valid && command_epoch_number == 12'd0);
    check("epoch start is the time base 16 cycles after the parity bit",
          command_epoch_start == time_at[sync_cycle + 24]);
    check("word and merge domains have epoch 0",
          &left_link_valid && &right_link_valid && epoch_next_valid
          && left_link_start[0] == command_epoch_start && right_link_start[LINKS_PER_SIDE-1] == command_epoch_start
          && epoch_next_start == command_epoch_start);

    $display("time base copies");
    measure = 1'b1;
    #5000;
    measure = 1'b0;
    $display("  left copy offset %0.1f to %0.1f units, merge copy %0.1f to %0.1f units",
             left_min, left_max, merge_min, merge_max);
    // A copy one word clock step behind must fail at every phase.
    check("left copy at every decoder within 6 units", left_min > -6.0 && left_max < 6.0);
    check("merge copy within 48 units", merge_min > -48.0 && merge_max < 48.0);
    check("right copy equals left copy within 16 units",
          (right_link_time[0] > left_link_time[0] ? right_link_time[0] - left_link_time[0]
                                              : left_link_time[0] - right_link_time[0]) <= 48'd16);

    $display("time base step");
    @(posedge clk_command);
    step_units <= 48'h0001_0200_0000;
    step_valid <= 1'b1;
    @(posedge clk_command);
    step_valid <= 1'b0;
    #2000;
    left_min = 1e9; left_max = -1e9; merge_min = 1e9; merge_max = -1e9;
    measure = 1'b1;
    #3000;
    measure = 1'b0;
    $display("  after a step of 2^32 + 2^25 units: left copy %0.1f to %0.1f units, merge copy %0.1f to %0.1f units",
             left_min, left_max, merge_min, merge_max);
    check("copies reload after a step", left_min > -6.0 && left_max < 6.0
          && merge_min > -48.0 && merge_max < 48.0 && merge_time[47:32] == 16'd1);

    $display("training frames");
    receiver_command(3, OP_TRAIN_ON);
    receiver_command(9, OP_TRAIN_ON);
    check("TRAIN_ON to chip 3 of board 0", last_frame[0] == {1'b1, 1'b0, 3'd3, OP_TRAIN_ON, ^{1'b0, 3'd3, OP_TRAIN_ON}});
    check("TRAIN_ON to chip 1 of board 1", last_frame[1] == {1'b1, 1'b0, 3'd1, OP_TRAIN_ON, ^{1'b0, 3'd1, OP_TRAIN_ON}});
    register_access(1'b0, 12'h002, '0, value);
    check("training mask", value == 32'h0000_0208);
    begin
      int before2, before3;
      before2 = frames[2];
      before3 = frames[3];
      fork
        receiver_command(16, OP_TRAIN_ON);
        receiver_command(17, OP_TRAIN_ON);
        receiver_command(18, OP_TRAIN_ON);
        receiver_command(19, OP_TRAIN_ON);
        receiver_command(20, OP_TRAIN_ON);
        receiver_command(21, OP_TRAIN_ON);
        receiver_command(22, OP_TRAIN_ON);
        receiver_command(23, OP_TRAIN_ON);
        receiver_command(24, OP_TRAIN_ON);
      join
      check("eight requests on one board served", frames[2] - before2 == 8 && frames[3] - before3 == 1);
    end

    $display("SYNC from a register, held for the spacing");
    register_access(1'b1, 12'h000, 32'd1, value);
    sync_frames = 0;
    fork
      receiver_command(9, OP_TRAIN_OFF);
    join_none
    #20000;
    check("SYNC still waits", sync_frames == 0);
    wait (sync_frames == 1);
    $display("  SYNC left in command cycle %0d", sync_cycle);
    check("SYNC after the spacing", sync_cycle >= 16384 && frame_errors == 0);
    check("silent mask has the chips still in training",
          sync_silent == 32'h01FF_0008);
    #500;
    check("epoch 1 recorded", command_epoch_number == 12'd1
          && command_epoch_start == time_at[sync_cycle + 24]);
    $display("  epoch event in the left domain %0.0f ns after the start bit", left_event_time - sync_time);
    check("epoch event before the chips zero their counters",
          left_event_time > sync_time && left_event_time - sync_time < 24 * 20);
    check("merge domain has epoch 1", epoch_next_number == 12'd1 && epoch_next_start == command_epoch_start);
    check("silent bits split by side", left_link_silent == 16'h0008 && right_link_silent == 16'h01FF);
    check("every decoder has epoch 1", left_link_number[0] == 12'd1 && right_link_number[LINKS_PER_SIDE-1] == 12'd1);

    $display("raw command");
    register_access(1'b1, 12'h001, {23'd0, 1'b1, 5'd26, OP_TRAIN_OFF}, value);
    #1000;
    check("broadcast TRAIN_OFF on board 3", last_frame[3] == {1'b1, 1'b1, 3'd2, OP_TRAIN_OFF, ^{1'b1, 3'd2, OP_TRAIN_OFF}});
    register_access(1'b0, 12'h002, '0, value);
    check("board 3 left training", value == 32'h00FF_0008);
    register_access(1'b0, 12'h07F, '0, value);
    check("unknown address flagged", reg_address_error);

    $display("SYNC against a stream of training requests");
    begin
      bit streaming = 1'b1;
      longint requested;
      sync_frames = 0;
      fork
        while (streaming) begin
          receiver_command(5, OP_TRAIN_ON);
          receiver_command(6, OP_TRAIN_OFF);
        end
      join_none
      #(327us - 30us);
      register_access(1'b1, 12'h000, 32'd1, value);
      requested = command_cycle;
      wait (sync_frames == 1);
      streaming = 1'b0;
      $display("  SYNC left %0d cycles after the request, %0d quiet cycles before it",
               sync_cycle - requested, quiet_before_sync);
      check("SYNC not starved", sync_cycle - requested < 2000);
      check("at least 32 quiet cycles before the SYNC", quiet_before_sync >= 32);
      #2000;
      check("no frame within 28 cycles after the SYNC start", frame_errors == 0);
    end

    $display("command reset across a TRAIN_ON frame");
    wait (command_request == '0 && command_done == '0);
    #2000;
    begin
      localparam int LINK = 11;
      localparam int LENGTH = 60;
      localparam logic [31:0] IN_TRAINING = 32'h00FF_0028;
      logic [8:0]  train_on, train_off;
      logic [31:0] base, mask;
      logic        answered;
      longint      requested, delay, released;
      int          previous, started_count, errors_before;
      bit          served;

      train_on  = frame_of(1'b0, 3'(LINK % 8), OP_TRAIN_ON);
      train_off = frame_of(1'b0, 3'(LINK % 8), OP_TRAIN_OFF);
      for (int b = 0; b < BOARDS; b++) allowed[b] = '{SYNC_FRAME};
      allowed[LINK / 8] = '{SYNC_FRAME, train_on, train_off};
      sweeping = 1'b1;
      errors_before = failures + frame_errors;
      register_access(1'b0, 12'h002, '0, base);
      check("chips 3, 5 and 16 to 23 in training before the sweep", base == IN_TRAINING);

      // time the frame from the request without a reset
      previous = frames[LINK / 8];
      @(posedge clk_command);
      fork receiver_command(LINK, OP_TRAIN_ON); join_none
      wait (command_request[LINK]);
      requested = command_cycle;
      wait (frames[LINK / 8] > previous);
      delay = frame_start[LINK / 8] - requested;
      $display("  TRAIN_ON starts %0d cycles after the request", delay);
      wait (command_request[LINK] == 1'b0 && command_done[LINK] == 1'b0);
      receiver_command(LINK, OP_TRAIN_OFF);

      // sweep the reset from four cycles before the start bit to the end of the gap
      started_count = 0;
      for (int k = -4; k <= COMMAND_FRAME_BITS + 3; k++) begin
        #1000;
        previous = frames[LINK / 8];
        served = 1'b0;
        @(posedge clk_command);
        fork begin receiver_command(LINK, OP_TRAIN_ON); served = 1'b1; end join_none
        wait (command_request[LINK]);
        requested = command_cycle;
        command_reset_at(requested + delay + longint'(k), LENGTH, released, answered, mask);
        if (k >= 0 && (frames[LINK / 8] == previous || frame_start[LINK / 8] != requested + delay)) begin
          $display("  FAIL reset in bit %0d: no frame started in cycle %0d", k, requested + delay);
          failures++;
        end
        if (frames[LINK / 8] > previous) started_count++;
        if (!answered || mask != (frames[LINK / 8] > previous ? base | 32'(1) << LINK : base)) begin
          $display("  FAIL reset in bit %0d: training mask %h after the reset, %0d frames sent",
                   k, mask, frames[LINK / 8] - previous);
          failures++;
        end
        wait (served);
        register_access(1'b0, 12'h002, '0, mask);
        if (mask != (base | 32'(1) << LINK)) begin
          $display("  FAIL reset in bit %0d: training mask %h after the handshake", k, mask);
          failures++;
        end
        receiver_command(LINK, OP_TRAIN_OFF);
      end
      $display("  %0d resets, the frame had started before %0d of them", COMMAND_FRAME_BITS + 8, started_count);
      check("every TRAIN_ON whole and the mask kept through each reset",
            failures + frame_errors == errors_before);

      $display("command reset across a SYNC frame");
      errors_before = failures + frame_errors;
      register_access(1'b0, 12'h002, '0, base);

      // time the startup SYNC from the release without a second reset
      previous = sync_frames;
      command_reset_at(command_cycle + 2, LENGTH, released, answered, mask);
      wait (sync_frames > previous);
      delay = sync_cycle - released;
      $display("  startup SYNC starts %0d cycles after the release", delay);
      command_reset_at(command_cycle + 2, LENGTH, released, answered, mask);

      // Sweep from two cycles before the start bit, because the SYNC leaves
      // three cycles after the release and the sweep cannot start earlier.
      started_count = 0;
      for (int k = -2; k <= COMMAND_FRAME_BITS + 3; k++) begin
        longint predicted;
        predicted = released + delay;
        previous = sync_frames;
        command_reset_at(predicted + longint'(k), LENGTH, released, answered, mask);
        if (k >= 0 && (sync_frames == previous || sync_cycle != predicted)) begin
          $display("  FAIL reset in bit %0d: no SYNC started in cycle %0d", k, predicted);
          failures++;
        end
        if (sync_frames > previous) started_count++;
        if (!answered || mask != base) begin
          $display("  FAIL reset in bit %0d: training mask %h after the reset, %h before", k, mask, base);
          failures++;
        end
      end
      $display("  %0d resets, the SYNC had started before %0d of them", COMMAND_FRAME_BITS + 6, started_count);
      previous = sync_frames;
      wait (sync_frames > previous);
      #1000;
      sweeping = 1'b0;
      check("every SYNC whole on all four outputs and the mask kept through each reset",
            failures + frame_errors == errors_before);
      check("mask and startup SYNC after the resets keep chips 3, 5 and 16 to 23",
            base == IN_TRAINING && sync_silent == IN_TRAINING);
    end

    $display("deserializer start");
    start_request = 1'b1;
    wait (eclk_stop);
    begin
      longint stop_at, release_at, start_at, done_at;
      stop_at = command_cycle;
      wait (!divider_reset);
      release_at = command_cycle;
      wait (!eclk_stop);
      start_at = command_cycle;
      wait (start_done);
      done_at = command_cycle;
      $display("  stop, release, restart and done in cycles %0d, %0d, %0d, %0d",
               stop_at, release_at, start_at, done_at);
      check("resets released 16 cycles after the stop, clocks 8 after that",
            release_at - stop_at == 16 && start_at - release_at == 8 && done_at - start_at == 8);
      check("both resets move together", divider_reset == deserializer_reset);
    end
    start_request = 1'b0;

    if (failures == 0 && frame_errors == 0) $display("PASS command_tb");
    else $display("FAIL command_tb: %0d failures, %0d frame errors", failures, frame_errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL command_tb: time-out");
    $finish;
  end

endmodule
