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
