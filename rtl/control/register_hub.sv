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
  input  logic [5:0]        target_held,

  // supervisor status of the same domains, asynchronous
  input  logic [5:0]        target_in_reset,
  input  logic [5:0]        target_clock_lost,

  // eye-scan memories, data three cycles after the address
  output logic [10:0]       eye_read_address,
  input  logic [7:0]        eye_left_read_data,
  input  logic [7:0]        eye_right_read_data
);

  localparam logic [31:0] IDENTIFICATION = 32'hAB1E_0001;
  localparam logic [31:0] RELEASE        = 32'h0001_0002;

  localparam logic [11:0] REGISTER_IDENTIFICATION = 12'h000;
  localparam logic [11:0] REGISTER_SCRATCH        = 12'h001;
  localparam logic [11:0] REGISTER_DOMAIN_STATUS  = 12'h002;
  localparam logic [11:0] REGISTER_RESET_ERRORS   = 12'h003;
  localparam logic [11:0] REGISTER_TIMEOUTS       = 12'h004;
  localparam logic [11:0] REGISTER_RELEASE        = 12'h005;

  // domain status on the bridge clock
  logic [5:0] in_reset;
  logic [5:0] clock_lost;

  sync_bits #(.WIDTH(12)) status_sync (
    .clk(clk), .rst(rst),
    .in({target_clock_lost, target_in_reset}),
    .out({clock_lost, in_reset})
  );

  // Raise a request only once a domain has been out of reset, and the hub
  // itself out of reset, for 255 cycles, so that the target side has seen the
  // request line low since its reset and the crossing is ready again.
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

  // Clear the settled flag with the synchronized reset itself, a cycle ahead
  // of the count. Every crossing registers the request once more before its
  // request line, and the earlier flag keeps a reset that the hub has missed
  // in force at the target until that line is high.
  for (genvar d = 0; d < 6; d++) begin : settle
    assign settled[d] = settle_count[d] == '1 && !in_reset[d];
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
  logic [5:0]       answer_held;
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
      answer_held          <= '0;
      answer_failed        <= '1;
      eye_left_data        <= '0;
      eye_right_data       <= '0;
    end else begin
      answer_ready         <= target_ready;
      answer_done          <= target_done;
      answer_read_data     <= target_read_data;
      answer_address_error <= target_address_error;
      answer_no_answer     <= target_no_answer;
      answer_held          <= target_held;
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
  // cycle after HUB_SELECT. A crossing held by an earlier access refuses an
  // access only after the settling wait, which is long enough for the answer
  // to an access that a bridge reset left open to come back.
  logic        chosen_ready;
  logic        chosen_settled;
  logic        chosen_done;
  logic        chosen_failed;
  logic        chosen_address_error;
  logic        chosen_no_answer;
  logic        chosen_held;
  logic [31:0] chosen_read_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      chosen_ready         <= 1'b0;
      chosen_settled       <= 1'b0;
      chosen_done          <= 1'b0;
      chosen_failed        <= 1'b1;
      chosen_address_error <= 1'b0;
      chosen_no_answer     <= 1'b0;
      chosen_held          <= 1'b0;
      chosen_read_data     <= '0;
    end else begin
      chosen_ready         <= 1'b0;
      chosen_settled       <= 1'b0;
      chosen_done          <= 1'b0;
      chosen_failed        <= 1'b0;
      chosen_address_error <= 1'b0;
      chosen_no_answer     <= 1'b0;
      chosen_held          <= 1'b0;
      chosen_read_data     <= '0;
      for (int d = 0; d < 6; d++) begin
        if (target == 3'(d)) begin
          chosen_ready         <= answer_ready[d];
          chosen_settled       <= settled[d];
          chosen_done          <= answer_done[d];
          chosen_failed        <= answer_failed[d];
          chosen_address_error <= answer_address_error[d];
          chosen_no_answer     <= answer_no_answer[d];
          chosen_held          <= answer_held[d] && settled[d];
          chosen_read_data     <= answer_read_data[d];
        end
      end
    end
  end

  assign target_failed = chosen_failed;
  assign timed_out     = timer == 9'(TIMEOUT - 1);

  // Register the access at the hub input, with its address decoded. The
  // bridge holds the access until its answer, so the registers need no
  // enable, and the target buses are taken from them.
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_write_data;
  logic        request_immediate;
  logic        request_eye;
  logic        request_local;
  logic [5:0]  request_register;

  logic [3:0]  access_domain;
  logic        access_eye;
  logic        access_local;
  logic [5:0]  access_register;

  assign access_domain = access_address[15:12];
  assign access_eye    = access_domain == DOMAIN_EYE_LEFT || access_domain == DOMAIN_EYE_RIGHT;

  // decode the local registers
  always_comb begin
    access_register = '0;
    unique case (access_address[11:0])
      REGISTER_IDENTIFICATION: access_register[0] = 1'b1;
      REGISTER_SCRATCH:        access_register[1] = 1'b1;
      REGISTER_DOMAIN_STATUS:  access_register[2] = 1'b1;
      REGISTER_RESET_ERRORS:   access_register[3] = 1'b1;
      REGISTER_TIMEOUTS:       access_register[4] = 1'b1;
      REGISTER_RELEASE:        access_register[5] = 1'b1;
      default: ;
    endcase
    access_local = access_domain == DOMAIN_BRIDGE && access_register != '0
                   && (!access_write || access_register[1]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_valid      <= 1'b0;
      request_write      <= 1'b0;
      request_address    <= '0;
      request_write_data <= '0;
      request_immediate  <= 1'b0;
      request_eye        <= 1'b0;
      request_local      <= 1'b0;
      request_register   <= '0;
    end else begin
      request_valid      <= access_valid;
      request_write      <= access_write;
      request_address    <= access_address;
      request_write_data <= access_write_data;
      request_immediate  <= access_domain == DOMAIN_BRIDGE
                            || (access_domain > DOMAIN_WORD_RIGHT && !access_eye)
                            || (access_eye && (access_write || access_address[11]));
      request_eye        <= access_eye;
      request_local      <= access_local;
      request_register   <= access_register;
    end
  end

  assign target_write      = request_write;
  assign target_address    = request_address[11:0];
  assign target_write_data = request_write_data;

  // local register read
  logic [31:0] local_read_data;

  always_comb begin
    local_read_data = '0;
    if (request_register[0]) local_read_data |= IDENTIFICATION;
    if (request_register[1]) local_read_data |= scratch;
    if (request_register[2]) local_read_data |= {17'd0, clock_lost, 2'd0, in_reset, 1'b0};
    if (request_register[3]) local_read_data |= reset_errors;
    if (request_register[4]) local_read_data |= timeouts;
    if (request_register[5]) local_read_data |= RELEASE;
  end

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
        if (request_valid && request_immediate) begin
          respond        = 1'b1;
          respond_status = request_local ? RESPONSE_OK : RESPONSE_ADDRESS;
          if (request_local && !request_write) begin
            respond_data       = local_read_data;
            clear_reset_errors = request_register[3];
            clear_timeouts     = request_register[4];
          end
        end
      end
      HUB_WAIT_READY: begin
        if (target_failed) begin
          respond        = 1'b1;
          respond_status = RESPONSE_RESET;
        end else if (chosen_held || timed_out) begin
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
            respond_data = request_write ? 32'd0 : chosen_read_data;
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

  // Decide the request and the abort from the hub's own registers alone.
  // Their registers are placed towards the crossings, and a term of the
  // address decode would add a long route to every one of them.
  logic give_up;
  assign give_up = target_failed || timed_out;

  // access sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hub_state        <= HUB_IDLE;
      domain           <= '0;
      target           <= '0;
      timer            <= '0;
      target_request   <= '0;
      target_abort     <= '0;
      eye_read_address <= '0;
      access_done      <= 1'b0;
      access_status    <= RESPONSE_OK;
      access_read_data <= '0;
    end else begin
      target_request   <= '0;
      target_abort     <= '0;
      access_done      <= respond;
      access_status    <= respond_status;
      access_read_data <= respond_data;

      unique case (hub_state)
        HUB_IDLE: begin
          if (request_valid) begin
            domain           <= request_address[15:12];
            target           <= 3'(request_address[15:12] - 4'd1);
            timer            <= '0;
            eye_read_address <= request_address[10:0];
            if (!request_immediate && request_eye) hub_state <= HUB_EYE_ADDRESS;
            else if (!request_immediate)           hub_state <= HUB_SELECT;
          end
        end
        HUB_SELECT: hub_state <= HUB_WAIT_READY;
        HUB_WAIT_READY: begin
          if (chosen_settled) timer <= timer + 1'b1;
          if (give_up || chosen_held) begin
            hub_state <= HUB_IDLE;
          end else if (chosen_ready && chosen_settled) begin
            target_request[target] <= 1'b1;
            hub_state              <= HUB_WAIT_DONE;
          end
        end
        HUB_WAIT_DONE: begin
          timer <= timer + 1'b1;
          if (chosen_done) begin
            hub_state <= HUB_IDLE;
          end else if (give_up) begin
            target_abort[target] <= 1'b1;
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
      if (hub_state == HUB_IDLE && request_valid && request_local && request_write) begin
        scratch <= request_write_data;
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
