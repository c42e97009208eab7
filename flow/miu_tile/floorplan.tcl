# ============================================================================
# floorplan.tcl  Tile outline and south-edge pins
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells, scan flops included, at 58%. Its
# shape comes from the die's arrangement at 1.3 : 1. Across the die lie six
# tile columns, four 4 um channels, the 84.5 um SRAM column (two 33.25 um
# SRAMs, their 10 um logic channel and a 4 um gap to the tiles on each side)
# and two 4 um edges. Down the die lie two tile rows, the 26 um hub strip and
# two 4 um edges. With core width w, height h and margin m:
#   6 (w + 2m) + 108.5 = 1.3 (2 (h + 2m) + 34),  w h = core area
set utilization 0.58
set margin      0.54
set across      108.5
set down        34.0
set die_aspect  1.3
set site_width  0.054
set row_height  0.27

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]
set linear [expr {12 * $margin - 4 * $die_aspect * $margin + $across - $die_aspect * $down}]
set width  [expr {(-$linear + sqrt($linear * $linear + 48 * $die_aspect * $core_area)) / 12}]
set core_width  [expr {floor($width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin sits on the south edge, which faces the hub strip (north
# tiles are R0, south tiles MX, so x is the same in both rows). Groups run
# west to east in the order below, with the clock near the middle. Links are
# on M5, scan on M3, each pin on its layer's track.
proc bus_bits {pattern} {
  set bits [lmap port [get_ports $pattern] { get_name $port }]
  return [lsort -command {apply {{x y} {
    regexp {\[(\d+)\]} $x -> i
    regexp {\[(\d+)\]} $y -> j
    expr {$i - $j}
  }}} $bits]
}

set pin_groups [list \
  M5 [concat dn_valid [bus_bits {dn_data[*]}]] \
  M5 dn_credit \
  M5 rst_n \
  M5 clk \
  M5 up_grant \
  M5 [concat up_valid [bus_bits {up_data[*]}]] \
  M3 [concat scan_en [bus_bits {scan_in[*]}] [bus_bits {scan_out[*]}]]]

set group_gap  4
set pin_count  0
foreach {layer pins} $pin_groups { incr pin_count [llength $pins] }
set slots      [expr {$pin_count + $group_gap * ([llength $pin_groups] / 2 - 1)}]
set m5_pitch   0.048
set m5_offset  0.012
set m3_pitch   0.036
set m3_offset  0.009
set first_track [expr {int(ceil(($margin - $m5_offset) / $m5_pitch))}]
set last_track  [expr {int(floor(($die_width - $margin - $m5_offset) / $m5_pitch))}]
set step        [expr {($last_track - $first_track) / $slots}]
if {$step < 2} { error "tile: $pin_count pins do not fit on the south edge" }

set slot 0
foreach {layer pins} $pin_groups {
  foreach pin $pins {
    set x [expr {$m5_offset + ($first_track + $slot * $step) * $m5_pitch}]
    set size {0.024 0.240}
    if {$layer eq "M3"} {
      set x [expr {$m3_offset + round(($x - $m3_offset) / $m3_pitch) * $m3_pitch}]
      set size {0.018 0.240}
    }
    place_pin -pin_name $pin -layer $layer -location [list $x 0.12] -pin_size $size -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}
puts "tile: $pin_count pins on the south edge, every $step M5 tracks"
