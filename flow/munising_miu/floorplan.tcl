# ============================================================================
# floorplan.tcl  Top outline, tiles, SRAM stack and edge pins
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Die plan
# ----------------------------------------------------------------------------
# Across: six tile columns, abutted, the logic channel and the SRAM stack at
# the east end. Down: the south tile row (MX), the hub strip, the north tile
# row (R0), with the four SRAMs in one stack centred on the strip.
# The strip height is set by the strip's horizontal wiring, not by its cells.
# The top routes over the tiles on M7 alone, which runs vertically, so every
# wire between a tile and the hub runs along the strip on M2, M4 and M6. On
# the first clock-tree database (runs/munising_miu_route.rst), 2,126 nets
# cross the strip's busiest cut (x = 240 um) and 1,500 to 1,600 the cuts
# beside the channel, against about 49 horizontal tracks per um after the
# global router's layer adjustments; the 25.11 um strip that
# scripts/outline.py sized for 52% of the free core overflowed global routing
# by 552,272 gcell edges. At 62.1 um the busiest cut uses about 70% of the
# tracks before the strip's own logic.
# With the stack in the middle of the die, the links of the eastern tiles
# crossed it on M6 alone and took the vertical tracks that the SRAM wires
# need, and global routing overflowed most in the stack's column. At the east
# end only the result bus crosses the stack (runs/munising_miu_route.rst).
set tile_master [$db findMaster miu_tile]
set sram_master [$db findMaster fakeram7_256x256]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set margin       0.54
set strip_height 62.10
set row_height   0.27
set stack_height [expr {4 * $sram_height}]

# place_macro moves a macro until its pins sit on their tracks, which for the
# tile (M3 and M5 pins) and the SRAM (M4 pins) is a 0.144 um grid in x and a
# 0.048 um grid in y. Every position is taken up to that grid here, so that
# neighbours come out abutted or a fraction of a grid step apart.
set grid_x 0.144
set grid_y 0.048
proc snap {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

set column_x {}
set x [snap $margin $grid_x]
for {set column 0} {$column < 6} {incr column} {
  lappend column_x $x
  set x [snap [expr {$x + $tile_width}] $grid_x]
}
set channel_west [expr {[lindex $column_x 5] + $tile_width}]
set stack_west   [expr {floor(($channel_west + 10.0) / $grid_x + 1e-6) * $grid_x}]
set channel    [expr {$stack_west - $channel_west}]
set die_width  [expr {$stack_west + $sram_width + $margin}]
set die_height [expr {2 * $margin + max(2 * $tile_height + $strip_height, $stack_height)}]
set die_width  [snap $die_width 0.054]
set die_height [snap $die_height $row_height]
set strip_bottom [expr {($die_height - $strip_height) / 2}]
set strip_top    [expr {$strip_bottom + $strip_height}]
puts [format "top: die %.3f x %.3f um, aspect %.2f, strip %.2f to %.2f um, channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_bottom $strip_top $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Lane n serves tiles 3n to 3n + 2, so each lane's tiles share a quadrant:
# tiles 0-2 north-west, 3-5 north-east, 6-8 south-west, 9-11 south-east.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile"} continue
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} { error "top: unexpected tile [$inst getName]" }
  set x [lindex $column_x [expr {$index % 6}]]
  if {$index < 6} {
    place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$strip_bottom - $tile_height}]] -orientation MX
  }
}

# ----------------------------------------------------------------------------
# SRAM stack
# ----------------------------------------------------------------------------
# South to north o1, o0, e0, e1, all R0 with their pins on the west edge,
# which faces the logic channel.
set stack_bottom [snap [expr {($strip_bottom + $strip_top - $stack_height) / 2}] $grid_y]
set stack_order  {o1 o0 e0 e1}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {u_sram_([eo][01])\.} [$inst getName] -> bank]} { error "top: unexpected SRAM [$inst getName]" }
  set y [expr {$stack_bottom + [lsearch $stack_order $bank] * $sram_height}]
  place_macro -macro_name [$inst getName] -location [list $stack_west $y] -orientation R0
}

# A macro that the placer moved off its planned place could overlap the
# strip or a neighbour unnoticed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match u_tile_* $name]} {
    regexp {(\d+)$} $name -> index
    set wanted [lindex $column_x [expr {$index % 6}]]
  } else {
    set wanted $stack_west
  }
  if {abs([microns [$box xMin]] - $wanted) > 0.001} {
    error "top: $name placed at x [microns [$box xMin]], planned $wanted"
  }
}

set column_west $channel_west
set column_east [expr {$stack_west + $sram_width}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Jobs enter on the west edge within the strip, alternating M4 and M6.
# Results leave on the east edge within the strip on M6 alone, which crosses
# the SRAMs, since their obstructions end on M4. The chain, clock, reset,
# scan enable and the top's own scan chains are north over the channel and
# the stack on M5, and each cfg_out pin is south at its cfg_in pin's x. Each tile's scan pins are north over its
# tile column on M7, the layer that the top may use over the tiles, so that
# the 384 tile scan wires stay out of the column.
proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -command {apply {{x y} {
    regexp {\[(\d+)\]} $x -> i
    regexp {\[(\d+)\]} $y -> j
    expr {$i - $j}
  }}} $bits]
}

proc place_side {pins edge low high layers} {
  set tracks [dict create M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}]
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch width
    set along [expr {$offset + round(($low + ($i + 0.5) * $step - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.12 $along];                            set size [list 0.240 $width] }
      east  { set location [list [expr {$::die_width - 0.12}] $along];    set size [list 0.240 $width] }
      north { set location [list $along [expr {$::die_height - 0.12}]];   set size [list $width 0.240] }
      south { set location [list $along 0.12];                            set size [list $width 0.240] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set job_pins [concat job_valid job_ready [bus_bits {job_data[*]}]]
place_side $job_pins west [expr {$strip_bottom + 1}] [expr {$strip_top - 1}] {M4 M6}

set result_pins [concat res_valid res_ready [bus_bits {res_data[*]}]]
place_side $result_pins east [expr {$strip_bottom + 1}] [expr {$strip_top - 1}] {M6}

# Column, west to east: the top's scan inputs, clock, reset, scan enable,
# chain input, the top's scan outputs
set top_chains {}
for {set chain 192} {$chain < 224} {incr chain} { lappend top_chains $chain }
set north_pins [concat [lmap chain $top_chains { string cat "scan_in\[$chain\]" }] clk rst_n scan_en \
  cfg_in_valid cfg_in_sop [bus_bits {cfg_in_data[*]}] [lmap chain $top_chains { string cat "scan_out\[$chain\]" }]]
place_side $north_pins north [expr {$column_west + 1}] [expr {$column_east - 1}] {M5}

foreach pin [concat cfg_in_valid cfg_in_sop [bus_bits {cfg_in_data[*]}]] {
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set partner [string map {cfg_in_ cfg_out_} $pin]
  place_pin -pin_name $partner -layer M5 -location [list $x 0.12] -pin_size {0.024 0.240} -force_to_die_boundary
}

# The M7 supply straps of pdn.tcl take x = 1.268 to 2.484 um of every 5.4 um
# (VSS, then VDD). The tile scan pins keep 0.3 um clear of them, so that each
# pin's wire runs straight down its own track. scripts/check_floorplan.py
# fails on an M7 pin in line with a strap.
set strap_start 1.268
set strap_pitch 5.4
set strap_pair  1.216
set strap_clear 0.3
proc free_m7_tracks {low high} {
  set tracks {}
  for {set track [expr {int(ceil(($low - 0.016) / 0.064))}]} {0.016 + $track * 0.064 <= $high} {incr track} {
    set x [expr {0.016 + $track * 0.064}]
    set phase [expr {fmod($x - $::strap_start + 10 * $::strap_pitch, $::strap_pitch)}]
    if {$phase > $::strap_pair + $::strap_clear && $phase < $::strap_pitch - $::strap_clear} { lappend tracks $x }
  }
  return $tracks
}

# Over tile column c: the chains of north tile c, then of south tile c + 6
for {set column 0} {$column < 6} {incr column} {
  set pins {}
  foreach tile [list $column [expr {$column + 6}]] {
    for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_in\[[expr {16 * $tile + $bit}]\]" }
    for {set bit 0} {$bit < 16} {incr bit} { lappend pins "scan_out\[[expr {16 * $tile + $bit}]\]" }
  }
  set x [lindex $column_x $column]
  set tracks [free_m7_tracks [expr {$x + 2}] [expr {$x + $tile_width - 2}]]
  set step [expr {double([llength $tracks]) / [llength $pins]}]
  if {$step < 1} { error "top: [llength $pins] scan pins do not fit over tile column $column" }
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set along [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name [lindex $pins $i] -layer M7 -location [list $along [expr {$die_height - 0.12}]] \
      -pin_size {0.032 0.240} -force_to_die_boundary
  }
}
