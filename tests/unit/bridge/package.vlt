`verilator_config
lint_off -rule UNUSEDPARAM -file "*/abiuret_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/abiuret_pkg.sv"
// the output FIFO samples the bridge reset as a level on the SRAM clock
lint_off -rule SYNCASYNCNET -file "*/output_fifo.sv"
