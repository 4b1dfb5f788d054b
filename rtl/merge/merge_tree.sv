// Merge tree

module merge_tree
  import abiuret_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // link FIFO read ports
  input  logic [LINKS-1:0]        fifo_empty,
  input  link_entry_t [LINKS-1:0] fifo_data,
  output logic [LINKS-1:0]        fifo_read,

  // time base and epochs
  input  logic [47:0] time_base,
  input  logic        epoch_next_valid,
  input  logic [47:0] epoch_next_start,
  input  logic [11:0] epoch_next_number,

  // merged stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_boundary,
  output logic [63:0] out_record,
  output logic [11:0] out_epoch,

  // status
  output logic [11:0]      epoch_number,
  output logic [31:0]      late_count,
  output logic [LINKS-1:0] link_present,
  output logic [LINKS-1:0] link_done
);

  // Number units in heap order, root 1, node i over 2i and 2i+1, leaf n at 32+n.
  // Below the root a record carries timestamp bits 31:0 only.
  localparam int UNITS = 2 * LINKS;

  logic        unit_valid      [UNITS];
  logic [10:0] unit_payload    [UNITS];
  logic        unit_view_valid [UNITS];
  logic [36:0] unit_view       [UNITS];
  logic        unit_idle       [UNITS];
  logic        unit_take       [UNITS];
  logic [UNITS-1:0] unit_busy;
  logic [UNITS-1:0] unit_late;
  logic [63:0] root_record;

  logic [LINKS-1:0] leaf_running;
  logic [LINKS-1:0] leaf_ahead;

  // Tree control
  logic             freeze;
  logic             release_epoch;
  logic             floor_valid;
  logic [47:0]      floor_time;
  logic [47:0]      merge_time;

  // Find the region of a unit: 0 under node 2, 1 under node 3, 2 the root
  function automatic int region_of(input int unit);
    int ancestor;
    ancestor = unit;
    while (ancestor >= 4) ancestor = ancestor / 2;
    return ancestor >= 2 ? ancestor - 2 : 2;
  endfunction

  // Copy the reset, the release and the floor once per region, so that no
  // control net spans the die. Every unit takes its region's copy, a cycle
  // after the tree's own. The keep attribute stops synthesis from merging
  // the copies again.
  localparam int REGIONS = 3;
  localparam int ROOT_REGION = 2;

  logic        region_reset       [REGIONS];
  logic        region_release     [REGIONS];
  logic        region_floor_valid [REGIONS];
  logic [47:0] region_floor       [REGIONS];

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    logic        reset_copy;
    logic        release_copy;
    logic        floor_valid_copy;
    logic [47:0] floor_copy;

    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
      if (reset) reset_copy <= 1'b1;
      else       reset_copy <= 1'b0;
    end

    (* keep *)
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        release_copy     <= 1'b0;
        floor_valid_copy <= 1'b0;
      end else begin
        release_copy     <= release_epoch;
        floor_valid_copy <= floor_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk)
      floor_copy <= floor_time;

    assign region_reset[region]       = reset_copy;
    assign region_release[region]     = release_copy;
    assign region_floor_valid[region] = floor_valid_copy;
    assign region_floor[region]       = floor_copy;
  end

  logic tree_reset;
  assign tree_reset = region_reset[ROOT_REGION];

  // Copy the region's floor once for each pair of leaves that meet in a level
  // 1 node, to keep its fanout off the read path. The pair's floor is two
  // cycles older than the tree's, so it is lower and drops nothing that the
  // rules keep. The keep attribute stops synthesis from merging the copies of
  // all pairs.
  localparam int PAIRS = LINKS / 2;

  logic [47:0] pair_floor [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [47:0] floor_copy;

    (* keep *)
    always_ff @(posedge clk)
      floor_copy <= region_floor[region_of(LINKS + 2 * pair)];

    assign pair_floor[pair] = floor_copy;
  end

  // Build the leaves
  for (genvar n = 0; n < LINKS; n++) begin : g_leaf
    localparam int REGION = region_of(LINKS + n);

    merge_leaf #(.CHIP(5'(n))) leaf (
      .clk,
      .reset          (region_reset[REGION]),
      .fifo_empty     (fifo_empty[n]),
      .fifo_data      (fifo_data[n]),
      .fifo_read      (fifo_read[n]),
      .tree_epoch     (epoch_number[7:0]),
      .freeze,
      .release_epoch  (region_release[REGION]),
      .floor_valid    (region_floor_valid[REGION]),
      .floor          (pair_floor[n / 2]),
      .out_valid      (unit_valid[LINKS + n]),
      .out_payload    (unit_payload[LINKS + n]),
      .out_view_valid (unit_view_valid[LINKS + n]),
      .out_view       (unit_view[LINKS + n]),
      .out_idle       (unit_idle[LINKS + n]),
      .out_take       (unit_take[LINKS + n]),
      .present        (link_present[n]),
      .running        (leaf_running[n]),
      .ahead          (leaf_ahead[n]),
      .busy           (unit_busy[LINKS + n]),
      .late           (unit_late[LINKS + n])
    );
  end

  // Build the nodes, the root with full timestamps
  for (genvar i = 1; i < LINKS; i++) begin : g_node
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] record;
    /* verilator lint_on UNUSEDSIGNAL */

    localparam int REGION = region_of(i);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] floor;
    /* verilator lint_on UNUSEDSIGNAL */

    assign floor = region_floor[REGION];

    merge_node #(.ROOT(i == 1)) node (
      .clk,
      .reset          (region_reset[REGION]),
      .release_epoch  (region_release[REGION]),
      .floor_valid    (region_floor_valid[REGION]),
      .floor_time     (floor[31:0]),
      .merge_time,
      .a_valid        (unit_valid[2 * i]),
      .a_payload      (unit_payload[2 * i]),
      .a_view_valid   (unit_view_valid[2 * i]),
      .a_view         (unit_view[2 * i]),
      .a_idle         (unit_idle[2 * i]),
      .a_take         (unit_take[2 * i]),
      .b_valid        (unit_valid[2 * i + 1]),
      .b_payload      (unit_payload[2 * i + 1]),
      .b_view_valid   (unit_view_valid[2 * i + 1]),
      .b_view         (unit_view[2 * i + 1]),
      .b_idle         (unit_idle[2 * i + 1]),
      .b_take         (unit_take[2 * i + 1]),
      .out_valid      (unit_valid[i]),
      .out_payload    (unit_payload[i]),
      .out_record     (record),
      .out_view_valid (unit_view_valid[i]),
      .out_view       (unit_view[i]),
      .out_idle       (unit_idle[i]),
      .out_take       (unit_take[i]),
      .busy           (unit_busy[i]),
      .late           (unit_late[i])
    );

    if (i == 1) begin : g_root
      assign root_record = record;
    end
  end

  // Tie off unit 0
  assign unit_valid[0]      = 1'b0;
  assign unit_payload[0]    = '0;
  assign unit_view_valid[0] = 1'b0;
  assign unit_view[0]       = '0;
  assign unit_idle[0]       = 1'b1;
  assign unit_busy[0]       = 1'b0;
  assign unit_late[0]       = 1'b0;

  // Collect barrier conditions in each half, then for the tree. Every half
  // samples the same cycle, so the tree sees one consistent snapshot.
  logic [1:0] half_running;
  logic [1:0] half_ahead;
  logic [1:0] half_busy;
  logic       root_busy;
  logic       any_running;
  logic       any_ahead;
  logic       any_busy;
  logic       epoch_pending;

  function automatic logic [UNITS-1:0] region_mask(input int region);
    logic [UNITS-1:0] mask;
    mask = '0;
    for (int unit = 1; unit < UNITS; unit++) mask[unit] = region_of(unit) == region;
    return mask;
  endfunction

  for (genvar half = 0; half < 2; half++) begin : g_half
    localparam logic [UNITS-1:0] MASK = region_mask(half);

    logic running;
    logic ahead;
    logic busy;

    always_ff @(posedge clk or posedge region_reset[half]) begin
      if (region_reset[half]) begin
        running <= 1'b1;
        ahead   <= 1'b0;
        busy    <= 1'b1;
      end else begin
        running <= |leaf_running[LINKS_PER_SIDE * half +: LINKS_PER_SIDE];
        ahead   <= |leaf_ahead[LINKS_PER_SIDE * half +: LINKS_PER_SIDE];
        busy    <= |(unit_busy & MASK);
      end
    end

    assign half_running[half] = running;
    assign half_ahead[half]   = ahead;
    assign half_busy[half]    = busy;
  end

  always_ff @(posedge clk or posedge tree_reset) begin
    if (tree_reset) begin
      root_busy     <= 1'b1;
      any_running   <= 1'b1;
      any_ahead     <= 1'b0;
      any_busy      <= 1'b1;
      epoch_pending <= 1'b0;
    end else begin
      root_busy     <= unit_busy[1];
      any_running   <= |half_running;
      any_ahead     <= |half_ahead;
      any_busy      <= |half_busy || root_busy;
      epoch_pending <= epoch_next_valid && epoch_next_number != epoch_number;
    end
  end

  logic barrier_ready;
  assign barrier_ready = !any_running && any_ahead && epoch_pending;

  // Run the epoch barrier
  typedef enum logic [2:0] {
    WAIT_EPOCH,
    RUN,
    FREEZE,
    DRAIN,
    BOUNDARY,
    RELEASE
  } barrier_state_t;

  barrier_state_t state;
  logic [2:0]     settle;
  logic [47:0]    epoch_start;
  logic           boundary_taken;

  assign boundary_taken = state == BOUNDARY && out_ready;

  always_ff @(posedge clk or posedge tree_reset) begin
    if (tree_reset) begin
      state         <= WAIT_EPOCH;
      freeze        <= 1'b1;
      release_epoch <= 1'b0;
      settle        <= 3'd0;
      epoch_number  <= 12'd0;
      epoch_start   <= 48'd0;
      out_boundary  <= 1'b0;
      out_epoch     <= 12'd0;
    end else begin
      release_epoch <= 1'b0;
      case (state)
        WAIT_EPOCH: begin
          if (epoch_next_valid) begin
            epoch_number <= epoch_next_number;
            epoch_start  <= epoch_next_start;
            out_epoch    <= epoch_next_number;
            freeze       <= 1'b0;
            state        <= RUN;
          end
        end
        RUN: begin
          if (barrier_ready) begin
            freeze <= 1'b1;
            settle <= 3'd0;
            state  <= FREEZE;
          end
        end

        // Recheck once reads in flight have reached the flags. The leaves stop
        // a cycle after the freeze and a read reaches the flags three cycles
        // later, so checking five cycles after the freeze leaves one spare.
        FREEZE: begin
          settle <= settle + 3'd1;
          if (settle == 3'd4) begin
            if (barrier_ready) begin
              state <= DRAIN;
            end else begin
              freeze <= 1'b0;
              state  <= RUN;
            end
          end
        end
        DRAIN: begin
          if (!any_busy) begin
            out_boundary <= 1'b1;
            out_epoch    <= epoch_number + 12'd1;
            state        <= BOUNDARY;
          end
        end
        BOUNDARY: begin
          if (out_ready) begin
            out_boundary  <= 1'b0;
            epoch_number  <= epoch_number + 12'd1;
            epoch_start   <= epoch_next_start;
            release_epoch <= 1'b1;
            state         <= RELEASE;
          end
        end
        RELEASE: begin
          freeze <= 1'b0;
          state  <= RUN;
        end
        default: state <= RUN;
      endcase
    end
  end

  // Derive the merge time and floor
  logic [1:0] floor_wait;

  // Keep the floor apart from the root's copy of the merge time, which
  // shares its bits 29:0 and would otherwise take over the floor's fanout
  (* keep *)
  always_ff @(posedge clk) begin
    merge_time <= time_base - epoch_start;
    floor_time <= merge_time - 48'(FLOOR_LAG);
  end

  // Hold the floor invalid while the merge time settles on a new epoch start
  always_ff @(posedge clk or posedge tree_reset) begin
    if (tree_reset) begin
      floor_wait  <= 2'd0;
      floor_valid <= 1'b0;
    end else if (state == WAIT_EPOCH || boundary_taken) begin
      floor_wait  <= 2'd0;
      floor_valid <= 1'b0;
    end else if (floor_wait != 2'd3) begin
      floor_wait <= floor_wait + 2'd1;
    end else begin
      floor_valid <= 1'b1;
    end
  end

  // Drive the output port
  assign unit_take[1] = out_ready && unit_valid[1];
  assign out_valid    = unit_valid[1] || out_boundary;
  assign out_record   = out_boundary ? 64'd0 : root_record;

  // Report link status
  assign link_done = leaf_ahead;

  // List the units half by half, 31 each, with unit 0 and the root in the
  // spare slots, so that every group of eight below lies in one half
  function automatic int unit_at(input int slot);
    int half;
    int index;
    int count;
    half  = slot / LINKS;
    index = slot % LINKS;
    count = 0;
    if (index == LINKS - 1) return half;
    for (int unit = 2; unit < UNITS; unit++) begin
      if (region_of(unit) == half) begin
        if (count == index) return unit;
        count++;
      end
    end
    return 0;
  endfunction

  logic [UNITS-1:0] late_by_half;

  for (genvar slot = 0; slot < UNITS; slot++) begin : g_late_slot
    assign late_by_half[slot] = unit_late[unit_at(slot)];
  end

  // Count late drops in groups of eight units, then in total. The group
  // registers keep the sum of flags from across the die off one path.
  logic [7:0][3:0] late_group;
  logic [6:0]      late_sum;

  always_ff @(posedge clk or posedge tree_reset) begin
    if (tree_reset) begin
      late_group <= '0;
      late_sum   <= 7'd0;
    end else begin
      for (int g = 0; g < 8; g++)
        late_group[g] <= 4'($countones(late_by_half[8 * g +: 8]));
      late_sum <= 7'(late_group[0]) + 7'(late_group[1]) + 7'(late_group[2]) + 7'(late_group[3])
                + 7'(late_group[4]) + 7'(late_group[5]) + 7'(late_group[6]) + 7'(late_group[7]);
    end
  end

  logic [32:0] late_total;

  assign late_total = {1'b0, late_count} + 33'(late_sum);

  always_ff @(posedge clk or posedge tree_reset) begin
    if (tree_reset)
      late_count <= 32'd0;
    else
      late_count <= late_total[32] ? 32'hFFFF_FFFF : late_total[31:0];
  end

endmodule
