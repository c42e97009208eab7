# ============================================================================
# clock_latency.tcl  Clock arrival at every flop of the flat design
# ============================================================================
source [file dirname [info script]]/sta_flat_load.tcl
source [file dirname [info script]]/sta_common.tcl
check_annotation

proc arrival_ps {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# ----------------------------------------------------------------------------
# Flops by active edge
# ----------------------------------------------------------------------------
# SRAMs and clock gates are sinks of the tree but not flops.
proc is_flop {pin} {
  return [expr {![regexp {^(fakeram|ICG)} [get_property [$pin instance] ref_name]]}]
}

set clock [get_clocks clk]
set edges {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers -edge_triggered -clock_pins $option $clock] {
    if {[is_flop $pin]} { dict set edges [get_full_name $pin] [list $pin $edge] }
  }
}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[is_flop $pin] && ![dict exists $edges [get_full_name $pin]]} { incr unclocked }
}
puts "FIGURE flops [dict size $edges]"
puts "FIGURE unclocked_flops $unclocked"

# ----------------------------------------------------------------------------
# Late arrival from the clk port
# ----------------------------------------------------------------------------
# Arrivals are only read once a slack query has run the search. A flop on the
# falling edge is timed from the port's falling edge.
sta::worst_slack_cmd max
set source {}
foreach edge {rise fall} {
  set time [arrival_ps [sta::find_pin clk] $edge]
  if {$time eq ""} { error "clock: no $edge arrival at port clk" }
  dict set source $edge $time
}

set arrivals {}
set missing 0
dict for {name entry} $edges {
  lassign $entry pin edge
  set time [arrival_ps $pin $edge]
  if {$time eq ""} { incr missing; continue }
  lappend arrivals [list [expr {$time - [dict get $source $edge]}] $name]
}
puts "FIGURE flops_without_arrival $missing"
if {![llength $arrivals]} { error "clock: no flop has a clock arrival" }

set sorted [lsort -real -index 0 $arrivals]
set earliest [lindex $sorted 0 0]
set latest   [lindex $sorted end 0]
puts [format "FIGURE insertion_max_ps %.2f" $latest]
puts [format "FIGURE insertion_min_ps %.2f" $earliest]
puts [format "FIGURE skew_ps %.2f" [expr {$latest - $earliest}]]
foreach entry [lrange $sorted end-4 end] { puts [format "LATE %.2f %s" {*}$entry] }
foreach entry [lrange $sorted 0 4] { puts [format "EARLY %.2f %s" {*}$entry] }

# ----------------------------------------------------------------------------
# Spread by tile and top
# ----------------------------------------------------------------------------
set groups {}
foreach entry $arrivals {
  lassign $entry time name
  set group top
  regexp {^(u_tile_\d+)/} $name -> group
  if {![dict exists $groups $group]} { dict set groups $group [list $time $time 0 0.0] }
  lassign [dict get $groups $group] low high count sum
  dict set groups $group [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count] \
                            [expr {$sum + $time}]]
}
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] low high count sum
  puts [format "GROUP %s %d %.2f %.2f %.2f" $group $count $low $high [expr {$sum / $count}]]
}
puts "SESSION DONE in [expr {[clock seconds] - $load_start}] s"
