# PLACE AND ROUTE

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/syn/frer.v
PNR_SDC ?= constraints/func.sdc
PNR_LAYOUT_SDC = constraints/layout.sdc
PNR_THREADS = 4
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_OPENROAD = QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -no_splash -threads $(PNR_THREADS)
# A release's own settings, sourced at the end of flow/config.tcl, and
# files that its floorplan reads
PNR_OVERRIDES ?=
PNR_FLOORPLAN_INPUTS ?=
PNR_SETTINGS = flow/config.tcl $(PNR_OVERRIDES)
PNR_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_DIR PNR_NETLIST PNR_SDC PNR_HOOKS PNR_OVERRIDES

.PHONY: floorplan scan_swap pdn place place_report place_pictures check_floorplan test_check_floorplan pnr_force

floorplan: $(PNR_DIR)/1_floorplan.odb
scan_swap: $(PNR_DIR)/2_scan_swap.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
place_report: $(PNR_DIR)/4_place_summary.txt
place_pictures: $(PNR_DIR)/images/frer_layout.png

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on new content and never on a new date.
$(PNR_DIR)/%.md5: pnr_force
	@mkdir -p $(@D)
	@md5sum $(filter-out pnr_force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

pnr_force:

# One stage: script, stamp, outputs. The log keeps the tool's output, the
# .time file the wall time in seconds.
define pnr_stage
	@rm -f $(PNR_DIR)/$(2).odb $(PNR_DIR)/$(2).def
	@echo "pnr: $(2)"
	@/usr/bin/time -f %e -o $(PNR_DIR)/$(2).time $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/$(2).log; rm -f $(PNR_DIR)/$(2).odb; exit 1; }
	@echo "pnr: $(2) done in $$(cat $(PNR_DIR)/$(2).time) s"
endef

# STAGES
$(PNR_DIR)/1_floorplan.md5: $(PNR_SETTINGS) $(PNR_FLOORPLAN_INPUTS) flow/floorplan.tcl $(PNR_NETLIST) $(PNR_SDC) $(PNR_LAYOUT_SDC)
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.md5
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_scan_swap.md5: $(PNR_SETTINGS) flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb $(PNR_SDC) $(PNR_LAYOUT_SDC)
$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/2_scan_swap.md5
	$(call pnr_stage,scan_swap,2_scan_swap)

$(PNR_DIR)/3_pdn.md5: $(PNR_SETTINGS) flow/pdn.tcl $(PNR_DIR)/2_scan_swap.odb
$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.md5
	$(call pnr_stage,pdn,3_pdn)

$(PNR_DIR)/4_place.md5: $(PNR_SETTINGS) $(PNR_HOOKS) flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/tie_share.tcl $(PNR_DIR)/3_pdn.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC)
$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_place.md5
	$(call pnr_stage,place,4_place)

# REPORTS
$(PNR_DIR)/4_report.md5: $(PNR_SETTINGS) flow/report_place.tcl $(PNR_DIR)/4_place.odb $(PNR_SDC) $(PNR_RC)
$(PNR_DIR)/4_place_summary.txt: $(PNR_DIR)/4_report.md5
	@rm -f $@
	$(PNR_RUN) flow/report_place.tcl > $(PNR_DIR)/4_report.log 2>&1 || { tail -n 30 $(PNR_DIR)/4_report.log; exit 1; }
	@for stage in 1_floorplan 2_scan_swap 3_pdn 4_place; do \
	  echo "runtime $$stage $$(cat $(PNR_DIR)/$$stage.time) s" >> $@; done
	@cat $@

$(PNR_DIR)/images/frer_layout.png: flow/picture.tcl $(PNR_DIR)/4_place.odb
	@mkdir -p $(@D)
	PNR_PICTURE_DEF=$(PNR_DIR)/4_place.def PNR_PICTURE_LAYOUT=$@ \
	PNR_PICTURE_DENSITY=$(PNR_DIR)/images/frer_density.png \
	  $(PNR_OPENROAD) flow/picture.tcl > $(PNR_DIR)/images/picture.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/images/picture.log; rm -f $@; exit 1; }

# CHECKS
check_floorplan: $(PNR_DIR)/4_place.odb
	@for stage in floorplan place; do \
	  def=$(PNR_DIR)/1_floorplan.def; [ $$stage = place ] && def=$(PNR_DIR)/4_place.def; \
	  PNR_CHECK_STAGE=$$stage PNR_CHECK_DEF=$$def $(PNR_OPENROAD) flow/check_floorplan.tcl \
	    > $(PNR_DIR)/check_$$stage.log 2>&1; status=$$?; \
	  grep -v '^\[INFO ODB' $(PNR_DIR)/check_$$stage.log; [ $$status -eq 0 ] || exit 1; done

# A layout of macro groups sets PNR_CHECK_FAULTS=groups for the group faults.
PNR_CHECK_FAULTS ?= stack

test_check_floorplan: $(PNR_DIR)/4_place.odb
	python3 tests/check_floorplan/run_faults.py --floorplan $(PNR_DIR)/1_floorplan.def \
	  --placed $(PNR_DIR)/4_place.def --work $(PNR_DIR)/check_faults --faults $(PNR_CHECK_FAULTS)

# CLOCK TREE TO FINAL LAYOUT

PNR_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
PNR_CORNERS = slow typ fast
PNR_MODES = func shift
PNR_LYT = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
PNR_KLAYOUT = $(PYTHON_EXE)

.PHONY: cts route eco final gds views check_clocks check_top_metal route_pictures test_check_clocks test_check_top_metal \
  cell_classes

cts: $(PNR_DIR)/5_cts.odb
route: $(PNR_DIR)/6_route.odb
eco: $(PNR_DIR)/7_eco.odb
final: $(PNR_DIR)/8_final.odb
gds: $(PNR_DIR)/final.gds
views: $(PNR_DIR)/views/frer.lef
route_pictures: $(PNR_DIR)/images/frer_route.png

$(PNR_DIR)/5_cts.md5: $(PNR_SETTINGS) $(PNR_HOOKS) flow/corners.tcl flow/cts.tcl $(PNR_DIR)/4_place.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC)
$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/5_cts.md5
	$(call pnr_stage,cts,5_cts)

$(PNR_DIR)/6_route.md5: $(PNR_SETTINGS) $(PNR_HOOKS) flow/corners.tcl flow/route.tcl $(PNR_DIR)/5_cts.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC) $(PNR_RULES)
$(PNR_DIR)/6_route.odb: $(PNR_DIR)/6_route.md5
	$(call pnr_stage,route,6_route)

$(PNR_DIR)/7_eco.md5: $(PNR_SETTINGS) $(PNR_HOOKS) flow/corners.tcl flow/eco.tcl flow/ring_repair.tcl $(PNR_DIR)/6_route.odb $(PNR_SDC) $(PNR_LAYOUT_SDC) $(PNR_RC) $(PNR_RULES)
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.md5
	$(call pnr_stage,eco,7_eco)

# The final stage also reports each mode as sign-off reads it.
$(PNR_DIR)/8_final.md5: $(PNR_SETTINGS) $(PNR_HOOKS) flow/corners.tcl flow/final.tcl flow/report_final.tcl \
  $(PNR_DIR)/7_eco.odb constraints/func.sdc $(PNR_LAYOUT_SDC) constraints/shift.sdc $(PNR_RULES)
$(PNR_DIR)/8_final.odb: $(PNR_DIR)/8_final.md5
	@rm -f $(PNR_DIR)/final.def $(PNR_DIR)/final_*.spef
	$(call pnr_stage,final,8_final)
	@for mode in $(PNR_MODES); do \
	  PNR_REPORT_MODE=$$mode $(PNR_RUN) flow/report_final.tcl > $(PNR_DIR)/8_report_$$mode.log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/8_report_$$mode.log; rm -f $@; exit 1; }; done
	@cat $(PNR_DIR)/8_final_summary.txt $(PNR_DIR)/8_final_summary_func.txt $(PNR_DIR)/8_final_summary_shift.txt

# GDS
# The DEF is merged with the kit's cell and SRAM layouts.
$(PNR_DIR)/final.gds: flow/gds.py $(PNR_DIR)/8_final.odb $(PNR_LYT)
	@rm -f $@
	$(PNR_KLAYOUT) flow/gds.py --def $(PNR_DIR)/final.def --top frer --lyt $(PNR_LYT) -o $@ \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_DIR)/gds.log

# CLOCK AND LAYER CHECKS
PNR_CLOCKS_ENV = CHECK_CLOCKS_DEF=$(PNR_DIR)/final.def CHECK_CLOCKS_SPEF_STEM=$(PNR_DIR)/final \
  CHECK_CLOCKS_SDC=constraints/func.sdc

check_clocks: $(PNR_DIR)/8_final.odb
	@$(PNR_CLOCKS_ENV) $(PNR_OPENROAD) flow/check_clocks.tcl > $(PNR_DIR)/check_clocks.log 2>&1; status=$$?; \
	  grep -v '^\[INFO\|^\[WARNING' $(PNR_DIR)/check_clocks.log; exit $$status

test_check_clocks: $(PNR_DIR)/8_final.odb
	python3 tests/check_clocks/run_faults.py --def $(PNR_DIR)/final.def --spef $(PNR_DIR)/final \
	  --sdc constraints/func.sdc --work $(PNR_DIR)/check_clocks_faults

check_top_metal: $(PNR_DIR)/final.gds
	$(PNR_KLAYOUT) flow/check_top_metal.py $(PNR_DIR)/final.gds --top frer

test_check_top_metal: $(PNR_DIR)/final.gds
	$(PNR_KLAYOUT) tests/check_top_metal/run_faults.py --gds $(PNR_DIR)/final.gds --top frer \
	  --work $(PNR_DIR)/check_top_metal_faults

# HAND-OFF VIEWS
# Each corner's Liberty and each mode's SDC come from a session of their
# own, the netlists, abstract and GDS from one more. A view that is missing
# or empty fails the target.
PNR_VIEWS = $(PNR_MODES) $(PNR_CORNERS) layout
PNR_VIEW_FILES = frer.gds frer.lef frer.v frer_physical.v \
  $(foreach corner,$(PNR_CORNERS),frer_$(corner).lib frer_$(corner).spef frer_$(corner)_resets.txt frer_$(corner)_references.txt) \
  $(foreach mode,$(PNR_MODES),frer_$(mode).sdc)

$(PNR_DIR)/views.md5: $(PNR_SETTINGS) flow/corners.tcl flow/views.tcl $(PNR_DIR)/8_final.odb \
  $(PNR_DIR)/final.gds constraints/func.sdc constraints/shift.sdc
$(PNR_DIR)/views/frer.lef: $(PNR_DIR)/views.md5
	@rm -rf $(PNR_DIR)/views $(PNR_DIR)/views_work
	@for view in $(PNR_VIEWS); do echo "pnr: view $$view"; \
	  PNR_VIEW=$$view $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/views_$$view.log 2>&1 \
	    || { tail -n 30 $(PNR_DIR)/views_$$view.log; rm -f $@; exit 1; }; done
	@missing=0; for file in $(PNR_VIEW_FILES); do \
	  if [ ! -s $(PNR_DIR)/views/$$file ]; then echo "views: $$file missing or empty" >&2; missing=1; fi; done; \
	  if [ $$missing -ne 0 ]; then rm -f $@; exit 1; fi
	@ls -l $(PNR_DIR)/views

# PICTURES
# The routed layout without fill, its clock nets alone, and the congestion
# of the first global route.
$(PNR_DIR)/images/frer_route.png: flow/route_picture.tcl $(PNR_DIR)/8_final.odb
	@mkdir -p $(@D)
	PNR_PICTURE_DEF=$(PNR_DIR)/final.def PNR_PICTURE_DIR=$(@D) \
	PNR_PICTURE_CONGESTION=$(PNR_DIR)/6_route_congestion.rpt \
	  $(PNR_OPENROAD) flow/route_picture.tcl > $(@D)/route_picture.log 2>&1 \
	  || { tail -n 30 $(@D)/route_picture.log; rm -f $@; exit 1; }

# The placed layout with the spare cells highlighted, drawn by the viewer
.PHONY: spare_pictures
spare_pictures: $(PNR_DIR)/images/frer_spares.png

$(PNR_DIR)/images/frer_spares.png: flow/spare_picture.tcl $(PNR_DIR)/4_place.odb
	@mkdir -p $(@D)
	@rm -f $@
	PNR_PICTURE_DEF=$(PNR_DIR)/4_place.def PNR_PICTURE_SPARES=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads $(PNR_THREADS) flow/spare_picture.tcl > $(@D)/spare_picture.log 2>&1 \
	  && test -s $@ || { tail -n 30 $(@D)/spare_picture.log; rm -f $@; exit 1; }

# CELLS BY CLASS
# One session a stage, joined into one table.
PNR_CELL_STAGES = 4_place 5_cts 6_route 7_eco 8_final

cell_classes: $(PNR_DIR)/8_final.odb
	@for stage in $(PNR_CELL_STAGES); do \
	  PNR_CELL_STAGE=$$stage $(PNR_RUN) flow/report_cells.tcl > $(PNR_DIR)/cell_classes_$$stage.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/cell_classes_$$stage.log; exit 1; }; done
	@cd $(PNR_DIR) && cp cell_classes_4_place.txt cell_classes.txt && \
	  for stage in $(filter-out 4_place,$(PNR_CELL_STAGES)); do \
	    cut -d' ' -f2 cell_classes_$$stage.txt | paste -d' ' cell_classes.txt - > cell_classes.new && \
	    mv cell_classes.new cell_classes.txt; done && column -t cell_classes.txt | tee cell_classes.table

# VIEW READ-BACK
# The Liberty model and abstract against the routed netlist and its SPEF,
# both under the func SDC view at the slow corner, the reset pins after the
# synchroniser arrivals of the slow view, the budgeted ports after its
# reference arrivals. One planted fault hands the model side the fast
# corner's Liberty, one the fast corner's synchroniser arrivals with the
# slow Liberty, which must fail on the reset pins alone, and one the fast
# corner's reference arrivals, which must fail on the budgeted ports alone.
PNR_VIEW_CHECK = $(PNR_DIR)/check_views

define check_views_run
	@rm -rf $(1) && mkdir -p $(1)
	CHECK_VIEWS_SIDE=flat CHECK_VIEWS_DIR=$(PNR_DIR)/views CHECK_VIEWS_LIB=$(2) CHECK_VIEWS_RESETS=$(3) CHECK_VIEWS_REFERENCES=$(4) \
	CHECK_VIEWS_FLAT=$(1)/flat.txt CHECK_VIEWS_WORK=$(1) $(PNR_RUN) flow/check_views.tcl > $(1)/flat.log 2>&1 \
	  || { tail -n 20 $(1)/flat.log; exit 1; }
	CHECK_VIEWS_SIDE=model CHECK_VIEWS_DIR=$(PNR_DIR)/views CHECK_VIEWS_LIB=$(2) CHECK_VIEWS_RESETS=$(3) CHECK_VIEWS_REFERENCES=$(4) \
	CHECK_VIEWS_FLAT=$(1)/flat.txt CHECK_VIEWS_WORK=$(1) $(PNR_RUN) flow/check_views.tcl > $(1)/model.log 2>&1; status=$$?; \
	  grep '^check_views:' $(1)/model.log; exit $$status
endef

.PHONY: check_views test_check_views
check_views: $(PNR_DIR)/views/frer.lef
	$(call check_views_run,$(PNR_VIEW_CHECK),$(PNR_DIR)/views/frer_slow.lib,$(PNR_DIR)/views/frer_slow_resets.txt,$(PNR_DIR)/views/frer_slow_references.txt)

test_check_views: $(PNR_DIR)/views/frer.lef
	@if $(MAKE) --no-print-directory check_views_fault; then \
	  echo "test_check_views: the fast Liberty passed as the slow one" >&2; exit 1; \
	else echo "test_check_views: the planted fault was caught"; fi
	@if $(MAKE) --no-print-directory check_views_arrival_fault; then \
	  echo "test_check_views: the fast synchroniser arrivals passed as the slow ones" >&2; exit 1; fi; \
	if grep -q '^check_views: [0-9]* ports compared, 0 outside' $(PNR_VIEW_CHECK)_arrival_fault/model.log \
	  && grep -q '^check_views: [0-9]* reset pin and clock pairs compared .*, [1-9][0-9]* outside' \
	    $(PNR_VIEW_CHECK)_arrival_fault/model.log; then \
	  echo "test_check_views: the planted arrival fault was caught on the reset pins"; \
	else echo "test_check_views: the arrival fault failed for another reason" >&2; exit 1; fi
	@if $(MAKE) --no-print-directory check_views_reference_fault; then \
	  echo "test_check_views: the fast reference arrivals passed as the slow ones" >&2; exit 1; fi; \
	if grep -q '^check_views: [0-9]* ports compared, [1-9][0-9]* outside' $(PNR_VIEW_CHECK)_reference_fault/model.log \
	  && grep -q '^check_views: [0-9]* reset pin and clock pairs compared .*, 0 outside' \
	    $(PNR_VIEW_CHECK)_reference_fault/model.log; then \
	  echo "test_check_views: the planted reference fault was caught on the budgeted ports"; \
	else echo "test_check_views: the reference fault failed for another reason" >&2; exit 1; fi

.PHONY: check_views_fault check_views_arrival_fault check_views_reference_fault
check_views_fault:
	$(call check_views_run,$(PNR_VIEW_CHECK)_fault,$(PNR_DIR)/views/frer_fast.lib,$(PNR_DIR)/views/frer_slow_resets.txt,$(PNR_DIR)/views/frer_slow_references.txt)

check_views_arrival_fault:
	$(call check_views_run,$(PNR_VIEW_CHECK)_arrival_fault,$(PNR_DIR)/views/frer_slow.lib,$(PNR_DIR)/views/frer_fast_resets.txt,$(PNR_DIR)/views/frer_slow_references.txt)

check_views_reference_fault:
	$(call check_views_run,$(PNR_VIEW_CHECK)_reference_fault,$(PNR_DIR)/views/frer_slow.lib,$(PNR_DIR)/views/frer_slow_resets.txt,$(PNR_DIR)/views/frer_fast_references.txt)

# SHIFT-PATH HOLD
# The worst hold into the scan data pins and scan outputs, shift mode, fast
# corner, one line per clock.
.PHONY: scan_hold
scan_hold: $(PNR_DIR)/8_final.odb
	@$(PNR_RUN) flow/report_scan_hold.tcl > $(PNR_DIR)/scan_hold.log 2>&1 || { tail -n 20 $(PNR_DIR)/scan_hold.log; exit 1; }
	@cat $(PNR_DIR)/scan_hold.txt

# WIRE LENGTH
# Routed signal and clock wire of the final database.
.PHONY: wire_length
wire_length: $(PNR_DIR)/8_final.odb
	@$(PNR_RUN) flow/report_wires.tcl > $(PNR_DIR)/wire_length.log 2>&1 || { tail -n 20 $(PNR_DIR)/wire_length.log; exit 1; }
	@grep '^wires:' $(PNR_DIR)/wire_length.log | tee $(PNR_DIR)/wire_length.txt
