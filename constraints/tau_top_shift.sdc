# -----------------------------------------------------------------------------
# tau_top_shift.sdc : top constraints during scan shift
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

# The queue SRAMs have a typical Liberty view only, so they carry twice the
# cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode holds the clamps open, the slice clock on and the supply
# request high, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_rready}]

set outside [at_mean_arrival clk_shift]
set inputs  [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
                        m_axi_arready m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid
                        rst_n scan_en test_mode scan_in}]

# every synchronous input and every output
set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# The power-good of VDD_SW is asynchronous and enters a two-flop
# synchronizer. Its path to the first stage is bounded like the north
# inputs while aligning, and has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]
