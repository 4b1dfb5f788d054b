// Readout path testbench

`timescale 1ns/1ps

module readout_tb;
  import abiuret_pkg::*;

  // clocks and resets
  logic clk_merge  = 1'b0;
  logic clk_sram   = 1'b0;
  logic clk_bridge = 1'b0;
  always #6.667 clk_merge  = ~clk_merge;
  always #4.000 clk_sram   = ~clk_sram;
  always #5.000 clk_bridge = ~clk_bridge;

  logic rst_merge  = 1'b1;
  logic rst_sram   = 1'b1;
  logic rst_bridge = 1'b1;
  logic reference_lost = 1'b0;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // records carry their sequence number in the timestamp field
  function automatic logic [63:0] record_of(input longint number);
    logic [63:0] value;
    value[63:16] = 48'(number);
    value[15:0]  = 16'(number * 40503 + 17);
    return value;
  endfunction

  // epoch schedule: boundary k comes before record boundary_at[k]
  longint      boundary_at [$];
  logic [11:0] boundary_epoch [$];

  function automatic logic [11:0] epoch_of(input longint number);
    logic [11:0] epoch;
    epoch = 12'd0;
    foreach (boundary_at[k]) if (boundary_at[k] <= number) epoch = boundary_epoch[k];
    return epoch;
  endfunction

  // merge source
  logic        merge_valid = 1'b0;
  logic        merge_ready;
  logic        merge_boundary = 1'b0;
  logic [63:0] merge_record = '0;
  logic [11:0] merge_epoch = '0;

  bit     source_on = 1'b0;
  real    source_rate = 1.0;
  real    tokens = 0.0;
  longint source_limit = 0;
  longint next_sequence = 0;
  longint sent = 0;
  int     next_boundary = 0;
  logic [11:0] current_epoch = '0;
  longint stall_cycles = 0;
  bit     track_latency = 1'b0;
  realtime handover_time [longint];
  realtime block_start_time [$];

  always @(posedge clk_merge) begin
    bit taken;
    taken = merge_valid && merge_ready;
    if (taken && !merge_boundary) begin
      if (track_latency) handover_time[sent] = $realtime;
      sent++;
    end
    if (merge_valid && !merge_ready) stall_cycles++;
    if (taken || !merge_valid) begin
      merge_valid <= 1'b0;
      tokens = tokens + source_rate;
      if (tokens > 2.0) tokens = 2.0;
      if (source_on && next_sequence < source_limit && tokens >= 1.0) begin
        tokens = tokens - 1.0;
        merge_valid <= 1'b1;
        if (next_boundary < boundary_at.size() && boundary_at[next_boundary] == next_sequence) begin
          current_epoch = boundary_epoch[next_boundary];
          next_boundary++;
          merge_boundary <= 1'b1;
          merge_record   <= '0;
          merge_epoch    <= current_epoch;
        end else begin
          merge_boundary <= 1'b0;
          merge_record   <= record_of(next_sequence);
          merge_epoch    <= current_epoch;
          next_sequence++;
        end
      end
    end
  end

  // merge side
  logic        burst_write_enable;
  logic [71:0] burst_write_data;
  logic        burst_write_full;
  logic [12:0] burst_write_level;
  logic        burst_write_in_reset;
  logic        side_write_enable;
  logic [60:0] side_write_data;
  logic        side_write_full;
  logic [4:0]  side_write_level;
  logic        side_write_in_reset;

  logic        merge_reg_request = 1'b0;
  logic        merge_reg_write = 1'b0;
  logic [11:0] merge_reg_address = '0;
  logic        merge_reg_done;
  logic [31:0] merge_reg_read_data;
  logic        merge_reg_address_error;

  burst_writer writer (
    .clk(clk_merge), .rst(rst_merge),
    .merge_valid(merge_valid), .merge_ready(merge_ready), .merge_boundary(merge_boundary),
    .merge_record(merge_record), .merge_epoch(merge_epoch),
    .burst_write_enable(burst_write_enable), .burst_write_data(burst_write_data),
    .burst_write_full(burst_write_full), .burst_write_level(burst_write_level),
    .burst_write_in_reset(burst_write_in_reset),
    .side_write_enable(side_write_enable), .side_write_data(side_write_data),
    .side_write_full(side_write_full), .side_write_level(side_write_level),
    .side_write_in_reset(side_write_in_reset),
    .reg_request(merge_reg_request), .reg_write(merge_reg_write), .reg_address(merge_reg_address),
    .reg_write_data(32'd0), .reg_done(merge_reg_done), .reg_read_data(merge_reg_read_data),
    .reg_address_error(merge_reg_address_error)
  );

  // crossings
  logic [71:0] burst_read_data;
  logic        burst_read_empty;
  logic [12:0] burst_read_level;
  logic        burst_read_in_reset;
  logic        burst_read_enable;
  logic [60:0] side_read_data;
  logic        side_read_empty;
  logic [4:0]  side_read_level;
  logic        side_read_in_reset;
  logic        side_read_enable;

  async_fifo #(.WIDTH(72), .ADDRESS_BITS(12), .READ_RESET_TREE(1'b1)) burst_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge), .write_enable(burst_write_enable),
    .write_data(burst_write_data), .write_full(burst_write_full), .write_level(burst_write_level),
    .write_in_reset(burst_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram), .read_enable(burst_read_enable),
    .read_data(burst_read_data), .read_empty(burst_read_empty), .read_level(burst_read_level),
    .read_in_reset(burst_read_in_reset)
  );

  // report the backlog behind each boundary
  always @(posedge clk_merge)
    if (merge_valid && merge_ready && merge_boundary)
      $display("  boundary to epoch %0d with %0d entries in the burst FIFO", merge_epoch, burst_write_level);

  async_fifo #(.WIDTH(61), .ADDRESS_BITS(4), .READ_RESET_TREE(1'b1)) side_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge), .write_enable(side_write_enable),
    .write_data(side_write_data), .write_full(side_write_full), .write_level(side_write_level),
    .write_in_reset(side_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram), .read_enable(side_read_enable),
    .read_data(side_read_data), .read_empty(side_read_empty), .read_level(side_read_level),
    .read_in_reset(side_read_in_reset)
  );

  // SRAM side
  logic        read_request;
  logic [20:0] write_pointer;
  logic [20:0] stored_pointer;
  logic        settled;
  logic [31:0] loss_total;
  logic        mark_valid;
  logic [20:0] mark_position;
  logic [11:0] mark_epoch;
  logic [31:0] mark_loss;
  logic        mark_pop;
  logic        open_pending;
  logic [11:0] open_epoch;
  logic        record_valid;
  logic [71:0] record_code;

  logic [20:0] sram_address;
  logic [35:0] sram_data_out;
  logic        sram_data_enable;
  logic [35:0] sram_data_in = '0;
  logic [3:0]  sram_byte_write_n;
  logic        sram_write_n;
  logic        sram_chip_enable_n;
  logic        sram_advance_load;
  logic        sram_output_enable_n;
  logic        sram_clock_enable_n;

  logic        control_reg_request = 1'b0;
  logic        framer_reg_request = 1'b0;
  logic        sram_reg_write = 1'b0;
  logic [11:0] sram_reg_address = '0;
  logic        control_reg_done;
  logic [31:0] control_reg_read_data;
  logic        control_reg_address_error;
  logic        framer_reg_done;
  logic [31:0] framer_reg_read_data;
  logic        framer_reg_address_error;

  sram_controller controller (
    .clk(clk_sram), .rst(rst_sram), .rst_registers(rst_sram),
    .burst_read_data(burst_read_data), .burst_read_empty(burst_read_empty),
    .burst_read_level(burst_read_level), .burst_read_in_reset(burst_read_in_reset),
    .burst_read_enable(burst_read_enable),
    .side_read_data(side_read_data), .side_read_empty(side_read_empty),
    .side_read_in_reset(side_read_in_reset), .side_read_enable(side_read_enable),
    .read_request(read_request), .write_pointer(write_pointer), .stored_pointer(stored_pointer),
    .settled(settled),
    .loss_total(loss_total), .mark_valid(mark_valid), .mark_position(mark_position),
    .mark_epoch(mark_epoch), .mark_loss(mark_loss), .mark_pop(mark_pop),
    .open_pending(open_pending), .open_epoch(open_epoch),
    .record_valid(record_valid), .record_code(record_code),
    .sram_address(sram_address), .sram_data_out(sram_data_out), .sram_data_enable(sram_data_enable),
    .sram_data_in(sram_data_in), .sram_byte_write_n(sram_byte_write_n), .sram_write_n(sram_write_n),
    .sram_chip_enable_n(sram_chip_enable_n), .sram_advance_load(sram_advance_load),
    .sram_output_enable_n(sram_output_enable_n), .sram_clock_enable_n(sram_clock_enable_n),
    .reg_request(control_reg_request), .reg_write(sram_reg_write), .reg_address(sram_reg_address),
    .reg_write_data(32'd0), .reg_done(control_reg_done), .reg_read_data(control_reg_read_data),
    .reg_address_error(control_reg_address_error)
  );

  logic        out_write_enable;
  logic [31:0] out_write_data;
  logic        out_block_end;
  logic [11:0] out_write_space;

  framer #(.TIMEOUT_CYCLES(12500)) framer_unit (
    .clk(clk_sram), .rst(rst_sram), .rst_registers(rst_sram), .reference_lost(reference_lost),
    .read_request(read_request), .write_pointer(write_pointer), .stored_pointer(stored_pointer),
    .settled(settled),
    .loss_total(loss_total), .mark_valid(mark_valid), .mark_position(mark_position),
    .mark_epoch(mark_epoch), .mark_loss(mark_loss), .mark_pop(mark_pop),
    .open_pending(open_pending), .open_epoch(open_epoch),
    .record_valid(record_valid), .record_code(record_code),
    .write_enable(out_write_enable), .write_data(out_write_data), .block_end(out_block_end),
    .write_space(out_write_space),
    .reg_request(framer_reg_request), .reg_write(sram_reg_write), .reg_address(sram_reg_address),
    .reg_write_data(32'd0), .reg_done(framer_reg_done), .reg_read_data(framer_reg_read_data),
    .reg_address_error(framer_reg_address_error)
  );

  // SRAM model: write data two cycles after the command, read data eight after
  logic [35:0] sram_memory [2097152];
  logic [20:0] write_address_stage [2];
  logic [1:0]  write_stage = '0;
  logic        last_command_write = 1'b0;
  logic        last_command_read = 1'b0;
  logic [35:0] read_stage [7];
  logic [35:0] flip_mask [logic [20:0]];
  int          pending_writes [logic [20:0]];

  int sram_running = 0;

  always @(posedge clk_sram) begin
    logic command_write;
    logic command_read;
    command_write = !sram_chip_enable_n && !sram_write_n;
    command_read  = !sram_chip_enable_n && sram_write_n;
    sram_running  = rst_sram ? 0 : sram_running + 1;

    if (sram_running > 4 && sram_data_enable != write_stage[1]) fail("SRAM data enable outside the write latency");
    if (write_stage[1]) begin
      sram_memory[write_address_stage[1]] = sram_data_out;
      pending_writes.delete(write_address_stage[1]);
    end
    if (command_write && sram_byte_write_n != 4'b0000) fail("SRAM write without all byte writes");
    if (sram_running > 4 && (sram_output_enable_n || sram_clock_enable_n || sram_advance_load))
      fail("SRAM control pins not in their fixed state");
    if (command_read && pending_writes.exists(sram_address)) fail("SRAM read of a word still being written");
    if (command_write) pending_writes[sram_address] = 1;

    // check the deselect cycle at every change of direction
    if (command_read && last_command_write) fail("SRAM read in the cycle after a write");
    if (command_write && last_command_read) fail("SRAM write in the cycle after a read");
    last_command_write = command_write;
    last_command_read  = command_read;

    write_stage            <= {write_stage[0], command_write};
    write_address_stage[0] <= sram_address;
    write_address_stage[1] <= write_address_stage[0];

    read_stage[0] <= command_read ? sram_memory[sram_address] ^
                                    (flip_mask.exists(sram_address) ? flip_mask[sram_address] : 36'd0)
                                  : 36'hX_XXXX_XXXX;
    for (int i = 1; i < 7; i++) read_stage[i] <= read_stage[i-1];
    sram_data_in <= read_stage[6];
  end

  // output FIFO
  logic [31:0] fifo_read_data;
  logic        fifo_read_last;
  logic        fifo_block_ready;
  logic        host_read_enable = 1'b0;
  logic        host_block_end = 1'b0;

  output_fifo #(.ADDRESS_BITS(11)) out_fifo (
    .write_clk(clk_sram), .write_rst(rst_sram), .write_enable(out_write_enable),
    .write_data(out_write_data), .block_end(out_block_end), .write_space(out_write_space),
    .write_discarded(),
    .read_clk(clk_bridge), .read_rst(rst_bridge), .read_enable(host_read_enable),
    .read_data(fifo_read_data), .read_last(fifo_read_last), .read_block_ready(fifo_block_ready)
  );

  // track the block that the framer is writing, and count the finished
  // status blocks and data blocks with a loss count
  int framer_words = 0;
  int written_status_blocks = 0;
  int written_loss_blocks = 0;
  logic [3:0] written_type = '0;
  bit         written_loss = 1'b0;

  always @(posedge clk_sram) begin
    if (rst_bridge) block_start_time.delete();
    if (rst_sram && framer_words != 0) begin
      framer_words = 0;
      if (block_start_time.size() != 0) void'(block_start_time.pop_back());
    end
    if (out_write_enable) begin
      if (framer_words == 0) block_start_time.push_back($realtime);
      if (framer_words == 0) written_type = out_write_data[31:28];
      if (framer_words == 2) written_loss = out_write_data[31:16] != 16'd0;
      framer_words++;
      if (out_block_end && written_type == BLOCK_STATUS) written_status_blocks++;
      if (out_block_end && written_type == BLOCK_DATA && written_loss) written_loss_blocks++;
      if (out_block_end) framer_words = 0;
    end else if (out_block_end) begin
      fail("block_end without a word");
    end
    if (out_fifo.overflow) fail("output FIFO overrun");
  end

  // host reading whole blocks on the bridge clock
  bit corrupt_output = 1'b0;
  bit host_on = 1'b1;
  int host_index = 0;
  int host_length = 0;

  always @(negedge clk_bridge) begin
    bit last;
    last = host_index == 2 ? fifo_read_data[15:0] == 16'd0 : host_index > 2 && host_index == 2 + host_length;
    host_read_enable <= host_on && fifo_block_ready;
    host_block_end   <= host_on && fifo_block_ready && last;
  end

  // a bridge reset cuts the block that the host is reading
  always @(posedge clk_bridge) begin
    if (rst_bridge) begin
      host_index  = 0;
      host_length = 0;
      block.delete();
    end else if (host_read_enable && fifo_block_ready) begin
      logic [31:0] word;
      word = fifo_read_data;
      if (host_index == 2) host_length = int'(word[15:0]);
      if (fifo_read_last != host_block_end) fail("output FIFO block end mark differs from the block length");
      host_index = host_block_end ? 0 : host_index + 1;
      if (corrupt_output && word_count == 40) word = word ^ 32'h0000_0100;
      host_word(word);
    end
  end

  // host block parser and checker
  logic [31:0] block [$];
  longint word_count = 0;
  longint expected = 0;
  longint delivered = 0;
  longint data_blocks = 0;
  longint status_blocks = 0;
  longint timeout_blocks = 0;
  longint boundary_blocks = 0;
  longint loss_blocks = 0;
  longint discard_events = 0;
  longint reference_events = 0;
  longint discarded_total = 0;
  longint lost_total = 0;
  int     corrected_blocks = 0;
  int     fatal_blocks = 0;
  bit     have_epoch = 1'b0;
  logic [11:0] last_epoch = '0;
  bit     ecc_fatal_expected = 1'b0;
  bit     boundary_pending = 1'b0;
  realtime max_wait = 0.0;
  logic [11:0] boundary_epoch_before = '0;

  task automatic host_word(input logic [31:0] word);
    word_count++;
    block.push_back(word);
    if (block.size() >= 3 && block.size() == 3 + int'(block[2][15:0])) begin
      check_block();
      block.delete();
    end
  endtask

  // The output FIFO stamps into word 1 its count of what every block that
  // the framer ended before this one accounts for: a data block its records
  // and its loss count, a status block its event data. What the host has not
  // received of it was lost in the output FIFO, which happens only at a
  // bridge reset, and the next data block counts it as the bridge would.
  logic [31:0] accounted_delivered = '0;
  bit          output_restarted = 1'b0;
  longint      output_lost_total = 0;

  always @(posedge clk_bridge) if (rst_bridge) output_restarted = 1'b1;

  task automatic check_block();
    logic [3:0]  block_type;
    logic [11:0] epoch;
    logic [7:0]  flags;
    int          length;
    int          records;
    realtime     started_at;
    logic [31:0] missing;
    block_type = block[0][31:28];
    epoch      = block[0][27:16];
    flags      = block[0][7:0];
    length     = int'(block[2][15:0]);
    missing    = block[1] - accounted_delivered;
    if (missing != 0 && !output_restarted)
      fail($sformatf("word 1 holds %0d, not the %0d of the earlier blocks", block[1], accounted_delivered));
    if (missing[31])
      fail($sformatf("word 1 holds %0d after a bridge reset, below the %0d of the earlier blocks",
                     block[1], accounted_delivered));
    if (block_type == BLOCK_DATA) begin
      if (missing != 0) begin
        $display("lost in the output FIFO: %0d records", missing);
        output_lost_total += longint'(missing);
        expected          += longint'(missing);
      end
      output_restarted    = 1'b0;
      accounted_delivered = block[1] + block[2][15:1] + block[2][31:16];
    end else if (block_type == BLOCK_STATUS) begin
      accounted_delivered += block[2 + length];
    end
    if (block[0][15:8] != 8'd0 || flags[7]) fail("reserved header bits set");

    started_at = block_start_time.pop_front();
    if (block_type == BLOCK_STATUS) begin
      status_blocks++;
      if (length != 2) fail($sformatf("status block length %0d", length));
      if (block[2][31:16] != 16'd0) fail("status block carries a loss count");
      if (block[3] == 32'd2) begin
        discard_events++;
        discarded_total += block[4];
        expected += block[4];
      end else if (block[3] == 32'd1) begin
        reference_events++;
        if (!flags[FLAG_REF_LOST]) fail("reference-loss status block without its flag");
      end else begin
        fail($sformatf("unknown status event %0d", block[3]));
      end
      return;
    end

    if (block_type != BLOCK_DATA) begin
      fail($sformatf("block type %0d", block_type));
      return;
    end

    data_blocks++;
    records = length / 2;
    if (length % 2 != 0 || records < 1 || records > BLOCK_MAX_RECORDS)
      fail($sformatf("data block length %0d", length));
    if ((block[2][31:16] != 16'd0) != flags[FLAG_LOSS]) fail("loss flag disagrees with the loss count");
    if (block[2][31:16] == 16'hFFFF) fail("loss count saturated, the test cannot place the loss");
    if (flags[FLAG_LOSS]) loss_blocks++;
    lost_total += block[2][31:16];
    expected   += block[2][31:16];

    if (boundary_pending && epoch_of(expected) == boundary_epoch_before)
      fail($sformatf("boundary flag but record %0d continues epoch %0d", expected, epoch));
    boundary_pending = 1'b0;

    if ((!have_epoch || epoch != last_epoch) != flags[FLAG_EPOCH_START])
      fail($sformatf("epoch start flag %0d wrong for epoch %0d after %0d", flags[FLAG_EPOCH_START], epoch, last_epoch));
    have_epoch = 1'b1;
    last_epoch = epoch;
    if (flags[FLAG_TIMEOUT]) timeout_blocks++;
    if (flags[FLAG_TIMEOUT] && records == BLOCK_MAX_RECORDS) fail("full block flagged as timed out");
    if (flags[FLAG_ECC_FIXED]) corrected_blocks++;
    if (flags[FLAG_ECC_FATAL]) fatal_blocks++;

    if (track_latency) begin
      realtime waited;
      waited = started_at - handover_time[expected];
      if (flags[FLAG_TIMEOUT] && (waited < 100000.0 || waited > 112000.0))
        fail($sformatf("timeout block started %0.1f us after its first record", waited / 1000.0));
      if (waited > 112000.0) fail($sformatf("record waited %0.1f us", waited / 1000.0));
      if (waited > max_wait) max_wait = waited;
    end

    for (int k = 0; k < records; k++) begin
      logic [63:0] record;
      record = {block[3 + 2*k], block[4 + 2*k]};
      if (!(flags[FLAG_ECC_FATAL] && ecc_fatal_expected)) begin
        if (record != record_of(expected)) begin
          fail($sformatf("record %0d of block %0d is %h, expected sequence %0d", k, data_blocks, record, expected));
          expected = longint'(record[63:16]);
        end
        if (epoch_of(expected) != epoch)
          fail($sformatf("record %0d has epoch %0d in a block of epoch %0d", expected, epoch_of(expected), epoch));
      end
      expected++;
      delivered++;
    end

    if (flags[FLAG_BOUNDARY]) begin
      boundary_blocks++;
      boundary_pending = 1'b1;
      boundary_epoch_before = epoch;
    end
  endtask

  // register access
  task automatic read_register(input int unit, input logic [11:0] address, input bit write,
                               output logic [31:0] value, output logic address_error);
    if (unit == 0) begin
      @(posedge clk_merge);
      merge_reg_request <= 1'b1;
      merge_reg_write   <= write;
      merge_reg_address <= address;
      @(posedge clk_merge);
      merge_reg_request <= 1'b0;
      for (int wait_cycles = 0; !merge_reg_done; wait_cycles++) begin
        if (wait_cycles > 16) begin fail("merge register port did not answer"); break; end
        @(posedge clk_merge);
      end
      value = merge_reg_read_data;
      address_error = merge_reg_address_error;
    end else begin
      @(posedge clk_sram);
      control_reg_request <= unit == 1;
      framer_reg_request  <= unit == 2;
      sram_reg_write      <= write;
      sram_reg_address    <= address;
      @(posedge clk_sram);
      control_reg_request <= 1'b0;
      framer_reg_request  <= 1'b0;
      for (int wait_cycles = 0; !(unit == 1 ? control_reg_done : framer_reg_done); wait_cycles++) begin
        if (wait_cycles > 16) begin fail("SRAM register port did not answer"); break; end
        @(posedge clk_sram);
      end
      value = unit == 1 ? control_reg_read_data : framer_reg_read_data;
      address_error = unit == 1 ? control_reg_address_error : framer_reg_address_error;
    end
  endtask

  logic [31:0] register_data;
  logic        register_error;

  task automatic expect_register(input int unit, input logic [11:0] address, input longint value,
                                 input string name);
    read_register(unit, address, 1'b0, register_data, register_error);
    if (register_error) fail($sformatf("%s: address error", name));
    else if (longint'(register_data) != value)
      fail($sformatf("%s reads %0d, expected %0d", name, register_data, value));
  endtask

  // shared tasks
  task automatic release_resets();
    repeat (4) @(posedge clk_merge);
    @(posedge clk_merge) rst_merge <= 1'b0;
    @(posedge clk_sram)   rst_sram   <= 1'b0;
    @(posedge clk_bridge) rst_bridge <= 1'b0;
    repeat (40) @(posedge clk_sram);
  endtask

  task automatic run_source(input longint count, input real rate);
    source_rate  = rate;
    source_limit = next_sequence + count;
    source_on    = 1'b1;
  endtask

  task automatic wait_source();
    while (next_sequence < source_limit || merge_valid) @(posedge clk_merge);
  endtask

  task automatic wait_drained(input longint limit_cycles);
    longint cycles;
    cycles = 0;
    while (expected < sent || fifo_block_ready || framer_words != 0 || block.size() != 0) begin
      @(posedge clk_sram);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("output did not drain: expected %0d of %0d sent", expected, sent));
        break;
      end
    end
    repeat (200) @(posedge clk_sram);
  endtask

  task automatic add_boundary(input longint at, input logic [11:0] epoch);
    boundary_at.push_back(at);
    boundary_epoch.push_back(epoch);
  endtask

  // Plant one break of an SRAM side simulation check. Each forces the
  // controller or the framer past the rule that its check guards, and
  // run.sh requires the run to stop with that check's message.
  string plant = "";
  bit    plant_applied = 1'b0;

  task automatic report_plant();
    plant_applied = 1'b1;
    $display("planted %s at %0t", plant, $time);
  endtask

  initial begin
    logic [23:0] count;
    logic [31:0] value;
    if ($value$plusargs("plant=%s", plant)) begin
      case (plant)
        // step the write position during the fold after configuration
        "fold": begin
          do @(negedge clk_sram); while (!framer_unit.fold_step[1]);
          force controller.position_write = 1'b1;
          report_plant();
          @(posedge clk_sram) #1 release controller.position_write;
        end

        // step the loss count during the fold after configuration
        "fold_loss": begin
          do @(negedge clk_sram); while (!framer_unit.fold_step[1]);
          value = controller.loss_accounted + 32'd1;
          force controller.loss_accounted = value;
          report_plant();
          @(posedge clk_sram) #1 release controller.loss_accounted;
        end

        // end a block during the fold after configuration
        "fold_block_end": begin
          do @(negedge clk_sram); while (!framer_unit.fold_step[1]);
          force framer_unit.block_end = 1'b1;
          report_plant();
          @(posedge clk_sram) #1 release framer_unit.block_end;
        end

        // change the pending loss while a block fills
        "pending_loss": begin
          do @(negedge clk_sram); while (!(framer_unit.filling && framer_unit.cooldown == 3'd0));
          value = framer_unit.pending_loss + 32'd1;
          force framer_unit.pending_loss = value;
          report_plant();
          @(posedge clk_sram) #1 release framer_unit.pending_loss;
        end

        // add a loss in the cycle after a write decision
        "decision_spacing": begin
          do @(negedge clk_sram); while (!controller.write_now);
          @(negedge clk_sram) force controller.loss_add = 1'b1;
          report_plant();
          @(posedge clk_sram) #1 release controller.loss_add;
        end

        // step the fill count in the cycle after a write
        "fill_step": begin
          do @(negedge clk_sram); while (!controller.fill_write);
          @(negedge clk_sram) force controller.fill_write = 1'b1;
          report_plant();
          @(posedge clk_sram) #1 release controller.fill_write;
        end

        // hold back the stored position while records are written
        "unstored": begin
          do @(negedge clk_sram); while (!controller.fill_write);
          force controller.stored_stage = '0;
          report_plant();
          repeat (400) @(posedge clk_sram);
          release controller.stored_stage;
        end

        // drop the step flag of the side match
        "side_match": begin
          force controller.seen_step = 1'b0;
          report_plant();
        end

        // step the record count as a restart entry is judged
        "restart_loss": begin
          do @(negedge clk_sram); while (!controller.restart_armed);
          count = controller.records_seen + 24'd1;
          force controller.records_seen = count;
          report_plant();
          @(posedge clk_sram) #1 release controller.records_seen;
        end

        // change the discard count in the last word of an SRAM reset block
        "status_discard": begin
          do @(negedge clk_sram); while (!(framer_unit.head_reset && framer_unit.words_left == 11'd1));
          value = framer_unit.discarded + 32'd1;
          force framer_unit.discarded = value;
          report_plant();
          @(posedge clk_sram) #1 release framer_unit.discarded;
        end

        // raise the last-word flag of the drain two words early
        "words_last": begin
          do @(negedge clk_sram); while (framer_unit.words_left != 11'd3);
          force framer_unit.words_last = 1'b1;
          report_plant();
          @(posedge clk_sram) #1 release framer_unit.words_last;
        end

        // drop the peak flag while the fill level steps above the peak
        "fill_above": begin
          do @(negedge clk_sram); while (!controller.fill_above);
          force controller.fill_above = 1'b0;
          report_plant();
          @(posedge clk_sram) #1 release controller.fill_above;
        end

        default: fail($sformatf("unknown plant %s", plant));
      endcase
    end
  end

  // scenarios
  string scenario;
  real   start_time;
  longint words_start;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if ($test$plusargs("corrupt_output")) corrupt_output = 1'b1;
    $display("scenario %s", scenario);
    release_resets();

    case (scenario)
      "basic": begin
        $display("streaming 20000 records at 16 M/s with three epoch boundaries");
        add_boundary(5000, 12'd1);
        add_boundary(5001, 12'd2);
        add_boundary(12345, 12'd3);
        run_source(20000, 16.0 / 75.0);
        wait_source();
        $display("waiting for the last records to time out");
        wait_drained(200000);
        if (boundary_blocks < 3) fail($sformatf("%0d boundary blocks, expected 3", boundary_blocks));
        if (timeout_blocks == 0) fail("no block closed by the timeout");
        expect_register(0, 12'h001, 20000, "records written");
        expect_register(0, 12'h001, 0, "records written after clear");
        expect_register(0, 12'h000, 0, "dropped absent");
        expect_register(1, 12'h000, 0, "dropped full");
        expect_register(2, 12'h002, data_blocks, "data blocks");
        expect_register(2, 12'h003, status_blocks, "status blocks");
        read_register(1, 12'h006, 1'b0, register_data, register_error);
        if (!register_error) fail("unknown controller address accepted");
        read_register(2, 12'h000, 1'b1, register_data, register_error);
        if (!register_error) fail("write to a read-only framer register accepted");
        read_register(0, 12'h003, 1'b0, register_data, register_error);
        if (!register_error) fail("unknown writer address accepted");
      end

      "backlog": begin
        $display("60000 records at 75 M/s with epoch boundaries behind a burst FIFO backlog");
        add_boundary(20000, 12'd1);
        add_boundary(20001, 12'd2);
        add_boundary(40000, 12'd3);
        run_source(60000, 1.0);
        wait_source();
        wait_drained(400000);
        if (boundary_blocks < 3) fail($sformatf("%0d boundary blocks, expected 3", boundary_blocks));
        expect_register(1, 12'h000, 0, "dropped full");
      end

      "timeout": begin
        $display("300 records at 0.15 M/s, every block closed by the timeout");
        track_latency = 1'b1;
        run_source(300, 0.15 / 75.0);
        wait_source();
        wait_drained(400000);
        $display("RESULT timeout: %0d of %0d data blocks timed out, longest wait %0.1f us",
                 timeout_blocks, data_blocks, max_wait / 1000.0);
        if (timeout_blocks != data_blocks) fail("a block at 0.15 M/s closed without the timeout");
        $display("30000 records at 28 M/s, no block closed early");
        timeout_blocks = 0;
        data_blocks = 0;
        run_source(30000, 28.0 / 75.0);
        wait_source();
        wait_drained(400000);
        $display("RESULT 28 M/s: %0d of %0d data blocks timed out, longest wait %0.1f us",
                 timeout_blocks, data_blocks, max_wait / 1000.0);
        if (timeout_blocks > 1) fail("blocks closed by the timeout at 28 M/s");
      end

      "rate": begin
        longint written_words;
        longint read_words;
        longint demand;
        real    elapsed;
        $display("write-only: host stalled, merge offering 75 M/s");
        host_on = 1'b0;
        run_source(300000, 1.0);
        repeat (20000) @(posedge clk_sram);
        read_register(1, 12'h003, 1'b0, register_data, register_error);
        read_register(1, 12'h004, 1'b0, register_data, register_error);
        read_register(1, 12'h005, 1'b0, register_data, register_error);
        start_time = $realtime;
        repeat (100000) @(posedge clk_sram);
        read_register(1, 12'h003, 1'b0, register_data, register_error);
        written_words = register_data;
        read_register(1, 12'h004, 1'b0, register_data, register_error);
        read_words = register_data;
        read_register(1, 12'h005, 1'b0, register_data, register_error);
        demand = register_data;
        elapsed = $realtime - start_time;
        $display("RESULT write-only: %0.2f M records/s stored, %0.2f M records/s read, bus busy %0.3f of demand cycles, %0.3f of all cycles",
                 written_words / 2.0 / elapsed * 1000.0, read_words / 2.0 / elapsed * 1000.0,
                 real'(written_words + read_words) / demand, real'(written_words + read_words) / (elapsed / 8.0));
        if (written_words / 2.0 / elapsed * 1000.0 < 62.0) fail("write-only rate below 62 M records/s");
        wait_source();

        $display("mixed: host draining at 100 M words/s, merge offering 40 M/s");
        host_on = 1'b1;
        run_source(400000, 40.0 / 75.0);
        repeat (60000) @(posedge clk_sram);
        read_register(1, 12'h003, 1'b0, register_data, register_error);
        read_register(1, 12'h004, 1'b0, register_data, register_error);
        read_register(1, 12'h005, 1'b0, register_data, register_error);
        start_time = $realtime;
        words_start = word_count;
        repeat (100000) @(posedge clk_sram);
        read_register(1, 12'h003, 1'b0, register_data, register_error);
        written_words = register_data;
        read_register(1, 12'h004, 1'b0, register_data, register_error);
        read_words = register_data;
        read_register(1, 12'h005, 1'b0, register_data, register_error);
        demand = register_data;
        elapsed = $realtime - start_time;
        $display("RESULT mixed: %0.2f M records/s stored, %0.2f M records/s read, bus busy %0.3f of demand cycles, %0.3f of all cycles, host %0.2f M words/s",
                 written_words / 2.0 / elapsed * 1000.0, read_words / 2.0 / elapsed * 1000.0,
                 real'(written_words + read_words) / demand, real'(written_words + read_words) / (elapsed / 8.0),
                 (word_count - words_start) / elapsed * 1000.0);
        if (real'(written_words + read_words) / demand < 0.97) fail("mixed efficiency below 0.97");
        wait_source();
        wait_drained(4000000);
      end

      "burst": begin
        longint stalls_before;
        real    burst_time;
        $display("32000 records at 60 M/s over 16 M/s of background, host draining");
        run_source(50000, 16.0 / 75.0);
        repeat (20000) @(posedge clk_sram);
        wait_source();
        stalls_before = stall_cycles;
        start_time = $realtime;
        run_source(32000, 60.0 / 75.0);
        wait_source();
        burst_time = $realtime - start_time;
        $display("RESULT burst: 32000 records in %0.1f us, %0d merge stall cycles", burst_time / 1000.0,
                 stall_cycles - stalls_before);
        if (burst_time > 540000.0) fail("burst took longer than 540 us");
        if (stall_cycles != stalls_before) fail("merge was held back during the burst");
        wait_drained(2000000);
        expect_register(1, 12'h000, 0, "dropped full");
      end

      "full": begin
        longint dropped;
        $display("host stalled while 1,068,576 records arrive");
        host_on = 1'b0;
        run_source(1048576 + 20000, 1.0);
        wait_source();
        repeat (2000) @(posedge clk_sram);
        read_register(1, 12'h000, 1'b0, register_data, register_error);
        dropped = register_data;
        $display("dropped at the full buffer: %0d", dropped);
        read_register(1, 12'h002, 1'b0, register_data, register_error);
        $display("peak fill %0d", register_data);
        if (register_data != 32'h10_0000) fail("peak fill is not the full buffer");
        $display("host resumes");
        host_on = 1'b1;
        run_source(30000, 16.0 / 75.0);
        wait_source();
        wait_drained(20000000);
        read_register(1, 12'h000, 1'b0, register_data, register_error);
        dropped += register_data;
        if (lost_total != dropped) fail($sformatf("block headers report %0d lost, counter %0d", lost_total, dropped));
        if (loss_blocks != 1) fail($sformatf("loss reported in %0d blocks, expected one interval", loss_blocks));
      end

      "sram_reset": begin
        longint records_before;
        logic [31:0] word_before;
        $display("10 M records at 28 M/s, then an SRAM domain reset alone, then a SYNC");
        run_source(10000000, 28.0 / 75.0);
        while (next_sequence < 10000000) begin
          repeat (100000) @(posedge clk_merge);
          if (next_sequence % 2000000 < 60000) $display("  %0d records sent", next_sequence);
        end
        records_before = next_sequence;
        run_source(200000, 28.0 / 75.0);
        repeat (3000) @(posedge clk_sram);
        while (framer_words < 10) @(posedge clk_sram);
        $display("resetting the SRAM domain at record %0d, in word %0d of a block", next_sequence, framer_words);
        #1;
        word_before = out_write_data;
        rst_sram <= 1'b1;
        #1;
        if (out_write_data !== word_before) fail("framer output word changed by the reset");
        repeat (500) @(posedge clk_sram);
        @(posedge clk_sram) rst_sram <= 1'b0;
        @(posedge clk_sram);
        read_register(1, 12'h001, 1'b0, register_data, register_error);
        if (register_error || register_data > 32'd4) fail("register access in the first cycle after reset");
        add_boundary(next_sequence + 5000, 12'd7);
        $display("SYNC boundary placed before record %0d", next_sequence + 5000);
        wait_source();
        wait_drained(20000000);
        if (discard_events != 2) fail($sformatf("%0d SRAM reset status blocks, expected 2", discard_events));
        if (boundary_blocks != 1) fail($sformatf("%0d boundary blocks, expected 1", boundary_blocks));
        $display("discarded %0d, lost at the crossing %0d", discarded_total, lost_total);
      end

      "joint_reset": begin
        int waiting;
        $display("host stalled until the output FIFO holds finished blocks, then the SRAM and bridge domains reset together");
        run_source(200000, 28.0 / 75.0);
        repeat (20000) @(posedge clk_sram);
        host_on = 1'b0;
        while (12'(out_fifo.block_count - out_fifo.blocks_read) == 12'd0) @(posedge clk_sram);
        repeat (2000) @(posedge clk_sram);
        waiting = int'(12'(out_fifo.block_count - out_fifo.blocks_read));
        $display("resetting the SRAM and bridge domains with %0d finished blocks waiting and %0d words of a block read",
                 waiting, host_index);
        #1;
        rst_sram   <= 1'b1;
        rst_bridge <= 1'b1;
        repeat (500) @(posedge clk_sram);
        @(posedge clk_sram)   rst_sram   <= 1'b0;
        @(posedge clk_bridge) rst_bridge <= 1'b0;
        host_on = 1'b1;
        wait_source();
        wait_drained(20000000);
        if (waiting == 0 || output_lost_total < longint'(waiting))
          fail("no records counted for the blocks lost in the output FIFO");
        if (discard_events != 2) fail($sformatf("%0d SRAM reset status blocks, expected 2", discard_events));
        $display("discarded %0d, lost at the crossing %0d, lost in the output FIFO %0d",
                 discarded_total, lost_total, output_lost_total);
      end

      "bridge_reset_losses": begin
        int status_before;
        int loss_before;
        int waited;
        $display("SRAM domain reset with the host held, then a bridge reset with its status block and a data block with a loss count waiting");
        run_source(200000, 28.0 / 75.0);
        repeat (20000) @(posedge clk_sram);
        host_on = 1'b0;
        status_before = written_status_blocks;
        loss_before   = written_loss_blocks;
        rst_sram <= 1'b1;
        repeat (500) @(posedge clk_sram);
        @(posedge clk_sram) rst_sram <= 1'b0;
        waited = 0;
        while (written_loss_blocks == loss_before && waited < 100000) begin
          @(posedge clk_sram);
          waited++;
        end
        if (written_status_blocks == status_before || written_loss_blocks == loss_before)
          fail("no status block and data block with a loss count written while the host was held");
        $display("resetting the bridge domain with %0d finished blocks waiting",
                 int'(12'(out_fifo.block_count - out_fifo.blocks_read)));
        @(posedge clk_bridge) rst_bridge <= 1'b1;
        repeat (50) @(posedge clk_bridge);
        @(posedge clk_bridge) rst_bridge <= 1'b0;
        host_on = 1'b1;
        wait_source();
        wait_drained(20000000);
        if (discard_events != 1) fail($sformatf("%0d SRAM reset status blocks received, expected 1", discard_events));
        if (output_lost_total == 0) fail("nothing counted for the blocks lost in the output FIFO");
        $display("discarded %0d, lost at the crossing %0d, lost in the output FIFO %0d",
                 discarded_total, lost_total, output_lost_total);
      end

      "merge_reset": begin
        $display("reference loss with records buffered, merge domain reset");
        host_on = 1'b0;
        run_source(60000, 40.0 / 75.0);
        repeat (60000) @(posedge clk_merge);
        reference_lost <= 1'b1;
        rst_merge <= 1'b1;
        source_on = 1'b0;
        if (merge_valid && !merge_boundary) next_sequence--;
        merge_valid <= 1'b0;
        host_on = 1'b1;
        repeat (250000) @(posedge clk_sram);
        if (reference_events != 1) fail($sformatf("%0d reference-loss status blocks, expected 1", reference_events));
        if (fifo_block_ready || framer_words != 0) fail("output kept sending after the reference-loss block");
        $display("reference returns with a new epoch");
        add_boundary(next_sequence, 12'd9);
        current_epoch = 12'd9;
        next_boundary = boundary_at.size();
        reference_lost <= 1'b0;
        @(posedge clk_merge) rst_merge <= 1'b0;
        repeat (10) @(posedge clk_merge);
        run_source(20000, 40.0 / 75.0);
        wait_source();
        wait_drained(2000000);
      end

      "ecc": begin
        $display("single and double bit errors in the SRAM");
        flip_mask[21'd20]   = 36'h0_0000_0004;
        flip_mask[21'd41]   = 36'h1_0000_0000;
        flip_mask[21'd600]  = 36'h0_8000_0000;
        flip_mask[21'd1001] = 36'h0_0000_0011;
        ecc_fatal_expected = 1'b1;
        run_source(1000, 16.0 / 75.0);
        wait_source();
        wait_drained(200000);
        expect_register(2, 12'h000, 3, "corrected count");
        expect_register(2, 12'h001, 1, "uncorrectable count");
        if (corrected_blocks < 1 || fatal_blocks != 1) fail("ECC flags missing from the block headers");
      end

      "planted": begin
        $display("streaming 20000 records at 75 M/s with a boundary, planting %s", plant);
        add_boundary(6000, 12'd1);
        run_source(20000, 1.0);
        wait_source();
        wait_drained(400000);
        if (!plant_applied) fail($sformatf("plant %s was never applied", plant));
        else                fail($sformatf("plant %s ran to the end without a stop", plant));
      end

      default: fail("unknown scenario");
    endcase

    if (expected != sent) fail($sformatf("accounted for %0d records of %0d sent", expected, sent));
    $display("sent %0d, delivered %0d, lost %0d, discarded %0d, %0d data blocks, %0d status blocks, %0d timeouts",
             sent, delivered, lost_total, discarded_total, data_blocks, status_blocks, timeout_blocks);
    if (errors == 0) $display("PASS %s", scenario);
    else             $display("FAIL %s: %0d errors", scenario, errors);
    $finish;
  end

  // watchdog
  initial begin
    #2s;
    $display("FAIL %s: time-out", scenario);
    $finish;
  end

endmodule
