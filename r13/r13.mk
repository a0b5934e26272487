# RELEASE 1.3
# Release 1.2's RTL (the released patches applied to a copy under the build
# folder, as for the ECOs) laid out afresh by release 1.0's flow: the same
# stages and scripts, pointed at the release's own sources, settings
# (flow/r13_config.tcl, read after flow/config.tcl) and build folder.
# Every r13_* target is the release 1.0 target of the same name there.

R13_DIR = $(BUILD)/r13
R13_DESIGN = r13/design.json
R13_SYN = $(R13_DIR)/syn/frer.v
R13_PNR = $(R13_DIR)/pnr
R13_SETTINGS = flow/r13_config.tcl
R13_PINS = flow/r13_pins.tcl
R13_STAGES = $(MAKE) --no-print-directory PNR_DIR=$(R13_PNR) PNR_NETLIST=$(R13_SYN) PNR_OVERRIDES=$(R13_SETTINGS) \
  PNR_FLOORPLAN_INPUTS=$(R13_PINS) DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn

R13_SOURCE_STAGES = sources sim sim_seeds synth
R13_LAYOUT_STAGES = floorplan place place_report place_pictures cts route eco final gds views route_pictures \
  cell_classes scan_hold wire_length check_floorplan test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views \
  spare_pictures

.PHONY: $(addprefix r13_,$(R13_SOURCE_STAGES) $(R13_LAYOUT_STAGES))

$(addprefix r13_,$(R13_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst r13_%,%,$@) ECO=r13

# Only in the outer make: eco/eco.mk names the netlist's recipe under
# ECO=r13, and the synthesis target's own make has it as its netlist.
ifneq ($(ECO),r13)
ifneq ($(abspath $(SYN_DIR)),$(abspath $(R13_DIR)/syn))
$(R13_SYN): r13_synth ;
endif
endif

$(addprefix r13_,$(R13_LAYOUT_STAGES)): $(R13_SYN)
	@$(R13_STAGES) $(patsubst r13_%,%,$@)

# EQUIVALENCE
# The final netlist against the release's patched RTL, with scan held off,
# and against release 1.2's RTL, with each clock gate of the release's RTL
# patch standing for the enable that it replaces: the patch must leave the
# function as it was.
.PHONY: r13_equivalence r13_equivalence_release12
r13_equivalence: r13_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn \
	  EQ_NETLIST=$(R13_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r13/eq

r13_equivalence_release12: r13_final
	@$(MAKE) --no-print-directory eco2_sources
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn \
	  EQ_NETLIST=$(R13_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r13/eq12 \
	  EQ_REF_RTL="$$(jq -r '.files[]' eco2/design.json | tr '\n' ' ')" EQ_CLOCK_GATES=as_enables

# The fault shuts the descriptor store's gate for good, in a copy of the
# patched RTL. Synthesized, that copy must not prove equal to release 1.2's
# RTL.
R13_EQ_FAULT = $(R13_DIR)/eqfault
.PHONY: r13_equivalence_release12_fault
r13_equivalence_release12_fault: r13_sources
	@$(MAKE) --no-print-directory eco2_sources
	@rm -rf $(R13_EQ_FAULT) && mkdir -p $(R13_EQ_FAULT)
	cp -r $(R13_DIR)/src $(R13_EQ_FAULT)/src
	sed -i 's/\.enable      (store_write)/.enable      (1'"'"'b0)/' $(R13_EQ_FAULT)/src/rtl/dsc_queue.sv
	@if cmp -s $(R13_DIR)/src/rtl/dsc_queue.sv $(R13_EQ_FAULT)/src/rtl/dsc_queue.sv; then \
	  echo "r13_equivalence_release12_fault: the store gate's enable was not found, no fault planted" >&2; exit 1; fi
	sed 's#$(R13_DIR)/src/#$(R13_EQ_FAULT)/src/#' $(R13_DESIGN) > $(R13_EQ_FAULT)/design.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(R13_EQ_FAULT)/design.json SYN_DIR=$(R13_EQ_FAULT)/syn > $(R13_EQ_FAULT)/synth.log 2>&1 \
	  || { tail -n 20 $(R13_EQ_FAULT)/synth.log; exit 1; }
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R13_EQ_FAULT)/design.json SYN_DIR=$(R13_EQ_FAULT)/syn \
	    EQ_NETLIST=$(R13_EQ_FAULT)/syn/frer.v EQ_DIR=$(realpath $(BUILD))/r13/eqfault/eq \
	    EQ_REF_RTL="$$(jq -r '.files[]' eco2/design.json | tr '\n' ' ')" EQ_CLOCK_GATES=as_enables \
	    > $(R13_EQ_FAULT)/eq.log 2>&1; then \
	  echo "r13_equivalence_release12_fault: the store gate shut for good proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(R13_EQ_FAULT)/eq.log \
	  || { echo "r13_equivalence_release12_fault: the check failed for another reason"; tail -n 20 $(R13_EQ_FAULT)/eq.log; exit 1; }
	@echo "r13_equivalence_release12_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(R13_EQ_FAULT)/eq.log | head -1)"

# PINS
# Release 1.2's pins as place_pin commands. The committed file is what the
# floorplan reads, and sign-off compares it with this one.
.PHONY: r13_pins
r13_pins:
	@$(MAKE) --no-print-directory eco2_final
	@mkdir -p $(R13_PNR)
	python3 flow/pin_positions.py --def $(BUILD)/eco2/pnr/final.def \
	  --source "release 1.2's final layout (build/eco2/pnr/final.def)" > $(R13_PNR)/r13_pins.tcl

# SPARE CELL LIST
# The table of spare cells that the integration notes include. Sign-off
# compares the committed copy with this one.
.PHONY: r13_spare_list
r13_spare_list: r13_final
	python3 flow/spare_list.py --def $(R13_PNR)/final.def --netlist $(R13_PNR)/frer_final.v --release 1.3 \
	  > $(R13_PNR)/spare_cells.rst.new
	@mv $(R13_PNR)/spare_cells.rst.new $(R13_PNR)/spare_cells.rst
	@tail -n 1 $(R13_PNR)/spare_cells.rst

# CELL COUNT
# Standard cells of the final layout, spare cells, decap, fill and taps
# apart, against the release's bound. The fault renames the spare cells in
# a copy of the DEF, so that they count as standard cells, and holds that
# copy to the clean layout's own count.
R13_CELL_BOUND = 33000
R13_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
R13_CELL_CHECK = python3 flow/check_cells.py --macros $(R13_MACROS)

.PHONY: r13_check_cells r13_test_check_cells r13_check_decap r13_test_check_decap
r13_check_cells:
	$(R13_CELL_CHECK) --max $(R13_CELL_BOUND) --def $(R13_PNR)/final.def

r13_test_check_cells:
	@mkdir -p $(R13_PNR)/check_cells_fault
	sed 's/^\( *- \)spare_/\1unspared_/' $(R13_PNR)/final.def > $(R13_PNR)/check_cells_fault/final.def
	@count=$$($(R13_CELL_CHECK) --max $(R13_CELL_BOUND) --def $(R13_PNR)/final.def | sed -n 's/^check_cells: standard //p'); \
	test -n "$$count" || { echo "r13_test_check_cells: no count from the clean layout"; exit 1; }; \
	if $(R13_CELL_CHECK) --max $$count --def $(R13_PNR)/check_cells_fault/final.def > $(R13_PNR)/check_cells_fault/run.log 2>&1; then \
	  echo "r13_test_check_cells: the check passed a layout whose spare cells count as standard cells"; \
	  cat $(R13_PNR)/check_cells_fault/run.log; exit 1; fi
	@grep -q 'over the bound' $(R13_PNR)/check_cells_fault/run.log \
	  || { echo "r13_test_check_cells: the check failed for another reason"; cat $(R13_PNR)/check_cells_fault/run.log; exit 1; }
	@echo "r13_test_check_cells: $$(grep 'over the bound' $(R13_PNR)/check_cells_fault/run.log)"

# The decap target has no sign-off figure. The fault takes the larger decap
# cells out of a copy of the DEF.
r13_check_decap:
	python3 flow/check_decap.py --def $(R13_PNR)/final.def --settings flow/config.tcl

r13_test_check_decap:
	@mkdir -p $(R13_PNR)/check_decap_fault
	grep -v ' sg13g2_decap_8 ' $(R13_PNR)/final.def > $(R13_PNR)/check_decap_fault/final.def
	@if python3 flow/check_decap.py --def $(R13_PNR)/check_decap_fault/final.def --settings flow/config.tcl \
	  > $(R13_PNR)/check_decap_fault/run.log 2>&1; then \
	  echo "r13_test_check_decap: the check passed a layout without its decap_8 cells"; exit 1; fi
	@grep -q 'under the target' $(R13_PNR)/check_decap_fault/run.log \
	  || { echo "r13_test_check_decap: the check failed for another reason"; cat $(R13_PNR)/check_decap_fault/run.log; exit 1; }
	@echo "r13_test_check_decap: $$(grep 'under the target' $(R13_PNR)/check_decap_fault/run.log)"

# SPARE CELL MAP
# RM-4's request change mapped onto free spare cells of the final layout,
# as a list of net edits that no step applies. The fault renames the spare
# cells in a copy of the DEF, so that none is left to map onto.
R13_SPARE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
R13_SPARE_MAP = python3 flow/spare_map.py --netlist $(R13_PNR)/frer_final.v \
  --liberty $(R13_SPARE_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lef $(R13_SPARE_KIT)/lef/sg13g2_stdcell.lef

.PHONY: r13_spare_map r13_test_spare_map
r13_spare_map:
	$(R13_SPARE_MAP) --def $(R13_PNR)/final.def --out $(R13_PNR)/spare_rm4.txt

r13_test_spare_map:
	@mkdir -p $(R13_PNR)/spare_map_fault
	sed 's/^\( *- \)spare_/\1unspared_/' $(R13_PNR)/final.def > $(R13_PNR)/spare_map_fault/final.def
	@if $(R13_SPARE_MAP) --def $(R13_PNR)/spare_map_fault/final.def > $(R13_PNR)/spare_map_fault/run.log 2>&1; then \
	  echo "r13_test_spare_map: the map passed a layout without spare cells"; \
	  cat $(R13_PNR)/spare_map_fault/run.log; exit 1; fi
	@grep -q 'no free spare' $(R13_PNR)/spare_map_fault/run.log \
	  || { echo "r13_test_spare_map: the map failed for another reason"; cat $(R13_PNR)/spare_map_fault/run.log; exit 1; }
	@echo "r13_test_spare_map: $$(grep 'no free spare' $(R13_PNR)/spare_map_fault/run.log)"

# OWN CHECKS
# Release 1.0's checks on the new layout, and the cell and decap targets
R13_OWN = r13_check_floorplan r13_test_check_floorplan r13_check_clocks r13_test_check_clocks r13_check_top_metal \
  r13_test_check_top_metal r13_check_views r13_test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells r13_spare_map r13_test_spare_map
R13_CHECK_VARS = PNR_DIR=$(R13_PNR) PNR_NETLIST=$(R13_SYN) PNR_OVERRIDES=$(R13_SETTINGS) PNR_FLOORPLAN_INPUTS=$(R13_PINS) \
  SCAN_NETLIST=$(R13_PNR)/frer_final.v \
  DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn XCHECK_NETLIST=$(R13_PNR)/frer_final.v CHECK_DIR=$(R13_DIR)/simcheck

.PHONY: r13_signoff_own r13_layout_all r13_signoff_run r13_signoff
r13_signoff_own:
	@pass=0; fail=0; \
	for step in $(R13_OWN); do \
	  if $(MAKE) --no-print-directory $$step $(R13_CHECK_VARS); then pass=$$((pass + 1)); echo "r13 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "r13 own $$step: FAIL"; fi; \
	done; \
	echo "r13 own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# The frozen table holds ports, pins and outline to release 1.2's final
# layout, which is built first.
r13_layout_all: $(R13_SYN)
	$(MAKE) --no-print-directory r13_pins
	$(MAKE) --no-print-directory r13_final r13_gds r13_views r13_place_pictures r13_route_pictures r13_cell_classes \
	  r13_scan_hold r13_wire_length r13_spare_pictures r13_spare_list r13_equivalence r13_equivalence_release12

r13_signoff_run:
	@status=0; signoff run signoff/frer_r13.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_r13/timing > $(BUILD)/signoff/path_excerpt_r13.txt \
	  && cat $(BUILD)/signoff/path_excerpt_r13.txt || status=1; \
	$(MAKE) --no-print-directory r13_signoff_own || status=1; \
	exit $$status

r13_signoff: r13_layout_all
	@$(MAKE) --no-print-directory r13_signoff_run
