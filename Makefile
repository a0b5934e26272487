# BOURREE-FRER BUILD

BUILD ?= build
NPROC ?= 8

.PHONY: all
all: sim

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
include $(wildcard model/murphi/*.mk)

# SIGN-OFF

SIGNOFF_CONFIG = signoff/frer.toml
CI_SIGNOFF_CHECKS = lock,design,bench

.PHONY: signoff-bench signoff-early
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS)

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/4_place.def

# CI

CI_STEPS = signoff-bench model-selftest synth place check_floorplan test_check_floorplan eqcheck signoff-early

.PHONY: ci
ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); echo "CI $$step: pass"; \
	  else fail=$$((fail + 1)); echo "CI $$step: FAIL"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
