# Full sign-off: both revisions of every level from their sources to GDS, the
# sign-off command on each configuration, then the project's own checks on
# each revision. It runs outside CI. Every part runs even when one before it
# fails, and the target fails if any did.

SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_RECORD ?=
SIGNOFF_CONFIGS := rtmr_quad rtmr_core rtmr_quad_eco rtmr_core_eco

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_CONFIGS))
# A configuration whose failures are all on the pending list ends SIGNOFF OPEN
# and exits 0, so the verdict is read from its report.
signoff:
	@failed=""; open=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    if ! $(MAKE) signoff-$$config; then failed="$$failed $$config"; \
	    elif ! grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$$config/report.json; then open="$$open $$config"; fi; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	$(MAKE) own-checks-eco || failed="$$failed own-checks-eco"; \
	$(MAKE) check-bumps || failed="$$failed check-bumps"; \
	if [ -n "$$open" ]; then echo "signoff: not signed off, open:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then exit 0; fi; \
	echo "signoff: every configuration printed SIGNOFF PASS and every own check passed"

# What each configuration reads
signoff-rtmr_quad: $(QUAD)/6_final.gds $(QUAD_VIEWS)
signoff-rtmr_core: $(CORE)/6_final.gds
signoff-rtmr_quad_eco: $(QUAD_ECO)/6_final.gds $(QUAD_ECO_VIEWS) $(ECO)/src.applied
signoff-rtmr_core_eco: $(CORE_ECO)/6_final.gds

$(addprefix signoff-,$(SIGNOFF_CONFIGS)):
	signoff run signoff/$(patsubst signoff-%,%,$@).toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(patsubst signoff-%,%,$@)
