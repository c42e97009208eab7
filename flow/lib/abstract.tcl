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
if {$corner ne "SS"} { exit 0 }
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The bloated obstruction of a layer is the box around its shapes, which the
# fill at the row ends widens after routing, so the early and the routed view
# blocked different extents. Each layer is blocked over the whole outline
# instead, less the block's own routing obstructions that run across its full
# width from an edge (the tile's corridor on M4 and M6), which the level above
# may route through. The top's blocks over the tiles' pin strips lie inside
# the outline and are covered by the layer's own block.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set open_bands [dict create]
set inner 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] ||
        [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      error "abstract: the $layer obstruction reaches outside the outline"
    }
    incr inner
    continue
  }
  if {[$box yMin] == [$die yMin]} {
    dict set open_bands $layer [list [expr {[$box yMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  } elseif {[$box yMax] == [$die yMax]} {
    dict set open_bands $layer [list [expr {[$die yMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  } else {
    error "abstract: the $layer obstruction does not start at the outline's edge"
  }
}
set handle [open $out/$name.lef]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstruction]} { error "abstract: no OBS in $out/$name.lef" }
set lines {}
foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} $obstruction] {
  lassign [expr {[dict exists $open_bands $layer] ? [dict get $open_bands $layer] : \
    [list [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]}] low high
  lappend lines "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {[$die xMin] / double($dbu)}] $low [expr {[$die xMax] / double($dbu)}] $high]
}
set text [string map [list "\n  OBS\n$obstruction\n  END\n" "\n  OBS\n[join $lines "\n"]\n  END\n"] $text]
set handle [open $out/$name.lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: obstructions over the outline, open bands [dict keys $open_bands], $inner inner obstructions covered"
