// Link filters testbench

`timescale 1ns/1ps

module link_filters_tb;
  import abiuret_pkg::*;

  localparam int LINKS = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic settings_rst = 1'b1;
  always #5 clk = ~clk;

  logic [LINKS-1:0]       filter_event = '0;
  logic [LINKS-1:0][15:0] channel_mask;
  logic [LINKS-1:0][6:0]  energy_threshold;
  logic                   reg_request = 1'b0;
  logic                   reg_write = 1'b0;
  logic [4:0]             reg_index = '0;
  logic [31:0]            reg_write_data = '0;
  logic                   reg_done;
  logic [31:0]            reg_read_data;
  logic                   reg_address_error;

  link_filters dut (.*);

  int failures = 0;
  task automatic check(input string name, input bit ok);
    if (ok) $display("  ok   %s", name);
    else begin
      $display("  FAIL %s", name);
      failures++;
    end
  endtask

  // Number the cycles, each ending at the edge where its inputs are taken.
  // The stimulus changes on the falling edge, so that no input races the
  // rising edge.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  longint last_request = 0;
  always @(posedge clk) if (reg_request) last_request <= cycle;

  // Keep the cycle of every drop. A read of a link returns the drops before
  // its request cycle, and the rest wait for the next read.
  longint drops [LINKS][$];
  longint last_drop [LINKS];
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (rst) drops[link].delete();
      else if (filter_event[link]) drops[link].push_back(cycle);
    end
  end

  function automatic longint expected_count(input int link, input longint request_cycle);
    longint count = 0;
    while (drops[link].size() != 0 && drops[link][0] < request_cycle) begin
      void'(drops[link].pop_front());
      count++;
    end
    return count;
  endfunction

  // Drop at random, at most one hit every eight cycles per link, as a decoder does
  bit drive = 1'b0;
  int density = 30;
  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) last_drop[link]++;
    if (drive) begin
      for (int link = 0; link < LINKS; link++) begin
        if (last_drop[link] >= 8 && ($urandom % 100) < density) begin
          filter_event[link] = 1'b1;
          last_drop[link] = 0;
        end else begin
          filter_event[link] = 1'b0;
        end
      end
    end
  end

  // count requests and answers, which must pair up one for one
  int requests = 0;
  int answers = 0;
  always @(posedge clk) begin
    if (reg_request) requests++;
    if (reg_done)    answers++;
  end

  // Send one access and wait for its answer. The request is high in cycle
  // request_cycle, and an answer later than eight cycles is a failure.
  int worst = 0;
  bit plant_fields = $test$plusargs("plant_fields");
  task automatic access(input bit write, input logic [4:0] index, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output longint request_cycle);
    int latency;
    reg_request    = 1'b1;
    reg_write      = write;
    reg_index      = index;
    reg_write_data = data;
    @(negedge clk);
    request_cycle = last_request;
    reg_request = 1'b0;

    // move the write data inside the access, which the filter unit must stop on
    if (plant_fields) reg_write_data = ~reg_write_data;
    latency = 1;
    while (!reg_done && latency <= 8) begin
      @(negedge clk);
      latency++;
    end
    if (latency > worst) worst = latency;
    if (!reg_done) begin
      $display("  FAIL no answer within eight cycles of the request in cycle %0d", request_cycle);
      failures++;
    end
    read_data = reg_read_data;
    error     = reg_address_error;
  endtask

  // read one counter and compare it with the drops before its request
  task automatic read_counter(input int link, input string name);
    logic [31:0] value;
    bit          error;
    longint      request_cycle;
    longint      want;
    access(1'b0, 5'(link), '0, value, error, request_cycle);
    want = expected_count(link, request_cycle);
    if (error || value != 32'(want)) begin
      $display("  FAIL %s: link %0d read %0d in cycle %0d, expected %0d", name, link, value, request_cycle, want);
      failures++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Reset the unit as the design's own resets do, leaving the settings
  // reset low, and fail when a setting moves in the meantime
  int moved = 0;
  task automatic reset_unit(input int cycles);
    logic [LINKS-1:0][15:0] mask_before;
    logic [LINKS-1:0][6:0]  threshold_before;
    idle(1);
    mask_before = channel_mask;
    threshold_before = energy_threshold;
    rst = 1'b1;
    repeat (cycles) begin
      idle(1);
      if (channel_mask != mask_before || energy_threshold != threshold_before) moved++;
    end
    rst = 1'b0;
    idle(1);
    if (channel_mask != mask_before || energy_threshold != threshold_before) moved++;
  endtask

  // reset the unit and its settings together, as a host reset of the side does
  task automatic host_reset(input int cycles);
    idle(1);
    rst = 1'b1;
    settings_rst = 1'b1;
    idle(cycles);
    rst = 1'b0;
    settings_rst = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit          error;
    longint      request_cycle;
    logic [31:0] settings [LINKS];
    int          bad;

    for (int link = 0; link < LINKS; link++) begin
      last_drop[link] = 0;
      settings[link] = '0;
    end
    idle(4);
    rst = 1'b0;
    settings_rst = 1'b0;
    idle(1);

    $display("settings written and read back");
    for (int round = 0; round < 48; round++) begin
      int          link;
      logic [31:0] data;
      logic [15:0] mask_before;
      logic [6:0]  threshold_before;
      link = $urandom % LINKS;
      data = $urandom;
      if (round == 0) data = 32'hFFFF_FFFF;
      mask_before = channel_mask[link];
      threshold_before = energy_threshold[link];
      fork
        access(1'b1, {1'b1, 4'(link)}, data, value, error, request_cycle);
        begin
          // the register holds through the cycle after the request and one more
          idle(2);
          if (channel_mask[link] != mask_before || energy_threshold[link] != threshold_before) begin
            $display("  FAIL link %0d settings changed before the second cycle after the request", link);
            failures++;
          end
          idle(1);
          if (channel_mask[link] != data[15:0] || energy_threshold[link] != data[22:16]) begin
            $display("  FAIL link %0d settings not loaded in the second cycle after the request", link);
            failures++;
          end
          idle(1);
          if (!reg_done) begin
            $display("  FAIL link %0d write not answered in the fourth cycle after the request", link);
            failures++;
          end
        end
      join
      if (error) begin
        $display("  FAIL write of link %0d flagged", link);
        failures++;
      end
      settings[link] = data & 32'h007F_FFFF;
      bad = 0;
      for (int other = 0; other < LINKS; other++)
        if ({energy_threshold[other], channel_mask[other]} != settings[other][22:0]) bad++;
      if (bad != 0) begin
        $display("  FAIL %0d links show other settings than written", bad);
        failures++;
      end
      link = $urandom % LINKS;
      access(1'b0, {1'b1, 4'(link)}, '0, value, error, request_cycle);
      if (error || value != settings[link]) begin
        $display("  FAIL link %0d reads back %h, expected %h", link, value, settings[link]);
        failures++;
      end
    end
    check("48 writes load their link in the second cycle after the request, read-back matches", failures == 0);

    access(1'b1, 5'd3, 32'h1, value, error, request_cycle);
    check("a write of a counter is flagged", error);
    access(1'b0, 5'd3, '0, value, error, request_cycle);
    check("a counter read is not flagged", !error && value == 0);

    $display("reads at every offset from a drop");
    idle(20);
    bad = failures;
    for (int target = 0; target < LINKS; target += 5) begin
      for (int offset = -10; offset <= 10; offset++) begin
        for (int same = 0; same < 2; same++) begin
          int drop_link;
          drop_link = same ? target : (target + 7) % LINKS;
          idle(12);
          // drop in cycle d, request in cycle d + offset
          fork
            begin
              idle(12);
              filter_event[drop_link] = 1'b1;
              idle(1);
              filter_event[drop_link] = 1'b0;
            end
            begin
              idle(12 + offset);
              read_counter(target, $sformatf("offset %0d %s link", offset, same ? "same" : "other"));
            end
          join
          idle(12);
          read_counter(target, "following read");
          read_counter(drop_link, "drop link");
        end
      end
    end
    check("every read returns exactly the drops before its request, on the same and on other links", failures == bad);

    $display("reads at random under drops on every link");
    bad = failures;
    drive = 1'b1;
    for (int round = 0; round < 3000; round++) begin
      idle($urandom % 12);
      read_counter($urandom % LINKS, "random read");
    end
    density = 100;
    for (int round = 0; round < 1000; round++) begin
      idle($urandom % 5);
      read_counter($urandom % LINKS, "read at full rate");
    end
    idle(1);
    drive = 1'b0;
    filter_event = '0;
    idle(20);
    for (int link = 0; link < LINKS; link++) read_counter(link, "final read");
    for (int link = 0; link < LINKS; link++) read_counter(link, "second read");
    check("4,000 reads under drops return every drop once", failures == bad);
    $display("  longest answer %0d cycles", worst);
    check("every access answered within eight cycles", worst <= 8);

    $display("saturation");
    bad = failures;
    for (int start = 0; start < 4; start++) begin
      int link;
      link = 4 + start;
      while (dut.visit_link != 4'(link + 8)) idle(1);
      dut.counter[link] = {1'b1, 1'b0, 32'hFFFF_FFFC + 32'(start)};
      idle(1);
      for (int index = 0; index < 3; index++) begin
        filter_event[link] = 1'b1;
        idle(1);
        filter_event[link] = 1'b0;
        idle(8);
      end
      idle(4);
      access(1'b0, 5'(link), '0, value, error, request_cycle);
      void'(expected_count(link, request_cycle));
      if (value != 32'hFFFF_FFFF) begin
        $display("  FAIL link %0d from %h plus 3 reads %h", link, 32'hFFFF_FFFC + 32'(start), value);
        failures++;
      end
    end
    while (dut.visit_link != 4'd2) idle(1);
    dut.counter[10] = {1'b1, 1'b0, 32'hFFFF_FFFB};
    idle(1);
    for (int index = 0; index < 3; index++) begin
      filter_event[10] = 1'b1;
      idle(1);
      filter_event[10] = 1'b0;
      idle(40);
    end
    access(1'b0, 5'd10, '0, value, error, request_cycle);
    void'(expected_count(10, request_cycle));
    check("0xFFFFFFFB plus 3 drops reads 0xFFFFFFFE, below saturation", value == 32'hFFFF_FFFE);
    check("counters at 0xFFFFFFFC to 0xFFFFFFFF plus 3 drops read 0xFFFFFFFF", failures == bad);
    read_counter(4, "read after saturation");
    check("a saturated counter reads 0 after its read", failures == bad);

    $display("read-back under drops on every link");
    drive = 1'b1;
    density = 60;
    bad = 0;
    for (int round = 0; round < 64; round++) begin
      int which;
      which = $urandom % LINKS;
      access(1'b0, {1'b1, 4'(which)}, '0, value, error, request_cycle);
      if (error || value != settings[which]) begin
        $display("  FAIL link %0d reads back %h under drops, expected %h", which, value, settings[which]);
        bad++;
      end
      idle($urandom % 5);
    end
    failures += bad;
    check("every settings read under drops returns the settings alone", bad == 0);
    drive = 1'b0;
    filter_event = '0;
    idle(40);
    for (int link = 0; link < LINKS; link++) read_counter(link, "clear after the read-back round");

    $display("reset");
    access(1'b1, 5'h1F, 32'h0033_0F0F, value, error, request_cycle);
    settings[15] = 32'h0033_0F0F;
    drive = 1'b1;
    density = 30;
    idle(100);
    drive = 1'b0;
    filter_event = '0;
    idle(2);
    reset_unit(3);
    bad = 0;
    for (int link = 0; link < LINKS; link++)
      if ({energy_threshold[link], channel_mask[link]} != settings[link][22:0]) bad++;
    check("a word reset keeps every setting, in every cycle of the reset and after it", bad == 0 && moved == 0);
    access(1'b0, 5'd0, '0, value, error, request_cycle);
    void'(expected_count(0, request_cycle));
    check("a counter read in the first cycle after a word reset reads 0", value == 0 && !error);
    for (int link = 0; link < LINKS; link++) begin
      access(1'b0, 5'(link), '0, value, error, request_cycle);
      void'(expected_count(link, request_cycle));
      if (value != 0) bad++;
      access(1'b0, {1'b1, 4'(link)}, '0, value, error, request_cycle);
      if (value != settings[link]) bad++;
    end
    check("a word reset clears every count and keeps every read-back", bad == 0);

    reset_unit(2);
    access(1'b0, 5'h1F, '0, value, error, request_cycle);
    check("a settings read in the first cycle after a word reset returns the setting",
          value == settings[15] && !error);

    host_reset(3);
    bad = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (channel_mask[link] != 0 || energy_threshold[link] != 0) bad++;
      settings[link] = '0;
    end
    check("a host reset clears every setting", bad == 0);
    for (int link = 0; link < LINKS; link++) begin
      access(1'b0, 5'(link), '0, value, error, request_cycle);
      void'(expected_count(link, request_cycle));
      if (value != 0) bad++;
      access(1'b0, {1'b1, 4'(link)}, '0, value, error, request_cycle);
      if (value != 0) bad++;
    end
    check("a host reset clears every count and every read-back", bad == 0);

    host_reset(2);
    access(1'b0, 5'h1F, '0, value, error, request_cycle);
    check("a settings read in the first cycle after a host reset reads 0", value == 0 && !error);
    host_reset(2);
    access(1'b1, 5'h1A, 32'h0055_1234, value, error, request_cycle);
    check("a settings write in the first cycle after a host reset loads", channel_mask[10] == 16'h1234
          && energy_threshold[10] == 7'h55 && !error);
    access(1'b0, 5'h1A, '0, value, error, request_cycle);
    check("and reads back", value == 32'h0055_1234);
    reset_unit(2);
    access(1'b0, 5'h1A, '0, value, error, request_cycle);
    check("and reads back in the first cycle after a word reset", value == 32'h0055_1234
          && channel_mask[10] == 16'h1234 && energy_threshold[10] == 7'h55 && moved == 0);
    reset_unit(2);
    fork
      begin
        filter_event[15] = 1'b1;
        idle(1);
        filter_event[15] = 1'b0;
      end
      access(1'b0, 5'd15, '0, value, error, request_cycle);
    join
    void'(expected_count(15, request_cycle));
    check("a drop in the cycle of the first read after reset waits for the next read", value == 0);
    idle(3);
    read_counter(15, "read after the first-cycle drop");
    check("and counts in the next value", failures == 0);

    idle(4);
    check($sformatf("%0d requests got %0d one-cycle answers", requests, answers), requests == answers);

    if (failures == 0) $display("PASS link_filters_tb");
    else               $display("FAIL link_filters_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL link_filters_tb: time-out");
    $finish;
  end

endmodule
