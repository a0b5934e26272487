# RELEASES 1.8 AND 1.9: THE FRAME NUMBER MEND OF THE 256-STREAM PART
# Release 1.4's RTL with r18/rtl.patch (a port admits a frame only while
# fewer than 32 of its keys wait for their descriptors to be taken, and a
# frame numbered like the port's latest refused frame is refused until an
# admitted frame commits), laid out afresh by release 1.5's flow on release
# 1.4's outline, pins and pin order: release 1.8 at 140 MHz (r18_*,
# settings flow/r13_config.tcl then flow/r18_config.tcl) and release 1.9
# at 160 MHz (r19_*, flow/r13_config.tcl then flow/g160_config.tcl). Each
# r18_* and r19_* target is the release 1.0 target of the same name there.

# RELEASE 1.8 (140 MHz)

R18_DIR = $(BUILD)/r18
R18_DESIGN = r18/design.json
R18_SYN = $(R18_DIR)/syn/frer.v
R18_PNR = $(R18_DIR)/pnr
R18_SETTINGS = flow/r13_config.tcl flow/r18_config.tcl
R18_PINS = flow/r13_pins.tcl
R18_STAGES = FRER_GRADE=140 $(MAKE) --no-print-directory PNR_DIR=$(R18_PNR) PNR_NETLIST=$(R18_SYN) \
  PNR_OVERRIDES="$(R18_SETTINGS)" PNR_FLOORPLAN_INPUTS=$(R18_PINS) DESIGN_JSON=$(R18_DESIGN) SYN_DIR=$(R18_DIR)/syn

R18_SOURCE_STAGES = sources sim sim_seeds synth
R18_LAYOUT_STAGES = floorplan place place_report place_pictures cts route eco final gds views route_pictures \
  cell_classes scan_hold wire_length check_floorplan test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views spare_pictures

.PHONY: $(addprefix r18_,$(R18_SOURCE_STAGES) $(R18_LAYOUT_STAGES))

$(addprefix r18_,$(R18_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst r18_%,%,$@) ECO=r18

# Only in the outer make: eco/eco.mk names the netlist's recipe under
# ECO=r18, and the synthesis target's own make has it as its netlist.
ifneq ($(ECO),r18)
ifneq ($(abspath $(SYN_DIR)),$(abspath $(R18_DIR)/syn))
$(R18_SYN): r18_synth ;
endif
endif

$(addprefix r18_,$(R18_LAYOUT_STAGES)): $(R18_SYN)
	@$(R18_STAGES) $(patsubst r18_%,%,$@)

# PATH CLASSES
# Every setup endpoint of the placed (or routed) layout at the slow corner
# in functional mode, by unit and by path class, with the worst path of
# each class and the slack histogram (flow/report_classes.tcl and
# flow/path_classes.py). R18_CLASS_STAGE names the database.
R18_CLASS_STAGE ?= 4_place
.PHONY: r18_classes
r18_classes: $(R18_SYN)
	@$(R18_STAGES) $(R18_PNR)/$(R18_CLASS_STAGE).odb
	@FRER_GRADE=140 PNR_DIR=$(R18_PNR) PNR_NETLIST=$(R18_SYN) PNR_OVERRIDES="$(R18_SETTINGS)" \
	  PNR_CLASS_STAGE=$(R18_CLASS_STAGE) $(PNR_RUN) flow/report_classes.tcl \
	  > $(R18_PNR)/classes_$(R18_CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(R18_PNR)/classes_$(R18_CLASS_STAGE).log; exit 1; }
	python3 flow/path_classes.py --endpoints $(R18_PNR)/classes_$(R18_CLASS_STAGE).tsv \
	  --paths $(R18_PNR)/classes_$(R18_CLASS_STAGE)_paths.json --period 7.143 \
	  > $(R18_PNR)/classes_$(R18_CLASS_STAGE).txt
	@cat $(R18_PNR)/classes_$(R18_CLASS_STAGE).txt

# EQUIVALENCE
# The placed netlist (in CI) and the final netlist against the release's RTL,
# with scan held off.
.PHONY: r18_place_equivalence r18_equivalence r18_equivalence_fault
r18_place_equivalence: r18_place
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R18_DESIGN) SYN_DIR=$(R18_DIR)/syn \
	  EQ_NETLIST=$(R18_PNR)/frer_place.v EQ_DIR=$(realpath $(BUILD))/r18/eq_place

r18_equivalence: r18_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R18_DESIGN) SYN_DIR=$(R18_DIR)/syn \
	  EQ_NETLIST=$(R18_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r18/eq

# The fault makes the buffer on dsc_valid an inverter in a copy of the final
# netlist (tests/g160/invert_output.py, release 1.5's fault), which must
# not prove equal.
R18_EQ_FAULT = $(R18_DIR)/eqfault
r18_equivalence_fault: r18_final
	@rm -rf $(R18_EQ_FAULT) && mkdir -p $(R18_EQ_FAULT)
	python3 tests/g160/invert_output.py --netlist $(R18_PNR)/frer_final.v --port dsc_valid \
	  -o $(R18_EQ_FAULT)/frer_final.v
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R18_DESIGN) SYN_DIR=$(R18_DIR)/syn \
	    EQ_NETLIST=$(R18_EQ_FAULT)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r18/eqfault/eq \
	    > $(R18_EQ_FAULT)/eq.log 2>&1; then \
	  echo "r18_equivalence_fault: the netlist with an inverter on dsc_valid proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(R18_EQ_FAULT)/eq.log \
	  || { echo "r18_equivalence_fault: the check failed for another reason"; tail -n 20 $(R18_EQ_FAULT)/eq.log; exit 1; }
	@echo "r18_equivalence_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(R18_EQ_FAULT)/eq.log | head -1)"

# SPARE CELL LIST
# The spare cell table of the release, written for the integration notes.
.PHONY: r18_spare_list
r18_spare_list: r18_final
	python3 flow/spare_list.py --def $(R18_PNR)/final.def --netlist $(R18_PNR)/frer_final.v --release 1.8 \
	  > $(R18_PNR)/spare_cells.rst.new
	@mv $(R18_PNR)/spare_cells.rst.new $(R18_PNR)/spare_cells.rst
	@tail -n 1 $(R18_PNR)/spare_cells.rst

# OWN CHECKS
# Release 1.5's own checks on the release's layout, with the clock check's
# own 0.6 ns skew bound of every domain (release 1.5's tighter core bound
# is a 160 MHz figure) and the release's cell bound.
R18_CELL_BOUND = 33000
R18_OWN = r18_check_floorplan r18_test_check_floorplan r18_check_clocks r18_test_check_clocks r18_check_top_metal \
  r18_test_check_top_metal r18_check_views r18_test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells
R18_CHECK_VARS = PNR_DIR=$(R18_PNR) PNR_NETLIST=$(R18_SYN) PNR_OVERRIDES="$(R18_SETTINGS)" \
  PNR_FLOORPLAN_INPUTS=$(R18_PINS) SCAN_NETLIST=$(R18_PNR)/frer_final.v DESIGN_JSON=$(R18_DESIGN) \
  SYN_DIR=$(R18_DIR)/syn XCHECK_NETLIST=$(R18_PNR)/frer_final.v CHECK_DIR=$(R18_DIR)/simcheck \
  R13_PNR=$(R18_PNR) R13_CELL_BOUND=$(R18_CELL_BOUND)

.PHONY: r18_signoff_own r18_layout_all r18_signoff_run r18_signoff r18_paths
r18_signoff_own:
	@pass=0; fail=0; \
	for step in $(R18_OWN); do \
	  if FRER_GRADE=140 $(MAKE) --no-print-directory $$step $(R18_CHECK_VARS); then \
	    pass=$$((pass + 1)); echo "r18 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "r18 own $$step: FAIL"; fi; \
	done; \
	echo "r18 own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# The frozen table holds ports, pins and outline to release 1.5's final
# layout, which is built first.
r18_layout_all: $(R18_SYN)
	$(MAKE) --no-print-directory g160_final
	$(MAKE) --no-print-directory r18_final r18_gds r18_views r18_place_pictures r18_route_pictures r18_cell_classes \
	  r18_scan_hold r18_wire_length r18_spare_pictures r18_spare_list r18_equivalence r18_equivalence_fault
	$(MAKE) --no-print-directory r18_classes R18_CLASS_STAGE=8_final

r18_signoff_run:
	@status=0; signoff run signoff/frer_r18.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_r18/timing > $(BUILD)/signoff/path_excerpt_r18.txt \
	  && cat $(BUILD)/signoff/path_excerpt_r18.txt || status=1; \
	$(MAKE) --no-print-directory r18_classes_signoff || status=1; \
	$(MAKE) --no-print-directory r18_signoff_own || status=1; \
	exit $$status

r18_signoff: r18_layout_all
	@$(MAKE) --no-print-directory r18_signoff_run

# Release 1.8's patched RTL and testbench under its configuration
.PHONY: signoff-r18-bench
signoff-r18-bench: r18_sources
	signoff run signoff/frer_r18.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_r18_bench

# The worst path of each class from the flow against sign-off's report of
# the same layout, slow corner, functional mode
.PHONY: r18_classes_signoff
r18_classes_signoff:
	python3 flow/path_classes.py --endpoints $(R18_PNR)/classes_8_final.tsv \
	  --paths $(R18_PNR)/classes_8_final_paths.json --period 7.143 \
	  --signoff $(BUILD)/signoff/frer_r18/timing/func/slow_1p08V_125C/setup.rpt \
	  | sed -n '/^FLOW AGAINST/,/^$$/p'

# RELEASE 1.9 (160 MHz)

R19_DIR = $(BUILD)/r19
R19_DESIGN = r18/design_160.json
R19_SYN = $(R19_DIR)/syn/frer.v
R19_PNR = $(R19_DIR)/pnr
R19_SETTINGS = flow/r13_config.tcl flow/g160_config.tcl
R19_PINS = flow/r13_pins.tcl
R19_STAGES = FRER_GRADE=160 CHECK_CLOCKS_CORE_SKEW=$(R19_CORE_SKEW) $(MAKE) --no-print-directory PNR_DIR=$(R19_PNR) PNR_NETLIST=$(R19_SYN) \
  PNR_OVERRIDES="$(R19_SETTINGS)" PNR_FLOORPLAN_INPUTS=$(R19_PINS) DESIGN_JSON=$(R19_DESIGN) SYN_DIR=$(R19_DIR)/syn

R19_SOURCE_STAGES = sources sim sim_seeds synth
R19_LAYOUT_STAGES = floorplan place place_report place_pictures cts route eco final gds views route_pictures \
  cell_classes scan_hold wire_length check_floorplan test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views spare_pictures

.PHONY: $(addprefix r19_,$(R19_SOURCE_STAGES) $(R19_LAYOUT_STAGES))

$(addprefix r19_,$(R19_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst r19_%,%,$@) ECO=r19

# Only in the outer make: eco/eco.mk names the netlist's recipe under
# ECO=r19, and the synthesis target's own make has it as its netlist.
ifneq ($(ECO),r19)
ifneq ($(abspath $(SYN_DIR)),$(abspath $(R19_DIR)/syn))
$(R19_SYN): r19_synth ;
endif
endif

$(addprefix r19_,$(R19_LAYOUT_STAGES)): $(R19_SYN)
	@$(R19_STAGES) $(patsubst r19_%,%,$@)

# PATH CLASSES
# Every setup endpoint of the placed (or routed) layout at the slow corner
# in functional mode, by unit and by path class, with the worst path of
# each class and the slack histogram (flow/report_classes.tcl and
# flow/path_classes.py). R19_CLASS_STAGE names the database.
R19_CLASS_STAGE ?= 4_place
.PHONY: r19_classes
r19_classes: $(R19_SYN)
	@$(R19_STAGES) $(R19_PNR)/$(R19_CLASS_STAGE).odb
	@FRER_GRADE=160 PNR_DIR=$(R19_PNR) PNR_NETLIST=$(R19_SYN) PNR_OVERRIDES="$(R19_SETTINGS)" \
	  PNR_CLASS_STAGE=$(R19_CLASS_STAGE) $(PNR_RUN) flow/report_classes.tcl \
	  > $(R19_PNR)/classes_$(R19_CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(R19_PNR)/classes_$(R19_CLASS_STAGE).log; exit 1; }
	python3 flow/path_classes.py --endpoints $(R19_PNR)/classes_$(R19_CLASS_STAGE).tsv \
	  --paths $(R19_PNR)/classes_$(R19_CLASS_STAGE)_paths.json --period 6.25 \
	  > $(R19_PNR)/classes_$(R19_CLASS_STAGE).txt
	@cat $(R19_PNR)/classes_$(R19_CLASS_STAGE).txt

# EQUIVALENCE
# The placed netlist (in CI) and the final netlist against the release's RTL,
# with scan held off.
.PHONY: r19_place_equivalence r19_equivalence r19_equivalence_fault
r19_place_equivalence: r19_place
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R19_DESIGN) SYN_DIR=$(R19_DIR)/syn \
	  EQ_NETLIST=$(R19_PNR)/frer_place.v EQ_DIR=$(realpath $(BUILD))/r19/eq_place

r19_equivalence: r19_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R19_DESIGN) SYN_DIR=$(R19_DIR)/syn \
	  EQ_NETLIST=$(R19_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r19/eq

# The fault makes the buffer on dsc_valid an inverter in a copy of the final
# netlist (tests/g160/invert_output.py, release 1.5's fault), which must
# not prove equal.
R19_EQ_FAULT = $(R19_DIR)/eqfault
r19_equivalence_fault: r19_final
	@rm -rf $(R19_EQ_FAULT) && mkdir -p $(R19_EQ_FAULT)
	python3 tests/g160/invert_output.py --netlist $(R19_PNR)/frer_final.v --port dsc_valid \
	  -o $(R19_EQ_FAULT)/frer_final.v
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R19_DESIGN) SYN_DIR=$(R19_DIR)/syn \
	    EQ_NETLIST=$(R19_EQ_FAULT)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r19/eqfault/eq \
	    > $(R19_EQ_FAULT)/eq.log 2>&1; then \
	  echo "r19_equivalence_fault: the netlist with an inverter on dsc_valid proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(R19_EQ_FAULT)/eq.log \
	  || { echo "r19_equivalence_fault: the check failed for another reason"; tail -n 20 $(R19_EQ_FAULT)/eq.log; exit 1; }
	@echo "r19_equivalence_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(R19_EQ_FAULT)/eq.log | head -1)"

# SPARE CELL LIST
# The spare cell table of the release, written for the integration notes.
.PHONY: r19_spare_list
r19_spare_list: r19_final
	python3 flow/spare_list.py --def $(R19_PNR)/final.def --netlist $(R19_PNR)/frer_final.v --release 1.9 \
	  > $(R19_PNR)/spare_cells.rst.new
	@mv $(R19_PNR)/spare_cells.rst.new $(R19_PNR)/spare_cells.rst
	@tail -n 1 $(R19_PNR)/spare_cells.rst

# OWN CHECKS
# Release 1.5's own checks on the release's layout, with its core skew
# bound in the clock check and its own cell bound.
R19_CORE_SKEW = 0.40
R19_CELL_BOUND = 34000
R19_OWN = r19_check_floorplan r19_test_check_floorplan r19_check_clocks r19_test_check_clocks r19_check_top_metal \
  r19_test_check_top_metal r19_check_views r19_test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells
R19_CHECK_VARS = PNR_DIR=$(R19_PNR) PNR_NETLIST=$(R19_SYN) PNR_OVERRIDES="$(R19_SETTINGS)" \
  PNR_FLOORPLAN_INPUTS=$(R19_PINS) SCAN_NETLIST=$(R19_PNR)/frer_final.v DESIGN_JSON=$(R19_DESIGN) \
  SYN_DIR=$(R19_DIR)/syn XCHECK_NETLIST=$(R19_PNR)/frer_final.v CHECK_DIR=$(R19_DIR)/simcheck \
  R13_PNR=$(R19_PNR) R13_CELL_BOUND=$(R19_CELL_BOUND)

.PHONY: r19_signoff_own r19_layout_all r19_signoff_run r19_signoff r19_paths
r19_signoff_own:
	@pass=0; fail=0; \
	for step in $(R19_OWN); do \
	  if FRER_GRADE=160 CHECK_CLOCKS_CORE_SKEW=$(R19_CORE_SKEW) $(MAKE) --no-print-directory $$step $(R19_CHECK_VARS); then \
	    pass=$$((pass + 1)); echo "r19 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "r19 own $$step: FAIL"; fi; \
	done; \
	echo "r19 own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# SIGN-OFF
# The frozen table holds ports, pins and outline to release 1.5's final
# layout, which is built first.
r19_layout_all: $(R19_SYN)
	$(MAKE) --no-print-directory g160_final
	$(MAKE) --no-print-directory r19_final r19_gds r19_views r19_place_pictures r19_route_pictures r19_cell_classes \
	  r19_scan_hold r19_wire_length r19_spare_pictures r19_spare_list r19_equivalence r19_equivalence_fault
	$(MAKE) --no-print-directory r19_classes R19_CLASS_STAGE=8_final

r19_signoff_run:
	@status=0; signoff run signoff/frer_r19.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_r19/timing > $(BUILD)/signoff/path_excerpt_r19.txt \
	  && cat $(BUILD)/signoff/path_excerpt_r19.txt || status=1; \
	$(MAKE) --no-print-directory r19_classes_signoff || status=1; \
	$(MAKE) --no-print-directory r19_signoff_own || status=1; \
	exit $$status

r19_signoff: r19_layout_all
	@$(MAKE) --no-print-directory r19_signoff_run

# Release 1.9's patched RTL and testbench at 6.25 ns under its configuration
.PHONY: signoff-r19-bench
signoff-r19-bench: r19_sources
	signoff run signoff/frer_r19.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_r19_bench

# The worst path of each class from the flow against sign-off's report of
# the same layout, slow corner, functional mode
.PHONY: r19_classes_signoff
r19_classes_signoff:
	python3 flow/path_classes.py --endpoints $(R19_PNR)/classes_8_final.tsv \
	  --paths $(R19_PNR)/classes_8_final_paths.json --period 6.25 \
	  --signoff $(BUILD)/signoff/frer_r19/timing/func/slow_1p08V_125C/setup.rpt \
	  | sed -n '/^FLOW AGAINST/,/^$$/p'

