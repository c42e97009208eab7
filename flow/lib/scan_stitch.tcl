# ============================================================================
# scan_stitch.tcl  Scan chains stitched by clock leaf and location
# ============================================================================
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set max_chain_length 500

# ----------------------------------------------------------------------------
# Chains without flops
# ----------------------------------------------------------------------------
# The RTL drives every chain that the level stitches itself with a constant.
# A scan_out port whose driver, through port buffers, is a tie cell is such a
# chain. The top's tile chains are driven by the tiles and are left alone.
proc constant_source {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "NULL"} { return "NULL" }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} { return $driver }
    if {![string match BUF* [$master getName]]} { return "NULL" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

set chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} continue
  set tie [constant_source [$port getNet]]
  if {$tie eq "NULL"} continue
  set input_port [$block findBTerm "scan_in\[$index\]"]
  if {$input_port eq "NULL"} { error "scan: scan_out\[$index\] has no scan_in\[$index\]" }
  set box [$port getBBox]
  lappend chains [list $index $tie $input_port [$box xMin] [$box yMin]]
}
set chains [lsort -integer -index 3 $chains]
set chain_count [llength $chains]
if {$chain_count == 0} { error "scan: no chain left to stitch" }

# ----------------------------------------------------------------------------
# Flops in clock-leaf order
# ----------------------------------------------------------------------------
# Chains are stitched once the tree is built. Flops on one leaf net follow
# each other, so that most shift hops see no skew and need no hold buffer.
# Leaf groups run in a serpentine over the level: vertical strips of equal
# count, walked up and down in turn. The list is then cut into chains of
# equal length.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend groups [$leaf getName] [list $inst $x $y]
}
set flop_count 0
set centres {}
dict for {leaf members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set size [llength $members]
  incr flop_count $size
  lappend centres [list $leaf [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > $max_chain_length} {
  error "scan: $flop_count flops need chains of $chain_length, above $max_chain_length"
}

set centres [lsort -integer -index 1 $centres]
set strip_count [expr {min($chain_count, [llength $centres])}]
set serpentine {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * [llength $centres] / $strip_count}]
  set last  [expr {($strip + 1) * [llength $centres] / $strip_count - 1}]
  set column [lsort -integer -index 2 [lrange $centres $first $last]]
  if {$strip % 2} { set column [lreverse $column] }
  foreach centre $column {
    lappend serpentine {*}[lsort -integer -index 2 [dict get $groups [lindex $centre 0]]]
  }
}

set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend orders [lrange $serpentine $first $last]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop passes its complement on. The chain's
# polarity follows from its length and is found by the shift simulation.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

set input_nets {}
set report [open $out/4_1_cts.chains.txt w]
foreach chain $chains order $orders {
  lassign $chain index tie input_port
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $input_port connect $net
  }
  set input_net $net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The tie's net now takes the last flop's output in place of the constant.
  set tied_net [$tie getNet]
  if {[llength [$tied_net getITerms]] + [llength [$tied_net getBTerms]] != 2} {
    error "scan: the constant of scan_out\[$index\] has more than one load"
  }
  set tie_inst [$tie getInst]
  $tie disconnect
  foreach pin [$tied_net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  foreach port [$tied_net getBTerms] {
    $port disconnect
    $port connect $net
  }
  odb::dbNet_destroy $tied_net
  odb::dbInst_destroy $tie_inst
  lappend input_nets [list $index [$input_net getName]]
  puts $report [format "chain %3d  flops %4d  first %s  last %s" $index [llength $order] \
    [[lindex [lindex $order 0] 0] getName] [[lindex [lindex $order end] 0] getName]]
}
close $report
puts "scan: $flop_count flops in $chain_count chains of at most $chain_length"

# ----------------------------------------------------------------------------
# Scan input buffers
# ----------------------------------------------------------------------------
# Each scan_in port gets its buffer as every other input has.
estimate_parasitics -placement
foreach input $input_nets {
  lassign $input index net_name
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] \
    -buffer_name scan_in_${index}_input_buffer -net_name scan_in_${index}_buffered
}
detailed_placement -max_displacement 20
global_connect

# ----------------------------------------------------------------------------
# Open scan inputs left
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} { error "scan: $open scan inputs left open" }

