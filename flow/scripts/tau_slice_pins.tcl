# -----------------------------------------------------------------------------
# tau_slice_pins.tcl : every slice pin on the north edge
# -----------------------------------------------------------------------------

# The slice faces the top logic with its north edge, where the top's
# distribution registers and clamps sit.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region top:* -pin_names $names
