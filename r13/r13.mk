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
R13_STAGES = $(MAKE) --no-print-directory PNR_DIR=$(R13_PNR) PNR_NETLIST=$(R13_SYN) PNR_OVERRIDES=$(R13_SETTINGS) \
  DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn

R13_SOURCE_STAGES = sources sim sim_seeds synth
R13_LAYOUT_STAGES = floorplan place place_report place_pictures cts route eco final gds views route_pictures \
  cell_classes scan_hold check_floorplan test_check_floorplan check_clocks test_check_clocks check_top_metal \
  test_check_top_metal check_views test_check_views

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
# The final netlist against the release's patched RTL, with scan held off.
.PHONY: r13_equivalence
r13_equivalence: r13_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(R13_DESIGN) SYN_DIR=$(R13_DIR)/syn \
	  EQ_NETLIST=$(R13_PNR)/frer_final.v EQ_DIR=$(realpath $(BUILD))/r13/eq
