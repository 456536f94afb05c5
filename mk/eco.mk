# Rev B: the ECO on the routed rev A partition, and the top around it

# The partition and the top of rev A that the ECO starts from. Make rebuilds
# a start only in the level's own folder, and takes a copy elsewhere as it is.
ECO_BASE ?= $(QUAD)
ECO_CORE_BASE ?= $(CORE)
eco_base_target = $(if $(filter $(QUAD) $(CORE),$(1)),$(1)/$(2))

ECO := $(BUILD_DIR)/eco
ECO_SRC := $(ECO)/src
QUAD_ECO := $(BUILD_DIR)/rtmr_quad_eco
CORE_ECO := $(BUILD_DIR)/rtmr_core_eco

# Patched sources
# Every patch in eco/ applies in name order to a copy of the folders that
# the patches reach, rtl/ always among them.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FOLDERS := $(sort rtl $(shell sed -n 's|^+++ [^/ ]*/\([^/]*\)/.*|\1|p' $(ECO_PATCHES) /dev/null))
ECO_FOLDER_FILES := $(shell find $(ECO_FOLDERS) -type f 2>/dev/null | sort)

$(ECO)/src.stamp: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_FOLDER_FILES),$(ECO_FOLDERS))
$(ECO)/src.applied: $(ECO)/src.stamp
	@echo "rev B sources: $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC) $@ $@.next
	@mkdir -p $(ECO_SRC)
	@: > $@.next
	@cp -r $(ECO_FOLDERS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch -s < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	    echo $$patch >> $@.next; \
	done
	@mv -f $@.next $@

# Rev B partition
# Synthesis runs the rev A script and settings on the patched RTL.
$(QUAD_ECO)/%: LEVEL := rtmr_quad
$(CORE_ECO)/%: LEVEL := rtmr_core
rtmr_quad_eco_RTL := $(addprefix $(ECO_SRC)/,$(rtmr_quad_RTL))

$(QUAD_ECO)/synth.stamp: $(ECO)/src.applied FORCE
	$(call content_stamp,$(rtmr_quad_eco_RTL) $(rtmr_quad_SDC_FILES) $(rtmr_quad_MACRO_LIBS) tools/synth.tcl tools/tools.mk,$(synth_env) $(SYNTH_VERSION))
$(QUAD_ECO)/1_synth.v: $(QUAD_ECO)/synth.stamp
	@echo "synthesis of rtmr_quad rev B"
	@rm -rf $(@D)/1_synth.stages
	@env $(synth_env) RTL_FILES='$(rtmr_quad_eco_RTL)' $(run_synth)
	@python3 scripts/count_cells.py --netlist $@ --top rtmr_quad > $(@D)/1_synth.count.txt
	@cat $(@D)/1_synth.count.txt

# ECO on the routed database
# The netlist patch is worked out from the two netlists, then applied,
# placed, routed and filled on the rev A database.
ECO_START := $(ECO_BASE)/6_final
$(QUAD_ECO)/eco.stamp: $(QUAD_ECO)/1_synth.v $(call eco_base_target,$(ECO_BASE),6_final.odb) FORCE
	$(call content_stamp,$< $(ECO_START).odb $(ECO_START).v flow/load.tcl flow/netlist.tcl flow/eco.tcl flow/stream.tcl flow/stream.py scripts/eco_patch.py scripts/scan_shift.py $(rtmr_quad_SDC_FILES) $(rtmr_quad_GDS_FILES),$(finish_env) $(PNR_VERSION))
$(QUAD_ECO)/eco_patch.txt: $(QUAD_ECO)/eco.stamp
	@echo "netlist patch of rtmr_quad rev B"
	@python3 scripts/eco_patch.py --old $(ECO_START).v --new $(QUAD_ECO)/1_synth.v --top rtmr_quad \
	    $(addprefix --lef ,$(SC_LEFS) $(rtmr_quad_MACRO_LEFS)) $(addprefix --liberty ,$(PNR_LIBS)) \
	    --out $@ --report $(QUAD_ECO)/eco_patch.report.txt
	@cat $(QUAD_ECO)/eco_patch.report.txt
$(QUAD_ECO)/6_final.odb: $(QUAD_ECO)/eco_patch.txt
	@echo "ECO of rtmr_quad rev B"
	@env $(finish_env) ECO_START=$(ECO_START).odb ECO_PATCH=$< $(call run_pnr,flow/eco.tcl,6_final)
	@python3 scripts/count_cells.py --def $(@D)/6_final.def --top rtmr_quad --max-slvt 32 > $(@D)/6_final.count.txt
	@cat $(@D)/eco.txt
$(QUAD_ECO)/6_final.def $(QUAD_ECO)/6_final.v $(QUAD_ECO)/6_final.gds $(QUAD_ECO)/eco.txt: $(QUAD_ECO)/6_final.odb
	@test -f $@

# Views of the rev B partition, as rev A's
$(eval $(call partition_views,$(QUAD_ECO),6_final))
QUAD_ECO_VIEWS := $(addprefix $(QUAD_ECO)/rtmr_quad_,$(addsuffix .lib,$(VIEW_CORNERS))) $(QUAD_ECO)/rtmr_quad.lef $(QUAD_ECO)/rtmr_quad.spef

# Rev B top
# The top's layout stays rev A's. A session reads its routed DEF with the
# rev B partition's abstract and writes the database, DEF and netlist again,
# which the frozen check then compares with rev A's. The GDS is streamed
# again with the rev B partition's GDS.
CORE_ECO_LEFS = $(SC_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(QUAD_ECO)/rtmr_quad.lef
$(CORE_ECO)/eco.stamp: $(QUAD_ECO)/6_final.gds $(QUAD_ECO)/rtmr_quad.lef $(call eco_base_target,$(ECO_CORE_BASE),6_final.odb) FORCE
	$(call content_stamp,$(ECO_CORE_BASE)/1_synth.v $(ECO_CORE_BASE)/6_final.def $(QUAD_ECO)/6_final.gds $(QUAD_ECO)/rtmr_quad.lef $(KIT_GDS_FILES) flow/eco_top.tcl flow/stream.tcl flow/stream.py,$(stage_env) $(PNR_VERSION))
$(CORE_ECO)/6_final.gds: $(CORE_ECO)/eco.stamp
	@echo "rev B top: rev A layout with the rev B partition"
	@cp -f $(ECO_CORE_BASE)/1_synth.v $(@D)/1_synth.v
	@env RESULTS_DIR=$(@D) NUM_CORES=$(NUM_CORES) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CORE_ECO_LEFS)' \
	    ECO_TOP_START=$(ECO_CORE_BASE)/6_final.def $(call run_pnr,flow/eco_top.tcl,6_final)
	@env LEVEL=rtmr_core TOP=rtmr_core RESULTS_DIR=$(@D) FLOW_HOME=$(FLOW_HOME) TECH_LEF='$(TECH_LEF)' \
	    CELL_LEFS='$(CORE_ECO_LEFS)' GDS_FILES='$(KIT_GDS_FILES) $(QUAD_ECO)/6_final.gds' $(call run_pnr,flow/stream.tcl,6_final_gds)
$(addprefix $(CORE_ECO)/,1_synth.v 6_final.odb 6_final.def 6_final.v): $(CORE_ECO)/6_final.gds
	@test -f $@

.PHONY: eco eco-src eco-synth eco-quad eco-core
eco-src: $(ECO)/src.applied
eco-synth: $(QUAD_ECO)/1_synth.v
eco-quad: $(QUAD_ECO)/6_final.odb $(QUAD_ECO_VIEWS)
eco-core: eco-quad $(CORE_ECO)/6_final.gds
eco: eco-quad eco-core

# Transmit loop of both revisions
# Worst setup paths into tx_elastic at SS, from each routed partition's
# netlist and the parasitics of its views, for the closure note on the loop.
LOOP := $(BUILD_DIR)/loop
loop_libs = $(view_libs_ss) $(rtmr_quad_MACRO_LIBS)
$(LOOP)/revA.rpt: $(QUAD)/6_final.v $(QUAD)/rtmr_quad.spef scripts/loop_paths.tcl
$(LOOP)/revB.rpt: $(QUAD_ECO)/6_final.v $(QUAD_ECO)/rtmr_quad.spef scripts/loop_paths.tcl
$(LOOP)/revA.rpt $(LOOP)/revB.rpt:
	@mkdir -p $(@D)
	@env NETLIST=$(word 1,$^) SPEF=$(word 2,$^) SDC_FILE=$(rtmr_quad_SDC) LIB_FILES='$(loop_libs)' REPORT_FILE=$@ \
	    sta -no_splash -exit scripts/loop_paths.tcl > $(@:.rpt=.log) 2>&1 || { tail -n 5 $(@:.rpt=.log); exit 1; }
	@grep -q '^loop_slack_ps' $(@:.rpt=.log) || { echo "FAIL loop_paths: no slack in $(@:.rpt=.log)"; exit 1; }
	@echo "$(notdir $(basename $@)): $$(grep '^loop_slack_ps' $(@:.rpt=.log))"

.PHONY: loop-paths
loop-paths: $(LOOP)/revA.rpt $(LOOP)/revB.rpt
