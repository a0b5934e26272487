# BENCH OF THE 512-STREAM DERIVATIVE

# AT 256 STREAMS
# The same bench on a copy of the derivative's RTL with STREAMS at 256.
.PHONY: s512_sim_256
s512_sim_256: s512_rtl256
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(S512_RTL256)/design.json SIM_DIR=$(S512_DIR)/sim256

# PLANTED FAULTS
# Each fault changes one line of a copy of the derivative's RTL, and one run
# of the bench in the event simulator must fail on it with the message
# given: $(call s512_fault,NAME,FILE,SED,RUN,MESSAGE).
S512_BENCH_FAULT_DIR = $(BUILD)/s512/fault

define s512_fault
	@rm -rf $(S512_BENCH_FAULT_DIR)/$(1) && mkdir -p $(S512_BENCH_FAULT_DIR)/$(1)
	@cp -r $(S512_DIR)/src $(S512_BENCH_FAULT_DIR)/$(1)/src
	sed -i "$(3)" $(S512_BENCH_FAULT_DIR)/$(1)/src/rtl/$(2)
	@if cmp -s $(S512_DIR)/src/rtl/$(2) $(S512_BENCH_FAULT_DIR)/$(1)/src/rtl/$(2); then \
	  echo "s512 fault $(1): the line was not found in $(2), no fault planted"; exit 1; fi
	@sed 's#$(S512_DIR)/src/#$(S512_BENCH_FAULT_DIR)/$(1)/src/#' $(S512_DESIGN) \
	  | jq '.bench.plusargs = ["+test=$(4)"]' > $(S512_BENCH_FAULT_DIR)/$(1)/design.json
	@if $(MAKE) --no-print-directory sim-events DESIGN_JSON=$(S512_BENCH_FAULT_DIR)/$(1)/design.json SYN_MACROS="$(S512_MACROS)" \
	    SIM_DIR=$(S512_BENCH_FAULT_DIR)/$(1)/sim > $(S512_BENCH_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "s512 fault $(1): the $(4) run passed"; exit 1; fi
	@grep -rqsI -- '$(5)' $(S512_BENCH_FAULT_DIR)/$(1)/sim \
	  || { echo "s512 fault $(1): the $(4) run failed for another reason"; tail -n 20 $(S512_BENCH_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "s512 fault $(1): the $(4) run failed: $$(grep -rIhm 1 -- '$(5)' $(S512_BENCH_FAULT_DIR)/$(1)/sim | cut -c 1-200)"
endef

S512_FAULTS = floor late_tick half_pass handle_high forward_low range_low index_high hash_a_high hash_b_high \
  mask_range part_rotation profile_field stop_grant write_ahead

.PHONY: s512_bench_faults $(addprefix s512_fault_,$(S512_FAULTS))
s512_bench_faults: $(addprefix s512_fault_,$(S512_FAULTS))

# the released floor of 2,048 cycles
s512_fault_floor: s512_sources
	$(call s512_fault,floor,timeout_sweep.sv,s/24'(8 \* STREAMS)/24'd2048/,recovery,ticks with TICK_PERIOD at the floor)

# a tick only when the count meets the period, so a period written below the
# cycles already counted gives no tick until the count wraps
s512_fault_late_tick: s512_sources
	$(call s512_fault,late_tick,timeout_sweep.sv,s/tick_count >= period/tick_count == period/,recovery,ticks with TICK_PERIOD at the floor)

# a pass ends at handle 255 and the next one at 511
s512_fault_half_pass: s512_sources
	$(call s512_fault,half_pass,timeout_sweep.sv,s/swp_handle != HANDLE_BITS'(STREAMS - 1)/swp_handle[7:0] != 8'hff/,recovery,ticks with TICK_PERIOD at the floor)

# dsc_handle bit 8 held at 0
s512_fault_handle_high: s512_sources
	$(call s512_fault,handle_high,rmw_engine.sv,s/held_hit ? held_handle :/held_hit ? held_handle \& 9'h0ff :/,workload,entries gave a hit)

# the same-stream forward compares the low eight handle bits
s512_fault_forward_low: s512_sources
	$(call s512_fault,forward_low,rmw_engine.sv,s/first_handle == second_handle/first_handle[7:0] == second_handle[7:0]/,config,corrupted decision)

# READ_REG checks its index without bit 8
s512_fault_range_low: s512_sources
	$(call s512_fault,range_low,cfg_unit.sv,s/OP_READ_REG:    in_range = index <= HANDLE_BITS'(4)/OP_READ_REG:    in_range = index[7:0] <= 8'd4/,config,expected status 03)

# request bit 0 never taken as index bit 8
s512_fault_index_high: s512_sources
	$(call s512_fault,index_high,cfg_unit.sv,s/index_high <= cfg_in_data\[0\];/index_high <= 1'b0;/,config,corrupted decision)

# hash A's 9-bit parts taken one bit higher
s512_fault_hash_a_high: s512_sources
	$(call s512_fault,hash_a_high,ident.sv,s/sum = sum ^ wide\[HANDLE_BITS\*i +: HANDLE_BITS\];/sum = sum ^ wide[HANDLE_BITS*i + 1 +: HANDLE_BITS];/,workload,corrupted decision)

# hash B's parts rotated one place too far
s512_fault_hash_b_high: s512_sources
	$(call s512_fault,hash_b_high,ident.sv,s/(part << (i % HANDLE_BITS))/(part << ((i + 1) % HANDLE_BITS))/,workload,corrupted decision)

# WRITE_MASK checks its index without bit 8
s512_fault_mask_range: s512_sources
	$(call s512_fault,mask_range,cfg_unit.sv,s/in_range   = index < HANDLE_BITS'(P)/in_range   = index[7:0] < 8'(P)/,config,expected status 03)

# hash B rotates part 25 (L4 destination port bits 15:8) by 8 places, not 7
s512_fault_part_rotation: s512_sources
	$(call s512_fault,part_rotation,ident.sv,s/(part << (i % HANDLE_BITS)) ^ (part >> (HANDLE_BITS - i % HANDLE_BITS))/(part << ((i + (i == 25)) % HANDLE_BITS)) ^ (part >> (HANDLE_BITS - (i + (i == 25)) % HANDLE_BITS))/,overlap,overlap frame of)

# a candidate hits whatever profile its entry holds
s512_fault_profile_field: s512_sources
	$(call s512_fault,profile_field,ident.sv,s/ *\&\& entry3\[235:233\] == 3'(cand3\[CAND_BITS-1:1\])//,overlap,overlap frame of)

# the configuration unit misses its slot grant while any port is in reset
s512_fault_stop_grant: s512_sources
	$(call s512_fault,stop_grant,frer.sv,s/\.rmw_gnt          (rmw_gnt)/.rmw_gnt          (rmw_gnt \&\& \&port_up)/,install_stop,INSTALL answered)

# the table write no longer held back while a restart key is owed
s512_fault_write_ahead: s512_sources
	$(call s512_fault,write_ahead,ident.sv,s/ \&\& tab_req \&\& !tab_gnt \&\& !restart_owed;/ \&\& tab_req \&\& !tab_gnt;/,install_stop,went ahead of the restart key)

# RELEASE 1.5 ON THE CORRECTED BENCH
# Release 1.4's RTL at 6.25 ns, as release 1.5 runs it, with the model and
# bench of s512/model.patch and s512/tb.patch in place of the locked ones,
# at seeds 1 to 40: the evidence for the planning corrections. Release
# 1.5's own bench and files stay as they are.
G160_FIXED_DIR = $(BUILD)/s512/g160_fixed
.PHONY: s512_g160_fixed_seeds
s512_g160_fixed_seeds: eco3_sources
	@rm -rf $(G160_FIXED_DIR) && mkdir -p $(G160_FIXED_DIR)/src/model
	@cp -r $(BUILD)/eco3/src/rtl $(BUILD)/eco3/src/tb $(G160_FIXED_DIR)/src/
	@cp model/frer_model_pkg.sv $(G160_FIXED_DIR)/src/model/
	@for patch in s512/model.patch s512/tb.patch; do patch -p1 -s -d $(G160_FIXED_DIR)/src < $$patch || exit 1; done
	sed 's#build/g160/src/#$(G160_FIXED_DIR)/src/#; s#"model/frer_model_pkg.sv"#"$(G160_FIXED_DIR)/src/model/frer_model_pkg.sv"#' \
	  g160/design.json > $(G160_FIXED_DIR)/design.json
	@$(MAKE) --no-print-directory sim_seeds DESIGN_JSON=$(G160_FIXED_DIR)/design.json SIM_DIR=$(G160_FIXED_DIR)/sim

# RESTART LATENCY OVER SEEDS
# The workload run's restart latency maximum at seeds 1 to 40, release 1.4
# on the locked bench beside the derivative on its own, one row a seed.
RESTART_SEEDS_DIR = $(S512_DIR)/restart_seeds
RESTART_SEEDS_R14 = $(BUILD)/eco3/sim

.PHONY: s512_restart_seeds
s512_restart_seeds: eco3_sources s512_sources
	@$(MAKE) --no-print-directory $(RESTART_SEEDS_R14)/verilator/frer_tb DESIGN_JSON=eco3/design.json SIM_DIR=$(RESTART_SEEDS_R14)
	@$(MAKE) --no-print-directory $(S512_DIR)/sim/verilator/frer_tb DESIGN_JSON=$(S512_DESIGN) SIM_DIR=$(S512_DIR)/sim \
	  SYN_MACROS="$(S512_MACROS)"
	@rm -rf $(RESTART_SEEDS_DIR) && mkdir -p $(RESTART_SEEDS_DIR)
	@for seed in $$(seq 1 $(SIM_SEEDS)); do \
	  echo "$(RESTART_SEEDS_R14)/verilator/frer_tb r14 $$seed"; \
	  echo "$(S512_DIR)/sim/verilator/frer_tb s512 $$seed"; done | \
	  xargs -P 4 -L 1 sh -c '$$0 +test=workload +seed=$$2 +period_ns=7.143 > $(RESTART_SEEDS_DIR)/$$1.$$2.log 2>&1'
	@{ echo "seed release_1.4 derivative"; for seed in $$(seq 1 $(SIM_SEEDS)); do \
	  row="$$seed"; for part in r14 s512; do \
	    log=$(RESTART_SEEDS_DIR)/$$part.$$seed.log; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then echo "s512_restart_seeds: $$log did not pass" >&2; exit 1; fi; \
	    figure=$$(sed -n 's/^FIGURE restart_latency_max_cycles \([0-9]*\)$$/\1/p' $$log); \
	    [ -n "$$figure" ] || { echo "s512_restart_seeds: no restart figure in $$log" >&2; exit 1; }; \
	    row="$$row $$figure"; done; echo "$$row"; done; } > $(RESTART_SEEDS_DIR)/table.txt
	@cat $(RESTART_SEEDS_DIR)/table.txt

# RESTART TRACE
# The workload run at seed 1 with the bench's trace and a bound core-cycle
# monitor (tests/s512/restart_trace.sv). The slowest first frame after a
# restart is traced from the first commit of its burst to its descriptor
# (tests/s512/restart_trace.py); it must be the bench's own figure.
RESTART_TRACE_DIR = $(S512_DIR)/restart_trace

.PHONY: s512_restart_trace
s512_restart_trace: s512_sources
	@rm -rf $(RESTART_TRACE_DIR) && mkdir -p $(RESTART_TRACE_DIR)
	jq '.bench.files += ["tests/s512/restart_trace.sv"]' $(S512_DESIGN) > $(RESTART_TRACE_DIR)/design.json
	@$(MAKE) --no-print-directory $(RESTART_TRACE_DIR)/sim/verilator/frer_tb DESIGN_JSON=$(RESTART_TRACE_DIR)/design.json \
	  SIM_DIR=$(RESTART_TRACE_DIR)/sim SYN_MACROS="$(S512_MACROS)"
	$(RESTART_TRACE_DIR)/sim/verilator/frer_tb +test=workload +seed=1 +period_ns=7.143 +trace > $(RESTART_TRACE_DIR)/workload.log 2>&1
	@test "$$(grep -v '^- ' $(RESTART_TRACE_DIR)/workload.log | tail -1)" = "BENCH PASS" \
	  || { echo "s512_restart_trace: the traced run did not pass" >&2; exit 1; }
	python3 tests/s512/restart_trace.py $(RESTART_TRACE_DIR)/workload.log > $(RESTART_TRACE_DIR)/trace.txt
	@cat $(RESTART_TRACE_DIR)/trace.txt
