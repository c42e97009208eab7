# ============================================================================
# straps.tcl  Positions of the top's vertical supply straps
# ============================================================================
# Sourced by floorplan.tcl, whose edge pins keep clear of the straps, and by
# pdn.tcl, which draws them, so that both take the same positions from the
# placed tiles and SRAMs.

namespace eval straps {
  # Core grid M5: pairs of 0.12 um straps, 0.072 um apart, every 5.4 um from
  # 0.3 um east of the core's west edge. SRAM grid M5: the same pairs every
  # 2.7 um from 1.0 um east of each SRAM's west edge.
  variable m5_width       0.12
  variable m5_spacing     0.072
  variable m5_core_offset 0.3
  variable m5_core_pitch  5.4
  variable m5_sram_offset 1.0
  variable m5_sram_pitch  2.7
  # M7 pairs: straps 0.128 um apart, every 5.4 um
  variable m7_spacing     0.128
  variable m7_pitch       5.4
  variable m7_wide        0.544
  variable m7_narrow      0.288
  # Every pair keeps this far from a tile's pin edge or the core's edge
  variable m7_clear       2.0
}

proc straps::um {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

# The M7 pairs as groups {first count width}: 'count' pairs every 5.4 um,
# the first strap of the first pair centred at 'first' um.
#
# sign-off feeds a macro's current into each of its supply pins at the pin's
# middle, so over each tile column the pairs stand every 5.4 um with one pair
# centred on the tiles' middle, at 0.544 um, from the column's west edge to
# 2 um short of the west tiles' pin edge and from the stack to the east edge.
# The logic column between them has three pairs of 0.288 um: one 2 um clear
# of the west tiles' pin edge, one in the middle, and the first pair of the
# east group at the stack's edge. Every pair keeps 2 um from a tile's pin
# edge, where the nets that leave the pins along M6 change layer.
proc straps::m7_groups {block} {
  variable m7_spacing
  variable m7_pitch
  variable m7_wide
  variable m7_narrow
  variable m7_clear
  set core_west [um $block [[$block getCoreArea] xMin]]
  set core_east [um $block [[$block getCoreArea] xMax]]
  set column_west ""
  set column_east ""
  set west_middle ""
  set east_middle ""
  set east_pins   ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [[$inst getMaster] getName]
    set middle [expr {[um $block [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    if {$name eq "miu_tile" && [$inst getOrient] in {R0 MX}} {
      set x [um $block [$box xMax]]
      if {$column_west eq "" || $x > $column_west} { set column_west $x }
      set west_middle $middle
    } elseif {$name eq "miu_tile"} {
      set east_middle $middle
      set east_pins [um $block [$box xMin]]
    } elseif {[string match fakeram* $name]} {
      set x [um $block [$box xMin]]
      if {$column_east eq "" || $x < $column_east} { set column_east $x }
    }
  }
  if {$column_west eq "" || $column_east eq "" || $west_middle eq "" || $east_middle eq "" || $east_pins eq ""} {
    error "straps: logic column edges or tile middles not found"
  }
  set half_wide [expr {$m7_wide + $m7_spacing / 2.0}]
  set groups {}
  # A pair of two straps of width w centred at c: its first strap's centre
  # lies w/2 + half the spacing west of c.
  set pair [list apply {{centre count width spacing} {
    list [expr {$centre - $width / 2.0 - $spacing / 2.0}] $count $width
  }}]
  # West tiles: the first pair 2 um inside the core, the last 2 um short of the pins
  set low  [expr {int(ceil(($core_west + $m7_clear + $half_wide - $west_middle) / $m7_pitch))}]
  set high [expr {int(floor(($column_west - $m7_clear - $half_wide - $west_middle) / $m7_pitch))}]
  lappend groups [{*}$pair [expr {$west_middle + $m7_pitch * $low}] [expr {$high - $low + 1}] $m7_wide $m7_spacing]
  # Stack and east tiles: the first pair within 2 um west of the stack
  set east_low   [expr {int(ceil(($column_east - $m7_clear + $half_wide - $east_middle) / $m7_pitch))}]
  set stack_high [expr {int(floor(($east_pins - $m7_clear - $half_wide - $east_middle) / $m7_pitch))}]
  set tiles_low  [expr {int(ceil(($east_pins + $m7_clear + $half_wide - $east_middle) / $m7_pitch))}]
  set east_high  [expr {int(floor(($core_east - $m7_clear - $half_wide - $east_middle) / $m7_pitch))}]
  lappend groups [{*}$pair [expr {$east_middle + $m7_pitch * $east_low}] [expr {$stack_high - $east_low + 1}] \
    $m7_wide $m7_spacing]
  lappend groups [{*}$pair [expr {$east_middle + $m7_pitch * $tiles_low}] [expr {$east_high - $tiles_low + 1}] \
    $m7_wide $m7_spacing]
  # Logic column
  set column_west_pair [expr {$column_west + $m7_clear + $m7_narrow + $m7_spacing / 2.0}]
  set column_east_pair [expr {$east_middle + $m7_pitch * $east_low}]
  lappend groups [{*}$pair $column_west_pair 1 $m7_narrow $m7_spacing]
  lappend groups [{*}$pair [expr {($column_west_pair + $column_east_pair) / 2.0}] 1 $m7_narrow $m7_spacing]
  return $groups
}

# Spans {low high} in um of every vertical strap on 'layer' (M5 or M7) that
# reaches the die's north or south edge between x = low and high.
proc straps::spans {block layer low high} {
  variable m5_width
  variable m5_spacing
  variable m5_core_offset
  variable m5_core_pitch
  variable m5_sram_offset
  variable m5_sram_pitch
  variable m7_spacing
  variable m7_pitch
  set firsts {}
  switch $layer {
    M7 {
      foreach group [m7_groups $block] {
        lassign $group first count width
        for {set k 0} {$k < $count} {incr k} {
          set centre [expr {$first + $k * $m7_pitch}]
          lappend firsts [list $centre $width]
          lappend firsts [list [expr {$centre + $width + $m7_spacing}] $width]
        }
      }
    }
    M5 {
      set core_west [um $block [[$block getCoreArea] xMin]]
      set starts [list [list $core_west $m5_core_offset $m5_core_pitch]]
      foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        lappend starts [list [um $block [[$inst getBBox] xMin]] $m5_sram_offset $m5_sram_pitch]
      }
      foreach start [lsort -unique $starts] {
        lassign $start origin offset pitch
        set first [expr {$origin + $offset}]
        set k [expr {int(floor(($low - $first) / $pitch)) - 1}]
        for {} {$first + $k * $pitch <= $high + $pitch} {incr k} {
          set centre [expr {$first + $k * $pitch}]
          lappend firsts [list $centre $m5_width]
          lappend firsts [list [expr {$centre + $m5_width + $m5_spacing}] $m5_width]
        }
      }
    }
    default { error "straps: no vertical straps on $layer" }
  }
  set spans {}
  foreach strap $firsts {
    lassign $strap centre width
    set strap_low  [expr {$centre - $width / 2.0}]
    set strap_high [expr {$centre + $width / 2.0}]
    if {$strap_high < $low || $strap_low > $high} continue
    lappend spans [list $strap_low $strap_high]
  }
  return $spans
}
