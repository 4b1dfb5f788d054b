// Burst FIFO writer

module burst_writer
  import abiuret_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // merge tree output
  input  logic        merge_valid,
  output logic        merge_ready,
  input  logic        merge_boundary,
  input  logic [63:0] merge_record,
  input  logic [11:0] merge_epoch,

  // burst FIFO write side
  output logic        burst_write_enable,
  output logic [71:0] burst_write_data,
  input  logic        burst_write_full,
  input  logic        burst_write_in_reset,

  // side FIFO write side
  output logic        side_write_enable,
  output logic [60:0] side_write_data,
  input  logic        side_write_full,
  input  logic        side_write_in_reset,

  // registers
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_address_error
);

  // Hold records back for three cycles after a side entry, so the entry's
  // pointer reaches the SRAM clock before the record it precedes.
  localparam int GAP_CYCLES = 3;

  // Running counts have no reset. They must survive a reset of either side,
  // because the SRAM side works out the records lost in the crossing from them.
  /* verilator lint_off PROCASSINIT */
  logic [23:0] record_count = '0;
  logic [23:0] absent_count = '0;
  /* verilator lint_on PROCASSINIT */

  logic       absent;
  logic       absent_drop;
  logic       restart_pending;
  logic [1:0] gap;
  logic [7:0] check;

  assign absent      = burst_write_in_reset || side_write_in_reset;
  assign absent_drop = !rst && absent && merge_valid && !merge_boundary;

  // encode
  ecc_encoder encoder (.data(merge_record), .check(check));
  assign burst_write_data = {check, merge_record};

  // route each item
  always_comb begin
    merge_ready        = 1'b0;
    burst_write_enable = 1'b0;
    side_write_enable  = 1'b0;
    side_write_data    = {1'b0, merge_epoch, record_count, 24'd0};
    if (rst) begin
      merge_ready = 1'b0;
    end else if (absent) begin
      merge_ready = 1'b1;
    end else if (restart_pending) begin
      side_write_data   = {1'b1, merge_epoch, record_count, absent_count};
      side_write_enable = merge_valid && !side_write_full;
      merge_ready       = merge_boundary && !side_write_full;
    end else if (merge_boundary) begin
      side_write_enable = merge_valid && !side_write_full;
      merge_ready       = !side_write_full;
    end else begin
      merge_ready        = !burst_write_full && gap == 2'd0;
      burst_write_enable = merge_valid && merge_ready;
    end
  end

  // restart and gap
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      restart_pending <= 1'b1;
      gap             <= '0;
    end else begin
      if (absent)                 restart_pending <= 1'b1;
      else if (side_write_enable) restart_pending <= 1'b0;

      if (side_write_enable) gap <= 2'(GAP_CYCLES);
      else if (gap != 2'd0)  gap <= gap - 2'd1;
    end
  end

  // running counts
  always_ff @(posedge clk) begin
    if (burst_write_enable) record_count <= record_count + 24'd1;
    if (absent_drop)        absent_count <= absent_count + 24'd1;
  end

  // register port
  logic [31:0] dropped_absent;
  logic [31:0] records_written;
  logic [2:0]  read_strobe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dropped_absent  <= '0;
      records_written <= '0;
    end else begin
      dropped_absent  <= status_count(dropped_absent, absent_drop, read_strobe[0]);
      records_written <= status_count(records_written, burst_write_enable, read_strobe[1]);
    end
  end

  status_port #(.COUNT(3)) port (
    .clk, .rst, .reg_request, .reg_write, .reg_address,
    .values({{31'd0, absent}, records_written, dropped_absent}),
    .read_strobe, .reg_done, .reg_read_data, .reg_address_error
  );

  logic unused;
  assign unused = ^{reg_write_data, read_strobe[2]};

endmodule
