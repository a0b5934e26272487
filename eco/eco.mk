# RESTART ECO
# Release 1.0's RTL and testbench stay as they are. The ECO's sources are a
# copy under the build folder with the patches in eco/ applied, listed in
# eco/design.json.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN = eco/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(shell jq -r '.files[], .bench.files[]' $(ECO_DESIGN) 2>/dev/null | grep '^$(ECO_SRC)/')

.PHONY: eco_sources eco_sim eco_sim_seeds eco_force

# The copy is made anew whenever a source or a patch changes its content.
$(ECO_DIR)/sources.md5: eco_force
	@mkdir -p $(@D)
	@md5sum rtl/*.sv tb/*.sv $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco_force:

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.md5
	@rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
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
# The routed netlist of release 1.0 against the new synthesis. The edits
# are written as database commands for the layout stage.
ECO_PNR = $(ECO_DIR)/pnr
ECO_LIBERTY = $(STDCELL_LIB) $(MACRO_LIBS)
ECO_SCAN_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1

$(ECO_PNR)/%.md5: eco_force
	@mkdir -p $(@D)
	@md5sum $(filter-out eco_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PNR)/eco_patch.md5: flow/eco_netlist.py $(BUILD)/pnr/frer_final.v $(BUILD)/pnr/final.def $(ECO_SYN)
$(ECO_PNR)/eco_patch.tcl: $(ECO_PNR)/eco_patch.md5
	@rm -f $@
	python3 flow/eco_netlist.py --routed $(BUILD)/pnr/frer_final.v --def $(BUILD)/pnr/final.def \
	  --synth $(ECO_SYN) $(addprefix --liberty ,$(ECO_LIBERTY)) --scan-map "$(ECO_SCAN_MAP)" \
	  --tcl $@.new --report $(ECO_PNR)/eco_netlist.txt > $(ECO_PNR)/eco_netlist.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/eco_netlist.log; exit 1; }
	@mv $@.new $@
	@grep '^eco_netlist: [a-z]' $(ECO_PNR)/eco_netlist.log

eco_netlist: $(ECO_PNR)/eco_patch.tcl

# LAYOUT STAGE
# Starts from release 1.0's routed database and writes the ECO's routed
# database as 6_route.odb in its own folder. The release's repair, final,
# GDS and view stages then run there as they do for the release.
$(ECO_PNR)/6_eco.md5: $(PNR_SETTINGS) $(PNR_HOOKS) tools/eco_hooks.tcl flow/corners.tcl flow/eco_config.tcl flow/eco_restart.tcl \
  $(ECO_PNR)/eco_patch.tcl $(BUILD)/pnr/8_final.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC) $(PNR_RULES)
# Only in the outer make: the release's stages in the ECO's folder take
# this database as made.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(ECO_PNR)))
$(ECO_PNR)/6_route.odb: $(ECO_PNR)/6_eco.md5
	@rm -f $@
	@echo "pnr: eco"
	@PNR_DIR=$(ECO_PNR) ECO_HOOKS=tools/eco_hooks.tcl ECO_START_ODB=$(BUILD)/pnr/8_final.odb ECO_START_SPEF=$(BUILD)/pnr/final \
	  ECO_PATCH=$(ECO_PNR)/eco_patch.tcl /usr/bin/time -f %e -o $(ECO_PNR)/6_eco.time \
	  $(PNR_RUN) flow/eco_restart.tcl > $(ECO_PNR)/6_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/6_eco.log; rm -f $@; exit 1; }
	@echo "pnr: eco done in $$(cat $(ECO_PNR)/6_eco.time) s"
	@grep '^eco: ' $(ECO_PNR)/6_eco.log | grep -v 'rx_clk'
endif

eco_layout: $(ECO_PNR)/6_route.odb

# The release's later stages, in the ECO's folder, with its routed stage taken as made
ECO_STAGES = $(MAKE) --no-print-directory -o $(ECO_PNR)/6_route.odb PNR_DIR=$(ECO_PNR)

eco_repair: eco_layout
	@$(ECO_STAGES) eco

eco_final: eco_layout
	@$(ECO_STAGES) final

eco_gds: eco_layout
	@$(ECO_STAGES) gds

eco_views: eco_layout
	@$(ECO_STAGES) views

$(BUILD)/pnr/frer_final.v $(BUILD)/pnr/final.def: $(BUILD)/pnr/8_final.odb ;

# Only in the outer make, since the synthesis target's own make has this
# file as its netlist.
ifneq ($(abspath $(SYN_DIR)),$(abspath $(ECO_DIR)/syn))
$(ECO_SYN): eco_synth ;
endif

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with scan held off.
eco_equivalence: eco_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(ECO_DESIGN) SYN_DIR=$(ECO_DIR)/syn \
	  EQ_NETLIST=$(ECO_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/eco/eq

# OWN CHECKS ON THE ECO'S LAYOUT
# The release's checks, pointed at the ECO's folder, netlist and sources.
# The floorplan check runs in its mode for a routed layout.
ECO_OWN = eco_check_floorplan eco_test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views scan_shift scan_shift_fault xcheck xcheck_fault
# The ECO puts each new flop into the chain of its nearest neighbour, so
# its core chains hold 601 to 643 flops where the release's stitching gives
# 607 or 608. The chain trace allows that spread here.
ECO_CHECK_VARS = PNR_DIR=$(ECO_PNR) SCAN_NETLIST=$(ECO_PNR)/frer_final.v DESIGN_JSON=$(ECO_DESIGN) \
  XCHECK_NETLIST=$(ECO_PNR)/frer_final.v CHECK_DIR=$(ECO_DIR)/simcheck SCAN_SPREAD=40

.PHONY: eco_check_floorplan eco_test_check_floorplan eco_signoff_own eco_pictures

eco_check_floorplan:
	@PNR_CHECK_STAGE=routed PNR_CHECK_DEF=$(ECO_PNR)/final.def PNR_DIR=$(ECO_PNR) $(PNR_OPENROAD) \
	  flow/check_floorplan.tcl > $(ECO_PNR)/check_routed.log 2>&1; status=$$?; \
	  grep -v '^\[INFO ODB' $(ECO_PNR)/check_routed.log; exit $$status

eco_test_check_floorplan:
	PNR_DIR=$(ECO_PNR) python3 tests/check_floorplan/run_faults.py --floorplan $(BUILD)/pnr/1_floorplan.def \
	  --placed $(BUILD)/pnr/4_place.def --routed $(ECO_PNR)/final.def --work $(ECO_PNR)/check_faults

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
$(ECO_PNR)/frozen.toml: flow/eco_frozen.py $(BUILD)/pnr/final.def $(ECO_PNR)/final.def
	python3 flow/eco_frozen.py --start $(BUILD)/pnr/final.def --start-path build/pnr/final.def \
	  --eco $(ECO_PNR)/final.def -o $@

$(ECO_PNR)/final.def: eco_final ;

.PHONY: eco_frozen
eco_frozen: $(ECO_PNR)/frozen.toml
	cp $(ECO_PNR)/frozen.toml signoff/frer_eco_frozen.toml
