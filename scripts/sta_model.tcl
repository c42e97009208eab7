# ============================================================================
# sta_model.tcl  Port arcs of the tile measured on its own layout
# ============================================================================
source [file dirname [info script]]/sta_common.tcl
set corner  $::env(MODEL_CORNER)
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
read_verilog $::env(MODEL_NETLIST)
link_design miu_tile
read_spef $::env(MODEL_SPEF)
check_annotation

# ----------------------------------------------------------------------------
# Constraints as the views are written
# ----------------------------------------------------------------------------
# The views come from the SDC without port drivers, with no source latency
# and with scan_en free, so that the top can time its chains in shift. Their
# arcs are nominal and the top derates them, so the derates come off here.
# scan_en has no input delay in func, so it gets one that only starts its
# paths, because each constraint is counted from the pin.
set ::model_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(MODEL_SDC)
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock pin: insertion to the registers
# ----------------------------------------------------------------------------
# Early arrivals give the shortest insertion, late ones the longest. Arrivals
# are only read once a slack query has run the search.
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
    set early [sta::time_sta_ui [expr {[$early arrival] - $edge_time}]]
    set late  [sta::time_sta_ui [expr {[$late arrival] - $edge_time}]]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$low eq ""} { error "model: no register clock pin has an arrival" }
  puts [format "ARC clk clock_tree_min %s %.3f" $edge $low]
  puts [format "ARC clk clock_tree_max %s %.3f" $edge $high]
}

# ----------------------------------------------------------------------------
# Input ports: setup and hold against clk
# ----------------------------------------------------------------------------
# A constraint is the data delay from the pin less the capture clock's
# latency, plus the register's own setup, or the reverse for hold. The worst
# slack from a pin gives the largest constraint, because the port's input
# delay is common to all its paths.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  foreach {check side} {setup max hold min} {
    foreach {edge from} {rise -rise_from fall -fall_from} {
      set end [lindex [find_timing_paths $from $port -path_delay $side -group_path_count 1 \
                         -endpoint_path_count 1] 0]
      if {$end eq "" || ![$end is_check]} continue
      set delay  [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock  [$end target_clk_delay]
      set margin [$end margin]
      if {$check eq "setup"} {
        set value [expr {$delay - $clock + $margin}]
      } else {
        set value [expr {$clock - $delay + $margin}]
      }
      puts [format "ARC %s %s %s %.3f" $name $check $edge [sta::time_sta_ui $value]]
    }
  }
}

# ----------------------------------------------------------------------------
# Output ports: clock to output at the SDC's load
# ----------------------------------------------------------------------------
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {kind side} {clock_max max clock_min min} {
    foreach {edge to} {rise -rise_to fall -fall_to} {
      set end [lindex [find_timing_paths $to $port -path_delay $side -group_path_count 1 \
                         -endpoint_path_count 1] 0]
      if {$end eq ""} continue
      puts [format "ARC %s %s %s %.3f" $name $kind $edge [sta::time_sta_ui [$end data_arrival_time]]]
    }
  }
}
puts "SESSION DONE in [expr {[clock seconds] - $start}] s"
