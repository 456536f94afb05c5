# Cells of each level by unit and class, from the netlists as they stand in
# the build folders. Nothing here rebuilds a level.

CELLS_DIR := $(BUILD_DIR)/cells
CELL_STAGES ?= 1_synth 3_place 6_final
CELL_LEVELS := rtmr_quad rtmr_core
cell_breakdown = python3 scripts/cell_breakdown.py $(addprefix --lef ,$(SC_LEFS) $($(1)_MACRO_LEFS)) --top $(1)

# Tables
# One text table and one CSV a level and stage, and all CSV rows in
# cells.csv. Every netlist is read even when one before it fails.
# $(1) is the level, $(2) the stage.
define cell_table
rm -f $(CELLS_DIR)/$(1)_$(2).csv; \
$(call cell_breakdown,$(1)) --netlist $(BUILD_DIR)/$(1)/$(2).v --csv $(CELLS_DIR)/$(1)_$(2).csv \
    > $(CELLS_DIR)/$(1)_$(2).txt 2>&1 || failed="$$failed $(1)_$(2)"; \
cat $(CELLS_DIR)/$(1)_$(2).txt; echo; \
if [ -f $(CELLS_DIR)/$(1)_$(2).csv ]; then \
    if [ -f $(CELLS_DIR)/cells.csv ]; then tail -n +2 $(CELLS_DIR)/$(1)_$(2).csv >> $(CELLS_DIR)/cells.csv; \
    else cp $(CELLS_DIR)/$(1)_$(2).csv $(CELLS_DIR)/cells.csv; fi; \
fi;
endef

.PHONY: cell-breakdown
cell-breakdown:
	@mkdir -p $(CELLS_DIR)
	@failed=""; rm -f $(CELLS_DIR)/cells.csv; \
	$(foreach level,$(CELL_LEVELS),$(foreach stage,$(CELL_STAGES),$(call cell_table,$(level),$(stage)))) \
	if [ -n "$$failed" ]; then echo "CELL BREAKDOWN FAIL:$$failed"; exit 1; fi; \
	echo "CELL BREAKDOWN PASS: tables in $(CELLS_DIR)"

# Bad inputs
# The partition's placed netlist cut short, with a buffer under a name of
# no known origin, with a flop under an instance that the RTL does not have,
# and with a comment between a cell's master and name, which the cell count
# misses. Each
# must stop the script with its own message.
CELLS_BAD := $(CELLS_DIR)/bad
cells_bad_source := $(QUAD)/3_place.v

.PHONY: cell-breakdown-bad
cell-breakdown-bad:
	@mkdir -p $(CELLS_BAD)
	@test -f $(cells_bad_source) || { echo "FAIL cell_breakdown_bad: missing $(cells_bad_source)"; exit 1; }
	@head -c 2000000 $(cells_bad_source) > $(CELLS_BAD)/cut.v
	@sed '0,/^ BUF[^ ]* rebuffer[0-9]* /s// BUFx2_ASAP7_75t_L spare1 /' $(cells_bad_source) > $(CELLS_BAD)/unknown_buffer.v
	@sed '0,/u_lane_0\.u_rx\.u_oob\./s//u_lane_0.u_rx.u_spare./' $(cells_bad_source) > $(CELLS_BAD)/unknown_path.v
	@sed '0,/^ \(INVx[0-9]*_ASAP7_75t_[A-Z]*\) /s// \1 \/* spare *\/ /' $(cells_bad_source) > $(CELLS_BAD)/comment.v
	@failed=""; \
	for case in cut:does.not.close.with.endmodule unknown_buffer:cannot.class.BUFx2_ASAP7_75t_L.spare1 \
	            unknown_path:u_rx.u_spare,.which.the.RTL.does.not.have comment:differ.from.count_cells; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    $(call cell_breakdown,rtmr_quad) --netlist $(CELLS_BAD)/$$name.v > $(CELLS_BAD)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep -m1 '^FAIL' $(CELLS_BAD)/$$name.log); \
	    if [ $$status -ne 1 ] || ! echo "$$line" | grep -qE "$$expected"; then \
	        echo "FAIL bad_$$name: exit $$status, $${line:-no FAIL line}"; failed="$$failed $$name"; \
	    else \
	        echo "PASS bad_$$name: $$line"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "CELL BREAKDOWN BAD INPUTS FAIL:$$failed"; exit 1; fi; \
	echo "CELL BREAKDOWN BAD INPUTS PASS: every broken netlist stopped the script"
