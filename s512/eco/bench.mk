# BENCH OF DERIVATIVE RELEASE 1.7
# The runs early_stop, early_restart and early_clocks of s512/eco/tb.patch,
# and the key buffer monitor (tests/s512/kbuf_monitor.sv) that every run of
# these targets carries. Sign-off's bench may not reach inside the design,
# so the monitor is bound only here: S512_ECO_MONITORED is the design file
# with it added, and every run's log must hold its figures. The frame runs
# of s512/eco/tb_frame.patch are added here too, since sign-off takes at
# most twelve runs and design.json holds twelve.
S512_ECO_MONITORED = $(BUILD)/s512_eco/monitored.json

$(S512_ECO_MONITORED): s512/eco/design.json tests/s512/kbuf_monitor.sv s512/eco/bench.mk
	@mkdir -p $(@D)
	jq '.bench.files += ["tests/s512/kbuf_monitor.sv"] | .bench.plusargs += ["+test=frame_stall", "+test=frame_reset"]' \
	  s512/eco/design.json > $@

S512_ECO_MONITOR_CHECK = for log in $(1); do grep -q '^FIGURE kbuf_reads_checked [1-9]' $$log \
  || { echo "$$log: no key buffer monitor figures" >&2; exit 1; }; done

.PHONY: s512_eco_sim
s512_eco_sim: s512_eco_sources $(S512_ECO_MONITORED)
	@$(MAKE) --no-print-directory sim DESIGN_JSON=$(S512_ECO_MONITORED) SIM_DIR=$(S512_ECO_DIR)/sim SYN_MACROS="$(S512_MACROS)"
	@$(call S512_ECO_MONITOR_CHECK,$(S512_ECO_DIR)/sim/test=*.log)

# PLANTED FAULTS
# Each fault changes one line of a copy of release 1.7's patched sources
# (FILE under src/, rtl/ for the design, tb/ for the bench), and one run of
# the bench in the event simulator must fail on it with the message given:
# $(call s512_eco_fault,NAME,FILE,SED,RUN,MESSAGE).
S512_ECO_BENCH_FAULT_DIR = $(BUILD)/s512_eco/fault

define s512_eco_fault
	@rm -rf $(S512_ECO_BENCH_FAULT_DIR)/$(1) && mkdir -p $(S512_ECO_BENCH_FAULT_DIR)/$(1)
	@cp -r $(S512_ECO_DIR)/src $(S512_ECO_BENCH_FAULT_DIR)/$(1)/src
	sed -i "$(3)" $(S512_ECO_BENCH_FAULT_DIR)/$(1)/src/$(2)
	@if cmp -s $(S512_ECO_DIR)/src/$(2) $(S512_ECO_BENCH_FAULT_DIR)/$(1)/src/$(2); then \
	  echo "s512_eco fault $(1): the line was not found in $(2), no fault planted"; exit 1; fi
	@sed 's#$(S512_ECO_DIR)/src/#$(S512_ECO_BENCH_FAULT_DIR)/$(1)/src/#' $(S512_ECO_MONITORED) \
	  | jq '.bench.plusargs = ["+test=$(4)"]' > $(S512_ECO_BENCH_FAULT_DIR)/$(1)/design.json
	@if $(MAKE) --no-print-directory sim-events DESIGN_JSON=$(S512_ECO_BENCH_FAULT_DIR)/$(1)/design.json \
	    SYN_MACROS="$(S512_MACROS)" SIM_DIR=$(S512_ECO_BENCH_FAULT_DIR)/$(1)/sim > $(S512_ECO_BENCH_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "s512_eco fault $(1): the $(4) run passed"; exit 1; fi
	@grep -rqsI -- '$(5)' $(S512_ECO_BENCH_FAULT_DIR)/$(1)/sim \
	  || { echo "s512_eco fault $(1): the $(4) run failed for another reason"; tail -n 20 $(S512_ECO_BENCH_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "s512_eco fault $(1): the $(4) run failed: $$(grep -rIhm 1 -- '$(5)' $(S512_ECO_BENCH_FAULT_DIR)/$(1)/sim | cut -c 1-240)"
endef

S512_ECO_FAULTS = running_held never_give_up no_rewind count_early restart_waits two_cycle_give_up count_edge \
  given_up_kept early_passes_elder start_reload

# Arguments of the macro hold commas
comma := ,

.PHONY: s512_eco_bench_faults $(addprefix s512_eco_fault_,$(S512_ECO_FAULTS))
s512_eco_bench_faults: $(addprefix s512_eco_fault_,$(S512_ECO_FAULTS))

$(addprefix s512_eco_fault_,$(S512_ECO_FAULTS)): $(S512_ECO_MONITORED)

# a running fetch waits while an early fetch reads or its key waits, as the
# early fetch of run 22 held the word registers (design review RV-4)
s512_eco_fault_running_held: s512_eco_sources
	$(call s512_eco_fault,running_held,rtl/key_fetch.sv,s/assign can_fetch = gap_count == '0$$/assign can_fetch = gap_count == '0 \&\& !early_busy/,early_stop,early stop$(comma) port [0-3] stopped after word [0-7]$(comma) .*running key committed in cycle [0-9]*$(comma) .*over [0-9]*)

# the give-up on a count that stands never fires, only the one on a reset
s512_eco_fault_never_give_up: s512_eco_sources
	$(call s512_eco_fault,never_give_up,rtl/kbuf_reader.sv,s/((stall == 2'd2 \&\& !moved) || stall == 2'd3 || (!port_up \&\& !committed))/(!port_up \&\& !committed)/,early_stop,early resume$(comma) .*whose early fetch had to give up$(comma) was decided [0-9]* cycles after its commit$(comma) under 29)

# a give-up leaves the fetch pointer past the restart key's slot
s512_eco_fault_no_rewind: s512_eco_sources
	$(call s512_eco_fault,no_rewind,rtl/kbuf_reader.sv,0$(comma)/end else if (drop || lost) begin/s//end else if (drop) begin/,early_restart,early reset$(comma) .*first key after a reset during an early fetch$(comma) committed in cycle [0-9]*$(comma) was not decided)

# a word is read once the count shows the word before it written
s512_eco_fault_count_early: s512_eco_sources
	$(call s512_eco_fault,count_early,rtl/kbuf_reader.sv,s/written > {1'b0$(comma) next_word}/written >= {1'b0$(comma) next_word}/,early_stop,u_kbuf_monitor: write of slot [0-9]* word [0-7] .* after a read of it$(comma) under 8.0 ns)

# restart fetches wait while an early fetch reads or its key waits
s512_eco_fault_restart_waits: s512_eco_sources
	$(call s512_eco_fault,restart_waits,rtl/key_fetch.sv,s/assign restart_fetch = oldest != '0 \&\& can_restart;/assign restart_fetch = oldest != '0 \&\& can_restart \&\& !early_busy;/,early_restart,early burst$(comma) 4 restart keys: restart key 4 committed in cycle [0-9]*$(comma) .*over 47)

# the early fetch gives up after two cycles without a move of the count
s512_eco_fault_two_cycle_give_up: s512_eco_sources
	$(call s512_eco_fault,two_cycle_give_up,rtl/kbuf_reader.sv,s/(stall == 2'd2 \&\& !moved) || stall == 2'd3/(stall == 2'd1 \&\& !moved) || stall >= 2'd2/,early_clocks,early resume at 8.0008 ns$(comma) .*fetched early$(comma) was decided [0-9]* cycles after its commit$(comma) over 23)

# the word count moves on the edge that registers a word, one edge before
# the key buffer takes it
s512_eco_fault_count_edge: s512_eco_sources
	$(call s512_eco_fault,count_edge,rtl/rx_front.sv,s/    end else if (kbuf_wen) begin/    end else if (commit_step_q != 4'd0 \&\& !commit_now) begin/,early_stop,u_kbuf_monitor: read of slot [0-9]* word [0-7] .* after its write$(comma) under 8.0 ns)

# a give-up keeps the port's restart keys from early fetches until the core
# is reset
s512_eco_fault_given_up_kept: s512_eco_sources
	$(call s512_eco_fault,given_up_kept,rtl/kbuf_reader.sv,s/^        given_up <= 1'b0;/        given_up <= given_up;/,early_stop,early resume$(comma) .*fetched early$(comma) was decided [0-9]* cycles after its commit$(comma) over 23)

# the early key is offered without waiting for the main restart keys that
# were due at least two cycles before it
s512_eco_fault_early_passes_elder: s512_eco_sources
	$(call s512_eco_fault,early_passes_elder,rtl/key_fetch.sv,/sel_early <=/s/ \&\& early_elder_next == '0;/;/,early_restart,restart keys out of order\|with no older restart key ahead$(comma) was decided)

# the count seen during a port reset becomes the restart key's start also
# while an early fetch that has seen its commit runs, as before the mend
s512_eco_fault_start_reload: s512_eco_sources
	$(call s512_eco_fault,start_reload,rtl/kbuf_reader.sv,s/      if (start_kept) begin/      if (1'b0) begin/,early_restart,commit reset$(comma) .*whose early fetch started late and saw its commit$(comma) was decided [0-9]* cycles after its commit$(comma) over)

# SEEDS 1 TO 40
# Every run at seeds 1 to SIM_SEEDS in Verilator, S512_ECO_SEED_JOBS at a
# time, then one row a seed: the workload's restart latency maximum, each
# collision and early fetch figure against its bound (the sign-off goals of
# frer_s512 and the bench's own), and the runs that passed.
S512_ECO_SEED_DIR = $(BUILD)/s512_eco/seeds
S512_ECO_SEED_JOBS ?= 3
S512_ECO_GOALS = signoff/frer_s512.limits.toml signoff/frer_s512.toml

.PHONY: s512_eco_seed_runs s512_eco_seed_table
s512_eco_seed_runs: s512_eco_sources $(S512_ECO_MONITORED)
	@$(MAKE) --no-print-directory $(S512_ECO_DIR)/sim/verilator/frer_tb DESIGN_JSON=$(S512_ECO_MONITORED) \
	  SIM_DIR=$(S512_ECO_DIR)/sim SYN_MACROS="$(S512_MACROS)"
	@rm -rf $(S512_ECO_SEED_DIR) && mkdir -p $(S512_ECO_SEED_DIR)
	@jq -r '.bench.plusargs[]' $(S512_ECO_MONITORED) | while read -r args; do \
	  for seed in $$(seq 1 $(SIM_SEEDS)); do echo "$$args $$seed"; done; done | \
	  xargs -P $(S512_ECO_SEED_JOBS) -L 1 sh -c 'name=$$(echo $$0 | sed "s/^+test=//"); \
	    $(S512_ECO_DIR)/sim/verilator/frer_tb $$0 +seed=$$1 +period_ns=7.143 > $(S512_ECO_SEED_DIR)/$$name.$$1.log 2>&1; \
	    if [ "$$(grep -v "^- " $(S512_ECO_SEED_DIR)/$$name.$$1.log | tail -1)" = "BENCH PASS" ]; then echo "pass $$name $$1"; \
	    else echo "FAIL $$name $$1"; fi' > $(S512_ECO_SEED_DIR)/summary.txt
	@grep -c '^pass' $(S512_ECO_SEED_DIR)/summary.txt | sed 's/^/s512_eco_seed_runs: passed /'
	@$(call S512_ECO_MONITOR_CHECK,$(S512_ECO_SEED_DIR)/*.log)
	@grep '^FAIL' $(S512_ECO_SEED_DIR)/summary.txt | sort -k2,2 -k3,3n || true
	@! grep -q '^FAIL' $(S512_ECO_SEED_DIR)/summary.txt

s512_eco_seed_table: $(S512_ECO_MONITORED)
	python3 tests/s512/eco_seed_table.py $(S512_ECO_SEED_DIR) --seeds $(SIM_SEEDS) --goals $(S512_ECO_GOALS) \
	  --runs $$(jq -r '.bench.plusargs[]' $(S512_ECO_MONITORED) | sed 's/^+test=//' | paste -sd, -) \
	  > $(S512_ECO_SEED_DIR)/table.txt; status=$$?; cat $(S512_ECO_SEED_DIR)/table.txt; exit $$status

# RESTART TRACE
# The workload run at S512_ECO_TRACE_SEED with the bench's trace and the
# core-cycle monitor of tests/s512/restart_trace.sv, and the slowest first
# frame after a restart traced from the first commit of its burst.
S512_ECO_TRACE_SEED ?= 1
S512_ECO_TRACE_DIR = $(BUILD)/s512_eco/restart_trace

.PHONY: s512_eco_restart_trace
s512_eco_restart_trace: s512_eco_sources
	@mkdir -p $(S512_ECO_TRACE_DIR)
	jq '.bench.files += ["tests/s512/restart_trace.sv"]' $(S512_ECO_MONITORED) > $(S512_ECO_TRACE_DIR)/design.json
	@$(MAKE) --no-print-directory $(S512_ECO_TRACE_DIR)/sim/verilator/frer_tb DESIGN_JSON=$(S512_ECO_TRACE_DIR)/design.json \
	  SIM_DIR=$(S512_ECO_TRACE_DIR)/sim SYN_MACROS="$(S512_MACROS)"
	$(S512_ECO_TRACE_DIR)/sim/verilator/frer_tb +test=workload +seed=$(S512_ECO_TRACE_SEED) +period_ns=7.143 +trace \
	  > $(S512_ECO_TRACE_DIR)/workload.$(S512_ECO_TRACE_SEED).log 2>&1
	@test "$$(grep -v '^- ' $(S512_ECO_TRACE_DIR)/workload.$(S512_ECO_TRACE_SEED).log | tail -1)" = "BENCH PASS" \
	  || { echo "s512_eco_restart_trace: the traced run did not pass" >&2; exit 1; }
	python3 tests/s512/restart_trace.py $(S512_ECO_TRACE_DIR)/workload.$(S512_ECO_TRACE_SEED).log \
	  > $(S512_ECO_TRACE_DIR)/trace.$(S512_ECO_TRACE_SEED).txt
	@cat $(S512_ECO_TRACE_DIR)/trace.$(S512_ECO_TRACE_SEED).txt
