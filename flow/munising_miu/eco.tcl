# ============================================================================
# eco.tcl  Top routing obstructions for the ECO's route
# ============================================================================

# ----------------------------------------------------------------------------
# Tile pin strips on M7
# ----------------------------------------------------------------------------
# The route stage blocks M7 to 0.6 um inside each tile's pin edge. Nets came
# down from M7 just beyond that block and ran on M6 and M2 to M5 inside the
# tile's obstruction to its pins (trial T1 on this floorplan: 2,270 of the
# router's 6,463 violations lay 0.5 um inside the east tiles' pin edge, at the
# tiles' core edge). For the nets that the ECO routes again, M7 is blocked to
# 3 um inside, so that every pin is reached along M6 from outside the tile.
set pin_strip_depth 3.0
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {![string match miu_tile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMax] - round($pin_strip_depth * $dbu)}]
    set x1 [expr {[$box xMax] + round(0.1 * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round(0.1 * $dbu)}]
    set x1 [expr {[$box xMin] + round($pin_strip_depth * $dbu)}]
  }
  odb::dbObstruction_create $block $m7 $x0 [$box yMin] $x1 [$box yMax]
}
