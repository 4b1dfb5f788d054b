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
  input  logic [11:0]                      epoch_number,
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

  // Register the side copy once for every group of decoders, so that no net
  // of the copy spans the side. Synthesis must keep the groups apart.
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    logic [47:0] group_time;
    logic        group_tick_microsecond;
    logic        group_tick_interval;
    logic        group_epoch_valid;
    logic [47:0] group_epoch_start;
    logic [11:0] group_epoch_number;
    logic        group_epoch_event;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        group_time             <= '0;
        group_tick_microsecond <= 1'b0;
        group_tick_interval    <= 1'b0;
        group_epoch_valid      <= 1'b0;
        group_epoch_start      <= '0;
        group_epoch_number     <= '0;
        group_epoch_event      <= 1'b0;
      end else begin
        group_time             <= time_base;
        group_tick_microsecond <= tick_microsecond;
        group_tick_interval    <= tick_interval;
        group_epoch_valid      <= epoch_valid;
        group_epoch_start      <= epoch_start;
        group_epoch_number     <= epoch_number;
        group_epoch_event      <= epoch_event;
      end
    end

    for (genvar member = 0; member < GROUP_LINKS; member++) begin : members
      localparam int LINK = group * GROUP_LINKS + member;

      if (LINK < SIDE_LINKS) begin : present
        always_ff @(posedge clk or posedge rst) begin
          if (rst) link_epoch_silent[LINK] <= 1'b0;
          else     link_epoch_silent[LINK] <= epoch_silent[LINK];
        end

        assign link_time[LINK]             = group_time;
        assign link_tick_microsecond[LINK] = group_tick_microsecond;
        assign link_tick_interval[LINK]    = group_tick_interval;
        assign link_epoch_valid[LINK]      = group_epoch_valid;
        assign link_epoch_start[LINK]      = group_epoch_start;
        assign link_epoch_number[LINK]     = group_epoch_number;
        assign link_epoch_event[LINK]      = group_epoch_event;
      end
    end
  end

endmodule
