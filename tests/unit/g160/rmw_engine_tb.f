+define+SCAN_EN_PORT
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/g160/src/rtl/frer_pkg.sv
model/frer_model_pkg.sv
build/g160/src/rtl/clock_gate.sv
build/g160/src/rtl/rmw_engine.sv
tests/unit/rmw_engine_tb.sv
