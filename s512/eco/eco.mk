# DERIVATIVE RELEASE 1.7
# The early fetch of the restart key: release 1.6's sources with
# s512/eco/rtl.patch and s512/eco/tb.patch on top (eco/eco.mk, ECO=s512_eco),
# laid out as a functional ECO on release 1.6's routed database.

S512_ECO_DIR = $(BUILD)/s512_eco
S512_ECO_DESIGN = s512/eco/design.json
S512_ECO_SYN = $(S512_ECO_DIR)/syn/frer.v
S512_ECO_SDC = constraints/func.sdc constraints/count_crossing.sdc

S512_ECO_SOURCE_STAGES = sources sim sim_seeds synth

.PHONY: $(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES))

$(addprefix s512_eco_,$(S512_ECO_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst s512_eco_%,%,$@) ECO=s512_eco SYN_MACROS="$(S512_MACROS)" \
	  SYN_SDC="$(S512_ECO_SDC)"

