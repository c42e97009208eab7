# ============================================================================
# eco.tcl  Timing and electrical repair on the routed database
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/legalize.tcl
set out $::env(FLOW_OUT)

# Extraction rewrites every wire of the block, ordered from its driver and
# split at each branch. A detailed route in the same session then finds the
# kept nets broken and routes them again over their old wires (650,590
# violations after 30% of the first pass on the tile, 167 without the
# extraction). Each database is therefore extracted in a session of its own,
# which runs this script with FLOW_ECO_EXTRACT set to the database and SPEF.
if {[info exists ::env(FLOW_ECO_EXTRACT)]} {
  lassign $::env(FLOW_ECO_EXTRACT) db_file spef_file
  read_db $db_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  exit 0
}

# A level with FLOW_ECO = 0 passes its routed database on unchanged; with
# FLOW_ECO = swap it keeps every cell's place and every wire, and repairs
# by threshold swaps alone (below).
set eco_mode [expr {[info exists ::env(FLOW_ECO)] ? $::env(FLOW_ECO) : 1}]
if {$eco_mode ni {0 1 swap}} { error "eco: FLOW_ECO is $eco_mode" }
if {$eco_mode eq "0"} {
  read_db $out/5_2_route.odb
  puts "eco: skipped for this level (FLOW_ECO = 0), routed database passed on"
  write_db $out/5_3_eco.odb
  exit 0
}

# Rounds. Repair times the nets that it touches on placement estimates until
# they are routed again, and on the tile of run 9 one round read +10.4 ps of
# setup slack that the routed database then missed by 46.4 ps. Each further
# round repairs on the last round's extracted parasitics. A level sets the
# number with FLOW_ECO_ROUNDS (default 1); each round runs in a session of its
# own, on the database that the round before it wrote, and the last writes
# 5_3_eco.odb.
set eco_rounds [expr {[info exists ::env(FLOW_ECO_ROUNDS)] ? $::env(FLOW_ECO_ROUNDS) : 1}]
if {![string is integer -strict $eco_rounds] || $eco_rounds < 1} { error "eco: FLOW_ECO_ROUNDS is $eco_rounds" }
proc eco_name {round} { return [expr {$round == $::eco_rounds ? "5_3_eco" : "5_3_eco_r$round"}] }
if {![info exists ::env(FLOW_ECO_ROUND)]} {
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    puts "eco: round $round of $eco_rounds"
    set ::env(FLOW_ECO_ROUND) $round
    exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/lib/eco.tcl >@ stdout 2>@ stderr
    if {![file exists $out/[eco_name $round].odb]} { error "eco: round $round wrote no database" }
  }
  exit 0
}
set eco_round $::env(FLOW_ECO_ROUND)
set eco_in [expr {$eco_round == 1 ? "5_2_route" : [eco_name [expr {$eco_round - 1}]]}]
set eco_out [eco_name $eco_round]
file delete -force $out/$eco_out.odb
read_db $out/$eco_in.odb

set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/design.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Each corner gets the extracted SPEF by a read_spef of its own, since one
# read for all left the fast corner's hold off sign-off's. The port budgets
# count from the registers' mean clock arrival, which moves with the
# parasitics, so the constraints are read again after them.
proc read_routed_parasitics {db_file spef_file} {
  set ::env(FLOW_ECO_EXTRACT) [list $db_file $spef_file]
  exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/lib/eco.tcl >@ stdout 2>@ stderr
  unset ::env(FLOW_ECO_EXTRACT)
  foreach corner $::flow_corners {
    if {[llength $::flow_corners] > 1} { read_spef -corner $corner $spef_file } else { read_spef $spef_file }
  }
  read_sdc $::env(FLOW_SDC)
}

# Modes as sign-off times them: func holds scan_en at 0, shift leaves it free.
# Reading one mode's constraints over the other's keeps the case analysis.
proc use_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLOW_SDC)
  set scan_enable [get_ports -quiet scan_en]
  if {$mode ne "func" && [llength $scan_enable]} { unset_case_analysis $scan_enable }
}

proc report_hold {label} {
  puts [format "eco: %-22s hold %8.1f ps at %d endpoints" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

proc net_terms {net} {
  set terms {}
  foreach pin [$net getITerms] { lappend terms [[$pin getInst] getName]/[[$pin getMTerm] getName] }
  foreach port [$net getBTerms] { lappend terms [$port getName] }
  return [lsort $terms]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
read_routed_parasitics $out/$eco_in.odb $out/${eco_out}_routed.spef
report_stage_timing ${eco_out}_routed
report_hold "func before"
use_mode shift
report_hold "shift before"
use_mode func

# ----------------------------------------------------------------------------
# Threshold swaps (FLOW_ECO = swap)
# ----------------------------------------------------------------------------
# A level whose routed database must keep its wires is repaired by swapping
# cells for their twins of another threshold flavour, which have the same
# outline and pins: LVT to SLVT on the data paths of setup misses, SLVT to
# LVT on the data paths of hold misses where the setup slack through the
# cell leaves room. No cell moves and no wire changes, so the routed
# parasitics stay valid. Registers, macros and clock-net drivers keep their
# flavour.
if {$eco_mode eq "swap"} {
  set swap_setup_room 20.0
  proc vt_twin {inst from to} {
    set name [[$inst getMaster] getName]
    if {![regexp "^(.*_ASAP7_75t_)${from}\$" $name -> stem]} { return "" }
    if {[[ord::get_db] findMaster ${stem}${to}] eq "NULL"} { return "" }
    return ${stem}${to}
  }
  proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
  }
  # Cells driving the data path of each path end, launch register excluded
  proc data_cells {path_ends} {
    set cells [dict create]
    foreach path_end $path_ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || ![swappable $inst]} continue
        dict set cells [$inst getName] [list $inst [$pin instance]]
      }
    }
    return $cells
  }
  proc misses {kind} {
    return [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  }
  proc swap_report {label} {
    foreach mode {func shift} {
      use_mode $mode
      puts [format "eco: %-14s %-5s setup %8.1f ps at %d endpoints, hold %8.1f ps at %d endpoints" $label $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
    }
    use_mode func
  }
  swap_report "before swaps"
  set swapped [dict create]
  # Setup: every LVT data cell on a missing path, in both modes, until no
  # path misses or no such cell is left
  for {set round 1} {$round <= 10} {incr round} {
    set cells [dict create]
    foreach mode {func shift} {
      use_mode $mode
      set cells [dict merge $cells [data_cells [misses max]]]
    }
    use_mode func
    set count 0
    dict for {name cell} $cells {
      set twin [vt_twin [lindex $cell 0] L SL]
      if {$twin eq ""} continue
      replace_cell $name $twin
      dict set swapped $name $twin
      incr count
    }
    puts "eco: setup round $round, $count cells from LVT to SLVT"
    if {!$count} break
  }
  # Hold: SLVT data cells on a missing path go to LVT where their output's
  # setup slack, in both modes, exceeds the room
  for {set round 1} {$round <= 10} {incr round} {
    set cells [dict create]
    foreach mode {func shift} {
      use_mode $mode
      dict for {name cell} [data_cells [misses min]] {
        if {[vt_twin [lindex $cell 0] SL L] ne ""} { dict set cells $name $cell }
      }
    }
    set room [dict create]
    foreach mode {func shift} {
      use_mode $mode
      dict for {name cell} $cells {
        foreach pin [get_pins -of_objects [lindex $cell 1] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack eq ""} continue
          if {![dict exists $room $name] || $slack < [dict get $room $name]} { dict set room $name $slack }
        }
      }
    }
    use_mode func
    set count 0
    dict for {name cell} $cells {
      if {[dict exists $room $name] && [dict get $room $name] <= $swap_setup_room} continue
      set twin [vt_twin [lindex $cell 0] SL L]
      replace_cell $name $twin
      dict set swapped $name $twin
      incr count
    }
    puts "eco: hold round $round, $count cells from SLVT to LVT"
    if {!$count} break
  }
  puts "eco: [dict size $swapped] cells swapped in all"
  swap_report "after swaps"
  use_mode func
  global_connect
  set gate_stage eco
  source $::env(FLOW_DIR)/lib/gate.tcl
  write_db $out/$eco_out.odb
  report_stage_timing $eco_out
  report_cell_counts $out/$eco_out.cells.txt
  exit 0
}

# ----------------------------------------------------------------------------
# Level settings for the incremental route
# ----------------------------------------------------------------------------
# A level may add routing obstructions here (flow/BLOCK/eco.tcl), before the
# incremental global route reads the block's capacities.
set level_eco $::env(FLOW_BLOCK_DIR)/eco.tcl
if {[file exists $level_eco]} { source $level_eco }

# ----------------------------------------------------------------------------
# Snapshot for the incremental route
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set terms_before [dict create]
foreach net [$block getNets] { dict set terms_before [$net getName] [net_terms $net] }

global_route -start_incremental

# Nets that repair touches are estimated from placement until they are routed
# again; the others keep their extracted parasitics. Without a source, repair
# warns EST-0027 and times the touched nets on wire-load models.
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps at TT on asap7. Where a leaf
# net's wire alone breaks that, the driver's size does not help: the loads
# are split at the widest gap along the net's longer side, and each half gets
# a buffer at its centre. The stage loads TT for this judgement, so that
# only the leaves that sign-off's corner finds over the limit are split.
set clock_slew_limit 60
proc pin_slew {pin scene} {
  tee -quiet -variable text [list report_slews -scenes $scene $pin]
  set worst ""
  foreach {- value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} { error "eco: no slew read for [get_full_name $pin] at $scene: $text" }
  return $worst
}
# Splits a net's loads at the widest gap along its longer side, and gives
# each half a buffer at its centre.
proc split_loads {net cell buffer_name net_name} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  if {[llength $loads] < 2} { return 0 }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set cut 0
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads $i-1 $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $i }
  }
  foreach group [list [lrange $loads 0 $cut-1] [lrange $loads $cut end]] {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1] / double([llength $group])}]
      set y [expr {$y + [lindex $load 2] / double([llength $group])}]
    }
    insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list $x $y] -buffer_name $buffer_name -net_name $net_name
  }
  puts [format "eco: %s, %d loads split in two at a gap of %.1f um" [get_full_name $net] [llength $loads] $widest]
  return 1
}

# A macro's clock pin is not a leaf of this level's tree, and a buffer in
# front of a tile moves that tile's whole tree (hold -82.1 ps on the top's
# first ECO trial).
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {[pin_slew $pin TT] <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  dict set leaves [get_full_name $net] $net
}
puts "eco: [dict size $leaves] clock leaf nets over $clock_slew_limit ps at TT"
set split 0
dict for {name net} $leaves {
  incr split [split_loads $net BUFx12f_ASAP7_75t_L eco_clock_buffer eco_clock_net]
}
if {$split} { read_sdc $::env(FLOW_SDC) }

# ----------------------------------------------------------------------------
# Signal nets over the slew limit
# ----------------------------------------------------------------------------
# repair_design estimates each net that it visits from placement, so a long
# routed net that the estimate puts under the limit stays as it is: on the
# routed tile of run 9, the scan_en net to 86 clock-gate SE pins read 352.7 ps
# at FF against 320 ps, and two rounds of repair_design passed over it. Each
# net with a load over the limit on the extracted parasitics, in either mode,
# has its loads split like a clock leaf above.
proc slew_violator_nets {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*(VIOLATED)*" $line]} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {[llength [get_ports -quiet $name]]} continue
      error "eco: slew report names $name, neither a pin nor a port"
    }
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  return $nets
}
set slew_nets [slew_violator_nets]
use_mode shift
set slew_nets [dict merge $slew_nets [slew_violator_nets]]
use_mode func
puts "eco: [dict size $slew_nets] signal nets with loads over the slew limit on extracted parasitics"
set split 0
dict for {name net} $slew_nets {
  incr split [split_loads $net BUFx6f_ASAP7_75t_L eco_slew_buffer eco_slew_net]
}
if {$split} { read_sdc $::env(FLOW_SDC) }

# ----------------------------------------------------------------------------
# Useful skew
# ----------------------------------------------------------------------------
# Where routed clock wires leave a capturing register's clock early, no
# repair of the data path recovers the difference: on the routed tile of run
# 9, 16 FMA endpoints missed setup by up to 46.4 ps with their launch leaf
# 73.5 ps after their capture leaf, and a second round of repair gained 3.9
# ps. A failing register's clock pin goes behind a chain of buffers, sized
# at 15 ps a buffer at SS, for its miss and a margin, but for no more than
# its hold slack (worst corner, at its functional inputs) and the setup
# slack of the paths it launches allow, less the margin; data repair below
# takes what is left. Pins of one leaf net that get the same number of
# buffers share a chain. Hold repair then sees the new arrivals. Round 1 of
# tile run 10 delayed a register only where the whole miss fitted, and left
# the worst miss at 58.2 ps (runs/miu_tile_route.rst).
set skew_margin 10.0
set skew_step 15.0
set skew_leaves [dict create]
set register_clock [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
# Path ends go stale at the next path search, so the misses are read first.
set skew_misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  lappend skew_misses [get_property $path endpoint] [expr {-[get_property $path slack]}]
}
foreach {endpoint miss} $skew_misses {
  set inst [get_cells -quiet -of_objects $endpoint]
  if {![llength $inst] || ![dict exists $register_clock [get_full_name $inst]]} continue
  set clock_pin [dict get $register_clock [get_full_name $inst]]
  # Hold at the functional inputs. A scan input's hop from the chain's last
  # flop gets hold buffers from the repair below, which the D path may not.
  set hold 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
    if {[get_property $pin lib_pin_name] in {SI SE}} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} { set hold $slack }
  }
  set outgoing [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  set outgoing_slack [expr {[llength $outgoing] ? [get_property [lindex $outgoing 0] slack] : 1e6}]
  set allowed [expr {min($miss + $skew_margin, $hold - $skew_margin, $outgoing_slack - $skew_margin)}]
  set count [expr {int(floor($allowed / $skew_step))}]
  if {$count < 1} {
    puts [format "eco: skew for %s not taken: miss %.1f ps, hold %.1f ps, outgoing %.1f ps" \
      [get_full_name $endpoint] $miss $hold $outgoing_slack]
    continue
  }
  dict lappend skew_leaves [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $clock_pin
}
dict for {key pins} $skew_leaves {
  lassign $key leaf count
  for {set step 0} {$step < $count} {incr step} {
    set box [[sta::sta_to_db_inst [[lindex $pins 0] instance]] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]] \
      -buffer_name eco_skew_buffer -net_name eco_skew_net
  }
  puts "eco: useful skew, [llength $pins] clock pins of $leaf behind $count buffers"
}
if {[dict size $skew_leaves]} { read_sdc $::env(FLOW_SDC) }

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Touched nets are timed on estimates until they are routed again. Slew gets
# 10% and setup 10 ps against that, hold the level's margin, which leaves
# room for the flat timing of the level above as well.
repair_design -slew_margin 10 -max_utilization $::env(FLOW_MAX_UTIL)

# scan_en is a constant in func, so its net to the clock gates' SE pins is
# repaired only in shift (0.36 ns at 15 pins on the routed tile of run 9).
use_mode shift
repair_design -slew_margin 10 -max_utilization $::env(FLOW_MAX_UTIL)
use_mode func

# Removing a buffer merges two nets, whose global routes the incremental
# router must then join, but a database read from disk brings no global
# routes (GRT-0703 on the top's first ECO trial).
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal \
  -max_utilization $::env(FLOW_MAX_UTIL)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL)
report_hold "func repaired"

# The flow repairs hold with scan_en free but without its shift budget, so
# the paths from scan_en itself are repaired only here, in shift mode.
use_mode shift
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL)
report_hold "shift repaired"
use_mode func
report_stage_timing ${eco_out}_estimated

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Only new and resized cells may move, so every other placed cell is locked
# while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
legalize
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# A net keeps its wire only if its pins and their cells are as they were.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set changed [expr {[dict get $terms_before [$net getName]] ne [net_terms $net]}]
  foreach pin [$net getITerms] {
    if {$changed} break
    set name [[$pin getInst] getName]
    set changed [expr {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state [$pin getInst]]}]
  }
  if {!$changed} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: wires of $rerouted changed nets taken off"

# Every net that the route stage's violation report names is routed again.
# A report with violations but no net named in them stops the stage.
set drc_nets {}
set drc_count 0
set report [open $out/$eco_in.drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} { incr drc_count }
  if {![string match "*srcs:*" $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] { lappend drc_nets $name }
}
close $report
set drc_cleared 0
foreach name [lsort -unique $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: violation report names net $name, which the block lacks" }
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr drc_cleared
}
if {$drc_count && ![llength $drc_nets]} { error "eco: $drc_count routing violations but no net named in them" }
puts "eco: $drc_count routing violations of the route stage, wires of $drc_cleared nets named in them taken off"
global_route -end_incremental -allow_congestion -congestion_report_file $out/$eco_out.congestion.rpt

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the repair did not touch. The wires of the nets named in its
# messages are taken off as well, and it starts again.
set iterations [expr {[info exists ::env(FLOW_DRT_ITERATIONS)] ? $::env(FLOW_DRT_ITERATIONS) : 64}]
foreach attempt {1 2 3 4} {
  set failed [catch {
    tee -variable route_messages [list detailed_route -output_drc $out/$eco_out.drc.rpt -droute_end_iter $iterations -verbose 1]
  } message]
  if {!$failed} break
  if {$attempt == 4 || ![string match *DRT-1231* $message]} { error "eco: detailed route failed: $message" }
  set nets {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_messages] {
    foreach word [regexp -all -inline {[^\s()]+} $line] {
      set word [string trimright $word .,:]
      set pin [$block findITerm $word]
      set inst [$block findInst $word]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
      if {$inst ne "NULL"} {
        foreach inst_pin [$inst getITerms] {
          if {[$inst_pin getNet] ne "NULL" && [[$inst_pin getNet] getSigType] ni {POWER GROUND}} { lappend nets [$inst_pin getNet] }
        }
      }
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {!$cleared} { error "eco: DRT-1231 named no routed net: $message" }
  puts "eco: DRT-1231, wires of $cleared more nets taken off, route attempt [expr {$attempt + 1}]"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Rerouted long nets can break the antenna rules again.
foreach round {1 2} {
  if {![check_antennas -report_file $out/$eco_out.antennas.txt]} break
  repair_antennas
  check_placement -verbose
  detailed_route -output_drc $out/$eco_out.drc.rpt -droute_end_iter $iterations -verbose 1
}
check_antennas -report_file $out/$eco_out.antennas.txt
if {![design_is_routed]} { error "eco: nets left unrouted" }
puts "eco: [drt::detailed_route_num_drvs] routing violations left"

global_connect
set gate_stage eco
source $::env(FLOW_DIR)/lib/gate.tcl
write_db $out/$eco_out.odb

# ----------------------------------------------------------------------------
# Repaired timing
# ----------------------------------------------------------------------------
read_routed_parasitics $out/$eco_out.odb $out/$eco_out.spef
report_stage_timing $eco_out
report_hold "func after"
use_mode shift
report_hold "shift after"
use_mode func
report_cell_counts $out/$eco_out.cells.txt
