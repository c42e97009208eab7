# ============================================================================
# place_detail.tcl  Legalisation and placed timing
# ============================================================================
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set out $::env(FLOW_OUT)

read_db $out/3_2_place_resized.odb
source $::env(FLOW_DIR)/lib/design.tcl

# The job and result registers crowd their pin edges at the top, so cells
# may move up to 100 um to a free site.
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement 100
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair after legalisation
# ----------------------------------------------------------------------------
# Legalisation moves crowded cells far enough to undo some of the resizing,
# so setup is repaired once more and the new cells legalised in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $::env(FLOW_MAX_UTIL)
detailed_placement -max_displacement 20
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing at SS
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 3_3_place
report_cell_counts $out/3_3_place.cells.txt

# ----------------------------------------------------------------------------
# Supplies of new cells and stage gate
# ----------------------------------------------------------------------------
# Every cell now sits on a row, so the gate checks the grid down to each cell.
global_connect
set gate_stage place
source $::env(FLOW_DIR)/lib/gate.tcl
write_db $out/3_3_place.odb
