# ============================================================================
# place_global.tcl  Port buffers and timing-driven global placement
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

read_db $out/2_2_pdn.odb
source $::env(FLOW_DIR)/lib/design.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports passes over inputs under case analysis, so scan_en gets its
# buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set scan_enable [[ord::get_db_block] findBTerm scan_en]
if {$scan_enable ne "NULL"} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$scan_enable getNet] getName]] \
    -buffer_name scan_en_input_buffer -net_name scan_en_buffered
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set placement_modes -timing_driven
if {$::env(FLOW_ROUTABILITY)} { lappend placement_modes -routability_driven }
global_placement {*}$placement_modes \
  -density $::env(FLOW_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

if {[file exists $::env(FLOW_BLOCK_DIR)/place.tcl]} { source $::env(FLOW_BLOCK_DIR)/place.tcl }

estimate_parasitics -placement
report_stage_timing 3_1_place_global

# ----------------------------------------------------------------------------
# Supplies of new cells and stage gate
# ----------------------------------------------------------------------------
# Port buffers and the buffers that timing-driven placement keeps are created
# without supply connections, so the stored rules are applied once more.
global_connect
set gate_stage place_global
source $::env(FLOW_DIR)/lib/gate.tcl
write_db $out/3_1_place_global.odb
