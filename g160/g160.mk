# RELEASE 1.5: THE 160 MHZ GRADE
# Release 1.4's RTL (the released patches applied to a copy under the build
# folder), unchanged, laid out afresh by release 1.0's flow on release 1.3's
# floorplan: the same stages and scripts, pointed at the grade's sources,
# settings (flow/r13_config.tcl, then flow/g160_config.tcl) and build
# folder. The constraints read the
# core period and its budgets from FRER_GRADE (constraints/func.sdc), which
# the grade's settings and this file set to 160. Every g160_* target is the
# release 1.0 target of the same name there.

G160_DIR = $(BUILD)/g160
G160_DESIGN = g160/design.json
G160_SYN = $(G160_DIR)/syn/frer.v
G160_PNR = $(G160_DIR)/pnr
G160_SETTINGS = flow/r13_config.tcl flow/g160_config.tcl
G160_PINS = flow/r13_pins.tcl
G160_STAGES = FRER_GRADE=160 CHECK_CLOCKS_CORE_SKEW=$(G160_CORE_SKEW) $(MAKE) --no-print-directory PNR_DIR=$(G160_PNR) PNR_NETLIST=$(G160_SYN) \
  PNR_OVERRIDES="$(G160_SETTINGS)" PNR_FLOORPLAN_INPUTS=$(G160_PINS) DESIGN_JSON=$(G160_DESIGN) SYN_DIR=$(G160_DIR)/syn

G160_SOURCE_STAGES = sources sim sim_seeds synth
G160_LAYOUT_STAGES = floorplan place place_report place_pictures cts route eco final gds views route_pictures \
  cell_classes scan_hold wire_length check_floorplan test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views spare_pictures

.PHONY: $(addprefix g160_,$(G160_SOURCE_STAGES) $(G160_LAYOUT_STAGES))

$(addprefix g160_,$(G160_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst g160_%,%,$@) ECO=g160

# Only in the outer make: eco/eco.mk names the netlist's recipe under
# ECO=g160, and the synthesis target's own make has it as its netlist.
ifneq ($(ECO),g160)
ifneq ($(abspath $(SYN_DIR)),$(abspath $(G160_DIR)/syn))
$(G160_SYN): g160_synth ;
endif
endif

$(addprefix g160_,$(G160_LAYOUT_STAGES)): $(G160_SYN)
	@$(G160_STAGES) $(patsubst g160_%,%,$@)

# PATH CLASSES
# Every setup endpoint of the placed (or routed) layout at the slow corner
# in functional mode, by unit and by path class, with the worst path of
# each class and the slack histogram (flow/report_classes.tcl and
# flow/path_classes.py). G160_CLASS_STAGE names the database.
G160_CLASS_STAGE ?= 4_place
.PHONY: g160_classes
g160_classes: $(G160_SYN)
	@$(G160_STAGES) $(G160_PNR)/$(G160_CLASS_STAGE).odb
	@FRER_GRADE=160 PNR_DIR=$(G160_PNR) PNR_NETLIST=$(G160_SYN) PNR_OVERRIDES="$(G160_SETTINGS)" \
	  PNR_CLASS_STAGE=$(G160_CLASS_STAGE) $(PNR_RUN) flow/report_classes.tcl \
	  > $(G160_PNR)/classes_$(G160_CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(G160_PNR)/classes_$(G160_CLASS_STAGE).log; exit 1; }
	python3 flow/path_classes.py --endpoints $(G160_PNR)/classes_$(G160_CLASS_STAGE).tsv \
	  --paths $(G160_PNR)/classes_$(G160_CLASS_STAGE)_paths.json --period 6.25 \
	  > $(G160_PNR)/classes_$(G160_CLASS_STAGE).txt
	@cat $(G160_PNR)/classes_$(G160_CLASS_STAGE).txt

# SAME RTL
# The grade's sources must equal release 1.4's. The fault changes one line
# of a copy of release 1.4's key_fetch, which the comparison must find.
.PHONY: g160_same_rtl g160_same_rtl_fault
g160_same_rtl: g160_sources eco3_sources
	@diff -r -q $(G160_DIR)/src $(BUILD)/eco3/src && echo "g160_same_rtl: the grade's sources equal release 1.4's"

g160_same_rtl_fault: g160_sources eco3_sources
	@rm -rf $(G160_DIR)/same_rtl_fault && mkdir -p $(G160_DIR)/same_rtl_fault
	@cp -r $(BUILD)/eco3/src $(G160_DIR)/same_rtl_fault/src
	sed -i 's/assign request = key_avail & ~restart_key & ~marked;/assign request = key_avail \& ~restart_key;/' \
	  $(G160_DIR)/same_rtl_fault/src/rtl/key_fetch.sv
	@if cmp -s $(BUILD)/eco3/src/rtl/key_fetch.sv $(G160_DIR)/same_rtl_fault/src/rtl/key_fetch.sv; then \
	  echo "g160_same_rtl_fault: the request line was not found, no fault planted"; exit 1; fi
	@if diff -r -q $(G160_DIR)/src $(G160_DIR)/same_rtl_fault/src > $(G160_DIR)/same_rtl_fault/diff.log; then \
	  echo "g160_same_rtl_fault: the comparison passed a changed key_fetch"; exit 1; fi
	@echo "g160_same_rtl_fault: $$(cat $(G160_DIR)/same_rtl_fault/diff.log)"

# EQUIVALENCE
# The placed netlist (in CI) and the final netlist against the grade's RTL,
# with scan held off.
.PHONY: g160_place_equivalence g160_equivalence g160_equivalence_fault
g160_place_equivalence: g160_place
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(G160_DESIGN) SYN_DIR=$(G160_DIR)/syn \
	  EQ_NETLIST=$(G160_PNR)/frer_place.v EQ_DIR=$(realpath $(BUILD))/g160/eq_place

g160_equivalence: g160_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(G160_DESIGN) SYN_DIR=$(G160_DIR)/syn \
	  EQ_NETLIST=$(G160_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/g160/eq

# The fault makes the buffer on dsc_valid an inverter in a copy of the final
# netlist (tests/g160/invert_output.py), which must not prove equal. A
# NOR2 for a NAND2 in the timeout sweep's counter was tried first: the
# checker had not decided it after 300 s.
G160_EQ_FAULT = $(G160_DIR)/eqfault
g160_equivalence_fault: g160_final
	@rm -rf $(G160_EQ_FAULT) && mkdir -p $(G160_EQ_FAULT)
	python3 tests/g160/invert_output.py --netlist $(G160_PNR)/frer_final.v --port dsc_valid \
	  -o $(G160_EQ_FAULT)/frer_final.v
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=$(G160_DESIGN) SYN_DIR=$(G160_DIR)/syn \
	    EQ_NETLIST=$(G160_EQ_FAULT)/frer_final.v EQ_DIR=$(realpath $(BUILD))/g160/eqfault/eq \
	    > $(G160_EQ_FAULT)/eq.log 2>&1; then \
	  echo "g160_equivalence_fault: the netlist with an inverter on dsc_valid proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(G160_EQ_FAULT)/eq.log \
	  || { echo "g160_equivalence_fault: the check failed for another reason"; tail -n 20 $(G160_EQ_FAULT)/eq.log; exit 1; }
	@echo "g160_equivalence_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(G160_EQ_FAULT)/eq.log | head -1)"

# SPARE CELL LIST
# The spare cell table of the grade, which the integration notes include.
# Sign-off compares the committed copy with this one.
.PHONY: g160_spare_list
g160_spare_list: g160_final
	python3 flow/spare_list.py --def $(G160_PNR)/final.def --netlist $(G160_PNR)/frer_final.v --release 1.5 \
	  > $(G160_PNR)/spare_cells.rst.new
	@mv $(G160_PNR)/spare_cells.rst.new $(G160_PNR)/spare_cells.rst
	@tail -n 1 $(G160_PNR)/spare_cells.rst

# OWN CHECKS
# Release 1.3's checks on the grade's layout, with the grade's core skew
# bound in the clock check and its own cell bound.
G160_CORE_SKEW = 0.40
G160_CELL_BOUND = 34000
G160_OWN = g160_check_floorplan g160_test_check_floorplan g160_check_clocks g160_test_check_clocks g160_check_top_metal \
  g160_test_check_top_metal g160_check_views g160_test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells
G160_CHECK_VARS = PNR_DIR=$(G160_PNR) PNR_NETLIST=$(G160_SYN) PNR_OVERRIDES="$(G160_SETTINGS)" \
  PNR_FLOORPLAN_INPUTS=$(G160_PINS) SCAN_NETLIST=$(G160_PNR)/frer_final.v DESIGN_JSON=$(G160_DESIGN) \
  SYN_DIR=$(G160_DIR)/syn XCHECK_NETLIST=$(G160_PNR)/frer_final.v CHECK_DIR=$(G160_DIR)/simcheck \
  R13_PNR=$(G160_PNR) R13_CELL_BOUND=$(G160_CELL_BOUND)

.PHONY: g160_signoff_own g160_layout_all g160_signoff_run g160_signoff g160_paths
g160_signoff_own:
	@pass=0; fail=0; \
	for step in $(G160_OWN); do \
	  if FRER_GRADE=160 CHECK_CLOCKS_CORE_SKEW=$(G160_CORE_SKEW) $(MAKE) --no-print-directory $$step $(G160_CHECK_VARS); then \
	    pass=$$((pass + 1)); echo "g160 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "g160 own $$step: FAIL"; fi; \
	done; \
	echo "g160 own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# The frozen table holds ports, pins and outline to release 1.4's final
# layout, which is built first.
g160_layout_all: $(G160_SYN)
	$(MAKE) --no-print-directory eco3_final
	$(MAKE) --no-print-directory g160_final g160_gds g160_views g160_place_pictures g160_route_pictures g160_cell_classes \
	  g160_scan_hold g160_wire_length g160_spare_pictures g160_spare_list g160_equivalence g160_equivalence_fault
	$(MAKE) --no-print-directory g160_classes G160_CLASS_STAGE=8_final

g160_signoff_run:
	@status=0; signoff run signoff/frer_g160.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_g160/timing > $(BUILD)/signoff/path_excerpt_g160.txt \
	  && cat $(BUILD)/signoff/path_excerpt_g160.txt || status=1; \
	$(MAKE) --no-print-directory g160_classes_signoff || status=1; \
	$(MAKE) --no-print-directory g160_signoff_own || status=1; \
	exit $$status

g160_signoff: g160_layout_all
	@$(MAKE) --no-print-directory g160_signoff_run

# Release 1.5's patched RTL and testbench at 6.25 ns under its configuration
.PHONY: signoff-g160-bench
signoff-g160-bench: g160_sources
	signoff run signoff/frer_g160.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_g160_bench

# The worst path of each class from the flow against sign-off's report of
# the same layout, slow corner, functional mode
.PHONY: g160_classes_signoff
g160_classes_signoff:
	python3 flow/path_classes.py --endpoints $(G160_PNR)/classes_8_final.tsv \
	  --paths $(G160_PNR)/classes_8_final_paths.json --period 6.25 \
	  --signoff $(BUILD)/signoff/frer_g160/timing/func/slow_1p08V_125C/setup.rpt \
	  | sed -n '/^FLOW AGAINST/,/^$$/p'

# CELLS BY UNIT
# Release 1.4's and the grade's final layouts by unit (flow/unit_cells.py),
# for the release record
UNIT_CELLS = python3 flow/unit_cells.py --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach master,2P_256x32 1P_256x64,--lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef)
.PHONY: g160_unit_cells
g160_unit_cells: g160_final
	@$(MAKE) --no-print-directory eco3_final
	@echo "release 1.4"; $(UNIT_CELLS) --def $(BUILD)/eco3/pnr/final.def
	@echo "release 1.5"; $(UNIT_CELLS) --def $(G160_PNR)/final.def
