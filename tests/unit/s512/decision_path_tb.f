-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/s512/src/rtl/frer_pkg.sv
build/s512/src/rtl/clock_gate.sv
build/s512/src/rtl/ident.sv
build/s512/src/rtl/rmw_engine.sv
build/s512/src/rtl/dsc_queue.sv
tests/unit/s512/decision_path_tb.sv
