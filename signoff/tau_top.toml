# ------------------------------------------------------------------------------
# tau_top.toml : sign-off configuration of the top
# ------------------------------------------------------------------------------

include = ["signoff/tau_top.limits.toml", "flow/tau_top/tau_top_bumps.toml"]
design  = "design.json"

# The top is timed and simulated flat with its 36 SRAMs and four slices.
patience = 2

[files]
synth = "build/flow/tau_top/results/asap7/tau_top/base/1_2_yosys.v"
odb   = "build/flow/tau_top/results/asap7/tau_top/base/6_final.odb"
gds   = "build/flow/tau_top/results/asap7/tau_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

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
lef  = "build/flow/views/tau_slice.lef"
gds  = "build/flow/tau_slice/results/asap7/tau_slice/base/6_final.gds"
lib  = { slow = "build/flow/views/tau_slice_slow.lib", typical = "build/flow/views/tau_slice_typical.lib", fast = "build/flow/views/tau_slice_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Crossings and scan
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_sw_good"]
reason = "power-good of the off-chip VDD_SW switch, asynchronous to clk_core"

# The slices' timing views time scan_in whatever scan_en is, so the search
# meets the scan data into the slices in the functional modes too.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
reason = "scan data from the tester, which holds it while clk_core runs in align and bypass. Inside each slice it reaches only scan multiplexers, which scan_en = 0 closes"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
stage  = "layout"
reason = "scan flops, the top's chains and clock-gate test enables are inserted at floorplan and after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_arburst", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "every read is an INCR burst of 32-byte beats and at most 32 beats, so size, burst type and the top length bits are fixed"
