# The project's own checks: scan shift, four-state simulation, flat timing,
# the targets that sign-off does not measure, and the ECO's size and clock
# leaves. Each prints one PASS or FAIL line an item and fails when an item
# fails or cannot be judged.

OWN_STAGE ?= 6_final
OWN_BAD := $(BUILD_DIR)/own/bad
OWN_TIMEOUT ?= 3600
OWN_STA ?= $(own_sta)
VERILATOR ?= verilator
YOSYS ?= yosys

# Revision
# Rev A is judged in the flow's level folders. make own-checks-eco runs the
# same rules on rev B by pointing these at the ECO's folders, with results
# under a prefix of their own.
OWN_QUAD_DIR ?= $(QUAD)
OWN_CORE_DIR ?= $(CORE)
OWN_RTL_ROOT ?= .
OWN_PREFIX ?=
OWN := $(BUILD_DIR)/own/$(OWN_PREFIX)$(OWN_STAGE)
own_level_dir = $(if $(filter rtmr_quad,$(1)),$(OWN_QUAD_DIR),$(OWN_CORE_DIR))

# Input files, each checked before its stamp is written, so that a missing
# one fails by name.
define own_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "FAIL $(notdir $(basename $@)): missing $$file"; exit 1; }; done
	$(call content_stamp,$(1),$(2))
endef

# Netlist and parasitics of each level, written from its layout by the router
$(OWN)/%.views.stamp: FORCE
	$(call own_stamp,$(call own_level_dir,$*)/$(OWN_STAGE).odb scripts/own_views.tcl,$(OWN_STAGE) $(PNR_VERSION))
$(OWN)/%.v $(OWN)/%.spef: $(OWN)/%.views.stamp
	@echo "netlist and parasitics of $* at $(OWN_STAGE) from $(call own_level_dir,$*)"
	@env LEVEL=$* STAGE=$(OWN_STAGE) RESULTS_DIR=$(call own_level_dir,$*) NETLIST_FILE=$(OWN)/$*.v SPEF_FILE=$(OWN)/$*.spef \
	    LIB_FILES='$(view_libs_ss) $($*_MACRO_LIBS)' $(own_pnr) scripts/own_views.tcl > $(OWN)/$*.views.log 2>&1 \
	    || { tail -n 20 $(OWN)/$*.views.log; echo "FAIL $*: no netlist and parasitics from $(call own_level_dir,$*)/$(OWN_STAGE).odb"; exit 1; }

# Scan shift
# The kit's combinational models with flops from the kit's Liberty and the
# project's models of the SRAMs and the clock gate.
OWN_SEQ_LIBS := $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(view_libs_ss))
scan_shift = python3 scripts/scan_shift.py --platform $(PLATFORM_DIR) $(addprefix --seq-lib ,$(OWN_SEQ_LIBS)) \
    --model sim/ICGx1_ASAP7_75t_L.v --model sim/sram_watch_pkg.sv --model sim/fakeregfile_64x64.v \
    --verilator $(VERILATOR) --yosys $(YOSYS) --jobs $(NUM_CORES) --timeout $(OWN_TIMEOUT)

.PHONY: own-scan own-scan-quad own-scan-core
own-scan: own-scan-quad own-scan-core
own-scan-quad: $(OWN)/rtmr_quad.v
	@echo "scan shift of rtmr_quad at $(OWN_STAGE)"
	@$(scan_shift) --level rtmr_quad --netlist $(OWN)/rtmr_quad.v --chains 4 --work $(OWN)/scan_rtmr_quad
own-scan-core: $(OWN)/rtmr_core.v $(OWN)/rtmr_quad.v
	@echo "scan shift of rtmr_core with its partitions at $(OWN_STAGE)"
	@$(scan_shift) --level rtmr_core --netlist $(OWN)/rtmr_core.v --netlist $(OWN)/rtmr_quad.v --chains 21 \
	    --model sim/fakeram7_256x32.v --work $(OWN)/scan_rtmr_core

# Four-state simulation of the RTL top
# The RTL list is the top's, taken from the revision's source folder.
OWN_FOUR_STATE := $(BUILD_DIR)/own/$(OWN_PREFIX)four_state
four_state = python3 scripts/four_state.py --simulator '$(run_four_state)' --design $(OWN_FOUR_STATE).json \
    --model sim/fakeram7_256x32.v --model sim/sram_watch_pkg.sv --model sim/fakeregfile_64x64.v --model sim/ICGx1_ASAP7_75t_L.v \
    --timeout $(OWN_TIMEOUT)

$(OWN_FOUR_STATE).json: designs/rtmr_core.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, os, sys; design = json.load(open(sys.argv[2])); \
	    design["files"] = [os.path.normpath(os.path.join(sys.argv[1], name)) for name in design["files"]]; \
	    json.dump(design, sys.stdout, indent=2)' $(OWN_RTL_ROOT) $< > $@

.PHONY: own-four-state
own-four-state: $(OWN_FOUR_STATE).json
	@echo "four-state simulation of rtmr_core after reset, RTL from $(OWN_RTL_ROOT)"
	@$(four_state) --work $(OWN_FOUR_STATE)

# Flat timing
# One session a corner and mode. A session keeps its log and exit status,
# and the targets below judge the logs, so timing and skew share the
# sessions. The log of a session that crashed or ran out of time is dated
# back, so that the next call runs it again.
OWN_SKEW_LIMIT ?= 30
OWN_SESSIONS := ss_func ss_shift ff_func ff_shift
own_timing_files = $(OWN)/rtmr_core.v $(OWN)/rtmr_quad.v $(OWN)/rtmr_core.spef $(OWN)/rtmr_quad.spef \
    scripts/flat_timing.tcl constraints/rtmr_core_func.sdc constraints/rtmr_core_shift.sdc \
    constraints/rtmr_core_common.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl
own_parasitics = $(if $(filter 5_route 6_final,$(OWN_STAGE)),extracted from the routed layouts,estimated from the placement)
flat_timing = env STAGE=$(OWN_STAGE) CORE_NETLIST=$(OWN)/rtmr_core.v QUAD_NETLIST=$(OWN)/rtmr_quad.v \
    CORE_SPEF=$(OWN)/rtmr_core.spef QUAD_SPEF=$(OWN)/rtmr_quad.spef PARASITICS='$(own_parasitics)' \
    SKEW_LIMIT=$(OWN_SKEW_LIMIT) timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/flat_timing.tcl
own_timing_libs = $(view_libs_$(1)) $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram7_256x32.lib

$(OWN)/timing.stamp: $(OWN)/rtmr_core.v $(OWN)/rtmr_quad.v FORCE
	$(call own_stamp,$(own_timing_files),$(OWN_SKEW_LIMIT) $(own_parasitics))
$(OWN)/timing_%.log: $(OWN)/timing.stamp
	@echo "flat timing at $(subst _, in ,$*) mode"
	@corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	env CORNER=$$corner MODE=$$mode SDC_FILE=constraints/rtmr_core_$$mode.sdc \
	    LIB_FILES="$(call own_timing_libs,$(word 1,$(subst _, ,$*)))" REPORT_FILE=$(OWN)/timing_$*.rpt \
	    $(flat_timing) > $@.running 2>&1; \
	status=$$?; echo "EXIT $$status" >> $@.running; mv $@.running $@; \
	if [ $$status -gt 1 ]; then touch -d @0 $@; fi

# Lines of one kind from the sessions' logs. A log must close with the
# session's verdict and an exit status of 0 or 1, else it did not finish.
# $(1) lists the logs, $(2) the items taken.
define session_lines
	@status=0; \
	for log in $(1); do \
	    grep -E '^(PASS|FAIL|INFO) ($(2))_' $$log; \
	    if ! grep -q '^TIMING ' $$log || ! grep -qE '^EXIT [01]$$' $$log; then \
	        echo "FAIL $$(basename $$log .log): the session did not finish: $$(grep -m1 -E 'Error|FAIL|EXIT' $$log)"; status=1; \
	    fi; \
	    if grep -qE '^FAIL ($(2))_' $$log; then status=1; fi; \
	    if ! grep -qE '^(PASS|FAIL) ($(2))_' $$log; then echo "FAIL $$(basename $$log .log): none of its items judged"; status=1; fi; \
	done; \
	exit $$status
endef

.PHONY: own-timing own-skew
own-timing: $(foreach session,$(OWN_SESSIONS),$(OWN)/timing_$(session).log)
	$(call session_lines,$^,annotated|constrained|setup|hold|flat_timing)
own-skew: $(OWN)/timing_ss_func.log $(OWN)/timing_ff_func.log
	$(call session_lines,$^,clock_tree|clocked_registers|insertion|sram_clock|port_skew)

# Cells, SLVT and SRAMs over all levels
.PHONY: own-cells
own-cells:
	@echo "placed cells of all levels at $(OWN_STAGE)"
	@python3 scripts/own_cells.py --quad-def $(OWN_QUAD_DIR)/$(OWN_STAGE).def --core-def $(OWN_CORE_DIR)/$(OWN_STAGE).def

# Partition utilization
# The routed partition is held to the plan's 52% within half a point.
own_utilization = python3 scripts/utilization.py --target 52 --tolerance 0.5 $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS) $(rtmr_quad_MACRO_LEFS))

.PHONY: own-utilization
own-utilization:
	@echo "utilization of rtmr_quad at $(OWN_STAGE)"
	@$(own_utilization) --def $(OWN_QUAD_DIR)/$(OWN_STAGE).def

# Channels between the partitions
# The top's floorplan check already measures them, so it runs here on the
# judged stage. The database is taken as it stands and never rebuilt.
.PHONY: own-channels
own-channels:
	@$(MAKE) --no-print-directory check-floorplan-core CHECK_STAGE=$(OWN_STAGE) -o $(CORE)/$(OWN_STAGE).odb

# Spacing at short edges
# The kit's tip-to-side and tip-to-tip spacings, measured on every shape of
# each level's GDS (scripts/short_edge_gaps.py says why).
OWN_TOP_GDS ?= $(OWN_CORE_DIR)/6_final.gds
PYTHON_EXE ?= python3
short_edge_gaps = $(PYTHON_EXE) scripts/short_edge_gaps.py
quad_layers := M1,M2,M3

.PHONY: own-short-edges
own-short-edges:
	@echo "spacing at short edges of $(OWN_QUAD_DIR)/6_final.gds and $(OWN_TOP_GDS)"
	@status=0; \
	$(short_edge_gaps) --gds $(OWN_QUAD_DIR)/6_final.gds --top rtmr_quad --layers $(quad_layers) --item short_edges_rtmr_quad || status=1; \
	$(short_edge_gaps) --gds $(OWN_TOP_GDS) --top rtmr_core --item short_edges_rtmr_core || status=1; \
	exit $$status

# Rev B
# The folders are those of the ECO's make fragment, whose top stays rev A's
# database. The ECO's size and the clock nets of its new flops are judged
# from the two partition DEFs.
OWN_ECO_QUAD_DIR ?= $(or $(QUAD_ECO),$(BUILD_DIR)/rtmr_quad_eco)
OWN_ECO_CORE_DIR ?= $(or $(ECO_CORE_BASE),$(CORE))
OWN_ECO_RTL_ROOT ?= $(or $(ECO_SRC),$(BUILD_DIR)/eco/src)
OWN_ECO_BEFORE ?= $(or $(ECO_BASE),$(QUAD))/$(OWN_STAGE).def
OWN_ECO_AFTER ?= $(OWN_ECO_QUAD_DIR)/$(OWN_STAGE).def
OWN_ECO_LIMIT ?= 1
eco_size = python3 scripts/eco_size.py --limit-pct $(OWN_ECO_LIMIT)
eco_clock = python3 scripts/eco_clock.py $(addprefix --lef ,$(SC_LEFS) $(rtmr_quad_MACRO_LEFS))

# The rev B top is rev A's layout read again with the rev B partition, so
# its DEF and netlist must equal rev A's but for comments.
OWN_ECO_TOP_BEFORE ?= $(or $(ECO_CORE_BASE),$(CORE))
OWN_ECO_TOP_AFTER ?= $(or $(CORE_ECO),$(BUILD_DIR)/rtmr_core_eco)
eco_top_frozen = python3 scripts/same_layout.py --item eco_top_frozen

.PHONY: own-eco-size own-eco-clock own-eco-top-frozen
own-eco-top-frozen:
	@echo "rev B top against rev A's, $(OWN_ECO_TOP_AFTER) against $(OWN_ECO_TOP_BEFORE)"
	@$(eco_top_frozen) --pair $(OWN_ECO_TOP_BEFORE)/6_final.def $(OWN_ECO_TOP_AFTER)/6_final.def \
	    --pair $(OWN_ECO_TOP_BEFORE)/6_final.v $(OWN_ECO_TOP_AFTER)/6_final.v
own-eco-size:
	@echo "cells added and moved by the ECO, $(OWN_ECO_AFTER) against $(OWN_ECO_BEFORE)"
	@$(eco_size) --before $(OWN_ECO_BEFORE) --after $(OWN_ECO_AFTER)
own-eco-clock:
	@echo "clock nets of the clocked cells added by the ECO, $(OWN_ECO_AFTER) against $(OWN_ECO_BEFORE)"
	@$(eco_clock) --before $(OWN_ECO_BEFORE) --after $(OWN_ECO_AFTER)

# Check sets
# Every check runs even when one before it fails. $(1) lists the checks,
# $(2) gives the variables of the revision and $(3) names the set.
define run_checks
	@failed=""; \
	for check in $(1); do $(MAKE) --no-print-directory $$check $(2) || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "$(3) FAIL:$$failed"; exit 1; fi; \
	echo "$(3) PASS"
endef

OWN_CHECKS := own-scan-quad own-scan-core own-four-state own-timing own-skew own-cells own-utilization own-channels \
    own-short-edges
OWN_CHECKS_ECO := own-scan-quad own-scan-core own-four-state own-timing own-skew own-cells own-utilization own-eco-size \
    own-eco-clock own-eco-top-frozen own-short-edges
own_eco = OWN_PREFIX=eco_ OWN_QUAD_DIR=$(OWN_ECO_QUAD_DIR) OWN_CORE_DIR=$(OWN_ECO_CORE_DIR) OWN_RTL_ROOT=$(OWN_ECO_RTL_ROOT) \
    OWN_TOP_GDS=$(OWN_ECO_TOP_AFTER)/6_final.gds

.PHONY: own-checks own-checks-eco
own-checks:
	$(call run_checks,$(OWN_CHECKS),,OWN CHECKS)
own-checks-eco:
	$(call run_checks,$(OWN_CHECKS_ECO),$(own_eco),OWN CHECKS REV B)

# Faults
# Some faults of the sign-off configurations edit a built database in place
# with a script of tests/cases/, through this target.
.PHONY: own-fault-edit
own-fault-edit:
	@test -f "$(FAULT_DATABASE)" -a -f "$(FAULT_SCRIPT)" || { echo "FAIL fault: missing database '$(FAULT_DATABASE)' or script '$(FAULT_SCRIPT)'"; exit 1; }
	@env DATABASE=$(FAULT_DATABASE) $(own_pnr) $(FAULT_SCRIPT)

# Bad inputs
# Each check is fed a broken copy of its input and must fail on the item
# that the break concerns. $(1) names the case, $(2) is the command, $(3)
# lists the items that must fail and $(4) says what is broken.
define expect_failure
	@mkdir -p $(OWN_BAD)
	@$(2) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL bad_$(1): the check passed on $(4)"; exit 1; fi; \
	for item in $(3); do \
	    line=$$(grep -m1 -E "^FAIL $$item" $(OWN_BAD)/$(1).log); \
	    if [ -z "$$line" ]; then \
	        echo "FAIL bad_$(1): no failure of $$item on $(4); it failed on: $$(grep -m1 '^FAIL' $(OWN_BAD)/$(1).log)"; exit 1; \
	    fi; \
	    echo "PASS bad_$(1): $(4) gives $$line"; \
	done
endef

# A flop whose scan enable is tied low, the first of the level
$(OWN_BAD)/%_scan_enable.v: $(OWN)/%.v
	@mkdir -p $(@D)
	awk -v tie="1'b0" '!done && /^ SDFH/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(" tie ")"); done = 1 } { print }' $< > $@

# Broken copies of the partition DEF, rev A's unless OWN_BAD_DEF names
# another. $(1) names the case and $(2) is the edit, which reads the DEF and
# prints the broken copy.
OWN_BAD_DEF ?= $(QUAD)/$(OWN_STAGE).def
define bad_quad_def
	@mkdir -p $(@D)
	@test -f $(OWN_BAD_DEF) || { echo "FAIL bad_$(1): missing $(OWN_BAD_DEF)"; exit 1; }
	$(2) $(OWN_BAD_DEF) > $@
endef

# Partition cells all turned SLVT
$(OWN_BAD)/rtmr_quad_slvt.def: FORCE
	$(call bad_quad_def,cells,sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /')

# Partition rows 2% longer than the floorplan's, about one point less
# utilization, twice the half point that the check allows
$(OWN_BAD)/rtmr_quad_rows.def: FORCE
	$(call bad_quad_def,utilization,awk '/^ROW / { $$8 = int($$8 * 1.02) } { print }')

# Every 50th cell of the partition one site further east, 2% of them
own_move_cells = awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
    inside && / PLACED / && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && ++count % 50 == 0 { \
    for (i = 1; i < NF; i++) if ($$i == "PLACED") $$(i + 2) += 54 } { print }'
$(OWN_BAD)/rtmr_quad_moved.def: FORCE
	$(call bad_quad_def,eco_size,$(own_move_cells))

# The partition's first scan flop and its clock net renamed, so that the
# flop looks added on a clock net of its own
own_new_clock_net = awk 'BEGIN { while ((getline line < ARGV[1]) > 0) { split(line, word); \
    if (flop == "" && word[3] ~ /^SDFH/) flop = word[2]; if (word[1] == "-") net = word[2]; \
    if (flop != "" && index(line, "( " flop " CLK )")) { clock = net; break } } } \
    { for (i = 1; i <= NF; i++) if ($$i == flop || $$i == clock) $$i = $$i "_eco" } { print }'
$(OWN_BAD)/rtmr_quad_clock_net.def: FORCE
	$(call bad_quad_def,eco_clock,$(own_new_clock_net))

# A clock period of 300 ps, and the clock cells of u_quad_0 taking three
# times their delay
$(OWN_BAD)/rtmr_core_func_late.sdc: constraints/rtmr_core_func.sdc FORCE
	@mkdir -p $(@D)
	sed 's/-period 909 /-period 300 /' $< > $@
	printf '%s\n' \
	    'set_timing_derate -clock -cell_delay -early 3.0 [get_cells u_quad_0/*]' \
	    'set_timing_derate -clock -cell_delay -late 3.0 [get_cells u_quad_0/*]' >> $@

OWN_BAD_CHECKS := own-bad-scan own-bad-four-state own-bad-timing own-bad-cells own-bad-utilization own-bad-listed-miss \
    own-bad-eco-size own-bad-eco-clock own-bad-eco-top-frozen own-bad-short-edges

.PHONY: own-checks-bad $(OWN_BAD_CHECKS)
own-checks-bad:
	$(call run_checks,$(OWN_BAD_CHECKS),,OWN BAD INPUTS)

own-bad-scan: $(OWN_BAD)/rtmr_quad_scan_enable.v
	$(call expect_failure,scan,$(scan_shift) --level rtmr_quad --netlist $< --chains 4 --work $(OWN_BAD)/scan,chain_,a partition netlist with one scan enable tied low)

own-bad-four-state: $(OWN_FOUR_STATE).json
	$(call expect_failure,four_state,$(four_state) --work $(OWN_BAD)/four_state no_core_reset,reset_,a run in which core_rst_n is never asserted)

own-bad-timing: $(OWN_BAD)/rtmr_core_func_late.sdc $(OWN)/timing.stamp
	$(call expect_failure,timing,env CORNER=ss MODE=func SDC_FILE=$< LIB_FILES="$(call own_timing_libs,ss)" \
	    REPORT_FILE=$(OWN_BAD)/timing.rpt $(flat_timing),setup_ss_func port_skew_,a 300 ps clock and u_quad_0's clock cells three times slower)

own-bad-cells: $(OWN_BAD)/rtmr_quad_slvt.def
	$(call expect_failure,cells,python3 scripts/own_cells.py --quad-def $< --core-def $(CORE)/$(OWN_STAGE).def,slvt_rtmr_quad,a partition DEF whose LVT cells are all SLVT)

own-bad-utilization: $(OWN_BAD)/rtmr_quad_rows.def
	$(call expect_failure,utilization,$(own_utilization) --def $<,utilization:.[0-9],a partition DEF with rows 2% longer)

# The partition's planned cell area 3% higher, which puts the planned figure
# above the band, with a pending row that quotes another figure. The layout
# is the partition's own, read in place.
OWN_BAD_PLAN := $(OWN_BAD)/listed_miss
$(OWN_BAD_PLAN)/2_floorplan.area.txt: $(QUAD)/2_floorplan.area.txt FORCE
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(QUAD)/$(OWN_STAGE).odb) $(@D)/$(OWN_STAGE).odb
	awk '$$1 == "planned_cell_area_um2" { $$2 = $$2 * 1.03 } { print }' $< > $@

own-bad-listed-miss: LEVEL := rtmr_quad
own-bad-listed-miss: $(OWN_BAD_PLAN)/2_floorplan.area.txt
	$(call expect_failure,listed_miss,env $(pnr_env) RESULTS_DIR=$(OWN_BAD_PLAN) STAGE=$(OWN_STAGE) \
	    PENDING_FILE=tests/cases/pending_utilization_figure $(pnr) scripts/check_floorplan.tcl,utilization,a planned utilization 3% higher and a pending row that quotes another figure)

own-bad-eco-size: $(OWN_BAD)/rtmr_quad_moved.def
	$(call expect_failure,eco_size,$(eco_size) --before $(QUAD)/$(OWN_STAGE).def --after $<,eco_size,a partition DEF with every 50th cell moved one site)

own-bad-eco-clock: $(OWN_BAD)/rtmr_quad_clock_net.def
	$(call expect_failure,eco_clock,$(eco_clock) --before $(QUAD)/$(OWN_STAGE).def --after $<,clock_leaf_,a partition DEF whose first scan flop is new and on a new clock net)
$(OWN_BAD)/rtmr_core_moved.def: $(CORE)/$(OWN_STAGE).def
	@mkdir -p $(@D)
	sed '0,/\(- u_quad_1 rtmr_quad + FIXED ( [0-9]*\)/s//\14/' $< > $@
own-bad-eco-top-frozen: $(OWN_BAD)/rtmr_core_moved.def
	$(call expect_failure,eco_top_frozen,$(eco_top_frozen) --pair $(CORE)/$(OWN_STAGE).def $<,eco_top_frozen,a top DEF with u_quad_1 moved)

# An M3 pad 21 nm beside a wire in a copy of the partition's GDS
$(OWN_BAD)/rtmr_quad_short_edge.gds: $(QUAD)/6_final.gds
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/short_edge_gap.py $< rtmr_quad $@
own-bad-short-edges: $(OWN_BAD)/rtmr_quad_short_edge.gds
	$(call expect_failure,short_edges,$(short_edge_gaps) --gds $< --top rtmr_quad --layers $(quad_layers) --item short_edges_rtmr_quad,short_edges_rtmr_quad_M3,a partition GDS with an M3 pad 21 nm beside a wire)
