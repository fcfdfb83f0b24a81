# -----------------------------------------------------------------------------
# tau_top_bypass.sdc : top constraints in bypass, slices off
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

# The queue SRAMs have a typical Liberty view only, so they carry twice the
# cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional operation, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The slices are off in bypass, so the power sequencer holds their clock gate
# closed and no path into or out of a slice is live.
set_case_analysis 0 [get_pins u_slice_clock_gate.u_icg/ENA]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_rready}]

set outside [at_mean_arrival clk_core]

# -----------------------------------------------------------------------------
# Input stream, west, and output stream, east
# -----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]

set_input_delay  {*}$outside -max 364 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 364 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# -----------------------------------------------------------------------------
# AXI read master, north
# -----------------------------------------------------------------------------

set axi_inputs  [get_ports {m_axi_arready m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arvalid m_axi_rready}]

set_input_delay  {*}$outside -max 500 $axi_inputs
set_input_delay  {*}$outside -min 0   $axi_inputs
set_output_delay {*}$outside -max 500 $axi_outputs
set_output_delay {*}$outside -min 0   $axi_outputs

# -----------------------------------------------------------------------------
# Reset, supply, status and test, north
# -----------------------------------------------------------------------------

set control_inputs  [get_ports {rst_n scan_en test_mode scan_in}]
set control_outputs [get_ports {pwr_sw_req status_error scan_out}]

set_input_delay  {*}$outside -max 500 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0   $control_outputs

# scan_in and scan_out belong to the shift clock. With scan_en held at 0
# every scan flop of the top's chains takes its functional input, so no
# captured value depends on scan_in, and scan_out is read only while
# shifting. Their setup paths at this period are false, and hold stays
# timed.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to   [get_ports scan_out]

# The power-good of VDD_SW is asynchronous and enters a two-flop
# synchronizer. Its path to the first stage is bounded like the other north
# inputs, and has no hold check.
set_max_delay 500 -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]
