# -----------------------------------------------------------------------------
# config.mk : ORFS settings of the tau_top level
# -----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR    := $(PROJECT_DIR)/flow
VIEWS_DIR   := $(PROJECT_DIR)/build/flow/views
QUEUE_RAM    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLICE_ONLY   = tau_slice tau_write_queue tau_bank_ram tau_crossbar tau_lane

export PLATFORM        = asap7
export DESIGN_NAME     = tau_top
export DESIGN_NICKNAME = tau_top
export TAU_PROJECT_DIR = $(PROJECT_DIR)

# -----------------------------------------------------------------------------
# Libraries, corners and the slice view
# -----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(QUEUE_RAM) $(VIEWS_DIR)/tau_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(QUEUE_RAM) $(VIEWS_DIR)/tau_slice_fast.lib
# The typical view is written for sign-off's typical corner only.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(QUEUE_RAM) $(VIEWS_DIR)/tau_slice_typical.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEWS_DIR)/tau_slice.lef
export ADDITIONAL_LIBS = $(QUEUE_RAM) $(VIEWS_DIR)/tau_slice_slow.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The slice is read from its view, so only its port list comes from the RTL.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tau_pkg.sv \
                       $(filter-out $(addprefix $(PROJECT_DIR)/rtl/, tau_pkg.sv $(addsuffix .sv, $(SLICE_ONLY))), \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/tau_top_flow.sdc

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 909

# Each slice keeps its own distribution registers and clamps, which flat
# synthesis would otherwise merge into one copy.
export SYNTH_KEEP_MODULES = tau_distribution tau_clamp

export TAU_CLOCK_GATE           = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export TAU_CLOCK_GATE_MIN_FLOPS = 8

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Four slices with 10 um channels and a band of about 51 um above them. At
# 133.92 um the band left 10 um under the upright queue SRAMs for the east to
# west routing, and global routing overflowed there by one track in about
# 1,000 cells.
export DIE_AREA  = 0 0 520.668 140.4
export CORE_AREA = 1.08 1.08 519.588 139.32

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/tau_top_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/tau_top_band.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/tau_top_pins.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/tau_top_pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/post_floorplan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Routability-driven placement took 700 s in rounds that never reached
# its target, against 330 s without. Congestion is judged at global route.
# At 0.62 the band between x = 120 and 280 um held 48% of the global-route
# demand on 31% of its width, with cell density up to 73%. At 0.45 the
# densest 20 um bin fell from 0.58 to 0.49 in a global-placement trial.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/post_detail_place.tcl
export TAU_SCAN_CHAINS        = 4

# Stitched by location alone, 8,133 of the top's 12,493 scan hops joined
# flops of different clock gates, and the tree trial top-c4 put hold
# buffers on 6,538 scan inputs, most of them in the output queues, whose
# sixteen gates interleave. Each band of a chain now takes one clock
# source's flops in a run, which leaves 528 such hops.
export TAU_SCAN_BY_CLOCK      = 1
export TAU_ASYNC_INPUTS       = pwr_sw_good
export TAU_EDGE_BAND          = 5

# Settings from the clock tree on are kept apart, so that changing them
# reruns only those stages.
include $(PROJECT_DIR)/flow/tau_top/backend.mk
