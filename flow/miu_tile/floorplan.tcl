# ============================================================================
# floorplan.tcl  Tile outline, corridor and east-edge pins
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The tile is wide and short, with all its pins on the east edge, which faces
# the hub spine. Its height is fixed by the top: six tiles and one gap of
# just under 10 um stand beside the 336 um SRAM stack, and the tile is a whole
# number of the top's 5.4 um M6 strap pitch, so that the top's straps in the
# spine line up with the tile's own and leave the tile's pin tracks free.
# 196 rows and two 0.54 um margins give 54.0 um. The width holds the
# synthesized cells, scan flops included, at 58%.
set utilization 0.58
set margin      0.54
set rows        196
set site_width  0.054
set row_height  0.27

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_height [expr {$rows * $row_height}]
set core_width  [expr {floor($cell_area / $utilization / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Corridor
# ----------------------------------------------------------------------------
# The tiles beside a column's gap face it with their south edge, and the top
# routes the job and result buses over that edge on M4 and M6. The tile keeps
# both layers empty there: routing obstructions for its own router, no M6
# strap (pdn.tcl) and no M4 via pad, since the grid reaches the rows there
# through M3 alone. M5 is blocked as well, because an M5 wire there can reach
# the cells only through an M4 via pad, and the router left 14 such pads as
# shorts when M5 was open (runs/miu_tile_route.rst). The abstract leaves the
# corridor open on M4 to M6.
set corridor 6.0
foreach layer {M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    0 0 [expr {round($die_width * $dbu)}] [expr {round($corridor * $dbu)}]
}

# The corridor's rows route on M2 and M3 alone. At full density they left
# shorts on both layers where the reciprocal unit sits (runs/miu_tile_route.rst),
# so every other pair of rows there is taken out, which leaves their M2
# tracks to the router.
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([$box yMin] / double($dbu) - $margin) / $row_height)}]
  if {[$box yMax] <= round($corridor * $dbu) && $index % 4 >= 2} { odb::dbRow_destroy $row }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin and clk are on M6 on the east edge, so that one abstract
# serves the west column (R0, MX) and the east column (MY, R180), where the
# tiles face the SRAM stack and the top reaches them on M6 over it. clk is at
# the middle of the edge. The pins stay out of the corridor and keep 0.2 um
# clear of the M6 strap pairs of pdn.tcl, whose tracks the top's own straps
# in the spine share.
proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -command {apply {{x y} {
    regexp {\[(\d+)\]} $x -> i
    regexp {\[(\d+)\]} $y -> j
    expr {$i - $j}
  }}} $bits]
}

# South to north
set pins [concat [bus_bits {scan_in[*]}] dn_valid [bus_bits {dn_data[*]}] rst_n dn_credit \
  clk up_grant up_valid [bus_bits {up_data[*]}] scan_en [bus_bits {scan_out[*]}]]

set strap_first  8.164
set strap_pitch  5.4
set strap_pair   0.672
set strap_clear  0.2
set m6_pitch     0.064
set m6_offset    0.016
set tracks {}
for {set track 0} {$m6_offset + $track * $m6_pitch < $die_height - $margin} {incr track} {
  set y [expr {$m6_offset + $track * $m6_pitch}]
  if {$y < $corridor + $strap_clear} continue
  set phase [expr {fmod($y - $strap_first + 10 * $strap_pitch, $strap_pitch)}]
  if {$phase > $strap_pair + $strap_clear && $phase < $strap_pitch - $strap_clear} { lappend tracks $y }
}
set step [expr {double([llength $tracks]) / [llength $pins]}]
if {$step < 1.5} { error "tile: [llength $pins] pins on [llength $tracks] free M6 tracks" }

# Slots are spread evenly, and clk takes the free track nearest the middle.
set clock_index [lsearch -exact $pins clk]
set middle [expr {$margin + ($die_height - 2 * $margin) / 2}]
set clock_track 0
foreach y $tracks {
  if {abs($y - $middle) < abs([lindex $tracks $clock_track] - $middle)} { set clock_track [lsearch -exact $tracks $y] }
}
set below [expr {double($clock_track) / $clock_index}]
set above [expr {double([llength $tracks] - 1 - $clock_track) / ([llength $pins] - 1 - $clock_index)}]
set x [expr {$die_width - 0.12}]
for {set i 0} {$i < [llength $pins]} {incr i} {
  if {$i <= $clock_index} {
    set track [expr {$clock_track - int(round(($clock_index - $i) * $below))}]
  } else {
    set track [expr {$clock_track + int(round(($i - $clock_index) * $above))}]
  }
  place_pin -pin_name [lindex $pins $i] -layer M6 -location [list $x [lindex $tracks $track]] \
    -pin_size {0.240 0.032} -force_to_die_boundary
}
puts [format "tile: %d pins on %d free M6 tracks of the east edge, clk at y %.3f um" \
  [llength $pins] [llength $tracks] [lindex $tracks $clock_track]]
