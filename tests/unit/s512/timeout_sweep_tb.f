build/s512/src/rtl/frer_pkg.sv
build/s512/src/rtl/timeout_sweep.sv
tests/unit/s512/timeout_sweep_tb.sv
