# ============================================================================
# abstract.tcl  Abstract LEF and one timing model corner
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
set out    $::env(FLOW_OUT)
set top    $::env(FLOW_TOP)
set corner [lindex $::env(FLOW_CORNERS) 0]

read_db $out/$::env(FLOW_ABSTRACT_SOURCE).odb

# The model is written from the SDC without port drivers, and from one corner
# per session, so that no arc takes another corner's clock-to-output.
set ::model_view 1
set spef $out/$::env(FLOW_ABSTRACT_SOURCE)_$corner.spef
if {[file exists $spef]} { set ::clock_tree_built 1 }
source $::env(FLOW_DIR)/lib/design.tcl
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The model keeps the scan arcs as well, so that the level above times its
# chains into the block in shift mode. Func holds scan_en there by case.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
