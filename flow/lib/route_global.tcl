# ============================================================================
# route_global.tcl  Global route and repair on routed parasitics
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/legalize.tcl
set out $::env(FLOW_OUT)

read_db $out/4_1_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/design.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The lower layers carry the cells' pins and the rails, so they are derated
# more than the upper ones. At 0.5 on M2 the tile overflowed by one track in
# 57 cells along its pin edge, where the link nets turn along the edge.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(FLOW_TOP_LAYER) 0.15
pin_access
# The top's tile pins sit inside the tiles' bloated obstructions, and the
# top's congestion report puts most of its overflow in the gcell rows just
# inside the tile edges that hold the pins (runs/munising_miu_route.rst).
# The first global route of the top had not converged after 12 of 50 extra
# iterations in 40 minutes, so the top caps them (FLOW_GRT_ITERATIONS) and
# leaves pin access to the detailed router.
# The clock-tree builder gives its root nets a non-default rule (double
# spacing). Where global routing cannot clear its overflow, it drops those
# rules a few nets at a time and starts its extra iterations again; on the
# top that took over an hour (runs/munising_miu_route.rst). A level with
# FLOW_GRT_NO_NDR routes its clock nets with the default rule from the start.
if {[info exists ::env(FLOW_GRT_NO_NDR)] && $::env(FLOW_GRT_NO_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "route_global: non-default rule taken off $cleared nets"
}
set iterations [expr {[info exists ::env(FLOW_GRT_ITERATIONS)] ? $::env(FLOW_GRT_ITERATIONS) : 50}]
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $out/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_grt_routed

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL) \
  -max_buffer_percent 30
if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }

global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/5_1_grt.congestion_repaired.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 3
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_cell_counts $out/5_1_grt.cells.txt

global_connect
set gate_stage route_global
source $::env(FLOW_DIR)/lib/gate.tcl
write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
