// Front-end command outputs

module command_unit
  import abiuret_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_start,
  input  logic                   rst_output,

  // training requests from the receivers, four-phase
  input  logic [LINKS-1:0]       command_request,
  input  logic [LINKS-1:0][2:0]  command_opcode,
  output logic [LINKS-1:0]       command_done,

  // command outputs, one bit per reference cycle
  output logic [BOARDS-1:0]      command_out,

  // SYNC to the time base
  output logic                   sync_start,
  output logic [LINKS-1:0]       sync_silent,
  input  logic                   epoch_valid,
  input  logic [47:0]            epoch_start,
  input  logic [11:0]            epoch_number,

  // local registers
  input  logic                   reg_request,
  input  logic                   reg_write,
  input  logic [11:0]            reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   reg_done,
  output logic [31:0]            reg_read_data,
  output logic                   reg_address_error
);

  localparam int PHASE_IDLE   = 63;
  localparam int FRAME_LAST   = COMMAND_FRAME_BITS - 1;
  localparam int GAP_DONE     = FRAME_LAST + COMMAND_GAP_BITS;
  localparam int SYNC_QUIET   = 32;
  localparam int SYNC_DONE    = FRAME_LAST + SYNC_QUIET;
  localparam int SYNC_ZERO    = FRAME_LAST + SYNC_LATENCY;
  localparam int SYNC_SPACING = 16384;

  localparam logic [11:0] ADDRESS_SYNC        = 12'h000;
  localparam logic [11:0] ADDRESS_RAW         = 12'h001;
  localparam logic [11:0] ADDRESS_TRAINING    = 12'h002;
  localparam logic [11:0] ADDRESS_EPOCH       = 12'h003;
  localparam logic [11:0] ADDRESS_START_LOW   = 12'h004;
  localparam logic [11:0] ADDRESS_START_HIGH  = 12'h005;

  function automatic logic [8:0] make_frame(input logic broadcast, input logic [2:0] chip,
                                            input logic [2:0] opcode);
    logic [7:0] head;
    head = {1'b1, broadcast, chip, opcode};
    return {head, ^head[6:0]};
  endfunction

  localparam logic [8:0] SYNC_FRAME = make_frame(1'b1, 3'd0, OP_SYNC);

  // Take the unit's own reset two cycles after the domain or start reset
  // asserts, and release it with the later of them. Only the output reset
  // clears the serializers and the training mask, so a frame under way is
  // always finished, and every input they take from the rest of the unit
  // changes only on a clock edge.
  logic rst_held;
  logic running;
  logic rst_unit;

  assign rst_held = rst || rst_start;

  sync_bits #(.WIDTH(1)) reset_seen (
    .clk(clk), .rst(rst_output), .in(!rst_held), .out(running)
  );

  // The AND cannot glitch, because both resets always last longer than the
  // two stages of reset_seen.
  assign rst_unit = rst_held && !running;

  // Copy the opcodes every cycle and build frames from the copy only. A
  // receiver holds its opcode from the rise of its request until done falls,
  // and the request takes three stages, so the copy read with a new request
  // was taken at least two cycles after the opcode settled.
  logic [LINKS-1:0] request_seen;
  logic [2:0]       opcode_taken [LINKS];

  sync_bits #(.WIDTH(LINKS), .STAGES(3)) request_sync (
    .clk(clk), .rst(rst_unit), .in(command_request), .out(request_seen)
  );

  always_ff @(posedge clk or posedge rst_unit) begin
    if (rst_unit) begin
      for (int n = 0; n < LINKS; n++) opcode_taken[n] <= OP_TRAIN_ON;
    end else begin
      for (int n = 0; n < LINKS; n++) opcode_taken[n] <= command_opcode[n];
    end
  end

  // SYNC and raw command requests
  logic       sync_pending;
  logic       raw_pending;
  logic [2:0] raw_opcode;
  logic [4:0] raw_link;
  logic       raw_broadcast;
  logic       register_sync;
  logic       register_raw;

  assign register_sync = reg_request && reg_write && reg_address == ADDRESS_SYNC;
  assign register_raw  = reg_request && reg_write && reg_address == ADDRESS_RAW;

  // board serializers
  logic [5:0]             phase [BOARDS];
  logic [7:0]             shift [BOARDS];
  logic [2:0]             owner [BOARDS];
  logic [BOARDS-1:0]      owner_valid;
  logic [2:0]             pointer [BOARDS];
  logic [4:0]             sync_hold;
  logic [14:0]            sync_age;
  logic [LINKS-1:0]       training;

  logic                   sync_go;
  logic                   frames_allowed;
  logic [BOARDS-1:0]      board_free;
  logic [BOARDS-1:0]      board_raw;
  logic [BOARDS-1:0]      board_train;
  logic [2:0]             board_chip [BOARDS];
  logic [8:0]             board_frame [BOARDS];

  always_comb begin
    sync_go = running && sync_pending && sync_age == 15'(SYNC_SPACING - 1);
    for (int b = 0; b < BOARDS; b++) begin
      if (phase[b] < 6'(SYNC_DONE)) sync_go = 1'b0;
    end
    frames_allowed = running && sync_hold == '0 && !(sync_pending && sync_age == 15'(SYNC_SPACING - 1));

    for (int b = 0; b < BOARDS; b++) begin
      logic [7:0] eligible;
      board_free[b]  = frames_allowed && phase[b] >= 6'(GAP_DONE);
      board_raw[b]   = board_free[b] && raw_pending && raw_link[4:3] == 2'(b);
      board_train[b] = 1'b0;
      board_chip[b]  = '0;
      for (int c = 0; c < CHIPS_PER_BOARD; c++) begin
        eligible[c] = request_seen[b*8 + c] && !command_done[b*8 + c]
                      && !(owner_valid[b] && owner[b] == 3'(c));
      end

      // pick the first eligible chip at or after the round-robin pointer
      for (int k = CHIPS_PER_BOARD - 1; k >= 0; k--) begin
        logic [2:0] chip;
        chip = pointer[b] + 3'(k);
        if (eligible[chip]) begin
          board_train[b] = board_free[b] && !board_raw[b];
          board_chip[b]  = chip;
        end
      end

      if (board_raw[b]) board_frame[b] = make_frame(raw_broadcast, raw_link[2:0], raw_opcode);
      else              board_frame[b] = make_frame(1'b0, board_chip[b],
                                                    opcode_taken[{2'(b), board_chip[b]}]);
    end
  end

  // serializers, SYNC quiet time and training mask
  always_ff @(posedge clk or posedge rst_output) begin
    if (rst_output) begin
      for (int b = 0; b < BOARDS; b++) begin
        phase[b] <= 6'(PHASE_IDLE);
        shift[b] <= '0;
      end
      command_out <= '0;
      sync_hold   <= '0;
      training    <= '0;
    end else begin
      if (sync_hold != '0) sync_hold <= sync_hold - 1'b1;

      for (int b = 0; b < BOARDS; b++) begin
        // shift out the frame, then count idle cycles
        if (phase[b] < 6'(FRAME_LAST)) begin
          command_out[b] <= shift[b][7];
          shift[b]       <= shift[b] << 1;
        end else begin
          command_out[b] <= 1'b0;
        end
        if (phase[b] != 6'(PHASE_IDLE)) phase[b] <= phase[b] + 1'b1;

        // start a raw or training frame
        if (board_raw[b] || board_train[b]) begin
          command_out[b] <= 1'b1;
          shift[b]       <= board_frame[b][7:0];
          phase[b]       <= '0;
        end

        // track which chips are in training
        if (board_raw[b] || board_train[b]) begin
          for (int c = 0; c < CHIPS_PER_BOARD; c++) begin
            if (board_frame[b][7] || board_frame[b][6:4] == 3'(c)) begin
              if (board_frame[b][3:1] == OP_TRAIN_ON)  training[b*8 + c] <= 1'b1;
              if (board_frame[b][3:1] == OP_TRAIN_OFF) training[b*8 + c] <= 1'b0;
            end
          end
        end
      end

      // start the SYNC on all four outputs in one cycle
      if (sync_go) begin
        for (int b = 0; b < BOARDS; b++) begin
          command_out[b] <= 1'b1;
          shift[b]       <= SYNC_FRAME[7:0];
          phase[b]       <= '0;
        end
        sync_hold <= 5'(SYNC_ZERO + COMMAND_GAP_BITS);
      end
    end
  end

  // frame owners, done and SYNC requests
  always_ff @(posedge clk or posedge rst_unit) begin
    if (rst_unit) begin
      for (int b = 0; b < BOARDS; b++) begin
        owner[b]   <= '0;
        pointer[b] <= '0;
      end
      owner_valid  <= '0;
      command_done <= '0;
      sync_age     <= 15'(SYNC_SPACING - 1);
      sync_start   <= 1'b0;
      sync_silent  <= '0;
      sync_pending <= 1'b1;
      raw_pending  <= 1'b0;
    end else begin
      sync_start <= 1'b0;
      if (sync_age != 15'(SYNC_SPACING - 1)) sync_age <= sync_age + 1'b1;

      // drop done once the receiver has dropped its request
      command_done <= command_done & request_seen;

      for (int b = 0; b < BOARDS; b++) begin
        // raise done after the parity bit
        if (phase[b] == 6'(FRAME_LAST) && owner_valid[b]) begin
          command_done[{2'(b), owner[b]}] <= 1'b1;
          owner_valid[b] <= 1'b0;
        end

        if (board_train[b]) begin
          owner[b]       <= board_chip[b];
          owner_valid[b] <= 1'b1;
          pointer[b]     <= board_chip[b] + 3'd1;
        end
      end

      if (|board_raw) raw_pending <= 1'b0;

      if (sync_go) begin
        sync_start   <= 1'b1;
        sync_silent  <= training;
        sync_pending <= 1'b0;
        sync_age     <= '0;
      end

      if (register_sync) sync_pending <= 1'b1;
      if (register_raw && !raw_pending) raw_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst_unit) begin
    if (rst_unit) begin
      raw_opcode    <= '0;
      raw_link      <= '0;
      raw_broadcast <= 1'b0;
    end else if (register_raw && !raw_pending) begin
      raw_opcode    <= reg_write_data[2:0];
      raw_link      <= reg_write_data[7:3];
      raw_broadcast <= reg_write_data[8];
    end
  end

  // answer register accesses in the next cycle
  always_ff @(posedge clk or posedge rst_unit) begin
    if (rst_unit) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
    end else begin
      reg_done          <= reg_request;
      reg_address_error <= 1'b0;
      reg_read_data     <= '0;
      if (reg_request) begin
        case (reg_address)
          ADDRESS_SYNC:       reg_read_data <= {31'd0, sync_pending};
          ADDRESS_RAW:        reg_read_data <= {raw_pending, 22'd0, raw_broadcast, raw_link, raw_opcode};
          ADDRESS_TRAINING:   reg_read_data <= training;
          ADDRESS_EPOCH:      reg_read_data <= {epoch_valid, 19'd0, epoch_number};
          ADDRESS_START_LOW:  reg_read_data <= epoch_start[31:0];
          ADDRESS_START_HIGH: reg_read_data <= {16'd0, epoch_start[47:32]};
          default:            reg_address_error <= 1'b1;
        endcase
        if (reg_write && reg_address != ADDRESS_SYNC && reg_address != ADDRESS_RAW) begin
          reg_address_error <= 1'b1;
        end
      end
    end
  end

endmodule
