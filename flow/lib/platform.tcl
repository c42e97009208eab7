# ============================================================================
# platform.tcl  ASAP7 timing views by corner
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags      [dict create LVT L SLVT SL RVT R]
set threshold_flavours $::env(FLOW_VT)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The first corner is the one that optimisation works on. Only SS is loaded
# before the clock tree, so that no figure mixes corners.
set flow_corners $::env(FLOW_CORNERS)
if {[llength $flow_corners] > 1} { define_corners {*}$flow_corners }

proc corner_libraries {corner} {
  global platform_dir threshold_flavours
  set files {}
  foreach vt $threshold_flavours {
    foreach group {AO OA SIMPLE} { lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set key FLOW_MACRO_LIBS_$corner
  if {[info exists ::env($key)]} { lappend files {*}$::env($key) }
  return $files
}

suppress_message STA 1212
foreach corner $flow_corners {
  foreach file [corner_libraries $corner] {
    if {[llength $flow_corners] > 1} { read_liberty -corner $corner $file } else { read_liberty $file }
  }
}

# ----------------------------------------------------------------------------
# Physical views, read only when a stage starts from the netlist
# ----------------------------------------------------------------------------
set physical_views [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $threshold_flavours {
  lappend physical_views $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
lappend physical_views {*}$::env(FLOW_MACRO_LEFS)
