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

# Vertical strap positions, shared with the floorplan's pins
source $::env(FLOW_BLOCK_DIR)/straps.tcl

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $straps::m5_width -spacing $straps::m5_spacing \
  -pitch $straps::m5_core_pitch -offset $straps::m5_core_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset $m6_offset
# M7 pairs, at the positions that straps.tcl derives from the placed tiles
# and SRAMs (the floorplan's pins keep clear of the same positions). Run F1
# dropped 1.57/1.72% with 0.288 um pairs every 5.4 um from the core's west
# edge, one of them over the west tiles' pins, and in run G3 the east group's
# pair 1.4 um short of the east tiles' pins and the column's pair 0.7 um from
# the west tiles' pins stood beside most of the router's 5,260 violations at
# the pin edges (runs/munising_miu_spine_route.rst).
set m7_core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
foreach group [straps::m7_groups $block] {
  lassign $group first count width
  add_pdn_stripe -grid top -layer M7 -width $width -spacing $straps::m7_spacing -pitch $straps::m7_pitch \
    -offset [format %.3f [expr {$first - $m7_core_west}]] -number_of_straps $count
  puts [format "pdn: %d M7 pairs of %.3f um from %.3f um" $count $width $first]
}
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
add_pdn_stripe -grid srams -layer M5 -width $straps::m5_width -spacing $straps::m5_spacing \
  -pitch $straps::m5_sram_pitch -offset $straps::m5_sram_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
