include = ["signoff/frer_s512.limits.toml"]
design = "s512/design.json"
patience = 3

[vars]
pnr = "build/s512/pnr"                 # layout folder of the 512-stream derivative

[files]
synth = "build/s512/syn/frer.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_kbuf_reader*.rd_ptr_gray", "u_rx_front*.wr_ptr_gray"]
reason = "Gray pointers of the key buffers, each bit into a two-flop synchroniser"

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
reason = "port reset pin into the core's level synchroniser, which only marks the port's first key after the reset for the restart priority"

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

