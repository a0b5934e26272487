# THE 512-STREAM DERIVATIVE
# Release 1.4's RTL and bench with s512/rtl.patch and s512/tb.patch on top
# (eco/eco.mk, ECO=s512). The stream count is the package parameter STREAMS.
# The derivative's own memories are named here for synthesis and the
# equivalence check.

S512_DIR = $(BUILD)/s512
S512_DESIGN = s512/design.json
S512_SYN = $(S512_DIR)/syn/frer.v
S512_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

S512_SOURCE_STAGES = sources sim sim_seeds synth

.PHONY: $(addprefix s512_,$(S512_SOURCE_STAGES))

$(addprefix s512_,$(S512_SOURCE_STAGES)):
	@$(MAKE) --no-print-directory eco_$(patsubst s512_%,%,$@) ECO=s512 SYN_MACROS="$(S512_MACROS)"

# AT 256 STREAMS
# A copy of the derivative's sources with STREAMS set to 256, synthesized
# with release 1.4's memories, must prove equal to release 1.4's RTL. The
# fault inverts cfg_in_ready in the configuration unit of a second copy, a
# change that shows in the first cycles after reset. The generate scopes that
# choose a memory wrapper (g_stab, g_state) are dropped from the memories'
# instance names in a copy of each netlist, so that the memories pair by
# name with release 1.4's; the check compares them at their pins. A restart
# latency change (S512_RESTART) changes cycles, so the copy leaves it out.
S512_PAIR_NAMES = sed -E 's/\\g_(stab|state)\.(u_(stab[0-3]|state|count)\.u_mem )/\\\2/'
S512_RTL256 = $(S512_DIR)/rtl256
S512_RTL256_FAULT = $(S512_DIR)/rtl256_fault
S512_RELEASE_RTL = $(shell jq -r '.files[]' eco3/design.json | tr '\n' ' ')

.PHONY: s512_rtl256 s512_equivalence_256 s512_equivalence_256_fault

s512_rtl256: s512_sources eco3_sources
	@rm -rf $(S512_RTL256) && mkdir -p $(S512_RTL256)
	@cp -r $(S512_DIR)/src/rtl $(S512_RTL256)/rtl
	@if [ -n "$(S512_RESTART)" ]; then \
	  patch -R -p1 -s -d $(S512_RTL256) < s512/restart/$(S512_RESTART).patch || exit 1; fi
	sed -i 's/^\(  localparam int STREAMS = \)512;/\1256;/' $(S512_RTL256)/rtl/frer_pkg.sv
	@test "$$(diff $(S512_DIR)/src/rtl/frer_pkg.sv $(S512_RTL256)/rtl/frer_pkg.sv | grep -c '^>')" = 1 \
	  || { echo "s512_rtl256: the STREAMS line was not changed exactly once" >&2; exit 1; }
	sed 's#$(S512_DIR)/src/rtl/#$(S512_RTL256)/rtl/#; /sram_1p_512x64/d' $(S512_DESIGN) \
	  | jq '.macros = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]' > $(S512_RTL256)/design.json

s512_equivalence_256: s512_rtl256
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(S512_RTL256)/design.json SYN_DIR=$(S512_RTL256)/syn \
	  > $(S512_RTL256)/synth.log 2>&1 || { tail -n 20 $(S512_RTL256)/synth.log; exit 1; }
	$(S512_PAIR_NAMES) $(S512_RTL256)/syn/frer.v > $(S512_RTL256)/syn/frer_paired.v
	@test "$$(grep -c '^  RM_IHPSG13_[^ ]* \\u_[a-z0-9]*\.u_mem ' $(S512_RTL256)/syn/frer_paired.v)" = 10 \
	  || { echo "s512_equivalence_256: the ten memories do not stand under release 1.4's names" >&2; exit 1; }
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(S512_RTL256)/design.json SYN_DIR=$(S512_RTL256)/syn \
	  EQ_NETLIST=$(S512_RTL256)/syn/frer_paired.v EQ_SCAN=0 EQ_DIR=$(realpath $(BUILD))/s512/eq256 \
	  EQ_REF_RTL="$(S512_RELEASE_RTL)"

s512_equivalence_256_fault: s512_rtl256
	@rm -rf $(S512_RTL256_FAULT) && mkdir -p $(S512_RTL256_FAULT)
	@cp -r $(S512_RTL256)/rtl $(S512_RTL256_FAULT)/rtl
	sed -i 's/assign cfg_in_ready = accept;/assign cfg_in_ready = !accept;/' $(S512_RTL256_FAULT)/rtl/cfg_unit.sv
	@if cmp -s $(S512_RTL256)/rtl/cfg_unit.sv $(S512_RTL256_FAULT)/rtl/cfg_unit.sv; then \
	  echo "s512_equivalence_256_fault: the cfg_in_ready line was not found, no fault planted" >&2; exit 1; fi
	sed 's#$(S512_RTL256)/rtl/#$(S512_RTL256_FAULT)/rtl/#' $(S512_RTL256)/design.json > $(S512_RTL256_FAULT)/design.json
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(S512_RTL256_FAULT)/design.json SYN_DIR=$(S512_RTL256_FAULT)/syn \
	  > $(S512_RTL256_FAULT)/synth.log 2>&1 || { tail -n 20 $(S512_RTL256_FAULT)/synth.log; exit 1; }
	$(S512_PAIR_NAMES) $(S512_RTL256_FAULT)/syn/frer.v > $(S512_RTL256_FAULT)/syn/frer_paired.v
	@if $(MAKE) --no-print-directory equivalence DESIGN_JSON=$(S512_RTL256_FAULT)/design.json SYN_DIR=$(S512_RTL256_FAULT)/syn \
	    EQ_NETLIST=$(S512_RTL256_FAULT)/syn/frer_paired.v EQ_SCAN=0 EQ_DIR=$(realpath $(BUILD))/s512/eq256_fault \
	    EQ_REF_RTL="$(S512_RELEASE_RTL)" > $(S512_RTL256_FAULT)/eq.log 2>&1; then \
	  echo "s512_equivalence_256_fault: an inverted cfg_in_ready proved equal to release 1.4"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(S512_RTL256_FAULT)/eq.log \
	  || { echo "s512_equivalence_256_fault: the check failed for another reason"; tail -n 20 $(S512_RTL256_FAULT)/eq.log; exit 1; }
	@echo "s512_equivalence_256_fault: $$(grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(S512_RTL256_FAULT)/eq.log | head -1)"

# SIGN-OFF OF THE FIRST FULL PASS
# The sign-off command on the derivative's final layout in both modes, the
# worst paths, and release 1.5's own checks pointed at the derivative. The
# clock check bounds core skew by the 0.6 ns of every domain, over every
# register and SRAM clock pin. The cell bound is the planned 33,000 plus
# about 15%.
S512_CELL_BOUND = 38000

S512_OWN = s512_check_floorplan s512_test_check_floorplan s512_check_clocks s512_test_check_clocks s512_check_top_metal \
  s512_test_check_top_metal s512_check_views s512_test_check_views scan_shift scan_shift_fault xcheck xcheck_fault \
  r13_check_decap r13_test_check_decap r13_check_cells r13_test_check_cells
S512_CHECK_VARS = SCAN_NETLIST=$(S512_DIR)/pnr/frer_final.v DESIGN_JSON=$(S512_DESIGN) SYN_DIR=$(S512_DIR)/syn \
  SYN_MACROS="$(S512_MACROS)" XCHECK_NETLIST=$(S512_DIR)/pnr/frer_final.v CHECK_DIR=$(S512_DIR)/simcheck \
  R13_PNR=$(S512_DIR)/pnr R13_CELL_BOUND=$(S512_CELL_BOUND) R13_MACROS="$(S512_MACROS)" \
  XCHECK_DEFINES=+define+XCHECK_HANDLE_BITS=9

.PHONY: s512_signoff_own s512_signoff_run s512_equivalence
s512_signoff_own:
	@pass=0; fail=0; \
	for step in $(S512_OWN); do \
	  if $(MAKE) --no-print-directory $$step $(S512_CHECK_VARS); then \
	    pass=$$((pass + 1)); echo "s512 own $$step: pass"; \
	  else fail=$$((fail + 1)); echo "s512 own $$step: FAIL"; fi; \
	done; \
	echo "s512 own checks: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

s512_signoff_run:
	@status=0; signoff run signoff/frer_s512.toml -j $(NPROC) $(SIGNOFF_FLAGS) || status=1; \
	python3 flow/path_excerpt.py $(BUILD)/signoff/frer_s512/timing > $(BUILD)/signoff/path_excerpt_s512.txt \
	  && cat $(BUILD)/signoff/path_excerpt_s512.txt || status=1; \
	$(MAKE) --no-print-directory s512_signoff_own || status=1; \
	exit $$status

# The final layout with its GDS, views, pictures and reports, the early
# SRAM clocks at each corner and the worst paths by class
.PHONY: s512_layout_all
s512_layout_all: $(S512_SYN)
	$(MAKE) --no-print-directory s512_final s512_gds s512_views s512_place_pictures s512_route_pictures s512_cell_classes \
	  s512_scan_hold s512_wire_length s512_spare_pictures s512_equivalence
	$(MAKE) --no-print-directory s512_macro_clocks S512_CLOCK_STAGE=8_final
	$(MAKE) --no-print-directory s512_classes S512_CLASS_STAGE=8_final

# The final netlist against the derivative's RTL, with scan held off
s512_equivalence: s512_final
	@$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(S512_DESIGN) SYN_DIR=$(S512_DIR)/syn SYN_MACROS="$(S512_MACROS)" \
	  EQ_NETLIST=$(S512_DIR)/pnr/frer_final.v EQ_DIR=$(realpath $(BUILD))/s512/eq

# CI
# The derivative's bench, coverage and mutants under its configuration, and
# sign-off's early check on its placed layout.
.PHONY: signoff-s512-bench signoff-s512-early
signoff-s512-bench: s512_sources
	signoff run signoff/frer_s512.toml --only $(CI_SIGNOFF_CHECKS) -j $(NPROC) --out $(BUILD)/signoff/frer_s512_bench

signoff-s512-early: s512_place
	signoff run signoff/frer_s512.toml --early $(S512_DIR)/pnr/4_place.def --out $(BUILD)/signoff/frer_s512_early
