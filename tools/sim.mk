# SIMULATION

SIM_DIR = $(BUILD)/sim
SIM_THREADS = 4
DESIGN_JSON ?= design.json
SIM_RTL = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
SIM_BENCH = $(shell jq -r '.bench.files[]' $(DESIGN_JSON) 2>/dev/null)
SIM_TOP = $(shell jq -r '.bench.top' $(DESIGN_JSON) 2>/dev/null)
SIM_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON) 2>/dev/null)
SIM_SEED ?= 1

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MACROS = $(addprefix $(SRAM_MODELS)/,$(addsuffix .v,$(SYN_MACROS))) \
             $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v

SIM_BINARY = $(SIM_DIR)/verilator/$(SIM_TOP)

.PHONY: sim sim-poppy

$(SIM_BINARY): $(DESIGN_JSON) $(SIM_RTL) $(SIM_BENCH)
	@test -n "$(SIM_RTL)" -a -n "$(SIM_BENCH)" || { echo "sim: $(DESIGN_JSON) lists no sources" >&2; exit 1; }
	mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o $(SIM_TOP) \
	  $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

# Every run of the bench, each judged by its last line as sign-off judges it.
sim: $(SIM_BINARY)
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) | { pass=0; fail=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(SIM_DIR)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ]; then pass=$$((pass + 1)); echo "sim $$name: pass ($$seconds s)"; \
	    else fail=$$((fail + 1)); echo "sim $$name: FAIL ($$seconds s), see $$log"; \
	      grep -m 5 -i 'error' $$log; fi; \
	  done; \
	  echo "sim: $$pass passed, $$fail failed"; test $$fail -eq 0 -a $$pass -gt 0; }

sim-poppy: $(DESIGN_JSON) $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/poppy
	@jq -r '.bench.plusargs[]' $(DESIGN_JSON) | { pass=0; fail=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(SIM_DIR)/poppy/$$name.log; \
	    poppy sim $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) +define+FUNCTIONAL --timescale 1ns/1ps \
	      --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	      --cache $(SIM_DIR)/poppy/cache $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      pass=$$((pass + 1)); echo "sim-poppy $$name: pass"; \
	    else fail=$$((fail + 1)); echo "sim-poppy $$name: FAIL (exit $$status), see $$log"; \
	      grep -m 5 'ERROR\|Error' $$log; fi; \
	  done; \
	  echo "sim-poppy: $$pass passed, $$fail failed"; test $$fail -eq 0 -a $$pass -gt 0; }

# Tool-neutral name used by the README
.PHONY: sim-events
sim-events: sim-poppy
