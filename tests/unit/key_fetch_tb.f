-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/frer_pkg.sv
rtl/sync_bit.sv
rtl/key_fetch.sv
rtl/clock_gate.sv
rtl/ident.sv
tests/unit/key_fetch_tb.sv
