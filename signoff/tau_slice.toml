# ------------------------------------------------------------------------------
# tau_slice.toml : sign-off configuration of the slice
# ------------------------------------------------------------------------------

include = "signoff/tau_slice.limits.toml"
design  = "designs/tau_slice.json"

[files]
synth = "build/flow/tau_slice/results/asap7/tau_slice/base/1_2_yosys.v"
odb   = "build/flow/tau_slice/results/asap7/tau_slice/base/6_final.odb"
gds   = "build/flow/tau_slice/results/asap7/tau_slice/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "align"
sdc  = ["constraints/tau_slice_align.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tau_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top's distribution registers and clamps sit at the slice's north edge,
# so each side of the boundary takes about half of the period.
[[timing.port]]
name      = "*"
modes     = ["align"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# Macros and scan
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are inserted at floorplan and after global placement"
