// Link decoder counters of one side

module link_counters
  import abiuret_pkg::*;
#(
  parameter int SIDE_LINKS = LINKS_PER_SIDE,
  parameter int KINDS      = 8
) (
  input  logic                             clk,
  input  logic                             rst,

  // decoders
  input  logic [SIDE_LINKS-1:0][KINDS-1:0] count_event,
  input  logic [SIDE_LINKS-1:0]            link_up,
  input  logic [SIDE_LINKS-1:0]            link_ack_pending,
  input  logic [SIDE_LINKS-1:0][7:0]       link_epoch,

  // local registers
  input  logic                             reg_request,
  input  logic                             reg_write,
  input  logic [11:0]                      reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             reg_done,
  output logic [31:0]                      reg_read_data,
  output logic                             reg_address_error
);

  localparam int KIND_BITS  = $clog2(KINDS);
  localparam int SUM_BITS   = $clog2(SIDE_LINKS + 1);
  localparam int BATCH_BITS = $clog2(SIDE_LINKS * KINDS + 1);

  localparam int EVENT_WINDOW  = 3;
  localparam int EVENT_ILLEGAL = 4;
  localparam int EVENT_CONTROL = 5;
  localparam int EVENT_DOWN    = 6;

  localparam logic [11:0] ADDRESS_UP          = 12'h008;
  localparam logic [11:0] ADDRESS_ACK_PENDING = 12'h009;
  localparam logic [11:0] ADDRESS_DOWN        = 12'h00A;
  localparam logic [11:0] ADDRESS_ERROR       = 12'h00B;
  localparam logic [11:0] ADDRESS_EPOCH       = 12'h010;

  logic [SIDE_LINKS*KINDS-1:0] events;
  assign events = count_event;

  // Register the decoder status where it is read, because the decoders are
  // spread over the side. The decoders register it too, so a read sees the
  // link state two cycles late.
  logic [SIDE_LINKS-1:0]      up_copy;
  logic [SIDE_LINKS-1:0]      ack_pending_copy;
  logic [SIDE_LINKS-1:0][7:0] epoch_copy;

  always_ff @(posedge clk) begin
    up_copy          <= link_up;
    ack_pending_copy <= link_ack_pending;
    epoch_copy       <= link_epoch;
  end

  // Add up each kind over every group of four links and register the group
  // sums, because the events come from decoders spread over the whole side.
  localparam int GROUPS     = SIDE_LINKS / 4;
  localparam int GROUP_BITS = 3;

  logic [GROUPS-1:0][KINDS-1:0][GROUP_BITS-1:0] group_sum;

  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic [KINDS-1:0][GROUP_BITS-1:0] count;

    always_comb begin
      for (int k = 0; k < KINDS; k++) begin
        count[k] = '0;
        for (int m = 0; m < 4; m++) count[k] = count[k] + GROUP_BITS'(events[(group * 4 + m) * KINDS + k]);
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) group_sum[group] <= '0;
      else     group_sum[group] <= count;
    end
  end

  // Add the group sums into a register of their own, so that the batch adder
  // starts from a register. Every event is counted two cycles late.
  // Icarus takes no two variable indices into a packed array, so the sums
  // are read from a flat copy.
  logic [KINDS-1:0][SUM_BITS-1:0]             side_total;
  logic [KINDS-1:0][SUM_BITS-1:0]             side_sum;
  logic [GROUPS * KINDS * GROUP_BITS - 1:0]   group_flat;

  assign group_flat = group_sum;

  always_comb begin
    for (int k = 0; k < KINDS; k++) begin
      side_total[k] = '0;
      for (int g = 0; g < GROUPS; g++)
        side_total[k] = side_total[k] + SUM_BITS'(group_flat[(g * KINDS + k) * GROUP_BITS +: GROUP_BITS]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) side_sum <= '0;
    else     side_sum <= side_total;
  end

  // Each kind is flushed to memory once every KINDS cycles, so a batch holds
  // at most KINDS x SIDE_LINKS events and never saturates.
  logic [KINDS-1:0][BATCH_BITS-1:0] batch;
  logic [KIND_BITS-1:0]             slot;
  logic                             fresh;

  // keep the counters in a small memory
  logic [31:0] memory [KINDS];
  logic [31:0] memory_data;
  logic        last_valid;
  logic [KIND_BITS-1:0] last_slot;
  logic        last_read;
  logic [BATCH_BITS-1:0] last_batch;
  logic [31:0] total;
  logic [31:0] value;

  // Find the saturation from the low bits and a flag taken with the memory
  // read, because the carry out of the whole sum drove 63 loads at the end
  // of a 32-bit chain. The sum overflows exactly when the bits above the
  // batch width are all ones and the low part carries.
  logic                near_full;
  logic [BATCH_BITS:0] low_sum;
  logic                saturate;

  assign total    = memory_data + 32'(last_batch);
  assign low_sum  = {1'b0, memory_data[BATCH_BITS-1:0]} + {1'b0, last_batch};
  assign saturate = near_full && low_sum[BATCH_BITS];
  assign value    = saturate ? 32'hFFFF_FFFF : total;

  // Zero the first pass after reset at the memory read, to keep the mux off
  // the adder.
  always_ff @(posedge clk) begin
    memory_data <= fresh ? 32'd0 : memory[slot];
    near_full   <= !fresh && &memory[slot][31:BATCH_BITS];
    if (last_valid) memory[last_slot] <= last_read ? 32'd0 : value;
  end

  // Take the register request into local registers, decoded, so that the
  // address compare does not sit in front of the read data multiplexer.
  logic        request_write;
  logic [KIND_BITS-1:0] request_index;
  logic        counter_request;
  logic        status_request;
  logic        read_up;
  logic        read_ack_pending;
  logic        read_down;
  logic        read_error;
  logic        read_epoch;
  logic        counter_address;
  logic        status_read;

  assign counter_address = reg_address < 12'(KINDS);
  assign status_read     = reg_request && !reg_write && !counter_address;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_write    <= 1'b0;
      request_index    <= '0;
      counter_request  <= 1'b0;
      status_request   <= 1'b0;
      read_up          <= 1'b0;
      read_ack_pending <= 1'b0;
      read_down        <= 1'b0;
      read_error       <= 1'b0;
      read_epoch       <= 1'b0;
    end else begin
      request_write    <= reg_write;
      request_index    <= reg_address[KIND_BITS-1:0];
      counter_request  <= reg_request && !reg_write && counter_address;
      status_request   <= reg_request && (reg_write || !counter_address);
      read_up          <= status_read && reg_address == ADDRESS_UP;
      read_ack_pending <= status_read && reg_address == ADDRESS_ACK_PENDING;
      read_down        <= status_read && reg_address == ADDRESS_DOWN;
      read_error       <= status_read && reg_address == ADDRESS_ERROR;
      read_epoch       <= status_read && reg_address[11:4] == ADDRESS_EPOCH[11:4];
    end
  end

  // Select the epoch in two steps, one link of each group of four into a
  // group register, then the group. Each group keeps its own copy of the
  // link bits of the address.
  logic [7:0] group_epoch [GROUPS];
  logic [7:0] epoch_selected;
  logic [1:0] epoch_group;
  logic       epoch_waiting;

  for (genvar group = 0; group < GROUPS; group++) begin : epoch_groups
    logic [1:0] member;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst)              member <= '0;
      else if (reg_request) member <= reg_address[1:0];
    end

    always_ff @(posedge clk) group_epoch[group] <= epoch_copy[group * 4 + member];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              epoch_group <= '0;
    else if (reg_request) epoch_group <= reg_address[3:2];
  end

  assign epoch_selected = group_epoch[epoch_group];

  // register requests
  logic                 read_waiting;
  logic [KIND_BITS-1:0] read_kind;
  logic                 slot_read;

  assign slot_read = read_waiting && read_kind == slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      batch        <= '0;
      slot         <= '0;
      fresh        <= 1'b1;
      last_valid   <= 1'b0;
      last_slot    <= '0;
      last_read    <= 1'b0;
      last_batch   <= '0;
      read_waiting <= 1'b0;
      read_kind    <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (slot == KIND_BITS'(k)) batch[k] <= BATCH_BITS'(side_sum[k]);
        else                       batch[k] <= batch[k] + BATCH_BITS'(side_sum[k]);
      end

      // The first pass after reset treats the memory as zero, so counts from
      // before the reset are dropped.
      slot       <= slot + 1'b1;
      if (slot == '1) fresh <= 1'b0;
      last_valid <= 1'b1;
      last_slot  <= slot;
      last_read  <= slot_read;
      last_batch <= batch[slot];

      if (slot_read) read_waiting <= 1'b0;
      if (counter_request) begin
        read_waiting <= 1'b1;
        read_kind    <= request_index;
      end
    end
  end

  // mark links that went down or had errors, cleared on read
  logic [SIDE_LINKS-1:0] went_down;
  logic [SIDE_LINKS-1:0] had_error;
  logic [SIDE_LINKS-1:0] down_now;
  logic [SIDE_LINKS-1:0] error_now;

  always_comb begin
    for (int l = 0; l < SIDE_LINKS; l++) begin
      down_now[l]  = events[l*KINDS + EVENT_DOWN];
      error_now[l] = events[l*KINDS + EVENT_WINDOW] || events[l*KINDS + EVENT_ILLEGAL]
                     || events[l*KINDS + EVENT_CONTROL];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      went_down <= '0;
      had_error <= '0;
    end else begin
      went_down <= (read_down  ? '0 : went_down) | down_now;
      had_error <= (read_error ? '0 : had_error) | error_now;
    end
  end

  // answer counters one cycle after their slot, epochs a cycle late, status at once
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_done          <= 1'b0;
      reg_read_data     <= '0;
      reg_address_error <= 1'b0;
      epoch_waiting     <= 1'b0;
    end else begin
      reg_done          <= 1'b0;
      reg_address_error <= 1'b0;
      epoch_waiting     <= 1'b0;
      if (last_read) begin
        reg_done      <= 1'b1;
        reg_read_data <= value;
      end
      if (epoch_waiting) begin
        reg_done      <= 1'b1;
        reg_read_data <= 32'(epoch_selected);
      end
      if (status_request) begin
        reg_done      <= 1'b1;
        reg_read_data <= '0;
        if (request_write) begin
          reg_address_error <= 1'b1;
        end else if (read_up) begin
          reg_read_data <= 32'(up_copy);
        end else if (read_ack_pending) begin
          reg_read_data <= 32'(ack_pending_copy);
        end else if (read_down) begin
          reg_read_data <= 32'(went_down);
        end else if (read_error) begin
          reg_read_data <= 32'(had_error);
        end else if (read_epoch) begin
          reg_done      <= 1'b0;
          epoch_waiting <= 1'b1;
        end else begin
          reg_address_error <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // stop when the saturation flag differs from the carry of the whole sum
  logic carry;
  assign carry = ({1'b0, memory_data} + 33'(last_batch)) >> 32 != 33'd0;

  always @(posedge clk) begin
    if (!rst && saturate != carry)
      $fatal(1, "link_counters: saturation differs from the carry of the sum");
  end
`endif

endmodule
