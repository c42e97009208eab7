# ============================================================================
# gate.tcl  Stage gate: constraints, endpoints, macros, supplies
# ============================================================================
set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_fails 0

proc gate_verdict {name problems summary} {
  if {[llength $problems]} {
    puts "gate $name: FAIL, $summary"
    foreach problem [lrange $problems 0 19] { puts "  $problem" }
    if {[llength $problems] > 20} { puts "  ... [expr {[llength $problems] - 20}] more" }
    incr ::gate_fails
  } else {
    puts "gate $name: pass, $summary"
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# design.tcl keeps what read_sdc printed. A pattern that matches no port, pin,
# cell, net or clock only warns there, so every message of read_sdc fails.
set messages [regexp -all -inline -line {^(?:\[(?:WARNING|ERROR) [A-Z]+-\d+\]|Warning:|Error:).*$} $sdc_messages]
gate_verdict constraints $messages "[llength $messages] messages from read_sdc [file tail $::env(FLOW_SDC)]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# SI of a scan flop stays open until the chains are stitched after placement,
# and an open input has no arrival to time. Such a pin is let through.
set unstitched [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set unstitched "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
set open_scan_inputs [dict size $unstitched]

# A hardened block's model has no arc into a scan_out pin until its chains
# are stitched, since the RTL ties the pin low. A scan_out port fed by such a
# pin, directly or through port buffers, is let through as well.
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  while {$net ne "NULL"} {
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { lappend drivers $pin }
    }
    if {[llength $drivers] != 1} break
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin_name [[$driver getMTerm] getName]
      if {[string match scan_out* $pin_name] && ![llength [get_timing_edges -to [get_pins [$inst getName]/$pin_name]]]} {
        dict set unstitched [string map {\\ {}} [$port getName]] 1
      }
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} break
    set net [[$inst findITerm A] getNet]
  }
}
set open_scan_outputs [expr {[dict size $unstitched] - $open_scan_inputs}]

# Nothing else may stay unconstrained, and any other finding of check_setup
# (a missing port delay, an unclocked flop, a loop) fails as well.
tee -variable setup_report -quiet { check_setup -verbose }
set problems {}
set category ""
set announced 0
set listed 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {$category eq "unconstrained endpoint" && [dict exists $unstitched $name]} {
      incr listed
    } else {
      lappend problems "$category: $name"
    }
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) (.*?)\.?$} $line -> count category]} {
    regsub {s$} $category {} category
    if {$category eq "unconstrained endpoint"} {
      set announced $count
    } else {
      lappend problems $line
    }
  } else {
    lappend problems "unparsed: $line"
  }
}
if {$listed + [llength [lsearch -all $problems "unconstrained endpoint: *"]] != $announced} {
  lappend problems "check_setup announced $announced unconstrained endpoints and listed a different number"
}
gate_verdict endpoints $problems \
  "$listed let through of $open_scan_inputs open SI pins and $open_scan_outputs unstitched scan_out ports, [llength $problems] other findings"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed, inside the core, clear of every other macro and in
# an orientation that keeps its fins and gates in the cell rows' direction.
# On the grid means its origin on the manufacturing grid and every signal pin
# centred on a routing track of its layer.
set core       [$block getCoreArea]
set grid_step  [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set problems   {}
set track_sets [dict create]
set macros     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "$name is [$inst getOrient] (R0, MY, MX or R180 allowed)"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems [format "%s at (%.3f %.3f) to (%.3f %.3f) um leaves the core" $name \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid_step || $y % $grid_step} {
    lappend problems "$name origin ($x $y) dbu is off the manufacturing grid"
  }

  set off_track 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin_box [$pin getBBox]
    set layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer_name [$layer getName]
    if {![dict exists $track_sets $layer_name]} {
      set grid [$block findTrackGrid $layer]
      set tracks [dict create]
      if {$grid ne "NULL"} {
        set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        foreach coordinate $coordinates { dict set tracks $coordinate 1 }
      }
      dict set track_sets $layer_name $tracks
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    } else {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    if {![dict exists [dict get $track_sets $layer_name] $centre]} { incr off_track }
  }
  if {$off_track} { lappend problems "$name has $off_track signal pins off the routing tracks" }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
gate_verdict macros $problems "[llength $macros] macros, [llength $problems] problems"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Supplies exist from the power grid stage on, so the floorplan stage sets
# gate_stage to floorplan and they wait. Every supply pin of every instance
# must sit on a net of its own kind, and the grid of each net must be in one
# piece down to its pins. Before legalisation the cells sit between rows, so
# check_power_grid then judges only the grid, the macros and the fixed cells
# (-floorplanning), and the cells are judged by their nets alone.
if {$gate_stage eq "floorplan"} {
  puts "gate supplies: judged from the power grid stage on"
} else {
  set power_grid_options [expr {$gate_stage eq "place_global" ? "-floorplanning" : ""}]
  set problems {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set kind [$pin getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr supply_pins
      set net [$pin getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$pin getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$pin getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      lappend problems "no net $net"
    } elseif {[catch { check_power_grid -net $net {*}$power_grid_options } result] || $result != 1} {
      lappend problems "check_power_grid -net $net: $result"
    }
  }
  gate_verdict supplies $problems "$supply_pins supply pins, [llength $problems] problems"
}

if {$gate_fails} {
  puts "gate: $gate_fails of the stage's gates failed"
  exit 1
}
