// Link receivers of one side

module receiver_side
  import abiuret_pkg::*;
#(
  parameter int   DWELL          = TAP_DWELL,
  parameter int   TRAIN_WAIT     = 256,
  parameter int   RETRY_TICKS    = 62,
  parameter int   TICK_BITS      = 14,
  parameter logic DELAY_INCREASE = 1'b0
) (
  input  logic                               clk,          // word clock of the side
  input  logic                               rst,
  input  logic                               phase_reset,  // deserializer reset, released with the clock stopped

  // I/O cells
  input  logic [LINKS_PER_SIDE-1:0][3:0]     link_sample,
  output logic [LINKS_PER_SIDE-1:0]          delay_load_n,
  output logic [LINKS_PER_SIDE-1:0]          delay_move,
  output logic [LINKS_PER_SIDE-1:0]          delay_direction,

  // command unit handshakes
  output logic [LINKS_PER_SIDE-1:0]          command_request,
  output logic [LINKS_PER_SIDE-1:0][2:0]     command_opcode,
  input  logic [LINKS_PER_SIDE-1:0]          command_done,

  // link decoders
  output logic [LINKS_PER_SIDE-1:0]          word_valid,
  output logic [LINKS_PER_SIDE-1:0][31:0]    word,
  output logic [LINKS_PER_SIDE-1:0]          link_ready,
  input  logic [LINKS_PER_SIDE-1:0]          retrain_request,

  // full retrain from outside the side, one-cycle pulse
  input  logic                               full_retrain_request,

  // local register port
  input  logic                               reg_request,
  input  logic                               reg_write,
  input  logic [11:0]                        reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               reg_done,
  output logic [31:0]                        reg_read_data,
  output logic                               reg_address_error,

  // eye-scan memory read port, bridge clock
  input  logic                               eye_clk,
  input  logic [10:0]                        eye_read_address,
  output logic [7:0]                         eye_read_data,

  // training results for the testbench
  output logic [LINKS_PER_SIDE-1:0]          sweep_start,
  output logic [LINKS_PER_SIDE-1:0]          sweep_done,
  output logic [LINKS_PER_SIDE-1:0]          choice_done,
  output logic [LINKS_PER_SIDE-1:0][1:0]     chosen_rule,
  output logic [LINKS_PER_SIDE-1:0][6:0]     chosen_tap,
  output logic [LINKS_PER_SIDE-1:0]          align_start,
  output logic [LINKS_PER_SIDE-1:0]          align_done,
  output logic [LINKS_PER_SIDE-1:0]          align_ok,
  output logic [LINKS_PER_SIDE-1:0][4:0]     chosen_slip
);

  localparam int N = LINKS_PER_SIDE;
  localparam int GROUPS = N / 4;

  // Copy the side reset once per receiver group and once for the shared
  // logic. Every copy is set with the synchronized reset and released one
  // cycle after it, so the whole side leaves reset on the same edge.
  logic [GROUPS-1:0] group_rst;
  logic              side_rst;

  for (genvar group = 0; group < GROUPS; group++) begin : reset_tree
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) group_rst[group] <= 1'b1;
      else     group_rst[group] <= 1'b0;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) side_rst <= 1'b1;
    else     side_rst <= 1'b0;
  end

  // Count word clock cycles from the controlled deserializer start. The
  // counter runs through a reset of the word domain alone, so the word
  // strobe keeps its place relative to the deserializers. The word clock is
  // stopped when the deserializer reset is released, so the count starts at
  // all ones and reads 0 in the first word clock cycle.
  logic [TICK_BITS-1:0] cycle;
  logic [3:0]           phase;
  logic                 retry_tick;
  always_ff @(posedge clk or posedge phase_reset) begin
    if (phase_reset) begin
      cycle      <= '1;
      retry_tick <= 1'b1;
    end else begin
      cycle      <= cycle + 1'b1;
      retry_tick <= cycle == {{(TICK_BITS - 1){1'b1}}, 1'b0};
    end
  end
  assign phase = cycle[3:0];

  logic            full_retrain;
  logic            choice_full_retrain;
  logic            calibration_full_retrain;
  logic [N-1:0]    retrain_command;
  logic [6:0]      period;
  logic            calibration_busy;
  logic            period_write;
  logic [6:0]      period_write_data;
  logic [N-1:0]    waiting;
  logic [N-1:0]    choice_select;
  logic [1:0]      choice_rule;
  logic [6:0]      choice_tap;
  logic            report_strobe;
  logic            report_valid;
  logic [7:0]      report_distance;
  logic            reports_complete;
  logic [N-1:0]    eye_write;
  logic [N-1:0][6:0] eye_tap;
  logic [N-1:0][7:0] eye_count;
  logic [N-1:0][2:0] link_state;
  logic [N-1:0]    training_started;
  logic [N-1:0]    training_failed;
  logic [N-1:0]    sweep_ready;
  logic [N-1:0]    sweep_release;
  logic [N-1:0]    grouped;

  // Hold the sweeps of the power-up training and of a full retrain until every
  // receiver of the side has waited out its TRAIN_ON, so that they all start
  // in the same cycle. The TRAIN_ON frames leave one chip at a time. The
  // ready flags and their AND are registered to keep the AND off the
  // receivers' step logic, so the sweeps start two cycles after the last
  // receiver is ready.
  logic all_ready_next;
  always_ff @(posedge clk or posedge side_rst) begin
    if (side_rst) begin
      grouped <= '1;
    end else begin
      if (full_retrain) grouped <= '1;
      else              grouped <= grouped & ~sweep_start;
    end
  end
  assign all_ready_next = &(sweep_ready | ~grouped) && !full_retrain;

  // Give every group of four receivers its own phase counter, full retrain
  // flag and ready flag, kept apart in synthesis, because one register would
  // drive the capture and step logic of the whole side. Each copy takes
  // exactly the value of the side register.
  logic [N-1:0][3:0] link_phase;
  logic [N-1:0]      link_full_retrain;
  logic              full_retrain_next;

  for (genvar group = 0; group < N / 4; group++) begin : group_copies
    logic [3:0] group_phase;
    logic       group_full_retrain;
    logic       group_all_ready;

    (* keep *)
    always_ff @(posedge clk or posedge phase_reset) begin
      if (phase_reset) group_phase <= '1;
      else             group_phase <= group_phase + 1'b1;
    end

    (* keep *)
    always_ff @(posedge clk or posedge group_rst[group]) begin
      if (group_rst[group]) begin
        group_full_retrain <= 1'b0;
        group_all_ready    <= 1'b0;
      end else begin
        group_full_retrain <= full_retrain_next;
        group_all_ready    <= all_ready_next;
      end
    end

    for (genvar member = 0; member < 4; member++) begin : members
      assign link_phase[group * 4 + member]        = group_phase;
      assign link_full_retrain[group * 4 + member] = group_full_retrain;
      assign sweep_release[group * 4 + member]     = ~grouped[group * 4 + member] | group_all_ready;
    end
  end

  for (genvar link = 0; link < N; link++) begin : receivers
    link_receiver #(
      .LINK(link), .DWELL(DWELL), .TRAIN_WAIT(TRAIN_WAIT), .RETRY_TICKS(RETRY_TICKS),
      .DELAY_INCREASE(DELAY_INCREASE)
    ) receiver (
      .clk, .rst(group_rst[link / 4]), .phase(link_phase[link]), .retry_tick,
      .link_sample(link_sample[link]),
      .delay_load_n(delay_load_n[link]),
      .delay_move(delay_move[link]),
      .delay_direction(delay_direction[link]),
      .command_request(command_request[link]),
      .command_opcode(command_opcode[link]),
      .command_done(command_done[link]),
      .word_valid(word_valid[link]),
      .word(word[link]),
      .link_ready(link_ready[link]),
      .retrain_request(retrain_request[link]),
      .eye_write(eye_write[link]),
      .eye_tap(eye_tap[link]),
      .eye_count(eye_count[link]),
      .retrain_command(retrain_command[link]),
      .full_retrain(link_full_retrain[link]),
      .sweep_release(sweep_release[link]),
      .sweep_ready(sweep_ready[link]),
      .waiting(waiting[link]),
      .choice_select(choice_select[link]),
      .choice_rule, .choice_tap,
      .link_state(link_state[link]),
      .training_started(training_started[link]),
      .training_failed(training_failed[link]),
      .sweep_start(sweep_start[link]),
      .sweep_done(sweep_done[link]),
      .choice_done(choice_done[link]),
      .chosen_rule(chosen_rule[link]),
      .chosen_tap(chosen_tap[link]),
      .align_start(align_start[link]),
      .align_done(align_done[link]),
      .align_ok(align_ok[link]),
      .chosen_slip(chosen_slip[link])
    );
  end

  // Gather the eye-memory writes in two stages, first the link of the phase
  // within each group of four into a group register, then the group. Both
  // stages sample the counts in the slot cycle itself, and the write reaches
  // the memory one cycle later than with a single 16-way select.
  logic [GROUPS-1:0]      group_eye_write;
  logic [GROUPS-1:0][6:0] group_eye_tap;
  logic [GROUPS-1:0][7:0] group_eye_count;

  for (genvar group = 0; group < GROUPS; group++) begin : eye_groups
    logic [3:0][14:0] slot;
    logic [14:0]      selected;
    logic             write;
    logic [6:0]       tap;
    logic [7:0]       count;

    for (genvar member = 0; member < 4; member++) begin : members
      assign slot[member] = {eye_tap[group * 4 + member], eye_count[group * 4 + member]};
    end

    select4 #(.WIDTH(15)) member_select (
      .select(link_phase[group * 4][1:0]), .in(slot), .out(selected)
    );

    always_ff @(posedge clk or posedge group_rst[group]) begin
      if (group_rst[group]) begin
        write <= 1'b0;
        tap   <= '0;
        count <= '0;
      end else begin
        write <= |eye_write[group * 4 +: 4];
        {tap, count} <= selected;
      end
    end

    assign group_eye_write[group] = write;
    assign group_eye_tap[group]   = tap;
    assign group_eye_count[group] = count;
  end

  // write the slot of the previous cycle
  logic        memory_write;
  logic [3:0]  memory_slot;
  logic [10:0] memory_write_address;
  logic [7:0]  memory_write_data;
  logic [10:0] memory_read_address;
  logic [7:0]  memory_read_data;
  logic [3:0][14:0] group_slot;
  logic [14:0] group_selected;

  for (genvar group = 0; group < GROUPS; group++) begin : group_slots
    assign group_slot[group] = {group_eye_tap[group], group_eye_count[group]};
  end

  select4 #(.WIDTH(15)) group_select (.select(memory_slot[3:2]), .in(group_slot), .out(group_selected));

  always_ff @(posedge clk or posedge side_rst) begin
    if (side_rst) begin
      memory_slot          <= '0;
      memory_write         <= 1'b0;
      memory_write_address <= '0;
      memory_write_data    <= '0;
    end else begin
      memory_slot          <= phase;
      memory_write         <= |group_eye_write;
      memory_write_address <= {memory_slot, group_selected[14:8]};
      memory_write_data    <= group_selected[7:0];
    end
  end

  eye_memory eye (
    .word_clk(clk),
    .write_enable(memory_write),
    .word_address(memory_write ? memory_write_address : memory_read_address),
    .write_data(memory_write_data),
    .word_read_data(memory_read_data),
    .read_clk(eye_clk),
    .read_address(eye_read_address),
    .read_data(eye_read_data)
  );

  // read each finished sweep back and choose its tap
  sample_point #(.LINK_COUNT(N)) choice (
    .clk, .rst(side_rst), .full_retrain(choice_full_retrain), .waiting, .period, .calibration_busy,
    .memory_busy(memory_write),
    .read_address(memory_read_address),
    .read_data(memory_read_data),
    .report_strobe, .report_valid, .report_distance, .reports_complete,
    .choice_select, .choice_rule, .choice_tap
  );

  period_calibration calibration (
    .clk, .rst(side_rst),
    .start(calibration_full_retrain),
    .report_strobe, .report_valid, .report_distance, .reports_complete,
    .period_write, .period_write_data,
    .period,
    .busy(calibration_busy)
  );

  // Training and failure counts live in distributed RAM, one entry per
  // link and kind, with a valid bit that reads as zero after reset or a
  // read. Events wait in a pending bit until the scan reaches them.
  localparam int COUNTERS = 2 * N;

  logic [31:0]         counter_memory [COUNTERS];
  logic [COUNTERS-1:0] counter_valid;
  logic [COUNTERS-1:0] pending;
  logic [COUNTERS-1:0] events;
  logic [4:0]          scan;
  logic                operation;
  logic                operation_finish;
  logic                operation_write;
  logic                operation_read;
  logic [4:0]          operation_index;
  logic                operation_valid;
  logic                read_waiting;
  logic [4:0]          read_index;
  logic [31:0]         counter_value;
  logic [31:0]         counter_next;

  assign events        = {training_failed, training_started};

  always_ff @(posedge clk) begin
    if (operation) counter_value <= operation_valid ? counter_memory[operation_index] : '0;
    if (operation_finish) counter_next <= counter_value + {31'd0, ~&counter_value};
    if (operation_write && !operation_read) counter_memory[operation_index] <= counter_next;
  end

  // Take the request into local registers, decoded, because the address
  // comes from the split far away and would fan out over the whole side.
  // Every access is answered one cycle later than at the port. These
  // registers take the port's reset, not a tree copy, so that a request in
  // the first cycle after the reset is still taken.
  logic         request;
  logic         request_write;
  logic         request_control;
  logic         request_period;
  logic         request_retrain;
  logic         request_status;
  logic         request_counter;
  logic [4:0]   request_index;
  logic [N-1:0] request_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_control <= 1'b0;
      request_period  <= 1'b0;
      request_retrain <= 1'b0;
      request_status  <= 1'b0;
      request_counter <= 1'b0;
      request_index   <= '0;
      request_data    <= '0;
    end else begin
      request         <= reg_request;
      request_write   <= reg_write;
      request_control <= reg_address == 12'h000;
      request_period  <= reg_address == 12'h001;
      request_retrain <= reg_address == 12'h002;
      request_status  <= reg_address[11:4] == 8'h01;
      request_counter <= reg_address[11:5] == 7'h01;
      request_index   <= reg_address[4:0];
      request_data    <= reg_write_data[N-1:0];
    end
  end

  // the side's full retrain flag, taken by every group copy
  assign full_retrain_next = full_retrain_request
                             || (request && request_write && request_control && request_data[0]);

  // Give the sample point choice and the calibration their own copies of the
  // flag, because the choice is placed next to the eye memory, away from the
  // side logic. Each copy takes exactly the value of full_retrain.
  (* keep *)
  always_ff @(posedge clk or posedge side_rst) begin
    if (side_rst) begin
      full_retrain             <= 1'b0;
      choice_full_retrain      <= 1'b0;
      calibration_full_retrain <= 1'b0;
    end else begin
      full_retrain             <= full_retrain_next;
      choice_full_retrain      <= full_retrain_next;
      calibration_full_retrain <= full_retrain_next;
    end
  end

  // Read the status in two steps, first one link of each group of four into
  // a group register, then the group. Each group has its own copy of the
  // link bits of the address.
  logic [GROUPS-1:0][16:0] group_status;
  logic [16:0] status_selected;
  logic [1:0]  status_group;
  logic        status_waiting;

  for (genvar group = 0; group < GROUPS; group++) begin : status_groups
    logic [1:0]       member;
    logic [3:0][16:0] status;
    logic [16:0]      selected;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reg_request) member <= reg_address[1:0];
    end

    for (genvar index = 0; index < 4; index++) begin : members
      localparam int LINK = group * 4 + index;
      assign status[index] = {chosen_slip[LINK], chosen_tap[LINK], chosen_rule[LINK], link_state[LINK]};
    end

    select4 #(.WIDTH(17)) member_select (.select(member), .in(status), .out(selected));

    always_ff @(posedge clk) begin
      group_status[group] <= selected;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) status_group <= reg_address[3:2];
  end

  select4 #(.WIDTH(17)) status_select (.select(status_group), .in(group_status), .out(status_selected));

  always_ff @(posedge clk or posedge side_rst) begin
    logic [COUNTERS-1:0] taken;
    if (side_rst) begin
      retrain_command   <= '0;
      period_write      <= 1'b0;
      period_write_data <= '0;
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
      counter_valid     <= '0;
      pending           <= '0;
      scan              <= '0;
      operation         <= 1'b0;
      operation_finish  <= 1'b0;
      operation_write   <= 1'b0;
      operation_read    <= 1'b0;
      operation_index   <= '0;
      operation_valid   <= 1'b0;
      read_waiting      <= 1'b0;
      read_index        <= '0;
      status_waiting    <= 1'b0;
    end else begin
      retrain_command   <= '0;
      period_write      <= 1'b0;
      reg_done          <= 1'b0;
      reg_address_error <= 1'b0;
      taken              = '0;

      // start the next counter operation, read the entry, add one, write it back
      operation_finish <= operation;
      operation_write  <= operation_finish;
      if (!operation && !operation_finish && !operation_write) begin
        operation_valid <= counter_valid[read_waiting ? read_index : scan];
        if (read_waiting) begin
          operation       <= 1'b1;
          operation_read  <= 1'b1;
          operation_index <= read_index;
          read_waiting    <= 1'b0;
        end else begin
          if (pending[scan]) begin
            operation       <= 1'b1;
            operation_read  <= 1'b0;
            operation_index <= scan;
            taken[scan]      = 1'b1;
          end
          scan <= scan + 5'd1;
        end
      end

      // finish it, so a count that meets a read lands in the next value
      if (operation) operation <= 1'b0;
      if (operation_finish) begin
        if (operation_read) begin
          counter_valid[operation_index] <= 1'b0;
          reg_read_data                  <= counter_value;
          reg_done                       <= 1'b1;
        end else begin
          counter_valid[operation_index] <= 1'b1;
        end
      end

      pending <= (pending & ~taken) | events;

      // answer a status read from its group register
      status_waiting <= 1'b0;
      if (status_waiting) begin
        reg_read_data <= {11'd0, status_selected[16:12], 1'b0, status_selected[11:5], 2'd0,
                          status_selected[4:3], 1'b0, status_selected[2:0]};
        reg_done      <= 1'b1;
      end

      // serve the register request
      if (request) begin
        reg_read_data <= '0;
        if (request_control) begin
          reg_read_data[0] <= calibration_busy;
          reg_done         <= 1'b1;
        end else if (request_period) begin
          if (request_write) begin
            period_write      <= 1'b1;
            period_write_data <= request_data[6:0];
          end
          reg_read_data[6:0] <= period;
          reg_done           <= 1'b1;
        end else if (request_retrain) begin
          if (request_write) retrain_command <= request_data;
          reg_done <= 1'b1;
        end else if (request_status && !request_write) begin
          status_waiting <= 1'b1;
        end else if (request_counter && !request_write) begin
          read_waiting <= 1'b1;
          read_index   <= request_index;
        end else begin
          reg_address_error <= 1'b1;
          reg_done          <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // Stop when a counter's valid bit changes between the start of its
  // operation and the read, because the bit is taken at the start
  always @(posedge clk) begin
    if (!side_rst && operation && operation_valid != counter_valid[operation_index])
      $fatal(1, "receiver_side: counter valid bit changed before its operation");
  end
`endif

endmodule
