# UNIT TESTBENCHES

# A bench set is its bench list, the folder of its benches and file lists,
# its build folder and the RTL folder that its file lists name. Release 1.0's
# set is the default, and eco2_unit and eco3_unit run the same rules on
# release 1.2's and 1.4's.
UNIT_DIR = $(BUILD)/unit
UNIT_THREADS = 4
UNIT_BENCHES = cfg_unit_tb dsc_queue_tb ident_tb kbuf_reader_tb key_fetch_tb rmw_engine_tb rx_front_tb timeout_sweep_tb
UNIT_BENCH_DIR = tests/unit
UNIT_RTL = rtl
UNIT_LABEL = unit
UNIT_SIM = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 \
  --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS)

# The file lists name the kit's models through $PDK_ROOT, which the
# simulator expands when it reads them.
UNIT_NEEDS_KIT = test -n "$$PDK_ROOT" -a -d "$$PDK_ROOT/ihp-sg13g2" \
  || { echo "$@: PDK_ROOT does not hold ihp-sg13g2" >&2; exit 1; }

.PHONY: unit unit_fault eco2_unit eco2_unit_fault

# Every bench, each judged by its exit status and its own pass line
unit:
	@$(UNIT_NEEDS_KIT)
	@mkdir -p $(UNIT_DIR)
	@pass=0; fail=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_DIR)/$$bench.log; \
	  start=$$(date +%s.%N); \
	  $(UNIT_SIM) -f $(UNIT_BENCH_DIR)/$$bench.f --top $$bench --cache $(UNIT_DIR)/cache/$$bench > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    pass=$$((pass + 1)); echo "$(UNIT_LABEL) $$bench: pass ($$seconds s)"; \
	  else fail=$$((fail + 1)); echo "$(UNIT_LABEL) $$bench: FAIL (exit $$status, $$seconds s), see $$log"; \
	    grep -m 3 -e '^ERROR' -e '^FATAL' -e 'BENCH FAIL' $$log; fi; \
	done; \
	echo "$(UNIT_LABEL): $$pass passed, $$fail failed"; \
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
	  fault=$(UNIT_BENCH_DIR)/faults/$${bench%_tb}.patch; \
	  dir=$(UNIT_FAULT_DIR)/$$bench; \
	  log=$$dir/run.log; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  if [ ! -f $$fault ]; then \
	    missed=$$((missed + 1)); echo "$(UNIT_LABEL)_fault $$bench: no fault $$fault"; continue; fi; \
	  mkdir -p $$dir/rtl; cp $$(grep '^$(UNIT_RTL)/' $(UNIT_BENCH_DIR)/$$bench.f) $$dir/rtl; \
	  if ! patch -p1 -s -d $$dir < $$fault > $$dir/patch.log 2>&1; then \
	    missed=$$((missed + 1)); echo "$(UNIT_LABEL)_fault $$bench: $$fault does not apply, see $$dir/patch.log"; continue; fi; \
	  sed "s|^$(UNIT_RTL)/|$$dir/rtl/|" $(UNIT_BENCH_DIR)/$$bench.f > $$dir/$$bench.f; \
	  start=$$(date +%s.%N); \
	  $(UNIT_SIM) -f $$dir/$$bench.f --top $$bench --cache $$dir/cache > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "$(UNIT_LABEL)_fault $$bench: FAIL as it should ($$seconds s), $$(grep -m 1 '^ERROR' $$log || grep -m 1 'BENCH FAIL' $$log)"; \
	  else missed=$$((missed + 1)); echo "$(UNIT_LABEL)_fault $$bench: fault NOT caught (exit $$status, $$seconds s), see $$log"; fi; \
	done; \
	echo "$(UNIT_LABEL)_fault: $$caught caught, $$missed missed"; \
	test $$missed -eq 0 -a $$caught -gt 0

# RELEASE 1.2
# The file lists name the patched copy under build/eco2/src/rtl, so these
# targets assume the default BUILD.
ECO2_UNIT_SET = UNIT_BENCHES="ident_tb kbuf_reader_tb key_fetch_tb" UNIT_BENCH_DIR=tests/unit/eco2 \
  UNIT_DIR=$(BUILD)/eco2/unit UNIT_RTL=build/eco2/src/rtl UNIT_LABEL=eco2_unit

eco2_unit: eco2_sources
	@$(MAKE) --no-print-directory unit $(ECO2_UNIT_SET)

eco2_unit_fault: eco2_sources
	@$(MAKE) --no-print-directory unit_fault $(ECO2_UNIT_SET)

# RELEASE 1.4
# Release 1.4's key_fetch bench and the late pointer bench of one reader
# with key_fetch (design review ME-1), on the patched copy under
# build/eco3/src/rtl
ECO3_UNIT_SET = UNIT_BENCHES="key_fetch_tb late_pointer_tb" UNIT_BENCH_DIR=tests/unit/eco3 \
  UNIT_DIR=$(BUILD)/eco3/unit UNIT_RTL=build/eco3/src/rtl UNIT_LABEL=eco3_unit

.PHONY: eco3_unit eco3_unit_fault

eco3_unit: eco3_sources
	@$(MAKE) --no-print-directory unit $(ECO3_UNIT_SET)

eco3_unit_fault: eco3_sources
	@$(MAKE) --no-print-directory unit_fault $(ECO3_UNIT_SET)

# RELEASE 1.5
# The rmw_engine and dsc_queue benches on the grade's patched copy under
# build/g160/src/rtl, where release 1.3's clock gates give both units a
# scan_en port (SCAN_EN_PORT in the file lists)
G160_UNIT_SET = UNIT_BENCHES="dsc_queue_tb rmw_engine_tb" UNIT_BENCH_DIR=tests/unit/g160 \
  UNIT_DIR=$(BUILD)/g160/unit UNIT_RTL=build/g160/src/rtl UNIT_LABEL=g160_unit

.PHONY: g160_unit g160_unit_fault

g160_unit: g160_sources
	@$(MAKE) --no-print-directory unit $(G160_UNIT_SET)

g160_unit_fault: g160_sources
	@$(MAKE) --no-print-directory unit_fault $(G160_UNIT_SET)

# 512-STREAM DERIVATIVE
# The benches of the units that s512/rtl.patch changes, on the patched copy
# under build/s512/src/rtl. ident has three benches and timeout_sweep two,
# so that each change in them carries a planted fault of its own.
S512_UNIT_SET = UNIT_BENCHES="cfg_unit_tb ident_flag_tb ident_hash_tb ident_place_tb rmw_engine_tb sweep_tick_tb \
  timeout_sweep_tb" \
  UNIT_BENCH_DIR=tests/unit/s512 UNIT_DIR=$(BUILD)/s512/unit UNIT_RTL=build/s512/src/rtl UNIT_LABEL=s512_unit

.PHONY: s512_unit s512_unit_fault

s512_unit: s512_sources
	@$(MAKE) --no-print-directory unit $(S512_UNIT_SET)

s512_unit_fault: s512_sources
	@$(MAKE) --no-print-directory unit_fault $(S512_UNIT_SET)
