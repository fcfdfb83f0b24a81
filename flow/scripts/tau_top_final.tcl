# -----------------------------------------------------------------------------
# tau_top_final.tcl : net names apart from instance names
# -----------------------------------------------------------------------------

# Verilog gives nets and instances one name space, and a net that carries
# an instance's name makes Yosys, Icarus and Verilator refuse the final
# netlist, so each such net is renamed before the netlist is written. Up to
# top-r6 the clock-balancing stages named their output nets so; they now
# name them clknet_ and the buffer (tau_top_clock_lib.tcl), and this stays
# as the guard. Names carry no layout.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# No clash may remain
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::error FLW 913 "final: net [$net getName] still has an instance's name"
  }
}
