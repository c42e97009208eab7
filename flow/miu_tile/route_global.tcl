# ============================================================================
# route_global.tcl  Tile steps ahead of global routing
# ============================================================================
# Sourced by flow/lib/route_global.tcl on the tile's tree database, after the
# layer adjustments and before the global route. The steps answer the tile's
# sign-off pass 3 (runs/signoff_pass3.rst, runs/miu_tile_route.rst): setup at
# the up_grant input, clock slew at one leaf, slew at 16 pins, and SLVT flops.
set hook_block [ord::get_db_block]
set hook_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flops and clock gates stay LVT
# ----------------------------------------------------------------------------
# The specification keeps flops in LVT; the repair at global route had made
# 56 flops or gates SLVT. Sequential SLVT cells are kept out of the repair
# that follows in this session. The five that placement made SLVT stay, since
# their LVT twins cost 29 ps on the FMA's carry path.
set sequential {DFF* SDF* ICG* DHL* DLL*}
set_dont_use [lmap pattern $sequential { string cat $pattern _ASAP7_75t_SL }]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps at TT. Placement parasitics at
# SS read 52.6 ps on the leaf that routed to 74.0 ps at TT, and no other leaf
# was over 60 ps at TT; leaves over 38 ps at SS here are split in two at the
# widest gap along their longer side. The far half gets a copy of the leaf's
# driver on the same input net, so no sink gains a stage of latency.
set leaf_slew_limit 38
proc hook_pin_slew {pin} {
  tee -quiet -variable text [list report_slews -scenes SS $pin]
  set worst ""
  foreach {- value} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  if {$worst eq ""} { error "route_global (tile): no slew read for [get_full_name $pin]: $text" }
  return $worst
}
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[hook_pin_slew $pin] <= $leaf_slew_limit} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set leaves [$net getName] $net
}
set split 0
dict for {name net} $leaves {
  set driver ""
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst]; continue }
    set box [[$pin getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || [llength $loads] < 2} { error "route_global (tile): leaf $name has no driver or one sink" }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set cut 0
  set widest -1
  for {set i 1} {$i < [llength $loads]} {incr i} {
    set gap [expr {[lindex $loads $i $axis] - [lindex $loads $i-1 $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $i }
  }
  set box [$driver getBBox]
  set driver_at [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set low [lrange $loads 0 $cut-1]
  set high [lrange $loads $cut end]
  set far [expr {abs([lindex $low 0 $axis] - $driver_at) > abs([lindex $high end $axis] - $driver_at) ? $low : $high}]
  set copy [odb::dbInst_create $hook_block [$driver getMaster] [$driver getName]_split]
  set copy_net [odb::dbNet_create $hook_block ${name}_split]
  $copy_net setSigType CLOCK
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} { [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet] }
  }
  [$copy getFirstOutput] connect $copy_net
  set x 0
  set y 0
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
    incr x [expr {[lindex $load 1] / [llength $far]}]
    incr y [expr {[lindex $load 2] / [llength $far]}]
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr split
  puts [format "route_global (tile): clock leaf %s split at a gap of %.1f um, %d of %d sinks on %s" \
    $name [expr {$widest / double($hook_dbu)}] [llength $far] [llength $loads] [$copy getName]]
}
if {$split} { global_connect; read_sdc $::env(FLOW_SDC) }
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold buffers off paths near a setup miss
# ----------------------------------------------------------------------------
# The tree stage's hold repair spends setup slack down to zero on placement
# parasitics. Behind up_grant it put three hold buffers on the shared trunk
# for five short paths into u_tx control flops and two on each up_data_q D
# pin, and the 128 up_data_q paths missed setup by 20.5 ps once routed. Hold
# buffers on up_grant paths with less than 30 ps of setup slack here are
# taken out, and hold is repaired again with that setup margin.
set setup_guard 30
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
set near {}
foreach path [find_timing_paths -from [get_ports up_grant] -path_delay max -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $setup_guard -sort_by_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_full_name [$pin instance]]
    if {[regexp {(^|/)hold[0-9]+$} $inst]} { dict set near $inst 1 }
  }
}
set near [dict keys $near]
puts "route_global (tile): [llength $near] hold buffers on paths within $setup_guard ps of a setup miss"
if {[llength $near]} {
  remove_buffers {*}$near
  estimate_parasitics -placement
  repair_timing -hold -setup_margin $setup_guard -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_utilization $::env(FLOW_MAX_UTIL) -max_buffer_percent 20
}
if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }

# ----------------------------------------------------------------------------
# Slew margin
# ----------------------------------------------------------------------------
# Sixteen pins ended up to 9.3 ps over the 320 ps slew limit at SS after
# routing, against a clean repair on global-route parasitics. Slew is repaired
# here with a 20% margin on placement parasitics.
repair_design -slew_margin 20 -max_utilization $::env(FLOW_MAX_UTIL)
legalize
estimate_parasitics -placement
report_stage_timing 5_0_grt_prepared
