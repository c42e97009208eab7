# ============================================================================
# cts.tcl  Clock tree and post-tree timing repair
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/legalize.tcl
set out $::env(FLOW_OUT)

read_db $out/3_3_place.odb
source $::env(FLOW_DIR)/lib/design.tcl
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates at the root
# ----------------------------------------------------------------------------
# A clock gate that the clock port drives directly is the root of its tree.
# It is moved next to the clock pin before the tree is built, so that the
# whole tree below it is balanced from there. The top keeps its gates where
# placement put them (FLOW_CTS_GATES=placed), since each of its 62 gates
# serves registers far from the clock pin.
set clock_port [$block findBTerm clk]
set clock_box  [$clock_port getBBox]
set core       [$block getCoreArea]
set root_x [expr {min(max([$clock_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
set root_y [expr {min(max([$clock_box yMin], [$core yMin]), [$core yMax] - $dbu)}]
set gates_placed [expr {[info exists ::env(FLOW_CTS_GATES)] && $::env(FLOW_CTS_GATES) eq "placed"}]
foreach pin [[$clock_port getNet] getITerms] {
  set inst [$pin getInst]
  if {$gates_placed || ![string match ICG* [[$inst getMaster] getName]]} continue
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  puts "cts: root gate [$inst getName] moved to the clock pin"

  # The root gate drives the whole gated tree. As ICGx1 it took 76 ps at SS
  # with a 155 ps slew on the routed tile, and the ungated branch needed 13
  # delay buffers to match it (runs/miu_tile_route.rst).
  set strong [string map {ICGx1_ ICGx4_} [[$inst getMaster] getName]]
  if {![$inst swapMaster [[ord::get_db] findMaster $strong]]} { error "cts: root gate not resized to $strong" }
  puts "cts: root gate [$inst getName] is $strong"
}
detailed_placement -max_displacement 20

# ----------------------------------------------------------------------------
# Level macros
# ----------------------------------------------------------------------------
# SRAM clock pins are taken off the clock net while the tree is built, so the
# builder does not put them on a macro tree of their own. They are hung on
# the register tree afterwards, next to the nearest clock buffer.
# With the top's trunk (FLOW_CTS_TRUNK), clock_trunk.tcl gives each SRAM a
# branch of its own instead.
set held_pins {}
set trunk [expr {[info exists ::env(FLOW_CTS_TRUNK)] && $::env(FLOW_CTS_TRUNK)}]
foreach inst [$block getInsts] {
  if {$trunk} break
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  lappend held_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Leaves of 20 flops over up to 40 um took 35 to 56 ps on the routed tile at
# SS, against the builder's estimate, and that spread set the tile's worst
# setup paths (runs/miu_tile_route.rst). Leaves are kept smaller and tighter.
set leaf_size     16
set leaf_diameter 20
if {$trunk} {
  # The top: a placed trunk and gate copies (clock_trunk.tcl); the builder
  # runs below them only, and places its buffers where the registers are,
  # since its obstruction handling moved them out of the strip.
  source $::env(FLOW_DIR)/lib/clock_trunk.tcl
  set tree_nets [lmap net [trunk::build] { $net getName }]
  legalize
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size $leaf_size \
    -sink_clustering_max_diameter $leaf_diameter \
    -no_obstruction_aware \
    -clk_nets $tree_nets
} else {
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size $leaf_size \
    -sink_clustering_max_diameter $leaf_diameter \
    -repair_clock_nets
}

# Each SRAM clock pin joins the leaf net of the nearest clock buffer that
# drives registers, so the SRAM is clocked with the registers around it.
if {[llength $held_pins]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set registers 0
    foreach sink [$net getITerms] {
      if {[string match SDF* [[[$sink getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers} { lappend leaves [list $net {*}[$inst getLocation]] }
  }
  foreach held $held_pins {
    lassign $held pin net
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $pin connect $best
    puts "cts: [[$pin getInst] getName] clock on [$best getName], [expr {$best_distance / $dbu}] um away"
  }
}
# The port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {$trunk} {
  trunk::summary
  foreach round {1 2 3 4} {
    set added [trunk::balance $round]
    legalize
    if {!$added} break
  }
  trunk::trim_tiles
  legalize
  trunk::summary
}
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/4_1_cts.skew.txt
report_clock_latency -digits 1 > $out/4_1_cts.latency.txt

legalize
estimate_parasitics -placement
report_stage_timing 4_1_cts_tree
write_db $out/4_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing repair on the tree
# ----------------------------------------------------------------------------
# scan_en is held at 0 in func, which would leave the shift paths, whose
# flop-to-flop hops are the shortest, without hold repair. It is let free
# here so those paths are repaired too. Hold is repaired at both corners with
# a margin for the level above, whose flat timing reads a few ps worse.
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL)
  repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_utilization $::env(FLOW_MAX_UTIL) \
    -max_buffer_percent 20
  legalize
  estimate_parasitics -placement
}
if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }

legalize
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_1_cts
report_cell_counts $out/4_1_cts.cells.txt

global_connect
set gate_stage cts
source $::env(FLOW_DIR)/lib/gate.tcl
write_db $out/4_1_cts.odb
write_verilog $out/4_1_cts.v
