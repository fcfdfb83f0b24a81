# -----------------------------------------------------------------------------
# tau_top_clock_trunks.tcl : slice trunk and top delay chain after the tree
# -----------------------------------------------------------------------------

# The slice clock gate hangs on a trunk of its own from the clock port. The
# top's tree, already balanced, moves behind a chain of delay buffers, so
# that the top's registers see the edge at about the time the slices'
# registers do. A second tree synthesis in this session fails in its
# characterization (CTS-0065), so the slice trunk's tree and the timing
# repair follow in tau_top_slice_tree.tcl.
set block  [ord::get_db_block]
set root   [$block findNet clk_core]
set master [[ord::get_db] findMaster $::env(TAU_CLOCK_BUFFER)]
set box    [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set start  [list [$box xMin] [expr {[$box yMin] - 2000}]]

proc clock_buffer {name input output location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(TAU_CLOCK_BUFFER)] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A chain of count delay buffers behind net (buffers clkdelay_NAME0..., nets
# NET_delay0...); returns the chain's last net, or net when count is 0.
proc delay_chain {net name count location} {
  set base [$net getName]
  for {set index 0} {$index < $count} {incr index} {
    set next [clock_net ${base}_delay$index]
    clock_buffer clkdelay_$name$index $net $next $location
    set net $next
  }
  return $net
}

# top delay chain
set loads [$root getITerms]
set net [delay_chain $root top $::env(TAU_CLOCK_TOP_STAGES) $start]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}

# slice trunk, whose tree is built in a session of its own
set trunk [clock_net clk_core_slices]
clock_buffer clkroot_slices $root $trunk $start

# Delay stages in front of the slice clock gate (TAU_CLOCK_SLICE_STAGES,
# backend.mk), where the slices' registers see the edge before the top's.
set trunk [delay_chain $trunk slices $::env(TAU_CLOCK_SLICE_STAGES) $start]
[$::tau_slice_gate findITerm CLK] connect $trunk
detailed_placement
