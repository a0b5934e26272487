include = ["signoff/frer.limits.toml"]
design = "r18/design.json"
patience = 3

[vars]
pnr = "build/r18/pnr"                  # layout folder of release 1.8, 140 MHz

[files]
synth = "build/r18/syn/frer.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
from = ["u_kbuf_reader*.rd_ptr_gray_free", "u_rx_front*.wr_ptr_gray"]
reason = "Gray pointers of the key buffers (the write pointer, and the free pointer that moves as the port's descriptors are offered), each bit into a two-flop synchroniser"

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


# FROZEN
# Release 1.8 lays release 1.4's function with the frame admission mend out
# afresh, and drops into the chip's floorplan in place of releases 1.4 and
# 1.5: the block's boundary is held to release 1.5's final layout, whose
# own frozen check holds it to release 1.4's, so that no metal ECO of the
# earlier releases is built for it.
[frozen]
start = "build/g160/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 lays release 1.4's function, with the port admission and refused number of its RTL patch, out afresh at 140 MHz, so cells, placement and clock tree are new; only the block's boundary is held, so that it fits the chip's floorplan in place of releases 1.4 and 1.5"

# The spare cell table of the integration notes, written by
# flow/spare_list.py from the final layout (make r18_spare_list)
[[rebuilt]]
committed = "doc/spare_cells_18.rst"
built = "build/r18/pnr/spare_cells.rst"

# GOALS OF THE RELEASE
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

# Power: release 1.4's goal, on the same workload and corner
[[goal]]
figure = "power_mw"
max = 21.3

# Room for a metal-only ECO on the spare cells: setup at the slow corner in
# both modes, and hold at every corner in both modes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The cell count without spare cells, decap, fill and taps has no sign-off
# figure. The release's own checks (make r18_signoff_own) hold it
# to 33,000 with release 1.3's cell check, and the decap to 1 nF.
