# -----------------------------------------------------------------------------
# tau_top_band.tcl : rows of the top only in the band above the slices
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

# The slices fill the south of the core, so no rows are kept beside them.
# Their channels carry routing only, and every top cell sits in the band.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tau_slice"} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax] + $halo)}]
  }
}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_bottom} {
    odb::dbRow_destroy $row
  }
}

# The blockage keeps global placement off the slices and their channels.
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_bottom
