rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/rx_front.sv
tests/unit/rx_front_tb.sv
