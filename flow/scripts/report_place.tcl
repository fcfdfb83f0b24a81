# -----------------------------------------------------------------------------
# report_place.tcl : placed timing, size and threshold voltage mix
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The sign-off constraints of the main mode, with case analysis, derates and
# uncertainty, on the slow corner alone.
read_sdc $::env(TAU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

puts $report "setup at [lindex $::env(CORNERS) 0], ideal clocks"
puts $report "  wns_ps  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "  tns_ps  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

# -----------------------------------------------------------------------------
# Size
# -----------------------------------------------------------------------------

set counts {cells 0 flops 0 clock_gates 0 macros 0 physical 0 R 0 L 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^SDFH|^DFF} $name]} { dict incr counts flops }
  if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { dict incr counts $vt }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]

puts $report "size"
dict for {key value} $counts {
  puts $report [format "  %-12s %d" $key $value]
}
puts $report [format "  %-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts $report [format "  %-12s %.0f um2" cell_area $cell_area]
puts $report [format "  %-12s %.0f um2" macro_area $macro_area]
puts $report [format "  %-12s %.1f%%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths.txt
