# UNIT TESTBENCHES

UNIT_DIR = $(BUILD)/unit
UNIT_THREADS = 4
UNIT_BENCHES = cfg_unit_tb dsc_queue_tb ident_tb kbuf_reader_tb key_fetch_tb rmw_engine_tb rx_front_tb timeout_sweep_tb
UNIT_SIM = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 \
  --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS)

# The file lists name the kit's models through $PDK_ROOT, which the
# simulator expands when it reads them.
UNIT_NEEDS_KIT = test -n "$$PDK_ROOT" -a -d "$$PDK_ROOT/ihp-sg13g2" \
  || { echo "$@: PDK_ROOT does not hold ihp-sg13g2" >&2; exit 1; }

.PHONY: unit unit_fault

# Every bench, each judged by its exit status and its own pass line
unit:
	@$(UNIT_NEEDS_KIT)
	@mkdir -p $(UNIT_DIR)
	@pass=0; fail=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench.log; \
	  start=$$(date +%s.%N); \
	  $(UNIT_SIM) -f tests/unit/$$bench.f --top $$bench --cache $(UNIT_DIR)/cache/$$bench > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    pass=$$((pass + 1)); echo "unit $$bench: pass ($$seconds s)"; \
	  else fail=$$((fail + 1)); echo "unit $$bench: FAIL (exit $$status, $$seconds s), see $$log"; \
	    grep -m 3 -e '^ERROR' -e '^FATAL' -e 'BENCH FAIL' $$log; fi; \
	done; \
	echo "unit: $$pass passed, $$fail failed"; \
	test $$fail -eq 0 -a $$pass -gt 0

# PLANTED FAULTS
# Each bench runs on a copy of its RTL with its unit's fault patched in, and
# must end on its own fail line. A failure to patch, to build or to reach the
# bench's verdict counts as a miss.
UNIT_FAULT_DIR = $(UNIT_DIR)/fault

unit_fault:
	@$(UNIT_NEEDS_KIT)
	@caught=0; missed=0; \
	for bench in $(UNIT_BENCHES); do \
	  fault=tests/unit/faults/$${bench%_tb}.patch; \
	  dir=$(UNIT_FAULT_DIR)/$$bench; \
	  log=$$dir/run.log; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ ! -f $$fault ]; then \
	    missed=$$((missed + 1)); echo "unit_fault $$bench: no fault $$fault"; continue; fi; \
	  cp --parents $$(grep '^rtl/' tests/unit/$$bench.f) $$dir; \
	  if ! patch -p1 -s -d $$dir < $$fault > $$dir/patch.log 2>&1; then \
	    missed=$$((missed + 1)); echo "unit_fault $$bench: $$fault does not apply, see $$dir/patch.log"; continue; fi; \
	  sed "s|^rtl/|$$dir/rtl/|" tests/unit/$$bench.f > $$dir/$$bench.f; \
	  start=$$(date +%s.%N); \
	  $(UNIT_SIM) -f $$dir/$$bench.f --top $$bench --cache $$dir/cache > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "unit_fault $$bench: FAIL as it should ($$seconds s), $$(grep -m 1 '^ERROR' $$log || grep -m 1 'BENCH FAIL' $$log)"; \
	  else missed=$$((missed + 1)); echo "unit_fault $$bench: fault NOT caught (exit $$status, $$seconds s), see $$log"; fi; \
	done; \
	echo "unit_fault: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0
