# ============================================================================
# power_idle.tcl  Flat power at TT for the steady and idle windows
# ============================================================================
source [file dirname [info script]]/sta_flat_load.tcl
source [file dirname [info script]]/sta_common.tcl
check_annotation

# Puts each listed net's toggle rate and high time on its drivers. Nets that
# the design lacks are counted, and clock sources keep their clock's rate.
# Both windows list the same nets, so the second replaces the first.
proc annotate_nets {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set duration 0
  foreach line [lrange $lines end-2 end] {
    if {[lindex $line 0] eq "duration"} { set duration [lindex $line 1] }
  }
  if {$duration <= 0} { error "power: $path gives no duration" }
  set seconds [expr {$duration * 1e-12}]

  set nets 0
  set missing 0
  set pins {}
  foreach line $lines {
    if {[string index $line 0] eq "#" || [llength $line] != 4} continue
    lassign $line where name toggles high
    set name [string map {/ \\/} $name]
    set net [sta::find_net [expr {$where eq "." ? $name : "$where/$name"}]]
    incr nets
    if {$net eq "NULL"} {
      if {$missing < 5} { puts "NOT_FOUND $where $name" }
      incr missing
      continue
    }
    foreach pin [sta::net_driver_pins $net] {
      if {[sta::is_clock_src $pin]} continue
      sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / $duration}]
      dict set pins $pin 1
    }
  }
  return [list $nets $missing $pins]
}

# Leaf drivers of a net that no listed net reached, and so keep sta's
# default activity.
proc unannotated_drivers {annotated} {
  set count 0
  foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_driver] && [$pin net] ne "NULL" && ![dict exists $annotated $pin]} {
        if {$count < 5} { puts "NO_ACTIVITY [get_full_name $pin]" }
        incr count
      }
    }
    $pins finish
  }
  return $count
}

foreach window {steady idle} {
  lassign [annotate_nets $::env(POWER_[string toupper $window]_ACTIVITY)] nets missing pins
  puts "FIGURE ${window}_nets $nets"
  puts "FIGURE ${window}_missing_nets $missing"
  puts "FIGURE ${window}_annotated_pins [dict size $pins]"
  puts "FIGURE ${window}_unannotated_drivers [unannotated_drivers $pins]"
  report_activity_annotation

  # Groups in the order that design_power returns them
  set values [sta::design_power [sta::cmd_scene]]
  if {[llength $values] != 24} { error "power: design_power returned [llength $values] values" }
  foreach group {total sequential combinational clock macro pad} offset {0 4 8 12 16 20} {
    puts [format "FIGURE %s_%s_mw %.6f" $window $group [expr {1000.0 * [lindex $values [expr {$offset + 3}]]}]]
  }
  report_power
}
puts "SESSION DONE"
