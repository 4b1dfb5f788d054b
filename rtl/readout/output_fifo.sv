// Output block FIFO

module output_fifo
  import abiuret_pkg::*;
#(
  parameter int ADDRESS_BITS = 11
) (
  // write side, SRAM clock
  input  logic                  write_clk,
  input  logic                  write_rst,
  input  logic                  write_enable,
  input  logic [31:0]           write_data,
  input  logic                  block_end,
  output logic [ADDRESS_BITS:0] write_space,
  output logic [ADDRESS_BITS:0] write_discarded,

  // read side, bridge clock, first word falls through
  input  logic                  read_clk,
  input  logic                  read_rst,
  input  logic                  read_enable,
  output logic [31:0]           read_data,
  output logic                  read_last,
  output logic                  read_block_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int SPACE_MARGIN = 4;

  typedef logic [ADDRESS_BITS:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // Decode each half of a Gray pointer on its own. The lower half then needs
  // only the parity of the upper half, one register later.
  localparam int SPLIT = (ADDRESS_BITS + 1) / 2;

  function automatic pointer_t from_gray_halves(input pointer_t gray);
    pointer_t value;
    value[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) value[i] = (i == SPLIT - 1) ? gray[i] : value[i+1] ^ gray[i];
    return value;
  endfunction

  // bit 32 marks the last word of a block, in the spare bits of the block RAMs
  logic [32:0] memory [DEPTH];

  // bridge reset on the SRAM clock empties the whole FIFO
  logic hold;
  reset_sync hold_sync (.clk(write_clk), .rst_in(read_rst), .rst_out(hold));

  // Register the framer's outputs once without reset. An SRAM reset asserts
  // asynchronously, and every pointer bit must then see one decision.
  logic        in_enable;
  logic        in_end;
  logic [31:0] in_data;

  always_ff @(posedge write_clk) begin
    in_enable <= write_enable;
    in_end    <= block_end;
    in_data   <= write_data;
  end

  // see the SRAM reset synchronously
  (* async_reg = "true" *) logic [1:0] restart_stage;
  logic restart;
  logic restart_last;

  always_ff @(posedge write_clk) begin
    restart_stage <= {restart_stage[0], write_rst};
    restart_last  <= restart;
  end

  assign restart = restart_stage[1];

  // Track the framer's block across a bridge reset. The flag is cleared only
  // by the SRAM reset, because the framer keeps running through the other.
  logic framer_open;
  logic framer_open_next;

  always_comb begin
    if (restart)        framer_open_next = 1'b0;
    else if (in_enable) framer_open_next = !in_end;
    else                framer_open_next = framer_open;
  end

  always_ff @(posedge write_clk) framer_open <= framer_open_next;

  // drop the rest of a block begun before the bridge reset ended
  logic discard;
  logic drop_continuation;
  assign drop_continuation = discard && framer_open;

  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) discard <= 1'b1;
    else      discard <= drop_continuation && framer_open_next;
  end

  // write pointers and finished block count
  pointer_t write_pointer;
  pointer_t committed_pointer;
  pointer_t block_count;
  pointer_t block_gray;
  pointer_t read_gray;
  pointer_t read_gray_at_write;
  pointer_t read_pointer_at_write;
  pointer_t used;
  logic     overflow;
  logic     word_fits;
  logic     accept;
  logic     rewind;

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clk(write_clk), .rst(hold), .in(read_gray), .out(read_gray_at_write)
  );

  // Register the fill level and the room test. The test then lags three
  // accepted words, which the limit of DEPTH - 4 allows for. The read
  // pointer is decoded over two cycles, and a late read pointer only
  // makes the test stricter.
  pointer_t read_pointer_halves;

  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) begin
      read_pointer_halves   <= '0;
      read_pointer_at_write <= '0;
      used                  <= '0;
      word_fits             <= 1'b1;
    end else begin
      read_pointer_halves   <= from_gray_halves(read_gray_at_write);
      read_pointer_at_write <= read_pointer_halves ^ pointer_t'({SPLIT{read_pointer_halves[SPLIT]}});
      used                  <= write_pointer - read_pointer_at_write;
      word_fits             <= used <= pointer_t'(DEPTH - 4);
    end
  end

  assign accept = in_enable && !restart && !drop_continuation && !overflow && word_fits;
  assign rewind = restart || (in_enable && !drop_continuation && (overflow || !word_fits) && in_end);

  // Follow the framer's blocks and count what every block it ends accounts
  // for, whether or not the block is kept: a data block its records and its
  // loss count, a status block its last word, the event data. The count has
  // no reset, like the bridge's count of delivered blocks, so the two stay
  // in step through every SRAM and bridge reset, alone or together.
  logic [1:0]  framer_index;
  logic        framer_data_block;
  logic        framer_status_block;
  logic [16:0] framer_accounted;

  /* verilator lint_off PROCASSINIT */
  logic [31:0] accounted_ended = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge write_clk) begin
    if (restart) begin
      framer_index <= '0;
    end else if (in_enable) begin
      if (framer_index == 2'd0) begin
        framer_data_block   <= in_data[31:28] == BLOCK_DATA;
        framer_status_block <= in_data[31:28] == BLOCK_STATUS;
      end
      if (framer_index == 2'd2) framer_accounted <= 17'(in_data[15:1]) + 17'(in_data[31:16]);
      if (in_end)                    framer_index <= '0;
      else if (framer_index != 2'd3) framer_index <= framer_index + 2'd1;
    end
  end

  // Add a block's count a cycle after its end, so the wide count is enabled
  // from one flip-flop. The next block's word 1 comes two cycles after the
  // end at the earliest and already sees the new count. A data block holds
  // at least one record, so its count is registered before its end.
  logic        accounted_step;
  logic [31:0] accounted_added;

  always_ff @(posedge write_clk) begin
    accounted_step  <= !restart && in_enable && in_end && (framer_data_block || framer_status_block);
    accounted_added <= framer_data_block ? 32'(framer_accounted) : in_data;
    if (accounted_step) accounted_ended <= accounted_ended + accounted_added;
  end

  // stamp the running count into word 1, which the bridge replaces
  logic [31:0] stored_data;
  assign stored_data = framer_index == 2'd1 ? accounted_ended : in_data;

  // A word that finds the memory full marks its block, which is then
  // dropped whole at its end so the read side never sees a short block.
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold)                               overflow <= 1'b0;
    else if (restart)                       overflow <= 1'b0;
    else if (in_enable && !drop_continuation &&
             (overflow || !word_fits))      overflow <= !in_end;
  end

  // Register every decision before the wide registers that it enables, so
  // each clock enable comes from a flip-flop. The pointers then move one
  // cycle after the decision, in the order of the decisions.
  logic        write_now;
  logic        step_now;
  logic        rewind_now;
  logic        report_now;
  logic        commit_pointer_now;
  logic        commit_count_now;
  logic        commit_count_late;
  logic [32:0] stored_word;

  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) begin
      write_now  <= 1'b0;
      step_now   <= 1'b0;
      rewind_now <= 1'b0;
      report_now <= 1'b0;
    end else begin
      write_now  <= accept;
      step_now   <= accept || rewind;
      rewind_now <= rewind;
      report_now <= restart && !restart_last;
    end
  end

  // Copy the commit for the pointer and for the block count. The copies
  // have equal inputs, so keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) commit_pointer_now <= 1'b0;
    else      commit_pointer_now <= accept && in_end;
  end

  (* keep *)
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) commit_count_now <= 1'b0;
    else      commit_count_now <= accept && in_end;
  end

  // Step the block count a cycle after the committed pointer. The count
  // sits by its crossing to the bridge side, away from the accept logic,
  // and a late count only makes the reader wait a cycle longer.
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) commit_count_late <= 1'b0;
    else      commit_count_late <= commit_count_now;
  end

  always_ff @(posedge write_clk) stored_word <= {in_end, stored_data};

  // write the memory
  always_ff @(posedge write_clk) begin
    if (write_now) memory[write_pointer[ADDRESS_BITS-1:0]] <= stored_word;
  end

  // move the pointers
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) begin
      write_pointer     <= '0;
      committed_pointer <= '0;
      block_count       <= '0;
      block_gray        <= '0;
      write_discarded   <= '0;
    end else begin
      if (step_now)           write_pointer     <= rewind_now ? committed_pointer : write_pointer + 1'b1;
      if (commit_pointer_now) committed_pointer <= write_pointer + 1'b1;
      if (commit_count_late) begin
        block_count <= block_count + 1'b1;
        block_gray  <= to_gray(block_count + 1'b1);
      end
      if (report_now)         write_discarded   <= write_pointer - committed_pointer;
    end
  end

  // report free words less the words still in flight from the framer
  always_ff @(posedge write_clk or posedge hold) begin
    if (hold) begin
      write_space <= '0;
    end else begin
      if (restart || overflow || used > pointer_t'(DEPTH - SPACE_MARGIN)) write_space <= '0;
      else                                                               write_space <= pointer_t'(DEPTH - SPACE_MARGIN) - used;
    end
  end

  // read side
  pointer_t read_pointer_plus;
  logic [ADDRESS_BITS-1:0] fetch_pointer;
  logic [32:0]             memory_data;
  pointer_t blocks_read;
  pointer_t blocks_read_gray;
  pointer_t blocks_read_gray_plus;
  pointer_t block_gray_at_read;
  logic     block_pending;
  logic     consumed_last;
  logic [1:0] fill;
  logic     fetch;
  logic     read_accept;
  logic     block_consumed;

  sync_bits #(.WIDTH(ADDRESS_BITS + 1)) block_count_sync (
    .clk(read_clk), .rst(read_rst), .in(block_gray), .out(block_gray_at_read)
  );

  // Keep the head and the word behind it in fabric registers, so no logic
  // follows the block RAM output. The pair is refilled after every block end,
  // because words fetched past a block may not have been written yet. The
  // block end comes from the head's own mark, so the fetch and the pointers
  // depend on the reader's registered request alone.
  assign read_block_ready = block_pending && fill == 2'd2;
  assign read_accept      = read_enable && read_block_ready;
  assign block_consumed   = read_accept && read_last;
  assign fetch            = read_accept || fill == 2'd1 ||
                            (fill == 2'd0 && block_pending && !consumed_last);

  always_ff @(posedge read_clk) begin
    if (fetch) memory_data <= memory[fetch_pointer];
  end

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      read_pointer_plus     <= pointer_t'(1);
      fetch_pointer         <= '0;
      read_data             <= '0;
      read_last             <= 1'b0;
      fill                  <= 2'd0;
      read_gray             <= '0;
      consumed_last         <= 1'b0;
      blocks_read           <= '0;
      blocks_read_gray      <= '0;
      blocks_read_gray_plus <= pointer_t'(1);
      block_pending         <= 1'b0;
    end else begin
      consumed_last <= block_consumed;

      // advance the head
      if (read_accept) begin
        read_pointer_plus <= read_pointer_plus + 1'b1;
        read_gray         <= to_gray(read_pointer_plus);
      end

      // fetch and refill
      if (fetch) fetch_pointer <= fetch_pointer + 1'b1;
      if (read_accept || fill == 2'd1) {read_last, read_data} <= memory_data;
      if (block_consumed) begin
        fill          <= 2'd0;
        fetch_pointer <= read_pointer_plus[ADDRESS_BITS-1:0];
      end else if (fetch && fill != 2'd2) begin
        fill <= fill + 2'd1;
      end

      // Count finished blocks a cycle after the block end to keep the
      // bridge's end decode off this path. The refill waits for the count.
      if (consumed_last) begin
        blocks_read           <= blocks_read + 1'b1;
        blocks_read_gray      <= blocks_read_gray_plus;
        blocks_read_gray_plus <= to_gray(blocks_read + pointer_t'(2));
      end
      block_pending <= block_gray_at_read != (consumed_last ? blocks_read_gray_plus : blocks_read_gray);
    end
  end

endmodule
