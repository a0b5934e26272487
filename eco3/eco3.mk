# RELEASE 1.4
# Design review RM-4 as a metal-only ECO on release 1.3's final routed
# database: the ECO stage of eco/eco.mk with ECO=eco3, its settings in
# flow/eco3_config.tcl and its folder build/eco3. Each eco3_* target is the
# eco_* target of the same name for release 1.4.
ECO3_SOURCE_STAGES = sources sim sim_seeds synth

.PHONY: $(addprefix eco3_,$(ECO3_SOURCE_STAGES))

$(addprefix eco3_,$(ECO3_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst eco3_%,%,$@) ECO=eco3
