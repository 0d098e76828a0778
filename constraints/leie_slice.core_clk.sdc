# ============================================================================
# leie_slice.core_clk.sdc - slice core clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------
# The clock port gets its driver in the func file, so that the block's timing
# views, written from the flow's file, leave it out of every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port is driven from a top register or drives one, so each side
# of the boundary is budgeted from the top's pipeline rather than from the
# cluster ports. Figures in ps at SS:
#
#   input   top register clock to output          55
#           band wire to the slice pin, one buffer 120
#           clock skew at the top's register       100
#           total, rounded up                      300
#
#   output  slice pin to the top register          120
#           top register setup                      25
#           clock skew at the top's register       100
#           total, rounded up                      300
#
# The slice keeps 1000 - 300 - 30 = 670 ps from a pin to its first register.
# cluster_id comes from the top's strap register and is timed like any other
# input, so no exception covers it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$outside -max 300 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs
set_output_delay {*}$outside -max 300 $slice_outputs
set_output_delay {*}$outside -min 0   $slice_outputs
