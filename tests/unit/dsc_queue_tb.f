rtl/frer_pkg.sv
rtl/dsc_queue.sv
tests/unit/dsc_queue_tb.sv
