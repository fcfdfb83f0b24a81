# -----------------------------------------------------------------------------
# Makefile : Auburn-TAU implementation, slice and top
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin.
ORFS       = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)'
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tau_slice/config.mk \
             WORK_HOME=$(CURDIR)/build/flow/tau_slice
TOP_FLOW   = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/tau_top/config.mk \
             WORK_HOME=$(CURDIR)/build/flow/tau_top
OPENROAD   = openroad -no_init -no_splash -exit

SLICE      = build/flow/tau_slice/results/asap7/tau_slice/base
TOP        = build/flow/tau_top/results/asap7/tau_top/base
VIEWS      = build/flow/views

HOOKS      = scripts/scan_insert.tcl flow/scripts/post_floorplan.tcl \
             flow/scripts/post_global_place.tcl flow/scripts/post_detail_place.tcl

.PHONY: all slice top check early ci clean \
        slice-synth slice-floorplan slice-place slice-views \
        top-synth top-floorplan top-global-place top-place \
        check-slice check-top early-slice early-top

all: slice top check early

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

SLICE_RTL = rtl/tau_pkg.sv rtl/tau_write_queue.sv rtl/tau_bank_ram.sv \
            rtl/tau_crossbar.sv rtl/tau_lane.sv rtl/tau_slice.sv
SLICE_SDC = constraints/tau_slice_flow.sdc constraints/tau_slice_align.sdc

slice: slice-place slice-views
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-views: $(VIEWS)/tau_slice.lef $(VIEWS)/tau_slice_slow.lib $(VIEWS)/tau_slice_fast.lib \
             $(VIEWS)/tau_slice_typical.lib

$(SLICE)/1_synth.odb: $(SLICE_RTL) $(SLICE_SDC) flow/tau_slice/config.mk flow/scripts/synth.tcl
	$(SLICE_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb flow/scripts/tau_slice_floorplan.tcl \
                          flow/scripts/tau_slice_pins.tcl flow/scripts/tau_slice_pdn.tcl $(HOOKS)
	$(SLICE_FLOW) do-floorplan

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb
	$(SLICE_FLOW) do-place

# Views of the placed slice for the top, one corner a session so that each
# view keeps its own clock-to-output.
$(VIEWS)/tau_slice.lef $(VIEWS)/tau_slice_slow.lib &: $(SLICE)/3_place.odb flow/scripts/abstract.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow TAU_VIEWS=$(CURDIR)/$(VIEWS)

$(VIEWS)/tau_slice_fast.lib: $(SLICE)/3_place.odb flow/scripts/abstract.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast TAU_VIEWS=$(CURDIR)/$(VIEWS)

$(VIEWS)/tau_slice_typical.lib: $(SLICE)/3_place.odb flow/scripts/abstract.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical TAU_VIEWS=$(CURDIR)/$(VIEWS)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

TOP_RTL = $(filter-out $(SLICE_RTL), $(wildcard rtl/*.sv)) rtl/tau_pkg.sv rtl/tau_slice.sv
TOP_SDC = constraints/tau_top_flow.sdc constraints/tau_top_align.sdc

top: top-place
top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-global-place: $(TOP)/3_3_place_gp.odb
top-place: $(TOP)/3_place.odb

$(TOP)/1_synth.odb: $(TOP_RTL) $(TOP_SDC) flow/tau_top/config.mk flow/scripts/synth.tcl \
                    $(VIEWS)/tau_slice_slow.lib
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(VIEWS)/tau_slice.lef $(VIEWS)/tau_slice_fast.lib \
                        flow/scripts/tau_top_floorplan.tcl flow/scripts/tau_top_band.tcl \
                        flow/scripts/tau_top_pins.tcl flow/scripts/tau_top_pdn.tcl $(HOOKS)
	$(TOP_FLOW) do-floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check: check-slice check-top

check-slice: $(SLICE)/3_place.odb
	LEVEL=tau_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

check-top: $(TOP)/3_place.odb
	LEVEL=tau_top ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

early: early-slice early-top

early-slice: $(SLICE)/3_place.odb
	signoff run signoff/tau_slice.toml --early $< --out build/flow/early_slice

early-top: $(TOP)/3_place.odb $(VIEWS)/tau_slice_typical.lib
	signoff run signoff/tau_top.toml --early $< --out build/flow/early_top

# The flow check of continuous integration: both levels placed, then their
# constraints and floorplans held to the targets.
ci:
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory -j 2 early check

clean:
	rm -rf build/flow

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

.PHONY: report report-slice report-top

report: report-slice report-top

report-slice: $(SLICE)/3_place.odb
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  CORNERS=slow TAU_SDC=$(CURDIR)/constraints/tau_slice_align.sdc

report-top: $(TOP)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  CORNERS=slow TAU_SDC=$(CURDIR)/constraints/tau_top_align.sdc

# -----------------------------------------------------------------------------
# Layout pictures for runs/
# -----------------------------------------------------------------------------

.PHONY: images

images: runs/img/tau_slice_place.png runs/img/tau_top_place.png

build/flow/%_place.def: build/flow/%/results/asap7/%/base/3_place.odb
	echo "read_db $<; write_def $@" | $(OPENROAD)

runs/img/tau_slice_place.png: build/flow/tau_slice_place.def flow/scripts/layout_image.py
	mkdir -p $(@D)
	python3 flow/scripts/layout_image.py $< $@

runs/img/tau_top_place.png: build/flow/tau_top_place.def $(VIEWS)/tau_slice.lef flow/scripts/layout_image.py
	mkdir -p $(@D)
	python3 flow/scripts/layout_image.py $< $@ $(VIEWS)/tau_slice.lef
