# Clock tree, routing and GDS of both levels

# The stages time the fast corner beside the slow one, and the last one
# streams the GDS with the kit's cell layouts and, at the top, the
# partition's own GDS.
fast_macro_libs = $(subst _ss.lib,_ff.lib,$($(1)_MACRO_LIBS))
route_env = $(pnr_env) FAST_LIB_FILES='$(view_libs_ff) $(call fast_macro_libs,$(LEVEL))'
KIT_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
rtmr_quad_GDS_FILES := $(KIT_GDS_FILES)
rtmr_core_GDS_FILES := $(KIT_GDS_FILES) $(QUAD)/6_final.gds
finish_env = $(route_env) FLOW_HOME=$(FLOW_HOME) GDS_FILES='$($(LEVEL)_GDS_FILES)'

# Clock tree and repair
# Both stages read the macros' views at both corners, the partition's at the
# top among them, so a new view of either corner runs them again.
$(BUILD_DIR)/%/cts.stamp: $(BUILD_DIR)/%/3_place.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/netlist.tcl flow/cts.tcl $($*_SDC_FILES) $($*_MACRO_LIBS) $(call fast_macro_libs,$*),$(route_env) $(PNR_VERSION))
$(BUILD_DIR)/%/4_cts.odb: $(BUILD_DIR)/%/cts.stamp
	@echo "clock tree of $*"
	@env $(route_env) $(call run_pnr,flow/cts.tcl,4_cts)

# Global and detailed routing
$(BUILD_DIR)/%/route.stamp: $(BUILD_DIR)/%/4_cts.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/netlist.tcl flow/route.tcl $($*_SDC_FILES) $($*_MACRO_LIBS) $(call fast_macro_libs,$*),$(route_env) $(PNR_VERSION))
$(BUILD_DIR)/%/5_route.odb: $(BUILD_DIR)/%/route.stamp
	@echo "routing of $*"
	@env $(route_env) $(call run_pnr,flow/route.tcl,5_route)

# Fill, netlist and GDS
$(BUILD_DIR)/%/finish.stamp: $(BUILD_DIR)/%/5_route.odb FORCE
	$(call content_stamp,$< flow/load.tcl flow/finish.tcl flow/stream.tcl flow/stream.py $($*_GDS_FILES),$(finish_env) $(PNR_VERSION))
$(BUILD_DIR)/%/6_final.odb: $(BUILD_DIR)/%/finish.stamp
	@echo "fill and GDS of $*"
	@env $(finish_env) $(call run_pnr,flow/finish.tcl,6_final)
$(BUILD_DIR)/%/6_final.def $(BUILD_DIR)/%/6_final.v $(BUILD_DIR)/%/6_final.gds: $(BUILD_DIR)/%/6_final.odb
	@test -f $@

# Pictures of the routed levels
runs/%_routed.png: $(BUILD_DIR)/%/6_final.odb flow/picture.tcl
	@echo "picture of routed $*"
	@QT_QPA_PLATFORM=offscreen RESOLUTION=$($*_PICTURE_RESOLUTION) LEVEL=$* TECH_LEF=$(TECH_LEF) CELL_LEFS='$(SC_LEFS) $($*_MACRO_LEFS)' \
	    DEF_FILE=$(BUILD_DIR)/$*/6_final.def IMAGE=$@ openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/$*/picture_routed.log 2>&1

.PHONY: cts-quad route-quad finish-quad cts-core route-core finish-core gds
cts-quad: $(QUAD)/4_cts.odb
route-quad: $(QUAD)/5_route.odb
finish-quad: $(QUAD)/6_final.odb
cts-core: $(CORE)/4_cts.odb
route-core: $(CORE)/5_route.odb
finish-core: $(CORE)/6_final.odb
gds: $(QUAD)/6_final.gds $(CORE)/6_final.gds
