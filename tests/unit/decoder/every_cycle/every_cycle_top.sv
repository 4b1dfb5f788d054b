// Link decoder and its reference on shared ports

module every_cycle_top
  import abiuret_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word,
  input  logic        link_ready,
  input  logic [47:0] time_base,
  input  logic        tick_microsecond,
  input  logic        tick_interval,
  input  logic        epoch_valid,
  input  logic [47:0] epoch_start,
  input  logic [11:0] epoch_number,
  input  logic        epoch_event,
  input  logic        epoch_silent,
  input  logic [11:0] write_level,
  input  logic        write_full,
  input  logic        write_in_reset,
  input  logic [15:0] channel_mask,
  input  logic [6:0]  energy_threshold,
  output logic        design_write_enable, reference_write_enable,
  output logic [35:0] design_write_data, reference_write_data,
  output logic        design_retrain, reference_retrain,
  output logic        design_filter, reference_filter,
  output logic        design_up, reference_up,
  output logic        design_pending, reference_pending,
  output logic [7:0]  design_epoch, reference_epoch,
  output logic [7:0]  design_events, reference_events
);
  link_decoder design_decoder (
    .clk, .rst, .word_valid, .word, .link_ready, .retrain_request(design_retrain), .time_base,
    .tick_microsecond, .tick_interval, .epoch_valid, .epoch_start, .epoch_number, .epoch_event,
    .epoch_silent, .write_enable(design_write_enable), .write_data(design_write_data), .write_level,
    .write_full, .write_in_reset, .channel_mask, .energy_threshold, .filter_event(design_filter),
    .link_up(design_up), .link_ack_pending(design_pending), .link_epoch(design_epoch),
    .count_event(design_events));

  link_decoder_reference reference_decoder (
    .clk, .rst, .word_valid, .word, .link_ready, .retrain_request(reference_retrain), .time_base,
    .tick_microsecond, .tick_interval, .epoch_valid, .epoch_start, .epoch_number, .epoch_event,
    .epoch_silent, .write_enable(reference_write_enable), .write_data(reference_write_data), .write_level,
    .write_full, .write_in_reset, .channel_mask, .energy_threshold, .filter_event(reference_filter),
    .link_up(reference_up), .link_ack_pending(reference_pending), .link_epoch(reference_epoch),
    .count_event(reference_events));
endmodule
