# -----------------------------------------------------------------------------
# tau_top_floorplan.tcl : slice row, queue SRAMs and edge regions
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 911 "top floorplan: found [dict size $found] of the $count $master macros"
  }
  return $found
}

set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Slices
# -----------------------------------------------------------------------------

# u_slice0 to u_slice3 stand west to east along the south edge with their
# pin edges up, centered in the core with 10 um channels.
set slices       [find_macros tau_slice {^u_slice([0-3])$} 4]
set slice_width  [microns [[[dict get $slices 0] getMaster] getWidth]]
set slice_height [microns [[[dict get $slices 0] getMaster] getHeight]]
set channel      10.0
set row_width    [expr {4 * $slice_width + 3 * $channel}]
set slice_left   [expr {($core_left + $core_right - $row_width) / 2}]

dict for {index inst} $slices {
  set x [expr {$slice_left + $index * ($slice_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
}

# -----------------------------------------------------------------------------
# Queue SRAMs
# -----------------------------------------------------------------------------

# The four queue SRAMs stand upright against the north edge in the middle
# of the band, in two mirrored pairs whose pin edges share an 8 um channel.
# They sit 0.1 um low, because placement snaps them up to an M4 track.
set rams       [find_macros fakeregfile_128x64 {u_queue_ram([0-3])\.} 4]
set ram_width  [microns [[[dict get $rams 0] getMaster] getWidth]]
set ram_height [microns [[[dict get $rams 0] getMaster] getHeight]]
set ram_row    [expr {4 * $ram_width + 2 * 8.0}]
set ram_left   [expr {($core_left + $core_right - $ram_row) / 2}]
set ram_bottom [expr {$core_top - $ram_height - 0.1}]

for {set pair 0} {$pair < 2} {incr pair} {
  set left [expr {$ram_left + $pair * (2 * $ram_width + 8.0)}]
  place_macro -macro_name [[dict get $rams [expr {2 * $pair}]] getName] \
    -location [list $left $ram_bottom] -orientation MY
  place_macro -macro_name [[dict get $rams [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$left + $ram_width + 8.0}] $ram_bottom] -orientation R0
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat [dict values $slices] [dict values $rams]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
