$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
build/eco2/src/rtl/sram_2p_256x32.sv
build/eco2/src/rtl/sync_bit.sv
build/eco2/src/rtl/kbuf_reader.sv
tests/unit/eco2/kbuf_reader_tb.sv
