# ============================================================================
# floorplan.tcl  Hub spine, tile columns, SRAM stack and edge pins
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Die plan
# ----------------------------------------------------------------------------
# Across, west to east: the west tile column, the spine's logic column, the
# SRAM stack and the east tile column. Down: three tiles, the gap and three
# tiles in each column. The long wires run north to south in the spine on
# M3, M5 and M7, which the top also has over the SRAMs, and every tile faces
# the spine with its pin edge. The band floorplan that this replaces could not
# carry the tile links across its strip (runs/munising_miu_route.rst).
set tile_master [$db findMaster miu_tile]
set sram_master [$db findMaster fakeram7_256x256]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set margin      0.54
set site_width  0.054
set row_height  0.27
set utilization 0.444
set gap         9.952
set stack_height [expr {4 * $sram_height}]

# The core holds the stack in whole rows. A tile's M6 pins sit on the top's
# tracks (0.064 um) when an R0 or MY tile stands on a multiple of 0.064 um and
# an MX or R180 tile 0.048 um above one. The tile is 54 um tall, so the tiles
# of a quadrant stand 54.016 um apart, and the gap is the widest below 10 um
# that keeps both of its tiles on the tracks.
set core_height [expr {ceil(($stack_height + 0.15) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]

# The logic column's width gives the top's cells 44.4% of the core that the
# macros leave free, the gaps included. At 52% (a 25.664 um column) the
# column's vertical layers were full and the global route overflowed by
# 9,095 at its edges; 44.4% is about the widest column that the die-area
# goal of 151,150 um2 allows (runs/munising_miu_spine.rst).
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area [expr {12 * $tile_width * $tile_height + 4 * $sram_width * $sram_height}]
set core_width [expr {($cell_area / $utilization + $macro_area) / $core_height}]
set core_width [expr {floor($core_width / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin}]
# The SRAMs block M1 to M4 over their whole outline, so where the stack abuts
# the east tiles the nets to their pins could change layer only over the
# SRAMs, and the router left wires and vias inside the tiles' outline. A
# channel between the stack and the east tiles, narrower than the two macro
# halos so that it holds no row, is taken from the column; in trial E2 it
# halved the router's count at that edge (runs/munising_miu_spine_route.rst).
set east_channel 1.566
set column_width [expr {$core_width - 2 * $tile_width - $sram_width - $east_channel}]
if {$column_width < 20.0} { error "top: logic column of $column_width um" }
if {$die_width * $die_height > 151150.0} {
  error [format "top: die of %.1f um2 exceeds the 151,150 um2 goal" [expr {$die_width * $die_height}]]
}

set west_x      $margin
set column_west [expr {$west_x + $tile_width}]
set stack_west  [expr {$column_west + $column_width}]
set east_x      [expr {$stack_west + $sram_width + $east_channel}]

# The gap is centred in the core. Tiles are placed from the gap outwards.
set column_height [expr {6 * $tile_height + 4 * 0.016 + $gap}]
set gap_low [expr {$margin + ($core_height - $column_height) / 2 + 3 * $tile_height + 2 * 0.016}]
set gap_low [expr {ceil(($gap_low - 0.032) / 0.064) * 0.064 + 0.032}]
set gap_high [expr {$gap_low + $gap}]
set tile_y [dict create]
for {set step 0} {$step < 3} {incr step} {
  dict set tile_y north $step [expr {$gap_high + $step * ($tile_height + 0.016)}]
  dict set tile_y south $step [expr {$gap_low - $tile_height - $step * ($tile_height + 0.016)}]
}
set south_y [dict get $tile_y south 0]
puts [format "top: cells %.1f um2, die %.3f x %.3f um, aspect %.3f, column %.3f um, gap %.3f to %.3f um" \
  $cell_area $die_width $die_height [expr {$die_width / $die_height}] $column_width $gap_low $gap_high]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Lane n serves tiles 3n to 3n + 2, one quadrant each: 0-2 north-west, 3-5
# north-east, 6-8 south-west and 9-11 south-east, the first of each next to
# the gap. Every tile's corridor faces the gap: west R0 above it and MX below,
# east MY above and R180 below.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile"} continue
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} { error "top: unexpected tile [$inst getName]" }
  set quadrant [expr {$index / 3}]
  set step [expr {$index % 3}]
  set x [expr {$quadrant % 2 ? $east_x : $west_x}]
  set side [expr {$quadrant < 2 ? "north" : "south"}]
  set y [dict get $tile_y $side $step]
  set orientation [dict get {0 R0 1 MY 2 MX 3 R180} $quadrant]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------
# South to north o1, e1, e0, o0, all R0 with their pins on the west edge,
# which faces the logic column. The pins sit on M4 tracks (0.048 um) when the
# macro's y is a multiple of 0.048 um.
set stack_bottom [expr {ceil($margin / 0.048) * 0.048}]
set stack_order  {o1 e1 e0 o0}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {u_sram_([eo][01])\.} [$inst getName] -> bank]} { error "top: unexpected SRAM [$inst getName]" }
  set y [expr {$stack_bottom + [lsearch $stack_order $bank] * $sram_height}]
  place_macro -macro_name [$inst getName] -location [list $stack_west $y] -orientation R0
}

# A macro that place_macro moved off its planned place would break the strap
# and track alignment unnoticed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match u_tile_* $name]} {
    regexp {(\d+)$} $name -> index
    set quadrant [expr {$index / 3}]
    set wanted_x [expr {$quadrant % 2 ? $east_x : $west_x}]
    set wanted_y [dict get $tile_y [expr {$quadrant < 2 ? "north" : "south"}] [expr {$index % 3}]]
  } else {
    regexp {u_sram_([eo][01])\.} $name -> bank
    set wanted_x $stack_west
    set wanted_y [expr {$stack_bottom + [lsearch $stack_order $bank] * $sram_height}]
  }
  if {abs([microns [$box xMin]] - $wanted_x) > 0.001 || abs([microns [$box yMin]] - $wanted_y) > 0.001} {
    error "top: $name placed at [microns [$box xMin]] [microns [$box yMin]], planned $wanted_x $wanted_y"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins keep 0.1 um clear of the top's supply straps, so that each pin's wire
# leaves on its own track: of the M6 strap pairs (pdn.tcl), 1.964 um above
# the origin of the south tiles beside the gap, every 5.4 um, and of the
# vertical M5 and M7 straps at the positions that straps.tcl derives from the
# placed tiles and SRAMs, as pdn.tcl draws them.
source $::env(FLOW_BLOCK_DIR)/straps.tcl
set m6_strap_first [expr {$south_y + 1.964}]
proc free_tracks {layer low high} {
  set grid [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}]
  lassign [dict get $grid $layer] offset pitch
  set spans {}
  if {$layer in {M5 M7}} { set spans [straps::spans $::block $layer [expr {$low - 1.0}] [expr {$high + 1.0}]] }
  set tracks {}
  for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high} {incr track} {
    set at [expr {$offset + $track * $pitch}]
    if {$layer eq "M6"} {
      set phase [expr {fmod($at - $::m6_strap_first + 1000 * 5.4, 5.4)}]
      if {$phase < 0.672 + 0.1 || $phase > 5.4 - 0.1} continue
    }
    set blocked 0
    foreach span $spans {
      if {$at > [lindex $span 0] - 0.1 && $at < [lindex $span 1] + 0.1} { set blocked 1; break }
    }
    if {$blocked} continue
    lappend tracks [list $at $layer]
  }
  return $tracks
}

# Places pins on slots spread evenly over the candidate tracks, in order of
# position along the edge.
proc place_edge {pins edge candidates} {
  set candidates [lsort -real -index 0 $candidates]
  set count [llength $pins]
  set step [expr {double([llength $candidates]) / $count}]
  if {$step < 1} { error "top: $count pins on [llength $candidates] $edge tracks" }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $candidates [expr {int(($i + 0.5) * $step)}]] along layer
    set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    switch $edge {
      west  { set location [list 0.12 $along];                           set size [list 0.240 $width] }
      east  { set location [list [expr {$::die_width - 0.12}] $along];   set size [list 0.240 $width] }
      north { set location [list $along [expr {$::die_height - 0.12}]];  set size [list $width 0.240] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -command {apply {{x y} {
    regexp {\[(\d+)\]} $x -> i
    regexp {\[(\d+)\]} $y -> j
    expr {$i - $j}
  }}} $bits]
}

# Jobs and results cross their tile column in the gap, on M4 and M6, and in
# the corridors of the two tiles beside it, on M6. A corridor wire on M4 could
# leave the corridor only at the tile's far end, since the top has no other
# layer over a tile but M7.
set corridor 6.0
set gap_tracks [concat [free_tracks M4 [expr {$gap_low + 0.1}] [expr {$gap_high - 0.1}]] \
  [free_tracks M6 [expr {$gap_low - $corridor + 0.2}] [expr {$gap_high + $corridor - 0.2}]]]
place_edge [concat job_valid job_ready [bus_bits {job_data[*]}]] west $gap_tracks
place_edge [concat res_valid res_ready [bus_bits {res_data[*]}]] east $gap_tracks

# North over the spine, west to east, on M5 and M7: the chains of the
# north-west tiles (0, 1, 2), the top's scan inputs, clock, reset, scan
# enable, the chain input and the top's scan outputs over the logic column,
# then the chains of the south-west tiles (6, 7, 8) and of the east tiles
# over the SRAM stack. The south-west tiles' chain wires run down over the
# stack and cross the column at their own rows, so that they leave the
# column's north half, whose vertical layers are the fullest.
#
# The two groups are spread separately, the stack's from 0.1 um east of the
# stack's first M5 strap pair. The global route takes M5 from 0.3 um west
# of the stack to that pair (route_global.tcl), and the M7 pair at the
# stack's edge stands in the same strip. Spread over the whole spine, the
# pins of tile 6's chain stood over that strip and over the column's east
# end, and their wires turned east along M6 under the north edge to reach
# the stack: run L1's router left 135 violations there, shorts between
# scan_in and scan_out nets on M6 at x = 222.8 to 224 um.
proc tile_chains {tiles} {
  set pins {}
  foreach tile $tiles {
    for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_in\[[expr {16 * $tile + $bit}]\]" }
    for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_out\[[expr {16 * $tile + $bit}]\]" }
  }
  return $pins
}
set top_inputs {}
set top_outputs {}
for {set chain 192} {$chain < 224} {incr chain} {
  lappend top_inputs "scan_in\[$chain\]"
  lappend top_outputs "scan_out\[$chain\]"
}
set column_pins [concat [tile_chains {0 1 2}] $top_inputs clk rst_n scan_en cfg_in_valid cfg_in_sop \
  [bus_bits {cfg_in_data[*]}] $top_outputs]
set stack_pins [tile_chains {6 7 8 3 4 5 9 10 11}]
set spine_low  [expr {$column_west + 0.5}]
set column_high [expr {$stack_west - 0.5}]
set stack_low  [expr {$stack_west + $straps::m5_sram_offset + 1.5 * $straps::m5_width + $straps::m5_spacing + 0.1}]
set spine_high [expr {$east_x - 0.5}]
place_edge $column_pins north [concat [free_tracks M5 $spine_low $column_high] [free_tracks M7 $spine_low $column_high]]
place_edge $stack_pins north [concat [free_tracks M5 $stack_low $spine_high] [free_tracks M7 $stack_low $spine_high]]

# Each cfg_out pin is south at its cfg_in pin's x and layer, so that the
# chain runs straight from one copy to the next.
foreach pin [concat cfg_in_valid cfg_in_sop [bus_bits {cfg_in_data[*]}]] {
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[$box getTechLayer] getName]
  set partner [string map {cfg_in_ cfg_out_} $pin]
  place_pin -pin_name $partner -layer $layer -location [list $x 0.12] \
    -pin_size [list [microns [$box getDX]] 0.240] -force_to_die_boundary
}
puts [format "top: job and result pins from %.3f to %.3f um, north pins %d from %.3f to %.3f um and %d from %.3f to %.3f um" \
  [expr {$gap_low - $corridor}] [expr {$gap_high + $corridor}] [llength $column_pins] $spine_low $column_high \
  [llength $stack_pins] $stack_low $spine_high]
