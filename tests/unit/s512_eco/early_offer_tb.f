-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/s512_eco/src/rtl/frer_pkg.sv
build/s512_eco/src/rtl/sync_bit.sv
build/s512_eco/src/rtl/clock_gate.sv
build/s512_eco/src/rtl/kbuf_reader.sv
build/s512_eco/src/rtl/key_fetch.sv
tests/unit/s512_eco/port_model.sv
tests/unit/s512_eco/early_offer_tb.sv
