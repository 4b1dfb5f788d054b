// Merge tree and its reference on shared ports

module every_cycle_top
  import abiuret_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [LINKS-1:0]        fifo_empty,
  input  link_entry_t [LINKS-1:0] fifo_data,
  input  logic [47:0]             time_base,
  input  logic                    epoch_next_valid,
  input  logic [47:0]             epoch_next_start,
  input  logic [11:0]             epoch_next_number,
  input  logic                    out_ready,

  output logic [LINKS-1:0] design_fifo_read, reference_fifo_read,
  output logic             design_out_valid, reference_out_valid,
  output logic             design_out_boundary, reference_out_boundary,
  output logic [63:0]      design_out_record, reference_out_record,
  output logic [11:0]      design_out_epoch, reference_out_epoch,
  output logic [11:0]      design_epoch_number, reference_epoch_number,
  output logic [31:0]      design_late_count, reference_late_count,
  output logic [LINKS-1:0] design_link_present, reference_link_present,
  output logic [LINKS-1:0] design_link_done, reference_link_done
);
  merge_tree design_tree (
    .clk, .reset, .fifo_empty, .fifo_data, .fifo_read(design_fifo_read), .time_base, .epoch_next_valid,
    .epoch_next_start, .epoch_next_number, .out_valid(design_out_valid), .out_ready,
    .out_boundary(design_out_boundary), .out_record(design_out_record), .out_epoch(design_out_epoch),
    .epoch_number(design_epoch_number), .late_count(design_late_count), .link_present(design_link_present),
    .link_done(design_link_done));

  merge_tree_reference reference_tree (
    .clk, .reset, .fifo_empty, .fifo_data, .fifo_read(reference_fifo_read), .time_base, .epoch_next_valid,
    .epoch_next_start, .epoch_next_number, .out_valid(reference_out_valid), .out_ready,
    .out_boundary(reference_out_boundary), .out_record(reference_out_record), .out_epoch(reference_out_epoch),
    .epoch_number(reference_epoch_number), .late_count(reference_late_count),
    .link_present(reference_link_present), .link_done(reference_link_done));
endmodule
