# FUNCTIONAL ECOS
# Release 1.0's RTL and testbench stay as they are. An ECO's sources are a
# copy under the build folder with its patches applied, listed in its
# design.json. ECO names the release: eco is release 1.1 (the restart ECO on
# release 1.0's routed database), eco2 is release 1.2 (the restart mark on
# release 1.1's) and eco3 is release 1.4 (RM-4 in metal alone on release
# 1.3's). Each stage below serves all three; eco2_* runs it for 1.2 and
# eco3_* (eco3/eco3.mk) for 1.4.

ECO ?= eco
ECO_DIR = $(BUILD)/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = $(ECO)/design.json

ifeq ($(ECO),eco3)
# Release 1.4: the RM-4 change as a metal-only ECO on release 1.3's spare
# cells (eco3/eco3.mk).
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch))
ECO_START = $(BUILD)/r13/pnr
ECO_SETTINGS = flow/eco3_config.tcl
ECO_RELEASE = 1.4
ECO_START_RELEASE = 1.3
ECO_SCAN_SPREAD = 0
ECO_METAL_ONLY = 1
# The nets of key_fetch that the RTL patch changes (flow/spare_map.py):
# request for design review RM-4, eligible for ME-1
ECO_SPARE_CHANGES = request eligible
# Release 1.3's own checks of cells and decap, pointed at the ECO's layout,
# and its floorplan and placement for the floorplan check's faults
ECO_OWN_EXTRA = r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells
ECO_CHECK_EXTRA = R13_PNR=$(ECO_DIR)/pnr
ECO_FLOORPLAN_PNR = $(BUILD)/r13/pnr
else ifeq ($(ECO),g160)
# Release 1.5 is no ECO either: release 1.4's RTL and bench, unchanged,
# laid out afresh at 160 MHz (g160/g160.mk). Its constraints read the grade
# from FRER_GRADE.
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch))
export FRER_GRADE = 160
else ifeq ($(ECO),r18)
# Release 1.8 is no ECO either: release 1.4's RTL with the port admission
# and refused number of r18/rtl.patch, laid out afresh at 140 MHz
# (r18/r18.mk).
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch)) $(sort $(wildcard r18/*.patch))
else ifeq ($(ECO),r19)
# Release 1.9: release 1.8's RTL and bench, unchanged, laid out afresh at
# 160 MHz (r18/r18.mk).
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch)) $(sort $(wildcard r18/*.patch))
ECO_DESIGN = r18/design_160.json
export FRER_GRADE = 160
else ifeq ($(ECO),s512)
# The 512-stream derivative is no ECO either: release 1.4's RTL and bench
# with the stream count at 512 (s512/s512.mk). Its model is patched too.
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch)) $(sort $(wildcard s512/*.patch))
ECO_COPY_EXTRA = model/frer_model_pkg.sv
# A restart latency change goes on top: its RTL as s512/restart/NAME.patch,
# any bench change as s512/restart/NAME_tb.patch.
S512_RESTART ?=
ifneq ($(S512_RESTART),)
ECO_PATCHES += s512/restart/$(S512_RESTART).patch $(wildcard s512/restart/$(S512_RESTART)_tb.patch)
endif
else ifeq ($(ECO),s512_eco)
# Derivative release 1.7: the early fetch of the restart key as a functional
# ECO on release 1.6's routed database (s512/eco/eco.mk). Its RTL and bench
# patches come after the derivative's.
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch)) \
  $(sort $(wildcard eco3/*.patch)) $(sort $(wildcard s512/*.patch)) $(sort $(wildcard s512/eco/*.patch))
ECO_COPY_EXTRA = model/frer_model_pkg.sv
ECO_DESIGN = s512/eco/design.json
# Its layout: the stage of s512/eco/eco.mk (flow/s512_eco.tcl) on release
# 1.6's final database, whose netlist edits build the new clock gates and
# keep the spare cells as they are, then the derivative's stages in the
# ECO's folder with the derivative's settings and the ECO's constraints.
ECO_START = $(BUILD)/s512/pnr
ECO_SETTINGS = flow/s512_eco_config.tcl
ECO_RELEASE = 1.7
ECO_START_RELEASE = 1.6
ECO_SCAN_SPREAD = 0
ECO_OWN_STAGE = 1
ECO_NETLIST_OPTIONS = --clock-gates --prune-new --no-patch-points --rebuild-new-state --keep 'spare_*'
ECO_STAGE_VARS = PNR_OVERRIDES="$(S512_ECO_OVERRIDES)" SYN_MACROS="$(S512_MACROS)"
else ifeq ($(ECO),r13)
# Release 1.3 is no ECO: it lays release 1.2's RTL out afresh (r13/r13.mk)
# and takes only the sources, simulation and synthesis stages from here.
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch)) $(sort $(wildcard r13/*.patch))
else ifeq ($(ECO),eco2)
ECO_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco2/*.patch))
ECO_START = $(BUILD)/eco/pnr
ECO_SETTINGS = flow/eco2_config.tcl
ECO_RELEASE = 1.2
ECO_START_RELEASE = 1.1
ECO_SCAN_SPREAD = 0
ECO_OWN_EXTRA = eco_check_decap eco_test_check_decap
else
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_START = $(BUILD)/pnr
ECO_SETTINGS = flow/eco_config.tcl
ECO_RELEASE = 1.1
ECO_START_RELEASE = 1.0
# The restart ECO puts each new flop into the chain of its nearest
# neighbour, so its core chains hold 601 to 643 flops where the release's
# stitching gives 607 or 608. The chain trace allows that spread there.
ECO_SCAN_SPREAD = 40
endif
ECO_SOURCES = $(shell jq -r '.files[], .bench.files[]' $(ECO_DESIGN) 2>/dev/null | grep '^$(ECO_SRC)/')

.PHONY: eco_sources eco_sim eco_sim_seeds eco_force

# The copy is made anew whenever a source or a patch changes its content.
$(ECO_DIR)/sources.md5: eco_force
	@mkdir -p $(@D)
	@md5sum rtl/*.sv tb/*.sv $(ECO_COPY_EXTRA) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_force:

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.md5
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@$(foreach file,$(ECO_COPY_EXTRA),mkdir -p $(ECO_SRC)/$(dir $(file)) && cp $(file) $(ECO_SRC)/$(file) &&) true
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco_sources: $(ECO_DIR)/sources.done

$(ECO_SOURCES): $(ECO_DIR)/sources.done

eco_sim: eco_sources
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/sim

eco_sim_seeds: eco_sources
	@$(MAKE) --no-print-directory sim_seeds DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/sim

# SYNTHESIS OF THE PATCHED RTL
ECO_SYN = $(ECO_DIR)/syn/frer.v

.PHONY: eco_synth eco_netlist eco_layout eco_repair eco_final eco_gds eco_views eco_equivalence

eco_synth: eco_sources
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYN_DIR=$(ECO_DIR)/syn

# NETLIST EDITS
# The routed netlist of the start release against the new synthesis. The edits
# are written as database commands for the layout stage.
ECO_PNR = $(ECO_DIR)/pnr
ECO_LIBERTY = $(STDCELL_LIB) $(MACRO_LIBS)
ECO_SCAN_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1

$(ECO_PNR)/%.md5: eco_force
	@mkdir -p $(@D)
	@md5sum $(filter-out eco_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifeq ($(ECO_METAL_ONLY),1)
# A metal-only ECO takes free spare cells of the start layout. The map
# finds the nets of the change by name and structure, checks that the new
# synthesis forms the same function, and writes the pin moves.
ECO_SPARE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
$(ECO_PNR)/eco_patch.md5: flow/spare_map.py $(ECO_START)/frer_final.v $(ECO_START)/final.def $(ECO_SYN)
$(ECO_PNR)/eco_patch.tcl: $(ECO_PNR)/eco_patch.md5
	@rm -f $@
	python3 flow/spare_map.py --netlist $(ECO_START)/frer_final.v --def $(ECO_START)/final.def \
	  --liberty $(ECO_SPARE_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --lef $(ECO_SPARE_KIT)/lef/sg13g2_stdcell.lef \
	  --synth $(ECO_SYN) --changes $(ECO_SPARE_CHANGES) --tcl $@.new --out $(ECO_PNR)/spare_map.txt \
	  > $(ECO_PNR)/eco_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/eco_netlist.log; exit 1; }
	@mv $@.new $@
	@sed -n '/^THE CHANGE IN THE NEW SYNTHESIS/,$$p' $(ECO_PNR)/spare_map.txt
else
$(ECO_PNR)/eco_patch.md5: flow/eco_netlist.py $(ECO_START)/frer_final.v $(ECO_START)/final.def $(ECO_SYN)
$(ECO_PNR)/eco_patch.tcl: $(ECO_PNR)/eco_patch.md5
	@rm -f $@
	python3 flow/eco_netlist.py --routed $(ECO_START)/frer_final.v --def $(ECO_START)/final.def \
	  --synth $(ECO_SYN) $(addprefix --liberty ,$(ECO_LIBERTY)) --scan-map "$(ECO_SCAN_MAP)" $(ECO_NETLIST_OPTIONS) \
	  --tcl $@.new --report $(ECO_PNR)/eco_netlist.txt > $(ECO_PNR)/eco_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/eco_netlist.log; exit 1; }
	@mv $@.new $@
	@grep '^eco_netlist: [a-z]' $(ECO_PNR)/eco_netlist.log
endif

eco_netlist: $(ECO_PNR)/eco_patch.tcl

# LAYOUT STAGE
# Starts from the start release's final database and writes the ECO's
# routed database as 6_route.odb in its own folder. The release's repair, final,
# GDS and view stages then run there as they do for the release.
ifeq ($(ECO_METAL_ONLY),1)
# A metal-only ECO: the pin moves and the cut of the wires that lose pins
# on the start layout's DEF, the router in a scratch layout where every
# other net is held, the splice of its wires, and the checks and timing of
# the spliced layout, which serves as both the routed and the repaired
# stage, since no cell may change.
ECO_METAL_SETTING = $(shell sed -n -e 's/^set $(1) {\([^}]*\)}.*/\1/p' -e 's/^set $(1) \([^ {]*\).*/\1/p' $(ECO_SETTINGS))
ECO_METAL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach master,2P_256x32 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(master)_c2_bm_bist.lef)
ECO_METAL = python3 flow/eco_metal.py
ECO_METAL_ARGS = $(addprefix --lef ,$(ECO_METAL_LEFS)) --layers "$(call ECO_METAL_SETTING,eco_metal_layers)"

$(ECO_PNR)/6_eco.md5: $(PNR_SETTINGS) $(PNR_HOOKS) tools/metal_eco_hooks.tcl flow/corners.tcl $(ECO_SETTINGS) \
  flow/eco_metal.py flow/eco_metal_route.tcl \
  flow/eco_metal.tcl flow/eco_dont_touch.tcl $(ECO_PNR)/eco_patch.tcl $(ECO_START)/final.def $(ECO_START)/8_final.odb \
  $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC) $(PNR_RULES)
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(ECO_PNR)/6_route.odb: $(ECO_PNR)/6_eco.md5
	@rm -f $@ $(ECO_PNR)/7_eco.odb
	@echo "pnr: eco (metal only)"
	@start=$$(date +%s); log=$(ECO_PNR)/6_eco.log; \
	PNR_DIR=$(ECO_PNR) ECO_START_ODB=$(ECO_START)/8_final.odb ECO_DONT_TOUCH=$(ECO_PNR)/6_eco_dont_touch.txt \
	  $(PNR_RUN) flow/eco_dont_touch.tcl > $$log 2>&1 \
	&& $(ECO_METAL) prepare --start $(ECO_START)/final.def --edits $(ECO_PNR)/eco_patch.tcl $(ECO_METAL_ARGS) \
	  --margin $(call ECO_METAL_SETTING,eco_hold_margin) --patched $(ECO_PNR)/6_eco_patched.def \
	  --scratch $(ECO_PNR)/6_eco_scratch.def --plan $(ECO_PNR)/6_eco_plan.json >> $$log 2>&1 \
	  && PNR_DIR=$(ECO_PNR) ECO_SETTINGS=$(ECO_SETTINGS) ECO_HOOKS=tools/metal_eco_hooks.tcl \
	    ECO_SCRATCH_DEF=$(ECO_PNR)/6_eco_scratch.def \
	    ECO_ROUTED_DEF=$(ECO_PNR)/6_eco_routed.def ECO_SCRATCH_DRC=$(ECO_PNR)/6_eco_scratch_drc.rpt \
	    $(PNR_RUN) flow/eco_metal_route.tcl >> $$log 2>&1 \
	  && $(ECO_METAL) splice --patched $(ECO_PNR)/6_eco_patched.def --routed $(ECO_PNR)/6_eco_routed.def \
	    --plan $(ECO_PNR)/6_eco_plan.json --out $(ECO_PNR)/6_eco.def $(ECO_METAL_ARGS) \
	    --route-layers "$(call ECO_METAL_SETTING,eco_route_layers)" >> $$log 2>&1 \
	  && PNR_DIR=$(ECO_PNR) ECO_SETTINGS=$(ECO_SETTINGS) ECO_METAL_DEF=$(ECO_PNR)/6_eco.def \
	    ECO_DONT_TOUCH=$(ECO_PNR)/6_eco_dont_touch.txt \
	    $(PNR_RUN) flow/eco_metal.tcl >> $$log 2>&1 \
	  || { tail -n 30 $$log; rm -f $@ $(ECO_PNR)/7_eco.odb; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(ECO_PNR)/6_eco.time
	@echo "pnr: eco done in $$(cat $(ECO_PNR)/6_eco.time) s"
	@grep '^eco\(_metal\)*: ' $(ECO_PNR)/6_eco.log | grep -v 'rx_clk'
endif
else ifneq ($(ECO_OWN_STAGE),1)
# (An ECO with ECO_OWN_STAGE=1 has its layout stage in its own make file.)
$(ECO_PNR)/6_eco.md5: $(PNR_SETTINGS) $(PNR_HOOKS) tools/eco_hooks.tcl flow/corners.tcl flow/eco_config.tcl $(ECO_SETTINGS) \
  flow/eco_restart.tcl flow/ring_repair.tcl $(ECO_PNR)/eco_patch.tcl $(ECO_START)/8_final.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) \
  $(PNR_RC) $(PNR_RULES)
# Only in the outer make: the release's stages in the ECO's folder take
# this database as made.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(ECO_PNR)/6_route.odb: $(ECO_PNR)/6_eco.md5
	@rm -f $@
	@echo "pnr: eco"
	@PNR_DIR=$(ECO_PNR) ECO_HOOKS=tools/eco_hooks.tcl ECO_SETTINGS=$(ECO_SETTINGS) \
	  ECO_START_ODB=$(ECO_START)/8_final.odb ECO_START_SPEF=$(ECO_START)/final \
	  ECO_PATCH=$(ECO_PNR)/eco_patch.tcl /usr/bin/time -f %e -o $(ECO_PNR)/6_eco.time \
	  $(PNR_RUN) flow/eco_restart.tcl > $(ECO_PNR)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/6_eco.log; rm -f $@; exit 1; }
	@echo "pnr: eco done in $$(cat $(ECO_PNR)/6_eco.time) s"
	@grep '^eco: ' $(ECO_PNR)/6_eco.log | grep -v 'rx_clk'
endif
endif

eco_layout: $(ECO_PNR)/6_route.odb

# The release's later stages, in the ECO's folder, with its routed stage taken as made
ECO_STAGES = $(MAKE) --no-print-directory -o $(ECO_PNR)/6_route.odb PNR_DIR=$(ECO_PNR) $(ECO_STAGE_VARS)
ifeq ($(ECO_METAL_ONLY),1)
ECO_STAGES += -o $(ECO_PNR)/7_eco.odb PNR_OVERRIDES=flow/r13_config.tcl
endif

eco_repair: eco_layout
	@$(ECO_STAGES) eco

eco_final: eco_layout
	@$(ECO_STAGES) final

eco_gds: eco_layout
	@$(ECO_STAGES) gds

eco_views: eco_layout
	@$(ECO_STAGES) views

# The view read-back and its planted faults on the ECO's views
.PHONY: eco_check_views eco_test_check_views
eco_check_views eco_test_check_views:
	@$(ECO_STAGES) $(patsubst eco_%,%,$@)

$(ECO_START)/frer_final.v $(ECO_START)/final.def: $(ECO_START)/8_final.odb ;

# Only in the outer make, since the synthesis target's own make has this
# file as its netlist.
ifneq ($(abspath $(SYN_DIR)),$(abspath $(ECO_DIR)/syn))
$(ECO_SYN): eco_synth ;
endif

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with scan held off.
eco_equivalence: eco_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(ECO_DESIGN) SYN_DIR=$(ECO_DIR)/syn \
	  EQ_NETLIST=$(ECO_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/$(ECO)/eq

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's checks, pointed at the ECO's folder, netlist and sources.
# The floorplan check runs in its mode for a routed layout.
ECO_OWN = eco_check_floorplan eco_test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  $(ECO_OWN_EXTRA)
ECO_CHECK_VARS = PNR_DIR=$(ECO_PNR) SCAN_NETLIST=$(ECO_PNR)/frer_final.v DESIGN_JSON=$(ECO_DESIGN) \
  XCHECK_NETLIST=$(ECO_PNR)/frer_final.v CHECK_DIR=$(ECO_DIR)/simcheck SCAN_SPREAD=$(ECO_SCAN_SPREAD) $(ECO_CHECK_EXTRA)

.PHONY: eco_check_floorplan eco_test_check_floorplan eco_check_decap eco_test_check_decap eco_signoff_own eco_pictures

# Release 1.2 makes the decap up to the layout's target, which sign-off
# carries no figure for. The fault takes the larger decap cells out of a
# copy of the DEF.
eco_check_decap:
	python3 flow/check_decap.py --def $(ECO_PNR)/final.def --settings flow/config.tcl

eco_test_check_decap:
	@mkdir -p $(ECO_PNR)/check_decap_fault
	grep -v ' sg13g2_decap_8 ' $(ECO_PNR)/final.def > $(ECO_PNR)/check_decap_fault/final.def
	@if python3 flow/check_decap.py --def $(ECO_PNR)/check_decap_fault/final.def --settings flow/config.tcl \
	  > $(ECO_PNR)/check_decap_fault/run.log 2>&1; then \
	  echo "eco_test_check_decap: the check passed a layout without its decap_8 cells"; exit 1; fi
	@grep -q 'under the target' $(ECO_PNR)/check_decap_fault/run.log \
	  || { echo "eco_test_check_decap: the check failed for another reason"; cat $(ECO_PNR)/check_decap_fault/run.log; exit 1; }
	@echo "eco_test_check_decap: $$(grep 'under the target' $(ECO_PNR)/check_decap_fault/run.log)"

eco_check_floorplan:
	@PNR_CHECK_STAGE=routed PNR_CHECK_DEF=$(ECO_PNR)/final.def PNR_DIR=$(ECO_PNR) $(PNR_OPENROAD) \
	  flow/check_floorplan.tcl > $(ECO_PNR)/check_routed.log 2>&1; status=$$?; \
	  grep -v '^\[INFO ODB' $(ECO_PNR)/check_routed.log; exit $$status

ECO_FLOORPLAN_PNR ?= $(BUILD)/pnr
eco_test_check_floorplan:
	PNR_DIR=$(ECO_PNR) python3 tests/check_floorplan/run_faults.py --floorplan $(ECO_FLOORPLAN_PNR)/1_floorplan.def \
	  --placed $(ECO_FLOORPLAN_PNR)/4_place.def --routed $(ECO_PNR)/final.def --work $(ECO_PNR)/check_faults

eco_signoff_own:
	@pass=0; fail=0; \
	for step in $(ECO_OWN); do \
	  if $(ECO_STAGES) $$step $(ECO_CHECK_VARS); then pass=$$((pass + 1)); echo "eco own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "eco own $$step: FAIL"; fi; \
	done; \
	echo "eco own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The congestion picture shows the ECO's incremental global route.
eco_pictures: eco_final
	cp $(ECO_PNR)/6_eco_congestion.rpt $(ECO_PNR)/6_route_congestion.rpt
	@$(ECO_STAGES) route_pictures

# FROZEN TABLE
$(ECO_PNR)/frozen.toml: flow/eco_frozen.py $(ECO_START)/final.def $(ECO_PNR)/final.def
	python3 flow/eco_frozen.py --start $(ECO_START)/final.def --start-path $(patsubst $(BUILD)/%,build/%,$(ECO_START))/final.def \
	  --eco $(ECO_PNR)/final.def --release $(ECO_RELEASE) --start-release $(ECO_START_RELEASE) -o $@

$(ECO_PNR)/final.def: eco_final ;

.PHONY: eco_frozen
eco_frozen: $(ECO_PNR)/frozen.toml
	cp $(ECO_PNR)/frozen.toml signoff/frer_$(ECO)_frozen.toml

# RELEASE 1.2
# Each eco2_* target is the eco_* stage for release 1.2. Its layout starts
# from release 1.1's final database, which the outer make builds first.
ECO2_SOURCE_STAGES = sources sim sim_seeds synth
ECO2_LAYOUT_STAGES = netlist layout repair final gds views equivalence check_floorplan test_check_floorplan \
  signoff_own pictures frozen signoff

.PHONY: $(addprefix eco2_,$(ECO2_SOURCE_STAGES) $(ECO2_LAYOUT_STAGES))

$(addprefix eco2_,$(ECO2_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst eco2_%,%,$@) ECO=eco2

$(addprefix eco2_,$(ECO2_LAYOUT_STAGES)):
	@$(MAKE) --no-print-directory eco_final ECO=eco
	@$(MAKE) --no-print-directory eco_$(patsubst eco2_%,%,$@) ECO=eco2
