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

# ----------------------------------------------------------------------------
# Macro views for global routing
# ----------------------------------------------------------------------------
# The global router takes away the layer above a macro's highest obstruction
# as well: M7 over the tiles, whose obstructions end on M6, and M5 over the
# SRAMs, whose obstructions end on M4. The top may use both. Global routing
# therefore runs on views of the macros without obstructions, and a region
# adjustment takes away each obstructed layer over each instance instead
# (runs/munising_miu_route.rst). Every layer is taken off, not only the
# highest: with M6 alone off the tile's view, the router took M6 away over
# the whole tile, the tile's corridor included, since M5 was then its
# highest obstruction (runs/munising_miu_spine.rst). The real masters return
# before the guides and the database are written.
#
# A macro's signal pins lie inside its obstructions, at its edge. With the
# adjustment over the whole obstruction, the gcell of each pin had no track
# on the pin's layer, and every link into a tile or an SRAM counted as
# overflow there: 6,500 of the top's 13,528 overflow in run E, along the
# tiles' pin edges and the stack's west edge (runs/munising_miu_spine.rst).
# On a layer with signal pins at an edge, the adjustment therefore stops
# route_view_carve um short of that edge, about two gcells. The detailed
# router still sees the real obstructions.
set route_view_carve 1.2
proc write_route_view {lef_file view_file} {
  set source [open $lef_file]
  set text [read $source]
  close $source
  set removed {}
  set views {}
  foreach {macro name} [regexp -all -inline {MACRO (\S+)\n.*?\nEND \1\n} $text] {
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $macro -> obstruction]} continue
    set layers {}
    set current ""
    foreach line [split $obstruction "\n"] {
      if {[regexp {LAYER (\S+) ;} $line -> current]} continue
      if {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {[[[ord::get_db_tech] findLayer $current] getRoutingLevel] > 0} {
          dict lappend layers $current [list $x0 $y0 $x1 $y1]
        }
        continue
      }
      if {[string trim $line] ne ""} { error "route_global: unparsed obstruction line of $name: $line" }
    }
    # Edges of the macro that hold signal pins, by layer
    if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro -> size_x size_y]} {
      error "route_global: no SIZE in the view of $name"
    }
    set pin_edges {}
    set pin_name ""
    set pin_signal 1
    set pin_layer ""
    foreach line [split $macro "\n"] {
      if {[regexp {^  PIN (\S+)} $line -> pin_name]} { set pin_signal 1; set pin_layer ""; continue }
      if {$pin_name eq ""} continue
      if {[regexp {^  END } $line]} { set pin_name ""; continue }
      if {[regexp {USE (POWER|GROUND) ;} $line]} { set pin_signal 0; continue }
      if {[regexp {LAYER (\S+) ;} $line -> pin_layer]} continue
      if {!$pin_signal || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
      if {$pin_layer eq ""} { error "route_global: pin $pin_name of $name has a shape before its layer" }
      # A pin counts at its nearest edge, if that is within 0.5 um
      set edge ""
      set nearest 0.5
      foreach {side distance} [list W $x0 E [expr {$size_x - $x1}] S $y0 N [expr {$size_y - $y1}]] {
        if {$distance <= $nearest} { set edge $side; set nearest $distance }
      }
      if {$edge eq ""} continue
      if {![dict exists $pin_edges $pin_layer] || $edge ni [dict get $pin_edges $pin_layer]} {
        dict lappend pin_edges $pin_layer $edge
      }
    }
    # Each obstruction on a layer with edge pins stops short of those edges
    set carved {}
    dict for {layer rects} $layers {
      set edges [expr {[dict exists $pin_edges $layer] ? [dict get $pin_edges $layer] : {}}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {"W" in $edges && $x0 <= 0.5} { set x0 [expr {max($x0, $::route_view_carve)}] }
        if {"E" in $edges && $x1 >= $size_x - 0.5} { set x1 [expr {min($x1, $size_x - $::route_view_carve)}] }
        if {"S" in $edges && $y0 <= 0.5} { set y0 [expr {max($y0, $::route_view_carve)}] }
        if {"N" in $edges && $y1 >= $size_y - 0.5} { set y1 [expr {min($y1, $size_y - $::route_view_carve)}] }
        if {$x1 > $x0 && $y1 > $y0} { dict lappend carved $layer [list $x0 $y0 $x1 $y1] }
      }
    }
    puts "route_global: $name signal pin edges by layer: $pin_edges"
    set view [string map [list "MACRO $name\n" "MACRO ${name}_route\n" "\nEND $name\n" "\nEND ${name}_route\n"] $macro]
    set view [string map [list "\n  OBS\n$obstruction\n  END\n" "\n"] $view]
    append views $view
    dict set removed $name $carved
  }
  regexp {^(.*?)\nMACRO } $text -> header
  set sink [open $view_file w]
  puts $sink "$header\n$views\nEND LIBRARY"
  close $sink
  return $removed
}

# The timing engine refuses a master without a Liberty cell on swapMaster, so
# each view gets a copy of its macro's Liberty under the view's name.
proc read_route_view_timing {names} {
  set index 0
  foreach corner $::flow_corners {
    foreach lib_file $::env(FLOW_MACRO_LIBS_$corner) {
      set source [open $lib_file]
      set text [read $source]
      close $source
      set renamed 0
      foreach name $names {
        set pattern "cell\\s*\\(\\s*\"?$name\"?\\s*\\)"
        if {[regsub -all $pattern $text "cell (${name}_route)" text]} { set renamed 1 }
      }
      if {!$renamed} continue
      regsub {library\s*\(\s*"?([^")]+)"?\s*\)} $text {library (\1_route)} text
      set view_file $::env(FLOW_OUT)/route_view_[lindex $names 0]_[incr index]_$corner.lib
      set sink [open $view_file w]
      puts -nonewline $sink $text
      close $sink
      if {[llength $::flow_corners] > 1} { read_liberty -corner $corner $view_file } else { read_liberty $view_file }
    }
  }
}

proc swap_route_views {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set ::route_view_libs {}
  set ::route_view_swaps {}
  foreach lef_file $::env(FLOW_MACRO_LEFS) {
    set view_file $::env(FLOW_OUT)/route_view_[incr index].lef
    set removed [write_route_view $lef_file $view_file]
    if {![dict size $removed]} continue
    read_route_view_timing [dict keys $removed]
    read_lef -library $view_file
    lappend ::route_view_libs [[ord::get_db] findLib [file rootname [file tail $view_file]]]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![dict exists $removed $name]} continue
      set box [$inst getBBox]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      set left [expr {[$box xMin] / double($dbu)}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      dict for {layer rects} [dict get $removed $name] {
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          switch [$inst getOrient] {
            R0   { set region [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
            MX   { set region [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]] }
            MY   { set region [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]] }
            R180 { set region [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]] }
            default { error "route_global: [$inst getName] is [$inst getOrient], which the route views do not handle" }
          }
          set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
      }
      lappend ::route_view_swaps $inst [$inst getMaster]
      if {![$inst swapMaster [[ord::get_db] findMaster ${name}_route]]} { error "route_global: no route view for [$inst getName]" }
    }
  }
  puts "route_global: [expr {[llength $::route_view_swaps] / 2}] macros on their route views"
}

proc restore_macro_views {} {
  foreach {inst master} $::route_view_swaps {
    if {![$inst swapMaster $master]} { error "route_global: [$inst getName] did not return to [$master getName]" }
  }
  foreach lib $::route_view_libs { odb::dbLib_destroy $lib }
}

# A level's own settings and repairs before the router (flow/BLOCK/
# route_global.tcl) follow the swap: a master swapped after parasitics were
# estimated leaves its nets marked stale, and every repair after the global
# route then stopped with EST-0104 (inconsistent parasitics state; runs S16
# and E, runs/munising_miu_spine.rst).
swap_route_views
if {[file exists $::env(FLOW_BLOCK_DIR)/route_global.tcl]} { source $::env(FLOW_BLOCK_DIR)/route_global.tcl }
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
# A level with FLOW_GRT_REPAIR = 0 goes to the detailed router as the tree
# left it. On the top, the incremental global route after repair had not
# ended after two hours with the overflow above (runs/munising_miu_route.rst).
set repair [expr {[info exists ::env(FLOW_GRT_REPAIR)] ? $::env(FLOW_GRT_REPAIR) : 1}]
if {$repair} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
  # A level may repair with margins over the global route's estimates
  # (FLOW_GRT_SLEW_MARGIN in percent, FLOW_GRT_SETUP_MARGIN in ps), for nets
  # that the detailed router lengthens.
  if {[info exists ::env(FLOW_GRT_SLEW_MARGIN)]} {
    repair_design -slew_margin $::env(FLOW_GRT_SLEW_MARGIN)
  } else {
    repair_design
  }
  set setup_margin [expr {[info exists ::env(FLOW_GRT_SETUP_MARGIN)] ? $::env(FLOW_GRT_SETUP_MARGIN) : 0}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL)
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL) \
    -max_buffer_percent 30
  # The functional constraints give scan_en no input delay, so its own paths
  # to the scan enables are repaired in shift mode, with the shift budgets.
  # Sign-off's shift mode had missed hold there by 24 ps on the routed tile
  # (runs/signoff_pass2.rst).
  if {[llength $scan_enable]} {
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis $scan_enable
    repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL) \
      -max_buffer_percent 30
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(FLOW_SDC)
  }

  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $out/5_1_grt.congestion_repaired.rpt
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {$repair} {
  repair_antennas -iterations 3
  check_placement -verbose
} else {
  puts "route_global: repair and antenna repair skipped (FLOW_GRT_REPAIR = 0)"
}

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_cell_counts $out/5_1_grt.cells.txt

restore_macro_views
global_connect
set gate_stage route_global
source $::env(FLOW_DIR)/lib/gate.tcl
write_guides $out/5_1_grt.guide
write_db $out/5_1_grt.odb
