# ============================================================================
# abstract.tcl  Abstract LEF and one timing model corner
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
set out    $::env(FLOW_OUT)
set top    $::env(FLOW_TOP)
set corner [lindex $::env(FLOW_CORNERS) 0]
set source $::env(FLOW_ABSTRACT_SOURCE)
set name   [expr {[info exists ::env(FLOW_ABSTRACT_NAME)] ? $::env(FLOW_ABSTRACT_NAME) : $top}]

read_db $out/$source.odb

# The model is written from the SDC without port drivers, and from one corner
# per session, so that no arc takes another corner's clock-to-output.
set ::model_view 1
# A view from the tree stage on (4_*, 5_*, 6_*) has propagated clocks; one
# without extracted parasitics takes them from placement. The early view
# from the tree stage lets the level above start while this level routes;
# the level above is judged at sign-off on the routed view.
set spef $out/${source}_$corner.spef
if {[file exists $spef] || [string match {[456]_*} $source]} { set ::clock_tree_built 1 }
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

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
