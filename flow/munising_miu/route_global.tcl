# ============================================================================
# route_global.tcl  Top repair with margins before global routing
# ============================================================================
# Placement parasitics read the top's long nets short. In run M the tree
# stage ended at -119.1 ps and the global route, with no repair after it, at
# -352.6 ps, with gate enables at 0.9 ns of slew (runs/munising_miu_spine.rst).
# The top does not repair at global route (FLOW_GRT_REPAIR = 0), so slew,
# capacitance and setup are repaired here with margins for the router's
# detours, and hold again after them.

# Electrical repair
# scan_en is let free so that its own tree is repaired as well.
estimate_parasitics -placement
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design -slew_margin 30 -cap_margin 30 -max_utilization $::env(FLOW_MAX_UTIL)
set_case_analysis 0 $scan_enable

# Setup, then hold in both modes as at the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL)
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL) \
  -max_buffer_percent 20
set_case_analysis 0 $scan_enable

legalize
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 5_1_grt_prerepair
