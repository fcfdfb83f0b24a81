# -----------------------------------------------------------------------------
# tau_slice_flow.sdc : slice constraints for the implementation flow
# -----------------------------------------------------------------------------

source constraints/tau_slice_align.sdc

# scan_en stays free in the flow, so that its port gets a buffer, its fanout
# a tree, and the shift paths hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
