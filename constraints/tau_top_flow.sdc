# -----------------------------------------------------------------------------
# tau_top_flow.sdc : top constraints for the implementation flow
# -----------------------------------------------------------------------------

source constraints/tau_top_align.sdc

# scan_en and test_mode stay free in the flow, so that their ports get
# buffers, their fanout trees, and the shift paths hold repair. Sign-off
# holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
