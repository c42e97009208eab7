# ============================================================================
# report.tcl  Stage reports: cells, area, timing
# ============================================================================

# Cell counts by kind and threshold flavour, from the database.
proc report_cell_counts {file} {
  set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 L 0 SL 0 R 0]
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} { dict incr counts taps; continue }
    dict incr counts total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts $vt }
  }
  set total [dict get $counts total]
  set handle [open $file w]
  foreach key {total flops clock_gates buffers taps macros} { puts $handle [format "%-14s %8d" $key [dict get $counts $key]] }
  foreach {key label} {L lvt SL slvt R rvt} {
    puts $handle [format "%-14s %8d  %5.1f%%" $label [dict get $counts $key] [expr {$total ? 100.0 * [dict get $counts $key] / $total : 0}]]
  }
  puts $handle [format "%-14s %10.1f um2" cell_area $area]
  close $handle
  puts [exec cat $file]
}

# Standard cells and taps over the core area that macros leave free.
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
    } else {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * $used / $free}]
}

# Setup figures and the worst paths of a stage.
proc report_stage_timing {stage} {
  set out $::env(FLOW_OUT)
  set handle [open $out/$stage.timing.txt w]
  puts $handle [format "%-16s %10.1f ps" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "%-16s %10.1f ps" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-16s %10d" violations [sta::endpoint_violation_count max]]
  puts $handle [format "%-16s %10.1f ps" hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "%-16s %10.1f ps" hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $handle [format "%-16s %10d" hold_violations [sta::endpoint_violation_count min]]
  puts $handle [format "%-16s %10.1f %%" utilization [core_utilization]]
  close $handle
  puts [exec cat $out/$stage.timing.txt]
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/$stage.endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.txt
}
