// Register hub

module register_hub
  import abiuret_pkg::*;
#(
  parameter int TIMEOUT = 256
) (
  input  logic              clk,
  input  logic              rst,

  // master port from the bridge
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:0]       access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [1:0]        access_status,
  output logic [31:0]       access_read_data,

  // register crossings, index is the domain number less one
  output logic [5:0]        target_request,
  output logic [5:0]        target_abort,
  output logic              target_write,
  output logic [11:0]       target_address,
  output logic [31:0]       target_write_data,
  input  logic [5:0]        target_ready,
  input  logic [5:0]        target_done,
  input  logic [5:0][31:0]  target_read_data,
  input  logic [5:0]        target_address_error,
  input  logic [5:0]        target_no_answer,

  // supervisor status of the same domains, asynchronous
  input  logic [5:0]        target_in_reset,
  input  logic [5:0]        target_clock_lost,

  // eye-scan memories, data three cycles after the address
  output logic [10:0]       eye_read_address,
  input  logic [7:0]        eye_left_read_data,
  input  logic [7:0]        eye_right_read_data
);

  localparam logic [31:0] IDENTIFICATION = 32'hAB1E_0001;

  localparam logic [11:0] REGISTER_IDENTIFICATION = 12'h000;
  localparam logic [11:0] REGISTER_SCRATCH        = 12'h001;
  localparam logic [11:0] REGISTER_DOMAIN_STATUS  = 12'h002;
  localparam logic [11:0] REGISTER_RESET_ERRORS   = 12'h003;
  localparam logic [11:0] REGISTER_TIMEOUTS       = 12'h004;

  // domain status on the bridge clock
  logic [5:0] in_reset;
  logic [5:0] clock_lost;

  sync_bits #(.WIDTH(12)) status_sync (
    .clk(clk), .rst(rst),
    .in({target_clock_lost, target_in_reset}),
    .out({clock_lost, in_reset})
  );

  // Raise a request only once a domain has been out of reset, and the hub
  // itself out of reset, for 255 cycles. The target side has then seen the
  // request line low since its reset, and any answer to an access cut off by
  // a reset of this domain has come and gone, so it cannot be taken for the
  // answer to a new access.
  logic [5:0][7:0] settle_count;
  logic [5:0]      settled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle_count <= '0;
    end else begin
      for (int d = 0; d < 6; d++) begin
        if (in_reset[d])                settle_count[d] <= '0;
        else if (settle_count[d] != '1) settle_count[d] <= settle_count[d] + 1'b1;
      end
    end
  end

  for (genvar d = 0; d < 6; d++) begin : settle
    assign settled[d] = settle_count[d] == '1;
  end

  // Register every answer and status at the hub input. The crossings sit
  // near their domains across the die, so each long route gets a cycle of its
  // own. The domain status takes the same stage, so an answer and a reset
  // that reach the input registers together are seen together.
  logic [5:0]       answer_ready;
  logic [5:0]       answer_done;
  logic [5:0][31:0] answer_read_data;
  logic [5:0]       answer_address_error;
  logic [5:0]       answer_no_answer;
  logic [5:0]       answer_failed;
  logic [7:0]       eye_left_data;
  logic [7:0]       eye_right_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      answer_ready         <= '0;
      answer_done          <= '0;
      answer_read_data     <= '0;
      answer_address_error <= '0;
      answer_no_answer     <= '0;
      answer_failed        <= '1;
      eye_left_data        <= '0;
      eye_right_data       <= '0;
    end else begin
      answer_ready         <= target_ready;
      answer_done          <= target_done;
      answer_read_data     <= target_read_data;
      answer_address_error <= target_address_error;
      answer_no_answer     <= target_no_answer;
      answer_failed        <= in_reset | clock_lost;
      eye_left_data        <= eye_left_read_data;
      eye_right_data       <= eye_right_read_data;
    end
  end

  // cycles from the eye address register to the data at the hub input
  localparam int EYE_LATENCY = 4;

  typedef enum logic [2:0] {
    HUB_IDLE,
    HUB_SELECT,
    HUB_WAIT_READY,
    HUB_WAIT_DONE,
    HUB_EYE_ADDRESS,
    HUB_EYE_DATA
  } hub_state_t;

  hub_state_t  hub_state;
  logic [3:0]  domain;
  logic [2:0]  target;
  logic [8:0]  timer;
  logic        target_failed;
  logic        timed_out;
  logic [31:0] scratch;
  logic [31:0] reset_errors;
  logic [31:0] timeouts;

  // Select the addressed domain's answer into registers of its own, so the
  // response logic sees one set of flags. The selection is valid from the
  // cycle after HUB_SELECT.
  logic        chosen_ready;
  logic        chosen_settled;
  logic        chosen_done;
  logic        chosen_failed;
  logic        chosen_address_error;
  logic        chosen_no_answer;
  logic [31:0] chosen_read_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      chosen_ready         <= 1'b0;
      chosen_settled       <= 1'b0;
      chosen_done          <= 1'b0;
      chosen_failed        <= 1'b1;
      chosen_address_error <= 1'b0;
      chosen_no_answer     <= 1'b0;
      chosen_read_data     <= '0;
    end else begin
      chosen_ready         <= 1'b0;
      chosen_settled       <= 1'b0;
      chosen_done          <= 1'b0;
      chosen_failed        <= 1'b0;
      chosen_address_error <= 1'b0;
      chosen_no_answer     <= 1'b0;
      chosen_read_data     <= '0;
      for (int d = 0; d < 6; d++) begin
        if (target == 3'(d)) begin
          chosen_ready         <= answer_ready[d];
          chosen_settled       <= settled[d];
          chosen_done          <= answer_done[d];
          chosen_failed        <= answer_failed[d];
          chosen_address_error <= answer_address_error[d];
          chosen_no_answer     <= answer_no_answer[d];
          chosen_read_data     <= answer_read_data[d];
        end
      end
    end
  end

  assign target_failed = chosen_failed;
  assign timed_out     = timer == 9'(TIMEOUT - 1);

  // local register read
  logic [31:0] local_read_data;
  logic        local_known;
  logic        local_writable;

  always_comb begin
    local_read_data = '0;
    local_known     = 1'b1;
    local_writable  = 1'b0;
    unique case (access_address[11:0])
      REGISTER_IDENTIFICATION: local_read_data = IDENTIFICATION;
      REGISTER_SCRATCH: begin
        local_read_data = scratch;
        local_writable  = 1'b1;
      end
      REGISTER_DOMAIN_STATUS:  local_read_data = {17'd0, clock_lost, 2'd0, in_reset, 1'b0};
      REGISTER_RESET_ERRORS:   local_read_data = reset_errors;
      REGISTER_TIMEOUTS:       local_read_data = timeouts;
      default:                 local_known     = 1'b0;
    endcase
  end

  // answers that need no other domain
  logic [3:0] access_domain;
  logic       eye_window;
  logic       immediate;

  assign access_domain = access_address[15:12];
  assign eye_window    = access_domain == DOMAIN_EYE_LEFT || access_domain == DOMAIN_EYE_RIGHT;
  assign immediate     = access_domain == DOMAIN_BRIDGE
                         || (access_domain > DOMAIN_WORD_RIGHT && !eye_window)
                         || (eye_window && (access_write || access_address[11]));

  // response and error events
  logic        respond;
  logic [1:0]  respond_status;
  logic [31:0] respond_data;
  logic        clear_reset_errors;
  logic        clear_timeouts;

  always_comb begin
    respond            = 1'b0;
    respond_status     = RESPONSE_OK;
    respond_data       = '0;
    clear_reset_errors = 1'b0;
    clear_timeouts     = 1'b0;
    unique case (hub_state)
      HUB_IDLE: begin
        if (access_valid && immediate) begin
          respond        = 1'b1;
          respond_status = RESPONSE_ADDRESS;
          if (access_domain == DOMAIN_BRIDGE && local_known && (!access_write || local_writable)) begin
            respond_status = RESPONSE_OK;
            if (!access_write) begin
              respond_data       = local_read_data;
              clear_reset_errors = access_address[11:0] == REGISTER_RESET_ERRORS;
              clear_timeouts     = access_address[11:0] == REGISTER_TIMEOUTS;
            end
          end
        end
      end
      HUB_WAIT_READY: begin
        if (target_failed) begin
          respond        = 1'b1;
          respond_status = RESPONSE_RESET;
        end else if (timed_out) begin
          respond        = 1'b1;
          respond_status = RESPONSE_TIMEOUT;
        end
      end
      HUB_WAIT_DONE: begin
        // an answer in the same cycle as a reset or clock loss still counts
        if (chosen_done) begin
          respond = 1'b1;
          if (chosen_no_answer) begin
            respond_status = RESPONSE_TIMEOUT;
          end else if (chosen_address_error) begin
            respond_status = RESPONSE_ADDRESS;
          end else begin
            respond_data = target_write ? 32'd0 : chosen_read_data;
          end
        end else if (target_failed) begin
          respond        = 1'b1;
          respond_status = RESPONSE_RESET;
        end else if (timed_out) begin
          respond        = 1'b1;
          respond_status = RESPONSE_TIMEOUT;
        end
      end
      HUB_EYE_DATA: begin
        respond      = 1'b1;
        respond_data = {24'd0, domain == DOMAIN_EYE_LEFT ? eye_left_data : eye_right_data};
      end
      default: ;
    endcase
  end

  // access sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hub_state         <= HUB_IDLE;
      domain            <= '0;
      target            <= '0;
      timer             <= '0;
      target_request    <= '0;
      target_abort      <= '0;
      target_write      <= 1'b0;
      target_address    <= '0;
      target_write_data <= '0;
      eye_read_address  <= '0;
      access_done       <= 1'b0;
      access_status     <= RESPONSE_OK;
      access_read_data  <= '0;
    end else begin
      target_request   <= '0;
      target_abort     <= '0;
      access_done      <= respond;
      access_status    <= respond_status;
      access_read_data <= respond_data;

      unique case (hub_state)
        HUB_IDLE: begin
          if (access_valid) begin
            domain            <= access_domain;
            target            <= 3'(access_domain - 4'd1);
            timer             <= '0;
            target_write      <= access_write;
            target_address    <= access_address[11:0];
            target_write_data <= access_write_data;
            eye_read_address  <= access_address[10:0];
            if (!immediate && eye_window)  hub_state <= HUB_EYE_ADDRESS;
            else if (!immediate) hub_state <= HUB_SELECT;
          end
        end
        HUB_SELECT: hub_state <= HUB_WAIT_READY;
        HUB_WAIT_READY: begin
          if (chosen_settled) timer <= timer + 1'b1;
          if (respond) begin
            hub_state <= HUB_IDLE;
          end else if (chosen_ready && chosen_settled) begin
            target_request[target] <= 1'b1;
            hub_state              <= HUB_WAIT_DONE;
          end
        end
        HUB_WAIT_DONE: begin
          timer <= timer + 1'b1;
          if (respond) begin
            target_abort[target] <= !chosen_done;
            hub_state            <= HUB_IDLE;
          end
        end
        HUB_EYE_ADDRESS: begin
          timer <= timer + 1'b1;
          if (timer == 9'(EYE_LATENCY - 1)) hub_state <= HUB_EYE_DATA;
        end
        default:         hub_state <= HUB_IDLE;
      endcase
    end
  end

  // bridge-domain registers
  logic count_reset_error;
  logic count_timeout;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scratch           <= '0;
      reset_errors      <= '0;
      timeouts          <= '0;
      count_reset_error <= 1'b0;
      count_timeout     <= 1'b0;
    end else begin
      if (hub_state == HUB_IDLE && access_valid && access_write
          && access_domain == DOMAIN_BRIDGE && access_address[11:0] == REGISTER_SCRATCH) begin
        scratch <= access_write_data;
      end

      // count errors one cycle late, well before the next access can arrive
      count_reset_error <= respond && respond_status == RESPONSE_RESET;
      count_timeout     <= respond && respond_status == RESPONSE_TIMEOUT;

      // a count in the cycle of the clearing read lands in the next value
      if (clear_reset_errors)      reset_errors <= {31'd0, count_reset_error};
      else if (count_reset_error)  reset_errors <= reset_errors + {31'd0, reset_errors != '1};
      if (clear_timeouts)          timeouts <= {31'd0, count_timeout};
      else if (count_timeout)      timeouts <= timeouts + {31'd0, timeouts != '1};
    end
  end

endmodule
