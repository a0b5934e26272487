# Bourree-FRER, 512-stream derivative, flat block: the specification's limits
# The same clocks, modes, port budgets, layers and bench targets as the
# 256-stream part; the stream table and the state and counter memories are
# 512 entries deep. The outline's die area is the RTL freeze's.

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                          # ceiling: twice the planned 33,000

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # grid on Metal5 and TopMetal1, TopMetal2 is the chip's

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.143                      # 140 MHz
uncertainty_ns = [0.05, 0.2143]        # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 7.999                      # 125 MHz at +100 ppm
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 3.6]                  # west edge, 45% of the port clock
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 4.64]                 # east edge, 65% of the core clock
output_ns = [0.0, 4.64]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.86]                 # north edge, 40% of the core clock
output_ns = [0.0, 2.86]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# OUTLINE

[[goal]]
figure = "die_area_um2"                # 1.3:1 outline at 53% starting utilization, fixed at RTL freeze (1,655.04 x 2,147.04 um, 3.553 mm2)
min = 3.48e6
max = 3.62e6

# THROUGHPUT AND THE STOP/RESTART RUN

[[goal]]
figure = "bench_mframes_per_s"         # saturated decision rate, four ports of minimum-size frames need 5.95
min = 5.95

[[goal]]
figure = "interval_per_profile"        # the decision interval is twice the profile count
value = "bench_decision_interval_cycles / bench_profiles"
max = 2.0

[[goal]]
figure = "bench_profiles"
min = 2
max = 6

[[goal]]
figure = "bench_latency_max_cycles"    # commit to decision, without contention
max = 40

[[goal]]
figure = "bench_restart_latency_max_cycles"
max = 40

[[goal]]
figure = "bench_lost_decisions"
max = 0

[[goal]]
figure = "bench_spurious_decisions"
max = 0

[[goal]]
figure = "bench_corrupted_decisions"
max = 0

[[goal]]
figure = "bench_port_stops_min"        # stops of the least stopped port clock
min = 20

[[goal]]
figure = "bench_streams_hit"           # distinct handles that gave a hit in the sustained run: every entry of the 512
min = 512
