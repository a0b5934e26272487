# RELEASE 1.7 UNIT TESTBENCHES
# The early fetch's cycle counts on the patched copy under
# build/s512_eco/src/rtl, so these targets assume the default BUILD. The
# reader bench runs one port with its reader and key_fetch, the offer bench
# four ports with their readers. Both use the port model in
# tests/unit/s512_eco/port_model.sv and print each count as a MEASURE line.
S512_ECO_UNIT_BENCHES = early_read_tb early_offer_tb
S512_ECO_UNIT_DIR = $(S512_ECO_DIR)/unit
S512_ECO_UNIT_SET = UNIT_BENCH_DIR=tests/unit/s512_eco UNIT_RTL=build/s512_eco/src/rtl UNIT_LABEL=s512_eco_unit

.PHONY: s512_eco_unit

s512_eco_unit: s512_eco_sources
	@$(MAKE) --no-print-directory unit $(S512_ECO_UNIT_SET) UNIT_BENCHES="$(S512_ECO_UNIT_BENCHES)" \
	  UNIT_DIR=$(S512_ECO_UNIT_DIR)

# PLANTED FAULTS
# Each fault changes one line of a copy of the patched RTL, and its bench
# must fail with the fault's message. The sed expression and the message
# are variables, since both hold commas:
# $(call s512_eco_unit_fault,NAME,BENCH,FILE).
S512_ECO_FAULT_DIR = $(S512_ECO_UNIT_DIR)/fault
S512_ECO_FAULTS = short_give_up early_word no_commit_wait late_offer no_hold_off fetch_behind_owed idle_dropped

define s512_eco_unit_fault
	@$(UNIT_NEEDS_KIT)
	@rm -rf $(S512_ECO_FAULT_DIR)/$(1) && mkdir -p $(S512_ECO_FAULT_DIR)/$(1)
	@cp -r build/s512_eco/src/rtl $(S512_ECO_FAULT_DIR)/$(1)/rtl
	sed -i "$(S512_ECO_SED_$(1))" $(S512_ECO_FAULT_DIR)/$(1)/rtl/$(3)
	@if cmp -s build/s512_eco/src/rtl/$(3) $(S512_ECO_FAULT_DIR)/$(1)/rtl/$(3); then \
	  echo "s512_eco_unit_fault_$(1): the line was not found in $(3), no fault planted"; exit 1; fi
	@sed 's#^build/s512_eco/src/rtl/#$(S512_ECO_FAULT_DIR)/$(1)/rtl/#' tests/unit/s512_eco/$(2).f \
	  > $(S512_ECO_FAULT_DIR)/$(1)/$(2).f
	@if $(MAKE) --no-print-directory unit UNIT_BENCHES=$(2) UNIT_BENCH_DIR=$(S512_ECO_FAULT_DIR)/$(1) \
	    UNIT_DIR=$(S512_ECO_FAULT_DIR)/$(1) UNIT_LABEL=s512_eco_unit_fault_$(1) > $(S512_ECO_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "s512_eco_unit_fault_$(1): the bench passed"; exit 1; fi
	@grep -qs -- '$(S512_ECO_MESSAGE_$(1))' $(S512_ECO_FAULT_DIR)/$(1)/$(2).log \
	  || { echo "s512_eco_unit_fault_$(1): the bench failed for another reason"; tail -n 20 $(S512_ECO_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "s512_eco_unit_fault_$(1): $$(grep -hm 1 -- '$(S512_ECO_MESSAGE_$(1))' $(S512_ECO_FAULT_DIR)/$(1)/$(2).log | cut -c 1-200)"
endef

.PHONY: s512_eco_unit_faults $(addprefix s512_eco_unit_fault_,$(S512_ECO_FAULTS))

s512_eco_unit_faults: $(addprefix s512_eco_unit_fault_,$(S512_ECO_FAULTS))

# the give-up after two cycles without a move of the seen count
S512_ECO_SED_short_give_up = s/(stall == 2'd2 \&\& !moved)/(stall == 2'd1 \&\& !moved)/
S512_ECO_MESSAGE_short_give_up = gave up 2 cycles after the last move of the seen count, 3 expected

s512_eco_unit_fault_short_give_up: s512_eco_sources
	$(call s512_eco_unit_fault,short_give_up,early_read_tb,kbuf_reader.sv)

# word w read once the count shows word w - 1 written
S512_ECO_SED_early_word = s/written > {1'b0, next_word}/written >= {1'b0, next_word}/
S512_ECO_MESSAGE_early_word = read 0 cycles after it was seen written, 1 expected

s512_eco_unit_fault_early_word: s512_eco_sources
	$(call s512_eco_unit_fault,early_word,early_read_tb,kbuf_reader.sv)

# word 7 read once the count shows it, without the commit
S512_ECO_SED_no_commit_wait = s/(next_word != 3'd7 || committed)/(next_word != 3'd7 || 1'b1)/
S512_ECO_MESSAGE_no_commit_wait = word 7 read issued -1 cycles after the commit was seen, 0 expected

s512_eco_unit_fault_no_commit_wait: s512_eco_sources
	$(call s512_eco_unit_fault,no_commit_wait,early_read_tb,kbuf_reader.sv)

# the early key selected from its last word's capture, a cycle after the
# read pipeline shows it
S512_ECO_SED_late_offer = s/|| (early_last_next \& early_mine) != '0;/|| early_word7;/
S512_ECO_MESSAGE_late_offer = early key offered 4 cycles after its last read, 3 expected

s512_eco_unit_fault_late_offer: s512_eco_sources
	$(call s512_eco_unit_fault,late_offer,early_offer_tb,key_fetch.sv)

# running keys of the main registers offered while the early key is owed
S512_ECO_SED_no_hold_off = s/hold_off <= early_owed_next \&\& !main_restart_next \&\& owed_next != 2'd2;/hold_off <= 1'b0;/
S512_ECO_MESSAGE_no_hold_off = running key of port 1 offered in cycle

s512_eco_unit_fault_no_hold_off: s512_eco_sources
	$(call s512_eco_unit_fault,no_hold_off,early_offer_tb,key_fetch.sv)

# a running fetch starts behind a held key while the early key is owed
S512_ECO_SED_fetch_behind_owed = s/(owed == 2'd1 \&\& take_due \&\& !early_owed)/(owed == 2'd1 \&\& take_due)/
S512_ECO_MESSAGE_fetch_behind_owed = behind 1 owed key

s512_eco_unit_fault_fetch_behind_owed: s512_eco_sources
	$(call s512_eco_unit_fault,fetch_behind_owed,early_offer_tb,key_fetch.sv)

# a restart fetch drops a port with nothing fetched, and the drop holds back
# that port's early start for a cycle
S512_ECO_SED_idle_dropped = s/restart_fetch \&\& untaken\[port\] \&\& /restart_fetch \&\& /; s/if (key_early\[port\]) begin/if (key_early[port] \&\& !drop[port]) begin/
S512_ECO_MESSAGE_idle_dropped = early fetch started 1 cycles after its word 0 was seen written, 0 expected

s512_eco_unit_fault_idle_dropped: s512_eco_sources
	$(call s512_eco_unit_fault,idle_dropped,early_offer_tb,key_fetch.sv)
