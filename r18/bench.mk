# BENCH CHECKS OF RELEASES 1.8 AND 1.9
# The sources, bench runs and layout targets are in r18/r18.mk.

# RUNS THAT MUST FAIL
# A copy of sources under R18_FAULT_DIR/NAME/src, and one run of release
# 1.8's bench on it in the event simulator, which must fail with the
# message given: $(call r18_must_fail,NAME,RUN,MESSAGE).
R18_FAULT_DIR = $(R18_DIR)/fault

define r18_must_fail
	@sed 's#build/r18/src/#$(R18_FAULT_DIR)/$(1)/src/#' r18/design.json \
	  | jq '.bench.plusargs = ["+test=$(2)"]' > $(R18_FAULT_DIR)/$(1)/design.json
	@if $(MAKE) --no-print-directory sim-events DESIGN_JSON=$(R18_FAULT_DIR)/$(1)/design.json \
	    SIM_DIR=$(R18_FAULT_DIR)/$(1)/sim > $(R18_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "r18 fault $(1): the $(2) run passed"; exit 1; fi
	@grep -rqsI -- '$(3)' $(R18_FAULT_DIR)/$(1)/sim \
	  || { echo "r18 fault $(1): the $(2) run failed for another reason"; tail -n 20 $(R18_FAULT_DIR)/$(1)/run.log; exit 1; }
	@echo "r18 fault $(1): the $(2) run failed: $$(grep -rIhm 1 -- '$(3)' $(R18_FAULT_DIR)/$(1)/sim | cut -c 1-320)"
endef

# Release 1.8's sources with one line of FILE changed:
# $(call r18_fault,NAME,FILE,SED,RUN,MESSAGE).
define r18_fault
	@rm -rf $(R18_FAULT_DIR)/$(1) && mkdir -p $(R18_FAULT_DIR)/$(1)
	@cp -r $(R18_DIR)/src $(R18_FAULT_DIR)/$(1)/src
	sed -i "$(3)" $(R18_FAULT_DIR)/$(1)/src/$(2)
	@if cmp -s $(R18_DIR)/src/$(2) $(R18_FAULT_DIR)/$(1)/src/$(2); then \
	  echo "r18 fault $(1): the line was not found in $(2), no fault planted"; exit 1; fi
	$(call r18_must_fail,$(1),$(4),$(5))
endef

comma := ,

# FRAME MATCHING ON RELEASE 1.4
# The frame runs of r18/tb.patch on release 1.4's sources, where a slot is
# free once ident takes its key and there is no number rule. Each must fail
# on a descriptor of a frame that the interface's rules refuse.
R18_BEFORE_RUNS = frame_stall frame_reset

.PHONY: r18_frame_before $(addprefix r18_frame_before_,$(R18_BEFORE_RUNS))
r18_frame_before: $(addprefix r18_frame_before_,$(R18_BEFORE_RUNS))

$(addprefix r18_frame_before_,$(R18_BEFORE_RUNS)): eco3_sources
	@rm -rf $(R18_FAULT_DIR)/$(@:r18_frame_%=%) && mkdir -p $(R18_FAULT_DIR)/$(@:r18_frame_%=%)
	@cp -r $(BUILD)/eco3/src $(R18_FAULT_DIR)/$(@:r18_frame_%=%)/src
	patch -p1 -s -d $(R18_FAULT_DIR)/$(@:r18_frame_%=%)/src < r18/tb.patch
	$(call r18_must_fail,$(@:r18_frame_%=%),$(@:r18_frame_before_%=%),spurious descriptor .*refused for certain)

# PLANTED FAULTS IN RELEASE 1.8
R18_FAULTS = release_pointer no_number_rule number_reset

.PHONY: r18_bench_faults $(addprefix r18_fault_,$(R18_FAULTS))
r18_bench_faults: $(addprefix r18_fault_,$(R18_FAULTS))

# the ports' synchronisers take the release pointer, so a slot is free once
# ident takes its key, as in release 1.4
r18_fault_release_pointer: r18_sources
	$(call r18_fault,release_pointer,rtl/frer.sv,s/\.rd_ptr_gray (rd_ptr_gray_free\[\([0-3]\)\])/.rd_ptr_gray (rd_ptr_gray[\1])/,frame_stall,spurious descriptor .*refused for certain (full))

# a frame is admitted whatever its number
r18_fault_no_number_rule: r18_sources
	$(call r18_fault,no_number_rule,rtl/rx_front.sv,s/assign admit = ~buffer_full & ~shadowed & /assign admit = ~buffer_full \& /,frame_reset,spurious descriptor .*refused for certain (number rule))

# the port's reset clears the refused number
r18_fault_number_reset: r18_sources
	$(call r18_fault,number_reset,rtl/rx_front.sv,/Only a core reset clears the refused number/$(comma)/refused_num_q <= 6'd0;/s/core_sync_rst_n/frame_rst_n/g,frame_reset,spurious descriptor .*refused for certain (number rule))
