# ============================================================================
# pdn.tcl  Top power grid, M1 rails to M7 straps over tiles and SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The floorplan stage puts each tie cell beside its loads, which are still at
# the origin, under tile 6. Tie cells there are handed back to global
# placement, so that the grid check does not find them off the rails.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Rows outside the column and the gaps
# ----------------------------------------------------------------------------
# With rows 0.81 um from the macros, one row remains between the core's
# south and north edges and the outer tiles, which no strap reaches. Rows
# under a tile column are kept only between its gap's tiles, with their taps.
set block [ord::get_db_block]
set gap_low  ""
set gap_high ""
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile"} continue
  set box [$inst getBBox]
  lappend tile_spans [list [$box xMin] [$box xMax]]
  if {[$inst getOrient] in {MX R180}} {
    if {$gap_low eq "" || [$box yMax] > $gap_low} { set gap_low [$box yMax] }
  } elseif {$gap_high eq "" || [$box yMin] < $gap_high} { set gap_high [$box yMin] }
}
if {$gap_low eq "" || $gap_high eq ""} { error "pdn: tiles beside the gaps not found" }
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $gap_low && [$box yMax] <= $gap_high} continue
  set under_tiles 0
  foreach span $tile_spans {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} { set under_tiles 1 }
  }
  if {!$under_tiles} continue
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$cell yMin] == [$box yMin] &&
        [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "pdn: $removed_rows rows outside the column and the gaps removed"

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The vertical M7 straps run over the whole die and are the top's supply pins.
# The chip's horizontal M8 straps cross them and feed the grid there. M5 and
# M6 serve the spine and the gaps, since the tiles own those layers under
# their outlines. The M6 pairs take the phase of the tiles' own pairs, 1.964 um
# above the origin of the south tiles beside the gaps, every 5.4 um, so that the tile pin tracks between
# them stay free where the links leave the tiles.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set south_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile" || [$inst getOrient] ne "MX"} continue
  set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  if {$south_y eq "" || $y > $south_y} { set south_y $y }
}
if {$south_y eq ""} { error "pdn: no south tile (MX) found" }
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_offset  [expr {fmod($south_y + 1.964 + 0.144 - $core_south + 5.4, 5.4)}]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $m6_offset
# M7 pairs. sign-off feeds a macro's current into each of its supply pins
# at the pin's middle, so over each tile column the pairs stand every 5.4 um
# with one pair centred on the tiles' middle, at 0.544 um, from the
# column's west edge to 2 um short of the west tiles' pin edge and from the
# stack to the east edge. The logic column between them has three pairs of
# 0.288 um: one 2 um clear of the west tiles' pin edge, one in the middle,
# and the first pair of the east group at the stack's edge (run F1 dropped
# 1.57/1.72% with 0.288 um pairs every 5.4 um from the core's west edge, one
# of them over the west tiles' pins; runs/munising_miu_spine_route.rst).
# Every pair keeps 2 um from a tile's pin edge, where the nets that leave the
# pins along M6 change layer. In run G3 the east group's pair 1.4 um short of
# the east tiles' pins and the column's pair 0.7 um from the west tiles' pins
# stood beside most of the router's 5,260 violations at the pin edges.
set m7_core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set m7_column_west ""
set m7_column_east ""
set m7_west_middle ""
set m7_east_middle ""
set m7_east_pins   ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$name eq "miu_tile" && [$inst getOrient] in {R0 MX}} {
    set x [expr {[$box xMax] / double($dbu)}]
    if {$m7_column_west eq "" || $x > $m7_column_west} { set m7_column_west $x }
    set m7_west_middle $middle
  } elseif {$name eq "miu_tile"} {
    set m7_east_middle $middle
    set m7_east_pins [expr {[$box xMin] / double($dbu)}]
  } elseif {[string match fakeram* $name]} {
    set x [expr {[$box xMin] / double($dbu)}]
    if {$m7_column_east eq "" || $x < $m7_column_east} { set m7_column_east $x }
  }
}
if {$m7_column_west eq "" || $m7_column_east eq "" || $m7_west_middle eq "" || $m7_east_middle eq "" ||
    $m7_east_pins eq ""} {
  error "pdn: logic column edges or tile middles not found"
}
# A pair of two straps of width w with 0.128 um between them; its first
# strap's centre lies w/2 + 0.064 um west of the pair's centre.
proc m7_pairs {centre count width} {
  set first [expr {$centre - $width / 2.0 - 0.064 - $::m7_core_west}]
  add_pdn_stripe -grid top -layer M7 -width $width -spacing 0.128 -pitch 5.4 \
    -offset [format %.3f $first] -number_of_straps $count
}
set ::m7_core_west $m7_core_west
# West tiles: the first pair 2 um inside the core, the last 2 um short of the pins
set half_wide [expr {0.544 + 0.064}]
set west_low  [expr {int(ceil(($m7_core_west + 2.0 + $half_wide - $m7_west_middle) / 5.4))}]
set west_high [expr {int(floor(($m7_column_west - 2.0 - $half_wide - $m7_west_middle) / 5.4))}]
m7_pairs [expr {$m7_west_middle + 5.4 * $west_low}] [expr {$west_high - $west_low + 1}] 0.544
# Stack and east tiles: the first pair within 2 um west of the stack
set east_low  [expr {int(ceil(($m7_column_east - 2.0 + $half_wide - $m7_east_middle) / 5.4))}]
set stack_high [expr {int(floor(($m7_east_pins - 2.0 - $half_wide - $m7_east_middle) / 5.4))}]
set tiles_low  [expr {int(ceil(($m7_east_pins + 2.0 + $half_wide - $m7_east_middle) / 5.4))}]
set east_high [expr {int(floor(($m7_core_east - 2.0 - $half_wide - $m7_east_middle) / 5.4))}]
m7_pairs [expr {$m7_east_middle + 5.4 * $east_low}] [expr {$stack_high - $east_low + 1}] 0.544
m7_pairs [expr {$m7_east_middle + 5.4 * $tiles_low}] [expr {$east_high - $tiles_low + 1}] 0.544
# Logic column
set column_west_pair [expr {$m7_column_west + 2.0 + 0.288 + 0.064}]
set column_east_pair [expr {$m7_east_middle + 5.4 * $east_low}]
m7_pairs $column_west_pair 1 0.288
m7_pairs [expr {($column_west_pair + $column_east_pair) / 2.0}] 1 0.288
puts "pdn: M7 pairs over the west tiles [expr {$west_high - $west_low + 1}], over the stack [expr {$stack_high - $east_low + 1}], over the east tiles [expr {$east_high - $tiles_low + 1}], column pairs at [format %.3f $column_west_pair] and [format %.3f [expr {($column_west_pair + $column_east_pair) / 2.0}]] um"
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart, below the deck's 45 nm, so
# every M6 to M7 connection gets a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile's supply pins are its horizontal M6 straps, joined where the M7
# straps cross them. The tile's 0.54 um margin is free of obstructions, and
# without the halo the core grid would leave unconnected M5 and M6 pieces
# there.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells miu_tile -orient {R0 MX MY R180} \
  -halo {0.6 0.6 0.6 0.6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# fakeram supply pins are horizontal M4 stripes, reached from M5 straps over
# the macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 -orient {R0 MY} \
  -halo {0.81 0.81 0.81 0.81}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
