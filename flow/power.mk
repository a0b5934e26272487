# DECAP CELL CAPACITANCE
# Prints the values that flow/config.tcl gives insert_decap.

DECAP_DIR = $(BUILD)/decap
SPICE_INIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit

.PHONY: decap_capacitance
decap_capacitance: flow/decap_capacitance.sp
	@mkdir -p $(DECAP_DIR)
	cp $(SPICE_INIT) $(DECAP_DIR)/.spiceinit
	cp flow/decap_capacitance.sp $(DECAP_DIR)/
	cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1
	@grep -E '^decap_[48] = ' $(DECAP_DIR)/decap_capacitance.log | grep -c . | grep -qx 2 \
	  || { echo "decap_capacitance: no result, see $(DECAP_DIR)/decap_capacitance.log" >&2; exit 1; }
	@grep -E '^decap_[48] = ' $(DECAP_DIR)/decap_capacitance.log
