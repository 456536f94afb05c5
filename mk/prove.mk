# Proofs of the rev B rule on the patched RTL, outside CI

PROVE := $(BUILD_DIR)/prove
PROVE_TIMEOUT := 3600

# Each task says how it must end: pass, or fail on the split where it is
# given the hold of release 1.3, which left the empty window out. The reach
# tasks pass when every cover is reached within their bound.
prove_tasks := packet coded packet_old_hold packet_reach coded_reach
packet_expect := pass
coded_expect := pass
packet_old_hold_expect := fail
packet_reach_expect := pass
coded_reach_expect := pass

# Release 1.3's hold, which read h0 only while the window held a word
$(PROVE)/old_hold/tx_elastic.sv: $(ECO)/src.applied
	@mkdir -p $(@D)
	@sed 's/assign triple_hold = window\[0\]\.triple /assign triple_hold = ~window_empty \& window[0].triple /' $(ECO_SRC)/rtl/quad/tx_elastic.sv > $@
	@if cmp -s $@ $(ECO_SRC)/rtl/quad/tx_elastic.sv; then echo "FAIL prove: no rev B hold to replace"; rm -f $@; exit 1; fi

# A proof that stops, times out or ends other than expected fails.
$(PROVE)/%/result: $(ECO)/src.applied $(PROVE)/old_hold/tx_elastic.sv tests/formal/rev_b_hold.sby tests/formal/rev_b_hold.sv tests/formal/fakeregfile_64x64.sv mk/prove.mk
	@rm -rf $(@D)
	@start=$$(date +%s); \
	(cd tests/formal && timeout $(PROVE_TIMEOUT) sby -f -d $(abspath $(@D)) rev_b_hold.sby $*) > $(PROVE)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	mkdir -p $(@D); \
	got=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(PROVE)/$*.log | tail -n 1); \
	[ $$status -eq 124 ] && got=TIMEOUT; \
	[ -n "$$got" ] || got=ERROR; \
	step=$$(sed -n 's/.*failed assertion .*rev_b_hold.sv:.* step \([0-9]*\)$$/\1/p' $(PROVE)/$*.log | head -n 1); \
	case "$($*_expect):$$got" in \
	  pass:PASS) verdict=ok ;; \
	  fail:FAIL) [ -n "$$step" ] && verdict=ok || verdict=FAIL ;; \
	  *) verdict=FAIL ;; \
	esac; \
	printf '%-16s %-5s %-8s %6s %5s s  %s\n' $* $$verdict $$got "$${step:--}" $$seconds "$($*_expect)" > $(@D)/result.next; \
	mv -f $(@D)/result.next $@

.PHONY: prove
prove: $(foreach t,$(prove_tasks),$(PROVE)/$(t)/result)
	@printf '%-16s %-5s %-8s %6s %7s  %s\n' task verdict result step time expected
	@cat $^ | tee $(PROVE)/summary.txt
	@awk '$$2 != "ok" { bad = 1 } END { exit bad }' $(PROVE)/summary.txt
