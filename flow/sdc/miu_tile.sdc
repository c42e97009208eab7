# ============================================================================
# miu_tile.sdc  Tile constraints for modes func and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps, from the mean clock arrival at the registers)
# ----------------------------------------------------------------------------
# Every link signal runs from a register on one side to a register on the
# other. The hub side drives up to about 200 um of route from the strip and
# fans a lane register out to three tiles, so it gets the larger share. The
# tile keeps 478 ps for its flop and the route to or from the pin.
#
#   interface   ports                   func    shift
#   downlink    dn_valid dn_data        600     600     input
#   grant       up_grant                600     600     input
#   credit      dn_credit               600     600     output
#   uplink      up_valid up_data        600     600     output
#   reset       rst_n                   450     450     input
#   scan        scan_in                 600     4000    input
#   scan        scan_out                600     4000    output
#   scan        scan_en                 case 0  3000    input
#
# rst_n leaves the tile 628 ps for its own reset tree, while the hub's single
# reset flop still has 450 ps to reach all twelve tiles. The shift budgets are
# the top's (2000 ps for scan_en, 3000 ps for the chains) plus 1000 ps for the
# top's own route to the tile edge. Every minimum is 0.
set link_budget         600
set reset_budget        450
set scan_budget_func    600
set scan_budget_shift   4000
set scan_enable_budget  3000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "miu_tile.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period [dict get {func 1111 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is low in functional operation. Shift leaves it free, so its tree
# and the step from shift into capture are timed there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set input_ports  [get_ports {clk rst_n dn_valid dn_data[*] up_grant scan_en scan_in[*]}]
set output_ports [get_ports {dn_credit up_valid up_data[*] scan_out[*]}]

# A timing model counts the clock port's driver into every arc, so the
# session that writes the model sets model_view and leaves drivers out.
if {![info exists ::model_view] || !$::model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $input_ports
}
set_load 10 $input_ports
set_load 10 $output_ports

# ----------------------------------------------------------------------------
# Link ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set downlink [get_ports {dn_valid dn_data[*]}]
set_input_delay {*}$outside -max $link_budget $downlink
set_input_delay {*}$outside -min 0 $downlink

set grant [get_ports up_grant]
set_input_delay {*}$outside -max $link_budget $grant
set_input_delay {*}$outside -min 0 $grant

set credit [get_ports dn_credit]
set_output_delay {*}$outside -max $link_budget $credit
set_output_delay {*}$outside -min 0 $credit

set uplink [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -max $link_budget $uplink
set_output_delay {*}$outside -min 0 $uplink

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
set reset [get_ports rst_n]
set_input_delay {*}$outside -max $reset_budget $reset
set_input_delay {*}$outside -min 0 $reset

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget [dict get [list func $scan_budget_func shift $scan_budget_shift] $mode]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
