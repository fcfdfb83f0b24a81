# -----------------------------------------------------------------------------
# eco.tcl : slew, setup and hold repair of a routed level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

proc report_eco {when} {
  puts "ECO figures $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "setup violations [sta::endpoint_violation_count max]"
  puts "hold violations [sta::endpoint_violation_count min]"
  puts "slew violations [sta::max_slew_violation_count]"
  puts "capacitance violations [sta::max_capacitance_violation_count]"
}

proc net_connections {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Routed database and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_route.odb
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}

# The constraints are read after the parasitics, so that the port budgets
# count from the routed tree's mean arrival as in sign-off.
set ::clock_tree_built 1
log_cmd read_sdc $::env(TAU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
report_eco "before repair"

# Nets that the repair leaves alone
# The incremental global route has stopped with GRT-0183 (heap underflow) on
# a changed port net in the crowded top row. TAU_ECO_DONT_TOUCH names such
# nets, so that a second round routes around them.
if {[info exists ::env(TAU_ECO_DONT_TOUCH)]} {
  foreach name $::env(TAU_ECO_DONT_TOUCH) {
    set_dont_touch [get_nets $name]
    puts "ECO leaves net $name alone"
  }
}

# Fillers out, incremental routing on
log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# Netlist before repair
set block   [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [net_connections $block]

# Slew and capacitance
# A net that the resizer changes loses its extracted parasitics, and the
# resizer times it by wire load model (EST-0027) until it is routed again.
# The margins cover the difference.
log_cmd repair_design -slew_margin 10 -cap_margin 10 -verbose

# Slice inputs
# The slice's constraints take every input from a BUFx4 at the pin, but the
# top's repairs stop at the library's 320 ps slew. On top-r6, 262 slice
# input pins saw more than 80 ps at the slow corner, most of them from
# BUFx2 repeaters at 130 to 285 ps, and flat timing read -61.3 ps from
# u_power_seq.slices_on into u_slice3's reset register, through a BUFx2 at
# 260 ps and a hold buffer inside the slice that this slew slowed to
# 194 ps, which the slice's view does not show. A buffer or inverter that
# drives a slice input at more than TAU_ECO_SLICE_SLEW (ps, slow corner)
# takes the BUFx6f or INVx4 of its threshold voltage; other drivers are
# listed.
set slice_slew [expr {[info exists ::env(TAU_ECO_SLICE_SLEW)] ? $::env(TAU_ECO_SLICE_SLEW) : 100}]
set slice_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tau_slice"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin  [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slice_slew} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set slice_drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
}
set upsized 0
dict for {name inst} $slice_drivers {
  set cell [[$inst getMaster] getName]
  if {[regexp {^BUFx(?:2|3|4|4f|5)_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    set stronger BUFx6f_ASAP7_75t_$vt
  } elseif {[regexp {^INVx[1-3]_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    set stronger INVx4_ASAP7_75t_$vt
  } else {
    puts "ECO slice input driver $name ($cell) left as it is"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  incr upsized
}
puts "ECO slice input drivers over $slice_slew ps: [dict size $slice_drivers], upsized $upsized"

# Clock gates with a late enable take the SLVT gate in the tree step
# (tau_top_slice_tree.tcl), where the repairs that follow see it. A swap
# here would also send the gate's clock nets, which carry the tree's
# non-default rules, to the incremental router (see Routing).

# Setup, then hold
# Hold buffers keep 10 ps of setup slack, so that they stay out of the
# stream ports' 364 ps budgets. On top-r3 a 10 ps hold margin took 463
# buffers for 28 endpoints that sign-off failed. The margin is 5 ps, to
# cover the difference between the repair's routes and the new routes
# (see Wires).
#
# The setup repair makes no net. A clone takes part of a net's loads on a
# new net, which has no extracted parasitics and is timed by wire load
# model until it is routed: on top-r10 the ECO's setup repair cloned the
# reset buffer place7684 into clone12189, 67 um away among its new loads,
# and read +5.0 ps; sign-off read -28.9 ps on the clone's path from rst_n
# into u_prefetch.m_axi_araddr[0], 101.7 ps through the clone and its
# input wire. Without cloning (trial eco-r10b on top-r10's routing stage)
# the repair split the same loads onto a new BUFx2 net instead, again
# timed by wire load model, and sign-off read -15.5 ps on 6 endpoints of
# the same path, 39.6 ps through the new buffer (runs/routing.rst). So the
# repair only sizes cells up, swaps threshold voltages and swaps
# commutative pins, which keep every net and its extracted parasitics. On
# top-r10's routing stage it read +2.3 ps (from -18.0 ps), with 25 cells
# resized (23 up, 2 in threshold voltage) and 5 pin swaps; the hold repair
# after it inserted 108 buffers. The worst path left, rst_n into the
# address gate's enable (u_prefetch.u_address_gate.u_icg/ENA), is SLVT
# throughout, so the 10 ps margin is not reached there; sign-off of top-r11
# read -12.5 ps on it. A repair that estimated the changed nets from their
# placement and could buffer (top-r12) read +10.1 ps here but -16.3 ps on
# 34 endpoints and -0.3 ps of hold at sign-off, so it was not kept
# (runs/routing.rst).
log_cmd repair_timing -setup -setup_margin 10 -sequence "sizeup,swap,vt_swap" -verbose
log_cmd repair_timing -hold -setup_margin 10 -hold_margin 5 -verbose
report_eco "after repair"

# New and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "ECO changed cells [dict size $changed]"

# A cell whose master changed only in threshold voltage keeps its place,
# footprint and pins (the three flavours share one layout).
proc vt_swap {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

# Legalization
# Every other cell is locked, and so is a cell that changed only its
# threshold voltage, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set keep [expr {![dict exists $changed $name] ||
                  ([dict exists $masters $name] && [vt_swap [dict get $masters $name] [[$inst getMaster] getName]])}]
  if {$keep && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires
# The incremental detailed route of the changed nets alone stopped on
# top-r8 in its third pass with DRT-1231 (a pin without an access point in
# the router's window), on the scan input of a register that the ECO had
# not changed (u_issue.u_transform.line_x[25]/SI); a second try that also
# rerouted every net within 1 um of a changed cell (3,774 nets) stopped the
# same way on another one (u_output.g_queue[7].data[137]/SI). The legalized
# new and resized cells sit on wires of nets that were not changed, and the
# router rips those nets up near its violations, where their old wires
# need access points that the changed surroundings no longer give.
# So every wire of the level is destroyed, clock nets included, and the
# whole level is routed again on its global routing guides, which the
# incremental global route has updated for the changed nets: the same
# detailed route as the flow's own, with its clock nets' non-default rules,
# on the repaired placement. Its slack can differ from the repair's by the
# routes that differ, which the setup and hold margins above cover.
# The count of nets whose pins changed is printed for the record.
set changed_nets 0
dict for {name pins} [net_connections $block] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    incr changed_nets
  }
}
puts "ECO nets with changed pins $changed_nets"
log_cmd global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO wires destroyed $destroyed"

# Routing
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

log_cmd write_db $::env(RESULTS_DIR)/6_1_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_eco.sdc
