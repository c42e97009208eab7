# ============================================================================
# scan.tcl  Scan flops and clock-gate test enables
# ============================================================================
set db          [ord::get_db]
set block       [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL"} {
  set scan_enable [$enable_port getNet]
} else {
  # A block without scan_en, such as the stand-alone FMA trial, holds SE low.
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_enable_tie]
  set scan_enable [odb::dbNet_create $block scan_enable_low]
  [$tie findITerm L] connect $scan_enable
}

# ----------------------------------------------------------------------------
# DFFHQN to SDFH
# ----------------------------------------------------------------------------
# SDFH with SE low stores D exactly as DFFHQN does, and keeps the instance
# name. SE goes to scan_en now. SI stays open until the chains are stitched
# after placement, in the order that placement gives.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name       [$inst getName]
  set data_net   [[$inst findITerm D] getNet]
  set clock_net  [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  if {$output_net ne "NULL"} { [$scan_flop findITerm QN] connect $output_net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# ----------------------------------------------------------------------------
# Clock-gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties SE of the gates it inferred low. Shift needs every gate open,
# so SE joins scan_en. Tie cells left without a load are removed.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net eq "NULL" || [$net getName] eq [$scan_enable getName]} continue
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr joined
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "scan: $joined clock gates joined to scan_en"
