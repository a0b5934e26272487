# RESTART LATENCY ATTEMPTS
# Three changes to the restart key's own path, each a patch of its own in
# s512/restart/ after s512/rtl.patch (run 22). S512_RESTART names the one
# built, and each attempt's bench runs with its own patch in place.

# FETCH PATH (S512_RESTART=r1_fetch)
# The fetch path bench runs on the derivative's sources with the change
# named by S512_RESTART. It measures the cycles from a fetch to the offer
# of its key, which r1_fetch takes from 10 to 8, and fails on any other
# count. The fault offers the key only from the held register, one cycle
# later, and the bench must stop on that count.
S512_RESTART_BENCH = restart_fetch_tb
S512_RESTART_UNIT_DIR = $(BUILD)/s512/restart_unit
S512_RESTART_FAULT_DIR = $(S512_RESTART_UNIT_DIR)/fault
S512_RESTART_UNIT_SET = UNIT_BENCHES=$(S512_RESTART_BENCH) UNIT_RTL=build/s512/src/rtl UNIT_LABEL=s512_restart_unit

.PHONY: s512_restart_unit s512_restart_unit_fault

S512_FETCH_ONLY = test "$(S512_RESTART)" = r1_fetch \
  || { echo "$@: runs with S512_RESTART=r1_fetch only, in a build folder of its own" >&2; exit 1; }

s512_restart_unit: s512_sources
	@$(S512_FETCH_ONLY)
	@$(MAKE) --no-print-directory unit $(S512_RESTART_UNIT_SET) UNIT_BENCH_DIR=tests/unit/s512 \
	  UNIT_DIR=$(S512_RESTART_UNIT_DIR)

s512_restart_unit_fault: s512_sources
	@$(S512_FETCH_ONLY)
	@rm -rf $(S512_RESTART_FAULT_DIR) && mkdir -p $(S512_RESTART_FAULT_DIR)
	@cp -r build/s512/src/rtl $(S512_RESTART_FAULT_DIR)/rtl
	sed -i 's/assign key_valid = (last_word || held) \&\& dsc_credit;/assign key_valid = held \&\& dsc_credit;/' \
	  $(S512_RESTART_FAULT_DIR)/rtl/key_fetch.sv
	@if cmp -s build/s512/src/rtl/key_fetch.sv $(S512_RESTART_FAULT_DIR)/rtl/key_fetch.sv; then \
	  echo "s512_restart_unit_fault: the key_valid line was not found, no fault planted"; exit 1; fi
	@sed 's#^build/s512/src/rtl/#$(S512_RESTART_FAULT_DIR)/rtl/#' tests/unit/s512/$(S512_RESTART_BENCH).f \
	  > $(S512_RESTART_FAULT_DIR)/$(S512_RESTART_BENCH).f
	@if $(MAKE) --no-print-directory unit $(S512_RESTART_UNIT_SET) UNIT_BENCH_DIR=$(S512_RESTART_FAULT_DIR) \
	    UNIT_DIR=$(S512_RESTART_FAULT_DIR) > $(S512_RESTART_FAULT_DIR)/run.log 2>&1; then \
	  echo "s512_restart_unit_fault: the bench passed a key offered a cycle late"; exit 1; fi
	@grep -q 'offered 9 cycles after its fetch, 8 expected' $(S512_RESTART_FAULT_DIR)/$(S512_RESTART_BENCH).log \
	  || { echo "s512_restart_unit_fault: the bench failed for another reason"; tail -n 20 $(S512_RESTART_FAULT_DIR)/run.log; exit 1; }
	@echo "s512_restart_unit_fault: $$(grep -m 1 'offered 9 cycles' $(S512_RESTART_FAULT_DIR)/$(S512_RESTART_BENCH).log)"

# The bench's own check of a restart key behind one running key, with its
# window moved to the 8-cycle fetch (s512/restart/r1_fetch_tb.patch). The
# fault lets a restart fetch wait out the running fetch's gap, so the running
# key is always taken first.
.PHONY: s512_restart_bench_fault
s512_restart_bench_fault: s512_sources
	@$(S512_FETCH_ONLY)
	$(call s512_fault,restart_behind_running,key_fetch.sv,s/assign can_restart = (gap_count == '0 || !last_restart)/assign can_restart = (gap_count == '0)/,collision,alone: port [0-3].s restart key. committed [1-6] cycles after)

# DECISION PATH (S512_RESTART=r2_decide)
# The decision path bench (ident, rmw_engine and dsc_queue) measures the
# cycles from a key's take to its arrival and to dsc_valid and holds them to
# the figures of s512/restart/r2_decide.patch: 10 cycles to the arrival, 15
# to dsc_valid for an arrival in a slot cycle and 16 for one in the cycle
# after. Run it with S512_RESTART=r2_decide, since the released path takes
# 12, 17 and 18.

S512_PATH_BENCH = decision_path_tb
S512_PATH_DIR = $(BUILD)/s512/decision_path
S512_PATH_SET = UNIT_BENCHES=$(S512_PATH_BENCH) UNIT_BENCH_DIR=tests/unit/s512 UNIT_DIR=$(S512_PATH_DIR) \
  UNIT_RTL=build/s512/src/rtl UNIT_LABEL=s512_decision_path

.PHONY: s512_decision_path s512_decision_path_fault

s512_decision_path: s512_sources
	@test -n "$(S512_RESTART)" || echo "s512_decision_path: no S512_RESTART, the released path must fail"
	@$(MAKE) --no-print-directory unit $(S512_PATH_SET)

# The fault raises arr_valid one cycle late, in the cycle after the last
# candidate's compare, as the released stage after the compare did. The
# arrival fields still hold the lookup then, so only the count shows it.
S512_PATH_FAULT = s/arr_valid <= read2 \&\& cand2 == LAST_CAND;/arr_valid <= read3 \&\& cand3 == LAST_CAND;/

s512_decision_path_fault: s512_sources
	@$(UNIT_NEEDS_KIT)
	@rm -rf $(S512_PATH_DIR)/fault && mkdir -p $(S512_PATH_DIR)/fault
	@cp -r $(S512_DIR)/src/rtl $(S512_PATH_DIR)/fault/rtl
	sed -i "$(S512_PATH_FAULT)" $(S512_PATH_DIR)/fault/rtl/ident.sv
	@if cmp -s $(S512_DIR)/src/rtl/ident.sv $(S512_PATH_DIR)/fault/rtl/ident.sv; then \
	  echo "s512_decision_path_fault: the arr_valid line was not found, no fault planted"; exit 1; fi
	@sed 's#^build/s512/src/rtl/#$(S512_PATH_DIR)/fault/rtl/#' tests/unit/s512/$(S512_PATH_BENCH).f \
	  > $(S512_PATH_DIR)/fault/$(S512_PATH_BENCH).f
	@if $(UNIT_SIM) -f $(S512_PATH_DIR)/fault/$(S512_PATH_BENCH).f --top $(S512_PATH_BENCH) \
	    --cache $(S512_PATH_DIR)/fault/cache > $(S512_PATH_DIR)/fault/run.log 2>&1; then \
	  echo "s512_decision_path_fault: the bench passed with arr_valid a cycle late"; exit 1; fi
	@grep -q '^BENCH FAIL' $(S512_PATH_DIR)/fault/run.log && grep -q 'take to arrival 11 cycles' $(S512_PATH_DIR)/fault/run.log \
	  || { echo "s512_decision_path_fault: the bench failed for another reason"; tail -n 20 $(S512_PATH_DIR)/fault/run.log; exit 1; }
	@echo "s512_decision_path_fault: the bench failed: $$(grep -m 1 'take to arrival 11 cycles' $(S512_PATH_DIR)/fault/run.log)"

# EARLY FETCH (S512_RESTART=r3_early)
# One port, its key buffer, reader and key_fetch on the derivative's
# sources with the attempt's patch (tests/unit/s512/early_fetch_tb.sv). The
# bench measures the core cycles from a restart key's commit to its take at
# 48 phases of the port clock and fails above 5. It also stops the port
# clock and resets the port in the middle of a write.
S512_EARLY_DIR = $(BUILD)/s512/restart
S512_EARLY_BENCH = UNIT_BENCHES=early_fetch_tb UNIT_LABEL=s512_early
S512_EARLY_ONLY = test "$(S512_RESTART)" = r3_early \
  || { echo "$@: runs with S512_RESTART=r3_early only, in a build folder of its own" >&2; exit 1; }

.PHONY: s512_early_unit s512_early_faults $(addprefix s512_early_fault_,late_pointer collision no_late)

s512_early_unit: s512_sources
	@$(S512_EARLY_ONLY)
	@$(MAKE) --no-print-directory unit $(S512_EARLY_BENCH) UNIT_BENCH_DIR=tests/unit/s512 UNIT_DIR=$(S512_EARLY_DIR)/unit

# PLANTED FAULTS
# Each fault changes one line of a copy of the patched RTL, and the bench
# must fail on it with the message given:
# $(call s512_early_fault,NAME,FILE,SED,MESSAGE).
define s512_early_fault
	@$(S512_EARLY_ONLY)
	@$(MAKE) --no-print-directory s512_sources
	@rm -rf $(S512_EARLY_DIR)/$(1) && mkdir -p $(S512_EARLY_DIR)/$(1)/rtl
	@cp $(S512_DIR)/src/rtl/*.sv $(S512_EARLY_DIR)/$(1)/rtl/
	sed -i "$(3)" $(S512_EARLY_DIR)/$(1)/rtl/$(2)
	@if cmp -s $(S512_DIR)/src/rtl/$(2) $(S512_EARLY_DIR)/$(1)/rtl/$(2); then \
	  echo "s512 early fault $(1): the line was not found in $(2), no fault planted"; exit 1; fi
	@sed 's#^build/s512/src/rtl/#$(S512_EARLY_DIR)/$(1)/rtl/#' tests/unit/s512/early_fetch_tb.f \
	  > $(S512_EARLY_DIR)/$(1)/early_fetch_tb.f
	@if $(MAKE) --no-print-directory unit $(S512_EARLY_BENCH) UNIT_BENCH_DIR=$(S512_EARLY_DIR)/$(1) \
	    UNIT_DIR=$(S512_EARLY_DIR)/$(1) > $(S512_EARLY_DIR)/$(1)/run.log 2>&1; then \
	  echo "s512 early fault $(1): the bench passed"; exit 1; fi
	@grep -qs -- '$(4)' $(S512_EARLY_DIR)/$(1)/early_fetch_tb.log \
	  || { echo "s512 early fault $(1): the bench failed for another reason"; tail -n 20 $(S512_EARLY_DIR)/$(1)/run.log; exit 1; }
	@echo "s512 early fault $(1): $$(grep -hm 1 -- '$(4)' $(S512_EARLY_DIR)/$(1)/early_fetch_tb.log | cut -c 1-200)"
endef

s512_early_faults: $(addprefix s512_early_fault_,late_pointer collision no_late)

# the early pointer moves with word 1, one port edge late
s512_early_fault_late_pointer:
	$(call s512_early_fault,late_pointer,rx_front.sv,s/kbuf_wen \&\& kbuf_addr\[2:0\] == 3'd0/kbuf_wen \&\& kbuf_addr[2:0] == 3'd1/,commit to take took)

# the early pointer moves with the commit start, two port edges before word 0
s512_early_fault_collision:
	$(call s512_early_fault,collision,rx_front.sv,s/else if (kbuf_wen \&\& kbuf_addr\[2:0\] == 3'd0)/else if (commit_start)/,u_kbuf.a_write_read)

# no key given up, whenever its commit shows
s512_early_fault_no_late:
	$(call s512_early_fault,no_late,kbuf_reader.sv,s/assign late = read_q \&\& read_word_q == 3'd7 \&\& waiting;/assign late = 1'b0;/,taken differs from the record committed)
