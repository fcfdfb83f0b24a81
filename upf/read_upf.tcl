# -----------------------------------------------------------------------------
# read_upf.tcl : power domains read against a level's database
# -----------------------------------------------------------------------------

read_db $::env(ODB)
read_upf -file $::env(UPF)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------

# read_upf stores element names without looking them up, so each is found
# here among the level's instances.
set domains [$block getPowerDomains]
if {[llength $domains] == 0} {
  error "$::env(UPF) creates no power domain"
}

foreach domain $domains {
  foreach element [$domain getElements] {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      error "[$domain getName] names $element, which is no instance of [$block getName]"
    }
  }
  puts [format "domain    %-10s %s" [$domain getName] [$domain getElements]]
}

# -----------------------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------------------

# Every domain below the level's own is switched and must be clamped in the
# parent. The clamps are ordinary gates in the scope of the isolation signal,
# so every output net of the domain may load gates of that scope only.
foreach domain $domains {
  if {[$domain getElements] eq "."} continue

  set isolations [$domain getIsolations]
  if {[llength $isolations] != 1} {
    error "[$domain getName] has [llength $isolations] isolation strategies, not one"
  }

  set isolation [lindex $isolations 0]
  set signal [$isolation getIsolationSignal]
  set scope [file dirname $signal]

  # Chip integration binds the strategy to this net of the delivered
  # netlist, so it must be there and be driven from inside the clamp scope.
  set signal_net [$block findNet $signal]
  if {$signal_net eq "NULL"} {
    error "[$isolation getName] names the isolation signal $signal, which is no net of [$block getName]"
  }
  set signal_drivers 0
  foreach pin [$signal_net getITerms] {
    if {[$pin isOutputSignal] && [string match "$scope/*" [[$pin getInst] getName]]} {
      incr signal_drivers
    }
  }
  if {$signal_drivers != 1} {
    error "[$isolation getName]: the isolation signal $signal has $signal_drivers drivers in $scope, not one"
  }
  if {[$isolation getClampValue] ne "0" || [$isolation getAppliesTo] ne "outputs" ||
      [$isolation getLocation] ne "parent"} {
    error "[$isolation getName] is not a clamp to 0 of the outputs in the parent"
  }

  set outputs 0
  foreach element [$domain getElements] {
    set inst [$block findInst $element]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} continue
      incr outputs
      if {[llength [$net getBTerms]] > 0} {
        error "$element/[[$pin getMTerm] getName] reaches a port of [$block getName] unclamped"
      }
      foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {$name ne $element && ![string match "$scope/*" $name]} {
          error "$element/[[$pin getMTerm] getName] loads $name outside $scope"
        }
      }
    }
  }
  puts [format "isolation %-10s %-10s clamp %s, %d outputs load %s only, signal %s" \
    [$isolation getName] [$domain getName] [$isolation getClampValue] $outputs $scope $signal]
}
