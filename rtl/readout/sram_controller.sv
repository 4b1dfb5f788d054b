// SRAM buffer controller

module sram_controller
  import abiuret_pkg::*;
#(
  parameter int LOW_MARK     = 1024,
  parameter int RESUME_SPACE = 4096,
  parameter int RUN_RECORDS  = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_registers,

  // burst FIFO read side
  input  logic [71:0] burst_read_data,
  input  logic        burst_read_empty,
  input  logic [12:0] burst_read_level,
  input  logic        burst_read_in_reset,
  output logic        burst_read_enable,

  // side FIFO read side
  input  logic [60:0] side_read_data,
  input  logic        side_read_empty,
  input  logic        side_read_in_reset,
  output logic        side_read_enable,

  // framer
  input  logic        read_request,
  output logic [20:0] write_pointer,
  output logic [20:0] stored_pointer,
  output logic        settled,
  output logic [31:0] loss_total,
  output logic        mark_valid,
  output logic [20:0] mark_position,
  output logic [11:0] mark_epoch,
  output logic [31:0] mark_loss,
  input  logic        mark_pop,
  output logic        open_pending,
  output logic [11:0] open_epoch,
  output logic        record_valid,
  output logic [71:0] record_code,

  // SRAM
  output logic [20:0] sram_address,
  output logic [35:0] sram_data_out,
  output logic        sram_data_enable,
  input  logic [35:0] sram_data_in,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_write_n,
  output logic        sram_chip_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic        sram_clock_enable_n,

  // registers
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_address_error
);

  localparam logic [20:0] CAPACITY    = 21'h10_0000;
  localparam int          MARK_DEPTH  = 32;
  localparam int          SETTLE      = 7;
  localparam int          READ_LATENCY = 8;

  // Copy the reset once per register group, since one net to every reset
  // pin of the controller routed longer than a cycle. Every copy releases on
  // the first edge after rst, so the controller leaves reset as one unit,
  // a cycle after rst is released.
  logic rst_input;
  logic rst_decide;
  logic rst_slot;
  logic rst_record;
  logic rst_mark;
  logic rst_port;
  logic rst_stage;
  logic rst_status;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_input <= 1'b1;
    else     rst_input <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_decide <= 1'b1;
    else     rst_decide <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_slot <= 1'b1;
    else     rst_slot <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_record <= 1'b1;
    else     rst_record <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_mark <= 1'b1;
    else     rst_mark <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_port <= 1'b1;
    else     rst_port <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rst_stage <= 1'b1;
    else     rst_stage <= 1'b0;
  end

  // Copy the status group's reset from the register side's reset copy,
  // which releases on the same edge as rst. The counters and the status
  // port are placed by the register bus, across the die from the slot
  // logic, and a copy of rst reached them late.
  (* keep *)
  always_ff @(posedge clk or posedge rst_registers) begin
    if (rst_registers) rst_status <= 1'b1;
    else               rst_status <= 1'b0;
  end

  // Buffer positions and loss accounting have no reset. The framer reads
  // them after an SRAM domain reset to report what the reset discarded.
  /* verilator lint_off PROCASSINIT */
  logic [20:0] write_position   = '0;
  logic [31:0] loss_accounted   = '0;
  logic [23:0] records_seen     = '0;
  logic [23:0] absent_seen      = '0;
  /* verilator lint_on PROCASSINIT */

  assign write_pointer = write_position;
  assign loss_total    = loss_accounted;

  // Register the FIFO flags, the burst level and the side entry where they
  // arrive. Both FIFOs sit apart from the controller, and no slot decision
  // may wait on their routes. The two empty flags are the only FIFO outputs
  // that reach a decision directly, each into its last LUT.
  logic        crossing_reset;
  logic        side_present;
  logic [12:0] burst_level;
  logic        level_high;
  logic [60:0] side_entry;

  always_ff @(posedge clk or posedge rst_input) begin
    if (rst_input) begin
      crossing_reset <= 1'b1;
      side_present   <= 1'b0;
      burst_level    <= '0;
      level_high     <= 1'b0;
    end else begin
      crossing_reset <= burst_read_in_reset || side_read_in_reset;
      side_present   <= !side_read_empty;
      burst_level    <= burst_read_level;
      level_high     <= burst_level > 13'(LOW_MARK);
    end
  end

  always_ff @(posedge clk) side_entry <= side_read_data;

  // side entry fields
  logic        side_restart;
  logic [11:0] side_epoch;
  logic [23:0] side_records;
  logic [23:0] side_absent;
  assign {side_restart, side_epoch, side_records, side_absent} = side_entry;

  // crossing readiness
  logic       initialized;
  logic [2:0] settle;
  logic       crossing_ready;
  logic       restart_seen;

  always_ff @(posedge clk or posedge rst_input) begin
    if (rst_input) begin
      settle         <= '0;
      crossing_ready <= 1'b0;
    end else if (crossing_reset) begin
      settle         <= '0;
      crossing_ready <= 1'b0;
    end else begin
      if (settle != 3'(SETTLE)) settle <= settle + 3'd1;
      crossing_ready <= settle == 3'(SETTLE);
    end
  end

  // Slot state. A record takes a two-cycle slot, three when it turns the bus
  // around. Every decision is formed in the cycle before its slot and lands
  // in registers, so the slot's own logic starts at flip-flops.
  logic        phase;
  logic        slot_write;
  logic        slot_read;
  logic        last_read;
  logic        after_write;
  logic        after_read;
  logic        turnaround;
  logic [4:0]  run_count;
  logic        run_done;
  logic [20:0] read_position;
  logic [10:0] read_credit;
  logic        credit_zero;
  logic [71:0] write_code;
  logic [19:0] slot_record;

  logic        plan_read;
  logic        resume;
  logic        drop_mode;
  logic        open_flag;
  logic [20:0] fill;
  logic [20:0] fill_q;
  logic        full;

  logic        fill_top;

  always_ff @(posedge clk) begin
    fill_q   <= fill;
    fill_top <= fill == CAPACITY - 21'd1;
  end

  // open mark and mark queue
  logic [31:0] open_loss;
  logic [11:0] current_epoch;
  logic [4:0]  mark_write_index;
  logic [5:0]  mark_count;

  logic        mark_full;
  logic        mark_waiting;
  logic [64:0] head_mark;

  assign mark_full     = mark_count[5];
  assign mark_waiting  = mark_count != 6'd0;
  assign open_pending  = open_flag;
  assign open_epoch    = current_epoch;

  // Track how long the side entry copy has been steady. The copy, the count
  // before it and both compares each add a register stage, so an entry is
  // judged two cycles after it appears and four cycles after a pop.
  logic [1:0]  side_age;
  logic        side_taken;
  logic        side_steady;
  logic [23:0] side_before;
  logic        match_now;
  logic        match_ahead;
  logic        seen_step;

  assign side_steady = side_age[1];

  // Compare the entry with the record count and with the count one higher,
  // and pick by whether the count stepped at the last edge. The count moves
  // only at the end of a decision cycle, so one step is the most it can be
  // ahead of the compares.
  always_ff @(posedge clk) begin
    side_before <= side_records - 24'd1;
    match_now   <= side_records == records_seen;
    match_ahead <= side_before == records_seen;
  end

  // Find the records a restart entry reports lost in two steps. Records are
  // taken only after a restart entry, so both counts are steady while a
  // restart entry waits to be judged.
  logic [23:0] records_gap;
  logic [23:0] absent_gap;
  logic [23:0] restart_loss;

  always_ff @(posedge clk) begin
    records_gap  <= side_records - records_seen;
    absent_gap   <= side_absent - absent_seen;
    restart_loss <= records_gap + absent_gap;
  end

  // decision registers
  logic side_action;
  logic head_now;
  logic drop_now;
  logic write_now;
  logic read_now;
  logic take_now;
  logic restart_now;
  logic loss_add;
  logic mark_store;
  logic mark_close;
  logic [1:0] write_take;
  logic [31:0] loss_addend;
  logic burst_pop;
  logic side_pop;

  // Flag the decision cycle from registers. This is the value that
  // !((initialized && !turnaround) ? !phase : phase) takes in the next cycle.
  logic decide_next;
  logic phase_after;
  logic turnaround_after;
  logic level_near;

  assign turnaround_after = (read_now && after_write) || (write_now && after_read);
  assign phase_after      = (initialized && !turnaround) ? !phase : phase;

  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) decide_next <= 1'b1;
    else     decide_next <= turnaround_after ? !phase_after : phase_after;
  end

  // Copy the level flag beside the decision. It only steers the choice
  // between runs, so the cycle this adds does not matter, and its first
  // register sits by the burst FIFO.
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) level_near <= 1'b0;
    else            level_near <= level_high;
  end

  // Form the next slot in three LUT levels from registers. The first level
  // takes local registers only, the side FIFO's empty flag enters at the
  // second and the burst FIFO's at the third. A side entry that is not judged
  // yet holds back the records, because it may sit at the next record's index.
  (* keep *) logic head_armed;
  (* keep *) logic side_armed;
  (* keep *) logic plan_keep;
  (* keep *) logic plan_write_first;
  (* keep *) logic read_armed;
  (* keep *) logic drop_armed;
  (* keep *) logic take_armed;
  (* keep *) logic restart_armed;

  logic side_match;
  logic side_go;
  logic write_armed;
  logic side_next;

  assign head_armed       = decide_next && crossing_ready && restart_seen;
  assign side_armed       = decide_next && crossing_ready && side_steady;
  assign plan_keep        = !(drop_mode || full || (open_flag && mark_full));
  assign plan_write_first = credit_zero || level_near || (last_read == run_done);
  assign read_armed       = decide_next && !credit_zero;
  assign drop_armed       = head_armed && !plan_keep;
  assign take_armed       = !plan_keep || plan_write_first;
  assign restart_armed    = side_armed && side_restart;
  assign side_next        = side_armed && (side_restart || (restart_seen && side_match));

  // Build the match, the side go and every registered decision from LUTs of
  // their own. abc folded the kept terms of this logic into a chain of up to
  // six LUTs (side_match, side_clear, side_go, head_next, write_next,
  // read_next), which missed the SRAM clock. The latest input goes on A.
  typedef enum int {
    CUT_MATCH,
    CUT_GO,
    CUT_AND3,
    CUT_TAKE,
    CUT_TAKE_IF,
    CUT_READ,
    CUT_LOSS
  } cut_t;

  function automatic logic [15:0] cut_table(cut_t kind);
    logic [15:0] table_bits;
    for (int index = 0; index < 16; index++) begin
      logic a, b, c, d;
      {d, c, b, a} = 4'(index);
      unique case (kind)
        CUT_MATCH:   table_bits[index] = b ? c : d;
        CUT_GO:      table_bits[index] = b ? (!a && !c) : d;
        CUT_AND3:    table_bits[index] = a && b && c;
        CUT_TAKE:    table_bits[index] = a && b && !c;
        CUT_TAKE_IF: table_bits[index] = a && b && !c && d;
        CUT_READ:    table_bits[index] = d && !(a && b && !c);
        default:     table_bits[index] = d || (a && b && !c);
      endcase
    end
    return table_bits;
  endfunction

  // match: A unused, B seen_step, C match_ahead, D match_now
  logic_cut #(.INIT(cut_table(CUT_MATCH))) match_cut (
    .in({match_now, match_ahead, seen_step, 1'b0}), .out(side_match)
  );

  // side go: A side_match, B side_steady, C side_restart, D side_read_empty
  logic_cut #(.INIT(cut_table(CUT_GO))) go_cut (
    .in({side_read_empty, side_restart, side_steady, side_match}), .out(side_go)
  );

  logic_cut #(.INIT(cut_table(CUT_AND3))) write_armed_cut (
    .in({1'b0, plan_write_first, plan_keep, head_armed}), .out(write_armed)
  );

  // decision terms: A side_go, B the armed flag, C burst_read_empty, D the extra term
  localparam int WRITE_COPIES = 5;
  localparam int READ_COPIES  = 3;

  logic                    head_next;
  logic                    drop_next;
  logic                    loss_next;
  logic [1:0]              mark_next;
  logic [1:0]              pop_next;
  logic [WRITE_COPIES-1:0] write_next;
  logic [READ_COPIES-1:0]  read_next;

  logic_cut #(.INIT(cut_table(CUT_TAKE))) head_cut (
    .in({1'b0, burst_read_empty, head_armed, side_go}), .out(head_next)
  );

  logic_cut #(.INIT(cut_table(CUT_TAKE))) drop_cut (
    .in({1'b0, burst_read_empty, drop_armed, side_go}), .out(drop_next)
  );

  logic_cut #(.INIT(cut_table(CUT_LOSS))) loss_cut (
    .in({restart_armed, burst_read_empty, drop_armed, side_go}), .out(loss_next)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : mark_term
    logic_cut #(.INIT(cut_table(CUT_TAKE_IF))) cut (
      .in({open_flag, burst_read_empty, write_armed, side_go}), .out(mark_next[copy])
    );
  end

  for (genvar copy = 0; copy < 2; copy++) begin : pop_term
    logic_cut #(.INIT(cut_table(CUT_TAKE_IF))) cut (
      .in({take_armed, burst_read_empty, head_armed, side_go}), .out(pop_next[copy])
    );
  end

  for (genvar copy = 0; copy < WRITE_COPIES; copy++) begin : write_term
    logic_cut #(.INIT(cut_table(CUT_TAKE))) cut (
      .in({1'b0, burst_read_empty, write_armed, side_go}), .out(write_next[copy])
    );
  end

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : read_term
    logic_cut #(.INIT(cut_table(CUT_READ))) cut (
      .in({read_armed, burst_read_empty, write_armed, side_go}), .out(read_next[copy])
    );
  end

  // Register the decision, and copy it per consumer group to keep every
  // copy's fan-out local. Either FIFO may enter reset between the decision
  // and its slot, and the slot then still takes the entry. The FIFO output
  // register keeps that entry through its reset and ignores the pop, so this
  // is the same as a reset arriving a cycle later.
  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) begin
      side_action <= 1'b0;
      head_now    <= 1'b0;
      drop_now    <= 1'b0;
      write_now   <= 1'b0;
      read_now    <= 1'b0;
      take_now    <= 1'b0;
      restart_now <= 1'b0;
      loss_add    <= 1'b0;
      mark_close  <= 1'b0;
      burst_pop   <= 1'b0;
      side_pop    <= 1'b0;
      plan_read   <= 1'b0;
    end else begin
      side_action <= side_next;
      head_now    <= head_next;
      drop_now    <= drop_next;
      write_now   <= write_next[0];
      read_now    <= read_next[0];
      take_now    <= pop_next[0];
      restart_now <= restart_armed;
      loss_add    <= loss_next;
      mark_close  <= mark_next[0];
      burst_pop   <= pop_next[1];
      side_pop    <= side_next;
      plan_read   <= !credit_zero;
    end
  end

  // Copy the mark write for the mark memory and the record write for each
  // half of the record register. yosys merges equal bits of one register,
  // so every copy is a register of its own.
  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) mark_store <= 1'b0;
    else     mark_store <= mark_next[1];
  end

  // Copy the write and read decisions for the fill count and the positions,
  // which lie apart from the slot logic.
  logic fill_write;
  logic fill_read;
  logic position_write;
  logic position_read;

  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) fill_write <= 1'b0;
    else            fill_write <= write_next[1];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) fill_read <= 1'b0;
    else            fill_read <= read_next[1];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) position_write <= 1'b0;
    else            position_write <= write_next[2];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) position_read <= 1'b0;
    else            position_read <= read_next[2];
  end

  for (genvar half = 0; half < 2; half++) begin : write_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst_decide) begin
      if (rst_decide) write_take[half] <= 1'b0;
      else     write_take[half] <= write_next[3 + half];
    end
  end

  // Add the restart loss while a judged restart entry waits, and one record
  // otherwise. Records are taken only after the restart entry, so a drop
  // always finds the one.
  always_ff @(posedge clk) loss_addend <= (side_steady && side_restart) ? 32'(restart_loss) : 32'd1;

  // Add the same amount to the open mark's loss a cycle ahead. The open loss
  // changes only in the cycle after a decision, so the sums registered in the
  // decision cycle are current when loss_add takes one. Both saturated sums
  // are formed and the choice is registered beside them, because the choice
  // in front of the adder fanned out to every bit and cost 0.7 ns.
  logic [32:0] restart_sum;
  logic [32:0] single_sum;
  logic [31:0] open_restart;
  logic [31:0] open_single;
  logic        open_takes_restart;

  assign restart_sum = {1'b0, open_loss} + 33'(restart_loss);
  assign single_sum  = {1'b0, open_loss} + 33'd1;

  always_ff @(posedge clk) begin
    open_restart       <= restart_sum[32] ? '1 : restart_sum[31:0];
    open_single        <= single_sum[32] ? '1 : single_sum[31:0];
    open_takes_restart <= side_steady && side_restart;
  end

  logic decide;
  assign decide = initialized && !phase;

  assign burst_read_enable = burst_pop;
  assign side_read_enable  = side_pop;

  always_ff @(posedge clk or posedge rst_input) begin
    if (rst_input) begin
      side_age   <= '0;
      side_taken <= 1'b0;
      seen_step  <= 1'b0;
    end else begin
      side_taken <= side_action;
      seen_step  <= take_now;
      if (side_action || side_taken || !side_present) side_age <= '0;
      else if (!side_steady)                          side_age <= side_age + 2'd1;
    end
  end

  // Register the framer's read request and mark pop where they arrive, since
  // the framer sits apart from the controller.
  logic framer_request;
  logic framer_pop;

  always_ff @(posedge clk or posedge rst_input) begin
    if (rst_input) begin
      framer_request <= 1'b0;
      framer_pop     <= 1'b0;
    end else begin
      framer_request <= read_request;
      framer_pop     <= mark_pop;
    end
  end

  always_ff @(posedge clk or posedge rst_slot) begin
    if (rst_slot) begin
      initialized      <= 1'b0;
      phase            <= 1'b0;
      slot_write       <= 1'b0;
      slot_read        <= 1'b0;
      last_read        <= 1'b0;
      after_write      <= 1'b0;
      after_read       <= 1'b0;
      turnaround       <= 1'b0;
      run_count        <= '0;
      run_done         <= 1'b0;
      fill             <= '0;
      full             <= 1'b0;
      read_credit      <= '0;
      credit_zero      <= 1'b1;
      restart_seen     <= 1'b0;
      drop_mode        <= 1'b0;
      resume           <= 1'b0;
      open_flag        <= 1'b0;
      mark_count       <= '0;
    end else begin
      initialized <= 1'b1;

      // Stretch a slot that turns the bus around by one deselect cycle ahead
      // of its commands. Without it the SRAM and the I/O cells drive the data
      // pins together for up to 3.6 ns after a write, and after a read the
      // SRAM's turn-off time would decide the margin (Timing Sign-Off).
      if (initialized && !turnaround) phase <= !phase;
      turnaround <= (read_now && after_write) || (write_now && after_read);

      if (crossing_reset) restart_seen <= 1'b0;

      // Count the fill instead of subtracting the positions, and keep the
      // full flag in a register of its own beside the slot decision. The top
      // bit of the count sits at the end of its carry chain, and its route
      // to the decision took most of a cycle. The count steps at most once a
      // slot, so its registered compare is current when the next slot's
      // write or read arrives.
      if (fill_write && !fill_read)      fill <= fill + 21'd1;
      else if (!fill_write && fill_read) fill <= fill - 21'd1;

      if (write_now && !read_now)      full <= fill_top;
      else if (!write_now && read_now) full <= 1'b0;
      resume <= fill_q <= CAPACITY - 21'(RESUME_SPACE);

      // read credit and its zero flag
      if (framer_request && !read_now) begin
        read_credit <= read_credit + 11'd1;
        credit_zero <= 1'b0;
      end else if (!framer_request && read_now) begin
        read_credit <= read_credit - 11'd1;
        credit_zero <= read_credit == 11'd1;
      end

      // side entries
      if (side_action) begin
        open_flag <= 1'b1;
        if (side_restart) restart_seen <= 1'b1;
      end

      // records
      if (decide) begin
        drop_mode   <= (drop_mode && !resume) || (head_now && full);
        slot_write  <= write_now;
        slot_read   <= read_now;
        after_write <= write_now;
        after_read  <= read_now;
      end

      // count records in one direction and switch after a full run
      if (decide && (write_now || read_now)) begin
        last_read <= read_now;
        if (read_now != last_read) begin
          run_count <= '0;
          run_done  <= RUN_RECORDS == 1;
        end else if (!run_done) begin
          run_count <= run_count + 5'd1;
          run_done  <= 6'(run_count) + 6'd2 >= 6'(RUN_RECORDS);
        end
      end

      if (drop_now) open_flag <= 1'b1;

      if (mark_close) open_flag <= 1'b0;

      // mark queue
      if (mark_close && !(framer_pop && mark_waiting))      mark_count <= mark_count + 6'd1;
      else if (!mark_close && (framer_pop && mark_waiting)) mark_count <= mark_count - 6'd1;
    end
  end

  // Give the record data, positions and the open mark's fields a reset copy
  // of their own, apart from the slot control.
  always_ff @(posedge clk or posedge rst_record) begin
    if (rst_record) begin
      read_position <= '0;
      write_code    <= '0;
      slot_record   <= '0;
      open_loss     <= '0;
      current_epoch <= '0;
    end else begin
      if (!initialized)  read_position <= write_position;
      if (position_read) read_position <= read_position + 21'd1;

      if (decide) slot_record <= write_now ? write_position[19:0] : read_position[19:0];

      if (write_take[0]) write_code[35:0]  <= burst_read_data[35:0];
      if (write_take[1]) write_code[71:36] <= burst_read_data[71:36];

      if (side_action) current_epoch <= side_epoch;

      if (mark_close)    open_loss <= '0;
      else if (loss_add) open_loss <= open_takes_restart ? open_restart : open_single;
    end
  end

  always_ff @(posedge clk or posedge rst_mark) begin
    if (rst_mark) mark_write_index <= '0;
    else if (mark_store) mark_write_index <= mark_write_index + 5'd1;
  end

  // Split the mark memory into slices of 17 bits, each read through a read
  // index of its own, because one index drove every distributed RAM cell of
  // the memory and routed longer than a cycle. The copies step together and
  // carry keep, since yosys merges equal registers.
  localparam int MARK_BITS   = 65;
  localparam int MARK_SLICES = 4;

  logic [MARK_BITS-1:0] mark_entry;
  assign mark_entry = {write_position, current_epoch, open_loss};

  for (genvar slice = 0; slice < MARK_SLICES; slice++) begin : mark_slice
    localparam int LOW  = 17 * slice;
    localparam int BITS = MARK_BITS - LOW < 17 ? MARK_BITS - LOW : 17;

    logic [BITS-1:0] memory [MARK_DEPTH];
    logic [4:0]      read_index;

    (* keep *)
    always_ff @(posedge clk or posedge rst_mark) begin
      if (rst_mark) read_index <= '0;
      else if (framer_pop && mark_waiting) read_index <= read_index + 5'd1;
    end

    always_ff @(posedge clk) begin
      if (mark_store) memory[mark_write_index] <= mark_entry[LOW +: BITS];
    end

    // hand the head mark to the framer from registers
    always_ff @(posedge clk) head_mark[LOW +: BITS] <= memory[read_index];
  end

  // The framer's cooldown covers the cycle that the registered head mark
  // adds after a pop.
  always_ff @(posedge clk or posedge rst_mark) begin
    if (rst_mark) mark_valid <= 1'b0;
    else     mark_valid <= mark_waiting;
  end

  assign {mark_position, mark_epoch, mark_loss} = head_mark;

  // positions and running counts
  always_ff @(posedge clk) begin
    if (position_write) write_position <= write_position + 21'd1;

    if (restart_now) begin
      records_seen <= side_records;
      absent_seen  <= side_absent;
    end else if (take_now) begin
      records_seen <= records_seen + 24'd1;
    end

    if (loss_add) loss_accounted <= loss_accounted + loss_addend;
  end

  // Decode the commands into registers, word 2k in phase 1 and word 2k+1 in
  // the next phase 0. The port registers below copy them without logic, so no
  // decision path reaches a port that feeds the I/O pipeline.
  logic        command_write;
  logic        command_read;
  logic        command_enable;
  logic        command_output_enable_n;
  logic        command_word;
  logic [19:0] command_record;
  logic [35:0] command_data;

  always_ff @(posedge clk or posedge rst_port) begin
    if (rst_port) begin
      command_write           <= 1'b0;
      command_read            <= 1'b0;
      command_enable          <= 1'b0;
      command_output_enable_n <= 1'b1;
    end else begin
      command_write           <= initialized && slot_write && !turnaround;
      command_read            <= initialized && slot_read && !turnaround;
      command_enable          <= initialized && (slot_write || slot_read) && !turnaround;
      command_output_enable_n <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    command_word   <= !phase;
    command_record <= slot_record;
    command_data   <= phase ? {write_code[67:64], write_code[31:0]} : {write_code[71:68], write_code[63:32]};
  end

  // every access is a load cycle and the clock is always enabled
  assign sram_advance_load   = 1'b0;
  assign sram_clock_enable_n = 1'b0;

  // Keep the port registers out of reset and start them deselected. They
  // copy the command registers, which are reset, so a reset reaches the
  // pins one cycle later and a command already in them completes with its
  // write data. Their reset net spanned the die.
  /* verilator lint_off PROCASSINIT */
  logic [20:0] port_address         = '0;
  logic        port_write_n         = 1'b1;
  logic        port_chip_enable_n   = 1'b1;
  logic [3:0]  port_byte_write_n    = '1;
  logic        port_output_enable_n = 1'b1;
  logic [1:0]  enable_stage         = '0;
  logic        port_data_enable     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    port_address         <= {command_record, command_word};
    port_write_n         <= !command_write;
    port_chip_enable_n   <= !command_enable;
    port_byte_write_n    <= {4{!command_write}};
    port_output_enable_n <= command_output_enable_n;
    enable_stage         <= {enable_stage[0], command_write};
    port_data_enable     <= enable_stage[1];
  end

  assign sram_address         = port_address;
  assign sram_write_n         = port_write_n;
  assign sram_chip_enable_n   = port_chip_enable_n;
  assign sram_byte_write_n    = port_byte_write_n;
  assign sram_output_enable_n = port_output_enable_n;
  assign sram_data_enable     = port_data_enable;

  // write data two cycles behind its command at the ports
  logic [1:0][35:0] data_stage;
  always_ff @(posedge clk) begin
    data_stage    <= {data_stage[0], command_data};
    sram_data_out <= data_stage[1];
  end

  // Publish a record to the framer three cycles after its last data word
  // reaches the ports, so a read of it never meets a write still in the SRAM
  // pipeline.
  logic [4:0]  stored_stage;
  logic [20:0] stored_position;

  always_ff @(posedge clk or posedge rst_stage) begin
    if (rst_stage) begin
      stored_stage    <= '0;
      stored_position <= '0;
    end else begin
      stored_stage <= {stored_stage[3:0], command_write && command_word};
      if (!initialized)         stored_position <= write_position;
      else if (stored_stage[4]) stored_position <= stored_position + 21'd1;
    end
  end
  assign stored_pointer = stored_position;

  // Flag when every written record is stored, so the framer has no compare
  // of the two positions across the die. A small count of the records
  // written and not yet stored gives the flag for the next cycle without a
  // wide compare. A record is stored about ten cycles after its write
  // decision and writes are two cycles apart, so the count stays far below
  // its wrap at 16.
  logic [3:0] unstored;
  logic [3:0] unstored_next;

  assign unstored_next = !initialized ? 4'(position_write)
                                      : unstored + 4'(position_write) - 4'(stored_stage[4]);

  always_ff @(posedge clk or posedge rst_stage) begin
    if (rst_stage) begin
      unstored <= '0;
      settled  <= 1'b0;
    end else begin
      unstored <= unstored_next;
      settled  <= unstored_next == '0;
    end
  end

  // read data eight cycles behind its command at the ports
  logic [READ_LATENCY:0] read_stage;
  logic [READ_LATENCY:0] word_stage;
  logic [35:0]           low_word;

  always_ff @(posedge clk or posedge rst_stage) begin
    if (rst_stage) begin
      read_stage   <= '0;
      word_stage   <= '0;
      record_valid <= 1'b0;
    end else begin
      read_stage   <= {read_stage[READ_LATENCY-1:0], command_read};
      word_stage   <= {word_stage[READ_LATENCY-1:0], command_word};
      record_valid <= read_stage[READ_LATENCY] && word_stage[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[READ_LATENCY] && !word_stage[READ_LATENCY]) low_word <= sram_data_in;
    if (read_stage[READ_LATENCY] && word_stage[READ_LATENCY])
      record_code <= {sram_data_in[35:32], low_word[35:32], sram_data_in[31:0], low_word[31:0]};
  end

  // register port
  logic [32:0] dropped_full;
  logic [20:0] peak_fill;
  logic [32:0] write_words;
  logic [32:0] read_words;
  logic [32:0] demand_cycles;
  logic        demand;
  logic [5:0]  count_source;
  logic [5:0]  count_event;
  logic [5:0]  read_strobe;

  assign demand = (initialized && (slot_write || slot_read)) || (decide && (head_now || plan_read));

  // Pass the counted events through two registers on their way to the
  // counters. The status port sits by the register bus, away from the
  // command logic, so it follows the fill level with a count of its own,
  // two cycles behind the slot logic's count.
  logic [20:0] fill_seen;

  always_ff @(posedge clk or posedge rst_decide) begin
    if (rst_decide) count_source <= '0;
    else            count_source <= {read_now, write_now, demand, command_read, command_write, drop_now};
  end

  always_ff @(posedge clk or posedge rst_status) begin
    if (rst_status) begin
      count_event <= '0;
      fill_seen   <= '0;
    end else begin
      count_event <= count_source;
      if (count_event[4] && !count_event[5])      fill_seen <= fill_seen + 21'd1;
      else if (!count_event[4] && count_event[5]) fill_seen <= fill_seen - 21'd1;
    end
  end

  // Follow the peak with a registered flag in place of a wide compare. The
  // fill level steps by at most one a cycle and the peak is reloaded from it,
  // so the level is never more than one above the peak, and it is above
  // exactly when it has just stepped up from the peak.
  logic fill_above;
  logic peak_load;
  logic fill_up;

  assign peak_load = read_strobe[2] || fill_above;
  assign fill_up   = count_event[4] && !count_event[5];

  always_ff @(posedge clk or posedge rst_status) begin
    if (rst_status) begin
      dropped_full  <= '0;
      peak_fill     <= '0;
      fill_above    <= 1'b0;
      write_words   <= '0;
      read_words    <= '0;
      demand_cycles <= '0;
    end else begin
      dropped_full  <= flagged_count(dropped_full, count_event[0], read_strobe[0]);
      write_words   <= flagged_count(write_words, count_event[1], read_strobe[3]);
      read_words    <= flagged_count(read_words, count_event[2], read_strobe[4]);
      demand_cycles <= flagged_count(demand_cycles, count_event[3], read_strobe[5]);
      if (peak_load) peak_fill <= fill_seen;
      fill_above <= fill_up && (peak_load || fill_seen == peak_fill);
    end
  end

  status_port #(.COUNT(6), .LATE_STROBES(1'b1)) port (
    .clk, .rst(rst_status), .reg_request, .reg_write, .reg_address,
    .values({flagged_value(demand_cycles), flagged_value(read_words), flagged_value(write_words),
             32'(peak_fill), 32'(fill_seen), flagged_value(dropped_full)}),
    .read_strobe, .reg_done, .reg_read_data, .reg_address_error
  );

  logic unused;
  assign unused = ^{reg_write_data, read_strobe[1]};

`ifndef SYNTHESIS
  // Simulation checks of the slot pipeline
  logic        decision;
  logic        decided_before;
  logic        fill_stepped_before;
  logic [20:0] unstored_records;
  logic [23:0] restart_expected;

  assign decision = side_action || head_now || drop_now || write_now || read_now || take_now ||
                    restart_now || loss_add || mark_close;
  assign unstored_records = write_position - stored_position;
  assign restart_expected = (side_records - records_seen) + (side_absent - absent_seen);

  always @(posedge clk) begin
    decided_before      <= decision;
    fill_stepped_before <= fill_write != fill_read;
  end

  // stop when the peak flag differs from the compare it replaces
  always @(posedge clk) begin
    if (fill_above != (fill_seen > peak_fill))
      $fatal(1, "sram_controller: fill_above %0d with fill %0d and peak %0d, the level must step by one at most",
             fill_above, fill_seen, peak_fill);
  end

  // stop on decisions one cycle apart
  always @(posedge clk) begin
    if (initialized && decision && decided_before)
      $fatal(1, "sram_controller: decisions one cycle apart, open_loss and full need two cycles between decisions");
  end

  // stop on fill steps one cycle apart
  always @(posedge clk) begin
    if (initialized && fill_write != fill_read && fill_stepped_before)
      $fatal(1, "sram_controller: fill stepped in consecutive cycles, fill_top needs at most one step a slot");
  end

  // stop before the unstored count wraps
  always @(posedge clk) begin
    if (initialized && unstored_records > 21'd15)
      $fatal(1, "sram_controller: %0d records written and not stored, settled needs fewer than 16", unstored_records);
  end

  // Stop when a side entry is judged on a registered value that differs from
  // the live counts. side_match allows for one records_seen step since its
  // compare and restart_loss for none, so both must equal the live compare.
  always @(posedge clk) begin
    if (side_armed && !side_restart && side_match != (side_records == records_seen))
      $fatal(1, "sram_controller: side_match differs from records_seen at a judgment, the count may step once since the compare");
    if (restart_armed && restart_loss != restart_expected)
      $fatal(1, "sram_controller: restart_loss differs from the counts at a judgment, they must hold for two cycles before it");
  end
`endif

endmodule
