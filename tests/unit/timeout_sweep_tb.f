rtl/timeout_sweep.sv
tests/unit/timeout_sweep_tb.sv
