// Burst FIFO writer

module burst_writer
  import abiuret_pkg::*;
#(
  parameter int BURST_ADDRESS_BITS = 12,
  parameter int SIDE_ADDRESS_BITS  = 4
) (
  input  logic        clk,
  input  logic        rst,

  // merge tree output
  input  logic        merge_valid,
  output logic        merge_ready,
  input  logic        merge_boundary,
  input  logic [63:0] merge_record,
  input  logic [11:0] merge_epoch,

  // burst FIFO write side
  output logic                        burst_write_enable,
  output logic [71:0]                 burst_write_data,
  input  logic                        burst_write_full,
  input  logic [BURST_ADDRESS_BITS:0] burst_write_level,
  input  logic                        burst_write_in_reset,

  // side FIFO write side
  output logic                       side_write_enable,
  output logic [60:0]                side_write_data,
  input  logic                       side_write_full,
  input  logic [SIDE_ADDRESS_BITS:0] side_write_level,
  input  logic                       side_write_in_reset,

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

  // A write is decided from a FIFO level that is two cycles old and reaches
  // the FIFO a cycle after the decision, so three writes can be missing from
  // the level. Stop one entry short of that.
  localparam int IN_FLIGHT   = 3;
  localparam int BURST_LIMIT = (1 << BURST_ADDRESS_BITS) - IN_FLIGHT - 1;
  localparam int SIDE_LIMIT  = (1 << SIDE_ADDRESS_BITS) - IN_FLIGHT - 1;

  // Copy the domain reset for this unit, released with the tree's copies
  logic local_reset;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) local_reset <= 1'b1;
    else     local_reset <= 1'b0;
  end

  // Running counts have no reset. They must survive a reset of either side,
  // because the SRAM side works out the records lost in the crossing from them.
  /* verilator lint_off PROCASSINIT */
  logic [23:0] record_count = '0;
  logic [23:0] taken_count  = '0;
  /* verilator lint_on PROCASSINIT */

  // Synchronize the in-reset flags, which rise with the SRAM domain reset at
  // any time. They are taken as absent from reset on, so that nothing is
  // written before the FIFOs have been seen out of reset.
  (* async_reg = "true" *) logic [1:0] absent_stage;
  logic absent;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) absent_stage <= 2'b11;
    else             absent_stage <= {absent_stage[0], burst_write_in_reset || side_write_in_reset};
  end

  assign absent = absent_stage[1];

  // Register the levels and compare them a cycle later
  logic [BURST_ADDRESS_BITS:0] burst_level;
  logic [SIDE_ADDRESS_BITS:0]  side_level;
  logic                        burst_room;
  logic                        side_room;

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      burst_level <= '0;
      side_level  <= '0;
      burst_room  <= 1'b0;
      side_room   <= 1'b0;
    end else begin
      burst_level <= burst_write_level;
      side_level  <= side_write_level;
      burst_room  <= burst_level <= (BURST_ADDRESS_BITS + 1)'(BURST_LIMIT);
      side_room   <= side_level <= (SIDE_ADDRESS_BITS + 1)'(SIDE_LIMIT);
    end
  end

  // Buffer two items next to the root, with a registered ready
  logic [1:0]  held;
  logic [76:0] head;
  logic [76:0] second;
  logic        accept;
  logic        pop;
  logic [1:0]  next_held;

  assign accept    = merge_valid && merge_ready;
  assign next_held = held + 2'(accept) - 2'(pop);

  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      held        <= 2'd0;
      merge_ready <= 1'b0;
    end else begin
      held        <= next_held;
      merge_ready <= next_held != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || held == 2'd0)
      head <= held == 2'd2 ? second : {merge_boundary, merge_epoch, merge_record};
    if (pop || held != 2'd2)
      second <= {merge_boundary, merge_epoch, merge_record};
  end

  logic        head_valid;
  logic        head_boundary;
  logic [11:0] head_epoch;
  logic [63:0] head_record;

  assign head_valid    = held != 2'd0;
  assign head_boundary = head[76];
  assign head_epoch    = head[75:64];
  assign head_record   = head[63:0];

  // Count as dropped every record taken and neither written nor held. A
  // merge reset empties the buffer without a clock edge, and its records
  // then drop out of the held count.
  logic [1:0]  buffered;
  logic [23:0] drop_count;

  assign buffered   = 2'(head_valid && !head_boundary) + 2'(held == 2'd2 && !second[76]);
  assign drop_count = taken_count - record_count - 24'(buffered);

  // Decide on the head item from registers only
  logic       restart_pending;
  logic [1:0] gap;
  logic       burst_write;
  logic       side_write;
  logic       side_restart;
  logic       absent_drop;

  always_comb begin
    pop          = 1'b0;
    burst_write  = 1'b0;
    side_write   = 1'b0;
    side_restart = 1'b0;
    absent_drop  = 1'b0;
    if (!head_valid) begin
      pop = 1'b0;
    end else if (absent) begin
      pop         = 1'b1;
      absent_drop = !head_boundary;
    end else if (restart_pending) begin
      side_write   = side_room;
      side_restart = 1'b1;
      pop          = head_boundary && side_room;
    end else if (head_boundary) begin
      side_write = side_room;
      pop        = side_room;
    end else begin
      burst_write = burst_room && gap == 2'd0;
      pop         = burst_write;
    end
  end

  // encode
  logic [7:0] check;

  ecc_encoder encoder (.data(head_record), .check(check));

  // Drive both FIFOs from registers
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      burst_write_enable <= 1'b0;
      side_write_enable  <= 1'b0;
    end else begin
      burst_write_enable <= burst_write;
      side_write_enable  <= side_write;
    end
  end

  always_ff @(posedge clk) begin
    burst_write_data <= {check, head_record};
    side_write_data  <= side_restart ? {1'b1, head_epoch, record_count, drop_count}
                                     : {1'b0, head_epoch, record_count, 24'd0};
  end

  // restart and gap
  always_ff @(posedge clk or posedge local_reset) begin
    if (local_reset) begin
      restart_pending <= 1'b1;
      gap             <= '0;
    end else begin
      if (absent)          restart_pending <= 1'b1;
      else if (side_write) restart_pending <= 1'b0;

      if (side_write)       gap <= 2'(GAP_CYCLES);
      else if (gap != 2'd0) gap <= gap - 2'd1;
    end
  end

  // running counts
  always_ff @(posedge clk) begin
    if (burst_write)               record_count <= record_count + 24'd1;
    if (accept && !merge_boundary) taken_count  <= taken_count + 24'd1;
  end

  // register port
  logic [31:0] dropped_absent;
  logic [31:0] records_written;
  logic [2:0]  read_strobe;
  logic        port_request;
  logic        port_write;
  logic [11:0] port_address;

  // Register the request next to this unit, because the register split and
  // the crossing sit far from the burst FIFO and the request feeds the
  // counter clears through the address compare.
  status_request #(.HOLD_WRITE(1'b0), .HOLD_ADDRESS(1'b0), .KEEP(1'b0)) access (
    .clk, .rst, .reg_request, .reg_write, .reg_address,
    .request(port_request), .write(port_write), .address(port_address)
  );

  // Register the counted events and the absent flag beside the write
  // decision, so that the counters and the port, which sit towards the
  // register bus, start from flip-flops. A read returns the events up to the
  // cycle before its strobe, and a later event counts towards the next read.
  logic count_absent_drop;
  logic count_burst_write;
  logic absent_status;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_absent_drop <= 1'b0;
      count_burst_write <= 1'b0;
      absent_status     <= 1'b1;
    end else begin
      count_absent_drop <= absent_drop;
      count_burst_write <= burst_write;
      absent_status     <= absent;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dropped_absent  <= '0;
      records_written <= '0;
    end else begin
      dropped_absent  <= status_count(dropped_absent, count_absent_drop, read_strobe[0]);
      records_written <= status_count(records_written, count_burst_write, read_strobe[1]);
    end
  end

  status_port #(.COUNT(3)) port (
    .clk, .rst, .reg_request(port_request), .reg_write(port_write), .reg_address(port_address),
    .values({{31'd0, absent_status}, records_written, dropped_absent}),
    .read_strobe, .reg_done, .reg_read_data, .reg_address_error
  );

  logic unused;
  assign unused = ^{reg_write_data, read_strobe[2]};

`ifndef SYNTHESIS
  // Stop on a write that meets a full FIFO out of reset, which the limits exclude
  always @(posedge clk) begin
    if (burst_write_enable && burst_write_full && !burst_write_in_reset)
      $fatal(1, "burst_writer: write into a full burst FIFO at level %0d", burst_write_level);
    if (side_write_enable && side_write_full && !side_write_in_reset)
      $fatal(1, "burst_writer: write into a full side FIFO at level %0d", side_write_level);
  end
`endif

endmodule
