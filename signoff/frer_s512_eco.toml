include = ["signoff/frer_s512.limits.toml", "signoff/frer_s512_eco_frozen.toml"]
design = "s512/eco/design.json"
patience = 3

[vars]
pnr = "build/s512_eco/pnr"             # layout folder of release 1.7, the ECO on the derivative

[files]
synth = "build/s512_eco/syn/frer.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The word count crossings of release 1.7 are bounded in a constraints file
# of their own, read after each mode's.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/count_crossing.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/count_crossing.sdc"]

# Scan ports have no budget in the specification's limits. In functional
# mode they get 40% of the core period, as the configuration port does, and
# in shift mode 40% of the 40 ns shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.86]
output_ns = [0.0, 2.86]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_kbuf_reader*.rd_ptr_gray_free", "u_rx_front*.wr_ptr_gray"]
reason = "Gray pointers of the key buffers (the write pointer, and the free pointer that moves as the port's descriptors are offered), each bit into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front*.wr_count_gray"]
reason = "release 1.7: each port's Gray word count, each bit into a two-flop synchroniser (g_count_sync) of its key buffer reader"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["u_rx_front*.u_frame_rst.u_sync.q", "u_rx_front*.u_frame_rst.u_sync.stage*_q"]
reason = "port reset pin into the port's frame reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n*"]
to = ["u_key_fetch.g_port[*].u_rst_sync.stage1_q"]
reason = "port reset pin into the core's level synchroniser (port_up): while it is low the port's reader takes the synchronised word count as the start of the port's next restart key, its fall ends an early fetch that has not seen its commit, and its rise marks the port's first key after the reset for the restart priority"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.u_sync.q", "u_core_rst.u_sync.stage1_q", "u_rx_front*.u_core_rst.u_sync.q", "u_rx_front*.u_core_rst.u_sync.stage*_q", "u_rx_front*.u_frame_rst.u_sync.q", "u_rx_front*.u_frame_rst.u_sync.stage*_q"]
reason = "core reset pin into the core's synchroniser and into both synchronisers of each port domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"



# FROZEN
# The frozen table against release 1.6's final layout, with every removed,
# moved or resized cell, every added flop, clock gate and clock buffer by
# name, is written by flow/eco_frozen.py (make s512_eco_frozen) and kept in
# signoff/frer_s512_eco_frozen.toml. It must equal the one that the build
# writes.
[[rebuilt]]
committed = "signoff/frer_s512_eco_frozen.toml"
built = "build/s512_eco/pnr/frozen.toml"

# GOALS OF THE DERIVATIVE
# The bench's own bounds, as release 1.4 holds them
[[goal]]
figure = "bench_collision_worst_cycles"
max = 40

[[goal]]
figure = "bench_restart_latency_max_cycles"
max = 40

[[goal]]
figure = "bench_collision_old_key_first_frame_cycles"
max = 40

[[goal]]
figure = "bench_collision_reset_again_cycles"
max = 40

[[goal]]
figure = "bench_collision_reset_again_next_cycles"
max = 40

[[goal]]
figure = "bench_collision_alone_worst_cycles"
max = 32

[[goal]]
figure = "bench_collision_three_worst_cycles"
max = 56

[[goal]]
figure = "bench_collision_own_run_first_frame_cycles"
max = 70

# The change stays an ECO: the bounds that the stage states before its run
# from the patch's netlist comparison (flow/s512_eco_bounds.py,
# build/s512_eco/pnr/eco_bounds.txt), which the stage's own check holds the
# final layout to as well
[[goal]]
figure = "cells_added"
max = 10656

[[goal]]
figure = "cells_removed"
max = 2445

[[goal]]
figure = "cells_moved"
max = 4267
