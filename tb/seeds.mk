# SEED SWEEP
# Every run of the bench at seeds 1 to SIM_SEEDS, four at a time. Sign-off
# runs seed 1 alone; this shows what other seeds find. Not part of CI.
SIM_SEEDS ?= 40
SEED_DIR = $(SIM_DIR)/seeds

.PHONY: sim_seeds
sim_seeds: $(SIM_BINARY)
	@mkdir -p $(SEED_DIR)
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) | while read -r args; do \
	  for seed in $$(seq 1 $(SIM_SEEDS)); do echo "$$args $$seed"; done; done | \
	  xargs -P 4 -L 1 sh -c 'name=$$(echo $$0 | tr -d "+" | sed "s/test=//"); \
	    $(SIM_BINARY) $$0 +seed=$$1 +period_ns=$(SIM_PERIOD) > $(SEED_DIR)/$$name.$$1.log 2>&1; \
	    if [ "$$(grep -v "^- " $(SEED_DIR)/$$name.$$1.log | tail -1)" = "BENCH PASS" ]; then echo "pass $$name $$1"; \
	    else echo "FAIL $$name $$1: $$(grep -m 1 -i "error\|fail" $(SEED_DIR)/$$name.$$1.log)"; fi' \
	  > $(SEED_DIR)/summary.txt
	@grep -c '^pass' $(SEED_DIR)/summary.txt | sed 's/^/sim_seeds: passed /'
	@grep '^FAIL' $(SEED_DIR)/summary.txt | sort -k2,2 -k3,3n || true
	@! grep -q '^FAIL' $(SEED_DIR)/summary.txt
