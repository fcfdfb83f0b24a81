# -----------------------------------------------------------------------------
# post_detail_place.tcl : supply connection of every placed cell
# -----------------------------------------------------------------------------

# Cells added since the grid was built are joined to their supplies, and a
# supply net in more than one piece stops the flow here.
global_connect
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
