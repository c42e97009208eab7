# ============================================================================
# floorplan.tcl  Netlist to floorplan: scan flops, outline, pins, taps
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

foreach view $physical_views { read_lef $view }
read_verilog $out/1_synth.v
link_design $::env(FLOW_TOP)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
if {$::env(FLOW_SCAN)} {
  source $::env(FLOW_DIR)/lib/scan.tcl
}
source $::env(FLOW_DIR)/lib/design.tcl
report_cell_counts $out/2_1_floorplan.cells.txt

# ----------------------------------------------------------------------------
# Outline, tracks, macros and pins
# ----------------------------------------------------------------------------
source $::env(FLOW_BLOCK_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The database keeps these, so routability-driven placement and every later
# router stay within the level's own layers.
set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------
# Rows stop this far from each macro (FLOW_MACRO_HALO um, 2 by default)
set macro_halo [expr {[info exists ::env(FLOW_MACRO_HALO)] ? $::env(FLOW_MACRO_HALO) : 2}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

puts [format "utilization %.1f%%" [core_utilization]]

# ----------------------------------------------------------------------------
# Stage gate
# ----------------------------------------------------------------------------
set gate_stage floorplan
source $::env(FLOW_DIR)/lib/gate.tcl
write_db $out/2_1_floorplan.odb
