# -----------------------------------------------------------------------------
# tau_slice_shift.sdc : slice constraints during scan shift
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_shift
# -----------------------------------------------------------------------------

create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_shift]
set_clock_uncertainty -hold  8  [get_clocks clk_shift]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank SRAMs have a typical Liberty view only, so they carry twice the
# cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk_shift]

# every input
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0    [all_inputs -no_clocks]

# every output
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
