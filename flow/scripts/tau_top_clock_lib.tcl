# -----------------------------------------------------------------------------
# tau_top_clock_lib.tcl : clock arrival and branch helpers of the top
# -----------------------------------------------------------------------------

# Shared by the tree step (tau_top_clock_balance.tcl) and the clock trim
# after global routing (tau_top_grt_clock.tcl). Timing must be set up with
# propagated clocks before the arrival helpers are called.

proc balance_late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found  ""
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    if {$found eq "" || [$path arrival] > $found} {
      set found [$path arrival]
    }
  }
  $paths finish
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}

proc balance_is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match BUF* $cell] || [string match HB* $cell]}]
}

# Clock pins of flops and SRAMs behind a net, through the tree's buffers
# but not through a clock gate or into a slice.
proc balance_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[string match ICG* $cell] || $cell eq "tau_slice"} continue
    if {[$master isSequential] || [string match fake* $cell]} {
      lappend sinks $iterm
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[balance_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc balance_arrivals {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [balance_late_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc balance_range {iterms} {
  set arrivals [lsort -real [balance_arrivals $iterms]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc balance_mean {iterms} {
  set arrivals [balance_arrivals $iterms]
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# A buffer and the net that it drives. The net's name differs from the
# buffer's: a SPEF reader looks a node such as NAME:10 up as a pin of an
# instance NAME first, and on top-r6 the routed parasitics of 217 such
# nets (the rebuilt gate branches and the delay stages) lost their internal
# nodes that way (STA-1652).
proc balance_buffer {name master input x y} {
  set block [ord::get_db_block]
  set net   [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set inst  [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The output pin that drives a net, or nothing.
proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net of an earlier buffer on a gate's path from the root that brings
# the mean arrival of some of its registers, now at mean, closest to the
# target. Returns that net, or the gate's own clock net, and the mean that
# it gives.
proc balance_move_up {inst mean target} {
  set clock [$inst findITerm CLK]
  set here  [balance_late_arrival [sta::find_pin [$inst getName]/CLK]]
  set best  [$clock getNet]
  set best_mean $mean
  set net   [$clock getNet]
  while {1} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set upstream [balance_driver $net]
    if {$upstream eq ""} break
    set arrival [balance_late_arrival [sta::find_pin [[$upstream getInst] getName]/[[$upstream getMTerm] getName]]]
    if {$arrival eq ""} break
    set moved [expr {$mean - ($here - $arrival)}]
    if {abs($moved - $target) < abs($best_mean - $target)} {
      set best $net
      set best_mean $moved
    }
  }
  return [list $best $best_mean]
}

# Port registers are those whose data pin an input port reaches through
# logic alone, as a dict keyed by instance.
proc balance_port_registers {} {
  set insts {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getName] ne "D"} continue
    dict set insts [$iterm getInst] 1
  }
  return $insts
}

proc balance_port_sinks {sinks} {
  set ports {}
  foreach iterm $sinks {
    if {[dict exists $::port_insts [$iterm getInst]]} {
      lappend ports $iterm
    }
  }
  return $ports
}
