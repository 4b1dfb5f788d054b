// Clock and reset supervisor

module supervisor #(
  parameter int LOSS_CYCLES   = 32,    // oscillator cycles without a toggle edge
  parameter int STABLE_CYCLES = 1024,  // clock present and locked before release
  parameter int PULSE_CYCLES  = 64,    // length of a single-domain reset from a register
  parameter int PULSE_DELAY   = 32     // lets the register acknowledge leave first
) (
  input  logic        clk,             // oscillator
  input  logic        rst,             // power-on reset, asynchronous

  // clock evidence, asynchronous to clk
  input  logic        reference_toggle,
  input  logic        bridge_toggle,
  input  logic        pll_left_lock,
  input  logic        pll_right_lock,
  input  logic        pll_sram_lock,

  // controlled deserializer start in the command domain
  output logic        start_request,
  input  logic        start_done,      // asynchronous, from the command domain
  output logic        reset_start,     // start sequencer, held with the acquisition side only
  output logic        reset_command_output, // command outputs and training mask

  // domain resets, asynchronous assertion; each domain releases through reset_sync
  output logic        reset_word_left,
  output logic        reset_word_right,
  output logic        reset_merge,
  output logic        reset_command,
  output logic        reset_sram,
  output logic        reset_bridge,

  // filter settings of each word side, cleared only at configuration and by the register
  output logic        reset_settings_left,
  output logic        reset_settings_right,

  // status for the register hub and the framer
  output logic        reference_present,
  output logic        bridge_present,
  output logic        reference_lost_flag,

  // local register port
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_done,
  output logic [31:0] reg_read_data,
  output logic        reg_address_error
);

  // synchronize the evidence
  logic reference_level, bridge_level;
  logic left_locked, right_locked, sram_locked, start_complete;

  sync_bits #(.WIDTH(6)) evidence_sync (
    .clk(clk), .rst(rst),
    .in ({reference_toggle, bridge_toggle, pll_left_lock, pll_right_lock, pll_sram_lock, start_done}),
    .out({reference_level, bridge_level, left_locked, right_locked, sram_locked, start_complete})
  );

  // watch the toggles for edges
  logic       reference_last, bridge_last;
  logic [5:0] reference_quiet, bridge_quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reference_last    <= 1'b0;
      bridge_last       <= 1'b0;
      reference_quiet   <= 6'(LOSS_CYCLES);
      bridge_quiet      <= 6'(LOSS_CYCLES);
      reference_present <= 1'b0;
      bridge_present    <= 1'b0;
    end else begin
      reference_last <= reference_level;
      bridge_last    <= bridge_level;

      if (reference_level != reference_last) reference_quiet <= '0;
      else if (reference_quiet != 6'(LOSS_CYCLES)) reference_quiet <= reference_quiet + 1'b1;

      if (bridge_level != bridge_last) bridge_quiet <= '0;
      else if (bridge_quiet != 6'(LOSS_CYCLES)) bridge_quiet <= bridge_quiet + 1'b1;

      reference_present <= reference_quiet != 6'(LOSS_CYCLES);
      bridge_present    <= bridge_quiet != 6'(LOSS_CYCLES);
    end
  end

  // acquisition side sequence
  typedef enum logic [2:0] {ACQUIRE_HOLD, ACQUIRE_SETTLE, ACQUIRE_START, ACQUIRE_RUN} acquire_state_t;
  acquire_state_t acquire_state;
  logic [10:0]    acquire_timer;
  logic           acquire_good;
  logic           command_held, links_held;

  assign acquire_good = reference_present && left_locked && right_locked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acquire_state <= ACQUIRE_HOLD;
      acquire_timer <= '0;
      command_held  <= 1'b1;
      links_held    <= 1'b1;
      start_request <= 1'b0;
    end else if (!acquire_good) begin
      acquire_state <= ACQUIRE_HOLD;
      acquire_timer <= '0;
      command_held  <= 1'b1;
      links_held    <= 1'b1;
      start_request <= 1'b0;
    end else begin
      case (acquire_state)
        ACQUIRE_HOLD: begin
          acquire_timer <= acquire_timer + 1'b1;
          if (acquire_timer == 11'(STABLE_CYCLES - 1)) begin
            acquire_state <= ACQUIRE_SETTLE;
            acquire_timer <= '0;
            command_held  <= 1'b0;
          end
        end
        ACQUIRE_SETTLE: begin
          // give the command domain time to leave reset before it runs the start
          acquire_timer <= acquire_timer + 1'b1;
          if (acquire_timer == 11'd63) begin
            acquire_state <= ACQUIRE_START;
            start_request <= 1'b1;
          end
        end
        ACQUIRE_START: begin
          if (start_complete) begin
            acquire_state <= ACQUIRE_RUN;
            links_held    <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // output side sequence
  logic [10:0] output_timer;
  logic        output_held;
  logic        output_good;

  assign output_good = bridge_present && sram_locked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_timer <= '0;
      output_held  <= 1'b1;
    end else if (!output_good) begin
      output_timer <= '0;
      output_held  <= 1'b1;
    end else if (output_held) begin
      output_timer <= output_timer + 1'b1;
      if (output_timer == 11'(STABLE_CYCLES - 1)) output_held <= 1'b0;
    end
  end

  // single-domain resets from the register
  logic [5:0] pulse_select;
  logic [7:0] pulse_timer;
  logic       pulse_active;

  logic [31:0] reference_losses, bridge_losses;
  logic        reference_seen_lost, bridge_seen_lost;
  logic        reference_present_last, bridge_present_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_word_left  <= 1'b1;
      reset_word_right <= 1'b1;
      reset_merge      <= 1'b1;
      reset_command    <= 1'b1;
      reset_start      <= 1'b1;
      reset_command_output <= 1'b1;
      reset_sram       <= 1'b1;
      reset_bridge     <= 1'b1;
      reset_settings_left  <= 1'b1;
      reset_settings_right <= 1'b1;
    end else begin
      reset_word_left  <= links_held   || (pulse_active && pulse_select[0]);
      reset_word_right <= links_held   || (pulse_active && pulse_select[1]);
      reset_merge      <= links_held   || (pulse_active && pulse_select[2]);
      reset_command    <= command_held || (pulse_active && pulse_select[3]);
      reset_sram       <= output_held  || (pulse_active && pulse_select[4]);
      reset_bridge     <= output_held  || (pulse_active && pulse_select[5]);

      // Keep the start sequencer out of a command reset from the register.
      // Rerunning it would stop the word clocks under running receivers and
      // shift the word boundary of every trained link.
      reset_start      <= command_held;

      // Clear the filter settings only for a host reset of their side, so
      // that they survive the controlled start
      reset_settings_left  <= pulse_active && pulse_select[0];
      reset_settings_right <= pulse_active && pulse_select[1];

      // Clear the command outputs and the training mask only from a reference
      // loss until the command domain is released. The chips run on the
      // reference, so a frame cut then meets no chip clock edge, while a frame
      // cut at a loss of lock would reach them.
      reset_command_output <= !reference_present || (reset_command_output && command_held);
    end
  end

  assign pulse_active = pulse_timer >= 8'(PULSE_DELAY) && pulse_timer < 8'(PULSE_DELAY + PULSE_CYCLES);

  // count losses
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reference_present_last <= 1'b0;
      bridge_present_last    <= 1'b0;
      reference_losses       <= '0;
      bridge_losses          <= '0;
      reference_seen_lost    <= 1'b0;
      bridge_seen_lost       <= 1'b0;
    end else begin
      reference_present_last <= reference_present;
      bridge_present_last    <= bridge_present;
      if (reference_present_last && !reference_present) begin
        reference_seen_lost <= 1'b1;
        if (reference_losses != '1) reference_losses <= reference_losses + 1'b1;
      end
      if (bridge_present_last && !bridge_present) begin
        bridge_seen_lost <= 1'b1;
        if (bridge_losses != '1) bridge_losses <= bridge_losses + 1'b1;
      end
      if (reg_request && reg_write && reg_address == 12'h001) begin
        if (reg_write_data[0]) reference_seen_lost <= 1'b0;
        if (reg_write_data[1]) bridge_seen_lost    <= 1'b0;
      end
    end
  end

  assign reference_lost_flag = !reference_present;

  // register access
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
      pulse_select      <= '0;
      pulse_timer       <= 8'hFF;
    end else begin
      reg_done          <= reg_request;
      reg_address_error <= 1'b0;
      reg_read_data     <= '0;
      if (pulse_timer != 8'hFF) pulse_timer <= pulse_timer + 1'b1;

      if (reg_request) begin
        case (reg_address)
          12'h000: reg_read_data <= {24'd0, !output_held, acquire_state == ACQUIRE_RUN, start_complete,
                                     sram_locked, right_locked, left_locked,
                                     bridge_present, reference_present};
          12'h001: reg_read_data <= {30'd0, bridge_seen_lost, reference_seen_lost};
          12'h002: reg_read_data <= reference_losses;
          12'h003: reg_read_data <= bridge_losses;
          12'h004: begin
            reg_read_data <= {26'd0, pulse_select};
            if (reg_write && pulse_timer == 8'hFF) begin
              pulse_select <= reg_write_data[5:0];
              pulse_timer  <= '0;
            end
          end
          default: reg_address_error <= 1'b1;
        endcase
        if (reg_write && reg_address != 12'h001 && reg_address != 12'h004) reg_address_error <= 1'b1;
      end
    end
  end

endmodule
