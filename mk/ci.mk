# Function checks of CI: the lock, the design descriptions, the bench, coverage
# and mutants at both levels, each sign-off run in a folder of its own

.PHONY: ci-function ci-function-quad ci-function-core
ci-function: ci-function-quad ci-function-core
ci-function-quad:
	signoff run signoff/rtmr_quad.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_rtmr_quad
ci-function-core:
	signoff run signoff/rtmr_core.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(BUILD_DIR)/signoff/ci_rtmr_core

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_SIGNOFF_CORES ?= 6
