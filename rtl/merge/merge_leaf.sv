// Merge leaf

module merge_leaf
  import abiuret_pkg::*;
#(
  parameter logic [4:0] CHIP = 5'd0
) (
  input  logic        clk,
  input  logic        reset,

  // link FIFO read port, first-word fall-through
  input  logic        fifo_empty,
  input  link_entry_t fifo_data,
  output logic        fifo_read,

  // tree control
  input  logic [7:0]  tree_epoch,
  input  logic        freeze,
  input  logic        release_epoch,
  input  logic        floor_valid,
  input  logic [47:0] floor,

  // toward the parent node
  output logic        out_valid,
  output logic [10:0] out_payload,
  output logic        out_view_valid,
  output logic [36:0] out_view,
  output logic        out_idle,
  input  logic        out_take,

  // status
  output logic        present,
  output logic        running,
  output logic        ahead,
  output logic        busy,
  output logic        late
);

  logic        up;
  logic [7:0]  link_epoch;
  logic [23:0] time_high;
  logic        promise_valid;
  logic [47:0] promise_time;
  logic [1:0]  count;
  logic [47:0] head;
  logic [47:0] second;

  assign present = up;
  assign busy    = count != 2'd0;

  // Copy the freeze, the tree epoch and the floor's valid flag into the leaf,
  // to keep their fanout off the read path. The floor itself comes from the
  // pair's copy. The keep attribute stops synthesis from merging the copies
  // of all leaves.
  logic        frozen;
  logic [7:0]  epoch;
  logic        floor_ready;

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frozen      <= 1'b1;
      epoch       <= 8'd0;
      floor_ready <= 1'b0;
    end else begin
      frozen      <= freeze;
      epoch       <= tree_epoch;
      floor_ready <= floor_valid;
    end
  end

  // Take entries from the link FIFO into a two-entry input stage, so that no
  // path runs from the FIFO's output registers, which sit near its block
  // RAMs, through the leaf's compares. The stage fills on its own registers
  // and the FIFO's empty flag only. It behaves as two more FIFO entries and
  // adds one cycle between the FIFO and the leaf.
  logic        entry_empty;
  link_entry_t entry_data;
  logic        entry_read;
  logic        stage_room;
  logic [1:0]  stage_count;
  link_entry_t stage_entry [2];
  logic [1:0]  stage_next_count;

  assign fifo_read        = !fifo_empty && stage_room && !frozen && !ahead;
  assign stage_next_count = stage_count + 2'(fifo_read) - 2'(entry_read);
  assign entry_data       = stage_entry[0];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage_count <= 2'd0;
      stage_room  <= 1'b0;
      entry_empty <= 1'b1;
    end else begin
      stage_count <= stage_next_count;
      stage_room  <= stage_next_count != 2'd2;
      entry_empty <= stage_next_count == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read) begin
      stage_entry[0] <= stage_count == 2'd2 ? stage_entry[1] : fifo_data;
      stage_entry[1] <= fifo_data;
    end else if (fifo_read) begin
      if (stage_count == 2'd0) stage_entry[0] <= fifo_data;
      else                     stage_entry[1] <= fifo_data;
    end
  end

  // Decode the head entry
  logic        is_hit;
  logic        is_marker;
  logic        is_time_high;
  logic        is_control;
  logic [2:0]  control_kind;
  logic [47:0] entry_time;

  assign is_hit       = entry_is_hit(entry_data);
  assign is_marker    = entry_is_marker(entry_data);
  assign is_time_high = entry_is_time_high(entry_data);
  assign is_control   = entry_is_control(entry_data);
  assign control_kind = entry_data[32:30];
  assign entry_time   = {time_high, entry_data[23:0]};

  // Read unless frozen, ahead, or holding a hit with a full buffer
  assign entry_read = !entry_empty && !frozen && !ahead
                      && !(is_hit && running && count == 2'd2);

  // Find entries below the floor on bits 47:24 alone. The time high and the
  // floor are both registers, so the compare is short. An entry up to 2^24
  // units below the floor can pass, which is the same margin that a promise
  // keeps below it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] entry_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_below_floor;
  logic        timed;
  logic        accept;
  logic        push;
  logic        drop;

  assign entry_lead        = time_high - floor[47:24];
  assign entry_below_floor = floor_ready && entry_lead[23];
  assign timed             = entry_read && running && (is_hit || is_marker);
  assign accept            = timed && !entry_below_floor;
  assign push              = accept && is_hit;
  assign drop              = entry_read && is_hit && (!running || entry_below_floor);

  // Raise a promise to the floor once its bits 47:24 fall behind. The compare
  // is registered, so the raise waits a cycle, and it is skipped in a cycle
  // after the promise has moved because the flag still refers to the old one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] promise_lead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        promise_behind;
  logic        promise_moved;
  logic        promise_below_floor;
  logic        promise_load;
  logic [47:0] promise_next;

  assign promise_lead        = promise_time[47:24] - floor[47:24];
  assign promise_below_floor = floor_ready && promise_behind && !promise_moved;
  assign promise_load        = timed || promise_below_floor;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      promise_behind <= 1'b0;
      promise_moved  <= 1'b0;
    end else begin
      promise_behind <= floor_ready && promise_lead[23];
      promise_moved  <= promise_load;
    end
  end

  always_comb begin
    if (accept)
      promise_next = entry_time;
    else if (promise_load)
      promise_next = floor;
    else
      promise_next = promise_time;
  end

  // Decode a control read apart from entry_read, which a full buffer holds
  // back only for hits, to keep the state path short
  logic control_read;
  logic link_down;
  logic epoch_load;
  logic up_next;
  logic state_change;

  assign control_read = !entry_empty && !frozen && !ahead && is_control;
  assign link_down    = control_read && control_kind == CONTROL_LINK_DOWN;
  assign epoch_load   = control_read && (control_kind == CONTROL_LINK_UP
                                         || (control_kind == CONTROL_EPOCH && up));
  assign up_next      = !link_down && (up || (epoch_load && control_kind == CONTROL_LINK_UP));
  assign state_change = link_down || epoch_load;

  // Classify the stored and the arriving link epoch against the tree epoch in
  // parallel, a cycle ahead of use. The tree epoch and its copy change only
  // while the leaves are frozen or absent, so the registered state is never
  // stale when the leaf reads.
  logic [7:0] stored_distance;
  logic [7:0] entry_distance;
  logic       stored_level;
  logic       stored_newer;
  logic       entry_level;
  logic       entry_newer;

  assign stored_distance = link_epoch - epoch;
  assign entry_distance  = entry_data[7:0] - epoch;
  assign stored_level    = stored_distance == 8'd0;
  assign stored_newer    = stored_distance != 8'd0 && !stored_distance[7];
  assign entry_level     = entry_distance == 8'd0;
  assign entry_newer     = entry_distance != 8'd0 && !entry_distance[7];

  // Find the next state as if the leaf were not ahead, and pick with ahead
  // last. An ahead leaf reads nothing, so only the tree epoch can move it.
  logic open_read;
  logic open_load;
  logic open_up;
  logic open_running;
  logic open_ahead;

  assign open_read    = !entry_empty && !frozen && is_control;
  assign open_load    = open_read && (control_kind == CONTROL_LINK_UP
                                      || (control_kind == CONTROL_EPOCH && up));
  assign open_up      = !(open_read && control_kind == CONTROL_LINK_DOWN)
                        && (up || (open_load && control_kind == CONTROL_LINK_UP));
  assign open_running = open_up && (open_load ? entry_level : stored_level);
  assign open_ahead   = open_up && (open_load ? entry_newer : stored_newer);

  // Track link state and promise
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      up            <= 1'b0;
      link_epoch    <= 8'd0;
      running       <= 1'b0;
      ahead         <= 1'b0;
      promise_valid <= 1'b0;
      late          <= 1'b0;
    end else begin
      late    <= drop;
      up      <= up_next;
      running <= ahead ? up && stored_level : open_running;
      ahead   <= ahead ? up && stored_newer : open_ahead;
      if (epoch_load)
        link_epoch <= entry_data[7:0];
      if (release_epoch || state_change)
        promise_valid <= 1'b0;
      else if (timed)
        promise_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read && is_time_high)
      time_high <= entry_data[23:0];
    promise_time <= promise_next;
  end

  // Buffer two records. An empty head holds the promise, so it is the view.
  // The second register loads whenever it holds no record, as in the node.
  logic head_load;
  logic second_load;

  assign head_load   = out_take || count == 2'd0;
  assign second_load = out_take || count != 2'd2;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count - 2'(out_take) + 2'(push);
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head <= count == 2'd2 ? second : {promise_next[31:0], CHIP, entry_data[34:24]};
    if (second_load)
      second <= {entry_time[31:0], CHIP, entry_data[34:24]};
  end

  // Show the parent its view
  assign out_valid      = count != 2'd0;
  assign out_payload    = head[10:0];
  assign out_view       = head[47:11];
  assign out_view_valid = out_valid || (running && promise_valid);
  assign out_idle       = !out_valid && !running;

`ifndef SYNTHESIS
  // Stop on an entry more than 2^29 units ahead of a valid floor. The floor
  // register keeps the last epoch's value while it is not valid.
  logic [47:0] entry_distance_checked;

  assign entry_distance_checked = entry_time - floor;

  always @(posedge clk) begin
    if (!reset && floor_ready && accept && entry_distance_checked >= 48'h6000_0000
        && !entry_distance_checked[47])
      $fatal(1, "merge_leaf %0d: entry time %h too far above floor %h", CHIP, entry_time, floor);
  end
`endif

endmodule
