// Burst writer testbench

`timescale 1ns/1ps

module writer_tb;

  localparam int DEPTH = 4096;

  // clocks and resets
  logic clk_merge = 1'b0;
  logic clk_sram  = 1'b0;
  always #6.667 clk_merge = ~clk_merge;
  always #4.000 clk_sram  = ~clk_sram;

  logic rst_merge = 1'b1;
  logic rst_sram  = 1'b1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endtask

  // Offer a record in every cycle, its sequence number in bits 63:16
  logic        merge_valid = 1'b0;
  logic        merge_ready;
  logic [63:0] merge_record = '0;
  bit          source_on = 1'b0;
  longint      next_sequence = 0;
  longint      handed = 0;

  always @(posedge clk_merge) begin
    if (merge_valid && merge_ready) handed++;
    if (!merge_valid || merge_ready) begin
      merge_valid <= source_on;
      if (source_on) begin
        merge_record  <= {48'(next_sequence), 16'(next_sequence * 40503)};
        next_sequence <= next_sequence + 1;
      end
    end
  end

  // writer and both crossings
  logic        burst_write_enable, burst_write_full, burst_write_in_reset;
  logic [71:0] burst_write_data;
  logic [12:0] burst_write_level;
  logic        side_write_enable, side_write_full, side_write_in_reset;
  logic [60:0] side_write_data;
  logic [4:0]  side_write_level;

  logic        reg_done, reg_address_error;
  logic [31:0] reg_read_data;

  burst_writer writer (
    .clk(clk_merge), .rst(rst_merge),
    .merge_valid, .merge_ready, .merge_boundary(1'b0), .merge_record, .merge_epoch(12'd5),
    .burst_write_enable, .burst_write_data, .burst_write_full, .burst_write_level, .burst_write_in_reset,
    .side_write_enable, .side_write_data, .side_write_full, .side_write_level, .side_write_in_reset,
    .reg_request(1'b0), .reg_write(1'b0), .reg_address(12'd0), .reg_write_data(32'd0),
    .reg_done, .reg_read_data, .reg_address_error
  );

  logic        burst_read_enable, burst_read_empty, burst_read_in_reset;
  logic [71:0] burst_read_data;
  logic        side_read_enable, side_read_empty, side_read_in_reset;
  logic [60:0] side_read_data;

  async_fifo #(.WIDTH(72), .ADDRESS_BITS(12), .READ_RESET_TREE(1'b1)) burst_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge), .write_enable(burst_write_enable),
    .write_data(burst_write_data), .write_full(burst_write_full), .write_level(burst_write_level),
    .write_in_reset(burst_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram), .read_enable(burst_read_enable),
    .read_data(burst_read_data), .read_empty(burst_read_empty), .read_level(),
    .read_in_reset(burst_read_in_reset)
  );

  async_fifo #(.WIDTH(61), .ADDRESS_BITS(4), .READ_RESET_TREE(1'b1)) side_fifo (
    .write_clk(clk_merge), .write_rst_in(rst_merge), .write_enable(side_write_enable),
    .write_data(side_write_data), .write_full(side_write_full), .write_level(side_write_level),
    .write_in_reset(side_write_in_reset),
    .read_clk(clk_sram), .read_rst_in(rst_sram), .read_enable(side_read_enable),
    .read_data(side_read_data), .read_empty(side_read_empty), .read_level(),
    .read_in_reset(side_read_in_reset)
  );

  // Read like the SRAM controller: side entries first, nothing until both
  // read sides have been out of reset for seven cycles
  bit          reader_on = 1'b0;
  int          settled = 0;
  bit          restart_seen = 1'b0;
  logic [23:0] taken = '0;
  logic [23:0] absent_seen = '0;
  longint      read_total = 0;
  longint      lost_total = 0;
  longint      dropped_total = 0;
  longint      last_sequence = -1;
  int          restarts = 0;

  assign side_read_enable  = reader_on && settled >= 7 && !side_read_empty;
  assign burst_read_enable = reader_on && settled >= 7 && side_read_empty && !burst_read_empty;

  // Expect every restart entry to carry the records dropped while the SRAM
  // side was absent and those that a merge reset cleared from the writer's
  // buffer. The expected count is taken when the writer decides the entry,
  // and an entry still in the side FIFO at a reset is lost with it.
  logic [23:0] drops_expected = '0;
  logic [23:0] entry_drops [$];
  longint      absent_drops = 0;

  always @(posedge clk_merge) begin
    if (side_write_in_reset) entry_drops.delete();
    if (writer.side_write && writer.side_restart) entry_drops.push_back(drops_expected);
    if (writer.absent_drop) begin
      drops_expected = drops_expected + 24'd1;
      absent_drops++;
    end
  end

  always @(posedge clk_sram) begin
    if (burst_read_in_reset || side_read_in_reset) begin
      settled      <= 0;
      restart_seen <= 1'b0;
    end else if (settled < 7) begin
      settled <= settled + 1;
    end

    if (side_read_enable) begin
      if (!side_read_data[60]) fail("side entry is not a restart entry");
      if (entry_drops.size() == 0) begin
        fail("restart entry that the writer did not decide");
      end else begin
        logic [23:0] wanted;
        wanted = entry_drops.pop_front();
        $display("restart entry %0d: drop count %0d, expected %0d", restarts + 1, side_read_data[23:0], wanted);
        if (side_read_data[23:0] != wanted)
          fail($sformatf("restart entry carries drop count %0d, expected %0d", side_read_data[23:0], wanted));
      end
      lost_total    += longint'(24'(side_read_data[47:24] - taken));
      dropped_total += longint'(24'(side_read_data[23:0] - absent_seen));
      taken         = side_read_data[47:24];
      absent_seen   = side_read_data[23:0];
      restart_seen  <= 1'b1;
      restarts++;
    end

    if (burst_read_enable) begin
      longint sequence_number;
      sequence_number = longint'(burst_read_data[63:16]);
      if (!restart_seen) fail("record read before the restart entry");
      if (sequence_number <= last_sequence)
        fail($sformatf("record %0d read after record %0d", sequence_number, last_sequence));
      if (burst_read_data[15:0] != 16'(sequence_number * 40503))
        fail($sformatf("record %0d corrupted", sequence_number));
      last_sequence = sequence_number;
      taken         = taken + 24'd1;
      read_total++;
    end
  end

  // Wait until the writer has held the merge back for a while
  task automatic wait_stalled();
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_merge);
      quiet = merge_valid && !merge_ready ? quiet + 1 : 0;
    end
  endtask

  task automatic check_full(input string when);
    $display("burst FIFO level %0d of %0d %s", burst_write_level, DEPTH, when);
    if (burst_write_level != 13'(DEPTH))
      fail($sformatf("burst FIFO stopped at %0d entries, not %0d", burst_write_level, DEPTH));
  endtask

  longint buffer_lost = 0;

  // Reset the merge side with exactly this many records in the writer's buffer
  task automatic reset_merge_holding(input int records);
    @(negedge clk_merge iff writer.held == 2'(records));
    $display("resetting the merge side with %0d records in the writer's buffer", records);
    buffer_lost += records;
    drops_expected = drops_expected + 24'(records);
    rst_merge = 1'b1;
    repeat (30) @(posedge clk_merge);
    @(negedge clk_merge);
    rst_merge = 1'b0;
  endtask

  initial begin
    $display("scenario writer");
    repeat (20) @(posedge clk_merge);
    rst_merge = 1'b0;
    repeat (5) @(posedge clk_sram);
    rst_sram = 1'b0;

    $display("filling the burst FIFO with the reader stopped");
    source_on = 1'b1;
    wait_stalled();
    check_full("with the reader stopped");

    $display("reading at full rate");
    reader_on = 1'b1;
    repeat (20000) @(posedge clk_merge);

    $display("resetting the SRAM side alone in mid-traffic");
    @(posedge clk_sram);
    rst_sram = 1'b1;
    repeat (40) @(posedge clk_sram);
    rst_sram = 1'b0;
    repeat (10000) @(posedge clk_merge);

    $display("resetting the merge side alone in mid-traffic");
    reset_merge_holding(1);
    repeat (10000) @(posedge clk_merge);

    $display("filling the burst FIFO, which holds two records in the writer's buffer");
    reader_on = 1'b0;
    wait_stalled();
    reset_merge_holding(2);
    reader_on = 1'b1;
    repeat (10000) @(posedge clk_merge);

    $display("filling the burst FIFO again after the resets");
    reader_on = 1'b0;
    wait_stalled();
    check_full("after the resets");

    $display("draining");
    reader_on = 1'b1;
    source_on = 1'b0;
    repeat (20000) @(posedge clk_merge);

    $display("handed over %0d, read %0d, lost in the crossing %0d, dropped %0d (%0d while absent, %0d in the writer's buffer), %0d restarts",
             handed, read_total, lost_total, dropped_total, absent_drops, buffer_lost, restarts);
    if (handed != read_total + lost_total + dropped_total)
      fail("records handed over are not all accounted for");
    if (dropped_total != absent_drops + buffer_lost)
      fail($sformatf("restart entries count %0d dropped, expected %0d", dropped_total, absent_drops + buffer_lost));
    if (restarts != 4) fail($sformatf("%0d restart entries, expected 4", restarts));
    if (read_total < 40000) fail("too few records read");

    if (errors == 0) $display("PASS writer");
    else             $display("FAIL writer with %0d errors", errors);
    $finish;
  end

endmodule
