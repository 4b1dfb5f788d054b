// Time base copy

module time_copy
  import abiuret_pkg::*;
#(
  parameter int STEP           = UNITS_PER_WORD_CLK,
  parameter int PERIOD         = 1,       // cycles per STEP
  parameter int ADJUST         = 0,       // first step after a load, time base units
  parameter int TICK_CYCLES    = 100,
  parameter int INTERVAL_TICKS = 1000
) (
  input  logic                     source_clk,
  input  logic                     source_rst,
  input  logic                     source_reload,
  input  logic [48+1+48+12+LINKS-1:0] source_payload,

  input  logic                     clk,
  input  logic                     rst,
  output logic [47:0]              copy_time,
  output logic                     tick_microsecond,
  output logic                     tick_interval,
  output logic                     epoch_valid,
  output logic [47:0]              epoch_start,
  output logic [11:0]              epoch_number,
  output logic                     epoch_event,     // new epoch in the next cycle
  output logic [LINKS-1:0]         epoch_silent     // valid with epoch_event
);

  localparam int PAYLOAD_BITS = 2 + 48 + 1 + 48 + 12 + LINKS;

  // mark the first transfer after a reset or a time step, and which of them
  logic source_first;
  logic source_restart;
  logic source_busy;

  always_ff @(posedge source_clk or posedge source_rst) begin
    if (source_rst) begin
      source_first   <= 1'b1;
      source_restart <= 1'b1;
    end else begin
      if (source_reload)     source_first <= 1'b1;
      else if (!source_busy) source_first <= 1'b0;
      if (!source_busy)      source_restart <= 1'b0;
    end
  end

  logic                    received;
  logic [PAYLOAD_BITS-1:0] received_payload;

  bus_sync #(.WIDTH(PAYLOAD_BITS)) transfer (
    .source_clk(source_clk), .source_rst(source_rst),
    .source_valid(1'b1), .source_data({source_restart, source_first, source_payload}),
    .source_busy(source_busy),
    .target_clk(clk), .target_rst(rst),
    .target_valid(received), .target_data(received_payload)
  );

  logic             restart;
  logic             first;
  logic [47:0]      received_time;
  logic             received_valid;
  logic [47:0]      received_start;
  logic [11:0]      received_number;
  logic [LINKS-1:0] received_silent;
  assign {restart, first, received_time, received_valid, received_start, received_number,
          received_silent} = received_payload;

  // Skip the first transfer after a reset, whose value may have been taken
  // long before this side left reset, and load the copy from the next one.
  localparam int PHASE_BITS = $clog2(PERIOD + 1);
  localparam logic [PHASE_BITS-1:0] PERIOD_LAST = PHASE_BITS'(PERIOD - 1);

  logic                  loaded;
  logic                  skip;
  logic                  adjust;
  logic [PHASE_BITS-1:0] phase;

  // The first step after a load adds the transfer latency instead.
  logic [47:0] step;
  always_comb begin
    if (adjust)                    step = 48'(ADJUST);
    else if (phase == PERIOD_LAST) step = 48'(STEP);
    else                           step = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loaded    <= 1'b0;
      skip      <= 1'b1;
      adjust    <= 1'b0;
      copy_time <= '0;
      phase     <= '0;
    end else if (received && skip) begin
      skip <= 1'b0;
    end else if (received && (!loaded || first)) begin
      loaded    <= 1'b1;
      adjust    <= 1'b1;
      copy_time <= received_time;
      phase     <= '0;
    end else begin
      adjust    <= 1'b0;
      copy_time <= copy_time + step;
      phase     <= (phase == PERIOD_LAST) ? '0 : phase + 1'b1;
    end
  end

  logic [47:0] next_start;
  logic [11:0] next_number;

  // Raise the event into two equal registers, the output and a copy for this
  // block's own registers, because the output also drives a register at
  // every decoder of the side and was placed away from the registers it
  // enables here. Both carry keep, because yosys merges equal flip-flops
  // otherwise.
  logic        raise_event;
  logic        event_held;
  logic [11:0] compare_number;

  assign raise_event = !event_held && received && received_valid && !restart && epoch_valid
                       && received_number != compare_number;

  // Compare against a copy of the epoch number kept next to the event logic,
  // because the output drives the group registers of every decoder.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                                        compare_number <= '0;
    else if (event_held)                                            compare_number <= next_number;
    else if (received && received_valid && !restart && !epoch_valid) compare_number <= received_number;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_event <= 1'b0;
      event_held  <= 1'b0;
    end else begin
      epoch_event <= raise_event;
      event_held  <= raise_event;
    end
  end

  // Take the next epoch from every transfer. It is used only in the cycle
  // after a transfer that raised the event, so the wide load needs no
  // compare in front of its enable.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_start  <= '0;
      next_number <= '0;
    end else if (received) begin
      next_start  <= received_start;
      next_number <= received_number;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_silent <= '0;
    end else if (raise_event) begin
      epoch_silent <= received_silent;
    end
  end

  // Load the first epoch quietly and raise epoch_event for later ones. A
  // transfer marked restart follows a reset of the time base, and the startup
  // SYNC may already be in it, so the epoch is dropped for one transfer to
  // take every link down before the new epoch loads. A time step reloads the
  // copy but keeps the epoch.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      epoch_valid  <= 1'b0;
      epoch_start  <= '0;
      epoch_number <= '0;
    end else begin
      if (event_held) begin
        epoch_start  <= next_start;
        epoch_number <= next_number;
      end else if (received) begin
        if (!received_valid || restart) begin
          epoch_valid <= 1'b0;
        end else if (!epoch_valid) begin
          epoch_valid  <= 1'b1;
          epoch_start  <= received_start;
          epoch_number <= received_number;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // stop when the compare copy leaves the epoch number
  always @(posedge clk) begin
    if (!rst && compare_number != epoch_number)
      $fatal(1, "time_copy: compare_number differs from epoch_number");
  end
`endif

  // count microsecond ticks and error intervals from the local reset
  localparam int TICK_BITS     = $clog2(TICK_CYCLES);
  localparam int INTERVAL_BITS = $clog2(INTERVAL_TICKS);
  localparam logic [TICK_BITS-1:0]     TICK_LAST     = TICK_BITS'(TICK_CYCLES - 1);
  localparam logic [INTERVAL_BITS-1:0] INTERVAL_LAST = INTERVAL_BITS'(INTERVAL_TICKS - 1);

  logic [TICK_BITS-1:0]     tick_count;
  logic [INTERVAL_BITS-1:0] interval_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tick_count       <= '0;
      interval_count   <= '0;
      tick_microsecond <= 1'b0;
      tick_interval    <= 1'b0;
    end else begin
      tick_microsecond <= 1'b0;
      tick_interval    <= 1'b0;
      if (tick_count == TICK_LAST) begin
        tick_count       <= '0;
        tick_microsecond <= 1'b1;
        if (interval_count == INTERVAL_LAST) begin
          interval_count <= '0;
          tick_interval  <= 1'b1;
        end else begin
          interval_count <= interval_count + 1'b1;
        end
      end else begin
        tick_count <= tick_count + 1'b1;
      end
    end
  end

endmodule
