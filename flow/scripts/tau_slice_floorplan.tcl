# -----------------------------------------------------------------------------
# tau_slice_floorplan.tcl : bank row along the slice's south edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [regexp {u_bank([0-7])\.} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 910 "slice floorplan: found [dict size $banks] of the 8 bank SRAMs"
}

set bank_width  [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set channel     8.0
set pair_width  [expr {2 * $bank_width + $channel}]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set quarter     [expr {[$core dx] / double($dbu) / 4}]

# Banks 2p and 2p+1 form pair p, centered in quarter p of the core width.
# The even bank is mirrored so that its pin edge (west in R0) faces the odd
# bank across the channel, where the hold buffers of both go.
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {$core_x + ($pair + 0.5) * $quarter - $pair_width / 2}]

  set even [dict get $banks [expr {2 * $pair}]]
  place_macro -macro_name [$even getName] -location [list $left $core_y] -orientation MY

  set odd [dict get $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name [$odd getName] \
    -location [list [expr {$left + $bank_width + $channel}] $core_y] -orientation R0
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A halo keeps cells off each bank's pin edge and top, so the M4 pins keep
# their access; the rows are cut to the same halo by the tap step.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
dict for {index inst} $banks {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
