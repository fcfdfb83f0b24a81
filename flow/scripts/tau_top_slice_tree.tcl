# -----------------------------------------------------------------------------
# tau_top_slice_tree.tcl : slice clock tree by hand, then timing repair
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(TAU_PROJECT_DIR)/flow/scripts/pre_cts.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name input output x y} {
  set master [[ord::get_db] findMaster $::env(TAU_CLOCK_BUFFER)]
  set inst   [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# slice clock pins, west to east
set pins {}
set xs   {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [$block findITerm $slice/clk_core]
  lappend pins $pin
  lappend xs [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
}
set gated [[lindex $pins 0] getNet]

# The tree builder's H-tree reached the outer slices 57 to 85 ps after the
# inner ones, because it put its branch buffers off the pairs' middles. The
# gate and a root buffer sit midway along the row, a repeater halfway to
# each pair, and a buffer at the middle of each pair, so that every pin is
# three equal segments away. All stand in the band's first row.
set y      [expr {[[[lindex $pins 0] getBBox] yMax] + round(1.5 * $dbu)}]
set centre [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
set west   [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set east   [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

foreach iterm [$gated getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setLocation [expr {round($centre)}] $y
  }
}
foreach pin $pins {
  $pin disconnect
}

# With TAU_CLOCK_SLICE_LEAVES set (backend.mk), each pair's buffer drives a
# leaf buffer over each slice's clock pin instead of the two pins, so that
# no pin hangs at the end of a long leaf net.
set root [clock_net slice_clock_root]
clock_buffer clkslice_root $gated $root $centre $y
set trunk_nets {}
foreach {side middle pair pair_xs} [list west $west [lrange $pins 0 1] [lrange $xs 0 1] \
                                         east $east [lrange $pins 2 3] [lrange $xs 2 3]] {
  set half [clock_net slice_clock_${side}_half]
  set mid  [clock_net slice_clock_${side}]
  clock_buffer clkslice_${side}_half $root $half [expr {($centre + $middle) / 2}] $y
  clock_buffer clkslice_${side} $half $mid $middle $y
  lappend trunk_nets $half $mid
  foreach pin $pair x $pair_xs {
    if {$::env(TAU_CLOCK_SLICE_LEAVES)} {
      set slice [[$pin getInst] getName]
      set leaf  [clock_net slice_clock_$slice]
      clock_buffer clkslice_$slice $mid $leaf $x $y
      lappend trunk_nets $leaf
      $pin connect $leaf
    } else {
      $pin connect $mid
    }
  }
}

# Trunk wiring rule
# The trunk's nets keep the layer's width at twice its spacing. Top-r4 and
# top-r5 also drew them at twice the width, to halve the resistance that
# set 16 ps between the slices' clock pins on top-r3, but the deck allows
# no width that is an even multiple of the minimum (M4.W.3 and M5.W.3 in
# top-r5's sign-off), and where such a wire ended on a narrow pin its metal
# was no longer one rectangle (Rect Only, runs/routing.rst).
set tech [ord::get_db_tech]
set rule [odb::dbTechNonDefaultRule_create $block TAU_SLICE_TRUNK]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth   [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}
foreach net [list [$block findNet clk_core_slices] $gated $root {*}$trunk_nets] {
  $net setNonDefaultRule $rule
}

# early gate branches
source $::env(TAU_PROJECT_DIR)/flow/scripts/tau_top_clock_balance.tcl
detailed_placement

# Clock gates with a late enable
# A gate captures its enable about 200 ps before its registers see the
# edge, and synthesis maps every gate to the regular-VT ICGx1, whose enable
# setup time is about 77 ps at the slow corner. A gate whose enable misses
# setup on the built tree, with the port budgets that post_cts.tcl reads,
# takes the SLVT gate of the same footprint (about 42 ps) here, so that the
# repairs that follow see it. Top-r5 did this only in the ECO stage, after
# the repair after global routing had left -62.8 ps on m_axis_tready into
# the output queue gates.
set ::clock_tree_built 1
read_sdc $::env(TAU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
  if {$slack < 0} {
    puts [format "clock gate: %s enable slack %.1f ps, SLVT gate" [$inst getName] $slack]
    $inst swapMaster $fast_gate
    incr swapped
  }
}
puts "clock gate: $swapped gates with a late enable take the SLVT gate"

# port registers' branches on a trial global route
source $::env(TAU_PROJECT_DIR)/flow/scripts/tau_top_grt_clock.tcl

source $::env(TAU_PROJECT_DIR)/flow/scripts/post_cts.tcl

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
