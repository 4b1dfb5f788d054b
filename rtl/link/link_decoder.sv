// Link decoder and timestamp extender

module link_decoder
  import abiuret_pkg::*;
#(
  parameter int MARKER_LEVEL  = 16,  // markers are written below this FIFO level, a power of two
  parameter int SILENCE_TICKS = 5,
  parameter int STALL_TICKS   = 9,
  parameter int ERROR_LIMIT   = 8
) (
  input  logic        clk,
  input  logic        rst,

  // receiver
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        link_ready,
  output logic        retrain_request,

  // time base copy and epochs of this side
  input  logic [47:0] time_base,
  input  logic        tick_microsecond,
  input  logic        tick_interval,
  input  logic        epoch_valid,
  input  logic [47:0] epoch_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] epoch_number,       // bits 7:0 are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        epoch_event,
  input  logic        epoch_silent,

  // link FIFO write side
  output logic        write_enable,
  output logic [35:0] write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] write_level,        // bits below the marker level are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        write_full,
  input  logic        write_in_reset,

  // channel filter
  input  logic [15:0] channel_mask,
  input  logic [6:0]  energy_threshold,
  output logic        filter_event,

  // status and counter events
  output logic        link_up,
  output logic        link_ack_pending,
  output logic [7:0]  link_epoch,
  output logic [7:0]  count_event
);

  localparam int EVENT_HIT       = 0;
  localparam int EVENT_MARKER    = 1;
  localparam int EVENT_COMPACTED = 2;
  localparam int EVENT_WINDOW    = 3;
  localparam int EVENT_ILLEGAL   = 4;
  localparam int EVENT_CONTROL   = 5;
  localparam int EVENT_DOWN      = 6;
  localparam int EVENT_OVERFLOW  = 7;

  localparam logic [1:0] ITEM_EMPTY = 2'd0;
  localparam logic [1:0] ITEM_WRITE = 2'd1;
  localparam logic [1:0] ITEM_HELD  = 2'd2;

  // capture the word
  logic        valid0, valid1, valid2, valid3;
  logic        word_busy;
  logic [31:0] word0;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      word0  <= '0;
    end else begin
      valid0 <= word_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      if (word_valid) word0 <= word;
    end
  end

  assign word_busy = valid0 || valid1 || valid2 || valid3;

  logic hit0;
  assign hit0 = word0[31];

  // Hold the local time while the word is in its first four stages, so that
  // both passes through the extension chain see the same value.
  logic [47:0] epoch_link;
  logic [47:0] local_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             local_time <= '0;
    else if (!word_busy) local_time <= time_base - epoch_link;
  end

  // Subtract the word from local time. The first pass gives the distance back
  // from local time (a hit keeps bits 19:0 and a marker bits 29:0, the rest fills
  // with ones). The second pass fills with zeros when the word lies ahead of
  // local time, which adds one at the fill boundary and gives the upper bits.
  logic        ahead;
  logic [19:0] span_low;
  logic [9:0]  span_middle;
  logic [47:0] word_span;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_span  = {{18{ahead}}, span_middle, span_low};
  assign difference = {1'b0, local_time, 1'b0} - {1'b0, word_span, 1'b1};

  // End the chain in flip-flops that take its sum outputs directly, with no
  // enable, so that the packer places them in the chain's own slices. Routes
  // from the chain to the window flags and the item time took up to 4.8 ns.
  // The first pass shows here in the word's second to fourth cycles, the
  // second pass from the fifth.
  logic [49:11] difference_late;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) difference_late <= '0;
    else     difference_late <= difference[49:11];
  end

  // Test the window on the first pass, the distance less one being below 2^17
  // or 2^k - 2^10 or more. Each half of the distance (bits 19:10 and 29:20)
  // is reduced in groups of up to four bits, and the window decision combines
  // the group flags a cycle later.
  logic [2:0] low_ones_part, high_ones_part, high_zero_part;
  logic       low_ones, high_ones, low_zero, high_zero;
  logic       borrow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      low_ones_part  <= '0;
      high_ones_part <= '0;
      low_zero       <= 1'b0;
      high_zero_part <= '0;
      borrow         <= 1'b0;
    end else if (valid1) begin
      low_ones_part  <= {&difference_late[20:19], &difference_late[18:15], &difference_late[14:11]};
      high_ones_part <= {&difference_late[30:29], &difference_late[28:25], &difference_late[24:21]};
      low_zero       <= difference_late[20:18] == '0;
      high_zero_part <= {difference_late[30:29] == '0, difference_late[28:25] == '0, difference_late[24:21] == '0};
      borrow         <= difference_late[49];
    end
  end

  assign low_ones  = &low_ones_part;
  assign high_ones = &high_ones_part;
  assign high_zero = &high_zero_part;

  logic word_ahead;
  logic word_behind;
  logic young;
  logic behind_valid;
  logic accept;

  always_comb begin
    word_ahead  = low_ones && (hit0 || high_ones);
    word_behind = low_zero && (hit0 || high_zero);

    // A word behind local time that borrows through bit 47 lies before the epoch
    // start, which can happen in the first 2^17 units of the link's epoch.
    behind_valid = word_behind && !(borrow && young);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)             ahead <= 1'b0;
    else if (word_valid) ahead <= 1'b0;
    else if (valid2)     ahead <= word_ahead;
  end

  // register the window result
  always_ff @(posedge clk or posedge rst) begin
    if (rst)         accept <= 1'b0;
    else if (valid2) accept <= word_ahead || behind_valid;
  end

  // Give the extension chain registers of its own for bits 29:0 of the span,
  // placed next to the chain, because word0 also feeds every word compare
  // and its routes to the chain took up to 6 ns. Bits 29:20 always equal
  // hit0 ? {10{ahead}} : word0[29:20], so no multiplexer sits in front of
  // the chain either. Bits 19:0 copy word0 exactly, so both always blocks
  // carry keep, because yosys merges equal flip-flops otherwise.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst)             span_low <= '0;
    else if (word_valid) span_low <= word[19:0];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                 span_middle <= '0;
    else if (word_valid)     span_middle <= word[31] ? 10'd0 : word[29:20];
    else if (valid2 && hit0) span_middle <= {10{word_ahead}};
  end

  // compare with the latest time over 20 bits, which covers every offset between
  // two advancing words of an up link
  logic [19:0] last_time;
  logic        last_time_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] lead;
  /* verilator lint_on UNUSEDSIGNAL */
  assign lead = last_time - word0[19:0];

  // Compare the word a cycle ahead of the classification, with the constants
  // whole and with the last word in halves. The word and the last word both
  // hold for at least eight cycles, so the classification in the next cycles
  // sees the compares of its own word.
  logic        last_valid;
  logic [31:0] last_word;
  logic        word_zero, word_ones, word_idle, word_train, word_ack;
  logic [1:0]  half_same;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_zero  <= 1'b0;
      word_ones  <= 1'b0;
      word_idle  <= 1'b0;
      word_train <= 1'b0;
      word_ack   <= 1'b0;
      half_same  <= '0;
    end else begin
      word_zero  <= word0 == 32'h0000_0000;
      word_ones  <= word0 == 32'hFFFF_FFFF;
      word_idle  <= word0 == WORD_IDLE;
      word_train <= word0 == WORD_TRAIN;
      word_ack   <= word0 == WORD_SYNC_ACK;
      for (int h = 0; h < 2; h++) half_same[h] <= word0[h*16 +: 16] == last_word[h*16 +: 16];
    end
  end

  // Classify the word on the word alone in its second cycle and keep the
  // classes in registers, so that the deciding flags combine them with the
  // window result through one LUT. The deciding flags carry valid3, so they
  // hold only in the word's fifth cycle.
  logic timed, stuck, identical, idle, train, ack, fault, illegal, marker, clean;
  logic illegal_class, clean_class, fault_class, break_class;
  logic advance2, ack2, stuck2;
  logic item_taken2, error2, break2, marker_in2, marker_out2;
  logic error_limit2, ack_limit2;
  logic item_taken_copy, marker_in_copy;

  always_comb begin
    timed     = word0[31:30] != 2'b00;
    marker    = word0[31:30] == 2'b01;
    stuck     = word_zero || word_ones;
    identical = last_valid && &half_same;
    idle      = word_idle;
    train     = word_train;
    ack       = word_ack;

    // Leave out the compares that the others rule out. The control codes and
    // zero have bits 31:30 clear and differ from each other, so a training
    // word needs no test of its own to be a fault, and a timed word is never
    // zero.
    fault     = !timed && !word_zero && !idle && !ack;
    illegal   = fault && !train;
    clean     = timed && !word_ones && !identical;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      illegal_class <= 1'b0;
      clean_class   <= 1'b0;
      fault_class   <= 1'b0;
      break_class   <= 1'b0;
    end else if (valid1) begin
      illegal_class <= illegal;
      clean_class   <= clean;
      fault_class   <= fault;
      break_class   <= stuck || (timed && identical);
    end
  end

  // Judge a hit by the filter in the word's second cycle, from the settings
  // at the ports in that cycle. The deciding flags only see the result
  // through kept_hit, which holds until the next word.
  logic kept_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         kept_hit <= 1'b0;
    else if (valid0) kept_hit <= hit0 && !(channel_mask[word0[30:27]] || word0[26:20] < energy_threshold);
  end

  // Fold the error limit into the deciding flags a cycle early. No decision
  // falls in the cycle before one, so errors_last can only be cleared there,
  // by tick_interval or a down link.
  logic errors_last;
  logic up;
  logic error_limit_next;

  assign error_limit_next = errors_last && up && !tick_interval;

  // Keep a copy of the two taking flags for the item registers' clock enables
  // (see take_copy below), with keep on this block, because yosys merges
  // equal flip-flops otherwise.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      advance2     <= 1'b0;
      ack2         <= 1'b0;
      stuck2       <= 1'b0;
      item_taken2  <= 1'b0;
      error2       <= 1'b0;
      break2       <= 1'b0;
      marker_in2   <= 1'b0;
      marker_out2  <= 1'b0;
      error_limit2 <= 1'b0;
      ack_limit2   <= 1'b0;
      item_taken_copy <= 1'b0;
      marker_in_copy  <= 1'b0;
    end else begin
      advance2     <= lead[19] || !last_time_valid;
      ack2         <= valid3 && ack;
      stuck2       <= valid3 && stuck;
      item_taken2  <= valid3 && clean_class && accept;
      error2       <= valid3 && ((clean_class && !accept) || fault_class);
      break2       <= valid3 && break_class;
      marker_in2   <= valid3 && marker && accept;
      marker_out2  <= valid3 && marker && !accept;
      error_limit2 <= valid3 && ((clean_class && !accept) || fault_class) && error_limit_next;
      ack_limit2   <= valid3 && ack && error_limit_next;
      item_taken_copy <= valid3 && clean_class && accept;
      marker_in_copy  <= valid3 && marker && accept;
    end
  end

  // link state
  logic       down;
  logic       down_late;
  logic       down_late_write;
  logic       down_late_control;
  logic       took_late;
  logic       held_late;
  logic [7:0] epoch_before;
  logic       up_follows;
  logic       control_owed;
  logic       ack_pending;
  logic [7:0] epoch_link_number;
  logic [2:0] epoch_recent;
  logic       epoch_settling;
  logic       settling_next;
  logic [2:0] silence;
  logic [3:0] stall;
  logic [2:0] errors;
  logic       silence_over, stall_over;
  logic       advanced;
  logic       local_current;

  // Take link_ready and epoch_valid through local registers, so that the
  // decoder sees both one cycle late, and fold them with the settling count
  // into the flags of the up and down decisions. valid_follow copies
  // valid_seen for the clock enables of the link's epoch, and the copy of
  // may_rise is explained at take_copy. The block carries keep, because
  // yosys merges equal flip-flops otherwise.
  logic valid_seen;
  logic valid_follow;
  logic ready_valid;
  logic ready_settled;
  logic may_rise;
  logic may_rise_copy;

  assign settling_next = epoch_event || !valid_seen || (epoch_settling && epoch_recent != 3'd1);

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_seen    <= 1'b0;
      valid_follow  <= 1'b0;
      ready_valid   <= 1'b0;
      ready_settled <= 1'b0;
      may_rise      <= 1'b0;
      may_rise_copy <= 1'b0;
    end else begin
      valid_seen    <= epoch_valid;
      valid_follow  <= epoch_valid;
      ready_valid   <= link_ready && epoch_valid;
      ready_settled <= link_ready && !settling_next;
      may_rise      <= link_ready && epoch_valid && !settling_next;
      may_rise_copy <= link_ready && epoch_valid && !settling_next;
    end
  end

  // Test the level on its high bits, which needs no carry chain because the
  // marker level is a power of two.
  logic level_low;
  assign level_low = write_level[11:$clog2(MARKER_LEVEL)] == '0;

  // FIFO write queue
  logic        control_valid;
  logic        control_up;
  logic        control_epoch_entry;
  logic [7:0]  control_epoch;
  logic        item_first;
  logic [1:0]  item_state;
  logic        item_write;
  logic        item_held;
  logic        item_hit;
  logic [47:0] item_time;
  logic [10:0] item_payload;
  logic        high_valid;
  logic [2:0]  high_value;
  logic [1:0]  high_age;
  logic        age_bit;
  logic        fifo_was_reset;

  // Test each item state on its own bit, because the encoding is one-hot and
  // never holds 2'b11.
  assign item_write = item_state[0];
  assign item_held  = item_state[1];

  // pick the next entry
  logic write_control;
  logic write_high;
  logic write_item;
  logic item_leaving;

  // The cycle after the link goes down writes no control entry, and no marker
  // that was held at the failure. An owed link-up is still written, because it
  // was due before the failure. An item never passes the control entry ahead
  // of it, even in that cycle.
  logic item_ready;
  logic item_behind;
  logic high_differs;
  logic control_done;
  logic take_copy;

  always_comb begin
    write_control = control_valid && !item_first && (!down_late_write || control_owed);
    item_behind   = control_valid && !item_first;
    item_ready    = item_write && !(down_late_write && (item_behind || held_late));
    write_high    = !write_control && item_ready && high_differs;
    write_item    = !write_control && item_ready && !write_high;
    write_enable  = write_control || write_high || write_item;
    item_leaving  = write_item || (write_high && write_full);
  end

  // Keep high_differs in a register of its own, found from the next time
  // high and item time, because its compare sat in front of the entry
  // select and the write decisions.
  logic [2:0] time_candidate;
  logic       high_written;
  logic       age_forget;
  logic       high_forget;
  logic       differs_next;

  always_comb begin
    time_candidate = hit0 ? difference_late[27:25] : word0[26:24];
    high_written   = write_high && !write_full;
    age_forget     = age_bit != local_time[24] && high_age == 2'd2;
    high_forget    = control_done || age_forget;

    if (write_in_reset || (high_forget && !high_written)) differs_next = 1'b1;
    else if (high_written)                                differs_next = take_copy && time_candidate != item_time[26:24];
    else if (take_copy)                                   differs_next = !high_valid || time_candidate != high_value;
    else                                                  differs_next = high_differs;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) high_differs <= 1'b1;
    else     high_differs <= differs_next;
  end

  // Select the entry on item_behind and high_differs alone, because
  // write_data is only read with write_enable, and a waiting control entry
  // that may not be written blocks the item too. The short select keeps
  // write_control and item_ready off the FIFO's data path.
  always_comb begin
    if (item_behind)       write_data = entry_control({1'b0, control_epoch_entry, control_up}, control_epoch);
    else if (high_differs) write_data = entry_time_high(item_time[47:24]);
    else if (item_hit)     write_data = {1'b1, item_payload, item_time[23:0]};
    else                   write_data = entry_marker(item_time[23:0]);
  end

  // decide on the word and the link state
  (* keep *) logic take_up;
  logic take_item;
  logic take_ack;
  logic word_error;
  logic down_retrain;
  (* keep *) logic word_fault;
  (* keep *) logic quiet_fault;
  (* keep *) logic event_fault;
  logic up_next;
  logic ack_next;
  logic control_pending;
  logic repeat_up;
  logic new_control;
  logic entry_replaced;

  always_comb begin
    take_up     = marker_in2 && !up && !epoch_event && may_rise;
    take_item   = item_taken2 && up;
    take_ack    = ack2 && up && ack_pending;
    word_error  = up && (error2 || (ack2 && !ack_pending));

    // group the reasons to go down
    word_fault   = break2 || error_limit2 || (ack_limit2 && !ack_pending);
    quiet_fault  = (!item_taken2 && silence_over) || (stall_over && !advanced);
    event_fault  = (epoch_event && (epoch_silent || ack_pending)) || !ready_valid;
    down_retrain = up && (word_fault || quiet_fault || (epoch_event && (epoch_silent || ack_pending)));
    down         = up && (word_fault || quiet_fault || event_fault);

    // Write the next link state flat on the groups, split by up, because the
    // chain through take_item, down and the overrides took five LUT levels.
    up_next = (up && !(word_fault || quiet_fault || event_fault)) || take_up;
    if (up)
      ack_next = !(word_fault || quiet_fault || event_fault) && valid_seen && (epoch_event || (ack_pending && !ack2));
    else if (epoch_event)
      ack_next = ready_valid && !ack_pending && !epoch_silent;
    else
      ack_next = ready_valid && ack_pending && !(ack2 && ready_settled);

    // A link-up follows a written link-down entry when the link is up again, and
    // an up link announces itself once the FIFO leaves reset.
    control_done    = write_control && !write_full;
    control_pending = control_valid && !control_done;
    repeat_up       = control_done && !control_up && !control_epoch_entry && up;
    new_control     = down_late_control || take_ack || take_up || repeat_up || (up_follows && control_valid);

    // a link-down that replaces a waiting link-up or epoch entry
    entry_replaced  = down_late && control_pending && (control_up || control_epoch_entry) && !item_first;
  end

  // Decide the take a second time from copies of its flags and of the link
  // state, for the clock enables of the item registers and the last time, so
  // that the decision net of the link state drives few loads. The copies
  // share this block with up and carry keep, because yosys merges equal
  // flip-flops otherwise.
  logic up_copy;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      up      <= 1'b0;
      up_copy <= 1'b0;
    end else begin
      up      <= up_next;
      up_copy <= up_next;
    end
  end

  assign take_copy = (marker_in_copy && !up_copy && !epoch_event && may_rise_copy)
                     || (item_taken_copy && up_copy);

  // Find the order of the item and the waiting control entry in one
  // expression, with the item leaving and the FIFO reset applied last, so
  // that its decisions stay side by side rather than in a chain of
  // overrides. A down entry in the cycle after the failure decides first,
  // then an acknowledge, then a take, and otherwise the flag holds.
  logic first_kept;

  always_comb begin
    if (down_late && !take_up) first_kept = !entry_replaced && (took_late || (!held_late && item_write));
    else if (take_ack)         first_kept = item_write;
    else                       first_kept = item_first && !take_up && !take_item;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) item_first <= 1'b0;
    else     item_first <= !write_in_reset && !item_leaving && first_kept;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_pending       <= 1'b0;
      epoch_link        <= '0;
      epoch_link_number <= '0;
      young             <= 1'b1;
      local_current     <= 1'b0;
      epoch_recent      <= '0;
      epoch_settling    <= 1'b0;
      silence           <= '0;
      stall             <= '0;
      errors            <= '0;
      silence_over      <= 1'b0;
      stall_over        <= 1'b0;
      errors_last       <= 1'b0;
      last_time         <= '0;
      last_time_valid   <= 1'b0;
      advanced          <= 1'b0;
      retrain_request   <= 1'b0;
      count_event       <= '0;
      filter_event      <= 1'b0;
      item_state        <= ITEM_EMPTY;
      item_hit          <= 1'b0;
      item_time         <= '0;
      item_payload      <= '0;
      high_valid        <= 1'b0;
      high_value        <= '0;
      high_age          <= '0;
      age_bit           <= 1'b0;
      fifo_was_reset    <= 1'b1;
      took_late         <= 1'b0;
      held_late         <= 1'b0;
      epoch_before      <= '0;
      up_follows        <= 1'b0;
      control_owed      <= 1'b0;
      control_valid       <= 1'b0;
      control_up          <= 1'b0;
      control_epoch_entry <= 1'b0;
      control_epoch       <= '0;
    end else begin
      retrain_request <= 1'b0;
      count_event     <= '0;

      // Follow the newest epoch while down and not waiting for an acknowledge.
      // The settling count covers the five cycles from a word's local time to
      // its decision, so that no marker decided in it was placed in the
      // previous epoch.
      if (epoch_event || !valid_seen) begin
        epoch_recent   <= 3'd6;
        epoch_settling <= 1'b1;
      end else if (epoch_settling) begin
        epoch_recent   <= epoch_recent - 1'b1;
        epoch_settling <= epoch_recent != 3'd1;
      end

      // Clear young only from a local time of the link's own epoch, because the
      // register still shows the previous epoch for a few cycles after a load.
      if (!word_busy) local_current <= 1'b1;
      if (!up && !ack_pending && valid_follow) begin
        epoch_link        <= epoch_start;
        epoch_link_number <= epoch_number[7:0];
        young             <= 1'b1;
        local_current     <= 1'b0;
      end else if (local_current && local_time[17]) begin
        young <= 1'b0;
      end

      // count ticks, keeping the limits in flags of their own
      if (tick_microsecond && !silence_over) begin
        silence      <= silence + 1'b1;
        silence_over <= silence == 3'(SILENCE_TICKS - 1);
      end
      if (tick_microsecond && !stall_over) begin
        stall      <= stall + 1'b1;
        stall_over <= stall == 4'(STALL_TICKS - 1);
      end
      if (tick_interval) begin
        errors      <= '0;
        errors_last <= 1'b0;
      end

      // retire written entries
      if (control_done) high_valid <= 1'b0;

      // Forget the last time high at the third change of local time bit 24. The
      // local time has then moved on by more than 2^25 units, so every later item
      // has other upper bits, and until then three bits tell them apart.
      age_bit <= local_time[24];
      if (age_bit != local_time[24]) begin
        high_age <= high_age + 1'b1;
        if (age_forget) high_valid <= 1'b0;
      end
      if (high_written) begin
        high_valid <= 1'b1;
        high_value <= item_time[26:24];
        high_age   <= '0;
      end
      if (item_leaving) begin
        item_state <= ITEM_EMPTY;
        if (write_full)    count_event[EVENT_OVERFLOW] <= 1'b1;
        else if (item_hit) count_event[EVENT_HIT]      <= 1'b1;
        else               count_event[EVENT_MARKER]   <= 1'b1;
      end
      if (item_held && !control_valid && level_low) begin
        item_state <= ITEM_WRITE;
      end

      // Take hits and markers. A marker keeps its own bits 29:20, because the chain
      // gives only its bits 47:30. A hit that the filter drops goes on as a
      // marker with its extended time, so that the merge can still advance.
      if (take_copy) begin
        item_hit     <= kept_hit;
        item_time    <= {difference_late[48:31], hit0 ? difference_late[30:21] : word0[29:20], word0[19:0]};
        item_payload <= word0[30:20];
      end
      if (take_up || take_item) begin
        item_state   <= (kept_hit || take_up || level_low) ? ITEM_WRITE : ITEM_HELD;
        if (item_held) count_event[EVENT_COMPACTED] <= 1'b1;
        if (item_write && !item_leaving) count_event[EVENT_OVERFLOW] <= 1'b1;
      end

      // count a hit taken and dropped
      filter_event <= item_taken_copy && up_copy && hit0 && !kept_hit;

      // Restart the silence timer at every hit or marker. Hold it and the error
      // count at zero while the link is down, which equals clearing them at the
      // marker that brings the link up.
      if (take_item || !up) begin
        silence      <= '0;
        silence_over <= 1'b0;
      end
      if (!up) begin
        errors      <= '0;
        errors_last <= 1'b0;
      end

      // restart the stall timer a cycle after the time moved on
      advanced <= take_item && advance2 || take_up;
      if (take_copy && (advance2 || !up_copy)) last_time <= word0[19:0];
      if (take_item && advance2 || take_up) last_time_valid <= 1'b1;
      if (advanced) begin
        stall      <= '0;
        stall_over <= 1'b0;
      end

      // switch epoch at the acknowledge
      ack_pending <= ack_next;
      if (take_ack) begin
        stall             <= '0;
        stall_over        <= 1'b0;
        last_time_valid   <= 1'b0;
        epoch_link        <= epoch_start;
        epoch_link_number <= epoch_number[7:0];
        young             <= 1'b1;
        local_current     <= 1'b0;
        if (item_held) begin
          item_state <= ITEM_EMPTY;
          count_event[EVENT_COMPACTED] <= 1'b1;
        end
      end

      // count errors
      if (word_error) begin
        if (!errors_last) begin
          errors      <= errors + 1'b1;
          errors_last <= errors == 3'(ERROR_LIMIT - 2);
        end
        if (clean_class)                   count_event[EVENT_WINDOW]  <= 1'b1;
        else if (illegal_class)            count_event[EVENT_ILLEGAL] <= 1'b1;
        else                               count_event[EVENT_CONTROL] <= 1'b1;
      end
      if (up && stuck2) count_event[EVENT_ILLEGAL] <= 1'b1;
      if (marker_out2 && !up && !epoch_event && may_rise) begin
        count_event[EVENT_WINDOW] <= 1'b1;
      end

      // Request a retrain at a SYNC while the last acknowledge is still owed
      if (epoch_event && !up && ack_pending) retrain_request <= 1'b1;

      // take the link down
      if (down) begin
        retrain_request <= down_retrain;
        count_event[EVENT_DOWN] <= 1'b1;
      end

      // remember the state at the failure for the down entry
      up_follows   <= down_late_control && take_up;
      took_late    <= take_item;
      held_late    <= item_held && !take_item;
      epoch_before <= epoch_link_number;

      // A link that comes up again in this cycle keeps its marker first, and its
      // link-up entry follows the down entry. The hit or marker behind a link-up
      // or epoch entry that the down entry replaces is dropped, because it
      // belongs to an up period or epoch that the FIFO never sees.
      if (down_late && !take_up) begin
        if (entry_replaced) begin
          item_state <= ITEM_EMPTY;
          if (item_held)       count_event[EVENT_COMPACTED] <= 1'b1;
          else if (item_write) count_event[EVENT_OVERFLOW]  <= 1'b1;
        end else if (took_late) begin
          if (item_held) item_state <= ITEM_WRITE;
        end else if (held_late) begin
          item_state <= ITEM_EMPTY;
          count_event[EVENT_COMPACTED] <= 1'b1;
        end
      end

      // Queue a control entry. A link that came up in the cycle after it went
      // down writes its down entry first and owes the link-up entry behind it.
      if (write_in_reset) begin
        control_valid <= 1'b0;
        control_owed  <= 1'b0;
      end else if (fifo_was_reset && up) begin
        control_valid       <= 1'b1;
        control_up          <= 1'b1;
        control_epoch_entry <= 1'b0;
        control_epoch       <= epoch_link_number;
        control_owed        <= 1'b0;
      end else if (new_control) begin
        control_valid       <= 1'b1;
        control_up          <= !down_late_control && !take_ack;
        control_epoch_entry <= !down_late_control && take_ack && !control_pending;
        control_epoch       <= down_late_control ? epoch_before : take_ack ? epoch_number[7:0] : epoch_link_number;
        control_owed        <= !down_late_control && up_follows;
      end else if (control_done) begin
        control_valid <= 1'b0;
        control_owed  <= 1'b0;
      end

      // restart the queue after a FIFO reset
      fifo_was_reset <= write_in_reset;
      if (write_in_reset) begin
        high_valid <= 1'b0;
        if (item_held) item_state <= ITEM_EMPTY;
      end
    end
  end

  // Queue the down entry a cycle later, behind every word taken up to the
  // failure, so that the wide queue registers do not wait for the decision.
  // The queue, the write select and the control entry each get their own
  // copy, and keep stops yosys from merging the equal registers.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      down_late         <= 1'b0;
      down_late_write   <= 1'b0;
      down_late_control <= 1'b0;
    end else begin
      down_late         <= down && !write_in_reset;
      down_late_write   <= down && !write_in_reset;
      down_late_control <= down && !write_in_reset;
    end
  end

  // keep the last hit or marker word for the identical test
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_word  <= '0;
    end else if (down_late) begin
      last_valid <= 1'b0;
    end else if (valid1 && timed) begin
      last_valid <= 1'b1;
      last_word  <= word0;
    end
  end

  // Drive the status outputs from registers of their own, one cycle after the
  // state, because the counters that read them sit apart and their loads
  // pulled up and ack_pending away from the decisions.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_up          <= 1'b0;
      link_ack_pending <= 1'b0;
      link_epoch       <= '0;
    end else begin
      link_up          <= up;
      link_ack_pending <= ack_pending;
      link_epoch       <= epoch_link_number;
    end
  end

`ifndef SYNTHESIS
  // Stop on a word that arrives while the one before is still classified,
  // because the compares and the extension read word0 over five cycles
  always @(posedge clk) begin
    if (!rst && word_valid && word_busy)
      $fatal(1, "link_decoder: word_valid within four cycles of the previous word");
  end

  // stop when the copied take decision leaves the one it copies
  always @(posedge clk) begin
    if (!rst && take_copy != (take_up || take_item))
      $fatal(1, "link_decoder: the copied take decision differs");
  end

  // stop when a limit flag folded in a cycle early leaves the limit it stands for
  always @(posedge clk) begin
    if (!rst && (error_limit2 != (error2 && errors_last) || ack_limit2 != (ack2 && errors_last)))
      $fatal(1, "link_decoder: an early limit flag differs from errors_last");
  end

  // stop when the registered high compare leaves the one it stands for
  always @(posedge clk) begin
    if (!rst && high_differs != (!high_valid || item_time[26:24] != high_value))
      $fatal(1, "link_decoder: the registered time-high compare differs");
  end

  // stop when the kept-hit flag leaves the hit and the filter decision it stands for
  logic filter_check;

  always @(posedge clk) begin
    if (valid0) filter_check <= channel_mask[word0[30:27]] || word0[26:20] < energy_threshold;
    if (!rst && item_taken_copy && kept_hit != (hit0 && !filter_check))
      $fatal(1, "link_decoder: the kept-hit flag differs from the filter decision");
  end

  // stop when the span registers leave the word and the pass they stand for
  always @(posedge clk) begin
    if (!rst && {span_middle, span_low} != {hit0 ? {10{ahead}} : word0[29:20], word0[19:0]})
      $fatal(1, "link_decoder: the span registers differ from the word's span");
  end
`endif

endmodule
