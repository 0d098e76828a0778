# ============================================================================
# leie_slice.shift.sdc - slice constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high in shift mode, so every flop takes its scan input
# and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Shift paths are register to register across the boundary, so the slice
# takes the top's shift budget of 40% of the period on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $slice_inputs
set_input_delay  {*}$outside -min 0    $slice_inputs
set_output_delay {*}$outside -max 4000 $slice_outputs
set_output_delay {*}$outside -min 0    $slice_outputs
