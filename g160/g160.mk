# RELEASE 1.5: THE 160 MHZ GRADE
# Release 1.4's RTL (the released patches applied to a copy under the build
# folder) with the grade's timing patch, g160/rtl.patch, laid out afresh by
# release 1.0's flow on release 1.3's floorplan: the same stages and
# scripts, pointed at the grade's sources, settings (flow/r13_config.tcl,
# then flow/g160_config.tcl) and build folder. The constraints read the
# core period and its budgets from FRER_GRADE (constraints/func.sdc), which
# the grade's settings and this file set to 160. Every g160_* target is the
# release 1.0 target of the same name there.

G160_DIR = $(BUILD)/g160
G160_DESIGN = g160/design.json
G160_SYN = $(G160_DIR)/syn/frer.v
G160_PNR = $(G160_DIR)/pnr
G160_SETTINGS = flow/r13_config.tcl flow/g160_config.tcl
G160_PINS = flow/r13_pins.tcl
G160_STAGES = FRER_GRADE=160 $(MAKE) --no-print-directory PNR_DIR=$(G160_PNR) PNR_NETLIST=$(G160_SYN) \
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
