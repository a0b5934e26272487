# SCAN SHIFT AND FOUR-STATE CHECKS

CHECK_DIR = $(BUILD)/simcheck
DESIGN_JSON ?= design.json
CHECK_THREADS = 4
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAMS = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/, $(addsuffix .v,$(SYN_MACROS)) \
                RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_LIBERTY = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SIM = poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# One simulator run, judged by its exit status and the bench's pass line.
# $(1) name, $(2) log, $(3) pass line, $(4) simulator arguments
define check_run
	@start=$$(date +%s.%N); \
	$(CHECK_SIM) $(4) > $(2) 2>&1; status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -v -e ': warning' -e '^ *Time:' $(2) | tail -n 16; \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2); then echo "$(1): pass ($$seconds s)"; \
	else echo "$(1): FAIL (exit $$status, $$seconds s), see $(2)"; exit 1; fi
endef

.PHONY: scan_shift scan_shift_fault xcheck xcheck_rtl xcheck_netlist xcheck_fault

# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/pnr/frer_place.v
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_SPREAD ?= 0
SCAN_TRACE = python3 tests/scan/chains.py --liberty $(CHECK_LIBERTY) --spread $(SCAN_SPREAD)
SCAN_BENCH = -nospecify --top scan_shift_tb --cache $(SCAN_DIR)/cache $(CHECK_CELLS) $(CHECK_SRAMS)

scan_shift:
	@test -f $(SCAN_NETLIST) || { echo "scan_shift: no netlist $(SCAN_NETLIST)" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan_shift: $(SCAN_NETLIST), $$(md5sum < $(SCAN_NETLIST) | cut -c1-12)"
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/chains.txt --flops $(SCAN_DIR)/flops.txt
	$(call check_run,scan_shift,$(SCAN_DIR)/shift.log,SCAN SHIFT PASS,\
	  $(SCAN_BENCH) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt)

# Each planted fault must stop the chain trace and, run with the clean
# netlist's chain list, fail the bench on the chain it was planted in.
SCAN_FAULTS = swap:0 cut:9 skip:4

scan_shift_fault:
	@test -f $(SCAN_NETLIST) || { echo "scan_shift_fault: no netlist $(SCAN_NETLIST)" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)/fault
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --chains $(SCAN_DIR)/fault/chains.txt --flops $(SCAN_DIR)/fault/flops.txt
	@missed=0; \
	for fault in $(SCAN_FAULTS); do \
	  kind=$${fault%:*}; chain=$${fault#*:}; netlist=$(SCAN_DIR)/fault/frer_$$kind.v; log=$(SCAN_DIR)/fault/$$kind.log; \
	  python3 tests/scan/plant_fault.py --netlist $(SCAN_NETLIST) --flops $(SCAN_DIR)/fault/flops.txt \
	    --fault $$kind --output $$netlist || exit 1; \
	  if $(SCAN_TRACE) --netlist $$netlist --chains $(SCAN_DIR)/fault/chains_$$kind.txt \
	      --flops $(SCAN_DIR)/fault/flops_$$kind.txt > $(SCAN_DIR)/fault/trace_$$kind.log 2>&1; then \
	    echo "scan_shift_fault: $$kind not found by the chain trace"; missed=$$((missed + 1)); \
	  else grep -m 2 ERROR $(SCAN_DIR)/fault/trace_$$kind.log; fi; \
	  $(CHECK_SIM) $(SCAN_BENCH) $$netlist tests/scan/scan_shift_tb.sv \
	    +chains=$(SCAN_DIR)/fault/chains.txt > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'SCAN SHIFT FAIL' $$log \
	      && grep -q "chain $$chain: [0-9]* unknown and [0-9]* wrong bits" $$log; then \
	    grep -o "chain $$chain: .*" $$log | head -1; echo "scan_shift_fault: $$kind failed the bench as it should"; \
	  else echo "scan_shift_fault: $$kind NOT caught by the bench (exit $$status), see $$log"; missed=$$((missed + 1)); fi; \
	done; \
	test $$missed -eq 0

# FOUR-STATE CHECK
XCHECK_RTL ?= $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
XCHECK_NETLIST ?= $(BUILD)/syn/frer.v
XCHECK_DIR = $(CHECK_DIR)/xcheck
XCHECK_DEFINES ?=
XCHECK_BENCH = --top xcheck_tb $(XCHECK_DEFINES) $(CHECK_CELLS) $(CHECK_SRAMS)

xcheck: xcheck_rtl xcheck_netlist

xcheck_rtl:
	@test -n "$(XCHECK_RTL)" || { echo "xcheck_rtl: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	@for file in $(XCHECK_RTL); do test -f $$file || { echo "xcheck_rtl: no RTL file $$file" >&2; exit 1; }; done
	@mkdir -p $(XCHECK_DIR)
	$(call check_run,xcheck_rtl,$(XCHECK_DIR)/rtl.log,XCHECK PASS,\
	  $(XCHECK_BENCH) --cache $(XCHECK_DIR)/cache $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv)

# The netlist is a prerequisite, so synthesis reruns first when the RTL has
# changed since the last run.
xcheck_netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck_netlist: $(XCHECK_NETLIST), $$(md5sum < $(XCHECK_NETLIST) | cut -c1-12)"
	$(call check_run,xcheck_netlist,$(XCHECK_DIR)/netlist.log,XCHECK PASS,\
	  -nospecify $(XCHECK_BENCH) --cache $(XCHECK_DIR)/cache_netlist $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv)

# The fault takes the reset off dsc_valid in a copy of the descriptor queue.
# The bench must then fail on dsc_valid.
XCHECK_FAULT_DIR = $(XCHECK_DIR)/fault
XCHECK_QUEUE = $(filter %dsc_queue.sv,$(XCHECK_RTL))

xcheck_fault:
	@test -n "$(XCHECK_QUEUE)" || { echo "xcheck_fault: no dsc_queue.sv in the RTL list" >&2; exit 1; }
	@mkdir -p $(XCHECK_FAULT_DIR)
	perl -0pe "s/(if \(!rst_n\) begin\n)\s*dsc_valid <= 1'b0;\n/\$$1/" $(XCHECK_QUEUE) > $(XCHECK_FAULT_DIR)/dsc_queue.sv
	@if cmp -s $(XCHECK_QUEUE) $(XCHECK_FAULT_DIR)/dsc_queue.sv; then \
	  echo "xcheck_fault: the dsc_valid reset was not found, no fault planted" >&2; exit 1; fi
	@$(CHECK_SIM) $(XCHECK_BENCH) --cache $(XCHECK_FAULT_DIR)/cache \
	  $(patsubst $(XCHECK_QUEUE),$(XCHECK_FAULT_DIR)/dsc_queue.sv,$(XCHECK_RTL)) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_FAULT_DIR)/rtl.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'XCHECK FAIL' $(XCHECK_FAULT_DIR)/rtl.log \
	    && grep -q 'dsc_valid unknown' $(XCHECK_FAULT_DIR)/rtl.log; then \
	  grep -m 1 -o 'dsc_valid unknown.*' $(XCHECK_FAULT_DIR)/rtl.log; grep 'XCHECK FAIL' $(XCHECK_FAULT_DIR)/rtl.log; \
	  echo "xcheck_fault: failed the bench as it should"; \
	else echo "xcheck_fault: NOT caught by the bench (exit $$status), see $(XCHECK_FAULT_DIR)/rtl.log"; exit 1; fi
