include = ["signoff/frer.limits.toml"]
design = "eco3/design.json"
patience = 3

[vars]
pnr = "build/eco3/pnr"                 # layout folder of release 1.4, the RM-4 metal ECO

[files]
synth = "build/eco3/syn/frer.v"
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


# FROZEN
# A metal-only ECO on release 1.3's final layout: every cell, fill and
# decap included, keeps its master, place and orientation, the clock tree
# and the block's boundary stay. New wires use Metal1 to Metal3 with Via1
# and Via2, and old wires of the edited nets that reach Metal4 are taken
# up, so Via3 and Metal4 change by removal (flow/eco3_config.tcl). The
# frozen check holds the layers that it names: every layer from Via4 up.
[frozen]
start = "build/r13/pnr/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 makes design review RM-4 and ME-1 on release 1.3's spare cells in metal alone; new wires keep to Metal1 to Metal3, the fewest layers that reach a spare cell and turn a corner, and Via3 and Metal4 lose the old wires of the edited nets"

# The spare cell table of the integration notes with the cells now in use,
# written by flow/spare_list.py from the final layout (make eco3_spare_list)
[[rebuilt]]
committed = "doc/spare_cells_14.rst"
built = "build/eco3/pnr/spare_cells.rst"

# GOALS OF THE RELEASE
# The bench's own bounds, as release 1.3 holds them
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

# The RM-4 case: a restart key behind n keys of its own port fetched as
# running keys. The bench holds each instance to the interface document's
# 34 + 12n cycles; the figure is the worst over n = 1 to 3, so it is held to
# the bound of three keys.
[[goal]]
figure = "bench_collision_own_run_first_frame_cycles"
max = 70

# Power: release 1.3's 20.84 mW plus 2%, on the same workload and corner
[[goal]]
figure = "power_mw"
max = 21.3

# Release 1.3's room for a further metal-only ECO: setup at the slow
# corner in both modes, and hold at every corner in both modes
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The bound is the edit list's own count of changed nets: the router holds
# every other net, so none of them may be rerouted. The final edit list
# changes 47 nets: for each port the request net, the eligible register's
# output and the marked net that the spare cells join, and four new nets
# between the spare cells and the loads, and 19 tie nets that lose a spare
# input. It was stated as 46 for the first edit list, which gated urgent
# (18 tie nets), before that list's first route, and restated for the
# final one, whose tie nets follow its spare cells.
[[goal]]
figure = "nets_rerouted"
max = 47
