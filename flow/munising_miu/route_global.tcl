# ============================================================================
# route_global.tcl  Top repair with margins before global routing
# ============================================================================
# Placement parasitics read the top's long nets short. In run M the tree
# stage ended at -119.1 ps and the global route, with no repair after it, at
# -352.6 ps, with gate enables at 0.9 ns of slew (runs/munising_miu_spine.rst).
# Slew, capacitance and setup are therefore repaired here with margins for
# the router's detours, and hold again after them; the stage repairs once
# more on global-route parasitics (FLOW_GRT_REPAIR). The stage sources this
# file after the route views' swap (flow/lib/route_global.tcl).

# M5 to M7 hold no standard-cell pins; at the top they hold only the tiles'
# M6 pins, the north pins and straps. Their 15% derating, kept for pin access,
# is given back: with it, the logic column's north-west quadrant ended at 119
# to 130 gcell edges of overflow after 30 extra iterations (runs S17 and S19),
# and with M5 to M7 at 0 it ended at none after 11 (run S23;
# runs/munising_miu_spine_route.rst section 2).
set_global_routing_layer_adjustment M5-M7 0.0
# Pin edges. Every tile pin is on M6 at the tile's column-side edge, and
# every SRAM pin on M4 at the SRAM's west edge. Over each tile, M7 is taken
# from both routers from pin_edge_m7 inside the tile's pin edge to just
# outside it, so that every pin is reached along M6 from outside the tile.
# The global route's view of the tile leaves M6 open 1.2 um inside the pin
# edge (flow/lib/route_global.tcl); where M7 was open beyond that line, a
# gcell on it offered both layers, and the detailed router took nets from
# the pin inward on M2 to M6 through the tile's obstruction and up to M7:
# in run J1, with M7 taken to 1.2 um inside at global route and 0.6 um at
# detailed route, 2,174 of the router's 3,248 violations at the east pin
# edge and 584 of 1,332 at the west one lay 0.6 um inside the tiles, and
# the wires left there broke M2.S.1 against the tiles' own wires at their
# core edges (runs/munising_miu_spine_route.rst section 13). 3 um is more
# than two gcells beyond the M6 opening.
# M5 is taken the same way over each SRAM's west edge, up to its first M5
# supply strap, where nets along M5 crowded the pins' own vias.
#
# Over the stack, M6 is the only horizontal layer (M4 lies under the SRAMs'
# obstruction), and every net between the column and the stack or the east
# tiles crosses the stack's west edge on it. Run L1's router left its M6
# shorts 0.5 to 1.7 um inside that edge, where the global route had filled
# M6 in 47 gcell rows. M6 is derated by a quarter from 0.3 um west of each
# SRAM to 4.2 um inside it, so that the crossings spread over more rows and
# leave the router room for the vias there (runs/munising_miu_spine_route.rst
# section 16).
set stack_edge_m6 4.2
set stack_edge_m6_derate 0.25
set pin_edge_m7 3.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {[string match miu_tile* $master]} {
    if {[$inst getOrient] in {R0 MX}} {
      set strip [list [expr {$x1 - $pin_edge_m7}] $y0 [expr {$x1 + 0.3}] $y1]
      set keepout [list [expr {$x1 - $pin_edge_m7}] [expr {$x1 + 0.1}]]
    } else {
      set strip [list [expr {$x0 - 0.3}] $y0 [expr {$x0 + $pin_edge_m7}] $y1]
      set keepout [list [expr {$x0 - 0.1}] [expr {$x0 + $pin_edge_m7}]]
    }
    set_global_routing_region_adjustment $strip -layer M7 -adjustment 1.0
    lassign $keepout k0 k1
    odb::dbObstruction_create $block $m7 [expr {round($k0 * $dbu)}] [$box yMin] \
      [expr {round($k1 * $dbu)}] [$box yMax]
  } elseif {[string match fakeram* $master]} {
    set_global_routing_region_adjustment [list [expr {$x0 - 0.3}] $y0 [expr {$x0 + 0.9}] $y1] \
      -layer M5 -adjustment 1.0
    set_global_routing_region_adjustment [list [expr {$x0 - 0.3}] $y0 [expr {$x0 + $stack_edge_m6}] $y1] \
      -layer M6 -adjustment $stack_edge_m6_derate
  }
}

# Pin-edge gcells. The global router's gcells are 0.57 um from the die's
# origin (the GCELLGRID of the routed databases), and it applies a region
# adjustment only to the gcells that lie wholly inside the region. The
# tiles' pin edges fall inside gcells, 0.546 um of which lies in the east
# tiles at x = 257.094 um and 0.51 um in the west tiles at x = 190.89 um, so
# the route views' adjustments (flow/lib/route_global.tcl) left those gcells
# open on every layer of the tiles' obstruction, and the global route ran
# nets along M3 and M5 in them, where the detailed router finds the tiles'
# obstruction: 647 and 142 vertical M5 and M3 guides in the east gcell
# column and 491 and 191 in the west one on run K1's global route. Each such
# gcell is taken off on every obstructed layer but the pin layer M6, which
# the route view leaves open 1.2 um inside the edge, over the obstruction's
# height on that layer (runs/munising_miu_spine_route.rst section 14).
set gcell 0.57
set pin_layer M6
set column_blocks 0
# The tiles stand on their route views here, which have no obstructions.
set tile_master [[ord::get_db] findMaster miu_tile]
foreach inst [$block getInsts] {
  if {![string match miu_tile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  # A region that starts on a gcell's edge leaves the gcell above that edge
  # open too (run K2: 682 vertical M5 guides in the east column), so each
  # span ends half a gcell into the gcell on the channel side.
  if {[$inst getOrient] in {R0 MX}} {
    set span [list [expr {$x1 - $pin_edge_m7}] [expr {(ceil($x1 / $gcell - 1e-6) + 0.5) * $gcell}]]
  } else {
    set span [list [expr {(floor($x0 / $gcell + 1e-6) - 0.5) * $gcell}] [expr {$x0 + $pin_edge_m7}]]
  }
  foreach obstruction [$tile_master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getName] eq $pin_layer} continue
    set y0 [expr {[$obstruction yMin] / double($dbu)}]
    set y1 [expr {[$obstruction yMax] / double($dbu)}]
    if {[$inst getOrient] in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    set_global_routing_region_adjustment [list [lindex $span 0] [expr {$bottom + $y0}] \
      [lindex $span 1] [expr {$bottom + $y1}]] -layer [$layer getName] -adjustment 1.0
    incr column_blocks
  }
}
puts "route_global: $column_blocks tile obstructions carried over their pin-edge gcells"

# Grid via pads on M3. The grid's stacks from the M2 rails to the M5 straps
# leave M3 pads 34 nm tall, whose short sides need 25 nm to a wire, and the
# technology LEF gives the router 18 nm there: 2,471 gaps of 21 nm in run J1's
# column and gaps. Each pad is blocked 7 nm wider on those sides; on J1's
# global route that left 10 such gaps and 5,326 router violations against
# 5,257 (trial T2, runs/munising_miu_spine_route.rst section 13).
set m3 [[ord::get_db_tech] findLayer M3]
set pad_bloat 7
set pads [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M3"} continue
        if {[$shape yMax] - [$shape yMin] > round(0.036 * $dbu)} continue
        dict set pads [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
          [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]] 1
      }
    }
  }
}
foreach pad [dict keys $pads] {
  lassign $pad x0 y0 x1 y1
  odb::dbObstruction_create $block $m3 [expr {$x0 - $pad_bloat}] $y0 [expr {$x1 + $pad_bloat}] $y1
}
puts "route_global: [dict size $pads] grid via pads on M3 blocked $pad_bloat nm wider"

# SRAM seams. Each record bit joins the even and the odd bank of its half,
# which stand one above the other (o1 under e1, e0 under o0), and the
# bank's write data goes to both, so every such net crosses the seam between
# the two SRAMs of a pair, at the same pin offset 84 um apart. Run K3's
# router left 178 violations at y = 250 to 260 um and 38 at 80 to 90 um,
# beside those seams, and none at the seam between e1 and e0, which no net
# of a pair crosses. On a trial global route (the tile's early views), M5
# in the logic column carried 603 vertical guides across y = 245 um against
# about 610 free tracks, and M7 over the stack 120 of about 400. M5 in the
# column is derated by a quarter for 20 um on each side of every seam
# between abutting SRAMs, clear of the pin-edge blocks: on the trial, the
# column's M5 then carried 455 across y = 245 um, M3 601, M7 426, and the
# stack's M5 and M7 441 and 144, without overflow after 13 extra iterations
# (runs/munising_miu_spine_route.rst section 15).
set seam_window 20.0
set seam_derate 0.25
set sram_boxes {}
set column_west ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} { lappend sram_boxes [list [$box xMin] [$box yMin] [$box yMax]] }
  if {[string match miu_tile* $master] && [$inst getOrient] in {R0 MX}} {
    if {$column_west eq "" || [$box xMax] > $column_west} { set column_west [$box xMax] }
  }
}
if {$column_west eq "" || ![llength $sram_boxes]} { error "route_global: logic column or SRAMs not found" }
set seams 0
foreach lower $sram_boxes {
  foreach upper $sram_boxes {
    if {[lindex $lower 2] != [lindex $upper 1]} continue
    set seam [expr {[lindex $lower 2] / double($dbu)}]
    set x0 [expr {$column_west / double($dbu) + 0.6}]
    set x1 [expr {[lindex $lower 0] / double($dbu) - 0.4}]
    set_global_routing_region_adjustment [list $x0 [expr {$seam - $seam_window}] $x1 [expr {$seam + $seam_window}]] \
      -layer M5 -adjustment $seam_derate
    puts [format "route_global: M5 derated %.2f from x = %.3f to %.3f um, %.1f um around the SRAM seam at y = %.3f um" \
      $seam_derate $x0 $x1 $seam_window $seam]
    incr seams
  }
}
if {$seams != 3} { error "route_global: $seams SRAM seams found, 3 expected" }

# The router writes its congestion report only when overflow remains, so a
# report from an earlier run is removed first.
file delete -force $::env(FLOW_OUT)/5_1_grt.congestion.rpt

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
