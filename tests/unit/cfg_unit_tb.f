rtl/frer_pkg.sv
rtl/cfg_unit.sv
tests/unit/cfg_unit_tb.sv
