# ============================================================================
# final.tcl  Fill, extraction, final netlist, DEF and routed timing
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

read_db $out/5_4_views.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/lib/design.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decaps go first, where they fit, then plain fillers close the rows. The
# placer fills beside each cell with its own threshold flavour, so each
# flavour in use needs its own fill cells.
set fill_cells {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_masters [$master getName] }
  }
}
write_verilog $out/6_final.v -remove_cells $physical_masters

# ----------------------------------------------------------------------------
# Extraction and routed timing
# ----------------------------------------------------------------------------
# The kit gives one extraction rule set, so every corner's SPEF holds the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} { write_spef $out/6_final_$corner.spef }
read_spef $out/6_final_SS.spef
report_stage_timing 6_final
report_cell_counts $out/6_final.cells.txt

set gate_stage final
source $::env(FLOW_DIR)/lib/gate.tcl
