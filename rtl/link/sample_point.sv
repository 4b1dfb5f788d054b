// Sample point choice for one side

module sample_point
  import abiuret_pkg::*;
#(
  parameter int LINK_COUNT = LINKS_PER_SIDE
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  full_retrain,
  input  logic [LINK_COUNT-1:0] waiting,           // sweep done, choice wanted
  input  logic [6:0]            period,
  input  logic                  calibration_busy,

  // eye-memory reads, in cycles without a count write
  input  logic                  memory_busy,
  output logic [10:0]           read_address,
  input  logic [7:0]            read_data,         // one cycle after the address

  // reports for the calibration
  output logic                  report_strobe,
  output logic                  report_valid,
  output logic [7:0]            report_distance,   // half taps
  output logic                  reports_complete,

  // choice, one cycle to the selected receiver
  output logic [LINK_COUNT-1:0] choice_select,
  output logic [1:0]            choice_rule,
  output logic [6:0]            choice_tap
);

  localparam int RUN_MIN      = 16;
  localparam int DISTANCE_MIN = 2 * 75;
  localparam int DISTANCE_MAX = 2 * 125;

  localparam logic [1:0] RULE_DEAD      = 2'd0;
  localparam logic [1:0] RULE_FULL_EYE  = 2'd1;
  localparam logic [1:0] RULE_TRUNCATED = 2'd2;
  localparam logic [1:0] RULE_LONGEST   = 2'd3;

  typedef enum logic [2:0] {SCAN, PASS, FINISH, WEIGH, CHOOSE, RESULT} step_t;

  step_t                 step;
  logic [LINK_COUNT-1:0] report_pending;
  logic [3:0]            scan;
  logic                  candidate;
  logic                  candidate_report;
  logic [3:0]            candidate_link;
  logic                  reporting;
  logic [3:0]            choice_link;
  logic [7:0]            read_tap;        // 128 once every read is issued
  logic                  fetch_valid;
  logic [6:0]            fetch_tap;
  logic                  count_valid;
  logic [6:0]            count_tap;
  logic [7:0]            count;
  logic                  data_valid;
  logic [6:0]            data_tap;
  logic                  zero;
  logic                  read_enable;

  // run analysis
  logic       in_zero;
  logic       zero_at_start;   // the run starts at tap 0
  logic [7:0] run_length;
  logic [6:0] run_center;
  logic       region_open;
  logic [6:0] region_start;
  logic [6:0] region_last;
  logic [1:0] region_count;
  logic [6:0] first_start;
  logic [6:0] first_end;
  logic [6:0] second_start;
  logic [6:0] second_end;
  logic [6:0] interior_center;
  logic [7:0] interior_length;
  logic [6:0] longest_center;
  logic [7:0] longest_length;

  assign reports_complete = report_pending == '0;
  assign read_address     = {choice_link, read_tap[6:0]};
  assign read_enable      = step == PASS && !read_tap[7] && !memory_busy;

  // Report the period from the first two error regions A and B, in half
  // taps. The three cases of the spec reduce to a sum of two of the
  // differences eB - eA and sB - sA.
  logic [6:0] end_distance;
  logic [6:0] start_distance;
  logic [7:0] distance;
  logic       first_cut;
  logic       second_cut;
  assign first_cut      = first_start == 7'd0;
  assign second_cut     = second_end == 7'd127;
  assign end_distance   = second_end - first_end;
  assign start_distance = second_start - first_start;

  // Choose the sample point. When rule 3 applies the first error region is
  // the only one, with a run 0 to sA - 1 below it and a run eA + 1 to 127
  // above it.
  logic       upper_longer;
  logic [8:0] twice_low;
  logic [8:0] twice_high;
  logic [6:0] low_tap;
  logic [6:0] high_tap;
  logic       truncated;
  logic       low_ok;
  logic       high_ok;
  logic [1:0] rule;
  logic [6:0] rule_tap;

  // Register the length tests too. The lengths are final after FINISH, and
  // the rules are read in CHOOSE, two cycles later; the test of the longest
  // length drove the reset of rule_held through a long route.
  logic longest_none;
  logic interior_any;

  // register the sums a cycle ahead of the result, for timing
  always_ff @(posedge clk) begin
    longest_none <= longest_length == 8'd0;
    interior_any <= interior_length != 8'd0;
    distance     <= {1'b0, second_cut ? start_distance : end_distance} +
                    {1'b0, first_cut ? end_distance : start_distance};
    upper_longer <= {1'b0, first_start} + {1'b0, first_end} < 8'd127;
    twice_low    <= {1'b0, first_start} + {1'b0, first_end} - {2'b0, period};
    twice_high   <= {1'b0, first_start} + {1'b0, first_end} + {2'b0, period};
  end

  assign low_tap   = 7'(twice_low >> 1);
  assign high_tap  = 7'(twice_high >> 1);
  assign truncated = region_count != 2'd0 && !first_cut && first_end != 7'd127;
  assign low_ok    = !twice_low[8] && low_tap < first_start;
  assign high_ok   = !twice_high[8] && high_tap > first_end;

  // Hold the choice a cycle before it is sent, because choice_tap drives
  // every receiver of the side and the rules take several LUT levels.
  logic [1:0] rule_held;
  logic [6:0] rule_tap_held;

  always_ff @(posedge clk) begin
    rule_held     <= rule;
    rule_tap_held <= rule_tap;
  end

  always_comb begin
    if (longest_none) begin
      rule     = RULE_DEAD;
      rule_tap = '0;
    end else if (interior_any) begin
      rule     = RULE_FULL_EYE;
      rule_tap = interior_center;
    end else if (truncated && (low_ok || high_ok)) begin
      // Take the upper candidate only when its run is strictly longer, which
      // for runs 0 to sA - 1 and eA + 1 to 127 means sA + eA < 127.
      rule     = RULE_TRUNCATED;
      rule_tap = (high_ok && (!low_ok || upper_longer)) ? high_tap : low_tap;
    end else begin
      rule     = RULE_LONGEST;
      rule_tap = longest_center;
    end
  end

  logic finish;
  assign finish = step == FINISH;

`ifndef SYNTHESIS
  // Stop when a registered length test differs from its length in CHOOSE,
  // the cycle whose rules rule_held takes
  always @(posedge clk) begin
    if (!rst && step == CHOOSE
        && (longest_none != (longest_length == 8'd0) || interior_any != (interior_length != 8'd0)))
      $fatal(1, "sample_point: length tests %0b %0b stale for lengths %0d %0d in CHOOSE",
             longest_none, interior_any, longest_length, interior_length);
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step             <= SCAN;
      report_pending   <= '1;
      scan             <= '0;
      candidate        <= 1'b0;
      candidate_report <= 1'b0;
      candidate_link   <= '0;
      reporting        <= 1'b0;
      read_tap        <= '0;
      fetch_valid     <= 1'b0;
      fetch_tap       <= '0;
      count_valid     <= 1'b0;
      count_tap       <= '0;
      count           <= '0;
      data_valid      <= 1'b0;
      data_tap        <= '0;
      zero            <= 1'b0;
      in_zero         <= 1'b0;
      zero_at_start   <= 1'b0;
      run_length      <= '0;
      run_center      <= '0;
      region_open     <= 1'b0;
      region_start    <= '0;
      region_last     <= '0;
      region_count    <= '0;
      first_start     <= '0;
      first_end       <= '0;
      second_start    <= '0;
      second_end      <= '0;
      interior_center <= '0;
      interior_length <= '0;
      longest_center  <= '0;
      longest_length  <= '0;
      report_strobe   <= 1'b0;
      report_valid    <= 1'b0;
      report_distance <= '0;
      choice_select   <= '0;
      choice_link     <= '0;
      choice_rule     <= RULE_DEAD;
      choice_tap      <= '0;
    end else begin
      report_strobe <= 1'b0;
      choice_select <= '0;

      // Look at one link a cycle and act on it in the next. A link of a full
      // retrain reports first, and every choice waits for the period.
      candidate        <= waiting[scan] && (report_pending[scan] || !calibration_busy) && !full_retrain;
      candidate_report <= report_pending[scan];
      candidate_link   <= scan;

      // Register the block RAM output next to the memory and test it for
      // zero in a second stage, because the run logic is placed far from
      // the block RAM.
      fetch_valid <= read_enable;
      fetch_tap   <= read_tap[6:0];
      count_valid <= fetch_valid;
      count_tap   <= fetch_tap;
      count       <= read_data;
      data_valid  <= count_valid;
      data_tap    <= count_tap;
      zero        <= count == 8'd0;

      // Follow the runs of clean taps in tap order. One more step after tap
      // 127 records the run and closes the region that reach it.
      if (data_valid && zero) begin
        if (!in_zero) begin
          zero_at_start <= data_tap == 7'd0;
          run_center <= data_tap;
        end else if (!run_length[0]) begin
          run_center <= run_center + 7'd1;
        end
        in_zero    <= 1'b1;
        run_length <= run_length + 8'd1;
      end else if (data_valid || finish) begin
        in_zero    <= 1'b0;
        run_length <= '0;

        // record a run that ends here unless it is a short gap
        if (in_zero && (zero_at_start || run_length >= 8'(RUN_MIN) || finish)) begin
          if (!zero_at_start && !finish && run_length > interior_length) begin
            interior_center <= run_center;
            interior_length <= run_length;
          end
          if (run_length > longest_length) begin
            longest_center <= run_center;
            longest_length <= run_length;
          end
        end

        if (data_valid) begin
          region_last <= data_tap;
          if (!region_open) begin
            region_open  <= 1'b1;
            region_start <= data_tap;
          end
        end
      end

      // keep the first two error regions, each closed by a run that counts or by the end
      if (region_open && ((data_valid && zero && run_length >= 8'(RUN_MIN - 1)) || finish)) begin
        region_open <= 1'b0;
        if (region_count == 2'd0) begin
          first_start <= region_start;
          first_end   <= region_last;
        end
        if (region_count == 2'd1) begin
          second_start <= region_start;
          second_end   <= region_last;
        end
        if (region_count != 2'd2) region_count <= region_count + 2'd1;
      end

      if (full_retrain) begin
        step           <= SCAN;
        report_pending <= '1;
      end else begin
        case (step)
          SCAN: begin
            if (candidate) begin
              choice_link     <= candidate_link;
              reporting       <= candidate_report;
              read_tap        <= '0;
              in_zero         <= 1'b0;
              run_length      <= '0;
              region_open     <= 1'b0;
              region_count    <= '0;
              interior_length <= '0;
              longest_length  <= '0;
              step            <= PASS;
            end
            scan <= scan + 4'd1;
          end

          // read the counts of every tap in order
          PASS: begin
            if (read_enable) read_tap <= read_tap + 8'd1;
            if (read_tap[7] && !fetch_valid && !count_valid && !data_valid) step <= FINISH;
          end

          FINISH: step <= WEIGH;
          WEIGH:  step <= CHOOSE;
          CHOOSE: step <= RESULT;

          RESULT: begin
            if (reporting) begin
              report_strobe               <= 1'b1;
              report_valid                <= region_count == 2'd2 && !(first_cut && second_cut) &&
                                             distance >= 8'(DISTANCE_MIN) && distance <= 8'(DISTANCE_MAX);
              report_distance             <= distance;
              report_pending[choice_link] <= 1'b0;
            end else begin
              choice_select <= LINK_COUNT'(1) << choice_link;
              choice_rule   <= rule_held;
              choice_tap    <= rule_tap_held;
            end
            step <= SCAN;
          end

          default: step <= SCAN;
        endcase
      end
    end
  end

endmodule
