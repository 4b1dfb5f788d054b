// Concentrator formats and constants

package abiuret_pkg;

  // link and device counts
  localparam int LINKS          = 32;
  localparam int LINKS_PER_SIDE = 16;
  localparam int BOARDS         = 4;
  localparam int CHIPS_PER_BOARD = 8;

  // front-end control words
  localparam logic [31:0] WORD_IDLE     = 32'h2C5A_93A5;
  localparam logic [31:0] WORD_TRAIN    = 32'h0F5A_C3B1;
  localparam logic [31:0] WORD_SYNC_ACK = 32'h1B2D_9CA7;

  // time base
  localparam int TIME_BITS          = 48;
  localparam int UNITS_PER_REF      = 16;  // 1.25 ns units per 20 ns reference cycle
  localparam int UNITS_PER_WORD_CLK = 8;   // 10 ns word clock cycle
  localparam int HIT_TIME_BITS      = 20;
  localparam int MARKER_TIME_BITS   = 30;

  // extension window, in 1.25 ns units
  localparam int WINDOW_BACK    = 1 << 17;  // 163.84 us behind local time
  localparam int WINDOW_FORWARD = 1 << 10;  // 1.28 us ahead of local time

  // command frames
  localparam logic [2:0] OP_SYNC      = 3'b001;
  localparam logic [2:0] OP_TRAIN_ON  = 3'b010;
  localparam logic [2:0] OP_TRAIN_OFF = 3'b011;
  localparam int COMMAND_FRAME_BITS = 9;
  localparam int COMMAND_GAP_BITS   = 4;
  localparam int SYNC_LATENCY       = 16;  // reference cycles after the parity bit

  // link training
  localparam int TAPS           = 128;
  localparam int TAP_SETTLE     = 16;
  localparam int TAP_DWELL      = 1024;
  localparam int NOMINAL_PERIOD = 100;   // bit period in taps at the assumed 25 ps step
  localparam int ALIGN_MATCHES  = 8;

  // link FIFO entry, 36 bits
  typedef logic [35:0] link_entry_t;

  function automatic link_entry_t entry_hit(input logic [3:0] channel, input logic [6:0] energy,
                                            input logic [23:0] time_low);
    return {1'b1, channel, energy, time_low};
  endfunction

  function automatic link_entry_t entry_marker(input logic [23:0] time_low);
    return {3'b010, 9'd0, time_low};
  endfunction

  function automatic link_entry_t entry_time_high(input logic [23:0] time_high);
    return {3'b011, 9'd0, time_high};
  endfunction

  localparam logic [2:0] CONTROL_LINK_DOWN = 3'b000;
  localparam logic [2:0] CONTROL_LINK_UP   = 3'b001;
  localparam logic [2:0] CONTROL_EPOCH     = 3'b010;

  function automatic link_entry_t entry_control(input logic [2:0] kind, input logic [7:0] epoch);
    return {3'b000, kind, 22'd0, epoch};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic entry_is_hit(input link_entry_t e);       return e[35]; endfunction
  function automatic logic entry_is_marker(input link_entry_t e);    return e[35:33] == 3'b010; endfunction
  function automatic logic entry_is_time_high(input link_entry_t e); return e[35:33] == 3'b011; endfunction
  function automatic logic entry_is_control(input link_entry_t e);   return e[35:33] == 3'b000; endfunction

  // merged record, 64 bits
  typedef struct packed {
    logic [47:0] timestamp;
    logic [4:0]  chip;
    logic [3:0]  channel;
    logic [6:0]  energy;
  } record_t;

  typedef logic [52:0] merge_key_t;  // {timestamp, chip}

  // a before b: timestamp modulo 2^48 over a half range, then chip
  function automatic logic key_less(input merge_key_t a, input merge_key_t b);
    logic [47:0] difference;
    difference = a[52:5] - b[52:5];
    if (difference == 48'd0) return a[4:0] < b[4:0];
    return difference[47];
  endfunction

  localparam int FLOOR_LAG = 1 << 30;  // last keys trail the merge time by at most 1.34 s

  // blocks
  localparam logic [3:0] BLOCK_DATA     = 4'h1;
  localparam logic [3:0] BLOCK_STATUS   = 4'h2;
  localparam logic [3:0] BLOCK_REGISTER = 4'h3;
  localparam int BLOCK_MAX_RECORDS = 510;
  localparam int BLOCK_TIMEOUT_US  = 100;

  localparam int FLAG_EPOCH_START = 0;
  localparam int FLAG_LOSS        = 1;
  localparam int FLAG_REF_LOST    = 2;
  localparam int FLAG_ECC_FATAL   = 3;
  localparam int FLAG_ECC_FIXED   = 4;
  localparam int FLAG_TIMEOUT     = 5;
  localparam int FLAG_BOUNDARY    = 6;

  // register bus
  localparam logic [3:0] HOST_READ  = 4'h1;
  localparam logic [3:0] HOST_WRITE = 4'h2;

  localparam logic [3:0] DOMAIN_BRIDGE     = 4'h0;
  localparam logic [3:0] DOMAIN_SUPERVISOR = 4'h1;
  localparam logic [3:0] DOMAIN_COMMAND    = 4'h2;
  localparam logic [3:0] DOMAIN_MERGE      = 4'h3;
  localparam logic [3:0] DOMAIN_SRAM       = 4'h4;
  localparam logic [3:0] DOMAIN_WORD_LEFT  = 4'h5;
  localparam logic [3:0] DOMAIN_WORD_RIGHT = 4'h6;
  localparam logic [3:0] DOMAIN_EYE_LEFT   = 4'h8;
  localparam logic [3:0] DOMAIN_EYE_RIGHT  = 4'h9;

  localparam logic [1:0] RESPONSE_OK      = 2'd0;
  localparam logic [1:0] RESPONSE_RESET   = 2'd1;
  localparam logic [1:0] RESPONSE_TIMEOUT = 2'd2;
  localparam logic [1:0] RESPONSE_ADDRESS = 2'd3;

  // saturating counters of the status ports, cleared on read
  function automatic logic [31:0] status_count(input logic [31:0] value, input logic increment,
                                               input logic clear);
    if (clear)                return {31'd0, increment};
    if (increment && ~&value) return value + 32'd1;
    return value;
  endfunction

  // Saturate on a flag bit above the count instead of comparing all 32 bits
  // in the increment. The flag sets on the step past the largest count, and
  // the reported value is all ones from then on.
  function automatic logic [32:0] flagged_count(input logic [32:0] count, input logic increment,
                                                input logic clear);
    if (clear) return {32'd0, increment};
    return count + 33'(increment && !count[32]);
  endfunction

  function automatic logic [31:0] flagged_value(input logic [32:0] count);
    return count[32] ? '1 : count[31:0];
  endfunction

  function automatic logic [31:0] add_saturating(input logic [31:0] value, input logic [31:0] amount);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, amount};
    return sum[32] ? '1 : sum[31:0];
  endfunction

endpackage
