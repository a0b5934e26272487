# MURPHI MODELS

MODEL_BUILD := $(BUILD)/model
MODEL_LIMIT := 300
RUMUR_FLAGS := --threads 4 --pack-state off
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-variants

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# Paths that reorder, with the sizes that REORDER selects
$(MODEL_BUILD)/recovery_reorder.m: model/murphi/recovery.m
	mkdir -p $(@D)
	sed 's/^  REORDER : false;/  REORDER : true;/' $< > $@
	grep -q '^  REORDER : true;' $@

# Keys from two ports through the fetch stage, with the sizes that FETCH selects
$(MODEL_BUILD)/slot_fetch.m: model/murphi/slot.m
	mkdir -p $(@D)
	sed 's/^  FETCH : false;/  FETCH : true;/' $< > $@
	grep -q '^  FETCH : true;' $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

define model_run
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1

endef

model: $(MODEL_BUILD)/recovery $(MODEL_BUILD)/recovery_reorder $(MODEL_BUILD)/slot $(MODEL_BUILD)/slot_fetch
	$(call model_run,recovery)
	$(call model_run,recovery_reorder)
	$(call model_run,slot)
	$(call model_run,slot_fetch)

# A variant must fail, and with the expected message.
model_source = $(or $(wildcard model/murphi/$(1).m),$(MODEL_BUILD)/$(1).m)

define model_variant
	sed 's/^  VARIANT : 0;/  VARIANT : $(2);/' $(call model_source,$(1)) > $(MODEL_BUILD)/$(1)_v$(2).m
	grep -q '^  VARIANT : $(2);' $(MODEL_BUILD)/$(1)_v$(2).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1)_v$(2).c $(MODEL_BUILD)/$(1)_v$(2).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1)_v$(2) $(MODEL_BUILD)/$(1)_v$(2).c -lpthread
	! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1)_v$(2) > $(MODEL_BUILD)/$(1)_v$(2).log
	grep -q '$(3)' $(MODEL_BUILD)/$(1)_v$(2).log
	echo "$(1) variant $(2): $(3), trace of $$(grep -c '^Rule' $(MODEL_BUILD)/$(1)_v$(2).log) steps"

endef

model-variants: $(MODEL_BUILD)/recovery_reorder.m $(MODEL_BUILD)/slot_fetch.m
	$(call model_variant,recovery,1,frame inside the window discarded as rogue)
	$(call model_variant,recovery,2,difference stays at 0 or 1 without loss)
	$(call model_variant,recovery_reorder,3,duplicate passed)
	$(call model_variant,slot,1,stale)
	$(call model_variant,slot,2,frame updates a stream that it did not hit)
	$(call model_variant,slot,3,descriptor queue overflow)
	$(call model_variant,slot,4,restart key waits too long)
	$(call model_variant,slot_fetch,5,running key goes ahead of a due marked key)
