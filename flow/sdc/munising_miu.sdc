# ============================================================================
# munising_miu.sdc  Top constraints for modes func and shift
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps, from the mean clock arrival at the registers)
# ----------------------------------------------------------------------------
# The job, result and chain budgets are the specification's. The reset comes
# from the core's control logic, which sits as far away as traversal, so it
# takes the job budget. Scan ports carry data only in shift, and the tester
# is given 30% of the period in either mode.
#
#   interface   ports                           func    shift
#   job         job_valid job_data job_ready    555     555
#   result      res_ready res_valid res_data    500     500
#   chain       cfg_in_* cfg_out_*              390     390
#   reset       rst_n                           555     555     input
#   scan        scan_in scan_out                333     3000
#   scan        scan_en                         case 0  2000    input
#
# Every minimum is 0.
set job_budget          555
set result_budget       500
set chain_budget        390
set reset_budget        555
set scan_budget_func    333
set scan_budget_shift   3000
set scan_enable_budget  2000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "munising_miu.sdc: unknown mode $mode" }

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

# The keyframe SRAM has a typical view only, so it takes 10% both ways.
# OpenSTA scales a hold check by the early derate and a setup check by the
# late one, so both checks grow by 10% (50 ps to 55 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is low in functional operation. Shift leaves it free, so its tree,
# the SRAM write block and the step from shift into capture are timed there.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set job_inputs     [get_ports {job_valid job_data[*]}]
set job_outputs    [get_ports job_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set chain_inputs   [get_ports {cfg_in_valid cfg_in_sop cfg_in_data[*]}]
set chain_outputs  [get_ports {cfg_out_valid cfg_out_sop cfg_out_data[*]}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]
set input_ports    [concat [get_ports {clk rst_n scan_en}] $job_inputs $result_inputs $chain_inputs $scan_inputs]
set output_ports   [concat $job_outputs $result_outputs $chain_outputs $scan_outputs]

# A timing model counts the clock port's driver into every arc, so the
# session that writes the model sets model_view and leaves drivers out.
if {![info exists ::model_view] || !$::model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $input_ports
}
set_load 10 $input_ports
set_load 10 $output_ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Job port (west)
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $job_budget $job_inputs
set_input_delay {*}$outside -min 0 $job_inputs
set_output_delay {*}$outside -max $job_budget $job_outputs
set_output_delay {*}$outside -min 0 $job_outputs

# ----------------------------------------------------------------------------
# Result port (east)
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $result_budget $result_inputs
set_input_delay {*}$outside -min 0 $result_inputs
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# ----------------------------------------------------------------------------
# Configuration chain (north in, south out)
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $chain_budget $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max $chain_budget $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
set scan_budget [dict get [list func $scan_budget_func shift $scan_budget_shift] $mode]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# With scan_en held at 0 in func, scan_in reaches only the SI pins that the
# scan muxes leave unselected, and the tester samples scan_out only while
# scan_en is 1. Setup on these ports is therefore timed in shift alone, and
# hold in both modes. The top bench drives junk on scan_in in func, which
# would show in the results if it reached the function.
if {$mode eq "func"} {
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
}

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
