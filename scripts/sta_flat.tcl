# ============================================================================
# sta_flat.tcl  Flat setup and hold across the top and tiles
# ============================================================================
source [file dirname [info script]]/sta_flat_load.tcl
source [file dirname [info script]]/sta_common.tcl
set report_file $::env(FLAT_REPORT)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
check_annotation

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
  puts [format "FIGURE %s_wns_ps %.2f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts [format "FIGURE %s_tns_ps %.2f" $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    puts [format "PATH all %s %.2f %s %s" $check [sta::time_sta_ui [$end slack]] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}
report_checks -path_delay min_max -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 \
  > $report_file

# ----------------------------------------------------------------------------
# Paths across the tile edge
# ----------------------------------------------------------------------------
# The clock pin carries no data path and stays out.
set into {}
set out  {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    if {[get_property $pin name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out $pin }
  }
}

foreach {direction pins} [list into $into out $out] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
                -sort_by_slack]
    if {![llength $ends]} { error "flat: no $check path runs $direction the tiles" }
    foreach end $ends {
      puts [format "PATH %s %s %.2f %s %s" $direction $check [sta::time_sta_ui [$end slack]] \
        [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
    puts [format "FIGURE %s_%s_wns_ps %.2f" $direction $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
    report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 2 >> $report_file
  }
}
puts "SESSION DONE in [expr {[clock seconds] - $load_start}] s"
