# DERIVATIVE RELEASE 1.7
# The early fetch of the restart key: release 1.6's sources with
# s512/eco/rtl.patch and s512/eco/tb.patch on top (eco/eco.mk, ECO=s512_eco),
# laid out as a functional ECO on release 1.6's routed database.

S512_ECO_DIR = $(BUILD)/s512_eco
S512_ECO_DESIGN = s512/eco/design.json
S512_ECO_SYN = $(S512_ECO_DIR)/syn/frer.v
S512_ECO_SDC = constraints/func.sdc constraints/count_crossing.sdc

S512_ECO_SOURCE_STAGES = sources synth

.PHONY: $(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES))

$(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst s512_eco_%,%,$@) ECO=s512_eco SYN_MACROS="$(S512_MACROS)" \
	  SYN_SDC="$(S512_ECO_SDC)"

# FUNCTIONAL ECO ON THE DERIVATIVE'S ROUTED LAYOUT
# Release 1.6's final database (build/s512/pnr, frer_s512) with the new
# logic of s512/eco/rtl.patch added to it and everything else kept: outline,
# ports, pins, the place of every unchanged cell and the clock tree with the
# six early SRAM clocks and their trim. The sources, synthesis and netlist
# edits are eco/eco.mk's with ECO=s512_eco (the edits with the new clock
# gates, spare cells kept out); the layout stage is flow/s512_eco.tcl with
# the settings of flow/s512_eco_config.tcl; the derivative's repair, final,
# GDS and view stages then run in the ECO's folder, build/s512_eco/pnr,
# with the derivative's settings and the ECO's crossing constraints
# (constraints/count_crossing.sdc through flow/s512_eco_sdc.tcl). Every target is
# s512_eco_*.

S512_ECO_PNR = $(S512_ECO_DIR)/pnr
S512_ECO_START = $(BUILD)/s512/pnr
S512_ECO_OVERRIDES = flow/s512_config.tcl flow/s512_eco_sdc.tcl
S512_ECO = $(MAKE) --no-print-directory ECO=s512_eco SYN_MACROS="$(S512_MACROS)" SYN_SDC="$(S512_ECO_SDC)" \
  PNR_OVERRIDES="$(S512_ECO_OVERRIDES)"
# The derivative's stages in the ECO's folder, its routed stage taken as made
S512_ECO_STAGES = $(MAKE) --no-print-directory -o $(S512_ECO_PNR)/6_route.odb PNR_DIR=$(S512_ECO_PNR) \
  PNR_OVERRIDES="$(S512_ECO_OVERRIDES)" SYN_MACROS="$(S512_MACROS)" DESIGN_JSON=$(S512_ECO_DESIGN) \
  SYN_DIR=$(S512_ECO_DIR)/syn PNR_CHECK_FAULTS=groups

S512_ECO_LAYOUT_STAGES = netlist layout repair gds views equivalence pictures frozen

.PHONY: $(addprefix s512_eco_,$(S512_ECO_LAYOUT_STAGES)) s512_eco_final

# Each stage is eco/eco.mk's for ECO=s512_eco. The final layout is held to
# the bounds stated before the run.
$(addprefix s512_eco_,$(S512_ECO_LAYOUT_STAGES)):
	@$(S512_ECO) eco_$(patsubst s512_eco_%,%,$@)

s512_eco_final:
	@$(S512_ECO) eco_final
	@$(MAKE) --no-print-directory s512_eco_check_bounds

ifeq ($(ECO),s512_eco)
# BOUNDS
# Stated before the layout stage from the netlist comparison of the patched
# synthesis (flow/s512_eco_bounds.py plan, its factors there), written to the
# ECO's folder and to the stage's log.
$(ECO_PNR)/eco_bounds.txt: flow/s512_eco_bounds.py $(ECO_PNR)/eco_patch.tcl
	python3 flow/s512_eco_bounds.py plan --report $(ECO_PNR)/eco_netlist.txt --patch $(ECO_PNR)/eco_patch.tcl -o $@

# LAYOUT STAGE
$(ECO_PNR)/6_eco.md5: $(PNR_SETTINGS) $(PNR_HOOKS) tools/eco_hooks.tcl flow/corners.tcl flow/eco_config.tcl $(ECO_SETTINGS) \
  flow/s512_eco.tcl flow/ring_repair.tcl flow/scan_rebalance.tcl flow/eco_decap.tcl constraints/count_crossing.sdc \
  $(ECO_PNR)/eco_patch.tcl $(ECO_PNR)/eco_bounds.txt $(ECO_START)/8_final.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) \
  $(PNR_RC) $(PNR_RULES)
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(ECO_PNR)/6_route.odb: $(ECO_PNR)/6_eco.md5
	@rm -f $@
	@echo "pnr: eco (release 1.7 on release 1.6)"
	@PNR_DIR=$(ECO_PNR) ECO_HOOKS=tools/eco_hooks.tcl ECO_SETTINGS=$(ECO_SETTINGS) \
	  ECO_START_ODB=$(ECO_START)/8_final.odb ECO_START_SPEF=$(ECO_START)/final \
	  ECO_PATCH=$(ECO_PNR)/eco_patch.tcl ECO_BOUNDS=$(ECO_PNR)/eco_bounds.txt \
	  /usr/bin/time -f %e -o $(ECO_PNR)/6_eco.time \
	  $(PNR_RUN) flow/s512_eco.tcl > $(ECO_PNR)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/6_eco.log; rm -f $@; exit 1; }
	@echo "pnr: eco done in $$(cat $(ECO_PNR)/6_eco.time) s"
	@grep '^eco: ' $(ECO_PNR)/6_eco.log | grep -v 'rx_clk\|^eco: gate \|takes .* in place of'
endif
endif

.PHONY: s512_eco_check_bounds s512_eco_test_bounds
s512_eco_check_bounds:
	python3 flow/s512_eco_bounds.py check --bounds $(S512_ECO_PNR)/eco_bounds.txt --start $(S512_ECO_START)/final.def \
	  --eco $(S512_ECO_PNR)/final.def

# The planted fault: a copy of the bounds whose added bound leaves out the
# repair and clock cells (only the edits' own cells), which must fail.
s512_eco_test_bounds:
	@mkdir -p $(S512_ECO_PNR)/bounds_fault
	sed "s/^added_max .*/added_max $$(sed -n 's/^netlist_cells_added //p' $(S512_ECO_PNR)/eco_bounds.txt)/" \
	  $(S512_ECO_PNR)/eco_bounds.txt > $(S512_ECO_PNR)/bounds_fault/eco_bounds.txt
	@if python3 flow/s512_eco_bounds.py check --bounds $(S512_ECO_PNR)/bounds_fault/eco_bounds.txt \
	    --start $(S512_ECO_START)/final.def --eco $(S512_ECO_PNR)/final.def > $(S512_ECO_PNR)/bounds_fault/run.log 2>&1; then \
	  cat $(S512_ECO_PNR)/bounds_fault/run.log; echo "s512_eco_test_bounds: the planted tighter bound passed"; exit 1; fi
	@grep -q '^s512_eco_bounds: added .*: FAIL' $(S512_ECO_PNR)/bounds_fault/run.log \
	  || { cat $(S512_ECO_PNR)/bounds_fault/run.log; echo "s512_eco_test_bounds: failed for another reason"; exit 1; }
	@cat $(S512_ECO_PNR)/bounds_fault/run.log
	@echo "s512_eco_test_bounds: the planted tighter bound was caught"

# NEW FLOPS' CLOCK ARRIVALS
# Every register's clock arrival at each corner on release 1.6's final
# layout and on the ECO's, one session each (flow/s512_eco_arrivals.tcl);
# each new flop must lie within release 1.6's range of its clock.
S512_ECO_ARRIVALS = $(S512_ECO_PNR)/arrivals
.PHONY: s512_eco_arrivals
s512_eco_arrivals:
	@mkdir -p $(S512_ECO_ARRIVALS)
	@for corner in $(PNR_CORNERS); do \
	  ARRIVALS_CORNER=$$corner ARRIVALS_ODB=$(S512_ECO_START)/8_final.odb ARRIVALS_SPEF=$(S512_ECO_START)/final_$$corner.spef \
	    ARRIVALS_OUT=$(S512_ECO_ARRIVALS)/start_$$corner.txt PNR_DIR=$(S512_ECO_START) PNR_NETLIST=unused \
	    PNR_OVERRIDES="flow/s512_config.tcl" $(PNR_RUN) flow/s512_eco_arrivals.tcl > $(S512_ECO_ARRIVALS)/start_$$corner.log 2>&1 \
	    || { tail -n 20 $(S512_ECO_ARRIVALS)/start_$$corner.log; exit 1; }; \
	  ARRIVALS_CORNER=$$corner ARRIVALS_ODB=$(S512_ECO_PNR)/8_final.odb ARRIVALS_SPEF=$(S512_ECO_PNR)/final_$$corner.spef \
	    ARRIVALS_OUT=$(S512_ECO_ARRIVALS)/eco_$$corner.txt PNR_DIR=$(S512_ECO_PNR) PNR_NETLIST=unused \
	    PNR_OVERRIDES="$(S512_ECO_OVERRIDES)" $(PNR_RUN) flow/s512_eco_arrivals.tcl > $(S512_ECO_ARRIVALS)/eco_$$corner.log 2>&1 \
	    || { tail -n 20 $(S512_ECO_ARRIVALS)/eco_$$corner.log; exit 1; }; \
	done
	python3 flow/s512_eco_arrivals.py $(foreach corner,$(PNR_CORNERS),--start $(S512_ECO_ARRIVALS)/start_$(corner).txt \
	  --eco $(S512_ECO_ARRIVALS)/eco_$(corner).txt) --report $(S512_ECO_ARRIVALS)/report.txt

# CLOCK CHECK AND EARLY SRAM CLOCKS ON THE ECO'S LAYOUT
# The project's clock check (core skew at most 0.6 ns over every register
# and SRAM clock pin, insertion at most 3.0 ns core and 2.7 ns each port),
# and the early SRAM clocks per memory and corner, each advance inside the
# window that the report gives.
.PHONY: s512_eco_check_clocks s512_eco_test_check_clocks s512_eco_macro_clocks s512_eco_check_macro_clocks
s512_eco_check_clocks s512_eco_test_check_clocks:
	@$(S512_ECO_STAGES) $(patsubst s512_eco_%,%,$@)

s512_eco_macro_clocks s512_eco_check_macro_clocks: S512_CLOCK_STAGE = 8_final
s512_eco_macro_clocks:
	$(call s512_macro_clocks,$(S512_ECO_PNR),$(S512_ECO_STAGES),$(S512_ECO_OVERRIDES))

s512_eco_check_macro_clocks: s512_eco_macro_clocks
	python3 flow/s512_eco_windows.py $(S512_ECO_PNR)/$(S512_CLOCK_STAGE)_macro_clocks.txt

# KEY BUFFER SEPARATION
# The derivative's separation report and its one-stage fault on the ECO's
# layout, with the word count's own registers and synchronisers.
.PHONY: s512_eco_kbuf_separation s512_eco_test_kbuf_separation
s512_eco_kbuf_separation s512_eco_test_kbuf_separation:
	@$(MAKE) --no-print-directory $(patsubst s512_eco_%,s512_%,$@) S512_SEPARATION_PNR=$(S512_ECO_PNR) \
	  S512_COUNT_REGISTER=wr_count_gray S512_COUNT_SYNC=g_count_sync S512_SETTINGS="$(S512_ECO_OVERRIDES)" \
	  S512_SYN=$(S512_ECO_SYN)

# EQUIVALENCE FAULT
# A copy of the final netlist in which a new register of key_fetch takes its
# data through an added inverter (tests/s512_eco/invert_flop_data.py) must
# not prove equal.
S512_ECO_EQ_FAULT = $(S512_ECO_DIR)/eqfault
.PHONY: s512_eco_equivalence_fault
s512_eco_equivalence_fault:
	@rm -rf $(S512_ECO_EQ_FAULT) && mkdir -p $(S512_ECO_EQ_FAULT)
	python3 tests/s512_eco/invert_flop_data.py --netlist $(S512_ECO_PNR)/frer_final.v -o $(S512_ECO_EQ_FAULT)/frer_final.v
	@if $(S512_ECO) equivalence DESIGN_JSON=$(S512_ECO_DESIGN) SYN_DIR=$(S512_ECO_DIR)/syn \
	    EQ_NETLIST=$(S512_ECO_EQ_FAULT)/frer_final.v EQ_DIR=$(realpath $(BUILD))/s512_eco/eqfault/eq \
	    > $(S512_ECO_EQ_FAULT)/eq.log 2>&1; then \
	  echo "s512_eco_equivalence_fault: the netlist with an inverted data input proved equal"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(S512_ECO_EQ_FAULT)/eq.log \
	  || { echo "s512_eco_equivalence_fault: the check failed for another reason"; tail -n 20 $(S512_ECO_EQ_FAULT)/eq.log; exit 1; }
	@echo "s512_eco_equivalence_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(S512_ECO_EQ_FAULT)/eq.log | head -1)"

# OWN CHECKS ON THE ECO'S LAYOUT
# The derivative's own checks (s512/s512.mk, S512_OWN) pointed at the ECO's
# folder, netlist and sources, and the stage's own: the bounds and their
# planted fault, the new flops' clock arrivals, the early SRAM clocks inside
# their window, the key buffer separation with the word count and its fault,
# and the equivalence fault. The floorplan check runs in its routed mode.
S512_ECO_OWN = s512_eco_check_floorplan s512_eco_test_check_floorplan s512_eco_check_clocks s512_eco_test_check_clocks \
  check_top_metal test_check_top_metal check_views test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells \
  s512_eco_check_bounds s512_eco_test_bounds s512_eco_arrivals s512_eco_check_macro_clocks s512_eco_equivalence_fault \
  s512_eco_kbuf_separation s512_eco_test_kbuf_separation
S512_ECO_CHECK_VARS = ECO=s512_eco PNR_DIR=$(S512_ECO_PNR) SCAN_NETLIST=$(S512_ECO_PNR)/frer_final.v \
  DESIGN_JSON=$(S512_ECO_DESIGN) SYN_DIR=$(S512_ECO_DIR)/syn SYN_MACROS="$(S512_MACROS)" SYN_SDC="$(S512_ECO_SDC)" \
  XCHECK_NETLIST=$(S512_ECO_PNR)/frer_final.v CHECK_DIR=$(S512_ECO_DIR)/simcheck SCAN_SPREAD=0 \
  R13_PNR=$(S512_ECO_PNR) R13_CELL_BOUND=$(S512_CELL_BOUND) R13_MACROS="$(S512_MACROS)" \
  XCHECK_DEFINES=+define+XCHECK_HANDLE_BITS=9 PNR_OVERRIDES="$(S512_ECO_OVERRIDES)"

.PHONY: s512_eco_signoff_own s512_eco_signoff_run s512_eco_signoff s512_eco_layout_all s512_eco_test_check_floorplan \
  s512_eco_check_floorplan
# The floorplan check in its routed mode on the ECO's final DEF, against the
# channel plan of release 1.6's floorplan log, which the ECO keeps
s512_eco_check_floorplan:
	@PNR_CHECK_STAGE=routed PNR_CHECK_DEF=$(S512_ECO_PNR)/final.def PNR_CHECK_PLAN=$(S512_ECO_START)/1_floorplan.log \
	  PNR_DIR=$(S512_ECO_PNR) PNR_OVERRIDES="$(S512_ECO_OVERRIDES)" $(PNR_OPENROAD) flow/check_floorplan.tcl \
	  > $(S512_ECO_PNR)/check_routed.log 2>&1; status=$$?; \
	  grep -v '^\[INFO ODB' $(S512_ECO_PNR)/check_routed.log | tail -n 3; exit $$status

s512_eco_test_check_floorplan:
	PNR_DIR=$(S512_ECO_PNR) python3 tests/check_floorplan/run_faults.py --floorplan $(S512_ECO_START)/1_floorplan.def \
	  --placed $(S512_ECO_START)/4_place.def --routed $(S512_ECO_PNR)/final.def --work $(S512_ECO_PNR)/check_faults \
	  --faults groups

s512_eco_signoff_own:
	@pass=0; fail=0; \
	for step in $(S512_ECO_OWN); do \
	  if $(MAKE) --no-print-directory -o $(S512_ECO_PNR)/6_route.odb $$step $(S512_ECO_CHECK_VARS); then \
	    pass=$$((pass + 1)); echo "s512_eco own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "s512_eco own $$step: FAIL"; fi; \
	done; \
	echo "s512_eco own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

s512_eco_signoff_run:
	@status=0; signoff run signoff/frer_s512_eco.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_s512_eco/timing > $(BUILD)/signoff/path_excerpt_s512_eco.txt \
	  && cat $(BUILD)/signoff/path_excerpt_s512_eco.txt || status=1; \
	$(MAKE) --no-print-directory s512_eco_signoff_own || status=1; \
	exit $$status

# The ECO's final layout with its GDS, views, pictures, equivalence, frozen
# table, early SRAM clocks and new flops' arrivals, from release 1.6's final
# layout (made first, as s512_layout_all makes it)
s512_eco_layout_all:
	$(MAKE) --no-print-directory s512_final
	$(MAKE) --no-print-directory s512_eco_final s512_eco_gds s512_eco_views s512_eco_pictures s512_eco_equivalence
	$(S512_ECO) $(S512_ECO_PNR)/frozen.toml
	$(MAKE) --no-print-directory s512_eco_macro_clocks
	$(MAKE) --no-print-directory s512_eco_arrivals

s512_eco_signoff: s512_eco_layout_all
	@$(MAKE) --no-print-directory s512_eco_signoff_run

# Release 1.7's bench, coverage and mutants in CI
.PHONY: signoff-s512-eco-bench
signoff-s512-eco-bench: s512_eco_sources
	signoff run signoff/frer_s512_eco.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_s512_eco_bench
