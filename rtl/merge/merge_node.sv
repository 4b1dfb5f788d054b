// Merge node

module merge_node #(
  parameter bit ROOT  = 1'b0,
  parameter int WIDTH = ROOT ? 64 : 48
) (
  input  logic        clk,
  input  logic        reset,

  // tree control
  input  logic        release_epoch,
  input  logic        floor_valid,
  input  logic [31:0] floor_time,

  // merge time for the root's timestamp rebuild
  input  logic [47:0] merge_time,

  // input A, the lower-numbered subtree
  input  logic        a_valid,
  input  logic [10:0] a_payload,
  input  logic        a_view_valid,
  input  logic [36:0] a_view,
  input  logic        a_idle,
  output logic        a_take,

  // input B
  input  logic        b_valid,
  input  logic [10:0] b_payload,
  input  logic        b_view_valid,
  input  logic [36:0] b_view,
  input  logic        b_idle,
  output logic        b_take,

  // toward the parent
  output logic        out_valid,
  output logic [10:0] out_payload,
  output logic [63:0] out_record,
  output logic        out_view_valid,
  output logic [36:0] out_view,
  output logic        out_idle,
  input  logic        out_take,

  // status
  output logic        busy,
  output logic        late
);

  // Order 32-bit timestamps over a half range, then chips, with one subtraction
  function automatic logic key_less(input logic [36:0] a, input logic [36:0] b);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [36:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = a - b;
    return difference[36];
  endfunction

  logic [1:0]       count;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] second;
  logic             view_valid;
  logic             idle;

  // Compare the two views from registers. A record's key is its unit's view.
  // Every chip under input B is numbered above every chip under input A, so
  // the chip field of the difference never borrows and the timestamps decide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] view_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        b_before_a;

  assign view_difference = b_view[36:5] - a_view[36:5];
  assign b_before_a      = view_difference[31];

  // Decide for both outcomes of the select compare, then pick with it
  logic [1:0] a_go;
  logic [1:0] b_go;
  logic [1:0] push_if;
  logic       floor_hold;
  logic       room;
  logic       push;

  assign room = count != 2'd2 && !floor_hold;

  for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
    assign a_go[outcome] = a_valid && (b_idle || (b_view_valid && outcome == 0));
    assign b_go[outcome] = b_valid && (a_idle || (a_view_valid && outcome == 1));
  end

  assign a_take = b_before_a ? room && a_go[1] : room && a_go[0];
  assign b_take = b_before_a ? room && !a_go[1] && b_go[1] : room && !a_go[0] && b_go[0];
  assign push   = b_before_a ? push_if[1] : push_if[0];

  // Pick the smaller view, which is also the key of the record that goes
  logic        pick_b;
  logic [47:0] chosen;

  assign pick_b = a_idle || (!b_idle && b_before_a);
  assign chosen = pick_b ? {b_view, b_payload} : {a_view, a_payload};

  // Rebuild timestamp bits 47:32 in the root. Of the merge time's bits 47:32
  // less one, as they are, and plus one, take the value that puts the record
  // within 2^31 units of the merge time.
  logic [WIDTH-1:0] chosen_full;

  if (ROOT) begin : g_rebuild
    logic [31:0]      rebuild_low;
    logic [2:0][15:0] rebuild_high;
    logic [15:0]      a_high;
    logic [15:0]      b_high;

    // keep apart from the tree's floor, which shares bits 29:0
    (* keep *)
    always_ff @(posedge clk) begin
      rebuild_low     <= merge_time[31:0];
      rebuild_high[0] <= merge_time[47:32] - 16'd1;
      rebuild_high[1] <= merge_time[47:32];
      rebuild_high[2] <= merge_time[47:32] + 16'd1;
    end

    function automatic logic [15:0] rebuild(input logic [31:0] time_low);
      /* verilator lint_off UNUSEDSIGNAL */
      logic [32:0] difference;
      /* verilator lint_on UNUSEDSIGNAL */
      difference = {1'b0, time_low} - {1'b0, rebuild_low};
      case (difference[32:31])
        2'b10:   return rebuild_high[2];
        2'b01:   return rebuild_high[0];
        default: return rebuild_high[1];
      endcase
    endfunction

    assign a_high      = rebuild(a_view[36:5]);
    assign b_high      = rebuild(b_view[36:5]);
    assign chosen_full = {pick_b ? b_high : a_high, chosen};
  end else begin : g_narrow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] unused_time;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_time = merge_time;
    assign chosen_full = chosen;
  end

  // Load the head on take and the second record behind it. The head's key
  // field is the view, so the parent reads a record without a mux. The second
  // register loads whenever it holds no record, because it is read only when
  // two are held, which keeps the compares off its load enable.
  logic head_load;
  logic second_load;

  assign head_load   = out_take || count == 2'd0;
  assign second_load = out_take || count != 2'd2;

  always_ff @(posedge clk) begin
    if (head_load)
      head <= count == 2'd2 ? second : chosen_full;
    if (second_load)
      second <= chosen_full;
  end

  // Track fill level, view and idle
  logic inputs_idle;
  logic inputs_view_valid;
  logic filled_next;

  assign inputs_idle       = a_idle && b_idle;
  assign inputs_view_valid = !inputs_idle && (a_idle || a_view_valid) && (b_idle || b_view_valid);
  assign filled_next       = out_take ? count == 2'd2 || push : count != 2'd0 || push;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      count      <= 2'd0;
      view_valid <= 1'b0;
      idle       <= 1'b1;
    end else if (release_epoch) begin
      count      <= count - 2'(out_take) + 2'(push);
      view_valid <= 1'b0;
      idle       <= 1'b1;
    end else begin
      count      <= count - 2'(out_take) + 2'(push);
      view_valid <= filled_next || inputs_view_valid;
      idle       <= !filled_next && inputs_idle;
    end
  end

  // Drop late records in the root only. Below it every record goes up, so
  // the nodes need no last key and no floor. The root's last key is the
  // largest key sent, so a record that a lower node would have dropped is
  // dropped there instead, and every other record still passes.
  if (ROOT) begin : g_late
    logic        floor_ready;
    logic [31:0] floor;
    logic        last_valid;
    logic [36:0] last_key;
    logic        a_late;
    logic        b_late;
    logic        drop;

    // Copy the root region's floor, two cycles older than the tree's own
    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
      if (reset)
        floor_ready <= 1'b0;
      else
        floor_ready <= floor_valid;
    end

    (* keep *)
    always_ff @(posedge clk)
      floor <= floor_time;

    // Check both views against the last key beside the select compare
    assign a_late = last_valid && key_less(a_view, last_key);
    assign b_late = last_valid && key_less(b_view, last_key);

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
      assign push_if[outcome] = room && (a_go[outcome] ? !a_late : b_go[outcome] && !b_late);
    end

    assign drop = (a_take || b_take) && !push;

    // Raise a stale last key to the floor
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] last_lead;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        last_below_floor;
    logic        pushed;

    assign last_lead        = last_key[36:5] - floor;
    assign last_below_floor = floor_ready && (!last_valid || last_lead[31]);

    // Take nothing for a cycle when the key just pushed lies below the floor,
    // so that the raise comes before the next push and every record below the
    // floor meets a last key at the floor. After a cycle without a push the
    // last key is at least the floor of that cycle, so no hold is needed.
    assign floor_hold = last_below_floor && pushed;

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        last_valid <= 1'b0;
        pushed     <= 1'b0;
        late       <= 1'b0;
      end else if (release_epoch) begin
        last_valid <= 1'b0;
        pushed     <= 1'b0;
        late       <= 1'b0;
      end else begin
        late   <= drop;
        pushed <= push;
        if (push || last_below_floor)
          last_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        last_key <= chosen[47:11];
      else if (last_below_floor)
        last_key <= {floor, 5'd0};
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!reset && floor_ready) begin
        if (last_valid && a_valid && !near(a_view, last_key))
          $fatal(1, "merge_node: key %h too far from last key %h", a_view, last_key);
        if (last_valid && b_valid && !near(b_view, last_key))
          $fatal(1, "merge_node: key %h too far from last key %h", b_view, last_key);
      end
    end
`endif
  end else begin : g_forward
    /* verilator lint_off UNUSEDSIGNAL */
    logic        unused_floor_valid;
    logic [31:0] unused_floor;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_floor_valid = floor_valid;
    assign unused_floor       = floor_time;
    assign push_if            = {room && (a_go[1] || b_go[1]), room && (a_go[0] || b_go[0])};
    assign floor_hold         = 1'b0;
    assign late               = 1'b0;
  end

  // Show the parent the head
  assign out_valid      = count != 2'd0;
  assign out_payload    = head[10:0];
  assign out_record     = 64'(head);
  assign out_view_valid = view_valid;
  assign out_view       = head[47:11];
  assign out_idle       = idle;
  assign busy           = count != 2'd0;

`ifndef SYNTHESIS
  // Stop when two compared keys lie 2^30 + 2^29 units or more apart
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic near(input logic [36:0] a, input logic [36:0] b);
    logic [31:0] difference;
    difference = a[36:5] - b[36:5];
    return difference < 32'h6000_0000 || difference > 32'hA000_0000;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic views_checked;

  always @(posedge clk or posedge reset) begin
    if (reset)
      views_checked <= 1'b0;
    else
      views_checked <= floor_valid;
  end

  always @(posedge clk) begin
    if (!reset && views_checked && a_view_valid && b_view_valid && !near(a_view, b_view))
      $fatal(1, "merge_node: views %h and %h too far apart", a_view, b_view);
  end
`endif

endmodule
