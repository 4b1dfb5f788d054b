// Link receiver and training

module link_receiver
  import abiuret_pkg::*;
#(
  parameter int   LINK           = 0,          // slot on the side's eye-memory bus
  parameter int   DWELL          = TAP_DWELL,
  parameter int   TRAIN_WAIT     = 256,        // cycles from TRAIN_ON sent to the sweep
  parameter int   RETRY_TICKS    = 62,         // dead link retried after this many retry ticks
  parameter logic DELAY_INCREASE = 1'b0        // DELAYF DIRECTION value that adds delay
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  phase,              // side cycle counter
  input  logic        retry_tick,

  // I/O cell
  input  logic [3:0]  link_sample,        // bit 3 earliest
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,

  // command unit handshake
  output logic        command_request,
  output logic [2:0]  command_opcode,
  input  logic        command_done,       // command clock, synchronized here

  // link decoder
  output logic        word_valid,
  output logic [31:0] word,
  output logic        link_ready,
  input  logic        retrain_request,

  // eye-scan memory bus
  output logic        eye_write,
  output logic [6:0]  eye_tap,
  output logic [7:0]  eye_count,

  // side control
  input  logic        retrain_command,
  input  logic        full_retrain,
  input  logic        sweep_release,      // every receiver of a full retrain is ready to sweep
  output logic        sweep_ready,
  output logic        waiting,            // sweep done, choice wanted
  input  logic        choice_select,
  input  logic [1:0]  choice_rule,
  input  logic [6:0]  choice_tap,

  // status
  output logic [2:0]  link_state,
  output logic        training_started,
  output logic        training_failed,

  // training results for the testbench
  output logic        sweep_start,
  output logic        sweep_done,
  output logic        choice_done,
  output logic [1:0]  chosen_rule,
  output logic [6:0]  chosen_tap,
  output logic        align_start,
  output logic        align_done,
  output logic        align_ok,
  output logic [4:0]  chosen_slip
);

  localparam int ALIGN_MISMATCHES = 64;
  localparam int ALIGN_SKIP       = 2;
  localparam int ALIGN_WAIT       = 32;

  localparam int WAIT_LIMIT  = (TRAIN_WAIT > ALIGN_WAIT) ? TRAIN_WAIT : ALIGN_WAIT;
  localparam int TIMER_LIMIT = (WAIT_LIMIT > DWELL) ? WAIT_LIMIT : DWELL;
  localparam int TIMER_BITS  = $clog2(TIMER_LIMIT);

  // The mismatch count wraps to zero on the step into DEAD, where the slip
  // reads the same as at ALIGN_MISMATCHES.
  localparam int MISMATCH_BITS = $clog2(ALIGN_MISMATCHES);

  localparam logic [1:0] RULE_DEAD = 2'd0;

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_TRAINING = 3'd1;
  localparam logic [2:0] STATE_SWEEP    = 3'd2;
  localparam logic [2:0] STATE_ALIGNING = 3'd3;
  localparam logic [2:0] STATE_READY    = 3'd4;
  localparam logic [2:0] STATE_DEAD     = 3'd5;

  typedef enum logic [3:0] {
    IDLE, REQUEST_ON, WAIT_ON, SETTLE_ON, SWEEP, SWEEP_TAIL, WAIT_CHOICE,
    MOVE, ALIGN_SETTLE, ALIGN, REQUEST_OFF, WAIT_OFF, READY, DEAD
  } step_t;

  // Encode the step one-hot in synthesis, because the decode of the binary
  // step put six to eight LUT levels in front of the timer and tap enables.
  (* fsm_encoding = "one-hot" *)
  step_t step;
  logic [TIMER_BITS-1:0] timer;
  logic       timer_done;
  logic [6:0] tap;
  logic [6:0] last_tap;
  logic [7:0] count;
  logic       done_seen;

  // gearbox
  logic [3:0]  previous_sample;
  logic [31:0] history;
  logic [MISMATCH_BITS-1:0] mismatch_count;
  logic [2:0]  match_count;
  logic [1:0]  skip;
  logic        armed;
  logic [4:0]  slip;

  logic dwelling;
  logic eye_pending;

  // The opcode crosses to the command domain as handshake data, stable from
  // the rise of the request until done falls.
  logic [2:0] held_opcode;
  assign command_opcode = held_opcode;

  sync_bits #(.WIDTH(1)) done_sync (.clk(clk), .rst(rst), .in(command_done), .out(done_seen));

  assign slip            = mismatch_count[4:0];
  assign chosen_slip     = slip;
  assign delay_direction = DELAY_INCREASE;

  // Shift the samples by the low two slip bits. The high three bits move the
  // capture cycle instead, which saves a 32-bit barrel shifter.
  logic [3:0]      realigned;
  logic [3:0][3:0] shifted;

  for (genvar amount = 0; amount < 4; amount++) begin : shifts
    assign shifted[amount] = 4'({previous_sample, link_sample} >> amount);
  end

  select4 #(.WIDTH(4)) shift_select (.select(slip[1:0]), .in(shifted), .out(realigned));

  // count new bits that differ from 32 bits earlier
  logic [3:0] difference;
  logic [2:0] errors;
  logic [8:0] count_sum;
  assign difference = link_sample ^ history[31:28];
  assign errors     = 3'(difference[0]) + 3'(difference[1]) + 3'(difference[2]) + 3'(difference[3]);
  assign count_sum  = {1'b0, count} + {6'd0, errors};

  // capture the word when the slip's whole nibbles have gone by
  logic [2:0] capture_phase;
  assign capture_phase = phase[2:0] + slip[4:2];

  logic training_word;
  logic strobe_cycle;   // phase 7
  logic judge_cycle;    // phase 1

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      previous_sample <= '0;
      history         <= '0;
      word            <= '0;
      training_word   <= 1'b0;
      strobe_cycle    <= 1'b0;
      judge_cycle     <= 1'b0;
    end else begin
      strobe_cycle    <= phase[2:0] == 3'd6;
      judge_cycle     <= phase[2:0] == 3'd0;
      previous_sample <= link_sample;
      history         <= {history[27:0], realigned};
      if (capture_phase == 3'd0) begin
        word          <= history;
        training_word <= history == WORD_TRAIN;
      end
    end
  end

  // eye-memory slot
  assign eye_write = eye_pending && phase == 4'(LINK);
  assign eye_tap   = last_tap;
  assign eye_count = count;

  // register the status code, one cycle behind the step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_state <= STATE_IDLE;
    end else begin
      case (step)
        IDLE:                           link_state <= STATE_IDLE;
        REQUEST_ON, WAIT_ON, SETTLE_ON: link_state <= STATE_TRAINING;
        SWEEP, SWEEP_TAIL, WAIT_CHOICE: link_state <= STATE_SWEEP;
        READY:                          link_state <= STATE_READY;
        DEAD:                           link_state <= STATE_DEAD;
        default:                        link_state <= STATE_ALIGNING;
      endcase
    end
  end

  // Take the decoder's retrain request through a register of its own, because
  // the route from the decoder to the restart logic missed the word clock.
  // The link is down already, so the cycle this adds does not matter.
  logic retrain_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) retrain_seen <= 1'b0;
    else     retrain_seen <= retrain_request;
  end

  logic restart;
  assign restart = full_retrain || retrain_command || (retrain_seen && step == READY);

  // Compare the counters one cycle ahead of their use. In MOVE and ALIGN they
  // change only with a move or a judgement, and those come at most every
  // other cycle.
  // The sweep reads tap_top only at the end of a dwell, long after its last
  // tap step.
  logic at_chosen;
  logic tap_top;
  logic last_match;
  logic last_mismatch;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_chosen     <= 1'b1;
      tap_top       <= 1'b0;
      last_match    <= 1'b0;
      last_mismatch <= 1'b0;
    end else begin
      at_chosen     <= tap == chosen_tap;
      tap_top       <= tap == 7'd127;
      last_match    <= match_count == 3'(ALIGN_MATCHES - 1);
      last_mismatch <= mismatch_count == MISMATCH_BITS'(ALIGN_MISMATCHES - 1);
    end
  end

  // Register the side flags. The barrier sees sweep_ready one cycle late,
  // which only delays the common sweep start, while waiting follows the step.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweep_ready <= 1'b0;
      waiting     <= 1'b0;
    end else begin
      sweep_ready <= step == SETTLE_ON && timer_done && !restart;
      waiting     <= !restart && ((step == SWEEP_TAIL && timer_done) || (step == WAIT_CHOICE && !choice_select));
    end
  end

  // Form the delay pulses ahead of their registers. The output registers are
  // placed at the I/O cells, so MOVE spaces its pulses with a kept copy of
  // the idle state of both outputs instead of the outputs themselves.
  logic load_start;
  logic move_start;
  logic pulse_gap;

  assign load_start = !restart && ((step == SETTLE_ON && timer_done && sweep_release)
                                   || (step == WAIT_CHOICE && choice_select && choice_rule != RULE_DEAD));
  assign move_start = !restart && ((step == SWEEP && timer_done && dwelling && !tap_top)
                                   || (step == MOVE && pulse_gap && !at_chosen));

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pulse_gap <= 1'b1;
    else     pulse_gap <= !load_start && !move_start;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_load_n <= 1'b1;
      delay_move   <= 1'b0;
    end else begin
      delay_load_n <= !load_start;
      delay_move   <= move_start;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step             <= IDLE;
      timer            <= '0;
      timer_done       <= 1'b1;
      tap              <= '0;
      last_tap         <= '0;
      count            <= '0;
      dwelling         <= 1'b0;
      command_request  <= 1'b0;
      held_opcode      <= OP_TRAIN_ON;
      word_valid       <= 1'b0;
      link_ready       <= 1'b0;
      mismatch_count   <= '0;
      match_count      <= '0;
      skip             <= '0;
      armed            <= 1'b0;
      eye_pending      <= 1'b0;
      training_started <= 1'b0;
      training_failed  <= 1'b0;
      sweep_start      <= 1'b0;
      sweep_done       <= 1'b0;
      choice_done      <= 1'b0;
      chosen_rule      <= RULE_DEAD;
      chosen_tap       <= '0;
      align_start      <= 1'b0;
      align_done       <= 1'b0;
      align_ok         <= 1'b0;
    end else begin
      word_valid       <= 1'b0;
      training_started <= 1'b0;
      training_failed  <= 1'b0;
      sweep_start      <= 1'b0;
      sweep_done       <= 1'b0;
      choice_done      <= 1'b0;
      align_start      <= 1'b0;
      align_done       <= 1'b0;

      // finish the handshake
      if (command_request && done_seen) command_request <= 1'b0;

      // write the last count in this link's slot
      if (eye_write) eye_pending <= 1'b0;

      // count errors over the dwell, holding the total through the next settle
      if (step == SWEEP && dwelling) count <= count_sum[8] ? 8'hFF : count_sum[7:0];

      if (restart) begin
        step         <= REQUEST_ON;
        link_ready   <= 1'b0;
      end else begin
        case (step)
          IDLE: step <= REQUEST_ON;

          // send TRAIN_ON and let the training word arrive
          REQUEST_ON: begin
            if (!command_request && !done_seen) begin
              command_request  <= 1'b1;
              held_opcode      <= OP_TRAIN_ON;
              training_started <= 1'b1;
              mismatch_count   <= '0;
              step             <= WAIT_ON;
            end
          end

          WAIT_ON: begin
            if (command_request && done_seen) begin
              timer      <= TIMER_BITS'(TRAIN_WAIT - 1);
              timer_done <= TRAIN_WAIT == 1;
              step       <= SETTLE_ON;
            end
          end

          SETTLE_ON: begin
            if (timer_done) begin
              if (sweep_release) begin
                sweep_start  <= 1'b1;
                eye_pending  <= 1'b0;
                tap          <= '0;
                dwelling     <= 1'b0;
                timer        <= TIMER_BITS'(TAP_SETTLE - 1);
                timer_done   <= 1'b0;
                step         <= SWEEP;
              end
            end else begin
              timer      <= timer - 1'b1;
              timer_done <= timer == TIMER_BITS'(1);
            end
          end

          // settle, then dwell, on every tap
          SWEEP: begin
            if (!timer_done) begin
              timer      <= timer - 1'b1;
              timer_done <= timer == TIMER_BITS'(1);
            end else if (!dwelling) begin
              count      <= '0;
              dwelling   <= 1'b1;
              timer      <= TIMER_BITS'(DWELL - 1);
              timer_done <= DWELL == 1;
            end else begin
              dwelling     <= 1'b0;
              last_tap     <= tap;
              eye_pending  <= 1'b1;
              timer        <= TIMER_BITS'(TAP_SETTLE - 1);
              timer_done   <= 1'b0;
              if (tap_top) begin
                step <= SWEEP_TAIL;
              end else begin
                tap        <= tap + 7'd1;
              end
            end
          end

          // leave time for the last eye write
          SWEEP_TAIL: begin
            if (timer_done) begin
              sweep_done <= 1'b1;
              step       <= WAIT_CHOICE;
            end else begin
              timer      <= timer - 1'b1;
              timer_done <= timer == TIMER_BITS'(1);
            end
          end

          // take the choice, then load tap 0 and move up to the chosen tap
          WAIT_CHOICE: if (choice_select) begin
            choice_done <= 1'b1;
            chosen_rule <= choice_rule;
            chosen_tap  <= choice_tap;
            if (choice_rule == RULE_DEAD) begin
              training_failed <= 1'b1;
              tap             <= '0;
              step            <= DEAD;
            end else begin
              tap          <= '0;
              step         <= MOVE;
            end
          end

          // DIRECTION is taken on the falling edge of MOVE, so pulse every other cycle
          MOVE: begin
            if (pulse_gap) begin
              if (!at_chosen) begin
                tap        <= tap + 7'd1;
              end else begin
                timer      <= TIMER_BITS'(ALIGN_WAIT - 1);
                timer_done <= 1'b0;
                step       <= ALIGN_SETTLE;
              end
            end
          end

          ALIGN_SETTLE: begin
            if (timer_done) begin
              align_start <= 1'b1;
              armed       <= 1'b0;
              match_count <= '0;
              skip        <= '0;
              step        <= ALIGN;
            end else begin
              timer      <= timer - 1'b1;
              timer_done <= timer == TIMER_BITS'(1);
            end
          end

          // Judge the word of each strobe at phase 7 two cycles later, when
          // the capture for every slip has completed.
          ALIGN: begin
            if (strobe_cycle) armed <= 1'b1;
            if (armed && judge_cycle) begin
              if (skip != 2'd0) begin
                skip <= skip - 2'd1;
              end else if (training_word) begin
                match_count <= match_count + 3'd1;
                if (last_match) begin
                  align_done <= 1'b1;
                  align_ok   <= 1'b1;
                  step       <= REQUEST_OFF;
                end
              end else begin
                match_count    <= '0;
                mismatch_count <= mismatch_count + 1'b1;
                skip           <= 2'(ALIGN_SKIP);
                if (last_mismatch) begin
                  align_done      <= 1'b1;
                  align_ok        <= 1'b0;
                  training_failed <= 1'b1;
                  tap             <= '0;
                  step            <= DEAD;
                end
              end
            end
          end

          REQUEST_OFF: begin
            if (!command_request && !done_seen) begin
              command_request <= 1'b1;
              held_opcode     <= OP_TRAIN_OFF;
              step            <= WAIT_OFF;
            end
          end

          WAIT_OFF: begin
            if (command_request && done_seen) begin
              link_ready <= 1'b1;
              step       <= READY;
            end
          end

          // hand one word to the decoder every eight cycles
          READY: word_valid <= phase[2:0] == 3'd0;

          // count retry ticks in the idle tap counter
          DEAD: begin
            if (tap == 7'(RETRY_TICKS)) step <= REQUEST_ON;
            else if (retry_tick)        tap  <= tap + 7'd1;
          end

          default: step <= IDLE;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // stop when the sweep reads tap_top before it follows the tap
  always @(posedge clk) begin
    if (!rst && step == SWEEP && timer_done && dwelling && tap_top != (tap == 7'd127))
      $fatal(1, "link_receiver: tap_top read before it follows the tap");
  end

  // stop when the pulse copy differs from the output registers
  always @(posedge clk) begin
    if (!rst && pulse_gap != (delay_load_n && !delay_move))
      $fatal(1, "link_receiver: pulse_gap differs from the delay outputs");
  end
`endif

endmodule
