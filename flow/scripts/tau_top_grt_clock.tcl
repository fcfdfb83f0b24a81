# -----------------------------------------------------------------------------
# tau_top_grt_clock.tcl : port registers' clock trimmed on a trial global route
# -----------------------------------------------------------------------------

# The tree step places each gate by the placement estimate of its branch,
# but the estimate errs by branch. On top-r5 the prefetch data gate's
# rebuilt branch spans 213 um of the band in six stages; its root net was
# estimated at 24 fF and routed at 35.6 fF, which made the next stage 19 ps
# slower (62.9 against 44.1 ps at the slow corner), while the port
# registers of other branches came earlier routed than estimated. Sign-off
# then read 59.5 ps of port skew (u_prefetch.head_data[72] at 497.1 ps
# against a mean of 437.6 ps).
#
# The tree step therefore routes the built tree once (global routing with
# the layer settings of the routing stage) and reads its parasitics. A gate
# whose port registers end later than the port registers' mean by more than
# the tolerance joins the net of an earlier buffer on its path from the
# root, the one that brings its port registers' mean closest to the mean of
# all (the same search as the tree step's move-up). The move is routed,
# timed again and kept only if the port registers' largest distance from
# their mean falls. The repairs of the tree step and of the routing stage
# follow on the changed tree. (Run as a hook after the routing stage's own
# repair, the resizer stopped with EST-0104 when it repaired again.)
source $::env(TAU_PROJECT_DIR)/flow/scripts/tau_top_clock_lib.tcl
set block [ord::get_db_block]

proc grt_clock_ports {} {
  set clocks {}
  foreach inst [dict keys $::port_insts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend clocks $clock
    }
  }
  set arrivals [balance_arrivals $clocks]
  if {![llength $arrivals]} {
    utl::error FLW 914 "clock trim: no port register found"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return [list [llength $arrivals] $mean $worst]
}

proc grt_clock_update {} {
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
}

source $::env(TAU_PROJECT_DIR)/flow/scripts/tau_top_pre_grt.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
grt_clock_update
set ::port_insts [balance_port_registers]
lassign [grt_clock_ports] count port_mean port_worst
puts [format "clock trim: %d port registers, mean %.1f ps, farthest %.1f ps from it" \
        $count $port_mean $port_worst]

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set ports [balance_port_sinks [balance_sinks [$output getNet]]]
  if {![llength $ports]} continue
  lassign [balance_range $ports] low high
  if {$high eq "" || $high <= $port_mean + $::env(TAU_CLOCK_PORT_TOLERANCE)} continue
  set mean [balance_mean $ports]
  lassign [balance_move_up $inst $mean $port_mean] best best_mean
  set clock [$inst findITerm CLK]
  set from  [$clock getNet]
  if {$best eq $from} {
    puts [format "clock trim: %s port registers %.1f to %.1f ps, no earlier net" [$inst getName] $low $high]
    continue
  }

  global_route -start_incremental
  $clock disconnect
  $clock connect $best
  global_route -end_incremental
  grt_clock_update
  lassign [grt_clock_ports] count new_mean new_worst
  lassign [balance_range $ports] new_low new_high
  if {$new_worst < $port_worst} {
    puts [format "clock trim: %s moved from %s to %s, port registers %.1f to %.1f ps, now %.1f to %.1f ps; mean %.1f ps, farthest %.1f ps, was %.1f ps" \
            [$inst getName] [$from getName] [$best getName] $low $high $new_low $new_high $new_mean $new_worst $port_worst]
    set port_mean  $new_mean
    set port_worst $new_worst
    incr moved
  } else {
    puts [format "clock trim: %s not moved to %s: farthest %.1f ps, against %.1f ps" \
            [$inst getName] [$best getName] $new_worst $port_worst]
    global_route -start_incremental
    $clock disconnect
    $clock connect $from
    global_route -end_incremental
    grt_clock_update
  }
}
puts "clock trim: $moved gates moved"
