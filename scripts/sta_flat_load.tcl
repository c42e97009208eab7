# ============================================================================
# sta_flat_load.tcl  Flat top and tiles in one sta session
# ============================================================================
set corner      $::env(FLAT_CORNER)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_master miu_tile
set tile_count  12
set load_start  [clock seconds]
sta::set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
# The tile's own views stay out, so that each tile links to its netlist.
foreach vt $::env(FLAT_VT) {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design munising_miu

set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
if {[llength $tiles] != $tile_count} {
  error "flat: [llength $tiles] instances of $tile_master in the top, $tile_count expected"
}

# A blackbox miu_tile in the top netlist would replace the tile netlist.
foreach tile $tiles {
  set inside [llength [get_cells -quiet [get_full_name $tile]/*]]
  if {$inside < 1000} { error "flat: [get_full_name $tile] holds $inside cells" }
}

# ----------------------------------------------------------------------------
# Parasitics, then constraints
# ----------------------------------------------------------------------------
# The SPEF goes in before the SDC, because the port budgets count from the
# mean clock arrival that the SDC measures.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
read_sdc $::env(FLAT_SDC)
puts "FLAT LOADED $::env(FLAT_MODE) $corner [llength $tiles] tiles in [expr {[clock seconds] - $load_start}] s"
