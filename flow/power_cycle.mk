# -----------------------------------------------------------------------------
# power_cycle.mk : power-cycle simulation of the final netlists
# -----------------------------------------------------------------------------

POWER_CYCLE_SLICE    = build/flow/tau_slice/results/asap7/tau_slice/base/6_final.v
POWER_CYCLE_TOP      = build/flow/tau_top/results/asap7/tau_top/base/6_final.v
POWER_CYCLE_OUT      = build/power_cycle/final
POWER_CYCLE_PLUSARGS =

.PHONY: power-cycle

# One four-state Icarus run of both final netlists: align, a brown-out of
# VDD_SW while aligning, one bypass frame with the slices off, align again.
# POWER_CYCLE_TOP=rtl runs the top's RTL, whose storage is then not watched.
# A missing netlist fails the run: the target has no file prerequisites,
# like the scan shift's (Makefile).
power-cycle:
	scripts/power_cycle/power_cycle.sh SLICE=$(POWER_CYCLE_SLICE) TOP=$(POWER_CYCLE_TOP) \
	  OUT=$(POWER_CYCLE_OUT) PLUSARGS='$(POWER_CYCLE_PLUSARGS)'
