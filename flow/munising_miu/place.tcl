# ============================================================================
# place.tcl  Tile scan port buffers moved into the strip
# ============================================================================
# The tiles' scan ports stand on M7 over the tile columns, where the top has
# no rows. Global placement put their buffers in the nearest rows, the north
# end of the logic channel, and the wires then ran along the north edge over
# the tiles, which have no horizontal layer for the top. Each such buffer
# goes into the strip straight below its port, and legalization follows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile" || [$inst getOrient] ne "R0"} continue
  set bottom [[$inst getBBox] yMin]
  if {$strip_top eq "" || $bottom < $strip_top} { set strip_top $bottom }
}
if {$strip_top eq ""} { error "place: no north tile found" }

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  set buffers [lmap iterm [[$bterm getNet] getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "miu_tile" ? [continue] : [$iterm getInst]}
  }]
  if {[llength $buffers] != 1} { error "place: [$bterm getName] has [llength $buffers] port cells" }
  set buffer [lindex $buffers 0]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {$strip_top - round(1.0 * $dbu)}]
  $buffer setLocation $x $y
  incr moved
}
puts "place: $moved tile scan port buffers moved below their ports"
