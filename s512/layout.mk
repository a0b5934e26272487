# LAYOUT OF THE 512-STREAM DERIVATIVE
# Release 1.0's stages on the derivative's netlist, settings
# (flow/s512_config.tcl) and build folder. The six 512x64 memories get
# their clocks early by a planned advance, which placement times as clock
# latency on their clock pins. The trial with every clock ideal has a
# settings file and build folder of its own. Every s512_* target is the
# release 1.0 target of the same name there, and s512_ideal_* the same on
# the ideal trial.

S512_PNR = $(S512_DIR)/pnr
S512_IDEAL_PNR = $(S512_DIR)/pnr_ideal
S512_SETTINGS = flow/s512_config.tcl
S512_IDEAL_SETTINGS = flow/s512_config.tcl flow/s512_ideal_config.tcl
S512_VARS = PNR_NETLIST=$(S512_SYN) DESIGN_JSON=$(S512_DESIGN) SYN_DIR=$(S512_DIR)/syn SYN_MACROS="$(S512_MACROS)" \
  PNR_CHECK_FAULTS=groups
S512_STAGES = $(MAKE) --no-print-directory $(S512_VARS) PNR_DIR=$(S512_PNR) PNR_OVERRIDES="$(S512_SETTINGS)"
S512_IDEAL_STAGES = $(MAKE) --no-print-directory $(S512_VARS) PNR_DIR=$(S512_IDEAL_PNR) \
  PNR_OVERRIDES="$(S512_IDEAL_SETTINGS)"

S512_LAYOUT_STAGES = floorplan scan_swap pdn place place_report place_pictures cts route eco final gds views check_clocks \
  test_check_clocks cell_classes scan_hold wire_length route_pictures spare_pictures check_top_metal test_check_top_metal \
  check_views test_check_views check_floorplan test_check_floorplan
S512_IDEAL_STAGES_LIST = floorplan place place_report place_pictures cts

.PHONY: $(addprefix s512_,$(S512_LAYOUT_STAGES)) $(addprefix s512_ideal_,$(S512_IDEAL_STAGES_LIST))

# Only in the outer make: the synthesis target's own make has the netlist
# as its output.
ifneq ($(ECO),s512)
ifneq ($(abspath $(SYN_DIR)),$(abspath $(S512_DIR)/syn))
$(S512_SYN): s512_synth ;
endif
endif

$(addprefix s512_,$(S512_LAYOUT_STAGES)): $(S512_SYN)
	@$(S512_STAGES) $(patsubst s512_%,%,$@)

$(addprefix s512_ideal_,$(S512_IDEAL_STAGES_LIST)): $(S512_SYN)
	@$(S512_IDEAL_STAGES) $(patsubst s512_ideal_%,%,$@)

# GLOBAL ROUTE OF THE PLACEMENT
# The placed layout routed globally as it stands, overflow allowed, for the
# overflow and the congestion map (flow/route_placed.tcl). The map is drawn
# by the routed layout's picture script into images/placed_route.
.PHONY: s512_place_route s512_ideal_place_route
define s512_place_route
	@$(2) $(1)/4_place.odb
	@rm -f $(1)/4_route_congestion.rpt
	PNR_DIR=$(1) PNR_NETLIST=$(S512_SYN) PNR_OVERRIDES="$(3)" $(PNR_RUN) flow/route_placed.tcl \
	  > $(1)/4_route.log 2>&1 || { tail -n 20 $(1)/4_route.log; exit 1; }
	@mkdir -p $(1)/images/placed_route
	PNR_OVERRIDES="$(3)" PNR_NETLIST=unused PNR_SDC=unused PNR_DIR=$(1) PNR_PICTURE_DEF=$(1)/4_place.def \
	  PNR_PICTURE_DIR=$(1)/images/placed_route PNR_PICTURE_CONGESTION=$(1)/4_route_congestion.rpt \
	  $(PNR_OPENROAD) flow/route_picture.tcl > $(1)/images/placed_route/picture.log 2>&1 \
	  || { tail -n 20 $(1)/images/placed_route/picture.log; exit 1; }
	@grep '^route_placed:' $(1)/4_route.log
endef

s512_place_route: $(S512_SYN)
	$(call s512_place_route,$(S512_PNR),$(S512_STAGES),$(S512_SETTINGS))

s512_ideal_place_route: $(S512_SYN)
	$(call s512_place_route,$(S512_IDEAL_PNR),$(S512_IDEAL_STAGES),$(S512_IDEAL_SETTINGS))

# PATH CLASSES
# Every setup endpoint of the core clock at the slow corner in functional
# mode, by unit and class, with the worst path of each class and the slack
# histogram (flow/report_classes.tcl, flow/path_classes.py). At 4_place the
# planned advance is timed as the placement saw it, and not at all in the
# ideal trial. S512_CLASS_STAGE names the database.
S512_CLASS_STAGE ?= 4_place
.PHONY: s512_classes s512_ideal_classes
define s512_classes
	@$(2) $(1)/$(S512_CLASS_STAGE).odb
	@PNR_DIR=$(1) PNR_NETLIST=$(S512_SYN) PNR_OVERRIDES="$(3)" PNR_CLASS_STAGE=$(S512_CLASS_STAGE) \
	  $(PNR_RUN) flow/report_classes.tcl > $(1)/classes_$(S512_CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(1)/classes_$(S512_CLASS_STAGE).log; exit 1; }
	python3 flow/path_classes.py --endpoints $(1)/classes_$(S512_CLASS_STAGE).tsv \
	  --paths $(1)/classes_$(S512_CLASS_STAGE)_paths.json --period 7.143 \
	  > $(1)/classes_$(S512_CLASS_STAGE).txt
	@cat $(1)/classes_$(S512_CLASS_STAGE).txt
endef

s512_classes: $(S512_SYN)
	$(call s512_classes,$(S512_PNR),$(S512_STAGES),$(S512_SETTINGS))

s512_ideal_classes: $(S512_SYN)
	$(call s512_classes,$(S512_IDEAL_PNR),$(S512_IDEAL_STAGES),$(S512_IDEAL_SETTINGS))

# EARLY SRAM CLOCKS
# Arrivals, skew and insertion of the core clock, the early SRAMs' advance
# against the register mean, their reads' setup and their inputs' hold, at
# each corner (flow/report_macro_clocks.tcl), one session a corner: on the
# tree stage's placement estimates, or with S512_CLOCK_STAGE=8_final on the
# final layout's extracted parasitics.
S512_CLOCK_STAGE ?= 5_cts
.PHONY: s512_macro_clocks s512_ideal_macro_clocks
define s512_macro_clocks
	@$(2) $(1)/$(S512_CLOCK_STAGE).odb
	@rm -f $(1)/$(S512_CLOCK_STAGE)_macro_clocks.txt
	@for corner in $(PNR_CORNERS); do \
	  PNR_TREE_STAGE=$(S512_CLOCK_STAGE) PNR_TREE_CORNER=$$corner PNR_DIR=$(1) PNR_NETLIST=$(S512_SYN) \
	    PNR_OVERRIDES="$(3)" $(PNR_RUN) flow/report_macro_clocks.tcl > $(1)/$(S512_CLOCK_STAGE)_macro_clocks_$$corner.log 2>&1 \
	    || { tail -n 20 $(1)/$(S512_CLOCK_STAGE)_macro_clocks_$$corner.log; exit 1; }; \
	  grep '^macro_clocks:' $(1)/$(S512_CLOCK_STAGE)_macro_clocks_$$corner.log >> $(1)/$(S512_CLOCK_STAGE)_macro_clocks.txt; \
	done
	@cat $(1)/$(S512_CLOCK_STAGE)_macro_clocks.txt
endef

s512_macro_clocks: $(S512_SYN)
	$(call s512_macro_clocks,$(S512_PNR),$(S512_STAGES),$(S512_SETTINGS))

s512_ideal_macro_clocks: $(S512_SYN)
	$(call s512_macro_clocks,$(S512_IDEAL_PNR),$(S512_IDEAL_STAGES),$(S512_IDEAL_SETTINGS))

# KEY BUFFER SEPARATION
# The smallest time at each key buffer's pins from a word's write to its
# early read, per port and corner, against one port period (interface
# document, key buffer separation). On a layout without the word count the
# write pointer's registers and synchronisers stand in for the count's
# (S512_COUNT_REGISTER, S512_COUNT_SYNC). The fault counts one stage from
# the count's move to the read in place of three, and the check must fail.
S512_SEPARATION_PNR ?= $(S512_PNR)
S512_COUNT_REGISTER ?= wr_ptr_gray
S512_COUNT_SYNC ?= g_wr_sync
define s512_separation
	@rm -f $(S512_SEPARATION_PNR)/kbuf_separation$(2).txt
	@for corner in $(PNR_CORNERS); do \
	  PNR_TREE_CORNER=$$corner PNR_DIR=$(S512_SEPARATION_PNR) PNR_NETLIST=$(S512_SYN) PNR_OVERRIDES="$(S512_SETTINGS)" \
	    COUNT_REGISTER=$(S512_COUNT_REGISTER) COUNT_SYNC=$(S512_COUNT_SYNC) $(1) \
	    $(PNR_RUN) flow/report_kbuf_separation.tcl > $(S512_SEPARATION_PNR)/kbuf_separation$(2)_$$corner.log 2>&1; \
	  status=$$?; grep '^kbuf_separation:' $(S512_SEPARATION_PNR)/kbuf_separation$(2)_$$corner.log \
	    >> $(S512_SEPARATION_PNR)/kbuf_separation$(2).txt; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(S512_SEPARATION_PNR)/kbuf_separation$(2)_$$corner.log; exit 1; fi; \
	done
	@cat $(S512_SEPARATION_PNR)/kbuf_separation$(2).txt
endef

.PHONY: s512_kbuf_separation s512_test_kbuf_separation
s512_kbuf_separation:
	$(call s512_separation,,)

s512_test_kbuf_separation:
	@if $(MAKE) --no-print-directory s512_kbuf_separation_fault > /dev/null 2>&1; then \
	  echo "s512_test_kbuf_separation: one stage from the count to the read passed"; exit 1; fi
	@grep -q 'FAIL' $(S512_SEPARATION_PNR)/kbuf_separation_fault.txt \
	  || { echo "s512_test_kbuf_separation: the check failed for another reason"; \
	       tail -n 5 $(S512_SEPARATION_PNR)/kbuf_separation_fault_*.log; exit 1; }
	@echo "s512_test_kbuf_separation: $$(grep -m 1 FAIL $(S512_SEPARATION_PNR)/kbuf_separation_fault.txt)"

.PHONY: s512_kbuf_separation_fault
s512_kbuf_separation_fault:
	$(call s512_separation,SEPARATION_STAGES=1,_fault)

# FLOORPLAN FAULTS
# The group floorplan must stop on a macro in no group, a group taller than
# the core and two groups that overlap, each planted by a settings file in
# tests/s512 read after the derivative's.
S512_FAULT_DIR = $(S512_DIR)/floorplan_faults
.PHONY: s512_test_floorplan
s512_test_floorplan: $(S512_SYN)
	@rm -rf $(S512_FAULT_DIR) && mkdir -p $(S512_FAULT_DIR)
	@status=0; for fault in loose_macro tall_group overlap; do \
	  case $$fault in \
	    loose_macro) expect='macros in no group' ;; \
	    tall_group) expect='the core has' ;; \
	    overlap) expect='under two halos' ;; \
	  esac; \
	  if PNR_DIR=$(S512_FAULT_DIR) PNR_NETLIST=$(S512_SYN) PNR_OVERRIDES="$(S512_SETTINGS) tests/s512/$$fault.tcl" \
	      $(PNR_RUN) flow/floorplan.tcl > $(S512_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "s512_test_floorplan: $$fault passed the floorplan"; status=1; \
	  elif grep -q "$$expect" $(S512_FAULT_DIR)/$$fault.log; then \
	    echo "s512_test_floorplan: $$fault: $$(grep -o "floorplan: [^\"]*$$expect[^\"]*" $(S512_FAULT_DIR)/$$fault.log | head -n 1)"; \
	  else \
	    echo "s512_test_floorplan: $$fault failed for another reason"; tail -n 5 $(S512_FAULT_DIR)/$$fault.log; status=1; \
	  fi; done; \
	exit $$status

# FLOORPLAN PICTURE
# The floorplan stage's layout (macros, keep-outs, pins) by the placed
# layout's picture script.
.PHONY: s512_floorplan_picture
s512_floorplan_picture: $(S512_SYN)
	@$(S512_STAGES) $(S512_PNR)/1_floorplan.odb
	@mkdir -p $(S512_PNR)/images/floorplan
	PNR_OVERRIDES="$(S512_SETTINGS)" PNR_NETLIST=unused PNR_SDC=unused PNR_DIR=$(S512_PNR) \
	  PNR_PICTURE_DEF=$(S512_PNR)/1_floorplan.def PNR_PICTURE_LAYOUT=$(S512_PNR)/images/floorplan/frer_floorplan.png \
	  PNR_PICTURE_DENSITY=$(S512_PNR)/images/floorplan/frer_floorplan_density.png \
	  $(PNR_OPENROAD) flow/picture.tcl > $(S512_PNR)/images/floorplan/picture.log 2>&1 \
	  || { tail -n 20 $(S512_PNR)/images/floorplan/picture.log; exit 1; }
