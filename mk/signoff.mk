# Full sign-off: every level from its RTL to GDS, the sign-off command at
# each level, then the project's own checks. It runs outside CI. Every part
# runs even when one before it fails, and the target fails if any did.

SIGNOFF_OUT := $(BUILD_DIR)/signoff
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-quad signoff-core
signoff:
	@failed=""; \
	$(MAKE) signoff-quad || failed="$$failed rtmr_quad"; \
	$(MAKE) signoff-core || failed="$$failed rtmr_core"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

signoff-quad: $(QUAD)/6_final.gds $(QUAD_VIEWS)
	signoff run signoff/rtmr_quad.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rtmr_quad

signoff-core: $(CORE)/6_final.gds
	signoff run signoff/rtmr_core.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/rtmr_core
