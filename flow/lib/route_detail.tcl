# ============================================================================
# route_detail.tcl  Detailed route and antenna check
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

read_db $out/5_1_grt.odb
read_guides $out/5_1_grt.guide
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/design.tcl

# A level may stop the router earlier (FLOW_DRT_ITERATIONS); violations left
# then stand in 5_2_route.drc.rpt and at sign-off's drc check.
set iterations [expr {[info exists ::env(FLOW_DRT_ITERATIONS)] ? $::env(FLOW_DRT_ITERATIONS) : 64}]
detailed_route \
  -output_drc $out/5_2_route.drc.rpt \
  -droute_end_iter $iterations \
  -verbose 1

check_antennas -report_file $out/5_2_route.antennas.txt
if {![design_is_routed]} { error "route: nets left unrouted" }

write_db $out/5_2_route.odb
