# ============================================================================
# place_resize.tcl  Electrical repair and setup resizing after placement
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

read_db $out/3_1_place_global.odb
source $::env(FLOW_DIR)/lib/design.tcl
estimate_parasitics -placement

# scan_en is held at 0 in func, and repair_design leaves a constant net
# alone. The hold is lifted while the scan_en tree is repaired.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
repair_design -verbose
if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }
estimate_parasitics -placement
report_stage_timing 3_2_place_repaired

repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL) -verbose
estimate_parasitics -placement
report_stage_timing 3_2_place_resized

# Supplies of the repair buffers
global_connect
write_db $out/3_2_place_resized.odb
