$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/sram_2p_256x32.sv
rtl/sync_bit.sv
rtl/kbuf_reader.sv
tests/unit/kbuf_reader_tb.sv
