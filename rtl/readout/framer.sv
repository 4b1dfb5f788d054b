// Block framer

module framer
  import abiuret_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 12500
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_registers,
  input  logic        reference_lost,

  // controller
  output logic        read_request,
  input  logic [20:0] write_pointer,
  input  logic [20:0] stored_pointer,
  input  logic        settled,
  input  logic [31:0] loss_total,
  input  logic        mark_valid,
  input  logic [20:0] mark_position,
  input  logic [11:0] mark_epoch,
  input  logic [31:0] mark_loss,
  output logic        mark_pop,
  input  logic        open_pending,
  input  logic [11:0] open_epoch,
  input  logic        record_valid,
  input  logic [71:0] record_code,

  // output FIFO write port
  output logic        write_enable,
  output logic [31:0] write_data,
  output logic        block_end,
  input  logic [11:0] write_space,

  // registers
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_address_error
);

  localparam logic [31:0] EVENT_REFERENCE_LOST = 32'd1;
  localparam logic [31:0] EVENT_SRAM_RESET     = 32'd2;
  localparam int          BUFFER_RECORDS       = 512;
  localparam int          COOLDOWN             = 6;
  localparam int          START_CYCLES         = 7;
  localparam int          QUIET_CYCLES         = 3;

  // Copy the reset once per register group, since one net to every reset
  // pin of the framer routed longer than a cycle across the bottom of the
  // die. Every copy releases on the first edge after rst, so the framer
  // leaves reset as one unit, a cycle after rst is released.
  localparam int RESET_CHECK  = 0;
  localparam int RESET_CHOICE = 1;
  localparam int RESET_SAMPLE = 2;
  localparam int RESET_FILL   = 3;
  localparam int RESET_QUEUE  = 4;
  localparam int RESET_BUFFER = 5;
  localparam int RESET_DRAIN  = 6;
  localparam int RESETS       = 7;

  logic [RESETS-1:0] rst_copy;

  for (genvar copy = 0; copy < RESETS; copy++) begin : reset_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) rst_copy[copy] <= 1'b1;
      else     rst_copy[copy] <= 1'b0;
    end
  end

  // Delivery and loss accounting, the epoch and a pending epoch start have no
  // reset. After an SRAM domain reset they give the count the reset discarded
  // and the epoch of the last data block that the output FIFO kept.
  /* verilator lint_off PROCASSINIT */
  logic [20:0] delivered_position  = '0;
  logic [31:0] loss_reported       = '0;
  logic [31:0] discarded           = '0;
  logic [11:0] epoch               = '0;
  logic        epoch_valid         = 1'b0;
  logic        epoch_start_pending = 1'b0;
  logic [11:0] delivered_epoch     = '0;
  logic        delivered_any       = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Pass the reference loss flag through two registers on its way to the
  // block choice. Its synchronizer sits by the supervisor's crossing, and one
  // register alone left a route of most of a cycle on either side.
  logic reference_seen;
  logic reference_down;

  always_ff @(posedge clk or posedge rst_copy[RESET_CHOICE]) begin
    if (rst_copy[RESET_CHOICE]) begin
      reference_seen <= 1'b0;
      reference_down <= 1'b0;
    end else begin
      reference_seen <= reference_lost;
      reference_down <= reference_seen;
    end
  end

  logic        started;
  logic [20:0] frame_position;

  // Snapshot the controller's view in one cycle, compare the epochs in the
  // next and derive the choices in the third. A decision waits out COOLDOWN
  // cycles so that every stage sees its effect, including a mark pop, which
  // the controller registers on its way in and its new head mark on its way
  // out.
  logic [20:0] snap_waiting;
  logic [20:0] snap_mark_ahead;
  logic        snap_mark_valid;
  logic [11:0] snap_mark_epoch;
  logic [31:0] snap_mark_loss;
  logic        snap_settled;
  logic        snap_open;
  logic [11:0] snap_open_epoch;

  // The within compare takes copies of its own, so that the two differences
  // can sit at its carry chain; the shared ones fan out to five other
  // stages, and their route to the chain took half the cycle.
  logic [20:0] within_waiting;
  logic [20:0] within_mark_ahead;

  (* keep *)
  always_ff @(posedge clk) begin
    within_waiting    <= stored_pointer - frame_position;
    within_mark_ahead <= mark_position - frame_position;
  end

  always_ff @(posedge clk) begin
    snap_waiting    <= stored_pointer - frame_position;
    snap_mark_ahead <= mark_position - frame_position;
    snap_mark_valid <= mark_valid;
    snap_mark_epoch <= mark_epoch;
    snap_mark_loss  <= mark_loss;
    snap_settled    <= settled;
    snap_open       <= open_pending;
    snap_open_epoch <= open_epoch;
  end

  // Compare the epochs in a stage of their own, with every other snapshot
  // field copied alongside, so the choices below see one snapshot. The
  // epoch sits with the fold logic, and its compare did not fit in the cycle
  // of the choices.
  logic [20:0] view_waiting;
  logic [20:0] view_mark_ahead;
  logic        view_mark_valid;
  logic [11:0] view_mark_epoch;
  logic [31:0] view_mark_loss;
  logic        view_settled;
  logic        view_open;
  logic        view_mark_new;
  logic        view_open_new;
  logic        view_ahead_none;
  logic        view_ahead_within;
  logic        view_ahead_full;
  logic        view_waiting_full;
  logic        view_ahead_maximum;
  logic        view_waiting_none;

  // Form the wide compares here too, so the choices below only combine flags.
  always_ff @(posedge clk) begin
    view_waiting       <= snap_waiting;
    view_mark_ahead    <= snap_mark_ahead;
    view_mark_valid    <= snap_mark_valid;
    view_mark_epoch    <= snap_mark_epoch;
    view_mark_loss     <= snap_mark_loss;
    view_settled       <= snap_settled;
    view_open          <= snap_open;
    view_mark_new      <= !epoch_valid || snap_mark_epoch != epoch;
    view_open_new      <= !epoch_valid || snap_open_epoch != epoch;
    view_ahead_none    <= snap_mark_ahead == '0;
    view_ahead_within  <= within_mark_ahead <= within_waiting;
    view_ahead_full    <= snap_mark_ahead >= 21'(BLOCK_MAX_RECORDS);
    view_waiting_full  <= snap_waiting >= 21'(BLOCK_MAX_RECORDS);
    view_ahead_maximum <= snap_mark_ahead == 21'(BLOCK_MAX_RECORDS);
    view_waiting_none  <= snap_waiting == '0;
  end

  logic        mark_here;
  logic        mark_cut;
  logic        cut_at_maximum;
  logic [20:0] available;
  logic        full_block;
  logic        mark_change;
  logic        open_cut;
  logic        nothing_waiting;
  logic        any_available;
  logic [11:0] mark_epoch_q;
  logic [31:0] mark_loss_q;

  // Register both sides of every choice and select after the register.
  logic [20:0] ahead_q;
  logic [20:0] waiting_q;
  logic        ahead_full;
  logic        waiting_full;
  logic        ahead_maximum;
  logic        ahead_any;
  logic        waiting_any;

  always_ff @(posedge clk) begin
    mark_here       <= view_mark_valid && view_ahead_none;
    mark_cut        <= view_mark_valid && view_ahead_within;
    ahead_q         <= view_mark_ahead;
    waiting_q       <= view_waiting;
    ahead_full      <= view_ahead_full;
    waiting_full    <= view_waiting_full;
    ahead_maximum   <= view_ahead_maximum;
    ahead_any       <= !view_ahead_none;
    waiting_any     <= !view_waiting_none;
    mark_change     <= view_mark_new;
    open_cut        <= view_open && view_settled && !view_mark_valid && view_open_new;
    nothing_waiting <= view_waiting_none && view_settled;
    mark_epoch_q    <= view_mark_epoch;
    mark_loss_q     <= view_mark_loss;
  end

  assign cut_at_maximum = mark_cut && ahead_maximum;
  assign available      = mark_cut ? ahead_q : waiting_q;
  assign full_block     = mark_cut ? ahead_full : waiting_full;
  assign any_available  = mark_cut ? ahead_any : waiting_any;

  // size of the next block and the frame position after it
  logic [8:0]  next_records;
  logic [20:0] next_position;

  always_ff @(posedge clk) begin
    next_records  <= full_block ? 9'(BLOCK_MAX_RECORDS) : available[8:0];
    next_position <= frame_position + (full_block ? 21'(BLOCK_MAX_RECORDS) : available);
  end

  // Age of the oldest waiting record. The stored count is sampled every
  // 500 cycles (4 us). The oldest waiting record was stored before the first
  // sample that counts it, so it has waited 100 us once 25 further samples
  // have been taken, and no more than 108 us.
  localparam int SAMPLE_CYCLES = 500;
  localparam int AGE_SAMPLES   = (TIMEOUT_CYCLES + SAMPLE_CYCLES - 1) / SAMPLE_CYCLES;

  logic [20:0] sample_memory [32];
  logic [8:0]  sample_timer;
  logic        sample_wrap;
  logic        wrap_move;
  logic [4:0]  sample_write_index;
  logic [4:0]  sample_head;
  logic [4:0]  sample_age;
  logic [20:0] head_sample;
  logic        head_fresh;
  logic        head_move;
  logic [20:0] sample_lead;
  logic        head_step;
  logic        timed_out;

  assign sample_lead = frame_position - head_sample;
  assign head_move   = head_step || wrap_move;

  always_ff @(posedge clk) begin
    if (sample_wrap) sample_memory[sample_write_index] <= stored_pointer;
  end

  // Read the head sample through a register to keep the memory read out of
  // the subtract. The copy is stale for one cycle after the head moves or
  // its entry is written, and no step is taken on it then.
  always_ff @(posedge clk) begin
    head_sample <= sample_memory[sample_head];
  end

  always_ff @(posedge clk or posedge rst_copy[RESET_SAMPLE]) begin
    if (rst_copy[RESET_SAMPLE]) begin
      sample_timer       <= '0;
      sample_wrap        <= 1'b0;
      wrap_move          <= 1'b0;
      sample_write_index <= '0;
      sample_head        <= '0;
      sample_age         <= '0;
      head_step          <= 1'b0;
      head_fresh         <= 1'b0;
      timed_out          <= 1'b0;
    end else begin
      sample_timer <= sample_wrap ? 9'd0 : sample_timer + 9'd1;
      if (sample_wrap) sample_write_index <= sample_write_index + 5'd1;

      // Count the samples between the head and the write index in a
      // register of their own, so no decision waits on a subtract.
      sample_age <= sample_age + 5'(sample_wrap) - 5'(head_move);

      // Flag the last cycle of a sample period, and whether the head must
      // move in it, from the cycle before. No sample is written in that
      // cycle, so the age then is the present one less a head step. The
      // head's move decides the memory read, and from registers it reaches
      // every read register in time.
      sample_wrap <= sample_timer == 9'(SAMPLE_CYCLES - 2);
      wrap_move   <= sample_timer == 9'(SAMPLE_CYCLES - 2) &&
                     (head_step ? sample_age == 5'd0 : sample_age == 5'd31);

      // step past samples that count no waiting record, one every third cycle
      head_fresh <= !head_move && !(sample_wrap && sample_age == 5'd0);
      head_step  <= head_fresh && !head_move && sample_age != 5'd0 && !sample_lead[20];
      if (head_move) sample_head <= sample_head + 5'd1;

      timed_out <= snap_waiting != '0 && sample_age > 5'(AGE_SAMPLES);
    end
  end

  // block descriptors, two deep
  logic        desc_status  [2];
  logic [8:0]  desc_records [2];
  logic [31:0] desc_word0   [2];
  logic [31:0] desc_word2   [2];
  logic [31:0] desc_event   [2];
  logic [31:0] desc_value   [2];
  logic [31:0] desc_loss    [2];
  logic        desc_write_index;
  logic        desc_read_index;
  logic [1:0]  desc_count;
  logic        desc_push;
  logic        desc_pop;

  // block being filled
  logic        filling;
  logic [8:0]  fill_records;
  logic [8:0]  to_request;
  logic [8:0]  to_receive;
  logic [31:0] fill_word0;
  logic [31:0] fill_word2;
  logic [31:0] fill_loss;
  logic        fill_corrected;
  logic        fill_fatal;
  logic [9:0]  reserved;
  logic        advance;

  logic [2:0]  cooldown;
  logic        sram_reset_pending;
  logic        reference_reported;
  logic [31:0] pending_loss;
  logic        decide;

  // status descriptor written by a decision
  logic        status_push;
  logic [31:0] status_event;
  logic [31:0] status_value;

  // Checked records. The checker gives out_valid as one copy per consumer
  // group (buffer write, block fill, status counts), so each copy's loads
  // stay together.
  localparam int VALID_BUFFER = 0;
  localparam int VALID_FILL   = 1;
  localparam int VALID_STATUS = 2;

  logic [2:0]  checked_valid;
  logic [63:0] checked_data;
  logic        checked_corrected;
  logic        checked_fatal;

  logic rst_check;
  assign rst_check = rst_copy[RESET_CHECK];

  // Copy the status counters' and the register port's reset from the
  // register side's reset copy, which releases on the same edge as rst. They
  // are placed by the register bus, away from the rest of the framer.
  logic rst_status;

  (* keep *)
  always_ff @(posedge clk or posedge rst_registers) begin
    if (rst_registers) rst_status <= 1'b1;
    else               rst_status <= 1'b0;
  end

  // Register the records where they arrive, since the controller's read
  // stage sits by the SRAM data pins and the checker starts with a wide XOR.
  logic        arrived_valid;
  logic [71:0] arrived_code;

  always_ff @(posedge clk or posedge rst_check) begin
    if (rst_check) arrived_valid <= 1'b0;
    else           arrived_valid <= record_valid;
  end

  always_ff @(posedge clk) arrived_code <= record_code;

  ecc_checker #(.VALID_COPIES(3)) ecc (
    .clk(clk), .rst(rst_check),
    .in_valid(arrived_valid), .in_code(arrived_code),
    .out_valid(checked_valid), .out_data(checked_data),
    .out_corrected(checked_corrected), .out_fatal(checked_fatal)
  );

  // Register the read request, since the controller sits apart from the
  // framer. The counts step on the registered request, so the next request
  // must allow for the one already on its way. With BUFFER_RECORDS at 512,
  // the top bit of the reserved count and a compare to 511 give the limit
  // without a carry chain.
  always_ff @(posedge clk or posedge rst_copy[RESET_FILL]) begin
    if (rst_copy[RESET_FILL]) read_request <= 1'b0;
    else     read_request <= filling && to_request != '0 && !(read_request && to_request == 9'd1) &&
                             !reserved[9] && !(read_request && reserved[8:0] == 9'(BUFFER_RECORDS - 1));
  end

  logic fill_done;
  logic receive_last;
  assign fill_done = filling && checked_valid[VALID_FILL] && receive_last;

  // Loss flags, settled within the cooldown, and the pending loss with the
  // head mark's loss added. The sum is registered in the cycle of the choice,
  // and the pending loss only changes when the framer acts, so the sum is
  // current when the chosen mark is applied.
  logic        loss_pending;
  logic        loss_large;
  logic [32:0] pending_sum;

  always_ff @(posedge clk) begin
    loss_pending <= pending_loss != '0;
    loss_large   <= pending_loss > 32'hFFFF;
    pending_sum  <= {1'b0, pending_loss} + {1'b0, mark_loss_q};
  end

  // choose the next action
  logic        choose_mark;
  logic        choose_block;
  logic        choose_reset_status;
  logic        choose_reference_status;
  logic [7:0]  choose_flags;
  logic        apply_mark;
  logic        make_block;
  logic        reset_status;
  logic        reference_status;
  logic [7:0]  block_flags;
  logic        acting;

  always_comb begin
    choose_mark             = 1'b0;
    choose_block            = 1'b0;
    choose_reset_status     = 1'b0;
    choose_reference_status = 1'b0;
    choose_flags            = '0;
    if (!decide || acting) begin
      choose_block = 1'b0;
    end else if (sram_reset_pending) begin
      choose_reset_status = 1'b1;
    end else if (mark_here) begin
      choose_mark = 1'b1;
    end else if (reference_down && reference_reported) begin
      choose_block = 1'b0;
    end else if (full_block) begin
      choose_block = 1'b1;
      choose_flags[FLAG_BOUNDARY] = cut_at_maximum && mark_change;
    end else if (any_available && mark_cut) begin
      choose_block = 1'b1;
      choose_flags[FLAG_BOUNDARY] = mark_change;
    end else if (any_available && open_cut) begin
      choose_block = 1'b1;
      choose_flags[FLAG_BOUNDARY] = 1'b1;
    end else if (any_available && (timed_out || reference_down)) begin
      choose_block = 1'b1;
      choose_flags[FLAG_TIMEOUT] = timed_out;
    end else if (reference_down && nothing_waiting && !mark_cut) begin
      choose_reference_status = 1'b1;
    end
    choose_flags[FLAG_EPOCH_START] = epoch_start_pending;
    choose_flags[FLAG_LOSS]        = loss_pending;
    choose_flags[FLAG_REF_LOST]    = reference_down;
  end

  // Act one cycle after the choice, so the choice has a cycle of its own.
  assign acting = apply_mark || make_block || reset_status || reference_status;

  // Find in the cycle before whether the framer may decide, which is
  // started && !filling && cooldown == 0 && desc_count != 2 in the next
  // cycle. Only the acting flags then meet the choice unregistered.
  logic [1:0] desc_count_next;

  assign desc_count_next = desc_count + 2'(desc_push) - 2'(desc_pop);

  always_ff @(posedge clk or posedge rst_copy[RESET_CHOICE]) begin
    if (rst_copy[RESET_CHOICE]) decide <= 1'b0;
    else     decide <= !acting && cooldown <= 3'd1 && (!filling || fill_done) && desc_count_next != 2'd2;
  end

  always_ff @(posedge clk or posedge rst_copy[RESET_CHOICE]) begin
    if (rst_copy[RESET_CHOICE]) begin
      apply_mark       <= 1'b0;
      make_block       <= 1'b0;
      reset_status     <= 1'b0;
      reference_status <= 1'b0;
      block_flags      <= '0;
    end else begin
      apply_mark       <= choose_mark;
      make_block       <= choose_block;
      reset_status     <= choose_reset_status;
      reference_status <= choose_reference_status;
      block_flags      <= choose_flags;
    end
  end

  // fill blocks
  always_ff @(posedge clk or posedge rst_copy[RESET_FILL]) begin
    if (rst_copy[RESET_FILL]) begin
      started            <= 1'b0;
      frame_position     <= '0;
      filling            <= 1'b0;
      fill_records       <= '0;
      to_request         <= '0;
      to_receive         <= '0;
      fill_word0         <= '0;
      fill_word2         <= '0;
      fill_loss          <= '0;
      fill_corrected     <= 1'b0;
      fill_fatal         <= 1'b0;
      receive_last       <= 1'b0;
      cooldown           <= 3'(START_CYCLES);
      sram_reset_pending <= 1'b1;
      reference_reported <= 1'b0;
      pending_loss       <= '0;
      mark_pop           <= 1'b0;
      status_push        <= 1'b0;
      status_event       <= '0;
      status_value       <= '0;
    end else begin
      started     <= 1'b1;
      mark_pop    <= apply_mark;
      status_push <= reset_status || reference_status;
      if (!started) frame_position <= write_pointer;
      if (!reference_down) reference_reported <= 1'b0;

      if (acting)              cooldown <= 3'(COOLDOWN);
      else if (cooldown != '0) cooldown <= cooldown - 3'd1;

      if (reset_status) begin
        sram_reset_pending <= 1'b0;
        status_event       <= EVENT_SRAM_RESET;
        status_value       <= discarded;
      end

      if (reference_status) begin
        reference_reported <= 1'b1;
        status_event       <= EVENT_REFERENCE_LOST;
        status_value       <= '0;
      end

      if (apply_mark) pending_loss <= pending_sum[32] ? '1 : pending_sum[31:0];

      if (make_block) begin
        filling        <= 1'b1;
        fill_records   <= next_records;
        to_request     <= next_records;
        to_receive     <= next_records;
        receive_last   <= next_records == 9'd1;
        fill_word0     <= {BLOCK_DATA, epoch, 8'd0, block_flags};
        fill_word2     <= {loss_large ? 16'hFFFF : pending_loss[15:0],
                           6'd0, next_records, 1'b0};
        fill_loss      <= pending_loss;
        fill_corrected <= 1'b0;
        fill_fatal     <= 1'b0;
        pending_loss   <= '0;
        frame_position <= next_position;
      end

      if (read_request) to_request <= to_request - 9'd1;

      if (filling && checked_valid[VALID_FILL]) begin
        to_receive     <= to_receive - 9'd1;
        receive_last   <= to_receive == 9'd2;
        fill_corrected <= fill_corrected || checked_corrected;
        fill_fatal     <= fill_fatal || checked_fatal;
      end

      if (fill_done) filling <= 1'b0;
    end
  end

  // copy the head descriptor
  logic        head_status;
  logic        head_reset;
  logic [8:0]  head_records;
  logic [31:0] head_word0;
  logic [31:0] head_word2;
  logic [31:0] head_event;
  logic [31:0] head_value;
  logic [31:0] head_loss;

  always_ff @(posedge clk) begin
    head_status  <= desc_status[desc_read_index];
    head_records <= desc_records[desc_read_index];
    head_word0   <= desc_word0[desc_read_index];
    head_word2   <= desc_word2[desc_read_index];
    head_event   <= desc_event[desc_read_index];
    head_value   <= desc_value[desc_read_index];
    head_loss    <= desc_loss[desc_read_index];
    head_reset   <= head_status && head_event == EVENT_SRAM_RESET;
  end

  // Account a finished block on the edge where the output FIFO takes its
  // block_end, so an SRAM reset never counts it as both sent and discarded.
  logic        block_finished;
  logic        finished_status;
  logic        finished_reset;
  logic [8:0]  finished_records;
  logic [31:0] finished_loss;
  logic [11:0] finished_epoch;

  // Fold the unreported records into the discard count after a reset. The
  // positions and loss counts stay put through an SRAM domain reset and for
  // at least eight cycles after it, so the sums take one registered step
  // each and have settled when the fold takes them, six cycles after the
  // release.
  logic [4:0]  fold_step;
  logic [20:0] write_seen;
  logic [31:0] loss_seen;
  logic [31:0] unreported_records;
  logic [31:0] unreported_loss;
  logic [32:0] unreported_sum;
  logic [31:0] unreported;
  logic [32:0] discard_sum;

  always_ff @(posedge clk or posedge rst_copy[RESET_FILL]) begin
    if (rst_copy[RESET_FILL]) fold_step <= '0;
    else     fold_step <= {fold_step[3:0], !started};
  end

  // Copy the last fold step once for the discard count and once for the
  // positions and the epoch flag, which enable registers apart from the
  // fill logic.
  logic fold_discard;
  logic fold_position;

  (* keep *)
  always_ff @(posedge clk or posedge rst_copy[RESET_FILL]) begin
    if (rst_copy[RESET_FILL]) fold_discard <= 1'b0;
    else                      fold_discard <= fold_step[4];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_copy[RESET_FILL]) begin
    if (rst_copy[RESET_FILL]) fold_position <= 1'b0;
    else                      fold_position <= fold_step[4];
  end

  // Take the head status block's count off the discard count four cycles
  // ahead, one half of the subtract a cycle, and clamp at zero on the final
  // borrow in a cycle of its own. The head descriptor and the discard count stay fixed for the five
  // words of a status block and the cycles before its first word.
  logic [15:0] discard_low;
  logic        discard_borrow;
  logic [15:0] discarded_high;
  logic [15:0] head_high;
  logic [16:0] discard_high;
  logic [15:0] discard_low_next;
  logic [15:0] discard_high_next;
  logic        discard_clamp;
  logic [31:0] discarded_after_status;

  assign discard_high = {1'b0, discarded_high} - {1'b0, head_high} - 17'(discard_borrow);

  always_ff @(posedge clk) begin
    {discard_borrow, discard_low} <= {1'b0, discarded[15:0]} - {1'b0, head_value[15:0]};
    discarded_high                <= discarded[31:16];
    head_high                     <= head_value[31:16];
    {discard_clamp, discard_high_next} <= discard_high;
    discard_low_next              <= discard_low;
    discarded_after_status        <= discard_clamp ? '0 : {discard_high_next, discard_low_next};
  end

  always_ff @(posedge clk) begin
    write_seen         <= write_pointer;
    loss_seen          <= loss_total;
    unreported_records <= 32'(write_seen - delivered_position);
    unreported_loss    <= loss_seen - loss_reported;
    unreported_sum     <= {1'b0, unreported_records} + {1'b0, unreported_loss};
    unreported         <= unreported_sum[32] ? '1 : unreported_sum[31:0];
    discard_sum        <= {1'b0, discarded} + {1'b0, unreported};
  end

  always_ff @(posedge clk) begin
    if (fold_discard) begin
      discarded <= discard_sum[32] ? '1 : discard_sum[31:0];
    end else if (block_end && finished_reset) begin
      discarded <= discarded_after_status;
    end

    if (fold_position) begin
      delivered_position <= write_pointer;
      loss_reported      <= loss_total;
    end

    // Restore the epoch start flag after a reset. A block that took the flag
    // may have been discarded, so compare with the last block that was kept.
    if (fold_position) begin
      epoch_start_pending <= !delivered_any || delivered_epoch != epoch;
    end else if (apply_mark) begin
      epoch       <= mark_epoch_q;
      epoch_valid <= 1'b1;
      if (mark_change) epoch_start_pending <= 1'b1;
    end else if (make_block) begin
      epoch_start_pending <= 1'b0;
    end

    if (block_end && !finished_status) begin
      delivered_position <= delivered_position + 21'(finished_records);
      loss_reported      <= loss_reported + finished_loss;
      delivered_epoch    <= finished_epoch;
      delivered_any      <= 1'b1;
    end
  end

  // Descriptor queue. The count and the write index step on desc_push, and
  // the entry is written one cycle later from registers, through a registered
  // write enable per slice of 16 bits. The fill registers hold the block's
  // final values in that cycle. The head entry is copied into registers, and
  // the drain waits four cycles on a new head, so it never reads an entry or
  // its copy before they are written.
  localparam int DESC_BITS   = 1 + 9 + 5 * 32;
  localparam int DESC_SLICES = (DESC_BITS + 15) / 16;

  logic                 push_status;
  logic                 push_reference;
  logic [DESC_BITS-1:0] desc_input;
  logic [DESC_BITS-1:0] desc_entry [2];

  assign desc_push = status_push || fill_done;

  always_ff @(posedge clk) begin
    push_status    <= status_push;
    push_reference <= reference_down;
  end

  assign desc_input = push_status
    ? {1'b1, 9'd0, BLOCK_STATUS, epoch, 8'd0, 5'd0, push_reference, 2'd0, 32'd2,
       status_event, status_value, 32'd0}
    : {1'b0, fill_records,
       fill_word0 | (32'(fill_fatal) << FLAG_ECC_FATAL) | (32'(fill_corrected) << FLAG_ECC_FIXED),
       fill_word2, status_event, status_value, fill_loss};

  for (genvar entry = 0; entry < 2; entry++) begin : desc_slot
    for (genvar slice = 0; slice < DESC_SLICES; slice++) begin : desc_slice
      localparam int LOW  = 16 * slice;
      localparam int BITS = DESC_BITS - LOW < 16 ? DESC_BITS - LOW : 16;

      logic write_slice;

      (* keep *)
      always_ff @(posedge clk or posedge rst_copy[RESET_QUEUE]) begin
        if (rst_copy[RESET_QUEUE]) write_slice <= 1'b0;
        else     write_slice <= desc_push && desc_write_index == 1'(entry);
      end

      always_ff @(posedge clk) begin
        if (write_slice) desc_entry[entry][LOW +: BITS] <= desc_input[LOW +: BITS];
      end
    end

    assign {desc_status[entry], desc_records[entry], desc_word0[entry], desc_word2[entry],
            desc_event[entry], desc_value[entry], desc_loss[entry]} = desc_entry[entry];
  end

  always_ff @(posedge clk or posedge rst_copy[RESET_QUEUE]) begin
    if (rst_copy[RESET_QUEUE]) begin
      desc_write_index <= 1'b0;
      desc_read_index  <= 1'b0;
      desc_count       <= '0;
    end else begin
      if (desc_push) desc_write_index <= !desc_write_index;
      if (desc_pop)  desc_read_index  <= !desc_read_index;
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end
  end

  // block buffer
  logic [8:0]  buffer_write_index;
  logic [8:0]  buffer_read_index;
  logic [8:0]  buffer_read_next;
  logic [63:0] buffer_read_data;

  assign buffer_read_next = buffer_read_index + 9'(advance);

  // Read through the memory register and the output register of the block
  // RAM. Without the output register the block RAM's clock to output (about
  // 5 ns) leaves too little of the 6 ns cycle for routing. The index moves
  // on at the high word, one cycle early.
`ifdef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : buffer_ram
    logic [35:0] write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = {4'd0, checked_data[32*half +: 32]};
    assign buffer_read_data[32*half +: 32] = read_word[31:0];

    DP16KD #(
      .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
      .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
      .CLKAMUX("CLKA"), .CLKBMUX("CLKB"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) memory (
      // Write port. In the 36-bit mode the word index sits on ADA13:5 and
      // ADA3:0 are the byte write enables, as yosys maps an inferred memory.
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .RSTA(1'b0), .WEA(1'b1),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(buffer_write_index[8]), .ADA12(buffer_write_index[7]), .ADA11(buffer_write_index[6]),
      .ADA10(buffer_write_index[5]), .ADA9(buffer_write_index[4]), .ADA8(buffer_write_index[3]),
      .ADA7(buffer_write_index[2]), .ADA6(buffer_write_index[1]), .ADA5(buffer_write_index[0]),
      .ADA4(1'b0), .ADA3(checked_valid[VALID_BUFFER]), .ADA2(checked_valid[VALID_BUFFER]),
      .ADA1(checked_valid[VALID_BUFFER]), .ADA0(checked_valid[VALID_BUFFER]),
      .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
      .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
      .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
      .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
      .DIA1(write_word[1]), .DIA0(write_word[0]),
      .DIB17(write_word[35]), .DIB16(write_word[34]), .DIB15(write_word[33]), .DIB14(write_word[32]),
      .DIB13(write_word[31]), .DIB12(write_word[30]), .DIB11(write_word[29]), .DIB10(write_word[28]),
      .DIB9(write_word[27]), .DIB8(write_word[26]), .DIB7(write_word[25]), .DIB6(write_word[24]),
      .DIB5(write_word[23]), .DIB4(write_word[22]), .DIB3(write_word[21]), .DIB2(write_word[20]),
      .DIB1(write_word[19]), .DIB0(write_word[18]),

      // read port, 36 bits on DOA and DOB
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .RSTB(1'b0), .WEB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(buffer_read_next[8]), .ADB12(buffer_read_next[7]), .ADB11(buffer_read_next[6]),
      .ADB10(buffer_read_next[5]), .ADB9(buffer_read_next[4]), .ADB8(buffer_read_next[3]),
      .ADB7(buffer_read_next[2]), .ADB6(buffer_read_next[1]), .ADB5(buffer_read_next[0]),
      .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DOA17(read_word[17]), .DOA16(read_word[16]), .DOA15(read_word[15]), .DOA14(read_word[14]),
      .DOA13(read_word[13]), .DOA12(read_word[12]), .DOA11(read_word[11]), .DOA10(read_word[10]),
      .DOA9(read_word[9]), .DOA8(read_word[8]), .DOA7(read_word[7]), .DOA6(read_word[6]),
      .DOA5(read_word[5]), .DOA4(read_word[4]), .DOA3(read_word[3]), .DOA2(read_word[2]),
      .DOA1(read_word[1]), .DOA0(read_word[0]),
      .DOB17(read_word[35]), .DOB16(read_word[34]), .DOB15(read_word[33]), .DOB14(read_word[32]),
      .DOB13(read_word[31]), .DOB12(read_word[30]), .DOB11(read_word[29]), .DOB10(read_word[28]),
      .DOB9(read_word[27]), .DOB8(read_word[26]), .DOB7(read_word[25]), .DOB6(read_word[24]),
      .DOB5(read_word[23]), .DOB4(read_word[22]), .DOB3(read_word[21]), .DOB2(read_word[20]),
      .DOB1(read_word[19]), .DOB0(read_word[18])
    );
  end
`else
  // model of the two block RAM registers
  (* no_rw_check *) logic [63:0] buffer_memory [BUFFER_RECORDS];
  logic [63:0] buffer_read_raw;

  always_ff @(posedge clk) begin
    if (checked_valid[VALID_BUFFER]) buffer_memory[buffer_write_index] <= checked_data;
    buffer_read_raw  <= buffer_memory[buffer_read_next];
    buffer_read_data <= buffer_read_raw;
  end
`endif

  always_ff @(posedge clk or posedge rst_copy[RESET_BUFFER]) begin
    if (rst_copy[RESET_BUFFER]) begin
      buffer_write_index <= '0;
      buffer_read_index  <= '0;
      reserved           <= '0;
    end else begin
      if (checked_valid[VALID_BUFFER]) buffer_write_index <= buffer_write_index + 9'd1;
      buffer_read_index <= buffer_read_next;
      reserved <= reserved + 10'(read_request) - 10'(advance);
    end
  end

  // drain blocks into the output FIFO
  typedef enum logic [2:0] {
    DRAIN_IDLE, DRAIN_TYPE, DRAIN_SEQUENCE, DRAIN_LENGTH, DRAIN_PAYLOAD
  } drain_state_t;

  drain_state_t drain_state;
  logic [1:0]   quiet;
  logic [10:0]  words_left;
  logic         words_last;
  logic         high_word;
  logic [11:0]  needed;

  logic        space_ok;
  logic [3:0]  head_stable;

  always_ff @(posedge clk or posedge rst_copy[RESET_DRAIN]) begin
    if (rst_copy[RESET_DRAIN]) begin
      needed      <= '0;
      space_ok    <= 1'b0;
      head_stable <= '0;
    end else begin
      needed      <= head_status ? 12'd5 : 12'd3 + {2'd0, head_records, 1'b0};
      space_ok    <= write_space >= needed;
      head_stable <= {head_stable[2:0], desc_count != '0 && !block_end};
    end
  end

  assign desc_pop    = block_end;

  always_ff @(posedge clk or posedge rst_copy[RESET_DRAIN]) begin
    if (rst_copy[RESET_DRAIN]) begin
      drain_state      <= DRAIN_IDLE;
      quiet            <= '0;
      words_left       <= '0;
      words_last       <= 1'b0;
      high_word        <= 1'b1;
      advance          <= 1'b0;
      write_enable     <= 1'b0;
      block_end        <= 1'b0;
      block_finished   <= 1'b0;
      finished_status  <= 1'b0;
      finished_reset   <= 1'b0;
      finished_records <= '0;
      finished_loss    <= '0;
      finished_epoch   <= '0;
    end else begin
      write_enable   <= 1'b0;
      block_end      <= 1'b0;
      advance        <= 1'b0;
      block_finished <= block_end;
      if (write_enable)              quiet <= '0;
      else if (quiet != 2'(QUIET_CYCLES)) quiet <= quiet + 2'd1;

      case (drain_state)
        DRAIN_IDLE: begin
          if (&head_stable && !block_end && quiet == 2'(QUIET_CYCLES) && space_ok)
            drain_state <= DRAIN_TYPE;
        end
        DRAIN_TYPE: begin
          write_enable <= 1'b1;
          drain_state  <= DRAIN_SEQUENCE;
        end
        DRAIN_SEQUENCE: begin
          write_enable <= 1'b1;
          drain_state  <= DRAIN_LENGTH;
        end
        DRAIN_LENGTH: begin
          write_enable <= 1'b1;
          words_left   <= needed[10:0] - 11'd3;
          words_last   <= needed[10:0] == 11'd4;
          high_word    <= 1'b1;
          advance      <= !head_status;
          drain_state  <= DRAIN_PAYLOAD;
        end
        DRAIN_PAYLOAD: begin
          write_enable <= 1'b1;
          high_word  <= !high_word;
          words_left <= words_left - 11'd1;
          words_last <= words_left == 11'd2;
          advance    <= !head_status && !high_word && !words_last;
          if (words_last) begin
            block_end        <= 1'b1;
            finished_status  <= head_status;
            finished_reset   <= head_reset;
            finished_records <= head_records;
            finished_loss    <= head_loss;
            finished_epoch   <= head_word0[27:16];
            drain_state      <= DRAIN_IDLE;
          end
        end
        default: drain_state <= DRAIN_IDLE;
      endcase
    end
  end

  // Select the descriptor word apart from the buffer word, so the block
  // RAM's output meets two LUTs before the register.
  logic        take_buffer;
  logic [31:0] buffer_word;
  logic [31:0] descriptor_word;

  assign take_buffer = drain_state == DRAIN_PAYLOAD && !head_status;
  assign buffer_word = high_word ? buffer_read_data[63:32] : buffer_read_data[31:0];

  always_comb begin
    case (drain_state)
      DRAIN_TYPE:     descriptor_word = head_word0;
      DRAIN_SEQUENCE: descriptor_word = '0;
      DRAIN_LENGTH:   descriptor_word = head_word2;
      DRAIN_PAYLOAD:  descriptor_word = high_word ? head_event : head_value;
      default:        descriptor_word = write_data;
    endcase
  end

  // Keep the output word out of reset. The output FIFO samples it without
  // reset, so an asynchronous reset near a clock edge must never change it.
  always_ff @(posedge clk) write_data <= take_buffer ? buffer_word : descriptor_word;

  // register port
  logic [32:0] corrected_count;
  logic [32:0] fatal_count;
  logic [32:0] data_blocks;
  logic [32:0] status_blocks;
  logic [3:0]  read_strobe;
  logic [3:0]  count_source;
  logic [3:0]  count_transit;

  // Pass the counted events through two registers. The counters sit by the
  // register port, and the checker and the drain can lie across the die.
  always_ff @(posedge clk or posedge rst_check) begin
    if (rst_check) count_source <= '0;
    else           count_source <= {block_finished && finished_status, block_finished && !finished_status,
                                    checked_valid[VALID_STATUS] && checked_fatal,
                                    checked_valid[VALID_STATUS] && checked_corrected};
  end

  always_ff @(posedge clk or posedge rst_status) begin
    if (rst_status) count_transit <= '0;
    else            count_transit <= count_source;
  end

  always_ff @(posedge clk or posedge rst_status) begin
    if (rst_status) begin
      corrected_count <= '0;
      fatal_count     <= '0;
      data_blocks     <= '0;
      status_blocks   <= '0;
    end else begin
      corrected_count <= flagged_count(corrected_count, count_transit[0], read_strobe[0]);
      fatal_count     <= flagged_count(fatal_count, count_transit[1], read_strobe[1]);
      data_blocks     <= flagged_count(data_blocks, count_transit[2], read_strobe[2]);
      status_blocks   <= flagged_count(status_blocks, count_transit[3], read_strobe[3]);
    end
  end

  status_port #(.COUNT(4), .LATE_STROBES(1'b1)) port (
    .clk, .rst(rst_status), .reg_request, .reg_write, .reg_address,
    .values({flagged_value(status_blocks), flagged_value(data_blocks),
             flagged_value(fatal_count), flagged_value(corrected_count)}),
    .read_strobe, .reg_done, .reg_read_data, .reg_address_error
  );

  logic unused;
  assign unused = ^{reg_write_data, sample_lead[19:0]};

`ifndef SYNTHESIS
  // Simulation checks of the fold, loss and discard pipelines
  logic        fold_window;
  logic [31:0] pending_before;
  logic        acted_before;
  logic [63:0] status_inputs;
  logic [63:0] status_before;
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  status_steady = '0;
  /* verilator lint_on PROCASSINIT */

  assign fold_window   = fold_step != '0 || fold_position;
  assign status_inputs = {discarded, head_value};

  always @(posedge clk) begin
    pending_before <= pending_loss;
    acted_before   <= apply_mark || make_block;
    status_before  <= status_inputs;
    if (status_inputs != status_before) status_steady <= '0;
    else if (status_steady != 2'd3)     status_steady <= status_steady + 2'd1;
  end

  // Stop when a fold input moves in the fold. write_seen and loss_seen are a
  // cycle behind their ports, so comparing them in every cycle from the
  // first fold step to the fold covers the seven cycles that the sums span.
  always @(posedge clk) begin
    if (fold_window && (write_pointer != write_seen || loss_total != loss_seen || block_end))
      $fatal(1, "framer: write_pointer, loss_total or block_end moved within eight cycles of an SRAM reset, the fold sums need them steady");
  end

  // Stop when the registered last-word flag differs from the count it
  // stands for. The block end and the finished fields are decided from the
  // flag, because the 11-bit compare put four LUT levels before their enables.
  always @(posedge clk) begin
    if (words_last != (words_left == 11'd1))
      $fatal(1, "framer: words_last %0b with %0d words left", words_last, words_left);
  end

  // stop on a pending loss change outside an action
  always @(posedge clk) begin
    if (started && pending_loss != pending_before && !acted_before)
      $fatal(1, "framer: pending_loss changed without apply_mark or make_block, pending_sum and the loss flags need it steady");
  end

  // Stop when the discard subtract ends on moved inputs. The result at a
  // status block end comes from the values of four cycles before.
  always @(posedge clk) begin
    if (block_end && finished_reset && (status_inputs != status_before || status_steady < 2'd2))
      $fatal(1, "framer: discarded or head_value moved within three cycles of an SRAM reset status block end, discarded_after_status needs them steady");
  end
`endif

endmodule
