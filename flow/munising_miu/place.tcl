# ============================================================================
# place.tcl  Top: tile chain ports without port buffers
# ============================================================================
# Sourced after global placement (flow/lib/place_global.tcl). A tile chain's
# scan port joins one tile pin and nothing else, but the stage buffers every
# port, and the top has rows only in the logic column and the gaps. The
# buffers of the chain ports over the SRAM stack therefore stood in the
# column's north end, and each of those chains crossed the stack's west
# edge twice on M6, the only horizontal layer over the stack. The buffer
# chain from each such port, repeaters of timing-driven placement included,
# is taken out, and later repair buffers the wire again only where slew,
# load or hold needs it (runs/munising_miu_spine_route.rst section 16).
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster miu_tile]
proc chain_step {net from} {
  # The pin on net other than the instance from, or "" where the net has
  # ports or more than two pins.
  if {[llength [$net getBTerms]] > ($from eq "" ? 1 : 0)} { return "" }
  set pins [$net getITerms]
  if {[llength $pins] != ($from eq "" ? 1 : 2)} { return "" }
  foreach pin $pins { if {[$pin getInst] ne $from} { return $pin } }
  return ""
}
set removed 0
set buffers 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in\[*\]} $name] && ![string match {scan_out\[*\]} $name]} continue
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} { incr kept; continue }
  set chain {}
  set nets {}
  set net $port_net
  set from ""
  set tile_pin ""
  while {1} {
    set pin [chain_step $net $from]
    if {$pin eq ""} break
    set inst [$pin getInst]
    if {[$inst getMaster] eq $tile_master} { set tile_pin $pin; break }
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $chain] > 8} break
    set next ""
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} { set next $other_net }
    }
    if {$next eq ""} break
    lappend chain $inst
    lappend nets $next
    set net $next
    set from $inst
  }
  if {$tile_pin eq "" || ![llength $chain]} { incr kept; continue }
  $tile_pin disconnect
  foreach inst $chain { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
  $tile_pin connect $port_net
  incr removed
  incr buffers [llength $chain]
}
# 288 tile chain ports stand over the stack and 96 over the column
# (flow/munising_miu/floorplan.tcl); every one of them is a tile's.
if {$removed != 384} { error "place: $removed tile chain ports freed of buffers, 384 expected" }
puts "place: $removed tile chain ports freed of $buffers buffers, $kept other scan ports keep theirs"
