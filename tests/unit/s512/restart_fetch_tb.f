$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
build/s512/src/rtl/frer_pkg.sv
build/s512/src/rtl/sram_2p_256x32.sv
build/s512/src/rtl/sync_bit.sv
build/s512/src/rtl/clock_gate.sv
build/s512/src/rtl/kbuf_reader.sv
build/s512/src/rtl/key_fetch.sv
tests/unit/s512/restart_fetch_tb.sv
