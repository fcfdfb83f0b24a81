# ------------------------------------------------------------------------------
# tau_top_sram_power.toml : top power and drop at the specified SRAM power
# ------------------------------------------------------------------------------

# The limits give each queue SRAM the specification's 2.6 mW through a
# negative power.macro_mw, which the signoff command refuses ("must be a
# macro of the layout, with a power above zero"). Here the queue SRAMs take a
# view whose clock energy gives 2.6 mW at 909 ps (scripts/sram_power_view.py),
# each slice draws the power of its own stand-in run at the specified bank
# power, and the power and ir checks run with the top's limit. The slice's
# view carries no power and its full run has none (its power check is
# refused), so the figure comes in through power.macro_mw in a file that
# scripts/slice_power.py writes from the slice's stand-in report (make
# signoff). Without it the slices drew nothing here.
include = ["flow/tau_top/tau_top_bumps.toml", "build/signoff/slice_power.toml"]
name    = "tau_top_sram_power"
kind    = "block"
kit     = "asap7"
cells   = 32000
design  = "design.json"
patience = 2

[vars]
base  = "build/flow/tau_top/results/asap7/tau_top/base"
slice = "build/flow/tau_slice/results/asap7/tau_slice/base"
views = "build/flow/views"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$base/6_final.odb"
gds   = "$base/6_final.gds"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Clocks and modes
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["align", "bypass"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[mode]]
name = "align"
sdc  = ["constraints/tau_top_align.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/tau_top_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tau_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Slices and memories
# ------------------------------------------------------------------------------

[[macro]]
name = "tau_slice"
lef  = "$views/tau_slice.lef"
gds  = "$slice/6_final.gds"
lib  = { slow = "$views/tau_slice_slow.lib", typical = "$views/tau_slice_typical.lib", fast = "$views/tau_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { typical = "$views/fakeregfile_128x64_spec.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
