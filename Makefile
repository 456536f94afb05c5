# Lane core: synthesis, floorplan and placement of the partition and the top

.DEFAULT_GOAL := place-core
SHELL := /bin/bash

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
NUM_CORES ?= 4
SIGNOFF_SDC_DIR ?= /opt/signoff
export PLATFORM_DIR NUM_CORES SIGNOFF_SDC_DIR

include tools/tools.mk

# Kit
# Synthesis maps to LVT alone. Placement repair may also take SLVT, which the
# cell count holds to at most 32% of the cells.
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_LIBS := $(call kit_libs,LVT,SS)
PNR_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)

# Cells never used
# The kit's x1p and xp cells crowd the pins. Flops without a scan twin
# (DFFHQx4, DFFLQx4), latches and the scan flops themselves are barred
# because every flop is swapped for a scan flop after the floorplan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* SDF*

# Sources
# The designs' descriptions hold the RTL file lists.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
rtmr_quad_RTL ?= $(call design_files,rtmr_quad)
rtmr_core_RTL ?= $(call design_files,rtmr_core)

# Partition
QUAD := $(BUILD_DIR)/rtmr_quad
rtmr_quad_SDC := constraints/rtmr_quad_func.sdc
rtmr_quad_SDC_FILES := constraints/rtmr_quad_func.sdc constraints/rtmr_quad_common.sdc
rtmr_quad_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib
rtmr_quad_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
rtmr_quad_BLACK_BOXES :=
rtmr_quad_PARAMETERS :=
rtmr_quad_SCAN_CHAINS := core_clk {0 1 2 3}
rtmr_quad_SIGNAL_LAYERS := M2-M6
rtmr_quad_CLOCK_LAYERS := M4-M6

# Top
# The partition is a hardened block here, timed by its placed views.
CORE := $(BUILD_DIR)/rtmr_core
XBAR_REACH ?= 8
rtmr_core_SDC := constraints/rtmr_core_func.sdc
rtmr_core_SDC_FILES := constraints/rtmr_core_func.sdc constraints/rtmr_core_common.sdc
rtmr_core_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(QUAD)/rtmr_quad_ss.lib
rtmr_core_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(QUAD)/rtmr_quad.lef
rtmr_core_BLACK_BOXES := rtmr_quad
rtmr_core_PARAMETERS := XBAR_REACH=$(XBAR_REACH)
rtmr_core_SCAN_CHAINS := core_clk {16 17 18 19} cfg_clk {20}
rtmr_core_SIGNAL_LAYERS := M2-M7
rtmr_core_CLOCK_LAYERS := M4-M7

# Stage environment
# Each stage runs from the project root with the level's settings in its
# environment. LEVEL is set per build folder below.
$(QUAD)/%: LEVEL := rtmr_quad
$(CORE)/%: LEVEL := rtmr_core
stage_env = LEVEL=$(LEVEL) TOP=$(LEVEL) RESULTS_DIR=$(@D) \
    TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(SC_LEFS) $($(LEVEL)_MACRO_LEFS)' \
    SDC_FILE=$($(LEVEL)_SDC) DONT_USE='$(DONT_USE)' \
    SIGNAL_LAYERS=$($(LEVEL)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(LEVEL)_CLOCK_LAYERS)
synth_env = $(stage_env) SYNTH_LIBS='$(SYNTH_LIBS)' MACRO_LIBS='$($(LEVEL)_MACRO_LIBS)' SC_LEFS='$(SC_LEFS) $($(LEVEL)_MACRO_LEFS)' \
    SYNTH_DONT_USE='$(DONT_USE)' RTL_FILES='$($(LEVEL)_RTL)' RTL_PARAMETERS='$($(LEVEL)_PARAMETERS)' \
    BLACK_BOXES='$($(LEVEL)_BLACK_BOXES)'
pnr_env = $(stage_env) LIB_FILES='$(PNR_LIBS) $($(LEVEL)_MACRO_LIBS)' SCAN_CHAINS='$($(LEVEL)_SCAN_CHAINS)'

# Content stamps
# A stamp holds the checksums of a stage's input files and settings and is
# rewritten only when they change, so make reruns a stage on new content and
# never on a new date alone. $(1) lists the files, $(2) the settings.
.PHONY: FORCE
FORCE:

# Stamps and databases are never removed as intermediate files.
.SECONDARY:
shell_quote = '$(subst ','\'',$(1))'
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo $(call shell_quote,$(2)); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# Synthesis
$(BUILD_DIR)/%/synth.stamp: FORCE
	$(call content_stamp,$($*_RTL) $($*_SDC_FILES) $($*_MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(synth_env) $(SYNTH_VERSION))
$(BUILD_DIR)/%/1_synth.v: $(BUILD_DIR)/%/synth.stamp
	@echo "synthesis of $*"
	@rm -rf $(@D)/1_synth.stages
	@env $(synth_env) $(run_synth)
	@python3 scripts/count_cells.py --netlist $@ --top $* > $(@D)/1_synth.count.txt
	@cat $(@D)/1_synth.count.txt

# Floorplan: outline, macros, pins, taps, grid
$(BUILD_DIR)/%/floorplan.stamp: $(BUILD_DIR)/%/1_synth.v FORCE
	$(call content_stamp,$< flow/load.tcl flow/floorplan.tcl flow/$*_floorplan.tcl flow/$*_pdn.tcl $($*_SDC_FILES) $($*_MACRO_LEFS) $($*_MACRO_LIBS),$(pnr_env) $(PNR_VERSION))
$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/floorplan.stamp
	@echo "floorplan of $*"
	@env $(pnr_env) $(call run_pnr,flow/floorplan.tcl,2_floorplan)

# Scan flops
$(BUILD_DIR)/%/scan.stamp: $(BUILD_DIR)/%/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/scan_swap.tcl,$(pnr_env))
$(BUILD_DIR)/%/3_1_scan.odb: $(BUILD_DIR)/%/scan.stamp
	@echo "scan flops of $*"
	@env $(pnr_env) $(call run_pnr,flow/scan_swap.tcl,3_1_scan)

# Global placement
$(BUILD_DIR)/%/global.stamp: $(BUILD_DIR)/%/3_1_scan.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/global_place.tcl,$(pnr_env))
$(BUILD_DIR)/%/3_2_global.odb: $(BUILD_DIR)/%/global.stamp
	@echo "global placement of $*"
	@env $(pnr_env) $(call run_pnr,flow/global_place.tcl,3_2_global)

# Scan chains, stitched by location
$(BUILD_DIR)/%/stitch.stamp: $(BUILD_DIR)/%/3_2_global.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/netlist.tcl flow/scan_stitch.tcl,$(pnr_env))
$(BUILD_DIR)/%/3_3_stitch.odb: $(BUILD_DIR)/%/stitch.stamp
	@echo "scan chains of $*"
	@env $(pnr_env) $(call run_pnr,flow/scan_stitch.tcl,3_3_stitch)

# Repair and detailed placement
$(BUILD_DIR)/%/place.stamp: $(BUILD_DIR)/%/3_3_stitch.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/netlist.tcl flow/place.tcl,$(pnr_env))
$(BUILD_DIR)/%/3_place.odb: $(BUILD_DIR)/%/place.stamp
	@echo "repair and detailed placement of $*"
	@env $(pnr_env) $(call run_pnr,flow/place.tcl,3_place)
	@python3 scripts/count_cells.py --def $(@D)/3_place.def --top $* --max-slvt 32 > $(@D)/3_place.count.txt
	@cat $(@D)/3_place.count.txt

# Views of the partition
# One session a corner, so that no view takes another corner's delays. The
# constraints lose their driving cells, which the timing model would else
# count into every arc.
VIEW_CORNERS := ss tt ff
view_libs_ss := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
view_libs_tt := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
view_libs_ff := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
# The top is built on the routed partition's views; QUAD_VIEW_STAGE=3_place
# gives placed ones for a first look at the top.
QUAD_VIEW_STAGE ?= 6_final

# Rules of one partition's views, rev A's here and rev B's in mk/eco.mk. $(1)
# is the partition's folder and $(2) the stage. The view constraints are
# checked for driving cells left in the files that they source.
define partition_views
$(1)/views.stamp: $(1)/$(2).odb FORCE
	$$(call content_stamp,$$< flow/load.tcl flow/views.tcl $$(rtmr_quad_SDC_FILES),$$(pnr_env) $(2))
$(1)/views.sdc: $(1)/views.stamp
	grep -v '^set_driving_cell' $$(rtmr_quad_SDC) > $$@.next
	@if grep -n set_driving_cell $$@.next $$(filter-out $$(rtmr_quad_SDC),$$(rtmr_quad_SDC_FILES)); then \
	    echo "FAIL views: a driving cell is left in the view constraints"; exit 1; fi
	@mv -f $$@.next $$@
$(1)/rtmr_quad_%.lib: $(1)/views.sdc
	@echo "views of rtmr_quad at $$* from $(1)/$(2)"
	@env $$(stage_env) SDC_FILE=$$< VIEW_CORNER=$$* VIEW_STAGE=$(2) LIB_FILES='$$(view_libs_$$*) $$(rtmr_quad_MACRO_LIBS)' \
	    $$(call run_pnr,flow/views.tcl,views_$$*)
$(1)/rtmr_quad.lef $(1)/rtmr_quad.spef: $(1)/rtmr_quad_ss.lib
	@test -f $$@
endef
$(eval $(call partition_views,$(QUAD),$(QUAD_VIEW_STAGE)))

# The top starts from the partition's views.
QUAD_VIEWS := $(addprefix $(QUAD)/rtmr_quad_,$(addsuffix .lib,$(VIEW_CORNERS))) $(QUAD)/rtmr_quad.lef
$(CORE)/synth.stamp $(CORE)/floorplan.stamp: $(QUAD_VIEWS)

# Levels
.PHONY: synth-quad floorplan-quad place-quad views-quad synth-core floorplan-core place-core
synth-quad: $(QUAD)/1_synth.v
floorplan-quad: $(QUAD)/2_floorplan.odb
place-quad: $(QUAD)/3_place.odb
views-quad: $(QUAD_VIEWS)
synth-core: $(CORE)/1_synth.v
floorplan-core: $(CORE)/2_floorplan.odb
place-core: $(CORE)/3_place.odb

# Pictures of the placed levels
# Microns a pixel, so that each picture comes out 1,000 to 1,500 pixels wide
rtmr_quad_PICTURE_RESOLUTION := 0.15
rtmr_core_PICTURE_RESOLUTION := 0.3
.PHONY: pictures
pictures: runs/rtmr_quad_placed.png runs/rtmr_core_placed.png
runs/%_placed.png: $(BUILD_DIR)/%/3_place.odb flow/picture.tcl
	@echo "picture of $*"
	@QT_QPA_PLATFORM=offscreen RESOLUTION=$($*_PICTURE_RESOLUTION) LEVEL=$* TECH_LEF=$(TECH_LEF) CELL_LEFS='$(SC_LEFS) $($*_MACRO_LEFS)' \
	    DEF_FILE=$(BUILD_DIR)/$*/3_place.def IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture.log 2>&1

# Checks
# The floorplan check holds a placed level (or the stitched partition in CI)
# and the flow's settings to the floorplan and scan targets. A constraint
# that matches nothing fails it too.
CHECK_STAGE ?= 3_place
PENDING_FILE ?= signoff/pending
.PHONY: check-floorplan check-floorplan-quad check-floorplan-core
check-floorplan: check-floorplan-quad check-floorplan-core
check-floorplan-quad: LEVEL := rtmr_quad
check-floorplan-quad: $(QUAD)/$(CHECK_STAGE).odb
check-floorplan-core: LEVEL := rtmr_core
check-floorplan-core: $(CORE)/$(CHECK_STAGE).odb
check-floorplan-quad check-floorplan-core:
	@echo "floorplan check of $(LEVEL) at $(CHECK_STAGE)"
	@log=$(BUILD_DIR)/$(LEVEL)/check_floorplan_$(CHECK_STAGE).log; \
	env $(pnr_env) RESULTS_DIR=$(BUILD_DIR)/$(LEVEL) STAGE=$(CHECK_STAGE) PENDING_FILE=$(PENDING_FILE) $(pnr) scripts/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|CHECK)' $$log; \
	if grep -E 'WARNING (STA|ORD)-[0-9]+.* not found' $$log; then echo "FAIL constraints: a name matches nothing"; status=1; fi; \
	exit $$status

# Equivalence of the last netlist of the CI flow with the RTL
.PHONY: equiv-quad
equiv-quad: LEVEL := rtmr_quad
equiv-quad: $(QUAD)/3_3_stitch.odb
	@echo "equivalence of rtmr_quad at 3_3_stitch"
	@env $(synth_env) RESULTS_DIR=$(QUAD) LIB_FILES='$(PNR_LIBS) $(rtmr_quad_MACRO_LIBS)' EQUIV_CLOCKS=core_clk \
	    $(call run_equiv,3_3_stitch)

# Early sign-off: constraints and taps of both levels on their placed DEFs
.PHONY: early early-quad early-core
early: early-quad early-core
early-quad: $(QUAD)/3_place.odb
	signoff run signoff/rtmr_quad.toml --early $(QUAD)/3_place.def
early-core: place-core
	signoff run signoff/rtmr_core.toml --early $(CORE)/3_place.def

# CI: the function checks, the partition through global placement with its
# checks, and the early sign-off of both levels
.PHONY: ci ci-flow
ci: ci-function ci-flow early
ci-flow: $(QUAD)/3_3_stitch.odb
	$(MAKE) check-floorplan-quad CHECK_STAGE=3_3_stitch
	$(MAKE) equiv-quad

.PHONY: clean-quad clean-core
clean-quad:
	rm -rf $(QUAD)
clean-core:
	rm -rf $(CORE)

# Fragments of other parts of the project, which may use the names above
-include mk/*.mk
