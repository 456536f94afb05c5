# Unit testbenches of tests/unit, built and run in the simulator

UNIT_DIR := $(BUILD_DIR)/unit
UNIT_TIMEOUT ?= 600
VERILATOR ?= verilator

# The C++ is compiled without optimization, because every bench runs in a few
# seconds and the build of the larger ones takes twice as long with it.
unit_flags = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Sources of each bench, and the line its passing run prints
UNIT_BENCHES := rx_lane_tb tx_lane_tb counters_tb trace_tb rtmr_quad_tb cfg_path_tb

rx_lane_tb_FILES := rtl/common/rtmr_pkg.sv rtl/quad/dec_8b10b.sv rtl/quad/rx_gearbox.sv rtl/quad/rx_align.sv \
    rtl/quad/rx_decode.sv rtl/quad/rx_oob.sv rtl/quad/rx_lane.sv
rx_lane_tb_PASS := ^PASS rx_lane_tb:

tx_lane_tb_FILES := rtl/common/rtmr_pkg.sv rtl/quad/enc_8b10b.sv rtl/quad/tx_elastic.sv rtl/quad/tx_encode.sv \
    rtl/quad/tx_lane.sv rtl/common/sram_2p_64x64.sv sim/sram_watch_pkg.sv sim/fakeregfile_64x64.v
tx_lane_tb_PASS := ^PASS$$

counters_tb_FILES := rtl/core/event_counters.sv rtl/common/sram_1p_256x32.sv sim/fakeram7_256x32.v
counters_tb_PASS := ^PASS counters_tb$$

trace_tb_FILES := rtl/core/train_trace.sv rtl/common/sram_1p_256x32.sv sim/fakeram7_256x32.v
trace_tb_PASS := ^PASS trace_tb$$

rtmr_quad_tb_FILES = $(rtmr_quad_RTL) sim/sram_watch_pkg.sv sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_L.v
rtmr_quad_tb_DEPS := designs/rtmr_quad.json
rtmr_quad_tb_PASS := ^BENCH PASS$$

cfg_path_tb_FILES = $(rtmr_core_RTL) sim/fakeram7_256x32.v sim/sram_watch_pkg.sv sim/fakeregfile_64x64.v sim/ICGx1_ASAP7_75t_L.v
cfg_path_tb_DEPS := designs/rtmr_core.json
cfg_path_tb_PASS := ^PASS cfg_path_tb$$

# Build
define unit_build
$(UNIT_DIR)/$(1)/bench: $($(1)_FILES) $($(1)_DEPS) tests/unit/$(1).sv mk/unit.mk
	@echo "building $(1)"
	@mkdir -p $$(@D)
	@$$(VERILATOR) $$(unit_flags) --top-module $(1) -Mdir $$(@D)/obj $$($(1)_FILES) tests/unit/$(1).sv -o ../bench \
	    > $$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; echo "FAIL $(1): build"; exit 1; }
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_build,$(bench))))

# Run
# A bench passes only when it ends normally and prints its own PASS line. A
# failure line, a simulator error, a crash or the time-out fails it, even
# after a PASS line.
unit_failure := ^(FAIL|BENCH FAIL|ERROR|FAILED)|%Error|%Fatal
UNIT_RUNS := $(addprefix unit-,$(UNIT_BENCHES))
.PHONY: unit $(UNIT_RUNS)
$(UNIT_RUNS): unit-%: $(UNIT_DIR)/%/bench
	@log=$(UNIT_DIR)/$*/run.log; \
	start=$$(date +%s%N); \
	timeout $(UNIT_TIMEOUT) $< > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	seconds=$$(printf '%d.%03d' $$(( milliseconds / 1000 )) $$(( milliseconds % 1000 ))); \
	if [ $$status -ne 0 ]; then verdict="exit status $$status"; \
	elif grep -q -E '$(unit_failure)' $$log; then verdict="failure lines"; \
	elif [ $$(grep -c -E '$($*_PASS)' $$log) -ne 1 ]; then verdict="no PASS line"; \
	else verdict=""; fi; \
	if [ -n "$$verdict" ]; then \
	  grep -E '$(unit_failure)' $$log | head -n 20; \
	  echo "FAIL $* in $$seconds s: $$verdict, see $$log"; exit 1; \
	fi; \
	echo "PASS $* in $$seconds s"

# Every bench runs even when one before it fails.
unit:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  $(MAKE) --no-print-directory unit-$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: failed:$$failed"; exit 1; fi; \
	echo "unit: all $(words $(UNIT_BENCHES)) benches passed"
