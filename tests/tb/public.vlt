`verilator_config

// Signals the testbench reads to time and check accesses around domain resets
public_flat_rd -module "concentrator_core" -var "supervisor_*"
public_flat_rd -module "concentrator_core" -var "rst_bridge"
public_flat_rd -module "concentrator_core" -var "start_done"
public_flat_rd -module "concentrator_core" -var "access_valid"
public_flat_rd -module "concentrator_core" -var "target_request"
public_flat_rd -module "register_hub" -var "in_reset"
