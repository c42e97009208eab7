# ============================================================================
# miu_fma.sdc  Stand-alone FMA pipe constraints for trial placement
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ps, from the mean clock arrival at the registers)
# ----------------------------------------------------------------------------
# In the tile the operands come through the operand file's read network, and
# the input register sits right behind the ports, so the inputs arrive late.
# The result is combinational from the last stage and still has to pass the
# working register file's write select in the tile.
#
#   ports                       max
#   a b c op neg_p neg_c        600     input
#   result                      300     output
set operand_budget  600
set result_budget   300

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1111 [get_ports clk]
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
# Ports
# ----------------------------------------------------------------------------
set operands [get_ports {a[*] b[*] c[*] op[*] neg_p neg_c}]
set result   [get_ports {result[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $operands]
set_load 10 $operands
set_load 10 $result

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $operand_budget $operands
set_input_delay {*}$outside -min 0 $operands
set_output_delay {*}$outside -max $result_budget $result
set_output_delay {*}$outside -min 0 $result
