# -----------------------------------------------------------------------------
# scan_insert.tcl : scan flop swap and chain stitching by odb
# -----------------------------------------------------------------------------

namespace eval scan {
  variable flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
  variable scan_pattern {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$}
  variable gate_pattern {^ICGx[0-9a-zA-Z]+_ASAP7_75t_(R|L|SL)$}
}

# -----------------------------------------------------------------------------
# Netlist procedures
# -----------------------------------------------------------------------------

proc scan::block {} {
  return [ord::get_db_block]
}

proc scan::master_name {inst} {
  return [[$inst getMaster] getName]
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc scan::is_buffer {inst} {
  return [regexp {^BUFx} [scan::master_name $inst]]
}

proc scan::is_tie {inst} {
  return [regexp {^TIE(HI|LO)x} [scan::master_name $inst]]
}

proc scan::new_net {name} {
  set block [scan::block]
  set net [$block findNet $name]
  set index 0
  while {$net ne "NULL"} {
    incr index
    set net [$block findNet ${name}_$index]
  }
  if {$index > 0} {
    set name ${name}_$index
  }
  return [odb::dbNet_create $block $name]
}

# Net on the output pin, made if the pin is open.
proc scan::output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [scan::new_net "[$inst getName]_[[$iterm getMTerm] getName]_net"]
    $iterm connect $net
  }
  return $net
}

# The net that an input port reaches through its port buffers.
proc scan::port_input_net {name} {
  set net [[[scan::block] findBTerm $name] getNet]
  while {1} {
    set loads [scan::loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![scan::is_buffer $inst]} break
    set net [[$inst getFirstOutput] getNet]
  }
  return $net
}

# The terminal that ties an output port low, behind its port buffers: the
# input of the last buffer, or the port itself.
proc scan::port_tie_term {name} {
  set term [[scan::block] findBTerm $name]
  set net  [$term getNet]
  while {1} {
    set source [scan::driver $net]
    if {$source eq "" || [scan::is_tie [$source getInst]]} {
      return $term
    }
    set inst [$source getInst]
    if {![scan::is_buffer $inst]} {
      error "scan: $name is driven by [$inst getName], not by a constant"
    }
    set term [$inst findITerm A]
    set net  [$term getNet]
  }
}

# A port buffer between a scan port and its chain end, at the pin.
proc scan::port_buffer {input bterm} {
  set block  [scan::block]
  set core   [$block getCoreArea]
  set name   "scan_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set output [scan::new_net ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x   [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y   [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  return $output
}

proc scan::remove_idle_ties {} {
  foreach inst [[scan::block] getInsts] {
    if {![scan::is_tie $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || ([llength [scan::loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Every plain flop becomes the scan flop of the same drive and threshold
# voltage under the same name, with its enable on scan_en. Clock gates whose
# test enable synthesis tied low take scan_en as well.
proc scan::swap {} {
  variable flop_pattern
  variable gate_pattern
  set block   [scan::block]
  set db      [ord::get_db]
  set port    [$block findBTerm scan_en]
  set enable  [$port getNet]
  if {$enable eq "NULL"} {
    set enable [scan::new_net scan_en]
    $port connect $enable
  }
  set flops   0
  set gates   0

  foreach inst [$block getInsts] {
    set master [scan::master_name $inst]

    if {[regexp $flop_pattern $master -> drive vt]} {
      set name   [$inst getName]
      set nets   {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      set orient [$inst getOrient]
      lassign [$inst getOrigin] x y
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst

      set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable
      $scan_inst setOrient $orient
      $scan_inst setOrigin $x $y
      $scan_inst setPlacementStatus $status
      incr flops
      continue
    }

    if {[regexp $gate_pattern $master]} {
      set test [$inst findITerm SE]
      set net  [$test getNet]
      if {$net ne "NULL" && [set source [scan::driver $net]] ne "" && [scan::is_tie [$source getInst]]} {
        $test disconnect
        $test connect $enable
        incr gates
      }
    }
  }

  scan::remove_idle_ties
  utl::info FLW 901 "scan: $flops flops swapped, $gates clock gates on scan_en"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

# First stages of synchronizers: scan flops whose D comes from an
# asynchronous input port, through buffers at most.
proc scan::first_stages {ports} {
  set found {}
  foreach port $ports {
    set net [[[scan::block] findBTerm $port] getNet]
    set frontier [list $net]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach load [scan::loads $net] {
          set inst [$load getInst]
          if {[scan::is_buffer $inst]} {
            lappend next [[$inst getFirstOutput] getNet]
          } elseif {[[$load getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock of a flop before the tree: the clock gate that drives it, or the
# clock net itself.
proc scan::clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [scan::driver $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# Serpentine through bands of a column, north to south or back. With
# TAU_SCAN_BY_CLOCK, the flops of one clock source follow each other within
# a band, in the order of their mean position along it.
proc scan::serpentine {flops band downward} {
  set by_clock [expr {[info exists ::env(TAU_SCAN_BY_CLOCK)] && $::env(TAU_SCAN_BY_CLOCK)}]
  set members {}
  set keyed {}
  foreach inst $flops {
    lassign [scan::center $inst] x y
    set row [expr {$y / $band}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? -$x : $x}]
    set source [expr {$by_clock ? [scan::clock_source $inst] : ""}]
    lappend keyed [list $row $key [$inst getName] $inst $source]
    dict lappend members [list $row $source] $key
  }
  set grouped {}
  foreach item $keyed {
    set keys [dict get $members [list [lindex $item 0] [lindex $item 4]]]
    lappend grouped [list {*}$item [expr {[tcl::mathop::+ {*}$keys] / double([llength $keys])}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 5 [lsort -integer -index 1 [lsort -index 2 $grouped]]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Flops are split by x into one strip a chain, each strip into two columns.
# A chain runs down its west column and back up its east one, so both of
# its ends lie near the scan ports on the north edge.
proc scan::order {flops chains} {
  set block [scan::block]
  set band  [expr {10 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [scan::center $inst] 0] [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }

  set count  [llength $sorted]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $sorted $first $last]
    set half  [expr {[llength $strip] / 2}]
    set west  [scan::serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set east  [scan::serpentine [lrange $strip $half end] $band 0]
    lappend result [concat $west $east]
  }
  return $result
}

proc scan::add_inverter {input name} {
  set block [scan::block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] $name]
  set net   [scan::new_net ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# Chains are stitched QN to SI. Every scan flop inverts, so a chain of odd
# length ends in an inverter and each chain shifts its input unchanged.
# A chain never ends on the first stage of a synchronizer, whose output must
# feed nothing but the second stage.
proc scan::stitch {chains async_ports} {
  variable scan_pattern
  set block [scan::block]
  set dbu   [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_pattern [scan::master_name $inst]]} {
      lappend flops $inst
    }
  }
  set first_stages [scan::first_stages $async_ports]

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  set index 0
  foreach chain [scan::order $flops $chains] {
    set last [llength $chain]
    while {[incr last -1] > 0 && [[lindex $chain $last] getName] in $first_stages} {}
    set chain [concat [lrange $chain 0 $last-1] [lrange $chain $last+1 end] [list [lindex $chain $last]]]

    set head     [[scan::block] findBTerm scan_in\[$index\]]
    set previous [scan::port_input_net scan_in\[$index\]]
    if {$previous eq [$head getNet]} {
      set loads [scan::loads $previous]
      set previous [scan::port_buffer $previous $head]
      foreach load $loads {
        $load disconnect
        $load connect $previous
      }
    }
    foreach inst $chain {
      set serial [$inst findITerm SI]
      $serial disconnect
      $serial connect $previous
      set previous [scan::output_net [$inst findITerm QN]]
    }

    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
      lassign [scan::center [lindex $chain end]] x y
      set inverter [scan::add_inverter $previous scan_tail_$index]
      $inverter setOrigin $x $y
      $inverter setPlacementStatus PLACED
      set previous [[$inverter findITerm Y] getNet]
    }

    set tail [scan::port_tie_term scan_out\[$index\]]
    $tail disconnect
    if {[string match *dbBTerm* $tail]} {
      set previous [scan::port_buffer $previous $tail]
    }
    $tail connect $previous

    puts $report "chain $index length [llength $chain] tail_inverter $inverted"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report

  scan::remove_idle_ties
  global_connect
  utl::info FLW 902 "scan: [llength $flops] flops in $chains chains"
}
