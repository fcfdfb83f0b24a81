# -----------------------------------------------------------------------------
# clock_groups.tcl : top clock arrivals by clock gate branch
# -----------------------------------------------------------------------------

# The database comes from ODB, the corner from CORNER (slow, typical or fast),
# the slice's views from VIEWS and the parasitics from SPEF if given. Without
# SPEF, wires are estimated from placement with the flow's clock wire
# setting, or with GRT=1 from a global route of the database with the
# routing stage's layer settings (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER of
# flow/tau_top/config.mk, and tau_top_pre_grt.tcl). The sign-off derates of
# 5% and its driving cell at the clock port apply, and times count from the
# port.

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library   $flow_home/platforms/asap7/lib/NLDM
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views     [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow/views"}]
set pvt       [dict get {slow SS typical TT fast FF} $corner]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source $flow_home/platforms/asap7/liberty_suppressions.tcl
foreach flavor {RVT LVT SLVT} {
  foreach {group stamp suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                                SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
    read_liberty $library/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_$stamp$suffix
  }
}
read_liberty $library/fakeregfile_128x64.lib
read_liberty $views/tau_slice_$corner.lib
read_db $::env(ODB)

source $flow_home/platforms/asap7/setRC.tcl
source [file join [file dirname [info script]] .. flow scripts pre_cts.tcl]

create_clock -name clk_core -period 909 [get_ports clk_core]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GRT)] && $::env(GRT)} {
  set config [read [set stream [open [file join [file dirname [info script]] .. flow tau_top config.mk]]]]
  close $stream
  foreach end {MIN MAX} {
    if {![regexp -line "^export\\s+${end}_ROUTING_LAYER\\s*=\\s*(\\S+)\\s*$" $config -> layer($end)]} {
      error "${end}_ROUTING_LAYER is not set in flow/tau_top/config.mk"
    }
  }
  set_routing_layers -signal $layer(MIN)-$layer(MAX)
  source [file join [file dirname [info script]] .. flow scripts tau_top_pre_grt.tcl]
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# -----------------------------------------------------------------------------
# Slice view's clock tree
# -----------------------------------------------------------------------------

# Earliest and latest register behind the slice's clock pin, from the view,
# with the late derate that flat timing gives the slice's cells. On routed
# top-r3 with slice-r2, flat timing read the slices' earliest registers about
# 20 ps and their latest about 7 ps after these figures at the slow corner.
set stream [open $views/tau_slice_$corner.lib]
set text [read $stream]
close $stream
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "no ${kind}_clock_tree_path in the slice's $corner view"
  }
  set inside($kind) [expr {1.05 * $value}]
}

# -----------------------------------------------------------------------------
# Arrival and slew
# -----------------------------------------------------------------------------

proc late_arrival {name} {
  set pin    [sta::find_pin $name]
  set vertex [lindex [$pin vertices] 0]
  set found  ""
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {clk_core \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] - $::port_arrival}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    return -1
  }
  return [sta::time_sta_ui $found]
}

set port_arrival 0
set port_arrival [expr {[sta::time_ui_sta [late_arrival clk_core]]}]

proc late_slew {name} {
  return [get_property [get_pins $name] slew_max]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The nearest clock gate upstream of a clock pin through the tree's buffers,
# or the port.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return clk_core
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return open
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "$cell?"
    }
    set net [$input getNet]
  }
  return open
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {![$master isSequential] && ![string match fake* $cell] && $cell ne "tau_slice"} continue
  if {[string match ICG* $cell]} continue
  foreach term {CLK clk clk_core} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} break
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set name [$inst getName]/[[$iterm getMTerm] getName]
  lappend rows [list [branch_of $iterm] [$inst getName] $cell [late_arrival $name] [late_slew $name]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set groups {}
foreach row $rows {
  lassign $row branch inst cell arrival slew
  if {$cell eq "tau_slice"} {
    dict lappend groups "slice $inst" [list [expr {$arrival + $inside(min)}] $inst $slew]
    dict lappend groups "slice $inst" [list [expr {$arrival + $inside(max)}] $inst $slew]
    dict lappend groups "pin $inst" [list $arrival $inst $slew]
    continue
  }
  dict lappend groups $branch [list $arrival $inst $slew]
}

proc label {branch members} {
  set names {}
  foreach member $members {
    set base [lindex $member 1]
    regsub {\$.*$} $base "" base
    regsub {(\[\d+\])+$} $base "" base
    dict incr names $base
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $names] 0]
  return [string range $common 0 39]
}

puts [format "%-34s %-40s %6s %8s %8s %8s %7s %8s %5s" branch registers count "gate ps" "min ps" "max ps" "spread" "slew ps" ">60"]
set all_low ""
set all_high ""
foreach key [lsort [dict keys $groups]] {
  set members [lsort -real -index 0 [dict get $groups $key]]
  set low  [lindex $members 0 0]
  set high [lindex $members end 0]
  set slew 0
  set over 0
  foreach member $members {
    set slew [expr {max($slew, [lindex $member 2])}]
    if {[lindex $member 2] > 60} {
      incr over
    }
  }
  set gate ""
  if {[set gate_inst [$block findInst $key]] ne "NULL"} {
    set gate [format %.1f [late_arrival $key/CLK]]
  }
  set count [llength $members]
  if {[string match "slice *" $key]} {
    set count 1
    set over 0
  }
  puts [format "GROUP %-28s %-40s %6d %8s %8.1f %8.1f %7.1f %8.1f %5d" $key [label $key $members] $count $gate \
          $low $high [expr {$high - $low}] $slew $over]
  if {![string match "pin *" $key]} {
    if {$all_low eq "" || $low < $all_low} { set all_low $low }
    if {$all_high eq "" || $high > $all_high} { set all_high $high }
  }
}
puts [format "ALL %s registers %.1f to %.1f ps, spread %.1f ps" $corner $all_low $all_high [expr {$all_high - $all_low}]]
