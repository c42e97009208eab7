# ============================================================================
# clock_trunk.tcl  The top's clock trunk, tap nets and gate copies
# ============================================================================
# Sourced by cts.tcl for a level with FLOW_CTS_TRUNK set. The tree builder
# alone put branch buffers over the tiles, where no row is free, and
# legalization moved them far (runs/munising_miu_cts.rst). Here the upper
# tree is placed by hand in the spine's logic column and the gaps, where the
# top's registers are:
#
#   clk pin -> root buffer -> repeaters down the column -> column at the gaps
#   centre -> repeaters -> north, south, west-gap and east-gap region nodes
#   centre -> half node at the middle tile row -> one buffer per tile clock
#   pin, beside the pin
#   region node -> (pad) -> tap buffer -> (pad) -> gate copies
#   tap buffer -> (pad) -> buffer -> registers clocked directly
#   tap buffer -> (pad) -> buffer -> an SRAM's clock pin
#
# Wires on M5 are estimated at 19 ohm/um and 0.17 fF/um, so a trunk buffer
# drives at most about 130 um of wire, where its own delay and the wire's are
# alike, and every region node is the same number of stages from the centre.
# Every clock gate is copied once for each tap whose region holds some of its
# registers; a copy has the original's clock, enable and test inputs, so the
# logic is unchanged. The tree builder then runs below the gate copies and the
# direct-register buffers only (clock_tree_synthesis -clk_nets), and
# trunk::balance pads each branch with clock buffers so that the top's
# registers arrive inside the window of the tiles' registers (the tile view's
# clock-tree path after the tile pins), and the tile pins together. The pads are buffers
# of the kind that the tiles' own trees use, so that they scale with the
# corner as the tiles' branches do.

namespace eval trunk {
  variable dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  variable block  [ord::get_db_block]
  variable strong BUFx16f_ASAP7_75t_L
  variable segment 140.0
  variable tap_cell BUFx12f_ASAP7_75t_L
  variable delay  BUFx4_ASAP7_75t_L
  variable made   0
  variable taps   {}
  variable tile_buffers {}
  variable sram_lead 60.0
  variable tile_pins {}
}

proc trunk::um {value} { variable dbu; return [expr {double($value) / $dbu}] }
proc trunk::dbu {value} { variable dbu; return [expr {round($value * $dbu)}] }

# A buffer of the given master at (x, y) um, its input on net_in; returns its
# output net, a new clock net.
proc trunk::buffer {name master_name net_in x y} {
  variable block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $net setSigType CLOCK
  return $net
}

# Repeaters from (x0, y0) to (x1, y1), first along y then along x, in
# 'stages' equal steps; the last buffer, of master 'last', sits at (x1, y1).
# Returns its output.
proc trunk::chain {name net x0 y0 x1 y1 stages {last BUFx24_ASAP7_75t_L}} {
  variable strong
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / $stages}]
    set dy [expr {abs($y1 - $y0)}]
    if {$along <= $dy} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $dy)}]
      set y $y1
    }
    set net [buffer "${name}_$i" [expr {$i == $stages ? $last : $strong}] $net $x $y]
  }
  return $net
}

proc trunk::centre {iterms} {
  set sx 0.0; set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [um [expr {$sx / $n}]] [um [expr {$sy / $n}]]]
}

# ----------------------------------------------------------------------------
# Geometry: spine, gaps and tap points
# ----------------------------------------------------------------------------
proc trunk::geometry {} {
  variable block
  set core [$block getCoreArea]
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "miu_tile"} { lappend tiles $inst } else { lappend srams $inst }
  }
  set stack_west 1e12; set stack_east 0
  foreach sram $srams {
    set box [$sram getBBox]
    set stack_west [expr {min($stack_west, [$box xMin])}]
    set stack_east [expr {max($stack_east, [$box xMax])}]
  }
  set column_west 0
  set gap_low 0; set gap_high 1e12
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMax] <= $stack_west} { set column_west [expr {max($column_west, [$box xMax])}] }
    if {[$tile getOrient] in {MX R180}} {
      set gap_low [expr {max($gap_low, [$box yMax])}]
    } else {
      set gap_high [expr {min($gap_high, [$box yMin])}]
    }
  }
  dict set g core_west  [um [$core xMin]]
  dict set g core_east  [um [$core xMax]]
  dict set g core_south [um [$core yMin]]
  dict set g core_north [um [$core yMax]]
  dict set g gap_y        [um [expr {($gap_low + $gap_high) / 2}]]
  dict set g column_west  [um $column_west]
  dict set g column_x     [um [expr {($column_west + $stack_west) / 2}]]
  dict set g stack_west   [um $stack_west]
  dict set g stack_east   [um $stack_east]
  dict set g tiles $tiles
  return $g
}

# Tap points about every 46 um along the column north and south of the gaps,
# and along the west and east gaps. Each is {name region x y}.
proc trunk::tap_points {g pitch} {
  set points {}
  set y [dict get $g gap_y]
  foreach {region low high} [list W [dict get $g core_west] [dict get $g column_west] \
                                  E [dict get $g stack_east] [dict get $g core_east]] {
    set count [expr {max(1, round(($high - $low) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [list "$region$i" $region [expr {$low + ($i + 0.5) * ($high - $low) / $count}] $y]
    }
  }
  set x [dict get $g column_x]
  foreach {region low high} [list S [dict get $g core_south] $y N $y [dict get $g core_north]] {
    set count [expr {max(1, round(($high - $low) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend points [list "$region$i" $region $x [expr {$low + ($i + 0.5) * ($high - $low) / $count}]]
    }
  }
  return $points
}

proc trunk::nearest {points x y} {
  set best ""
  set best_distance 1e12
  foreach point $points {
    lassign $point name region px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} { set best $name; set best_distance $distance }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Returns the nets that the tree builder is to buffer: each gate copy's
# gated clock net.
proc trunk::build {} {
  variable block
  variable strong
  variable taps
  variable tap_cell
  set g [geometry]
  set points [tap_points $g 46.0]
  set clock_net [[$block findBTerm clk] getNet]

  # Sinks of the clock net: tile pins, gates and registers clocked directly
  set tile_pins {}
  set macro_pins {}
  set gates {}
  set direct {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "miu_tile"} { lappend tile_pins $iterm } else { lappend macro_pins $iterm }
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$iterm isInputSignal]} {
      lappend direct $iterm
    }
  }
  puts "trunk: [llength $tile_pins] tile clock pins, [llength $macro_pins] SRAM clock pins, [llength $gates] clock gates, [llength $direct] registers on clk"

  # Each register behind a gate goes to its nearest tap, and the gate is
  # copied for every tap that it serves.
  set tap_sinks [dict create]
  foreach point $points { dict set tap_sinks [lindex $point 0] {} }
  set gated_nets {}
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
      if {[$iterm getInst] eq $gate} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [nearest $points [um $x] [um $y]] $iterm
    }
    set first 1
    dict for {tap members} $groups {
      if {$first} {
        set copy $gate
        set copy_net $gated
        set first 0
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$tap"]
        foreach pin {ENA SE} {
          set net [[$gate findITerm $pin] getNet]
          if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
        }
        set copy_net [odb::dbNet_create $block "[$gated getName]_$tap"]
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      lassign [centre $members] x y
      $copy setLocation [dbu $x] [dbu $y]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] disconnect
      dict lappend tap_sinks $tap [$copy findITerm CLK]
      lappend gated_nets $copy_net
    }
  }
  foreach iterm [concat $direct $macro_pins] {
    lassign [$iterm getAvgXY] found x y
    $iterm disconnect
    dict lappend tap_sinks [nearest $points [um $x] [um $y]] $iterm
  }
  puts "trunk: $copies gate copies over [llength $points] taps"

  # Root at the clock pin, repeaters down the column to the centre between
  # the gaps
  foreach iterm $tile_pins { $iterm disconnect }
  variable segment
  set port_box [[$block findBTerm clk] getBBox]
  set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set centre_x [dict get $g column_x]
  set centre_y [dict get $g gap_y]
  set root_y [expr {[dict get $g core_north] - 2.0}]
  set root [buffer trunk_root BUFx24_ASAP7_75t_L $clock_net $root_x $root_y]
  set down [expr {abs($root_x - $centre_x) + abs($root_y - $centre_y)}]
  set stages [expr {max(1, int(ceil($down / $segment)))}]

  # Tile pins: the tile branch is the shortest path from the clock pin, since
  # the tile's own tree comes on top of it, and it carries nothing else, so
  # that each of its buffers drives two or three loads. From the centre, one
  # node in each half of the column at its middle tile row drives one buffer
  # per tile row, and that buffer the row's two clock pins. The row buffer
  # stands at the stack's west edge, about halfway between the west pin and
  # the east pin across the stack, which the rows cannot reach.
  set centre [chain trunk_column $root $root_x $root_y $centre_x $centre_y $stages]
  set halves [dict create]
  foreach iterm $tile_pins {
    lassign [$iterm getAvgXY] found x y
    dict lappend halves [expr {[um $y] < $centre_y ? "S" : "N"}] $iterm
  }
  set stack_west [dict get $g stack_west]
  set index 0
  dict for {half members} $halves {
    set rows [dict create]
    foreach iterm $members { dict lappend rows [lindex [$iterm getAvgXY] 2] $iterm }
    set ys [lsort -real [dict keys $rows]]
    set node_y [um [lindex $ys [expr {[llength $ys] / 2}]]]
    set node [chain trunk_half_$half $centre $centre_x $centre_y $centre_x $node_y 1]
    foreach y $ys {
      set net [buffer "trunk_tiles_[incr index]" $strong $node [expr {$stack_west - 2.5}] [um $y]]
      foreach iterm [dict get $rows $y] { $iterm connect $net }
      lappend ::trunk::tile_buffers [[$net getFirstOutput] getInst]
    }
  }

  # The registers have a column of their own from the clock pin, since they
  # are padded to arrive after the tiles' registers anyway.
  set register_root [buffer trunk_register_root $strong $root [expr {$root_x + 1.0}] $root_y]
  set centre [chain trunk_register_column $register_root $root_x $root_y $centre_x $centre_y $stages]

  # Register branch: region nodes at the middle of each region's taps, all
  # the same number of stages from the centre
  set nodes [dict create]
  set stages 1
  foreach region {W E S N} {
    set sx 0.0; set sy 0.0; set n 0
    foreach point $points {
      lassign $point name r x y
      if {$r ne $region} continue
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
    dict set nodes $region [list [expr {$sx / $n}] [expr {$sy / $n}]]
    set reach [expr {abs($sx / $n - $centre_x) + abs($sy / $n - $centre_y)}]
    set stages [expr {max($stages, int(ceil($reach / $segment)))}]
  }
  set drivers [dict create]
  dict for {region node} $nodes {
    lassign $node nx ny
    dict set drivers $region [chain trunk_$region $centre $centre_x $centre_y $nx $ny $stages]
  }
  set ::trunk::tile_pins $tile_pins

  # Tap buffers; registers clocked directly get a buffer of their own, so that
  # each tap's branches are gate copies and that buffer
  foreach point $points {
    lassign $point name region x y
    set sinks [dict get $tap_sinks $name]
    if {![llength $sinks]} continue
    lassign [centre $sinks] cx cy
    set tap_net [buffer "trunk_tap_$name" $tap_cell [dict get $drivers $region] $cx $cy]
    set registers {}
    set copies {}
    set macros {}
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        lappend macros $iterm
      } elseif {[string match ICG* [$master getName]]} {
        lappend copies $iterm
      } else {
        lappend registers $iterm
      }
    }
    set tap_branches {}
    foreach iterm $copies {
      $iterm connect $tap_net
      lappend tap_branches $iterm
    }
    if {[llength $registers]} {
      lassign [centre $registers] rx ry
      set direct_net [buffer "trunk_direct_$name" BUFx4_ASAP7_75t_L $tap_net $rx $ry]
      foreach iterm $registers { $iterm connect $direct_net }
      lappend gated_nets $direct_net
      lappend tap_branches [[[$direct_net getFirstOutput] getInst] findITerm A]
    }
    # An SRAM is clocked like the registers, through a buffer of its own
    foreach iterm $macros {
      lassign [$iterm getAvgXY] found mx my
      set macro_net [buffer "trunk_sram_[incr ::trunk::made]" BUFx4_ASAP7_75t_L $tap_net [um $mx] [um $my]]
      $iterm connect $macro_net
      lappend tap_branches [[[$macro_net getFirstOutput] getInst] findITerm A]
    }
    lappend taps [list $name [[$tap_net getFirstOutput] getInst] $tap_branches]
    puts [format "trunk: tap %-3s at %6.1f %6.1f um, %3d gate copies, %3d direct registers" $name $cx $cy \
      [llength $copies] [llength $registers]]
  }
  return $gated_nets
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# A chain of delay buffers in front of an input pin, spread evenly along the
# line from the pin's driver to the pin, so that no region gets them all
proc trunk::pad {iterm count prefix} {
  variable delay
  variable made
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x1 y1
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  $iterm disconnect
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1.0)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1.0)}]
    set net [buffer "${prefix}_[incr made]" $delay $net [um $x] [um $y]]
  }
  $iterm connect $net
}

proc trunk::arrival {iterm} {
  set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "INF" || $value eq "-INF" || $value eq ""} { error "trunk: no clock arrival at [get_full_name $pin]" }
  return $value
}

# Clock pins of the registers and SRAMs below a clock pin
proc trunk::registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} { return [list $iterm] }
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
  set found {}
  foreach next [[$out getNet] getITerms] {
    if {![$next isInputSignal]} continue
    lappend found {*}[registers_below $next]
  }
  return $found
}

# The tile's clock-tree path in its slow view, {min max} in ps
proc trunk::tile_tree {} {
  foreach file $::env(FLOW_MACRO_LIBS_SS) {
    if {![string match *miu_tile* [file tail $file]]} continue
    set text [read [set handle [open $file]]]
    close $handle
    foreach kind {min max} {
      set start [string first "${kind}_clock_tree_path" $text]
      if {$start < 0 || ![regexp -start $start {values\("([0-9.eE+-]+)"} $text -> value]} {
        error "trunk: no ${kind}_clock_tree_path in $file"
      }
      lappend tree $value
    }
    return $tree
  }
  error "trunk: no tile view in FLOW_MACRO_LIBS_SS"
}

# Pads the branches whose registers arrive early. The tile pins are brought
# to the latest tile pin, and the top's registers to 15 ps past the tile pins'
# latest arrival plus the shortest path of the tile's own tree. The tile's
# latest registers set the insertion delay and its earliest the skew, so the
# top's registers need only land inside that window, and its low end costs
# the fewest pads. A tap's shared pad, in front of its tap buffer, brings its
# latest branch towards the target, and each branch's own pad brings it to
# that branch. Pads are rounded down, at 35 ps a buffer in the first round,
# which no pad took, and at 22 ps in the later ones, which brought the
# registers to within about a pad of the target. Returns the buffers added.
proc trunk::balance {round} {
  set per_buffer [expr {$round == 1 ? 35.0 : 22.0}]
  variable taps
  variable tile_pins
  estimate_parasitics -placement
  set tile_arrivals [lmap iterm $tile_pins { arrival $iterm }]
  lassign [tile_tree] tree_min tree_max
  set tile_latest [tcl::mathfunc::max {*}$tile_arrivals]
  set target [expr {$tile_latest + $tree_min + 15.0}]
  puts [format "trunk: round %d, tile pins %.1f to %.1f ps, tile tree %.1f to %.1f ps, register target %.1f ps" \
    $round [tcl::mathfunc::min {*}$tile_arrivals] $tile_latest $tree_min $tree_max $target]
  # A tile pin is padded in front of its tile buffer, whose input is light;
  # a delay buffer straight before the pin (10.9 fF) would be slower than
  # per_buffer.
  set plan {}
  variable tile_buffers
  foreach buffer $tile_buffers {
    set latest 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set latest [expr {max($latest, [arrival $iterm])}] }
    }
    lappend plan [list [$buffer findITerm A] [expr {int(floor(($tile_latest - $latest - 8.0) / $per_buffer))}] trunk_delay_tile]
  }
  set late 0
  foreach tap $taps {
    lassign $tap name inst branches
    set means {}
    foreach iterm $branches {
      set sinks [registers_below $iterm]
      set values [lmap register $sinks { arrival $register }]
      set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : $target}]
      # An SRAM is aimed sram_lead earlier than the registers: its inputs
      # need 50 ps of hold, and its read path is the longest at the centre.
      if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        set mean [expr {$mean + $::trunk::sram_lead}]
      }
      lappend means $mean
    }
    set latest [tcl::mathfunc::max {*}$means]
    if {$latest > $target + 20} { incr late }
    lappend plan [list [$inst findITerm A] [expr {int(floor(($target - $latest) / $per_buffer))}] trunk_delay_$name]
    foreach iterm $branches mean $means {
      lappend plan [list $iterm [expr {int(floor(($latest - $mean) / $per_buffer))}] trunk_delay_$name]
    }
  }
  set added 0
  foreach entry $plan {
    lassign $entry iterm count prefix
    if {$count > 0} {
      pad $iterm $count $prefix
      incr added $count
    }
  }
  puts "trunk: round $round, $added delay buffers, $late taps over 20 ps late"
  return $added
}

# The pads come in steps of one buffer, so the tile pins still spread by up to
# a step. Each tile buffer that leaves its pin more than 2 ps ahead of the
# latest is stepped down in drive until its pin comes within 2 ps, or the
# weakest buffer is reached.
proc trunk::trim_tiles {} {
  variable tile_buffers
  set drives {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
  estimate_parasitics -placement
  set pins {}
  foreach buffer $tile_buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend pins $buffer $iterm }
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap {buffer iterm} $pins { arrival $iterm }]]
  set stepped 0
  foreach {buffer iterm} $pins {
    set drive [lsearch $drives [string map {_ASAP7_75t_L {}} [[$buffer getMaster] getName]]]
    while {$drive >= 0 && $drive < [llength $drives] - 1 && $latest - [arrival $iterm] > 2.0} {
      set before [arrival $iterm]
      $buffer swapMaster [[ord::get_db] findMaster [lindex $drives [incr drive]]_ASAP7_75t_L]
      estimate_parasitics -placement
      incr stepped
      if {[arrival $iterm] > $latest + 2.0} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $drives [incr drive -1]]_ASAP7_75t_L]
        estimate_parasitics -placement
        break
      }
    }
  }
  set arrivals [lmap {buffer iterm} $pins { arrival $iterm }]
  puts [format "trunk: tile pins trimmed in %d steps, %.1f to %.1f ps" $stepped \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc trunk::summary {} {
  variable taps
  variable tile_pins
  estimate_parasitics -placement
  set all {}
  set macros {}
  foreach tap $taps {
    foreach iterm [lindex $tap 2] {
      foreach sink [registers_below $iterm] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          lappend macros [format %.1f [arrival $sink]]
        } else {
          lappend all [arrival $sink]
        }
      }
    }
  }
  set tile_arrivals [lmap iterm $tile_pins { arrival $iterm }]
  lassign [tile_tree] tree_min tree_max
  set all [lsort -real $all]
  set n [llength $all]
  set low [expr {min([lindex $all 0], [tcl::mathfunc::min {*}$tile_arrivals] + $tree_min)}]
  set high [expr {max([lindex $all end], [tcl::mathfunc::max {*}$tile_arrivals] + $tree_max)}]
  puts [format "trunk: %d top registers %.1f / %.1f / %.1f ps (min / median / max); tile pins %.1f to %.1f ps" \
    $n [lindex $all 0] [lindex $all [expr {$n / 2}]] [lindex $all end] \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals]]
  puts [format "trunk: all registers, the tiles' by their view, %.1f to %.1f ps, skew %.1f ps; SRAM clock pins %s ps" \
    $low $high [expr {$high - $low}] [join $macros ", "]]
}
