// Output FIFO, bridge and register hub testbench

module tb_bridge;
  import abiuret_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask


  // clocks and resets
  logic clk_bridge = 0;
  logic clk_sram = 0;
  logic clk_command = 0;
  always #5 clk_bridge = !clk_bridge;
  initial begin
    #1.7;
    forever #4 clk_sram = !clk_sram;
  end
  initial begin
    #3.1;
    forever #10 clk_command = !clk_command;
  end

  logic bridge_reset_request = 1;
  logic sram_reset_request = 1;
  logic command_reset_request = 1;
  logic rst_bridge;
  logic rst_sram;
  logic rst_command;
  reset_sync bridge_reset  (.clk(clk_bridge),  .rst_in(bridge_reset_request),  .rst_out(rst_bridge));
  reset_sync sram_reset    (.clk(clk_sram),    .rst_in(sram_reset_request),    .rst_out(rst_sram));
  reset_sync command_reset (.clk(clk_command), .rst_in(command_reset_request), .rst_out(rst_command));

  // output FIFO
  logic        write_enable = 0;
  logic [31:0] write_data = '0;
  logic        block_end = 0;
  logic [11:0] write_space;
  logic [11:0] write_discarded;
  logic        fifo_read_enable;
  logic [31:0] fifo_read_data;
  logic        fifo_read_last;
  logic        fifo_block_ready;

  output_fifo fifo (
    .write_clk(clk_sram), .write_rst(rst_sram),
    .write_enable, .write_data, .block_end, .write_space, .write_discarded,
    .read_clk(clk_bridge), .read_rst(rst_bridge),
    .read_enable(fifo_read_enable), .read_data(fifo_read_data), .read_last(fifo_read_last),
    .read_block_ready(fifo_block_ready)
  );

  // bridge with the IO registers of the top level
  logic [31:0] bridge_data_in;
  logic [31:0] bridge_data_out;
  logic        bridge_data_enable;
  logic [3:0]  bridge_byte_enable_out;
  logic        bridge_txe_n;
  logic        bridge_rxf_n;
  logic        bridge_write_n;
  logic        bridge_read_n;
  logic        bridge_output_enable_n;

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;

  bridge dut (
    .clk(clk_bridge), .rst(rst_bridge),
    .fifo_block_ready, .fifo_read_data, .fifo_read_last, .fifo_read_enable,
    .bridge_data_in, .bridge_data_out, .bridge_data_enable, .bridge_byte_enable_out,
    .bridge_txe_n, .bridge_rxf_n, .bridge_write_n, .bridge_read_n, .bridge_output_enable_n,
    .access_valid, .access_write, .access_address, .access_write_data,
    .access_done, .access_status, .access_read_data
  );

  // bridge I/O cells of the top level
  wire  [31:0] pin_data;
  wire  [3:0]  pin_byte_enable;
  logic        pin_write_n;
  logic        pin_read_n;
  logic        pin_output_enable_n;
  logic        pin_data_enable;
  logic [31:0] pin_data_out;
  logic        pin_txe_n = 1;
  logic        pin_rxf_n = 1;
  logic        io_txe_n = 1;
  logic        io_rxf_n = 1;
  logic [31:0] pin_data_from_host = '0;
  logic        host_drives = 0;

  bridge_io pins (
    .clk_bridge,
    .data_in(bridge_data_in), .data_out(bridge_data_out), .data_enable(bridge_data_enable),
    .byte_enable_out(bridge_byte_enable_out), .txe_n(bridge_txe_n), .rxf_n(bridge_rxf_n),
    .write_n(bridge_write_n), .read_n(bridge_read_n), .output_enable_n(bridge_output_enable_n),
    .bridge_data(pin_data), .bridge_byte_enable(pin_byte_enable),
    .bridge_txe_n(io_txe_n), .bridge_rxf_n(io_rxf_n),
    .bridge_write_n(pin_write_n), .bridge_read_n(pin_read_n),
    .bridge_output_enable_n(pin_output_enable_n), .bridge_siwu_n(), .bridge_reset_n()
  );

  assign pin_data        = host_drives ? pin_data_from_host : 'z;
  assign pin_data_enable = !pins.data_pad[0].tristate_q;
  assign pin_data_out    = pin_data;

  // Delay each flag change from the host's edge to the I/O cell. A change
  // that lands in the input register's setup and hold window (0.378 and
  // 0.285 ns) around a falling edge settles either way at random, as a
  // metastable register does. flag_delay below 0 draws a new delay in
  // [0, 10) ns for every change.
  localparam realtime IO_SETUP = 0.378;
  localparam realtime IO_HOLD  = 0.285;

  realtime     flag_delay = 1.0;
  int          flag_changes[2][2];
  int          flag_settled[2];
  bit          txe_rise_late = 0;
  int unsigned model_state = 32'h0BAD_F1A6;

  function automatic int unsigned model_random();
    model_state = model_state * 32'd1664525 + 32'd1013904223;
    return model_state >> 8;
  endfunction

  function automatic realtime draw_delay();
    return flag_delay < 0 ? real'(model_random() % 1000) / 100.0 : flag_delay;
  endfunction

  // Tell whether a change launched now is taken by the falling edge one
  // period later than the first, and move it out of the window
  function automatic bit settle(inout realtime delay, input int flag);
    realtime to_edge;
    to_edge = 5.0 - delay;
    if (to_edge < IO_SETUP && to_edge > -IO_HOLD) begin
      flag_settled[flag]++;
      delay = model_random() % 2 == 0 ? 5.0 - IO_SETUP - 0.01 : 5.0 + IO_HOLD + 0.01;
    end
    return delay > 5.0;
  endfunction

  task automatic deliver(input int flag, input logic value, input realtime delay);
    #(delay);
    if (flag == 0) io_txe_n = value;
    else           io_rxf_n = value;
  endtask

  always @(pin_txe_n) begin
    realtime delay;
    bit      late;
    delay = draw_delay();
    late  = settle(delay, 0);
    flag_changes[0][late]++;
    if (pin_txe_n) txe_rise_late = late;
    fork
      deliver(0, pin_txe_n, delay);
    join_none
  end

  always @(pin_rxf_n) begin
    realtime delay;
    bit      late;
    delay = draw_delay();
    late  = settle(delay, 1);
    flag_changes[1][late]++;
    fork
      deliver(1, pin_rxf_n, delay);
    join_none
  end

  // register hub with two real domains, command (2) and SRAM (4)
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
  logic [10:0]      eye_read_address;
  logic [7:0]       eye_left_read_data;
  logic [7:0]       eye_right_read_data;
  logic [7:0]       eye_left [2048];
  logic [7:0]       eye_right [2048];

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
    .target_in_reset({1'b1, 1'b1, rst_sram, 1'b1, rst_command, 1'b1}), .target_clock_lost(6'b0),
    .eye_read_address, .eye_left_read_data, .eye_right_read_data
  );

  // Check that an access holds from its valid to its answer. The hub and the
  // crossings copy the access buses every cycle without an enable, and the
  // crossing takes them together with its request.
  logic        access_open = 1'b0;
  logic        open_write;
  logic [15:0] open_address;
  logic [31:0] open_write_data;

  always @(posedge clk_bridge) begin
    if (rst_bridge) begin
      access_open <= 1'b0;
    end else if (access_valid) begin
      access_open     <= 1'b1;
      open_write      <= access_write;
      open_address    <= access_address;
      open_write_data <= access_write_data;
    end else if (access_open) begin
      if (access_write != open_write || access_address != open_address || access_write_data != open_write_data)
        check(0, "access changed before its answer");
      if (|target_request)
        check(target_write == open_write && target_address == open_address[11:0]
              && target_write_data == open_write_data, "target buses at the request");
      if (access_done) access_open <= 1'b0;
    end
  end

  logic [1:0]       reg_request;
  logic [1:0]       reg_write;
  logic [1:0][11:0] reg_address;
  logic [1:0][31:0] reg_write_data;
  logic [1:0]       reg_done;
  logic [1:0][31:0] reg_read_data;
  logic [1:0]       reg_address_error;

  for (genvar k = 0; k < 2; k++) begin : targets
    localparam int INDEX = k == 0 ? 1 : 3;
    logic target_clk;
    logic target_rst;
    assign target_clk = k == 0 ? clk_command : clk_sram;
    assign target_rst = k == 0 ? rst_command : rst_sram;
    register_crossing crossing (
      .bridge_clk(clk_bridge), .bridge_rst(rst_bridge),
      .bridge_request(target_request[INDEX]), .bridge_abort(target_abort[INDEX]),
      .bridge_write(target_write), .bridge_address(target_address), .bridge_write_data(target_write_data),
      .bridge_ready(target_ready[INDEX]), .bridge_done(target_done[INDEX]),
      .bridge_read_data(target_read_data[INDEX]),
      .bridge_address_error(target_address_error[INDEX]), .bridge_no_answer(target_no_answer[INDEX]),
      .bridge_held(target_held[INDEX]),
      .target_clk, .target_rst,
      .reg_request(reg_request[k]), .reg_write(reg_write[k]), .reg_address(reg_address[k]),
      .reg_write_data(reg_write_data[k]), .reg_done(reg_done[k]), .reg_read_data(reg_read_data[k]),
      .reg_address_error(reg_address_error[k])
    );
    tb_register_unit unit (
      .clk(target_clk), .rst(target_rst),
      .reg_request(reg_request[k]), .reg_write(reg_write[k]), .reg_address(reg_address[k]),
      .reg_write_data(reg_write_data[k]), .reg_done(reg_done[k]), .reg_read_data(reg_read_data[k]),
      .reg_address_error(reg_address_error[k])
    );
  end

  for (genvar d = 0; d < 6; d++) begin : absent
    if (d != 1 && d != 3) begin : tie
      assign target_ready[d]         = 1'b0;
      assign target_done[d]          = 1'b0;
      assign target_read_data[d]     = '0;
      assign target_address_error[d] = 1'b0;
      assign target_no_answer[d]     = 1'b0;
      assign target_held[d]          = 1'b0;
    end
  end

  // reference CRC, one bit at a time
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    end
    return crc;
  endfunction

  // blocks and commands the host expects
  class Block;
    logic [31:0] words[$];
    int          reset_after = -1;
    bit          ignore_space = 0;
    logic [31:0] accounted_before = '0;
  endclass

  class Command;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [3:0]  allowed_status;
    logic [31:0] data;
  endclass

  Block   planned[$];
  Block   expected_blocks[$];
  Command expected_responses[$];
  logic [31:0] host_rx[$];

  int unsigned random_state = 32'h1234_5678;
  function automatic logic [31:0] next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state;
  endfunction

  function automatic Block make_block(input logic [3:0] block_type, input int length);
    Block block = new();
    block.words.push_back({block_type, 12'(length), 8'd0, 8'(length)});
    block.words.push_back(32'hDEAD_BEEF);
    block.words.push_back({16'(length * 3), 16'(length)});
    for (int i = 0; i < length; i++) block.words.push_back(next_random());
    return block;
  endfunction

  // What a block accounts for in word 1: a data block its records and its
  // loss count, a status block its last word
  function automatic logic [31:0] accounted(input Block block);
    logic [3:0] block_type;
    block_type = block.words[0][31:28];
    if (block_type == BLOCK_DATA) return 32'(block.words[2][15:1]) + 32'(block.words[2][31:16]);
    if (block_type == BLOCK_STATUS) return block.words[block.words.size() - 1];
    return '0;
  endfunction

  // words of the open block as the FIFO samples them
  int words_at_edge = 0;

  always @(posedge clk_sram) begin
    if (write_enable) words_at_edge = block_end ? 0 : words_at_edge + 1;
  end

  // framer model on the SRAM clock
  event framer_reset_point;
  int   framer_discarded = -1;
  logic [31:0] accounted_ended = '0;

  initial begin
    forever begin
      Block block;
      bit   aborted;
      int   written;

      @(posedge clk_sram);
      if (rst_sram || planned.size() == 0) continue;
      block = planned.pop_front();

      // wait for room for the whole block
      while (!block.ignore_space && !rst_sram && write_space < 12'(block.words.size())) begin
        @(posedge clk_sram or posedge rst_sram);
      end
      aborted = rst_sram;
      block.accounted_before = accounted_ended;

      // write it, with gaps
      written = 0;
      while (!aborted && written < block.words.size()) begin
        if (next_random() % 8 == 0) begin
          write_enable <= 1'b0;
          block_end    <= 1'b0;
        end else begin
          write_enable <= 1'b1;
          write_data   <= block.words[written];
          block_end    <= written == block.words.size() - 1;
          written++;
          if (written == block.reset_after) -> framer_reset_point;
        end
        @(posedge clk_sram or posedge rst_sram);
        aborted = rst_sram;
      end
      write_enable <= 1'b0;
      block_end    <= 1'b0;
      if (!aborted) accounted_ended += accounted(block);
      if (aborted) begin
        framer_discarded = words_at_edge;
        write_enable = 1'b0;
        block_end    = 1'b0;
      end else if (!block.ignore_space) begin
        expected_blocks.push_back(block);
      end
    end
  end

  // host: transmit direction
  int          txe_mode = 1;      // 0 free, 1 random stalls, 2 held high
  int          stall_left = 0;
  int          writes_while_high = 0;
  int          txe_high_cycles = 0;
  bit          overrun_reported = 0;
  int          words_after_rise[2][4];
  logic [31:0] received[$];
  int          blocks_received = 0;
  int          register_blocks = 0;
  int          status_blocks = 0;
  logic [31:0] last_sequence;
  bit          sequence_known = 0;
  bit          resync = 0;
  int          blocks_lost_at_reset = 0;
  logic [31:0] accounted_delivered = '0;
  longint      loss_after_reset = -1;
  logic [11:0] delivered_epoch;
  bit          delivered_epoch_known = 0;
  logic [31:0] loss_added = '0;
  logic [7:0]  flags_after_reset = '0;
  int          host_file;
  bit          host_active = 0;

  always @(posedge clk_bridge) begin
    // flow control
    if (txe_mode == 0) begin
      pin_txe_n <= 1'b0;
    end else if (txe_mode == 2) begin
      pin_txe_n <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      pin_txe_n  <= 1'b1;
    end else begin
      pin_txe_n <= 1'b0;
      if (next_random() % 16 == 0) stall_left <= 1 + next_random() % 24;
    end

    // Count the words after the cycle in which txe_n went high. The limit
    // is two when the I/O cell took the rise on the first falling edge and
    // three when it took it one period later.
    if (pin_txe_n) begin
      if (!pin_write_n && txe_high_cycles > 0) writes_while_high++;
      if (writes_while_high == (txe_rise_late ? 4 : 3) && !overrun_reported) begin
        string taken;
        taken = txe_rise_late ? "one period late" : "on the first falling edge";
        check(0, $sformatf("%0d words written after txe_n went high, taken %s", writes_while_high, taken));
        overrun_reported = 1;
      end
      txe_high_cycles++;
    end else begin
      if (txe_high_cycles > 0) words_after_rise[txe_rise_late][writes_while_high > 3 ? 3 : writes_while_high]++;
      writes_while_high = 0;
      txe_high_cycles   = 0;
      overrun_reported  = 0;
    end

    if (!pin_write_n && host_active) begin
      if (!pin_data_enable) check(0, "word written while the core does not drive the bus");
      if (pin_byte_enable != 4'b1111) check(0, "byte enables not all set");
      $fdisplay(host_file, "%08x", pin_data_out);
      received.push_back(pin_data_out);
      parse_blocks();
    end
  end

  task automatic parse_blocks();
    int          length;
    logic [31:0] crc;
    logic [3:0]  block_type;
    if (received.size() < 3) return;
    length = received[2][15:0];
    if (received.size() < length + 4) return;

    crc = '1;
    for (int i = 0; i < length + 3; i++) crc = crc_word(crc, received[i]);
    check(received[length + 3] == ~crc, $sformatf("block %0d CRC", blocks_received));
    if (sequence_known) begin
      check(received[1] == last_sequence + 1,
            $sformatf("sequence %0d after %0d", received[1], last_sequence));
    end else begin
      check(received[1] == 0, $sformatf("first sequence after reset is %0d", received[1]));
    end
    last_sequence  = received[1];
    sequence_known = 1;
    block_type     = received[0][31:28];

    if (block_type == BLOCK_REGISTER) begin
      Command command;
      register_blocks++;
      check(length == 2 && received[0] == {BLOCK_REGISTER, 28'd0} && received[2] == 32'd2,
            "register block header");
      if (expected_responses.size() == 0) begin
        check(0, $sformatf("register block %08x %08x without a command", received[3], received[4]));
      end else begin
        command = expected_responses.pop_front();
        check(command.allowed_status[received[3][31:30]]
              && received[3][29:0] == {2'b00, command.word0[27:0]}
              && (received[3][31:30] != 0 || received[4] == command.data)
              && (received[3][31:30] == 0 || received[4] == 0),
              $sformatf("register answer %08x %08x to command %08x, expected data %08x",
                        received[3], received[4], command.word0, command.data));
      end
    end else begin
      Block block;
      int   skipped;
      bit   same;
      if (block_type == BLOCK_STATUS) status_blocks++;
      skipped = 0;
      same    = 0;
      while (expected_blocks.size() > 0 && !same) begin
        logic [31:0] expected_word;
        logic [31:0] missing;
        longint      loss;
        block   = expected_blocks[0];
        same    = block.words.size() == length + 3;
        missing = block.words[0][31:28] == BLOCK_DATA ? block.accounted_before - accounted_delivered : '0;
        loss    = longint'(block.words[2][31:16]) + longint'(missing);
        for (int i = 0; same && i < length + 3; i++) begin
          expected_word = block.words[i];
          if (i == 0 && missing != 0) expected_word[FLAG_LOSS] = 1'b1;
          if (i == 0 && block.words[0][31:28] == BLOCK_DATA
              && (!delivered_epoch_known || block.words[0][27:16] != delivered_epoch))
            expected_word[FLAG_EPOCH_START] = 1'b1;
          if (i == 2) expected_word[31:16] = loss > 65535 ? 16'hFFFF : 16'(loss);
          if (i != 1 && expected_word != received[i]) same = 0;
        end
        if (same) loss_added = missing;
        if (same && resync) begin
          loss_after_reset  = loss;
          flags_after_reset = received[0][7:0];
        end
        if (!same && resync) begin
          void'(expected_blocks.pop_front());
          skipped++;
        end else begin
          break;
        end
      end
      check(same, $sformatf("block %0d (type %0d, length %0d) matches the framer's block",
                            blocks_received, block_type, length));
      if (same) begin
        void'(expected_blocks.pop_front());
        accounted_delivered += accounted(block) + loss_added;
      end
      if (same && block_type == BLOCK_DATA) begin
        delivered_epoch       = received[0][27:16];
        delivered_epoch_known = 1;
      end
      if (resync) blocks_lost_at_reset += skipped;
      resync = 0;
    end

    blocks_received++;
    repeat (length + 4) void'(received.pop_front());
  endtask

  // host: receive direction
  // The host writes the words of a command one at a time, up to 15 cycles
  // apart, so a word can reach the bridge in any cycle of a read.
  logic [31:0] host_pending[$];
  int          pending_gap = 0;
  logic        oe_low_last = 0;
  int          cycles_since_take = 100;
  int          words_given = 0;

  always @(posedge clk_bridge) begin
    if (pending_gap > 0) begin
      pending_gap--;
    end else if (host_pending.size() > 0) begin
      host_rx.push_back(host_pending.pop_front());
      pending_gap = model_random() % 16;
    end
  end

  always @(posedge clk_bridge) begin
    bit give;
    cycles_since_take++;
    give = !pin_output_enable_n && !pin_read_n && !pin_rxf_n;

    // every word that the bridge gives up is captured by the core in the same cycle
    if (give != dut.word_captured)
      check(0, give ? "bridge gave up a word that the core did not capture"
                    : "core captured a word that the bridge did not give up");
    if (give) begin
      check(cycles_since_take >= 8, "core reads faster than one word every eight cycles");
      check(bridge_data_in == host_rx[0], $sformatf("core captured %08x, the bridge gave up %08x",
                                                    bridge_data_in, host_rx[0]));
      cycles_since_take = 0;
      words_given++;
      void'(host_rx.pop_front());
    end
    if (pin_data_enable && (!pin_output_enable_n || oe_low_last)) check(0, "bus driven by both sides");
    if (!pin_read_n && pin_output_enable_n) check(0, "rd_n low while oe_n high");
    oe_low_last = !pin_output_enable_n;

    // bridge drives its oldest word from the cycle after oe_n low
    host_drives        <= !pin_output_enable_n;
    pin_rxf_n          <= host_rx.size() == 0;
    pin_data_from_host <= !pin_output_enable_n && host_rx.size() > 0 ? host_rx[0] : 32'hBAD0_BAD0;
  end

  task automatic send_command(input logic [3:0] operation, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] allowed_status,
                              input logic [31:0] expected_data);
    Command command = new();
    command.word0          = {operation, 12'(next_random()), address};
    command.word1          = data;
    command.allowed_status = allowed_status;
    command.data           = expected_data;
    expected_responses.push_back(command);
    host_pending.push_back(command.word0);
    host_pending.push_back(command.word1);
  endtask

  localparam logic [3:0] OK = 4'b0001;
  localparam logic [3:0] IN_RESET = 4'b0010;
  localparam logic [3:0] ADDRESS = 4'b1000;

  task automatic command_set(input int round);
    logic [31:0] value;
    value = 32'h5000_0000 + round;
    send_command(HOST_READ, 16'h0000, 0, OK, 32'hAB1E_0001);
    send_command(HOST_WRITE, 16'h0001, value, OK, 0);
    send_command(HOST_READ, 16'h0001, 0, OK, value);
    send_command(HOST_WRITE, 16'h2000, ~value, OK, 0);
    send_command(HOST_READ, 16'h2000, 0, OK, ~value);
    send_command(HOST_READ, 16'h8000 + 16'(round * 37 % 2048), 0, OK, {24'd0, eye_left[round * 37 % 2048]});
    send_command(HOST_READ, 16'h9000 + 16'(round * 41 % 2048), 0, OK, {24'd0, eye_right[round * 41 % 2048]});
    send_command(HOST_READ, 16'h3000, 0, IN_RESET, 0);
    send_command(HOST_READ, 16'h7000, 0, ADDRESS, 0);
    send_command(4'h0, 16'h0001, 0, ADDRESS, 0);
    send_command(4'hF, 16'h2000, 0, ADDRESS, 0);
    send_command(HOST_WRITE, 16'h0000, 1, ADDRESS, 0);
  endtask

  task automatic bridge_cycles(input int count);
    repeat (count) @(posedge clk_bridge);
  endtask

  task automatic drain(input int limit_us, input string phase);
    int waited = 0;
    while ((planned.size() > 0 || expected_blocks.size() > 0 || expected_responses.size() > 0 || host_rx.size() > 0
            || host_pending.size() > 0)
           && waited < limit_us * 100) begin
      @(posedge clk_bridge);
      waited++;
    end
    check(planned.size() == 0 && expected_blocks.size() == 0 && expected_responses.size() == 0,
          $sformatf("%s: all blocks and answers arrived (%0d planned, %0d blocks, %0d answers left)",
                    phase, planned.size(), expected_blocks.size(), expected_responses.size()));
  endtask

  initial begin
    host_file = $fopen("host_words.txt", "w");
    for (int i = 0; i < 2048; i++) begin
      eye_left[i]  = 8'(i * 7 + 3);
      eye_right[i] = 8'(i * 13 + 5);
      eye_left_memory.memory[i]  = eye_left[i];
      eye_right_memory.memory[i] = eye_right[i];
    end

    // reset
    $display("tb_bridge: reset");
    // The simulator starts every flop at zero, so the pins mean nothing until
    // the reset synchronizers have seen their first clock edge.
    bridge_cycles(5);
    check(pin_write_n && pin_read_n && pin_output_enable_n, "bus idle during reset");
    host_active = 1;
    bridge_reset_request = 0;
    sram_reset_request   = 0;
    command_reset_request = 0;
    bridge_cycles(300);

    // every block length with host stalls and register traffic
    $display("tb_bridge: blocks of 1 to 510 records, host stalls, register commands");
    for (int records = 1; records <= BLOCK_MAX_RECORDS; records++) begin
      planned.push_back(make_block(BLOCK_DATA, 2 * records));
      if (records % 8 == 0) planned.push_back(make_block(BLOCK_STATUS, records % 3 + 1));
    end
    planned.push_back(make_block(BLOCK_DATA, 2 * 510));
    planned.push_back(make_block(BLOCK_STATUS, 0));
    // Step both flags through the period at the I/O cells in 0.5 ns steps,
    // then give every change its own delay
    for (int round = 0; round < 40; round++) begin
      flag_delay = round < 20 ? 0.25 + 0.5 * round : -1.0;
      if (round < 20) $display("tb_bridge: flags reach the I/O cells %.2f ns after the bridge's edge", flag_delay);
      else if (round == 20) $display("tb_bridge: flags reach the I/O cells 0 to 10 ns after the bridge's edge");
      command_set(round);
      bridge_cycles(500 + next_random() % 5000);
    end
    drain(20000, "sweep");
    $display("tb_bridge: %0d blocks received, %0d register blocks", blocks_received, register_blocks);

    // Send commands one by one, so that rxf_n rises after every read and the
    // next word can arrive in any cycle of the read that follows
    $display("tb_bridge: single commands, every word written alone");
    for (int command = 0; command < 400; command++) begin
      int waited = 0;
      flag_delay = command < 200 ? 0.25 + 0.5 * (command % 20) : -1.0;
      send_command(HOST_READ, 16'h0000, 0, OK, 32'hAB1E_0001);
      while (expected_responses.size() > 0 && waited < 20000) begin
        @(posedge clk_bridge);
        waited++;
      end
      bridge_cycles(next_random() % 24);
    end
    drain(1000, "single commands");

    // output FIFO full, framer waits for space
    $display("tb_bridge: host held off, framer waits for space");
    txe_mode = 2;
    for (int i = 0; i < 8; i++) planned.push_back(make_block(BLOCK_DATA, 2 * 300));
    bridge_cycles(3000);
    check(planned.size() > 0 && write_space < 12'd604, $sformatf("framer held with %0d words free", write_space));
    txe_mode = 1;
    drain(1000, "full FIFO");

    // block written into a full FIFO is dropped whole
    $display("tb_bridge: block that does not fit");
    begin
      Block too_long;
      txe_mode = 2;
      for (int i = 0; i < 3; i++) planned.push_back(make_block(BLOCK_DATA, 600));
      bridge_cycles(3000);
      check(planned.size() == 0 && write_space < 12'd300, $sformatf("three blocks in the FIFO, %0d words free", write_space));
      too_long = make_block(BLOCK_DATA, 600);
      too_long.ignore_space = 1;
      planned.push_back(too_long);
      planned.push_back(make_block(BLOCK_DATA, 100));
      bridge_cycles(1000);
      txe_mode = 1;
      drain(1000, "full FIFO");
    end

    // SRAM reset while the bridge sends a block and the framer writes the next
    $display("tb_bridge: SRAM domain reset in mid-block");
    begin
      Block first;
      Block second;
      int   words_before;
      int   sequence_before;
      first  = make_block(BLOCK_DATA, 800);
      second = make_block(BLOCK_DATA, 800);
      second.reset_after = 400;
      planned.push_back(first);
      planned.push_back(second);
      planned.push_back(make_block(BLOCK_DATA, 100));
      @framer_reset_point;
      words_before = received.size();
      sequence_before = last_sequence;
      check(words_before > 3 && received[2][15:0] == 800, $sformatf("bridge in mid-block, %0d words sent", words_before));
      #1.3;
      sram_reset_request = 1;
      send_command(HOST_READ, 16'h4002, 0, OK | IN_RESET, 0);
      repeat (40) @(posedge clk_sram);
      #0.7;
      sram_reset_request = 0;
      @(negedge rst_sram);
      send_command(HOST_READ, 16'h4000, 0, OK, 0);
      send_command(HOST_WRITE, 16'h4000, 32'h4444_0000, OK, 0);
      send_command(HOST_READ, 16'h4000, 0, OK, 32'h4444_0000);
      repeat (3) @(posedge clk_sram);
      check(framer_discarded == 399 || framer_discarded == 400, $sformatf("framer lost %0d words in the reset", framer_discarded));
      check(write_discarded == 12'(framer_discarded), $sformatf("FIFO reports %0d words discarded", write_discarded));

      // loss status block written by the framer after the reset
      planned.push_front(make_block(BLOCK_STATUS, 2));
      drain(1000, "SRAM reset");
      check(status_blocks > 0, "status block after the SRAM reset");
    end

    // bridge domain reset alone while it sends one block and the framer writes the next
    $display("tb_bridge: bridge domain reset in mid-block");
    begin
      Block first;
      Block second;
      first  = make_block(BLOCK_DATA, 800);
      second = make_block(BLOCK_DATA, 800);
      second.reset_after = 300;
      planned.push_back(first);
      planned.push_back(second);
      planned.push_back(make_block(BLOCK_DATA, 60));
      @framer_reset_point;
      check(received.size() > 3 && received[2][15:0] == 800, $sformatf("bridge in mid-block, %0d words sent", received.size()));
      #2.2;
      bridge_reset_request = 1;
      bridge_cycles(8);
      check(pin_write_n && pin_read_n && pin_output_enable_n, "bus idle during the bridge reset");
      received.delete();
      sequence_known = 0;
      resync = 1;

      // The command reaches the core port as the reset ends, so the bridge
      // reads it in its first cycle out of reset.
      send_command(HOST_READ, 16'h0001, 0, OK, 0);
      while (host_pending.size() > 0) host_rx.push_back(host_pending.pop_front());
      bridge_reset_request = 0;
      $fdisplay(host_file, "reset");
      @(negedge rst_bridge);
      check(!bridge_rxf_n, "command waiting at the core port as the bridge reset ends");
      bridge_cycles(1);
      #1;
      check(dut.rx_phase != 0, "command read started in the first cycle after the bridge reset");
      bridge_cycles(400);
      command_set(9);
      drain(1000, "bridge reset");
      check(blocks_lost_at_reset == 2, $sformatf("%0d blocks lost in the bridge reset, expected 2", blocks_lost_at_reset));
      check(loss_after_reset == 5780, $sformatf("first data block after the bridge reset reports %0d lost records, expected 5780",
                                                loss_after_reset));
    end

    // SRAM and bridge domains reset together while a status block and the
    // first data block of an epoch wait in the output FIFO
    $display("tb_bridge: joint SRAM and bridge reset with a status block and the first block of an epoch waiting");
    begin
      Block status;
      Block first_of_epoch;
      Block next_of_epoch;
      int   lost_before;
      txe_mode = 2;
      status = make_block(BLOCK_STATUS, 2);
      status.words[4] = 32'd1234;
      first_of_epoch = make_block(BLOCK_DATA, 2 * 77);
      next_of_epoch  = make_block(BLOCK_DATA, 2 * 77);
      planned.push_back(status);
      planned.push_back(first_of_epoch);
      bridge_cycles(2000);
      check(planned.size() == 0 && expected_blocks.size() == 2,
            $sformatf("status block and data block waiting, %0d planned, %0d written", planned.size(),
                      expected_blocks.size()));
      lost_before       = blocks_lost_at_reset;
      loss_after_reset  = -1;
      flags_after_reset = '0;
      #1.9;
      sram_reset_request   = 1;
      bridge_reset_request = 1;
      bridge_cycles(8);
      received.delete();
      sequence_known = 0;
      resync = 1;
      sram_reset_request   = 0;
      bridge_reset_request = 0;
      $fdisplay(host_file, "reset");
      wait (!rst_sram && !rst_bridge);
      bridge_cycles(20);
      planned.push_back(next_of_epoch);
      txe_mode = 1;
      drain(1000, "joint reset");
      check(blocks_lost_at_reset - lost_before == 2,
            $sformatf("%0d blocks lost in the joint reset, expected 2", blocks_lost_at_reset - lost_before));
      check(loss_after_reset == 2235, $sformatf("first data block after the joint reset reports %0d lost records, expected 2235",
                                                loss_after_reset));
      check(flags_after_reset[FLAG_EPOCH_START], "first data block of the epoch after the joint reset has its epoch start flag");
    end

    check(received.size() == 0, $sformatf("no words left over, %0d", received.size()));

    // both capture edges seen, and the slip seen with writes in flight
    $display("tb_bridge: flag changes taken on the first falling edge and one period late:");
    $display("tb_bridge:   txe_n %0d and %0d, %0d inside the register's window", flag_changes[0][0],
             flag_changes[0][1], flag_settled[0]);
    $display("tb_bridge:   rxf_n %0d and %0d, %0d inside the register's window", flag_changes[1][0],
             flag_changes[1][1], flag_settled[1]);
    $display("tb_bridge: txe_n rises followed by 0, 1, 2, 3 words: on the first edge %0d %0d %0d %0d, late %0d %0d %0d %0d",
             words_after_rise[0][0], words_after_rise[0][1], words_after_rise[0][2], words_after_rise[0][3],
             words_after_rise[1][0], words_after_rise[1][1], words_after_rise[1][2], words_after_rise[1][3]);
    for (int flag = 0; flag < 2; flag++) begin
      check(flag_changes[flag][0] > 0 && flag_changes[flag][1] > 0 && flag_settled[flag] > 0,
            $sformatf("%s taken on both falling edges and settled inside the window", flag == 0 ? "txe_n" : "rxf_n"));
    end
    check(words_after_rise[0][2] > 0 && words_after_rise[1][3] > 0,
          "two words after a rise taken on the first edge and three after a late one");
    check(words_given > 0, $sformatf("%0d words given up by the bridge", words_given));
    $display("tb_bridge: %0d blocks received, %0d register blocks, %0d status blocks",
             blocks_received, register_blocks, status_blocks);
    $fclose(host_file);
    $display("tb_bridge: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #500ms;
    $display("tb_bridge: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
