# SYNTHESIS

SYN_DIR = $(BUILD)/syn
SYN_NETLIST = $(SYN_DIR)/frer.v
DESIGN_JSON ?= design.json
SYN_RTL = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)

KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# The memories that the design instantiates (the 512-stream derivative names
# its own); the synthesis script reads the same list.
SYN_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SYN_MACROS
# Constraints that synthesis reads, in order
SYN_SDC ?= constraints/func.sdc
export SYN_SDC
MACRO_LIBS = $(foreach macro,$(SYN_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: synth
synth: $(SYN_NETLIST)

# A constraint that synthesis cannot run is only a warning there (SDC-002),
# so the log is searched for it and the run fails on it.
$(SYN_NETLIST): $(DESIGN_JSON) $(SYN_RTL) tools/synth.tcl $(SYN_SDC)
	@test -n "$(SYN_RTL)" || { echo "synth: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	rm -rf $(SYN_NETLIST) $(SYN_DIR)/stages
	mkdir -p $(SYN_DIR)
	gatesyn tools/synth.tcl $(SYN_DIR) $(SYN_RTL) > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/synth.log; rm -f $(SYN_NETLIST); exit 1; }
	@if grep -q 'SDC-002' $(SYN_DIR)/synth.log; then \
	  grep 'SDC-002' $(SYN_DIR)/synth.log; rm -f $(SYN_NETLIST); exit 1; fi
	@grep -h 'FLOW-040\|PROOF-001' $(SYN_DIR)/synth.log
	@cat $(SYN_DIR)/counts.txt

# EQUIVALENCE

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQ_NETLIST ?= $(BUILD)/pnr/frer_place.v
EQ_SCAN ?= $(if $(filter $(abspath $(SYN_NETLIST)),$(abspath $(EQ_NETLIST))),0,1)
EQ_DIR = $(realpath $(BUILD))/syn/eq
EQ_CLOCKS = core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3
EQ_COMMA = ,
EQ_LIBS = $(subst $(eval) ,$(EQ_COMMA) ,$(strip $(STDCELL_LIB) $(MACRO_LIBS)))
EQ_WALL = 3600
# The reference RTL is the synthesized one unless another is named, as for
# a release whose RTL patch must leave the earlier release's function. Clock
# gates may then stand for the enables that they replace, and the
# synthesis hints, which follow the synthesized RTL, are left out.
EQ_REF_RTL ?= $(SYN_RTL)
EQ_CLOCK_GATES ?=
EQ_HINTS = $(if $(filter $(SYN_RTL),$(EQ_REF_RTL)),1,0)

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST) $(SYN_NETLIST)
	@test -n "$(SYN_RTL)" || { echo "eqcheck: $(DESIGN_JSON) lists no RTL files" >&2; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/stages
	gatesyn ref --top frer --lib $(STDCELL_LIB) $(addprefix --lib ,$(MACRO_LIBS)) \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
	  --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/frer.v $(EQ_REF_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_SCAN),1)
	perl -0pe 's/^(module\s+frer\s*\([^;]*?),\s*scan_out\b/$$1/m; s/^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/  wire $$1scan_out;/m' \
	  $(EQ_NETLIST) > $(EQ_DIR)/net/frer.v
	@if grep -q '^\s*output.*\bscan_out\b' $(EQ_DIR)/net/frer.v; then \
	  echo "eqcheck: scan_out is still an output of the netlist copy" >&2; exit 1; fi
else
	cp $(EQ_NETLIST) $(EQ_DIR)/net/frer.v
endif
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/frer.v', 'ref/frer.v.boxes']" \
	  "  - ['net/frer.v', 'ref/frer.v.boxes']" \
	  "verilog_design1_top: 'frer'" \
	  "verilog_design2_top: 'frer'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQ_CLOCKS)]" \
	  "control_rule: off" \
	  "reset: {core_rst_n: 0, rx_rst_n0: 0, rx_rst_n1: 0, rx_rst_n2: 0, rx_rst_n3: 0}" \
	  "reset_cycles: 4" \
	  $(if $(filter 1,$(EQ_SCAN)),"constants: {scan_en: 0}") \
	  $(if $(EQ_CLOCK_GATES),"clock_gates: $(EQ_CLOCK_GATES)") \
	  $(if $(filter 1,$(EQ_HINTS)),"hints: ['stages']") \
	  "threads: 4" \
	  "budget_wall_s: $(EQ_WALL)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck: exit $$status"; test $$status -eq 0

# Tool-neutral name used by the top Makefile
.PHONY: equivalence
equivalence: eqcheck
