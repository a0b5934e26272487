+define+SCAN_EN_PORT
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/g160/src/rtl/frer_pkg.sv
build/g160/src/rtl/clock_gate.sv
build/g160/src/rtl/dsc_queue.sv
tests/unit/dsc_queue_tb.sv
