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
ECO3_LAYOUT_STAGES = netlist layout final gds views equivalence check_floorplan test_check_floorplan signoff_own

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

# PICTURES
# The final layout with the spare cells in use and the routed nets
# highlighted, over the die and over the ECO's area.
ECO3_PNR = $(BUILD)/eco3/pnr
.PHONY: eco3_pictures
eco3_pictures: eco3_final
	@mkdir -p $(ECO3_PNR)/images
	PNR_PICTURE_DEF=$(ECO3_PNR)/final.def PNR_PICTURE_DIE=$(ECO3_PNR)/images/eco3_die.png \
	  PNR_PICTURE_AREA=$(ECO3_PNR)/images/eco3_area.png \
	  PNR_PICTURE_NETS="$$(jq -r '.[].net' $(ECO3_PNR)/6_eco_plan.json | tr '\n' ' ')" \
	  PNR_PICTURE_CELLS="$$(sed -n 's/^ *{\(spare_[^ ]*\) Y .*/\1/p' $(ECO3_PNR)/eco_patch.tcl | tr '\n' ' ')" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(PNR_THREADS) flow/eco_picture.tcl \
	  > $(ECO3_PNR)/images/eco_picture.log 2>&1 \
	  && test -s $(ECO3_PNR)/images/eco3_area.png || { tail -n 30 $(ECO3_PNR)/images/eco_picture.log; exit 1; }

# SIGN-OFF OF RELEASE 1.4
# The layout and its reports, then sign-off, the worst paths and the own
# checks: those of the ECO stages (eco/eco.mk) with release 1.3's cell and
# decap checks, release 1.3's spare map and its fault on the new layout,
# and the equivalence fault.
.PHONY: eco3_layout_all eco3_signoff_run eco3_signoff
eco3_layout_all:
	$(MAKE) --no-print-directory eco3_final eco3_gds eco3_views eco3_equivalence eco3_paths eco3_spare_list \
	  eco3_pictures

ECO3_OWN_MORE = r13_spare_map r13_test_spare_map

eco3_signoff_run:
	@status=0; signoff run signoff/frer_eco3.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_eco3/timing > $(BUILD)/signoff/path_excerpt_eco3.txt \
	  && cat $(BUILD)/signoff/path_excerpt_eco3.txt || status=1; \
	$(MAKE) --no-print-directory eco_signoff_own ECO=eco3 || status=1; \
	pass=0; fail=0; \
	for step in $(ECO3_OWN_MORE); do \
	  if $(MAKE) --no-print-directory $$step R13_PNR=$(BUILD)/eco3/pnr; then pass=$$((pass + 1)); echo "eco3 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "eco3 own $$step: FAIL"; fi; \
	done; \
	if $(MAKE) --no-print-directory eco3_equivalence_fault; then pass=$$((pass + 1)); echo "eco3 own eco3_equivalence_fault: pass"; \
	else fail=$$((fail + 1)); echo "eco3 own eco3_equivalence_fault: FAIL"; fi; \
	echo "eco3 own checks beyond the ECO stages': $$pass passed, $$fail failed"; \
	test $$fail -eq 0 || status=1; \
	exit $$status

eco3_signoff: eco3_layout_all
	@$(MAKE) --no-print-directory eco3_signoff_run
