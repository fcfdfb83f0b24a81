# -----------------------------------------------------------------------------
# tau_top_pins.tcl : port sides of the top
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set height [expr {[$die yMax] / double($dbu)}]
set slice  [[ord::get_db] findMaster tau_slice]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# The streams enter and leave on the side edges beside the band of top
# logic, above the slices, which take every layer up to M6.
set band_bottom [expr {([[$block getCoreArea] yMin] + [$slice getHeight]) / double($dbu) + 1.0}]
set_io_pin_constraint -region left:$band_bottom-$height  -pin_names [ports s_axis_*]
set_io_pin_constraint -region right:$band_bottom-$height -pin_names [ports m_axis_*]

# The queue SRAMs stand in the middle of the north edge, so the AXI master
# takes the edge to their west and the control ports the edge to their east.
set_io_pin_constraint -region top:[expr {$middle - 150}]-[expr {$middle - 35}] \
  -pin_names [ports m_axi_*]
set_io_pin_constraint -region top:[expr {$middle + 35}]-[expr {$middle + 110}] \
  -pin_names [concat [ports pwr_*] [ports status_*] [ports scan_en] [ports test_mode] \
                     [ports clk_core] [ports rst_n] [ports {scan_in\[[0-3]\]}] \
                     [ports {scan_out\[[0-3]\]}]]

# Each slice's scan bits stand over that slice, so that its chain ends cross
# only the band. The slices are not placed yet, so their row is worked out as
# the floorplan script places it: centered, with 10 um channels.
set core         [$block getCoreArea]
set slice_width  [expr {[$slice getWidth] / double($dbu)}]
set row_width    [expr {4 * $slice_width + 3 * 10.0}]
set row_left     [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - $row_width / 2}]
for {set index 0} {$index < 4} {incr index} {
  set left [expr {$row_left + $index * ($slice_width + 10.0)}]
  set bits {}
  for {set bit [expr {4 * $index + 4}]} {$bit < 4 * $index + 8} {incr bit} {
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region top:$left-[expr {$left + $slice_width}] -pin_names $bits
}
