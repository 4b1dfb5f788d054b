rtl/abiuret_pkg.sv
rtl/bridge/bridge.sv
rtl/bridge/crc32.sv
rtl/command/command_unit.sv
rtl/command/deserializer_start.sv
rtl/control/merge_status.sv
rtl/control/register_crossing.sv
rtl/control/register_hub.sv
rtl/control/register_split.sv
rtl/control/supervisor.sv
rtl/lib/async_fifo.sv
rtl/lib/bus_sync.sv
rtl/lib/logic_cut.sv
rtl/lib/select4.sv
rtl/lib/pulse_sync.sv
rtl/lib/status_port.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_bits.sv
rtl/link/eye_memory.sv
rtl/link/fifo_peaks.sv
rtl/link/link_counters.sv
rtl/link/link_decoder.sv
rtl/link/link_filters.sv
rtl/link/link_receiver.sv
rtl/link/period_calibration.sv
rtl/link/receiver_side.sv
rtl/link/sample_point.sv
rtl/link/time_base.sv
rtl/link/time_copy.sv
rtl/link/time_fanout.sv
rtl/merge/merge_leaf.sv
rtl/merge/merge_node.sv
rtl/merge/merge_tree.sv
rtl/readout/burst_writer.sv
rtl/readout/ecc_checker.sv
rtl/readout/ecc_encoder.sv
rtl/readout/framer.sv
rtl/readout/output_fifo.sv
rtl/readout/sram_controller.sv
rtl/concentrator_core.sv
rtl/top/abiuret_top.sv
rtl/top/bridge_io.sv
rtl/top/clock_unit.sv
rtl/top/link_phy.sv
rtl/top/sram_io.sv
