# THE 512-STREAM DERIVATIVE, IDEAL CLOCKS
# Read after flow/s512_config.tcl for the placed trial that times the
# 512x64 memories' clocks as ideal, like every other clock, to read their
# own slack.
set macro_clock_advance 0.0
