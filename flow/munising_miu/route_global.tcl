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
# every SRAM pin on M4 at the SRAM's west edge. Nets that ran along M7 over
# a tile's pin edge left 949 M7 shorts at the west tiles' edge and 520 at
# the east tiles' after three router iterations (run F1); with M7 taken from
# the global router over each tile's edge, from 1.2 um inside the tile to
# 0.3 um outside, they fell by 29% and 40% (run S24;
# runs/munising_miu_spine_route.rst sections 5 and 7). M5 is taken the same
# way over each SRAM's west edge, up to its first M5 supply strap, where
# nets along M5 crowded the pins' own vias (1,200 M5 and M6 violations at
# x = 223.5 to 224 um in run F1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {[string match miu_tile* $master]} {
    if {[$inst getOrient] in {R0 MX}} {
      set strip [list [expr {$x1 - 1.2}] $y0 [expr {$x1 + 0.3}] $y1]
    } else {
      set strip [list [expr {$x0 - 0.3}] $y0 [expr {$x0 + 1.2}] $y1]
    }
    set_global_routing_region_adjustment $strip -layer M7 -adjustment 1.0
  } elseif {[string match fakeram* $master]} {
    set_global_routing_region_adjustment [list [expr {$x0 - 0.3}] $y0 [expr {$x0 + 0.9}] $y1] \
      -layer M5 -adjustment 1.0
  }
}
# The detailed router still reached the tile pins through V6 from M7 above
# them, where pads on neighbouring pin tracks short (526 M7 shorts within
# the west tiles' pin strip after four iterations of run G1), and jogged on
# M6 into the tiles' obstruction. M7 is blocked over each tile's pin strip,
# so that every pin is reached along M6 from outside the tile.
foreach inst [$block getInsts] {
  if {![string match miu_tile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMax] - 0.6 * $dbu}]
    set x1 [expr {[$box xMax] + 0.1 * $dbu}]
  } else {
    set x0 [expr {[$box xMin] - 0.1 * $dbu}]
    set x1 [expr {[$box xMin] + 0.6 * $dbu}]
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr {int($x0)}] [$box yMin] [expr {int($x1)}] [$box yMax]
}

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
