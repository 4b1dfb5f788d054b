`verilator_config

// Signals the testbench reads to time and check accesses around domain resets
public_flat_rd -module "concentrator_core" -var "supervisor_*"
public_flat_rd -module "concentrator_core" -var "rst_bridge_copy"
public_flat_rd -module "concentrator_core" -var "start_done"
public_flat_rd -module "concentrator_core" -var "access_valid"
public_flat_rd -module "concentrator_core" -var "target_request"
public_flat_rd -module "register_hub" -var "in_reset"

// Signals the testbench reads to count the records that resets lose
public_flat_rd -module "concentrator_core" -var "merge_valid"
public_flat_rd -module "concentrator_core" -var "merge_ready"
public_flat_rd -module "concentrator_core" -var "merge_boundary"
public_flat_rd -module "burst_writer" -var "held"
public_flat_rd -module "burst_writer" -var "local_reset"
public_flat_rd -module "output_fifo" -var "block_count"
public_flat_rd -module "output_fifo" -var "blocks_read"

// Signals the testbench reads to follow every block from the framer to the host
public_flat_rd -module "concentrator_core" -var "output_write_enable"
public_flat_rd -module "concentrator_core" -var "output_write_data"
public_flat_rd -module "concentrator_core" -var "output_block_end"
public_flat_rd -module "concentrator_core" -var "rst_sram_copy"
// Signals the testbench reads to check the command frames against the
// receivers' requests, and the filter latency at the decoders' ports
public_flat_rd -module "concentrator_core" -var "command_request"
public_flat_rd -module "concentrator_core" -var "command_opcode"
public_flat_rd -module "concentrator_core" -var "word_valid"
public_flat_rd -module "concentrator_core" -var "word"
