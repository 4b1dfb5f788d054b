// Register hub and crossing testbench


module tb_register;
  import abiuret_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // clocks, domain d at index d - 1
  logic clk_bridge = 0;
  logic rst_bridge;
  always #5 clk_bridge = !clk_bridge;

  localparam real PERIOD [6] = '{26.316, 20.0, 13.333, 8.0, 10.0, 10.01};
  logic [5:0] clk_target = '0;
  logic [5:0] clock_running = '1;
  logic [5:0] reset_request = '1;
  logic [5:0] rst_target;
  logic [5:0] clock_lost_flag = '0;

  for (genvar d = 0; d < 6; d++) begin : domains
    initial begin
      #(PERIOD[d] * 0.37 * (d + 1));
      forever begin
        #(PERIOD[d] / 2.0);
        if (clock_running[d]) clk_target[d] = !clk_target[d];
      end
    end
    reset_sync target_reset (.clk(clk_target[d]), .rst_in(reset_request[d]), .rst_out(rst_target[d]));
  end

  // hub
  logic        access_valid = 0;
  logic        access_write = 0;
  logic [15:0] access_address = '0;
  logic [31:0] access_write_data = '0;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  logic [5:0]       target_request;
  logic [5:0]       target_abort;
  logic             target_write;
  logic [11:0]      target_address;
  logic [31:0]      target_write_data;
  logic [5:0]       target_ready;
  logic [5:0]       target_done;
  logic [5:0][31:0] target_read_data;
  logic [5:0]       target_address_error;
  logic [5:0]       target_no_answer;
  logic [5:0]       target_held;

  logic [10:0] eye_read_address;
  logic [7:0]  eye_left_read_data;
  logic [7:0]  eye_right_read_data;
  logic [7:0]  eye_left [2048];
  logic [7:0]  eye_right [2048];

  // eye-scan memories, loaded from the expected counts
  eye_memory eye_left_memory (
    .word_clk(clk_bridge), .write_enable(1'b0), .word_address('0), .write_data('0), .word_read_data(),
    .read_clk(clk_bridge), .read_address(eye_read_address), .read_data(eye_left_read_data)
  );
  eye_memory eye_right_memory (
    .word_clk(clk_bridge), .write_enable(1'b0), .word_address('0), .write_data('0), .word_read_data(),
    .read_clk(clk_bridge), .read_address(eye_read_address), .read_data(eye_right_read_data)
  );

  register_hub hub (
    .clk(clk_bridge), .rst(rst_bridge),
    .access_valid, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_read_data,
    .target_request, .target_abort, .target_write, .target_address, .target_write_data,
    .target_ready, .target_done, .target_read_data, .target_address_error, .target_no_answer, .target_held,
    .target_in_reset(rst_target), .target_clock_lost(clock_lost_flag),
    .eye_read_address, .eye_left_read_data, .eye_right_read_data
  );

  // crossings and register units
  logic [5:0]        reg_request;
  logic [5:0]        reg_write;
  logic [5:0][11:0]  reg_address;
  logic [5:0][31:0]  reg_write_data;
  logic [5:0]        reg_done;
  logic [5:0][31:0]  reg_read_data;
  logic [5:0]        reg_address_error;

  for (genvar d = 0; d < 6; d++) begin : targets
    register_crossing crossing (
      .bridge_clk(clk_bridge), .bridge_rst(rst_bridge),
      .bridge_request(target_request[d]), .bridge_abort(target_abort[d]),
      .bridge_write(target_write), .bridge_address(target_address), .bridge_write_data(target_write_data),
      .bridge_ready(target_ready[d]), .bridge_done(target_done[d]), .bridge_read_data(target_read_data[d]),
      .bridge_address_error(target_address_error[d]), .bridge_no_answer(target_no_answer[d]),
      .bridge_held(target_held[d]),
      .target_clk(clk_target[d]), .target_rst(rst_target[d]),
      .reg_request(reg_request[d]), .reg_write(reg_write[d]), .reg_address(reg_address[d]),
      .reg_write_data(reg_write_data[d]), .reg_done(reg_done[d]), .reg_read_data(reg_read_data[d]),
      .reg_address_error(reg_address_error[d])
    );
    tb_register_unit unit (
      .clk(clk_target[d]), .rst(rst_target[d]),
      .reg_request(reg_request[d]), .reg_write(reg_write[d]), .reg_address(reg_address[d]),
      .reg_write_data(reg_write_data[d]), .reg_done(reg_done[d]), .reg_read_data(reg_read_data[d]),
      .reg_address_error(reg_address_error[d])
    );
  end

  // unit request counts, read by hierarchical reference
  function automatic int requests(input int d);
    case (d)
      1: return targets[0].unit.requests;
      2: return targets[1].unit.requests;
      3: return targets[2].unit.requests;
      4: return targets[3].unit.requests;
      5: return targets[4].unit.requests;
      default: return targets[5].unit.requests;
    endcase
  endfunction

  task automatic set_mute(input int d, input bit value);
    case (d)
      1: targets[0].unit.mute = value;
      2: targets[1].unit.mute = value;
      default: targets[2].unit.mute = value;
    endcase
  endtask

  // one access through the master port
  int access_cycles;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] read_data);
    @(posedge clk_bridge);
    access_valid      <= 1'b1;
    access_write      <= write;
    access_address    <= address;
    access_write_data <= data;
    @(posedge clk_bridge);
    access_valid <= 1'b0;
    access_cycles = 1;
    while (!access_done && access_cycles < 2000) begin
      @(posedge clk_bridge);
      access_cycles++;
    end
    check(access_done, $sformatf("access to %04x answered within 2000 cycles", address));
    status    = access_status;
    read_data = access_read_data;
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [1:0] expected_status, input logic [31:0] expected_data);
    logic [1:0]  status;
    logic [31:0] read_data;
    access(write, address, data, status, read_data);
    check(status == expected_status && read_data == expected_data,
          $sformatf("%s %04x: status %0d data %08x, expected %0d %08x", write ? "write" : "read",
                    address, status, read_data, expected_status, expected_data));
  endtask

  task automatic bridge_cycles(input int count);
    repeat (count) @(posedge clk_bridge);
  endtask

  task automatic target_cycles(input int d, input int count);
    repeat (count) @(posedge clk_target[d-1]);
  endtask

  task automatic pulse_reset(input int d, input int cycles);
    reset_request[d-1] = 1'b1;
    target_cycles(d, cycles);
    reset_request[d-1] = 1'b0;
  endtask

  logic [1:0]  status;
  logic [31:0] read_data;
  int          count_before;

  initial begin
    for (int i = 0; i < 2048; i++) begin
      eye_left[i]  = 8'(i * 7 + 3);
      eye_right[i] = 8'(i * 13 + 5);
      eye_left_memory.memory[i]  = eye_left[i];
      eye_right_memory.memory[i] = eye_right[i];
    end

    // reset
    $display("tb_register: reset");
    rst_bridge = 1'b1;
    bridge_cycles(10);
    rst_bridge = 1'b0;
    reset_request = '0;
    bridge_cycles(300);

    // bridge-domain registers
    $display("tb_register: bridge-domain registers");
    expect_access(0, 16'h0000, 0, RESPONSE_OK, 32'hAB1E_0001);
    expect_access(1, 16'h0001, 32'h1234_5678, RESPONSE_OK, 0);
    expect_access(0, 16'h0001, 0, RESPONSE_OK, 32'h1234_5678);
    expect_access(0, 16'h0002, 0, RESPONSE_OK, 0);
    expect_access(0, 16'h0003, 0, RESPONSE_OK, 0);
    expect_access(0, 16'h0004, 0, RESPONSE_OK, 0);
    expect_access(1, 16'h0000, 5, RESPONSE_ADDRESS, 0);
    expect_access(0, 16'h0005, 0, RESPONSE_OK, 32'h0001_0002);
    expect_access(1, 16'h0005, 7, RESPONSE_ADDRESS, 0);
    expect_access(0, 16'h0006, 0, RESPONSE_ADDRESS, 0);
    expect_access(0, 16'h0800, 0, RESPONSE_ADDRESS, 0);

    // unknown domains and eye-scan windows
    $display("tb_register: domain map");
    for (int d = 7; d < 16; d++) begin
      if (d == 8 || d == 9) continue;
      expect_access(0, {4'(d), 12'h000}, 0, RESPONSE_ADDRESS, 0);
    end
    for (int i = 0; i < 2048; i += 97) begin
      expect_access(0, {4'h8, 1'b0, 11'(i)}, 0, RESPONSE_OK, {24'd0, eye_left[i]});
      expect_access(0, {4'h9, 1'b0, 11'(i)}, 0, RESPONSE_OK, {24'd0, eye_right[i]});
    end
    expect_access(0, 16'h8FFF, 0, RESPONSE_ADDRESS, 0);
    expect_access(1, 16'h9001, 1, RESPONSE_ADDRESS, 0);

    // every target domain
    $display("tb_register: target domains");
    for (int d = 1; d <= 6; d++) begin
      expect_access(1, {4'(d), 12'h000}, 32'hC0DE_0000 + d, RESPONSE_OK, 0);
      expect_access(0, {4'(d), 12'h000}, 0, RESPONSE_OK, 32'hC0DE_0000 + d);
      expect_access(1, {4'(d), 12'h002}, 32'hF00D_0000 + d, RESPONSE_OK, 0);
      expect_access(0, {4'(d), 12'h002}, 0, RESPONSE_OK, 32'hF00D_0000 + d);
      expect_access(0, {4'(d), 12'h123}, 0, RESPONSE_ADDRESS, 0);
    end

    // clear-on-read counter
    $display("tb_register: clear-on-read counter");
    begin
      logic [31:0] first;
      logic [31:0] second;
      access(0, 16'h2001, 0, status, first);
      bridge_cycles(100);
      access(0, 16'h2001, 0, status, second);
      check(status == RESPONSE_OK && first > 300 && second > 40 && second < 100,
            $sformatf("counter reads %0d then %0d", first, second));
    end

    // access to a domain held in reset
    $display("tb_register: domain in reset");
    for (int d = 1; d <= 6; d++) begin
      reset_request[d-1] = 1'b1;
      bridge_cycles(20);
      count_before = requests(d);
      expect_access(0, {4'(d), 12'h000}, 0, RESPONSE_RESET, 0);
      check(requests(d) == count_before, $sformatf("domain %0d in reset saw no request", d));
      reset_request[d-1] = 1'b0;
      bridge_cycles(20);
    end
    expect_access(0, 16'h0003, 0, RESPONSE_OK, 6);
    expect_access(0, 16'h0003, 0, RESPONSE_OK, 0);

    // reset at every point of a slow read
    $display("tb_register: reset sweep across a slow read");
    for (int k = 0; k < 3; k++) begin
      int d;
      int reset_count;
      int done_count;
      d = k == 0 ? 1 : k == 1 ? 2 : 4;
      reset_count = 0;
      done_count  = 0;
      for (int delay = 0; delay < 80; delay += 2) begin
        expect_access(1, {4'(d), 12'h002}, 32'h5A5A_0000 + delay, RESPONSE_OK, 0);
        count_before = requests(d);
        fork
          access(0, {4'(d), 12'h002}, 0, status, read_data);
          begin
            bridge_cycles(delay);
            pulse_reset(d, 4);
          end
        join
        if (status == RESPONSE_OK) begin
          done_count++;
          check(read_data == 32'h5A5A_0000 + delay, $sformatf("domain %0d delay %0d read data", d, delay));
        end else begin
          reset_count++;
          check(status == RESPONSE_RESET, $sformatf("domain %0d delay %0d status %0d", d, delay, status));
        end
        check(requests(d) - count_before <= 1, $sformatf("domain %0d delay %0d performed once at most", d, delay));
        count_before = requests(d);
        bridge_cycles(400);
        check(requests(d) == count_before, $sformatf("domain %0d delay %0d not repeated after reset", d, delay));
        expect_access(0, {4'(d), 12'h002}, 0, RESPONSE_OK, 0);
        check(requests(d) == count_before + 1, $sformatf("domain %0d delay %0d next access performed once", d, delay));
      end
      $display("tb_register: domain %0d: %0d reads answered, %0d answered with status 1", d, done_count, reset_count);
      check(reset_count > 5 && done_count > 5, "sweep covers both outcomes");
    end

    // access in the cycles around the end of a reset
    $display("tb_register: access around the end of a reset");
    for (int d = 1; d <= 6; d++) begin
      for (int offset = -6; offset <= 12; offset++) begin
        reset_request[d-1] = 1'b1;
        bridge_cycles(30);
        count_before = requests(d);
        fork
          begin
            bridge_cycles(10);
            reset_request[d-1] = 1'b0;
          end
          begin
            bridge_cycles(10 + offset);
            access(0, {4'(d), 12'h000}, 0, status, read_data);
          end
        join
        if (status == RESPONSE_OK) begin
          check(read_data == 0 && requests(d) == count_before + 1,
                $sformatf("domain %0d offset %0d: data %08x requests %0d", d, offset, read_data, requests(d) - count_before));
        end else begin
          check(status == RESPONSE_RESET && requests(d) == count_before,
                $sformatf("domain %0d offset %0d: status %0d requests %0d", d, offset, status, requests(d) - count_before));
        end
        bridge_cycles(300);
        check(requests(d) <= count_before + 1, $sformatf("domain %0d offset %0d not repeated", d, offset));
      end
    end

    // clock loss flagged during an access
    $display("tb_register: clock loss flag");
    expect_access(1, 16'h1002, 32'h0000_1111, RESPONSE_OK, 0);
    count_before = requests(1);
    fork
      access(0, 16'h1002, 0, status, read_data);
      begin
        bridge_cycles(20);
        clock_lost_flag[0] = 1'b1;
      end
    join
    check(status == RESPONSE_RESET, $sformatf("clock loss answers status 1, got %0d", status));
    expect_access(0, 16'h1000, 0, RESPONSE_RESET, 0);
    clock_lost_flag[0] = 1'b0;
    bridge_cycles(300);
    expect_access(0, 16'h1002, 0, RESPONSE_OK, 32'h0000_1111);
    check(requests(1) == count_before + 2, "clock loss: old access once, new access once");

    // clock stopped without a flag: timeout, then a late answer
    $display("tb_register: stopped clock and timeout");
    count_before = requests(1);
    fork
      access(0, 16'h1002, 0, status, read_data);
      begin
        @(posedge reg_request[0]);
        target_cycles(1, 3);
        clock_running[0] = 1'b0;
      end
    join
    check(status == RESPONSE_TIMEOUT, $sformatf("stopped clock answers status 2, got %0d", status));
    check(access_cycles >= 256 && access_cycles < 300, $sformatf("timeout after %0d cycles", access_cycles));
    fork
      begin
        expect_access(1, 16'h1000, 32'h0000_2222, RESPONSE_TIMEOUT, 0);
        check(access_cycles <= 8, $sformatf("held crossing answered after %0d cycles", access_cycles));
      end
      begin
        bridge_cycles(100);
        clock_running[0] = 1'b1;
      end
    join
    check(requests(1) == count_before + 1, "held crossing: the write never reached the target");
    bridge_cycles(120);
    expect_access(1, 16'h1000, 32'h0000_2222, RESPONSE_OK, 0);
    expect_access(0, 16'h1000, 0, RESPONSE_OK, 32'h0000_2222);
    check(requests(1) == count_before + 3, $sformatf("late answer: %0d requests, expected 3", requests(1) - count_before));
    expect_access(0, 16'h0004, 0, RESPONSE_OK, 2);

    // target that never answers
    $display("tb_register: target without answer");
    set_mute(2, 1);
    expect_access(0, 16'h2000, 0, RESPONSE_TIMEOUT, 0);
    set_mute(2, 0);
    expect_access(0, 16'h2000, 0, RESPONSE_OK, 0);

    // bridge reset during a slow access
    $display("tb_register: bridge reset during an access");
    expect_access(1, 16'h1002, 32'h0000_3333, RESPONSE_OK, 0);
    count_before = requests(1);
    fork
      begin
        @(posedge clk_bridge);
        access_valid      <= 1'b1;
        access_write      <= 1'b1;
        access_address    <= 16'h1002;
        access_write_data <= 32'h0000_4444;
        @(posedge clk_bridge);
        access_valid <= 1'b0;
      end
      begin
        @(posedge reg_request[0]);
        bridge_cycles(2);
        rst_bridge = 1'b1;
        bridge_cycles(3);
        rst_bridge = 1'b0;
      end
    join
    expect_access(0, 16'h1002, 0, RESPONSE_OK, 32'h0000_4444);
    check(requests(1) == count_before + 2, $sformatf("bridge reset: %0d requests, expected 2", requests(1) - count_before));

    // Two accesses time out while the target clock is stopped, and the late
    // answer to the first meets a third access, which a one-bit parity
    // cannot tell from its own. The third access goes to an address without
    // a register, so its own answer is status 3, and the first access's
    // answer is status 0 with the scratch value. The clock restarts at
    // offsets around the third access, and until the late answer has come
    // the crossing may answer status 2.
    $display("tb_register: late answer after two timed-out accesses");
    begin
      int stale_count;
      int busy_count;
      int own_count;
      stale_count = 0;
      busy_count  = 0;
      own_count   = 0;
      for (int offset = -60; offset <= 100; offset += 10) begin
        logic [31:0] first_data;
        first_data = 32'h5EED_0000 + 32'(offset + 60);
        expect_access(1, 16'h1002, first_data, RESPONSE_OK, 0);
        count_before = requests(1);

        // first access, stopped in the target after its request
        fork
          access(0, 16'h1002, 0, status, read_data);
          begin
            @(posedge reg_request[0]);
            target_cycles(1, 3);
            clock_running[0] = 1'b0;
          end
        join
        check(status == RESPONSE_TIMEOUT, $sformatf("offset %0d: first access status %0d, expected 2", offset, status));

        // second access, with the clock still stopped, answered at once
        access(0, 16'h1000, 0, status, read_data);
        check(status == RESPONSE_TIMEOUT && read_data == 0,
              $sformatf("offset %0d: second access status %0d data %08x, expected 2 and 0", offset, status, read_data));
        check(access_cycles <= 8, $sformatf("offset %0d: second access answered after %0d cycles, expected 8 at most",
                                            offset, access_cycles));
        check(requests(1) == count_before + 1, $sformatf("offset %0d: second access reached the target", offset));

        // third access, with the clock restarted around it
        fork
          begin
            bridge_cycles(60 + offset);
            clock_running[0] = 1'b1;
          end
          begin
            bridge_cycles(60);
            access(0, 16'h1123, 0, status, read_data);
          end
        join
        if (status == RESPONSE_OK || read_data == first_data) begin
          stale_count++;
          check(0, $sformatf("offset %0d: third access took the first access's answer, status %0d data %08x",
                             offset, status, read_data));
        end else begin
          if (status == RESPONSE_TIMEOUT) busy_count++;
          else                            own_count++;
          check((status == RESPONSE_ADDRESS || status == RESPONSE_TIMEOUT) && read_data == 0,
                $sformatf("offset %0d: third access status %0d data %08x, expected 3 or 2 and 0", offset, status,
                          read_data));
        end

        // the domain answers normally once the late answer has come
        target_cycles(1, 40);
        bridge_cycles(20);
        expect_access(0, 16'h1123, 0, RESPONSE_ADDRESS, 0);
        expect_access(0, 16'h1002, 0, RESPONSE_OK, first_data);
        check(requests(1) - count_before >= 3 && requests(1) - count_before <= 4,
              $sformatf("offset %0d: %0d requests for five accesses, expected 3 or 4", offset,
                        requests(1) - count_before));
      end
      $display("tb_register: third access answered with status 2 at %0d offsets, with its own answer at %0d,",
               busy_count, own_count);
      $display("tb_register: with the first access's answer at %0d", stale_count);
      check(busy_count > 0 && own_count > 0, "sweep covers the held crossing and the free one");
    end

    $display("tb_register: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("tb_register: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
