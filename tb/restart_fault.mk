# PLANTED FAULT

# The config run with the restart limit lowered to 10 cycles must fail on its
# restarts at an install's table write.
.PHONY: sim_restart_fault
sim_restart_fault: $(SIM_BINARY)
	@log=$(SIM_DIR)/restart_fault.log; \
	$(SIM_BINARY) +test=config +restart_limit=10 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	if grep -q 'restart latency at an install .* over the limit of 10' $$log && grep -qx 'BENCH FAIL' $$log; then \
	  echo "sim_restart_fault: pass, the run failed with the limit at 10 cycles"; \
	else \
	  echo "sim_restart_fault: FAIL, the run did not fail on the lowered limit, see $$log"; exit 1; \
	fi
