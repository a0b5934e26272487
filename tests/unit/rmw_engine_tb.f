rtl/frer_pkg.sv
model/frer_model_pkg.sv
rtl/rmw_engine.sv
tests/unit/rmw_engine_tb.sv
