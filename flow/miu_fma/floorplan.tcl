# ============================================================================
# floorplan.tcl  FMA trial outline and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A square core at the tile's 58% starting utilization.
initialize_floorplan -utilization 58 -aspect_ratio 1 -core_space 0.54 -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Operands on the west edge and the result on the east, as the pipe faces
# the operand file and the write side in the tile.
set_io_pin_constraint -pin_names [concat {*}[lmap port [get_ports {a[*] b[*] c[*] op[*] neg_p neg_c clk}] { get_name $port }]] -region left:*
set_io_pin_constraint -pin_names [lmap port [get_ports {result[*]}] { get_name $port }] -region right:*
place_pins -hor_layers M4 -ver_layers M5
