# -----------------------------------------------------------------------------
# tau_top_clock.tcl : top tree without the slices, before tree synthesis
# -----------------------------------------------------------------------------

# The slices' own trees take about 340 ps from their clock pin at the slow
# corner, so their clock gate must see the edge well before the top's
# registers. The gate is taken off the clock here, the tree builder balances
# the top's registers, clock gates and SRAMs alone, and the gate returns on a
# trunk of its own after the tree (tau_top_clock_trunks.tcl).
source $::env(TAU_PROJECT_DIR)/flow/scripts/pre_cts.tcl

set block [ord::get_db_block]

# slice clock gate, the driver of the slices' clock pins
set slice_pin [[$block findInst u_slice0] findITerm clk_core]
set ::tau_slice_gate ""
foreach iterm [[$slice_pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set ::tau_slice_gate [$iterm getInst]
  }
}
if {$::tau_slice_gate eq ""} {
  utl::error FLW 912 "top clock: no driver of the slices' clock pins"
}
[$::tau_slice_gate findITerm CLK] disconnect

# Queue SRAM clock pins
# The tree builder puts SRAMs on a tree of their own. In top-r7 the queue
# SRAMs' clock pins saw the edge at 381.5 to 457.5 ps at the slow corner,
# the write clock of two of them 80 ps before the free registers' floor:
# setup missed by 34.0 ps into wdata_in, and the flat skew was 112.8 ps.
# Their pins come off the clock here and hang on the register tree after
# it is built (tau_top_clock_balance.tcl).
set sram_pins 0
foreach iterm [[$block findNet clk_core] getITerms] {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    incr sram_pins
  }
}
if {$sram_pins == 0} {
  utl::error FLW 915 "top clock: no SRAM clock pin on clk_core"
}
puts "top clock: $sram_pins SRAM clock pins taken off the tree"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(TAU_CLOCK_TREE_BUFFERS)]
puts "top clock: [$::tau_slice_gate getName] taken off the tree"
