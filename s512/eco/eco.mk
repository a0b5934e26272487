# DERIVATIVE RELEASE 1.7
# The early fetch of the restart key: release 1.6's sources with
# s512/eco/rtl.patch and s512/eco/tb.patch on top (eco/eco.mk, ECO=s512_eco),
# laid out as a functional ECO on release 1.6's routed database.

S512_ECO_DIR = $(BUILD)/s512_eco
S512_ECO_DESIGN = s512/eco/design.json
S512_ECO_SYN = $(S512_ECO_DIR)/syn/frer.v
S512_ECO_SDC = constraints/func.sdc constraints/count_crossing.sdc

S512_ECO_SOURCE_STAGES = sources sim sim_seeds synth

.PHONY: $(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES))

$(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst s512_eco_%,%,$@) ECO=s512_eco SYN_MACROS="$(S512_MACROS)" \
	  SYN_SDC="$(S512_ECO_SDC)"

# RESTART TRACE
# Release 1.6's core-cycle trace of the workload at seed 1 on release 1.7's
# sources (s512/bench.mk, tests/s512/restart_trace.sv and .py).
S512_ECO_TRACE_DIR = $(S512_ECO_DIR)/restart_trace

.PHONY: s512_eco_restart_trace
s512_eco_restart_trace: s512_eco_sources
	@rm -rf $(S512_ECO_TRACE_DIR) && mkdir -p $(S512_ECO_TRACE_DIR)
	jq '.bench.files += ["tests/s512/restart_trace.sv"]' $(S512_ECO_DESIGN) > $(S512_ECO_TRACE_DIR)/design.json
	@$(MAKE) --no-print-directory $(S512_ECO_TRACE_DIR)/sim/verilator/frer_tb DESIGN_JSON=$(S512_ECO_TRACE_DIR)/design.json \
	  SIM_DIR=$(S512_ECO_TRACE_DIR)/sim SYN_MACROS="$(S512_MACROS)"
	$(S512_ECO_TRACE_DIR)/sim/verilator/frer_tb +test=workload +seed=1 +period_ns=7.143 +trace > $(S512_ECO_TRACE_DIR)/workload.log 2>&1
	@test "$$(grep -v '^- ' $(S512_ECO_TRACE_DIR)/workload.log | tail -1)" = "BENCH PASS" \
	  || { echo "s512_eco_restart_trace: the traced run did not pass" >&2; exit 1; }
	python3 tests/s512/restart_trace.py $(S512_ECO_TRACE_DIR)/workload.log > $(S512_ECO_TRACE_DIR)/trace.txt
	@cat $(S512_ECO_TRACE_DIR)/trace.txt
