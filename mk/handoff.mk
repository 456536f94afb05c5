# Hand-off views of both revisions for chip integration

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
HANDOFF_STA ?= sta
PIN_ORDER := doc/rtmr_quad_pin_order.txt

# Sources of each revision
# Rev A is the routed partition with its views and the routed top. Rev B is
# the partition after the ECO with its views, and the rev A top database
# around it, whose GDS is streamed again with the rev B partition. A copy of
# a level outside build/ can stand in while the level is rebuilt, for
# example HANDOFF_QUAD=/scratch/rtmr_quad.
QUAD_ECO ?= $(BUILD_DIR)/rtmr_quad_eco
CORE_ECO ?= $(BUILD_DIR)/rtmr_core_eco
ECO_CORE_BASE ?= $(CORE)
HANDOFF_QUAD ?= $(QUAD)
HANDOFF_CORE ?= $(CORE)
HANDOFF_QUAD_ECO ?= $(QUAD_ECO)
HANDOFF_CORE_ECO ?= $(ECO_CORE_BASE)
HANDOFF_CORE_ECO_GDS ?= $(CORE_ECO)

handoff_files = $(addprefix $(HANDOFF)/$(1)/,rtmr_quad.gds rtmr_core.gds rtmr_quad.lef \
    $(foreach corner,$(VIEW_CORNERS),rtmr_quad_$(corner).lib) rtmr_quad.v rtmr_core.v \
    $(foreach level,rtmr_quad rtmr_core,$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef)) \
    $(foreach level,rtmr_quad rtmr_core,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
    rtmr_quad_pin_order.txt)

# Timing libraries of each level at SS; $(1) is the partition's folder.
handoff_libs_rtmr_quad = $(view_libs_ss) $(LIB_DIR)/fakeregfile_64x64.lib
handoff_libs_rtmr_core = $(view_libs_ss) $(LIB_DIR)/fakeram7_256x32.lib $(1)/rtmr_quad_ss.lib

# Copies
# The partition's views must come from its routed layout, never from a
# first look at the placed one.
define handoff_copy
	@test "$(QUAD_VIEW_STAGE)" = 6_final || { echo "FAIL handoff: the partition views are from $(QUAD_VIEW_STAGE), not 6_final"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
endef

# Netlist and SPEF of one level; $(1) is the level.
# The kit has one set of extraction rules, so the slow, typical and fast
# SPEF are the same extraction.
define handoff_views
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(notdir $(@D))
	@echo "netlist and SPEF of $(1) from $<"
	@env LEVEL=$(1) DATABASE=$< NETLIST_FILE=$(@D)/$(1).v SPEF_FILE=$(@D)/$(1)_ss.spef \
	    $(pnr) scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(notdir $(@D))/$(1).views.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$(notdir $(@D))/$(1).views.log; echo "FAIL views_$(1): no netlist and SPEF from $<"; exit 1; }
	cp $(@D)/$(1)_ss.spef $(@D)/$(1)_tt.spef
	cp $(@D)/$(1)_ss.spef $(@D)/$(1)_ff.spef
endef

# SDC of one level and mode
# OpenROAD's sta writes it from a session that read the project's
# constraints on the hand-off netlist and SPEF, then reads it back alone in
# a fresh session. An error or warning while reading, a source line left in
# it or other figures read back fail the rule, which then leaves no SDC
# behind. $(1) is the level, $(2) the libraries; the stem is the mode.
handoff_sdc = env LIB_FILES='$(2)' NETLIST_FILE=$(@D)/$(1).v SPEF_FILE=$(@D)/$(1)_ss.spef STA='$(HANDOFF_STA)' \
    WORK=$(HANDOFF_WORK)/$(notdir $(@D)) bash scripts/handoff_sdc.sh write $(1) $* $@
handoff_sdc_files = $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/handoff_sdc.sh scripts/handoff_sdc.tcl

# One revision
# $(1) names it, $(2) is its partition's folder, $(3) the folder of its top
# database and $(4) that of its top GDS.
define handoff_revision
$(HANDOFF)/$(1)/rtmr_quad.gds: $(2)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/rtmr_core.gds: $(4)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/rtmr_quad.lef: $(2)/rtmr_quad.lef
	$$(handoff_copy)

$(HANDOFF)/$(1)/rtmr_quad_%.lib: $(2)/rtmr_quad_%.lib
	$$(handoff_copy)

$(addprefix $(HANDOFF)/$(1)/rtmr_quad,.v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) &: $(2)/6_final.odb scripts/handoff_views.tcl
	$$(call handoff_views,rtmr_quad)

$(addprefix $(HANDOFF)/$(1)/rtmr_core,.v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)) &: $(3)/6_final.odb scripts/handoff_views.tcl
	$$(call handoff_views,rtmr_core)

$(HANDOFF)/$(1)/rtmr_quad_%.sdc: $(HANDOFF)/$(1)/rtmr_quad.v $(HANDOFF)/$(1)/rtmr_quad_ss.spef \
    constraints/rtmr_quad_%.sdc constraints/rtmr_quad_common.sdc $(handoff_sdc_files)
	@echo "SDC of rtmr_quad in $$* mode, $(1)"
	@$$(call handoff_sdc,rtmr_quad,$(call handoff_libs_rtmr_quad))

$(HANDOFF)/$(1)/rtmr_core_%.sdc: $(HANDOFF)/$(1)/rtmr_core.v $(HANDOFF)/$(1)/rtmr_core_ss.spef $(2)/rtmr_quad_ss.lib \
    constraints/rtmr_core_%.sdc constraints/rtmr_core_common.sdc $(handoff_sdc_files)
	@echo "SDC of rtmr_core in $$* mode, $(1)"
	@$$(call handoff_sdc,rtmr_core,$(call handoff_libs_rtmr_core,$(2)))

# PHY pin order
# The order written from the routed partition must equal the committed one,
# which the integration notes name.
$(HANDOFF)/$(1)/rtmr_quad_pin_order.txt: $(2)/6_final.def scripts/pin_order.py scripts/def_reader.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py --def $$< > $$@.next
	@mv $$@.next $$@

.PHONY: handoff-pin-order-$(1)
handoff-pin-order-$(1): $(HANDOFF)/$(1)/rtmr_quad_pin_order.txt
	@if cmp -s $(PIN_ORDER) $$<; then \
	    echo "PASS pin_order_$(1): $$< equals $(PIN_ORDER)"; \
	else \
	    diff $(PIN_ORDER) $$< | head -n 8; echo "FAIL pin_order_$(1): $$< differs from $(PIN_ORDER)"; exit 1; \
	fi

# Checksums of the set
$(HANDOFF)/$(1)/sha256sums.txt: $(call handoff_files,$(1))
	cd $(HANDOFF)/$(1) && sha256sum $(notdir $(call handoff_files,$(1))) > sha256sums.txt

.PHONY: handoff-$(1)
handoff-$(1): handoff-pin-order-$(1) $(HANDOFF)/$(1)/sha256sums.txt
	@echo "hand-off $(1) in $(HANDOFF)/$(1)"
endef

$(eval $(call handoff_revision,revA,$(HANDOFF_QUAD),$(HANDOFF_CORE),$(HANDOFF_CORE)))
$(eval $(call handoff_revision,revB,$(HANDOFF_QUAD_ECO),$(HANDOFF_CORE_ECO),$(HANDOFF_CORE_ECO_GDS)))

.PHONY: handoff
handoff: handoff-revA handoff-revB

# The partition's sign-off compares the built pin order with the committed one.
signoff-rtmr_quad: $(HANDOFF)/revA/rtmr_quad_pin_order.txt
signoff-rtmr_quad_eco: $(HANDOFF)/revB/rtmr_quad_pin_order.txt

# Bumps
# The feed points in the top's sign-off configuration follow from the bump
# plan and the top's M9 straps. The check reads the routed top as it stands
# and never rebuilds it.
BUMP_STAGE ?= 6_final

.PHONY: check-bumps
check-bumps:
	@mkdir -p $(HANDOFF_WORK)
	@test -f $(HANDOFF_CORE)/$(BUMP_STAGE).def || { echo "FAIL bumps: missing $(HANDOFF_CORE)/$(BUMP_STAGE).def"; exit 1; }
	@python3 scripts/bumps.py --def $(HANDOFF_CORE)/$(BUMP_STAGE).def --output $(HANDOFF_WORK)/rtmr_core_bumps.toml \
	    --check signoff/rtmr_core_common.toml \
	    || { echo "FAIL bumps: signoff/rtmr_core_common.toml differs from $(HANDOFF_WORK)/rtmr_core_bumps.toml"; exit 1; }

# Bad inputs
# Each check above must fail on a broken copy of its input: a rev A SDC
# with a port that matches nothing, the same SDC without the input delays
# of one PHY pin, and a bump list with one feed point moved, after the
# unbroken list has passed.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

.PHONY: handoff-bad
handoff-bad: $(HANDOFF)/revA/rtmr_quad_func.sdc
	@mkdir -p $(HANDOFF_BAD)
	@cp $< $(HANDOFF_BAD)/unmatched.sdc
	@echo 'set_false_path -to [get_ports {phy_tx_spare[0]}]' >> $(HANDOFF_BAD)/unmatched.sdc
	@grep -v 'get_ports {phy_rx_data\[0\]}' $< > $(HANDOFF_BAD)/undelayed.sdc
	@status=0; \
	for case in unmatched undelayed; do \
	    env LIB_FILES='$(call handoff_libs_rtmr_quad)' NETLIST_FILE=$(HANDOFF)/revA/rtmr_quad.v SPEF_FILE=$(HANDOFF)/revA/rtmr_quad_ss.spef \
	        STA='$(HANDOFF_STA)' WORK=$(HANDOFF_BAD)/$$case bash scripts/handoff_sdc.sh check rtmr_quad func $(HANDOFF_BAD)/$$case.sdc \
	        $(HANDOFF_WORK)/revA/rtmr_quad_func.write.log > $(HANDOFF_BAD)/$$case.log 2>&1; \
	    if [ $$? -eq 0 ]; then echo "FAIL bad_sdc_$$case: the read-back passed"; status=1; \
	    else echo "PASS bad_sdc_$$case: $$(grep -m1 '^FAIL' $(HANDOFF_BAD)/$$case.log)"; fi; \
	done; \
	python3 scripts/bumps.py --def $(HANDOFF_CORE)/$(BUMP_STAGE).def --output $(HANDOFF_BAD)/bumps.toml > /dev/null || status=1; \
	sed '1i [power]' $(HANDOFF_BAD)/bumps.toml > $(HANDOFF_BAD)/bumps_good.toml; \
	sed '0,/, 19.0\]/s//, 20.0]/' $(HANDOFF_BAD)/bumps_good.toml > $(HANDOFF_BAD)/bumps_moved.toml; \
	if ! python3 scripts/bumps.py --def $(HANDOFF_CORE)/$(BUMP_STAGE).def --check $(HANDOFF_BAD)/bumps_good.toml > /dev/null; then \
	    echo "FAIL bad_bumps: the generated list itself does not pass"; status=1; \
	elif python3 scripts/bumps.py --def $(HANDOFF_CORE)/$(BUMP_STAGE).def --check $(HANDOFF_BAD)/bumps_moved.toml > $(HANDOFF_BAD)/bumps.log; then \
	    echo "FAIL bad_bumps: a moved feed point passed"; status=1; \
	else echo "PASS bad_bumps: $$(grep -m1 '^FAIL' $(HANDOFF_BAD)/bumps.log)"; fi; \
	exit $$status
