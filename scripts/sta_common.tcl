# ============================================================================
# sta_common.tcl  Parasitic annotation check for sta sessions
# ============================================================================

# Fails when a net with loads has no parasitics, or only part of them. A
# driver on a net without loads (an unused input bit) is left alone.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "annotation: cannot find driver $name" }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $connected finish
    if {$loads} { lappend missing "$section $name" }
  }
  if {$section eq ""} { error "annotation: report_parasitic_annotation printed no counts" }
  puts "FIGURE unannotated_drivers [llength $missing]"
  foreach entry [lrange $missing 0 9] { puts "UNANNOTATED $entry" }
}
