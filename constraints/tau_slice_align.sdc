# -----------------------------------------------------------------------------
# tau_slice_align.sdc : slice constraints while aligning
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------

create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# Scan shift is off while aligning, so every scan flop takes its functional
# input.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The top's distribution registers drive every slice input and its clamps
# and return registers take every output, all at the slice's north edge, so
# each side of the boundary gets about half of the period.
set outside [at_mean_arrival clk_core]

# issue_, fill_, current_, scan and reset inputs
set_input_delay {*}$outside -max 500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0   [all_inputs -no_clocks]

# result_ and scan outputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
