# ============================================================================
# floorplan.tcl  Top outline, tiles, SRAMs and edge pins
# ============================================================================
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Die plan
# ----------------------------------------------------------------------------
# Across: three tile columns, the SRAM column, three tile columns. Down: the
# south tile row (MX), the hub strip, the north tile row (R0). Every tile
# touches the strip with its pin edge. The SRAM column holds two SRAMs on each
# side of the strip with their pin edges facing a logic channel between them.
set tile_master [$db findMaster miu_tile]
set sram_master [$db findMaster fakeram7_256x256]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set edge          4.0
set tile_channel  4.0
set sram_gap      4.0
set sram_channel  10.0
set strip_height  26.0
set margin        0.54

set sram_column [expr {2 * $sram_width + $sram_channel + 2 * $sram_gap}]
set die_width   [expr {2 * $edge + 6 * $tile_width + 4 * $tile_channel + $sram_column}]
set die_height  [expr {2 * $edge + 2 * $tile_height + $strip_height}]
set die_width   [expr {ceil($die_width / 0.054) * 0.054}]
set die_height  [expr {ceil($die_height / 0.27) * 0.27}]
set strip_bottom [expr {$edge + $tile_height}]
set strip_top    [expr {$strip_bottom + $strip_height}]
set column_west  [expr {$edge + 3 * $tile_width + 2 * $tile_channel}]
set column_east  [expr {$column_west + $sram_column}]
puts [format "top: die %.3f x %.3f um, aspect %.2f, strip %.2f to %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_bottom $strip_top]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Lane n serves tiles 3n to 3n + 2, so each lane's tiles share a quadrant:
# tiles 0-2 north-west, 3-5 north-east, 6-8 south-west, 9-11 south-east.
set column_x {}
for {set column 0} {$column < 6} {incr column} {
  set x [expr {$edge + $column * ($tile_width + $tile_channel)}]
  if {$column >= 3} { set x [expr {$x - $tile_channel + $sram_column}] }
  lappend column_x $x
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "miu_tile"} continue
  if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} { error "top: unexpected tile [$inst getName]" }
  set x [lindex $column_x [expr {$index % 6}]]
  if {$index < 6} {
    place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge] -orientation MX
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Even bank north of the strip, odd bank south, each pair MY (west, pins east)
# and R0 (east, pins west), flush with the strip.
set sram_places [dict create \
  e0 [list [expr {$column_west + $sram_gap}] $strip_top MY] \
  e1 [list [expr {$column_east - $sram_gap - $sram_width}] $strip_top R0] \
  o0 [list [expr {$column_west + $sram_gap}] [expr {$strip_bottom - $sram_height}] MY] \
  o1 [list [expr {$column_east - $sram_gap - $sram_width}] [expr {$strip_bottom - $sram_height}] R0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  if {![regexp {sram_([eo][01])} [$inst getName] -> bank]} { error "top: unexpected SRAM [$inst getName]" }
  lassign [dict get $sram_places $bank] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Jobs enter on the west edge and results leave on the east edge, both within
# the strip, alternating M4 and M6. The chain enters on the north edge and
# leaves on the south edge over the SRAM column, each cfg_out pin at its
# cfg_in pin's x on M5. Clock, reset and scan pins are north beside the chain.
proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -command {apply {{x y} {
    regexp {\[(\d+)\]} $x -> i
    regexp {\[(\d+)\]} $y -> j
    expr {$i - $j}
  }}} $bits]
}

proc place_side {pins edge low high layers offsets pitches} {
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer  [lindex $layers [expr {$i % [llength $layers]}]]
    set offset [lindex $offsets [expr {$i % [llength $layers]}]]
    set pitch  [lindex $pitches [expr {$i % [llength $layers]}]]
    set along  [expr {$offset + round(($low + ($i + 0.5) * $step - $offset) / $pitch) * $pitch}]
    set width  [dict get {M4 0.024 M5 0.024 M6 0.032} $layer]
    switch $edge {
      west  { place_pin -pin_name [lindex $pins $i] -layer $layer -location [list 0.12 $along] -pin_size [list 0.240 $width] -force_to_die_boundary }
      east  { place_pin -pin_name [lindex $pins $i] -layer $layer -location [list [expr {$::die_width - 0.12}] $along] -pin_size [list 0.240 $width] -force_to_die_boundary }
      north { place_pin -pin_name [lindex $pins $i] -layer $layer -location [list $along [expr {$::die_height - 0.12}]] -pin_size [list $width 0.240] -force_to_die_boundary }
      south { place_pin -pin_name [lindex $pins $i] -layer $layer -location [list $along 0.12] -pin_size [list $width 0.240] -force_to_die_boundary }
    }
  }
}

set job_pins [concat job_valid job_ready [bus_bits {job_data[*]}]]
place_side $job_pins west [expr {$strip_bottom + 1}] [expr {$strip_top - 1}] {M4 M6} {0.012 0.016} {0.048 0.064}

set result_pins [concat res_valid res_ready [bus_bits {res_data[*]}]]
place_side $result_pins east [expr {$strip_bottom + 1}] [expr {$strip_top - 1}] {M4 M6} {0.012 0.016} {0.048 0.064}

# North, west to east: scan inputs, clock, reset, scan enable, chain input,
# scan outputs. Each cfg_out pin then takes its cfg_in pin's x on the south
# edge.
set north_pins [concat [bus_bits {scan_in[*]}] clk rst_n scan_en \
  cfg_in_valid cfg_in_sop [bus_bits {cfg_in_data[*]}] [bus_bits {scan_out[*]}]]
place_side $north_pins north [expr {$column_west + 1}] [expr {$column_east - 1}] {M5} {0.012} {0.048}

foreach pin [concat cfg_in_valid cfg_in_sop [bus_bits {cfg_in_data[*]}]] {
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set partner [string map {cfg_in_ cfg_out_} $pin]
  place_pin -pin_name $partner -layer M5 -location [list $x 0.12] -pin_size {0.024 0.240} -force_to_die_boundary
}
