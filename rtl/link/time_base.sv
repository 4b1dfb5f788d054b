// Time base and epochs

module time_base
  import abiuret_pkg::*;
(
  // command domain
  input  logic                   clk_command,
  input  logic                   rst_command,
  input  logic                   sync_start,        // start bit of a SYNC frame is on the outputs
  input  logic [LINKS-1:0]       sync_silent,       // chips in training at sync_start
  input  logic                   step_valid,        // testbench only, tied off in the image
  input  logic [47:0]            step_units,
  output logic [47:0]            command_time,
  output logic                   command_epoch_valid,
  output logic [47:0]            command_epoch_start,
  output logic [11:0]            command_epoch_number,

  // left word domain, links 0-15
  input  logic                   clk_word_left,
  input  logic                   rst_word_left,
  output logic [47:0]            left_time,
  output logic                   left_tick_microsecond,
  output logic                   left_tick_interval,
  output logic                   left_epoch_valid,
  output logic [47:0]            left_epoch_start,
  output logic [11:0]            left_epoch_number,
  output logic                   left_epoch_event,
  output logic [LINKS_PER_SIDE-1:0] left_epoch_silent,

  // right word domain, links 16-31
  input  logic                   clk_word_right,
  input  logic                   rst_word_right,
  output logic [47:0]            right_time,
  output logic                   right_tick_microsecond,
  output logic                   right_tick_interval,
  output logic                   right_epoch_valid,
  output logic [47:0]            right_epoch_start,
  output logic [11:0]            right_epoch_number,
  output logic                   right_epoch_event,
  output logic [LINKS_PER_SIDE-1:0] right_epoch_silent,

  // merge domain
  input  logic                   clk_merge,
  input  logic                   rst_merge,
  output logic [47:0]            merge_time,
  output logic                   epoch_next_valid,
  output logic [47:0]            epoch_next_start,
  output logic [11:0]            epoch_next_number
);

  // The chips zero their counters SYNC_LATENCY reference cycles after the
  // parity bit, so the epoch start is known when the start bit goes out and
  // is sent to the other domains ahead of every acknowledge.
  localparam int          SYNC_CYCLES = COMMAND_FRAME_BITS - 1 + SYNC_LATENCY;
  localparam logic [47:0] SYNC_OFFSET = 48'(SYNC_CYCLES * UNITS_PER_REF);

  localparam int PAYLOAD_BITS = 1 + 48 + 1 + 48 + 12 + LINKS;
  localparam int WORD_ADJUST  = 52 + UNITS_PER_WORD_CLK;

  // advance the time base and record epochs
  always_ff @(posedge clk_command or posedge rst_command) begin
    if (rst_command) begin
      command_time         <= '0;
      command_epoch_valid  <= 1'b0;
      command_epoch_start  <= '0;
    end else begin
      command_time <= command_time + 48'(UNITS_PER_REF) + (step_valid ? step_units : 48'd0);
      if (sync_start) begin
        command_epoch_start  <= command_time + SYNC_OFFSET;
        command_epoch_valid  <= 1'b1;
      end
    end
  end

  // Keep the epoch number through a command domain reset. The merge tree and
  // the readout keep their epoch, and a number that fell back to 0 would look
  // older than theirs, so the first SYNC after the reset takes the next number.
  /* verilator lint_off PROCASSINIT */
  logic numbered = 1'b0;
  logic [11:0] epoch_number_kept = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_command) begin
    if (sync_start) begin
      epoch_number_kept <= numbered ? epoch_number_kept + 12'd1 : 12'd0;
      numbered          <= 1'b1;
    end
  end

  assign command_epoch_number = epoch_number_kept;

  logic [LINKS-1:0] epoch_silent;

  always_ff @(posedge clk_command or posedge rst_command) begin
    if (rst_command)     epoch_silent <= '0;
    else if (sync_start) epoch_silent <= sync_silent;
  end

  // send one payload to every copy
  logic [PAYLOAD_BITS-2:0] payload;
  assign payload = {command_time, command_epoch_valid, command_epoch_start,
                    command_epoch_number, epoch_silent};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINKS-1:0] left_silent_all;
  logic [LINKS-1:0] right_silent_all;
  logic [LINKS-1:0] merge_silent_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             merge_event_unused;
  logic             merge_tick_unused;
  logic             merge_interval_unused;

  // The copy is loaded about three target cycles plus a source cycle after
  // the time base was sampled, which the first step after the load adds back.
  // A step of the time base reloads every copy from the next transfer.
  // The word copies add one more step, because the decoders see them through
  // the registers of time_fanout one word clock cycle later.
  time_copy #(.STEP(UNITS_PER_WORD_CLK), .PERIOD(1), .ADJUST(WORD_ADJUST)) left_copy (
    .source_clk(clk_command), .source_rst(rst_command), .source_reload(step_valid),
    .source_payload(payload),
    .clk(clk_word_left), .rst(rst_word_left),
    .copy_time(left_time), .tick_microsecond(left_tick_microsecond),
    .tick_interval(left_tick_interval),
    .epoch_valid(left_epoch_valid), .epoch_start(left_epoch_start),
    .epoch_number(left_epoch_number), .epoch_event(left_epoch_event),
    .epoch_silent(left_silent_all)
  );

  time_copy #(.STEP(UNITS_PER_WORD_CLK), .PERIOD(1), .ADJUST(WORD_ADJUST)) right_copy (
    .source_clk(clk_command), .source_rst(rst_command), .source_reload(step_valid),
    .source_payload(payload),
    .clk(clk_word_right), .rst(rst_word_right),
    .copy_time(right_time), .tick_microsecond(right_tick_microsecond),
    .tick_interval(right_tick_interval),
    .epoch_valid(right_epoch_valid), .epoch_start(right_epoch_start),
    .epoch_number(right_epoch_number), .epoch_event(right_epoch_event),
    .epoch_silent(right_silent_all)
  );

  time_copy #(.STEP(2 * UNITS_PER_REF), .PERIOD(3), .ADJUST(64)) merge_copy (
    .source_clk(clk_command), .source_rst(rst_command), .source_reload(step_valid),
    .source_payload(payload),
    .clk(clk_merge), .rst(rst_merge),
    .copy_time(merge_time), .tick_microsecond(merge_tick_unused),
    .tick_interval(merge_interval_unused),
    .epoch_valid(epoch_next_valid), .epoch_start(epoch_next_start),
    .epoch_number(epoch_next_number), .epoch_event(merge_event_unused),
    .epoch_silent(merge_silent_unused)
  );

  assign left_epoch_silent  = left_silent_all[LINKS_PER_SIDE-1:0];
  assign right_epoch_silent = right_silent_all[LINKS-1:LINKS_PER_SIDE];

endmodule

