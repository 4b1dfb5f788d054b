// Host bridge

module bridge
  import abiuret_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // output FIFO read side
  input  logic        fifo_block_ready,
  input  logic [31:0] fifo_read_data,
  input  logic        fifo_read_last,
  output logic        fifo_read_enable,

  // bridge bus at the core ports
  input  logic [31:0] bridge_data_in,
  output logic [31:0] bridge_data_out,
  output logic        bridge_data_enable,
  output logic [3:0]  bridge_byte_enable_out,
  input  logic        bridge_txe_n,
  input  logic        bridge_rxf_n,
  output logic        bridge_write_n,
  output logic        bridge_read_n,
  output logic        bridge_output_enable_n,

  // register hub master
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  assign bridge_byte_enable_out = 4'b1111;

  // receive window, one word per window
  typedef enum logic [2:0] {
    RX_IDLE,
    RX_RELEASE_BUS,
    RX_OPEN,
    RX_SETTLE,
    RX_READ,
    RX_CAPTURE
  } rx_phase_t;

  rx_phase_t rx_phase;

  typedef enum logic [1:0] {
    COMMAND_WORD0,
    COMMAND_WORD1,
    COMMAND_ACCESS,
    COMMAND_RESPOND
  } command_state_t;

  command_state_t command_state;

  // The flag inputs come straight from their synchronizers, so they meet
  // only flags that were decoded a cycle ahead from the next states.
  logic receive_ready;
  logic advance_ready;
  logic take_ready;

  logic rx_start;
  assign rx_start = receive_ready && !bridge_rxf_n;

  rx_phase_t rx_phase_next;

  always_comb begin
    unique case (rx_phase)
      RX_IDLE:        if (rx_start) rx_phase_next = RX_RELEASE_BUS;
                      else          rx_phase_next = RX_IDLE;
      RX_RELEASE_BUS: rx_phase_next = RX_OPEN;
      RX_OPEN:        rx_phase_next = RX_SETTLE;
      RX_SETTLE:      rx_phase_next = RX_READ;
      RX_READ:        rx_phase_next = RX_CAPTURE;
      default:        rx_phase_next = RX_IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rx_phase <= RX_IDLE;
    else     rx_phase <= rx_phase_next;
  end

  // The I/O registers delay both directions by one cycle. The input register
  // takes the word on the edge before the bridge sees rd_n low, so the word
  // has been on the bus for a cycle and stays for one more. This keeps both
  // its setup and its hold a whole cycle away from the edge on which the
  // bridge changes it. The word is at the core port in RX_CAPTURE.
  assign bridge_output_enable_n = rx_phase == RX_IDLE || rx_phase == RX_CAPTURE;
  assign bridge_read_n          = rx_phase != RX_READ;
  assign bridge_data_enable     = rx_phase == RX_IDLE;

  logic word_captured;
  assign word_captured = rx_phase == RX_CAPTURE && !bridge_rxf_n;

  // command words and register access
  logic [31:0] command_word0;
  logic        response_sent;
  logic [1:0]  response_status;
  logic [31:0] response_read_data;

  logic [3:0] operation;
  assign operation = command_word0[31:28];

  command_state_t command_state_next;

  always_comb begin
    command_state_next = command_state;
    unique case (command_state)
      COMMAND_WORD0:  if (word_captured) command_state_next = COMMAND_WORD1;
      COMMAND_WORD1: begin
        if (word_captured && (operation == HOST_READ || operation == HOST_WRITE))
          command_state_next = COMMAND_ACCESS;
        else if (word_captured)
          command_state_next = COMMAND_RESPOND;
      end
      COMMAND_ACCESS: if (access_done) command_state_next = COMMAND_RESPOND;
      default:        if (response_sent) command_state_next = COMMAND_WORD0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      command_state      <= COMMAND_WORD0;
      command_word0      <= '0;
      access_valid       <= 1'b0;
      access_write       <= 1'b0;
      access_address     <= '0;
      access_write_data  <= '0;
      response_status    <= RESPONSE_OK;
      response_read_data <= '0;
    end else begin
      access_valid <= 1'b0;
      unique case (command_state)
        COMMAND_WORD0: begin
          if (word_captured) begin
            command_word0 <= bridge_data_in;
          end
        end
        COMMAND_WORD1: begin
          if (word_captured) begin
            access_write      <= operation == HOST_WRITE;
            access_address    <= command_word0[15:0];
            access_write_data <= bridge_data_in;
            if (operation == HOST_READ || operation == HOST_WRITE) begin
              access_valid <= 1'b1;
            end else begin
              response_status    <= RESPONSE_ADDRESS;
              response_read_data <= '0;
            end
          end
        end
        COMMAND_ACCESS: begin
          if (access_done) begin
            response_status    <= access_status;
            response_read_data <= access_status == RESPONSE_OK ? access_read_data : '0;
          end
        end
        default: ;
      endcase
      command_state <= command_state_next;
    end
  end

  // prefetch buffer
  // The buffer sits between the output FIFO and the pins. Its pull is a
  // register decided from the buffer's own count and the FIFO's flags, so no
  // pin input reaches the block RAM read in the same cycle. A pull is issued
  // only while the FIFO shows a finished block and stops after the word that
  // the FIFO marks as the block's last, and the FIFO keeps its ready flag up
  // for the whole block, so every pull is taken.
  localparam int PREFETCH_DEPTH = 4;

  logic [PREFETCH_DEPTH-1:0][31:0] prefetch_data;
  logic [PREFETCH_DEPTH-1:0]       prefetch_last;
  logic [2:0]  prefetch_count;
  logic        pull;
  logic        pull_next;
  logic        take;

  assign pull_next = fifo_block_ready && !(pull && fifo_read_last)
                     && 3'(prefetch_count + 3'(pull)) < 3'(PREFETCH_DEPTH);

  // Keep a copy of the pull for the FIFO alone. The FIFO's read side is
  // placed at its block RAMs, away from the buffer, and the copy drives only
  // its fetch and pointer logic. Both registers need the keep attribute, or
  // yosys merges them.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pull <= 1'b0;
    else     pull <= pull_next;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_read_enable <= 1'b0;
    else     fifo_read_enable <= pull_next;
  end

  logic [2:0] prefetch_count_next;
  assign prefetch_count_next = prefetch_count + 3'(pull) - 3'(take);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) prefetch_count <= '0;
    else     prefetch_count <= prefetch_count_next;
  end

  // shift towards the head and append the pulled word
  // Both places for the pulled word are decoded from registers, so the late
  // take signal only selects between them.
  logic [PREFETCH_DEPTH-1:0] append_after_take;
  logic [PREFETCH_DEPTH-1:0] append_in_place;

  always_comb begin
    for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
      append_after_take[entry] = pull && prefetch_count == 3'(entry + 1);
      append_in_place[entry]   = pull && prefetch_count == 3'(entry);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PREFETCH_DEPTH; entry++) begin
      if (take) begin
        if (append_after_take[entry] || entry == PREFETCH_DEPTH - 1) begin
          prefetch_data[entry] <= fifo_read_data;
          prefetch_last[entry] <= fifo_read_last;
        end else begin
          prefetch_data[entry] <= prefetch_data[(entry + 1) % PREFETCH_DEPTH];
          prefetch_last[entry] <= prefetch_last[(entry + 1) % PREFETCH_DEPTH];
        end
      end else if (append_in_place[entry]) begin
        prefetch_data[entry] <= fifo_read_data;
        prefetch_last[entry] <= fifo_read_last;
      end
    end
  end

  logic [31:0] head;
  logic        head_last;
  logic        head_valid;
  logic        block_waiting;

  assign head          = prefetch_data[0];
  assign head_last     = prefetch_last[0];
  assign head_valid    = prefetch_count != 3'd0;
  assign block_waiting = prefetch_count >= 3'd3;

  // transmit
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_LOSS,
    TX_FIFO,
    TX_REGISTER,
    TX_CRC_WAIT,
    TX_CRC
  } tx_state_t;

  tx_state_t   tx_state;
  logic [1:0]  header_index;
  logic [2:0]  register_index;
  logic [31:0] sequence_number;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        last_register_block;
  logic        out_is_crc;
  logic        block_is_data;
  logic [11:0] block_epoch;
  logic [31:0] block_count;
  logic [15:0] bridge_loss;
  logic        epoch_changed;

  logic response_pending;
  assign response_pending = command_state == COMMAND_RESPOND;

  logic advance;
  assign advance = advance_ready && !bridge_txe_n && !rx_start;
  assign take    = take_ready && !bridge_txe_n && !rx_start;

  crc32 block_crc (.crc_in(crc), .data(bridge_data_out), .crc_out(crc_next));

  // Count what every block whose CRC word the I/O register takes accounts
  // for, in the same way as the output FIFO counts the blocks that the framer
  // ends. The count samples on the same edge as the I/O register, so a bridge
  // reset that stops the CRC word also keeps the block out of the count. The
  // count and the epoch of the last data block delivered have no reset, so
  // the blocks that a joint SRAM and bridge reset loses are counted and the
  // next block of their epoch is still flagged.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] accounted_delivered   = '0;
  logic [11:0] delivered_epoch       = '0;
  logic        delivered_epoch_known = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!bridge_write_n && out_is_crc) accounted_delivered <= accounted_delivered + block_count;
    if (!bridge_write_n && out_is_crc && block_is_data) begin
      delivered_epoch       <= block_epoch;
      delivered_epoch_known <= 1'b1;
    end
  end

  // Word 1 of a FIFO block holds the count of every block that the framer
  // ended before it. What was not delivered since is lost, and a data block
  // adds it to its loss count.
  logic [31:0] lost;
  assign lost = prefetch_data[1] - accounted_delivered;

  // next word of the block
  logic [31:0] register_word;
  logic [31:0] tx_word;
  logic        register_last;
  logic [16:0] loss_sum;
  logic [15:0] loss_word;

  assign loss_sum  = 17'(head[31:16]) + 17'(bridge_loss);
  assign loss_word = loss_sum[16] ? 16'hFFFF : loss_sum[15:0];

  always_comb begin
    unique case (register_index)
      3'd0:    register_word = {BLOCK_REGISTER, 12'd0, 8'd0, 8'd0};
      3'd1:    register_word = sequence_number;
      3'd2:    register_word = {16'd0, 16'd2};
      3'd3:    register_word = {response_status, 2'b00, command_word0[27:16], command_word0[15:0]};
      default: register_word = response_read_data;
    endcase
  end

  always_comb begin
    unique case (tx_state)
      TX_FIFO: begin
        unique case (header_index)
          2'd0:    tx_word = head | (32'(bridge_loss != 16'd0) << FLAG_LOSS)
                                      | (32'(epoch_changed) << FLAG_EPOCH_START);
          2'd1:    tx_word = sequence_number;
          2'd2:    tx_word = {loss_word, head[15:0]};
          default: tx_word = head;
        endcase
      end
      TX_REGISTER: tx_word = register_word;
      default:     tx_word = ~crc;
    endcase
  end

  assign register_last = register_index == 3'd4;
  assign response_sent = advance && tx_state == TX_CRC && last_register_block;

  tx_state_t tx_state_next;

  always_comb begin
    tx_state_next = tx_state;
    unique case (tx_state)
      TX_IDLE: begin
        if (response_pending && (!block_waiting || !last_register_block)) tx_state_next = TX_REGISTER;
        else if (block_waiting)                                          tx_state_next = TX_LOSS;
      end
      TX_LOSS:     tx_state_next = TX_FIFO;
      TX_FIFO:     if (take && head_last) tx_state_next = TX_CRC_WAIT;
      TX_REGISTER: if (advance && register_last) tx_state_next = TX_CRC_WAIT;

      // Wait one cycle so that the last word has left the port and is in
      // the CRC register. This keeps the XOR tree out of the output path.
      TX_CRC_WAIT: tx_state_next = TX_CRC;
      default:     if (advance) tx_state_next = TX_IDLE;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_state            <= TX_IDLE;
      header_index        <= '0;
      register_index      <= '0;
      sequence_number     <= '0;
      crc                 <= '1;
      last_register_block <= 1'b0;
      out_is_crc          <= 1'b0;
      block_is_data       <= 1'b0;
      block_epoch         <= '0;
      bridge_loss         <= '0;
      epoch_changed       <= 1'b0;
      bridge_data_out     <= '0;
      bridge_write_n      <= 1'b1;
    end else begin
      bridge_write_n <= !advance;

      // fold the word now on the port into the CRC
      if (!bridge_write_n && !out_is_crc) crc <= crc_next;

      // latch the next word
      if (advance) begin
        bridge_data_out <= tx_word;
        out_is_crc      <= tx_state == TX_CRC;
      end

      unique case (tx_state)
        TX_IDLE: begin
          crc            <= '1;
          header_index   <= '0;
          register_index <= '0;
          if (response_pending && (!block_waiting || !last_register_block)) begin
            last_register_block <= 1'b1;
            block_is_data       <= 1'b0;
          end else if (block_waiting) begin
            last_register_block <= 1'b0;
          end
        end

        // Take the loss and the epoch start once the previous block's CRC
        // word is in the delivered count. Mark the epoch start against the
        // last data block delivered, because the block that carried the
        // framer's mark may have been lost.
        TX_LOSS: begin
          block_is_data <= head[31:28] == BLOCK_DATA;
          block_epoch   <= head[27:16];
          epoch_changed <= head[31:28] == BLOCK_DATA && (!delivered_epoch_known || head[27:16] != delivered_epoch);
          if (head[31:28] != BLOCK_DATA) bridge_loss <= '0;
          else if (|lost[31:16])         bridge_loss <= 16'hFFFF;
          else                           bridge_loss <= lost[15:0];
        end

        TX_FIFO: begin
          if (take) begin
            if (header_index != 2'd3) header_index <= header_index + 2'd1;
            if (header_index == 2'd1) sequence_number <= sequence_number + 1'b1;
          end
        end
        TX_REGISTER: begin
          if (advance) begin
            register_index <= register_index + 1'b1;
            if (register_index == 3'd1) sequence_number <= sequence_number + 1'b1;
          end
        end

        default: ;
      endcase
      tx_state <= tx_state_next;
    end
  end

  // Count what the block accounts for in registers without reset, each
  // loaded before it is used. A data block takes its records, its loss count
  // as the framer wrote it and all that was lost before it, unsaturated, so
  // what saturation removes is not carried to a later block. A status block
  // takes its event data, its last word, and leaves the loss to the next
  // data block.
  logic [31:0] lost_count;
  logic [16:0] own_count;

  always_ff @(posedge clk) begin
    if (tx_state == TX_LOSS) begin
      lost_count <= lost;
      own_count  <= 17'(prefetch_data[2][15:1]) + 17'(prefetch_data[2][31:16]);
    end
    if (tx_state == TX_IDLE) block_count <= '0;
    if (tx_state == TX_FIFO && take && header_index == 2'd2)
      block_count <= block_is_data ? lost_count + 32'(own_count) : '0;
    if (tx_state == TX_FIFO && take && head_last && !block_is_data) block_count <= head;
  end

  // Hold off the next read for two cycles after a capture
  // rxf_n reaches the core port one or two cycles after the pins, so in the
  // two cycles after RX_CAPTURE it can still show the word just taken. A read
  // started on it would find rxf_n high at its capture, and a word that
  // arrives in its rd_n cycle would be removed by the bridge and dropped.
  logic [1:0] recent_capture;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) recent_capture <= '0;
    else     recent_capture <= {recent_capture[0], rx_phase == RX_CAPTURE};
  end

  // Decode the flag-independent part of the advance from the next states
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      receive_ready <= 1'b1;
      advance_ready <= 1'b0;
      take_ready    <= 1'b0;
    end else begin
      logic receive_quiet;
      logic fifo_word;
      receive_quiet = rx_phase_next == RX_IDLE || rx_phase_next == RX_CAPTURE;
      fifo_word     = tx_state_next == TX_FIFO && prefetch_count_next != 3'd0;
      receive_ready <= rx_phase_next == RX_IDLE && rx_phase != RX_CAPTURE && !recent_capture[0]
                       && (command_state_next == COMMAND_WORD0 || command_state_next == COMMAND_WORD1);
      advance_ready <= receive_quiet && (fifo_word || tx_state_next == TX_REGISTER || tx_state_next == TX_CRC);
      take_ready    <= receive_quiet && fifo_word;
    end
  end

`ifndef SYNTHESIS
  // Check the early flags against the states they stand for, once a reset has set both
  logic check_armed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_armed <= 1'b1;
    end else if (check_armed) begin
      if (receive_ready != (rx_phase == RX_IDLE && recent_capture == 2'b00
                            && (command_state == COMMAND_WORD0 || command_state == COMMAND_WORD1))
          || advance_ready != ((rx_phase == RX_IDLE || rx_phase == RX_CAPTURE)
                               && ((tx_state == TX_FIFO && head_valid) || tx_state == TX_REGISTER || tx_state == TX_CRC))
          || take_ready != ((rx_phase == RX_IDLE || rx_phase == RX_CAPTURE) && tx_state == TX_FIFO && head_valid))
        $fatal(1, "bridge: early advance flags differ from the state");
    end
  end
`endif

endmodule
