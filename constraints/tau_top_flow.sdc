# -----------------------------------------------------------------------------
# tau_top_flow.sdc : top constraints for the implementation flow
# -----------------------------------------------------------------------------

source constraints/tau_top_align.sdc

# scan_en and test_mode stay free in the flow, so that their ports get
# buffers, their fanout trees, and the shift paths hold repair. Sign-off
# holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# test_mode is static in every mode: 0 while aligning and in bypass, 1 for
# every scan test. Its paths to the clamps, the slice clock gate and
# pwr_sw_req are timed by sign-off with the mode's case analysis, so the flow
# only sizes its fanout and does not time it as a single-cycle path.
set_false_path -from [get_ports test_mode]
