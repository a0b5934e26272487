# REFERENCE MODEL SELF-TEST

REFMODEL_BUILD   = $(BUILD)/refmodel
MODEL_SOURCES = rtl/frer_pkg.sv model/frer_model_pkg.sv tests/model/model_selftest.sv
MODEL_CASES   = tests/cases
MODEL_THREADS = 4

.PHONY: model-selftest model-selftest-verilator model-selftest-poppy
model-selftest: model-selftest-verilator model-selftest-poppy

model-selftest-verilator:
	mkdir -p $(REFMODEL_BUILD)
	verilator --binary --timing -j $(MODEL_THREADS) --top-module model_selftest \
	  -Mdir $(REFMODEL_BUILD)/verilator -o model_selftest $(MODEL_SOURCES)
	$(REFMODEL_BUILD)/verilator/model_selftest +cases=$(MODEL_CASES)

model-selftest-poppy:
	poppy sim $(MODEL_SOURCES) --top model_selftest --seed 1 \
	  --threads $(MODEL_THREADS) --build-threads $(MODEL_THREADS) \
	  --cache $(REFMODEL_BUILD)/poppy +cases=$(MODEL_CASES)
