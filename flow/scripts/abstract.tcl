# -----------------------------------------------------------------------------
# abstract.tcl : LEF and one-corner Liberty view of the placed slice
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# Only the clock is constrained. Drivers, derates and uncertainty belong to
# the level that times the view, and a driving cell on the clock would be
# counted into every arc.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
create_clock -name clk_core -period 909 [get_ports clk_core]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(TAU_VIEWS)
write_timing_model -scene $corner -library_name tau_slice_$corner -cell_name tau_slice \
  $::env(TAU_VIEWS)/tau_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TAU_VIEWS)/tau_slice.lef
}
