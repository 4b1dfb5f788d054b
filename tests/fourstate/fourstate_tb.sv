// Core four-state reset run

`timescale 1ns / 1ps

module fourstate_tb;
  import abiuret_pkg::*;

  // drive the clocks at nominal rates with unrelated phases
  logic clk_word_left    = 1'b0;
  logic clk_word_right   = 1'b0;
  logic clk_merge        = 1'b0;
  logic clk_command      = 1'b0;
  logic clk_sram         = 1'b0;
  logic clk_bridge       = 1'b0;
  logic clk_oscillator   = 1'b0;
  logic reference_toggle = 1'b0;

  always #5.0 clk_word_left = ~clk_word_left;
  initial begin
    #2.5;
    forever #5.0 clk_word_right = ~clk_word_right;
  end
  initial begin
    #1.1;
    forever #6.667 clk_merge = ~clk_merge;
  end
  always #10.0 clk_command = ~clk_command;
  always #20.0 reference_toggle = ~reference_toggle;
  initial begin
    #0.7;
    forever #4.0 clk_sram = ~clk_sram;
  end
  initial begin
    #1.3;
    forever #5.002 clk_bridge = ~clk_bridge;
  end
  always #12.903 clk_oscillator = ~clk_oscillator;

  // lock the PLLs at 2 us
  logic pll_left_lock  = 1'b0;
  logic pll_right_lock = 1'b0;
  logic pll_sram_lock  = 1'b0;

  initial begin
    #2000.0;
    pll_left_lock  = 1'b1;
    pll_right_lock = 1'b1;
    pll_sram_lock  = 1'b1;
  end

  // keep the links quiet and the SRAM and bridge idle
  logic [LINKS-1:0][3:0] link_sample    = '0;
  logic [35:0]           sram_data_in   = '0;
  logic [31:0]           bridge_data_in = '0;
  logic                  bridge_txe_n   = 1'b0;
  logic                  bridge_rxf_n   = 1'b1;

  logic              eclk_stop, divider_reset, deserializer_reset;
  logic [LINKS-1:0]  delay_load_n, delay_move, delay_direction;
  logic [BOARDS-1:0] command_out;
  logic              command_out_reset;
  logic [20:0]       sram_address;
  logic [35:0]       sram_data_out;
  logic              sram_data_enable;
  logic [3:0]        sram_byte_write_n;
  logic              sram_write_n, sram_chip_enable_n, sram_advance_load;
  logic              sram_output_enable_n, sram_clock_enable_n;
  logic [31:0]       bridge_data_out;
  logic              bridge_data_enable;
  logic [3:0]        bridge_byte_enable_out;
  logic              bridge_write_n, bridge_read_n, bridge_output_enable_n;
  logic [3:0]        status_led;

  concentrator_core #(.DWELL(64)) dut (
    .clk_word_left, .clk_word_right, .clk_merge, .clk_command, .clk_sram, .clk_bridge,
    .clk_oscillator, .reference_toggle, .pll_left_lock, .pll_right_lock, .pll_sram_lock,
    .eclk_stop, .divider_reset, .deserializer_reset,
    .link_sample, .delay_load_n, .delay_move, .delay_direction,
    .command_out, .command_out_reset,
    .sram_address, .sram_data_out, .sram_data_enable, .sram_data_in, .sram_byte_write_n,
    .sram_write_n, .sram_chip_enable_n, .sram_advance_load, .sram_output_enable_n,
    .sram_clock_enable_n,
    .bridge_data_in, .bridge_data_out, .bridge_data_enable, .bridge_byte_enable_out,
    .bridge_txe_n, .bridge_rxf_n, .bridge_write_n, .bridge_read_n, .bridge_output_enable_n,
    .status_led,
    .test_time_step_valid(1'b0), .test_time_step(48'd0)
  );

  // name the checked outputs
  localparam int SIGNALS = 28;

  string   names [SIGNALS];
  string   domains [SIGNALS];
  realtime first_unknown [SIGNALS];
  int      unknown_edges [SIGNALS];
  int      checked_edges [SIGNALS];
  int      offenders = 0;
  realtime first_time = 0.0;
  string   first_name = "";

  initial begin
    names[0]  = "eclk_stop";              domains[0]  = "command";
    names[1]  = "divider_reset";          domains[1]  = "command";
    names[2]  = "deserializer_reset";     domains[2]  = "command";
    names[3]  = "command_out";            domains[3]  = "command";
    names[4]  = "delay_load_n[15:0]";     domains[4]  = "word_left";
    names[5]  = "delay_move[15:0]";       domains[5]  = "word_left";
    names[6]  = "delay_direction[15:0]";  domains[6]  = "word_left";
    names[7]  = "delay_load_n[31:16]";    domains[7]  = "word_right";
    names[8]  = "delay_move[31:16]";      domains[8]  = "word_right";
    names[9]  = "delay_direction[31:16]"; domains[9]  = "word_right";
    names[10] = "sram_address";           domains[10] = "sram";
    names[11] = "sram_data_enable";       domains[11] = "sram";
    names[12] = "sram_byte_write_n";      domains[12] = "sram";
    names[13] = "sram_write_n";           domains[13] = "sram";
    names[14] = "sram_chip_enable_n";     domains[14] = "sram";
    names[15] = "sram_advance_load";      domains[15] = "sram";
    names[16] = "sram_output_enable_n";   domains[16] = "sram";
    names[17] = "sram_clock_enable_n";    domains[17] = "sram";
    names[18] = "bridge_data_enable";     domains[18] = "bridge";
    names[19] = "bridge_byte_enable_out"; domains[19] = "bridge";
    names[20] = "bridge_write_n";         domains[20] = "bridge";
    names[21] = "bridge_read_n";          domains[21] = "bridge";
    names[22] = "bridge_output_enable_n"; domains[22] = "bridge";
    names[23] = "status_led[3]";          domains[23] = "bridge";
    names[24] = "status_led[2]";          domains[24] = "merge";
    names[25] = "status_led[1]";          domains[25] = "oscillator";
    names[26] = "status_led[0]";          domains[26] = "oscillator";
    names[27] = "command_out_reset";      domains[27] = "command";
    for (int index = 0; index < SIGNALS; index++) begin
      first_unknown[index] = -1.0;
      unknown_edges[index] = 0;
      checked_edges[index] = 0;
    end
  end

  // Test one port at a time, because Icarus can report a concatenation of
  // packed arrays as unknown when no bit is.
  task automatic note(input int index, input logic unknown);
    checked_edges[index]++;
    if (unknown) begin
      unknown_edges[index]++;
      if (first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
        $display("fourstate: %0.3f ns  %s is unknown, %s domain", $realtime, names[index], domains[index]);
        if (offenders == 0) begin
          first_time = $realtime;
          first_name = names[index];
        end
        offenders++;
      end
    end
  endtask

  // note each domain's release
  realtime released [7];
  int      released_edges [7];

  initial for (int domain = 0; domain < 7; domain++) begin
    released[domain]       = -1.0;
    released_edges[domain] = 0;
  end

  task automatic mark_release(input int domain, input string name);
    if (released[domain] < 0.0) begin
      released[domain] = $realtime;
      $display("fourstate: %0.3f ns  %s domain out of reset", $realtime, name);
    end
    released_edges[domain]++;
  endtask

  // The start controls steer the edge clocks while every other domain is
  // still held, so check them as soon as the command reset is known.
  always @(posedge clk_command) begin
    if (dut.rst_command === 1'b0) begin
      mark_release(0, "command");
      note(3, $isunknown(command_out));
    end
    if (dut.rst_command === 1'b0 || dut.rst_command === 1'b1) begin
      note(0, $isunknown(eclk_stop));
      note(1, $isunknown(divider_reset));
      note(2, $isunknown(deserializer_reset));
      note(27, $isunknown(command_out_reset));
    end
  end

  always @(posedge clk_word_left) begin
    if (dut.rst_word_left === 1'b0) begin
      mark_release(1, "word_left");
      note(4, $isunknown(delay_load_n[15:0]));
      note(5, $isunknown(delay_move[15:0]));
      note(6, $isunknown(delay_direction[15:0]));
    end
  end

  always @(posedge clk_word_right) begin
    if (dut.rst_word_right === 1'b0) begin
      mark_release(2, "word_right");
      note(7, $isunknown(delay_load_n[31:16]));
      note(8, $isunknown(delay_move[31:16]));
      note(9, $isunknown(delay_direction[31:16]));
    end
  end

  always @(posedge clk_sram) begin
    if (dut.rst_sram === 1'b0) begin
      mark_release(3, "sram");
      note(10, $isunknown(sram_address));
      note(11, $isunknown(sram_data_enable));
      note(12, $isunknown(sram_byte_write_n));
      note(13, $isunknown(sram_write_n));
      note(14, $isunknown(sram_chip_enable_n));
      note(15, $isunknown(sram_advance_load));
      note(16, $isunknown(sram_output_enable_n));
      note(17, $isunknown(sram_clock_enable_n));
    end
  end

  always @(posedge clk_bridge) begin
    if (dut.rst_bridge === 1'b0) begin
      mark_release(4, "bridge");
      note(18, $isunknown(bridge_data_enable));
      note(19, $isunknown(bridge_byte_enable_out));
      note(20, $isunknown(bridge_write_n));
      note(21, $isunknown(bridge_read_n));
      note(22, $isunknown(bridge_output_enable_n));
      note(23, $isunknown(status_led[3]));
    end
  end

  always @(posedge clk_merge) begin
    if (dut.rst_merge === 1'b0) begin
      mark_release(5, "merge");
      note(24, $isunknown(status_led[2]));
    end
  end

  always @(posedge clk_oscillator) begin
    if (dut.rst_oscillator === 1'b0) begin
      mark_release(6, "oscillator");
      note(25, $isunknown(status_led[1]));
      note(26, $isunknown(status_led[0]));
    end
  end

  // count activity, so that a quiet core cannot pass
  int start_pulses = 0;
  int command_cycles = 0;
  int tap_steps = 0;
  int sram_cycles = 0;
  int bridge_writes = 0;

  always @(posedge eclk_stop) start_pulses++;
  always @(posedge clk_command) if (command_out !== '0 && dut.rst_command === 1'b0) command_cycles++;
  always @(posedge clk_word_left) if (dut.rst_word_left === 1'b0) tap_steps += $countones(delay_move[15:0]);
  always @(posedge clk_word_right) if (dut.rst_word_right === 1'b0) tap_steps += $countones(delay_move[31:16]);
  always @(posedge clk_sram) if (sram_chip_enable_n === 1'b0 && dut.rst_sram === 1'b0) sram_cycles++;
  always @(posedge clk_bridge) if (bridge_write_n === 1'b0 && dut.rst_bridge === 1'b0) bridge_writes++;

  // run and report
  int run_us = 200;
  int minimum_edges = 1000;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    $display("fourstate: running %0d us with quiet links and an idle host", run_us);

    for (int step = 1; step <= run_us / 20; step++) begin
      #20000.0;
      $display("fourstate: %0d us, %0d unknown outputs so far", step * 20, offenders);
    end

    $display("fourstate: %-24s %-11s %9s %9s %14s", "output", "domain", "checked", "unknown", "first (ns)");
    for (int index = 0; index < SIGNALS; index++)
      if (first_unknown[index] < 0.0)
        $display("fourstate: %-24s %-11s %9d %9d %14s", names[index], domains[index],
                 checked_edges[index], unknown_edges[index], "-");
      else
        $display("fourstate: %-24s %-11s %9d %9d %14.3f", names[index], domains[index],
                 checked_edges[index], unknown_edges[index], first_unknown[index]);
    $display("fourstate: activity: %0d controlled start, %0d command bit cycles, %0d tap steps, %0d SRAM cycles, %0d bridge writes",
             start_pulses, command_cycles, tap_steps, sram_cycles, bridge_writes);

    begin
      int failures;
      failures = 0;

      // every domain must leave reset and stay out long enough to mean something
      for (int domain = 0; domain < 7; domain++)
        if (released_edges[domain] < minimum_edges) begin
          $display("fourstate: domain %0d checked on only %0d edges after release", domain, released_edges[domain]);
          failures++;
        end
      if (start_pulses == 0 || command_cycles == 0 || tap_steps == 0) begin
        $display("fourstate: the controlled start, the training commands or the tap sweep never ran");
        failures++;
      end
      if (offenders != 0) begin
        $display("fourstate: first unknown output %s at %0.3f ns", first_name, first_time);
        failures++;
      end

      if (failures == 0) $display("fourstate: PASS");
      else               $display("fourstate: FAIL");
    end
    $finish;
  end

endmodule
