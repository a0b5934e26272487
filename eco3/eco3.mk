# RELEASE 1.4
# Design review RM-4 as a metal-only ECO on release 1.3's final routed
# database: the ECO stage of eco/eco.mk with ECO=eco3, its settings in
# flow/eco3_config.tcl and its folder build/eco3. Each eco3_* target is the
# eco_* target of the same name for release 1.4.
ECO3_SOURCE_STAGES = sources sim sim_seeds synth

.PHONY: $(addprefix eco3_,$(ECO3_SOURCE_STAGES))

$(addprefix eco3_,$(ECO3_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst eco3_%,%,$@) ECO=eco3

# Each layout target first makes release 1.3's final layout, which the ECO
# starts from.
ECO3_LAYOUT_STAGES = netlist layout final gds views equivalence check_floorplan test_check_floorplan signoff_own pictures

.PHONY: $(addprefix eco3_,$(ECO3_LAYOUT_STAGES))

$(addprefix eco3_,$(ECO3_LAYOUT_STAGES)):
	@$(MAKE) --no-print-directory r13_final
	@$(MAKE) --no-print-directory eco_$(patsubst eco3_%,%,$@) ECO=eco3

# EDITED PATHS
# The worst setup and hold path through each spare cell in use, in both
# modes at both corners (flow/report_eco_paths.tcl).
.PHONY: eco3_paths
eco3_paths: eco3_final
	@for mode in func shift; do \
	  PNR_DIR=$(BUILD)/eco3/pnr PNR_OVERRIDES=flow/r13_config.tcl PNR_REPORT_MODE=$$mode $(PNR_RUN) flow/report_eco_paths.tcl \
	    > $(BUILD)/eco3/pnr/eco_paths_$$mode.log 2>&1 || { tail -n 20 $(BUILD)/eco3/pnr/eco_paths_$$mode.log; exit 1; }; \
	  cat $(BUILD)/eco3/pnr/eco_paths_$$mode.txt; done

# SPARE CELLS
# The spare cell table of the hand-off release, with the cells now in use,
# written by flow/spare_list.py (the committed copy is checked by the
# release's [[rebuilt]] entry).
.PHONY: eco3_spare_list
eco3_spare_list: eco3_final
	python3 flow/spare_list.py --def $(BUILD)/eco3/pnr/final.def --netlist $(BUILD)/eco3/pnr/frer_final.v --release 1.4 \
	  > $(BUILD)/eco3/pnr/spare_cells.rst.new
	@mv $(BUILD)/eco3/pnr/spare_cells.rst.new $(BUILD)/eco3/pnr/spare_cells.rst
	@tail -n 1 $(BUILD)/eco3/pnr/spare_cells.rst

# EQUIVALENCE FAULT
# One pin move made wrong in a copy of the final netlist
# (tests/eco3/wrong_edit.py) must not prove equal to the patched RTL.
ECO3_EQ_FAULT = $(BUILD)/eco3/eqfault
.PHONY: eco3_equivalence_fault
eco3_equivalence_fault: eco3_final
	@rm -rf $(ECO3_EQ_FAULT) && mkdir -p $(ECO3_EQ_FAULT)
	python3 tests/eco3/wrong_edit.py --edits $(BUILD)/eco3/pnr/eco_patch.tcl --netlist $(BUILD)/eco3/pnr/frer_final.v \
	  -o $(ECO3_EQ_FAULT)/frer_final.v
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=eco3/design.json SYN_DIR=$(BUILD)/eco3/syn \
	    EQ_NETLIST=$(ECO3_EQ_FAULT)/frer_final.v EQ_DIR=$(realpath $(BUILD))/eco3/eqfault/eq \
	    > $(ECO3_EQ_FAULT)/eq.log 2>&1; then \
	  echo "eco3_equivalence_fault: the netlist with a wrong edit proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(ECO3_EQ_FAULT)/eq.log \
	  || { echo "eco3_equivalence_fault: the check failed for another reason"; tail -n 20 $(ECO3_EQ_FAULT)/eq.log; exit 1; }
	@echo "eco3_equivalence_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(ECO3_EQ_FAULT)/eq.log | head -1)"
