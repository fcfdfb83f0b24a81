# -----------------------------------------------------------------------------
# post_floorplan.tcl : scan flop swap and slice output nets
# -----------------------------------------------------------------------------

source $::env(TAU_PROJECT_DIR)/scripts/scan_insert.tcl
scan::swap

# A slice output must meet its clamp gate first, so no buffer may be put on
# the net between them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "tau_slice"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
