# ============================================================================
# pdn.tcl  Power grid stage
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
set out $::env(FLOW_OUT)

read_db $out/2_1_floorplan.odb
source $::env(FLOW_BLOCK_DIR)/pdn.tcl
pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
write_db $out/2_2_pdn.odb
