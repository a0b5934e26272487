+define+MARKED_PORT_RULE
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/eco3/src/rtl/frer_pkg.sv
build/eco3/src/rtl/sync_bit.sv
build/eco3/src/rtl/key_fetch.sv
build/eco3/src/rtl/clock_gate.sv
build/eco3/src/rtl/ident.sv
tests/unit/eco2/key_fetch_tb.sv
