// Link decoder testbench

`timescale 1ns/1ps

module link_decoder_tb;
  import abiuret_pkg::*;

  localparam int LATENCY = 40;  // chip stamp to decoder, time base units

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // decoder ports
  logic        word_valid = 1'b0;
  logic [31:0] word = '0;
  logic        link_ready = 1'b0;
  logic        retrain_request;
  logic [47:0] time_base = 48'h0123_4560_0000;
  logic        tick_microsecond = 1'b0;
  logic        tick_interval = 1'b0;
  logic        epoch_valid = 1'b0;
  logic [47:0] epoch_start = '0;
  logic [11:0] epoch_number = '0;
  logic        epoch_event = 1'b0;
  logic        epoch_silent = 1'b0;
  logic        write_enable;
  logic [35:0] write_data;
  logic [11:0] write_level = '0;
  logic        write_full = 1'b0;
  logic        write_in_reset = 1'b0;
  logic [15:0] channel_mask = '0;
  logic [6:0]  energy_threshold = '0;
  logic        filter_event;
  logic        link_up;
  logic        link_ack_pending;
  logic [7:0]  link_epoch;
  logic [7:0]  count_event;

  link_decoder dut (.*);

  // time base copy and ticks
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_base <= time_base + 48'(UNITS_PER_WORD_CLK);
    tick_microsecond <= (cycle % 100) == 99;
    tick_interval    <= (cycle % 100000) == 99999;
  end

  // no unknown control output once out of reset, in a four-state simulator
  int unknowns = 0;
  always @(posedge clk) begin
    if (!rst && ($isunknown(write_enable) || $isunknown(retrain_request) || $isunknown(link_up)
                 || $isunknown(link_ack_pending) || $isunknown(count_event) || $isunknown(filter_event))) begin
      if (unknowns == 0) $display("FAIL cycle %0d: unknown control output %b %b %b %b %b %b", cycle, write_enable, retrain_request, link_up, link_ack_pending, count_event, filter_event);
      unknowns++;
    end
  end

  // counters
  int counts [8];
  int retrains = 0;
  int filtered = 0;
  always @(posedge clk) begin
    if (filter_event) filtered++;
    for (int k = 0; k < 8; k++) if (count_event[k]) counts[k]++;
    if (retrain_request) retrains++;
  end

  // expected FIFO entries
  link_entry_t expected [$];
  int          failures = 0;
  int          entries = 0;
  bit          check_entries = 1'b1;

  always @(posedge clk) begin
    if (write_enable && !write_full && check_entries) begin
      entries++;
      if (expected.size() == 0) begin
        $display("FAIL cycle %0d: unexpected entry %h", cycle, write_data);
        failures++;
      end else begin
        link_entry_t want;
        want = expected.pop_front();
        if (want !== write_data) begin
          $display("FAIL cycle %0d: entry %h, expected %h", cycle, write_data, want);
          failures++;
        end
      end
    end
  end

  // reference rules for the entries
  logic [23:0] model_high;
  bit          model_high_valid = 1'b0;
  bit          model_up = 1'b0;
  logic [7:0]  model_epoch;

  function automatic void expect_item(input bit hit, input logic [47:0] t, input logic [10:0] payload);
    if (!model_high_valid || model_high != t[47:24]) begin
      expected.push_back(entry_time_high(t[47:24]));
      model_high = t[47:24];
      model_high_valid = 1'b1;
    end
    if (hit) expected.push_back({1'b1, payload, t[23:0]});
    else     expected.push_back(entry_marker(t[23:0]));
  endfunction

  function automatic void expect_control(input logic [2:0] kind, input logic [7:0] epoch);
    expected.push_back(entry_control(kind, epoch));
    model_high_valid = 1'b0;
  endfunction

  // chip model
  typedef struct packed {
    int          kind;      // 0 hit, 1 ack, 2 raw word
    logic [47:0] stamp;     // epoch time of a hit
    logic [10:0] payload;
    logic [31:0] raw;
  } chip_word_t;

  logic [$bits(chip_word_t)-1:0] queue [$];
  logic [47:0] chip_start;
  bit          chip_training = 1'b0;
  bit          chip_silent_markers = 1'b0;
  bit          chip_pending_zero = 1'b0;
  bit          chip_no_ack = 1'b0;
  bit          suppress = 1'b0;
  logic [47:0] chip_zero_at;
  logic [7:0]  chip_epoch_number;
  logic [7:0]  chip_next_number;
  longint      last_stamp_cycle = 0;
  bit          marker_due;

  function automatic logic [47:0] chip_time();
    return time_base - chip_start - 48'(LATENCY);
  endfunction

  function automatic void queue_hit(input logic [47:0] stamp, input logic [10:0] payload);
    chip_word_t w;
    w.kind = 0; w.stamp = stamp; w.payload = payload; w.raw = '0;
    queue.push_back(w);
  endfunction

  function automatic void queue_raw(input logic [31:0] raw);
    chip_word_t w;
    w.kind = 2; w.stamp = '0; w.payload = '0; w.raw = raw;
    queue.push_back(w);
  endfunction

  // send one word every eight cycles
  always @(posedge clk) begin
    word_valid <= 1'b0;

    // zero the chip counter and queue the acknowledge
    if (chip_pending_zero && time_base >= chip_zero_at) begin
      chip_pending_zero = 1'b0;
      chip_start = chip_zero_at;
      if (chip_no_ack) chip_epoch_number = chip_next_number;
      if (!chip_training && !chip_no_ack) begin
        chip_word_t w;
        w.kind = 1; w.stamp = '0; w.payload = '0; w.raw = WORD_SYNC_ACK;
        queue.push_back(w);
      end
    end

    if (!rst && cycle % 8 == 3) begin
      word_valid <= 1'b1;
      marker_due = (cycle - last_stamp_cycle) >= 100;
      if (chip_training) begin
        word <= WORD_TRAIN;
      end else if (queue.size() != 0) begin
        chip_word_t w;
        w = queue.pop_front();
        case (w.kind)
          0: begin
            word <= {1'b1, w.payload, w.stamp[19:0]};
            if (model_up && !suppress) expect_item(1'b1, w.stamp, w.payload);
            last_stamp_cycle = cycle;
          end
          1: begin
            word <= WORD_SYNC_ACK;
            chip_epoch_number = chip_next_number;
            if (model_up) begin
              model_epoch = chip_next_number;
              expect_control(CONTROL_EPOCH, chip_next_number);
            end
          end
          default: word <= w.raw;
        endcase
      end else if (marker_due && !chip_silent_markers) begin
        logic [47:0] t;
        t = chip_time();
        word <= {2'b01, t[29:0]};
        last_stamp_cycle = cycle;
        if (!model_up && link_ready && !suppress) begin
          model_up = 1'b1;
          model_epoch = chip_epoch_number;
          expect_control(CONTROL_LINK_UP, chip_epoch_number);
        end
        if (model_up && !suppress) expect_item(1'b0, t, '0);
      end else begin
        word <= WORD_IDLE;
      end
    end
  end

  // SYNC event as the time base copy delivers it, and the chip zeroing later
  task automatic send_sync(input bit silent);
    logic [47:0] start;
    logic [11:0] number;
    @(posedge clk);
    start = time_base + 48'd384;
    number = epoch_number + 12'd1;
    epoch_event  <= 1'b1;
    epoch_silent <= silent;
    @(posedge clk);
    epoch_event  <= 1'b0;
    epoch_start  <= start;
    epoch_number <= number;
    chip_next_number = number[7:0];
    chip_zero_at = start;
    chip_pending_zero = 1'b1;
    if (chip_training || silent) chip_epoch_number = chip_next_number;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (queue.size() != 0) @(posedge clk);
    wait_cycles(40);
  endtask

  task automatic check(input string name, input bit ok);
    if (ok) $display("  ok   %s", name);
    else begin
      $display("  FAIL %s", name);
      failures++;
    end
  endtask

  task automatic check_drained(input string name);
    check({name, ": every expected entry written"}, expected.size() == 0);
    expected.delete();
  endtask

  task automatic clear_counts();
    for (int k = 0; k < 8; k++) counts[k] = 0;
    retrains = 0;
  endtask

  // change link_ready well away from the next marker
  task automatic marker_gap();
    while (cycle - last_stamp_cycle < 10 || cycle - last_stamp_cycle > 50) @(posedge clk);
  endtask

  // take the link down from the receiver side and expect the down entry
  task automatic receiver_down();
    marker_gap();
    link_ready <= 1'b0;
    if (model_up) expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    model_up = 1'b0;
    model_high_valid = 1'b0;
    wait_cycles(4);
  endtask

  task automatic bring_up();
    if (!chip_silent_markers && !chip_training) marker_gap();
    link_ready <= 1'b1;
    wait_cycles(400);
    check("link is up", link_up);
  endtask

  initial begin
    int t0;
    for (int k = 0; k < 8; k++) counts[k] = 0;
    epoch_start  = time_base - 48'h0000_02FF_F000;
    epoch_number = 12'd5;
    chip_start   = epoch_start;
    chip_epoch_number = 8'd5;
    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(5);
    epoch_valid = 1'b1;

    $display("link up and steady markers");
    bring_up();
    wait_cycles(2000);
    check("no errors", counts[3] + counts[4] + counts[5] == 0);
    check_drained("steady");

    $display("late hits stamped across a time-high boundary");
    begin
      logic [47:0] boundary;
      boundary = chip_time();
      boundary[23:0] = '0;
      for (int i = 0; i < 40; i++) queue_hit(boundary - 48'd2000 + 48'(i * 100), 11'(i));
      wait_quiet();
      check_drained("boundary");
    end

    $display("burst of 1,000 hits with a SYNC after 20 us");
    clear_counts();
    begin
      logic [47:0] stamp;
      stamp = chip_time();
      for (int i = 0; i < 1000; i++) queue_hit(stamp + 48'(i * 4), 11'(i % 2048));
      wait_cycles(2000);
      check("750 hits still queued at the SYNC", queue.size() >= 749 && queue.size() <= 751);
      send_sync(1'b0);
      wait_quiet();
      wait_cycles(300);
      check("1,000 hits written", counts[0] == 1000);
      check("no errors", counts[3] + counts[4] + counts[5] == 0 && counts[6] == 0);
      check("epoch 6", link_epoch == 8'd6 && !link_ack_pending);
      check_drained("burst");
    end

    $display("retrain through a SYNC, chip silent");
    clear_counts();
    receiver_down();
    chip_training = 1'b1;
    wait_cycles(500);
    send_sync(1'b1);
    wait_cycles(2000);
    chip_training = 1'b0;
    last_stamp_cycle = cycle;
    bring_up();
    check("link came up in epoch 7", link_epoch == 8'd7);
    check("no errors", counts[3] + counts[4] + counts[5] == 0);
    wait_cycles(500);
    check_drained("retrain");

    $display("SYNC while the link waits for its first marker");
    clear_counts();
    receiver_down();
    chip_silent_markers = 1'b1;
    link_ready <= 1'b1;
    wait_cycles(20);
    send_sync(1'b0);
    wait_cycles(2);
    check("waits for the acknowledge", link_ack_pending);
    chip_silent_markers = 1'b0;
    wait_cycles(1000);
    check("up in epoch 8 after the acknowledge", link_up && link_epoch == 8'd8);
    check("no errors", counts[3] + counts[4] + counts[5] == 0);
    check_drained("race");

    $display("hit before the epoch start and hits at the window edges");
    clear_counts();
    begin
      logic [47:0] t;
      t = chip_time();
      queue_raw({1'b1, 11'd5, t[19:0] - 20'(t[31:0] + 32'd1000)});
      queue_hit(t - 48'd300, 11'd6);
      wait_quiet();
      check("hit before the epoch start is a window error", counts[3] == 1);
      check_drained("epoch start");
      wait_cycles(20000);
      t = chip_time();
      queue_hit(t - 48'd130000, 11'd7);
      queue_raw({1'b1, 11'd8, 20'(t[19:0] - 20'd132000)});
      queue_raw({1'b1, 11'd9, 20'(t[19:0] + 20'd2000)});
      queue_hit(t + 48'd100, 11'd10);
      wait_quiet();
      check("hits beyond 2^17 back or 2^10 ahead are window errors", counts[3] == 3);
      check_drained("window edges");
    end

    $display("single flipped timestamp bit");
    clear_counts();
    begin
      logic [47:0] t;
      t = chip_time();
      queue_hit(t, 11'd1);
      queue_raw({1'b1, 11'd2, t[19:0] ^ 20'h80000});
      queue_hit(t + 48'd10, 11'd3);
      wait_quiet();
      check("one window error", counts[3] == 1);
      check("link stays up", link_up);
      check_drained("flip");
    end

    $display("all-ones word");
    clear_counts();
    queue_raw(32'hFFFF_FFFF);
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    model_up = 1'b0;
    wait_quiet();
    check("link down with a retrain request", !link_up && retrains == 1);
    check_drained("stuck");

    $display("silence");
    receiver_down();
    bring_up();
    clear_counts();
    chip_silent_markers = 1'b1;
    wait_cycles(100);
    t0 = int'(last_stamp_cycle);
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    model_up = 1'b0;
    while (link_up && cycle - t0 < 1000) @(posedge clk);
    $display("  link down %0d cycles after the last marker", cycle - t0);
    check("silence takes the link down between 4 and 5 us", cycle - t0 >= 400 && cycle - t0 <= 520);
    wait_cycles(5);
    check_drained("silence");
    chip_silent_markers = 1'b0;

    $display("errors in one interval");
    receiver_down();
    bring_up();
    clear_counts();
    for (int i = 0; i < 8; i++) queue_raw(32'h0000_1234);
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    model_up = 1'b0;
    wait_quiet();
    $display("  %0d illegal words, %0d link down, %0d retrain requests", counts[4], counts[6], retrains);
    check("eight illegal words take the link down", counts[4] == 8 && counts[6] == 1 && retrains == 1);
    check_drained("errors");

    $display("identical hits");
    receiver_down();
    bring_up();
    clear_counts();
    begin
      logic [47:0] t;
      t = chip_time();
      queue_hit(t, 11'd33);
      queue_raw({1'b1, 11'd33, t[19:0]});
      while (queue.size() == 2) @(posedge clk);
      expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
      model_up = 1'b0;
      wait_quiet();
      check("identical hits take the link down", counts[6] == 1 && retrains == 1);
      check_drained("identical");
    end

    $display("time not advancing");
    receiver_down();
    bring_up();
    wait_cycles(20);
    check_drained("stall start");
    clear_counts();
    check_entries = 1'b0;
    begin
      logic [47:0] t;
      t = chip_time();
      for (int i = 0; i < 125; i++) queue_hit(t, 11'(i));
      while (queue.size() == 125) @(posedge clk);
      t0 = cycle;
      while (link_up && cycle - t0 < 2000) @(posedge clk);
      $display("  link down %0d cycles after the first hit", cycle - t0);
      check("stall takes the link down between 8 and 9 us", cycle - t0 >= 800 && cycle - t0 <= 920);
      wait_cycles(2);
      check("with a retrain request", retrains == 1);
      queue.delete();
    end
    link_ready <= 1'b0;
    wait_cycles(20);
    expected.delete();
    model_up = 1'b0;
    check_entries = 1'b1;

    $display("FIFO full");
    bring_up();
    wait_cycles(20);
    clear_counts();
    suppress = 1'b1;
    write_full <= 1'b1;
    begin
      logic [47:0] t;
      t = chip_time();
      for (int i = 0; i < 5; i++) queue_hit(t + 48'(i), 11'(i));
      wait_quiet();
      suppress = 1'b0;
      write_full <= 1'b0;
      model_high_valid = model_high_valid;
      t = chip_time();
      for (int i = 0; i < 3; i++) queue_hit(t + 48'(i), 11'(i));
      wait_quiet();
      check("dropped entries counted", counts[7] >= 5 && counts[0] == 3);
      check_drained("full");
    end

    $display("FIFO reset while the link is up");
    clear_counts();
    suppress = 1'b1;
    write_in_reset <= 1'b1;
    write_full <= 1'b1;
    wait_cycles(200);
    write_in_reset <= 1'b0;
    write_full <= 1'b0;
    suppress = 1'b0;
    expect_control(CONTROL_LINK_UP, model_epoch);
    wait_cycles(300);
    check_drained("FIFO reset");

    $display("acknowledge missing at the next SYNC");
    clear_counts();
    chip_no_ack = 1'b1;
    send_sync(1'b0);
    suppress = 1'b1;
    wait_cycles(200);
    check("waiting for the acknowledge", link_ack_pending);
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    send_sync(1'b0);
    wait_cycles(10);
    model_up = 1'b0;
    suppress = 1'b0;
    check("link down with a retrain request", counts[6] == 1 && retrains == 1);
    wait_cycles(400);
    check("up again in the newest epoch", link_up && link_epoch == epoch_number[7:0]);
    chip_no_ack = 1'b0;
    check_drained("missing acknowledge");

    $display("stray control words");
    clear_counts();
    queue_raw(WORD_SYNC_ACK);
    queue_raw(WORD_TRAIN);
    wait_quiet();
    check("two control errors, link stays up", counts[5] == 2 && link_up);
    check_drained("stray");

    $display("link-up entry replaced by a link-down");
    marker_gap();
    link_ready <= 1'b0;
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));
    model_up = 1'b0;
    wait_cycles(20);
    check_drained("first link-down");
    clear_counts();
    suppress = 1'b1;
    write_full <= 1'b1;
    link_ready <= 1'b1;
    while (!link_up) @(posedge clk);
    marker_gap();
    expected.push_back(entry_control(CONTROL_LINK_DOWN, model_epoch));

    // Free the FIFO in the cycle after the failure, when no control entry is
    // written. The decoder sees link_ready one cycle late.
    link_ready <= 1'b0;
    repeat (2) @(posedge clk);
    #1 write_full = 1'b0;
    wait_cycles(20);
    check("link down again", !link_up);
    check("marker behind the replaced link-up dropped as an overflow", counts[7] == 1 && counts[1] == 0);
    check_drained("replaced link-up");
    suppress = 1'b0;
    link_ready <= 1'b1;
    wait_cycles(300);
    check("up again", link_up);
    check_drained("up after the replaced link-up");

    $display("marker compaction");
    receiver_down();
    bring_up();
    wait_cycles(50);
    check_drained("compaction start");
    clear_counts();
    check_entries = 1'b0;
    write_level = 12'd100;
    wait_cycles(1000);
    check("markers held", counts[1] == 0 && counts[2] >= 8);
    write_level = 12'd0;
    wait_cycles(20);
    check("held marker written", counts[1] == 1);
    check_entries = 1'b1;
    model_high_valid = 1'b0;
    expected.delete();

    $display("%0d entries checked", entries);
    check("no hit filtered with the settings at reset", filtered == 0);
    failures += unknowns;
    if (failures == 0) $display("PASS link_decoder_tb");
    else               $display("FAIL link_decoder_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL link_decoder_tb: time-out");
    $finish;
  end

endmodule
