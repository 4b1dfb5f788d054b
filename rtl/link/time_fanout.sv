// Time base copies for groups of decoders

module time_fanout
  import abiuret_pkg::*;
#(
  parameter int SIDE_LINKS  = LINKS_PER_SIDE,
  parameter int GROUP_LINKS = 4
) (
  input  logic                             clk,
  input  logic                             rst,

  // side copy
  input  logic [47:0]                      time_base,
  input  logic                             tick_microsecond,
  input  logic                             tick_interval,
  input  logic                             epoch_valid,
  input  logic [47:0]                      epoch_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                      epoch_number,   // bits 7:0 are used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             epoch_event,
  input  logic [SIDE_LINKS-1:0]            epoch_silent,

  // each decoder's view, one cycle later
  output logic [SIDE_LINKS-1:0][47:0]      link_time,
  output logic [SIDE_LINKS-1:0]            link_tick_microsecond,
  output logic [SIDE_LINKS-1:0]            link_tick_interval,
  output logic [SIDE_LINKS-1:0]            link_epoch_valid,
  output logic [SIDE_LINKS-1:0][47:0]      link_epoch_start,
  output logic [SIDE_LINKS-1:0][11:0]      link_epoch_number,
  output logic [SIDE_LINKS-1:0]            link_epoch_event,
  output logic [SIDE_LINKS-1:0]            link_epoch_silent
);

  localparam int GROUPS = (SIDE_LINKS + GROUP_LINKS - 1) / GROUP_LINKS;

  // Register the wide values of the side copy once for every group of
  // decoders, so that no net of the copy spans the side, and the one-bit
  // controls once for every decoder, so that synthesis cannot share a
  // decoder's logic on them with its neighbours. Synthesis must keep every
  // copy apart.
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic [47:0] group_time;
    logic [47:0] group_epoch_start;
    logic [7:0]  group_epoch_number;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        group_time         <= '0;
        group_epoch_start  <= '0;
        group_epoch_number <= '0;
      end else begin
        group_time         <= time_base;
        group_epoch_start  <= epoch_start;
        group_epoch_number <= epoch_number[7:0];
      end
    end

    for (genvar member = 0; member < GROUP_LINKS; member++) begin : members
      localparam int LINK = group * GROUP_LINKS + member;

      if (LINK < SIDE_LINKS) begin : present
        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
          if (rst) begin
            link_tick_microsecond[LINK] <= 1'b0;
            link_tick_interval[LINK]    <= 1'b0;
            link_epoch_valid[LINK]      <= 1'b0;
            link_epoch_event[LINK]      <= 1'b0;
            link_epoch_silent[LINK]     <= 1'b0;
          end else begin
            link_tick_microsecond[LINK] <= tick_microsecond;
            link_tick_interval[LINK]    <= tick_interval;
            link_epoch_valid[LINK]      <= epoch_valid;
            link_epoch_event[LINK]      <= epoch_event;
            link_epoch_silent[LINK]     <= epoch_silent[LINK];
          end
        end

        assign link_time[LINK]         = group_time;
        assign link_epoch_start[LINK]  = group_epoch_start;
        assign link_epoch_number[LINK] = {4'd0, group_epoch_number};
      end
    end
  end

endmodule
