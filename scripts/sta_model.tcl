# ============================================================================
# sta_model.tcl  Port arcs of a block measured on its own layout
# ============================================================================
source [file dirname [info script]]/sta_common.tcl
set corner  $::env(MODEL_CORNER)
set mode    $::env(MODEL_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set start   [clock seconds]
sta::set_thread_count $::env(MODEL_THREADS)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach vt $::env(MODEL_VT) {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach library $::env(MODEL_MACRO_LIBS) {
  read_liberty $library
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_CELL)
read_spef $::env(MODEL_SPEF)
check_annotation

# ----------------------------------------------------------------------------
# Constraints as the models are written
# ----------------------------------------------------------------------------
# The models come from the SDC without port drivers, with no source latency
# and with scan_en free, so that the level above can time its chains in
# shift. Their arcs are nominal and the level above derates them, so the
# derates come off here. In func, scan_en has no input delay, so it gets one
# that only starts its paths, because each constraint is counted from the pin.
set ::model_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ports of this session
# ----------------------------------------------------------------------------
# The scan ports are timed in shift and all others in func, because the
# top's func SDC drops setup on its scan ports while the models keep it.
proc session_port {port} {
  set scan [regexp {^scan_(in|out)\[} [get_full_name $port]]
  expr {$scan == ($::mode eq "shift")}
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk" && [session_port $port]} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {[session_port $port]} { lappend outputs $port }
}
puts "MODEL PORTS $mode [llength $inputs] inputs [llength $outputs] outputs"

# ----------------------------------------------------------------------------
# Clock pin: insertion to the registers
# ----------------------------------------------------------------------------
# Early arrivals give the shortest insertion, late ones the longest. Arrivals
# are only read once a slack query has run the search. A macro's clock pin
# adds the insertion that the macro's own model gives, so that the top's
# insertion reaches the tiles' registers.
set macro_insertion [dict create]
foreach {cell edge early late} $::env(MODEL_MACRO_INSERTION) {
  dict set macro_insertion $cell $edge [list $early $late]
}
if {$mode eq "func"} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach edge {rise fall} {
    set edge_time [[sta::find_clock clk] time $edge]
    set low ""
    set high ""
    foreach pin [all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      set late  [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$early eq "NULL" || $late eq "NULL"} continue
      set inside {0 0}
      set cell [[[$pin instance] cell] name]
      if {[dict exists $macro_insertion $cell $edge]} { set inside [dict get $macro_insertion $cell $edge] }
      set early [expr {[sta::time_sta_ui [expr {[$early arrival] - $edge_time}]] + [lindex $inside 0]}]
      set late  [expr {[sta::time_sta_ui [expr {[$late arrival] - $edge_time}]] + [lindex $inside 1]}]
      if {$low eq "" || $early < $low} { set low $early }
      if {$high eq "" || $late > $high} { set high $late }
    }
    if {$low eq ""} { error "model: no register clock pin has an arrival" }
    puts [format "ARC clk clock_tree_min - %s %.3f" $edge $low]
    puts [format "ARC clk clock_tree_max - %s %.3f" $edge $high]
  }
}

# ----------------------------------------------------------------------------
# Input ports: setup and hold against clk
# ----------------------------------------------------------------------------
# A constraint is the data delay from the pin less the capture clock's
# latency, plus the check's own margin, or the reverse for hold. The worst
# slack from a pin gives the largest constraint, because the port's input
# delay is common to all its paths. Each path group gives its worst end, and
# an end captured on the clock's fall makes an arc of its own.
foreach port $inputs {
  set name [get_full_name $port]
  foreach {check side} {setup max hold min} {
    foreach {edge from} {rise -rise_from fall -fall_from} {
      set worst [dict create]
      foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check] && ![$end is_gated_clock] && ![$end is_data_check]} continue
        set delay  [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set clock  [$end target_clk_delay]
        set margin [$end margin]
        if {$check eq "setup"} {
          set value [expr {$delay - $clock + $margin}]
        } else {
          set value [expr {$clock - $delay + $margin}]
        }
        set kind $check
        if {[[$end target_clk_edge] transition] ne "^"} { set kind ${check}_falling }
        if {![dict exists $worst $kind] || $value > [dict get $worst $kind]} { dict set worst $kind $value }
      }
      dict for {kind value} $worst {
        puts [format "ARC %s %s clk %s %.3f" $name $kind $edge [sta::time_sta_ui $value]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Output ports: clock to output at the SDC's load
# ----------------------------------------------------------------------------
# A path from an input port to the output hides the registers behind it, so
# the registers are then asked for on their own.
set launch ""
foreach port $outputs {
  set name [get_full_name $port]
  foreach {kind side} {clock_max max clock_min min} {
    foreach {edge to} {rise -rise_to fall -fall_to} {
      set end [lindex [find_timing_paths $to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end ne "" && [[[[$end path] start_path] pin] is_top_level_port]} {
        if {$launch eq ""} { set launch [all_registers -clock_pins] }
        set end [lindex [find_timing_paths -from $launch $to $port -path_delay $side -group_path_count 1 \
                           -endpoint_path_count 1] 0]
      }
      if {$end eq ""} continue
      puts [format "ARC %s %s clk %s %.3f" $name $kind $edge [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Input to output through logic
# ----------------------------------------------------------------------------
# One search finds the outputs that an input reaches through logic. The worst
# path to each names one input at a time, so that input is taken out and the
# search runs again until no other is left.
set sources {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend sources $port }
}
set reached {}
if {[llength $outputs]} {
  foreach end [find_timing_paths -from $sources -to $outputs -path_delay min_max \
                 -group_path_count [expr {2 * [llength $outputs]}] -endpoint_path_count 1] {
    if {[lsearch -exact $reached [$end pin]] < 0} { lappend reached [$end pin] }
  }
}
set pairs {}
foreach port $reached {
  set left $sources
  while {[llength $left]} {
    set end [lindex [find_timing_paths -from $left -to $port -path_delay min_max -group_path_count 1 \
                       -endpoint_path_count 1] 0]
    if {$end eq ""} break
    set input [get_full_name [[[$end path] start_path] pin]]
    set count [llength $left]
    set left [lmap source $left { if {[get_full_name $source] eq $input} continue; set source }]
    if {[llength $left] == $count} { error "model: $input is not among the inputs" }
    lappend pairs [list $input $port]
  }
}
foreach pair $pairs {
  lassign $pair input port
  set name [get_full_name $port]
  foreach {kind side} {combinational_max max combinational_min min} {
    foreach {edge to} {rise -rise_to fall -fall_to} {
      set value ""
      foreach end [find_timing_paths -from [get_ports $input] $to $port -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1] {
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$value eq "" || ($side eq "max" ? $delay > $value : $delay < $value)} { set value $delay }
      }
      if {$value eq ""} continue
      puts [format "ARC %s %s %s %s %.3f" $name $kind $input $edge [sta::time_sta_ui $value]]
    }
  }
}
puts "SESSION DONE in [expr {[clock seconds] - $start}] s"
