// Register request crossing

module register_crossing #(
  parameter int ANSWER_LIMIT = 31
) (
  // bridge side
  input  logic        bridge_clk,
  input  logic        bridge_rst,
  input  logic        bridge_request,
  input  logic        bridge_abort,
  input  logic        bridge_write,
  input  logic [11:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_ready,
  output logic        bridge_done,
  output logic [31:0] bridge_read_data,
  output logic        bridge_address_error,
  output logic        bridge_no_answer,
  output logic        bridge_held,

  // target side, local register port of the domain
  input  logic        target_clk,
  input  logic        target_rst,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_address_error
);

  // handshake lines and the buses they guard
  /* verilator lint_off PROCASSINIT */
  logic        request = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;

  logic        acknowledge;
  logic        target_free;
  logic [31:0] answer_read_data;
  logic        answer_address_error;
  logic        answer_no_answer;

  // bridge side
  logic acknowledge_seen;
  logic free_seen;
  logic target_reset_seen;

  // Keep the acknowledge synchronizer, the request line and the request
  // fields out of the bridge reset. A handshake that a bridge reset would cut
  // leaves the target answering an access that the bridge side no longer
  // knows of, and that answer could meet the next request.
  sync_bits #(.WIDTH(1)) acknowledge_sync (
    .clk(bridge_clk), .rst(1'b0), .in(acknowledge), .out(acknowledge_seen)
  );

  sync_bits #(.WIDTH(1)) free_sync (
    .clk(bridge_clk), .rst(bridge_rst), .in(target_free), .out(free_seen)
  );

  // The target's own reset sets this synchronizer without a bridge clock
  // edge, so a target reset during a bridge reset or a stopped bridge clock
  // is still seen.
  reset_sync target_reset_sync (
    .clk(bridge_clk), .rst_in(target_rst), .rst_out(target_reset_seen)
  );

  // Register the hub's request and buses in every crossing, in the same
  // cycle, so that each long route from the hub ends at a register. The hub
  // drives the same buses into every crossing, so every copy needs the keep
  // attribute, or yosys merges them into one.
  logic        entry_request;
  logic        entry_abort;
  logic        entry_write;
  logic [11:0] entry_address;
  logic [31:0] entry_write_data;

  (* keep *)
  always_ff @(posedge bridge_clk or posedge bridge_rst) begin
    if (bridge_rst) begin
      entry_request    <= 1'b0;
      entry_abort      <= 1'b0;
      entry_write      <= 1'b0;
      entry_address    <= '0;
      entry_write_data <= '0;
    end else begin
      entry_request    <= bridge_request;
      entry_abort      <= bridge_abort;
      entry_write      <= bridge_write;
      entry_address    <= bridge_address;
      entry_write_data <= bridge_write_data;
    end
  end

  // Take a request only when the last handshake has ended, the target side
  // has seen the line low since its reset and is not in reset now. The
  // reset term is taken unregistered, because a request raised while the
  // target side leaves reset and dropped a cycle later could leave it a
  // stale high sample to meet the next request's fields.
  logic line_free;
  logic accept;
  logic request_raise;

  assign accept = entry_request && line_free && !request && !request_raise && !target_reset_seen;

  // Load the fields at the accept edge and raise the request one edge later.
  // A bridge reset asserts without a clock edge and can reach some inputs of
  // accept before an edge and others after it, so the fields loaded at that
  // edge may be mixed, but the reset then holds request_raise low and the
  // request never rises on them.
  always_ff @(posedge bridge_clk) begin
    if (accept) begin
      held_write      <= entry_write;
      held_address    <= entry_address;
      held_write_data <= entry_write_data;
    end
  end

  always_ff @(posedge bridge_clk or posedge bridge_rst) begin
    if (bridge_rst) request_raise <= 1'b0;
    else            request_raise <= accept;
  end

  // Lower the request only on the answer or a target reset, never on an abort
  always_ff @(posedge bridge_clk) begin
    if (request_raise)                             request <= 1'b1;
    else if (acknowledge_seen || target_reset_seen) request <= 1'b0;
  end

  // An aborted access, or one that a bridge reset left open, keeps the
  // crossing held until its handshake ends, and its answer is dropped.
  logic draining;

  always_ff @(posedge bridge_clk or posedge bridge_rst) begin
    if (bridge_rst) begin
      draining     <= 1'b1;
      line_free    <= 1'b0;
      bridge_done  <= 1'b0;
      bridge_ready <= 1'b0;
      bridge_held  <= 1'b0;
    end else begin
      if (accept)           draining <= 1'b0;
      else if (entry_abort) draining <= 1'b1;
      line_free    <= !request && !acknowledge_seen && !target_reset_seen && free_seen;
      bridge_done  <= request && acknowledge_seen && !draining;
      bridge_ready <= line_free && !request && !request_raise;
      bridge_held  <= draining && (request || acknowledge_seen);
    end
  end

  // target side
  typedef enum logic [1:0] {
    TARGET_WAIT_LOW,
    TARGET_IDLE,
    TARGET_BUSY,
    TARGET_ANSWER
  } target_state_t;

  target_state_t target_state;
  logic          request_low;
  logic [4:0]    answer_timer;
  logic          answer_late;
  logic          answer_load;
  logic          answer_given;

  // Synchronize the inverted request so that the reset value reads as a
  // request still high. After a reset the target then waits for a real low
  // and never repeats an access that was in flight.
  sync_bits #(.WIDTH(1)) request_sync (
    .clk(target_clk), .rst(target_rst), .in(!request), .out(request_low)
  );

  always_ff @(posedge target_clk or posedge target_rst) begin
    if (target_rst) begin
      target_state   <= TARGET_WAIT_LOW;
      target_free    <= 1'b0;
      acknowledge    <= 1'b0;
      answer_timer   <= '0;
      answer_late    <= 1'b0;
      answer_load    <= 1'b0;
      answer_given   <= 1'b0;
      reg_request    <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
    end else begin
      reg_request <= 1'b0;
      answer_load <= 1'b0;
      unique case (target_state)
        TARGET_WAIT_LOW: begin
          if (request_low) begin
            target_free  <= 1'b1;
            target_state <= TARGET_IDLE;
          end
        end
        TARGET_IDLE: begin
          if (!request_low) begin
            target_free    <= 1'b0;
            reg_request    <= 1'b1;
            reg_write      <= held_write;
            reg_address    <= held_address;
            reg_write_data <= held_write_data;
            answer_timer   <= '0;
            answer_late    <= 1'b0;
            target_state   <= TARGET_BUSY;
          end
        end
        TARGET_BUSY: begin
          answer_timer <= answer_timer + 1'b1;
          answer_late  <= answer_timer == 5'(ANSWER_LIMIT - 1);
          if (answer_load) begin
            acknowledge  <= 1'b1;
            target_state <= TARGET_ANSWER;
          end else if (reg_done || answer_late) begin
            answer_load  <= 1'b1;
            answer_given <= reg_done;
          end
        end
        default: begin
          if (request_low) begin
            acknowledge  <= 1'b0;
            target_free  <= 1'b1;
            target_state <= TARGET_IDLE;
          end
        end
      endcase
    end
  end

  // Take the answer's data and flags in every cycle in which the acknowledge
  // is seen, because the answer is then stable and the hub reads it only
  // with bridge_done. Deciding the load in the state machine put two LUT
  // levels and a long route into the clock enables of the registers.
  always_ff @(posedge bridge_clk or posedge bridge_rst) begin
    if (bridge_rst) begin
      bridge_read_data     <= '0;
      bridge_address_error <= 1'b0;
      bridge_no_answer     <= 1'b0;
    end else if (acknowledge_seen) begin
      bridge_read_data     <= answer_read_data;
      bridge_address_error <= answer_address_error;
      bridge_no_answer     <= answer_no_answer;
    end
  end

  // Keep the answer out of the reset. The bridge side can still see the
  // acknowledge high for two cycles after a target reset clears it, and it
  // must then read the answer that was given.
  //
  // The answer is staged: the port's data and error flag are taken in every
  // cycle, and answer_load, a register set in the cycle of reg_done or the
  // time-out, moves the staged answer in one cycle later, in the same edge
  // that raises the acknowledge. The answer registers' clock enable is then a
  // register and not the state decode, whose route to 34 enables was longer
  // than an SRAM cycle. On a time-out the data is left as it was staged; the
  // hub answers a time-out with zero data and reads the data only without it.
  logic [31:0] answer_stage;
  logic        answer_stage_error;

  always_ff @(posedge target_clk) begin
    answer_stage       <= reg_read_data;
    answer_stage_error <= reg_address_error;
    if (answer_load) begin
      answer_read_data     <= answer_stage;
      answer_address_error <= answer_given && answer_stage_error;
      answer_no_answer     <= !answer_given;
    end
  end

`ifndef SYNTHESIS
  // Stop if the registered time-out flag ever differs from the timer compare
  always @(posedge target_clk) begin
    if (answer_late != (answer_timer == 5'(ANSWER_LIMIT)))
      $fatal(1, "register_crossing: time-out flag %0b at timer %0d", answer_late, answer_timer);
  end
`endif

endmodule
