# ------------------------------------------------------------------------------
# tau_slice.limits.toml : sign-off limits of the Auburn-TAU slice
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                    # twice the planned 24,000 instances

# Static drop at the workload's power. The rail limit is 3% at 1.25 times the
# sustained-run power, 2.4% at the workload, of which the top takes 2.0%.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.8

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["align"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]
