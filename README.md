# Bourree-FRER

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of a
zonal Ethernet bridge. It taps the receive streams of four 1 Gb/s ports,
identifies the stream of every good frame, runs sequence recovery or
generation for it, and hands one decision per frame to the forwarding engine.
It is one flat hard block, `frer`, in IHP SG13G2: a 140 MHz core (160 MHz
in its 160 MHz grade), four 125 MHz port domains whose clocks may stop at
any time, about 22,000 synthesized cells and ten SRAM macros.

The hand-off is release 1.8 (140 MHz) and release 1.9 (160 MHz) of the
256-stream part, both signed off, and release 1.7 of the 512-stream
derivative (its section below). All three carry the frame admission and
matching of the interface document; they supersede releases 1.4, 1.5 and
1.6.

<img src="doc/images/r18_route.png" width="240" alt="routed layout of frer, release 1.8: the SRAM stack on the east edge, the logic strip to its west">

## Releases 1.7, 1.8 and 1.9: frame admission and matching

In every earlier release the frame number was a 6-bit count of start bytes,
refused frames included, so a stall of `dsc_ready` that let 64 start bytes
pass without a decision made one number stand for two frames that the
forwarding engine still held, and a port reset with refused frames on both
sides did the same. The fix (interface document, Receive stream and Frame
matching; `runs/26_frame_admission.rst`):

- A port counts a key buffer slot free once the descriptor of its key is
  first offered on `dsc_valid`, so it refuses a frame when 32 of its frames
  wait for their descriptors. The engine sees every offer and start byte,
  and can follow each admission, with doubt only within 40 ns of an offer.
- A frame that takes the number of the port's latest refused frame is
  refused until an admitted frame of the port commits, so a refused frame
  in doubt is settled before any frame with its number can be decided.
- The testbench decides every descriptor of the three releases through a
  model of the engine (`tests/frame/frame_engine.sv`). The runs
  `frame_stall` (stalls of 110 and 40 frame times, then random stalls on
  all ports) and `frame_reset` (refused frames on both sides of a port
  reset) check each descriptor against its frame's own sequence number;
  both fail on release 1.4's RTL (`make r18_frame_before`), and three
  planted faults of the mend are each caught (`make r18_bench_faults`).

Release 1.8 is release 1.4's RTL with `r18/rtl.patch`, laid out afresh at
140 MHz, and release 1.9 the same RTL and bench at 160 MHz, both by
release 1.5's flow and settings inside release 1.5's boundary, which is
release 1.4's (`r18/r18.mk`, `flow/r18_config.tcl`,
`signoff/frer_r18.toml`, `signoff/frer_r19.toml`). Release 1.7 of the
derivative adds the same patch to its RTL, and two mends of its own (its
section below).

| figure | release 1.8, 140 MHz | release 1.9, 160 MHz | bound |
|---|---|---|---|
| sign-off (recorded) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | PASS |
| own checks | 16 of 16 | 16 of 16 | every check |
| setup, func, slow / typ / fast | +0.519 / +1.183 / +1.545 ns | +0.137 / +0.867 / +1.248 ns | >= +0.10 ns at slow |
| setup, shift, slow | +2.267 ns | +0.836 ns | >= +0.10 ns |
| hold, func, slow / typ / fast | +0.230 / +0.131 / +0.068 ns | +0.274 / +0.166 / +0.093 ns | >= +0.05 ns |
| core skew, slow (own clock check) | 0.215 ns | 0.385 ns | 0.6 ns; 0.40 ns at 160 MHz |
| port clock skew, slow | 0.067 to 0.166 ns | 0.057 to 0.151 ns | 0.6 ns |
| power, workload at typical | 20.79 mW | 22.31 mW | 21.3 mW; 25.0 mW |
| static IR drop | 0.146% | 0.078% | 3% |
| synthesized / placed standard cells | 22,010 / 30,085 | 22,021 / 30,768 | 33,000; 34,000 |
| spare cells | 72 clusters, 634 gates, 94 flops | 71 clusters, 626 gates, 93 flops | about 3% |
| scan chains | core 6 x 628 + 2 x 629, ports 4 x 396 | core 7 x 628 + 629, ports 4 x 396 | even share |
| throughput, latency, restart latency (workload, seed 1) | 17.5 Mframes/s, 38, 38 cycles | 20.0 Mframes/s, 38, 36 cycles | 5.95 (19.9); 40; 40 |
| collision run: worst, three or four | 38, 51 cycles | 38, 52 cycles | 40, 56 |
| `frame_stall`: frames decided in each stall, frames in doubt, ambiguous | 33 and 33, 691, 0 | 33 and 33, 650, 0 | 33, any, 0 |
| DRC, LVS | 0 markers, clean | 0 markers, clean | clean |

The figures are from run 26 on the code of commit 5cb8005 (`make
r18_signoff_run` and `make r19_signoff_run` with `SIGNOFF_FLAGS=--record`,
rows in `runs/signoff.csv`). Release 1.8 keeps 32 waiting frames a port with the
queue full, where release 1.4 kept 32 to 40, and its workload's restart
latency at seeds 1 to 40 is 31 to 40 cycles.

## Release 1.7 of the derivative: the early fetch and the frame admission

Release 1.7 reads a restarted port's first key from its key buffer while
the port writes it, so that a burst of three restart keys committed in one
cycle is decided within 40 cycles (interface document, Derivative release
1.7), and it carries the frame admission and matching above. Two more
mends: an early fetch that has seen its commit no longer gives up when its
port is reset (the reader took the count seen during the reset as the
key's start while the fetch still read, and the key took up to 34 cycles
against 30; now 30 at worst over 56 cases in `early_restart`), and the
word count crossing is bounded by the
functional core period in shift mode too. It is made as a functional ECO on
release 1.6's routed database (`s512/eco/`, `make s512_eco_layout_all`).

| item | release 1.6 | release 1.7 (run 26) |
|---|---|---|
| sign-off of the layout (`frer_s512_eco`, recorded) | SIGNOFF OPEN (restart latency goal) | SIGNOFF PASS, 31 checks |
| own checks | 16 of 16 | 22 of 23 (the arrival rule open) |
| workload restart latency, seed 1 (goal 40) | 45 | 31 |
| restart key with nothing ahead (F); burst of three / four in one cycle | 29 to 30; 45 to 46 / 53 to 54 | 23; 39 / 47 |
| late early fetch whose port is reset after its commit (56 cases) | | 30 at worst (34 before the mend) |
| `frame_stall`, `frame_reset` (project runs) | | pass, no ambiguous descriptor |
| setup func slow (flow; sign-off) | +0.134; +0.128 ns | +0.132; +0.121 ns |
| hold func slow / fast (flow); sign-off worst | +0.244 / +0.101 ns | +0.246 / +0.111 ns; +0.104 ns |
| core skew slow / fast (0.6 ns allowed) | 0.563 / 0.223 ns | 0.597 / 0.229 ns |
| early SRAM advances, slow, and their window | 0.429 to 0.484 in 0.409 to 0.521 ns | 0.445 to 0.499 in 0.421 to 0.503 ns |
| cells added / removed / moved by the ECO (bounds stated before the run) | | 6,235 / 2,205 / 89 (10,656 / 2,445 / 4,267) |
| equivalence of the ECO netlist with the RTL, scan held off | | EQUIVALENT |
| new flop arrivals outside release 1.6's register range | | 123, by at most 0.040 ns (open) |
| power, workload at typical | 23.1 mW | 24.9 mW |

Release 1.7 is the derivative's release. It is not signed off while the
ECO stage's own rule on new flops' clock arrivals stays open
(`s512-eco-arrivals` in `signoff/pending`): the ports' new flops and some
of the readers' come up to 0.040 ns after their clock's latest register of
release 1.6, while core skew stays inside 0.6 ns and the early SRAM
clocks inside their windows. To pass sign-off's equivalence, the netlist
edits now build every net that a new register reaches from gates
(`flow/eco_netlist.py --rebuild-new-state`): without it, 32 registers of
the port fronts kept routed logic that random values could not tell from
the number rule. The record is `runs/26_frame_admission.rst`; run 25
(`runs/25_s512_early_fetch.rst`) covers the early fetch alone.

## Release 1.6: the 512-stream derivative

Release 1.6 is the derivative `frer_s512`: release 1.4's function with a
512-entry stream table at 140 MHz, for bridges that terminate more
streams, which release 1.7 supersedes. It is not a drop-in for the
256-stream part: `dsc_handle` has
nine bits and the outline is larger. Its limits are
`signoff/frer_s512.limits.toml`, its sign-off configuration
`signoff/frer_s512.toml`, and it builds in `build/s512` with the `s512_*`
targets (`s512/s512.mk`, `s512/layout.mk`, `s512/bench.mk`,
`s512/restart.mk`), adding nothing to the released parts' builds.

**Release 1.6 is not signed off.** Its sign-off gives SIGNOFF OPEN: every
check passes but the goals, where the workload run's restart latency at
seed 1 is 45 core cycles against 40
(`frer_s512:goals:bench_restart_latency_max_cycles` in `signoff/pending`).
Three restart keys commit in one core cycle, and the third is decided
F + 16 cycles later, where F = 29 is a restart key's own path with nothing
ahead and 16 two decision intervals (the limit listed as
`restart-collision`). Meeting 40 needs F of 24 or less. Three attempts at
F were made and none was taken (`runs/22_s512_restart.rst`): the fetch
path (F = 27) missed placed setup by 0.848 ns, the decision path (F = 27)
still gives 43 at seed 34 and its full layout failed the clock check on
0.673 ns of core skew, and the fetch while the port writes (F = 21 to 22,
at most 37 over seeds 1 to 40) missed the placed setup bar and lets a
running key reach about 44 cycles after an abandoned early fetch. The
RTL stays at its freeze.

- RTL: `s512/rtl.patch` after release 1.4's patches, frozen at commit
  052ced8. The stream count is the package parameter `STREAMS` (256 or
  512); the hashes fold the key in parts as wide as a handle, index bit 8
  of a request is header bit 0, the tick floor and the sweep's bound are 8
  cycles a stream, and each memory type has its wrapper. At 256 streams
  the patched RTL is proved equal to release 1.4's (`make
  s512_equivalence_256`, with a planted fault that must fail). The
  interface document's section "512-stream derivative" gives every
  difference.
- Memories: the stream table, state and counters are six
  RM_IHPSG13_1P_512x64 macros, whose read misses the period by about
  0.16 ns before any wire. The tree gives them their clocks early by a
  planned 0.50 ns, trimmed per memory (runs 20 and 21, design review ST-1);
  banked 256x64 memories were not needed.
- Floorplan: two macro groups by the data flow, the six 512x64 on the east
  edge and the key buffers as two pairs on the south edge (floorplan note,
  512-stream derivative). Core 1,614.72 x 2,101.68 um, die 1,655.04 x
  2,147.04 um (3.5534 mm2, the locked die area goal), fixed at the freeze.
- Bench: `s512/tb.patch` and `s512/model.patch` take the stream count from
  the design; the sustained run installs and hits all 512 entries, a case
  at the tick floor counts the ticks, handles 255, 256 and 511 meet in
  consecutive slots, the `overlap` run builds colliding candidates from the
  9-bit hash definitions, and the `install_stop` run stops and resets a
  port during an INSTALL (test document, 512-stream derivative).
- Hand-off: `make s512_views` writes GDS, abstract, Liberty, SPEF, reset
  and reference arrivals at three corners, both netlists and both modes'
  SDC; `doc/integration.rst` (512-stream derivative) gives what differs
  for a parent.

The final layout is run 21's, from the freeze's RTL and floorplan: scan
chains, the tree with the early SRAM clocks and their trim, routing with
1,027 pF of decap placed before detailed routing, release 1.5's spare
scheme (1,288 spare cells), fill, GDS and views; 35,247 standard cells.
Run 23 signed it off on commit 9137d47 with the bench's new runs:

| figure (run 23) | derivative | bound |
|---|---|---|
| setup, func, slow / typ / fast | +0.128 / +0.970 / +1.416 ns | >= +0.10 ns at slow |
| setup, shift, slow / typ / fast | +1.933 / +3.913 / +5.082 ns | >= 0 |
| hold, func, slow / typ / fast | +0.248 / +0.180 / +0.099 ns | >= +0.05 ns |
| hold, shift, slow / typ / fast | +0.248 / +0.200 / +0.103 ns | >= +0.05 ns |
| core skew, slow / typ / fast, every register and SRAM clock pin | 0.563 / 0.324 / 0.223 ns | <= 0.6 ns |
| port clock skew, slow | 0.064 to 0.198 ns | <= 0.6 ns |
| insertion, slow: core / ports | 2.356 ns / 1.326 to 1.622 ns | <= 3.0 / 2.7 ns |
| early SRAM clocks, advance against the register mean, slow / typ / fast | 0.429 to 0.484 / 0.281 to 0.289 / 0.186 to 0.196 ns | window 0.409 to 0.521 ns at slow |
| worst SRAM read, slow | +0.134 ns (flow), +0.128 ns (sign-off) | >= +0.10 ns |
| power, workload at typical | 23.1 mW | |
| static IR drop | 0.134% | <= 3% per rail |
| standard cells, placed (synthesized) | 35,247 (25,536) | |
| die area | 3.5534 mm2 | 3.48 to 3.62 mm2 |
| DRC, LVS | 0 markers, clean | |
| coverage, mutants | 99.79% lines, 99.78% branches; 29 of 30, 19 of 20 | 90%; 26 of 30, 14 of 20 |
| streams hit, throughput, latency without contention | 512, 17.50 Mframes/s, 38 cycles | 512, 5.95, 40 |
| first frame after a restart (workload, seed 1) | 45 cycles (open) | 40 |
| collision run: worst, three or four, alone, old key, reset again, own run | 38, 51, 30, 30, 37 and 30, 67 | 40, 56, 32, 40, 40, 70 |
| overlap, install_stop | 169 checks; 56 trials, answer 46 cycles, restart 30 | |
| seeds 1 to 40 | 280 of 280 | every run passes |
| view read-back | 181 ports and 13 reset pairs within 2% | 2% of the period |

The figures per corner and mode, the early clocks per memory and the skew
and insertion of each domain come from release 1.5's own checks on the
derivative (`make s512_signoff_own`) and from `make s512_macro_clocks
S512_CLOCK_STAGE=8_final`. The worst paths are in
`runs/23_s512_final.rst`.

Release 1.6 is commit b88ef3a. Run 24 rebuilt all seven releases
from a clean clone of commit 3191b54, whose code the release commit
carries unchanged, with an empty build folder (`make signoff-all
RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record`, 2 h 10 min on 15 cores,
at most four sign-off runs at once). Every layout rebuilt to its earlier
final DEF (run 19's for releases 1.0 to 1.5, run 21's for the
derivative). Releases 1.0 to 1.5 gave SIGNOFF PASS with all their own
checks, the changed view check among them; release 1.6 gave SIGNOFF OPEN
on the restart latency goal alone, with its 16 own checks passed and the
figures above. Release 1.4 against release 1.6, figure by figure, and the
derivative's worst paths are in `runs/24_release_16.rst`. After the run,
`make signoff` (releases 1.4, 1.5 and 1.6) was started on the same build
with every layout up to date; when this README was written, releases 1.4
and 1.5 had given SIGNOFF PASS again and release 1.6's sign-off and the
three releases' own checks were still running, so that second run is not
recorded here.

## Release 1.5

Release 1.9 supersedes release 1.5. Release 1.5 is a 160 MHz grade of
release 1.4: the same RTL, bench and
function, with the core clock at 6.25 ns, on the same outline, pins and
pin order, so that either part drops into the chip's floorplan. One
decision every 8 cycles is then 20.0 Mframes/s. The grade's limits are
`signoff/frer_g160.limits.toml`, and one set of constraints serves both
grades through `FRER_GRADE` (`doc/constraints.rst`, Speed grades). A
trial of release 1.4's RTL at 6.25 ns met placed timing with +0.168 ns
and no failing endpoint, and the one RTL change tried on the worst class
(the east edge) came out worse, so the grade has no RTL patch
(`make g160_same_rtl` compares its sources with release 1.4's). The
layout is release 1.3's flow and floorplan with the tree builder driving
its leaves with the buf_2 cells that release 1.3 put in after the tree, a
tighter skew bound for it and a setup margin for every repair, which took
core skew from the trial's 0.457 to 0.371 ns at the slow corner, and with
spare clusters in the SRAM channels by their logic and none in empty
corners (`flow/g160_config.tcl`). Its make targets are `g160_*` (`g160/g160.mk`), and
`signoff/frer_g160.toml` is its sign-off configuration, with the locked
limits, a frozen table against release 1.4's boundary and the grade's
goals. The trial, the withdrawn change and the tree trials are in
`runs/19_speed_grade.rst`; the review of the grade is in
`doc/design_review.rst` (Speed grade review, GR-1 to GR-11).

Release 1.5 is commit bb60479. Run 19 rebuilt all six releases from a
clean checkout of that commit with an empty build folder (`make
signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record`, 77 minutes
on 15 cores, at most four sign-off runs at once). Releases 1.0 to 1.4 gave
run 18's final DEFs and SIGNOFF PASS with their own checks, and release
1.5 gave SIGNOFF PASS (31 checks, the frozen table and the grade's goals
among them) with its own checks (16 of 16): setup +0.153 ns at the slow
corner, hold +0.089 ns, core skew 0.371 ns, 21.9 mW and 29,836 standard
cells. The figures below for release 1.5 are run 19's. `doc/integration.rst`
names the two parts of the hand-off and gives the crossing and reset note
at 160 MHz.

## Release 1.4

Release 1.8 supersedes release 1.4. It takes release 1.4's RTL patches
but none of the layout scripts and settings of the metal ECO
(`flow/eco_metal.py`, `flow/eco_metal.tcl`, `flow/eco_metal_route.tcl`,
`flow/eco3_config.tcl` and the layout targets of `eco3/eco3.mk`) or of the
restart ECOs of releases 1.1 and 1.2. They stay in the tree for the earlier releases,
outside `make signoff` and CI, and run at the release commits named below
(release 1.1 1affd0e, release 1.2 d0f3ebd, release 1.4 a98c950) and in
`make signoff-all`. Release 1.4 was the 140 MHz part of
the hand-off: release 1.3's layout with design review RM-4
made in metal alone. A marked port now takes no running fetch, so a
restart key can't go in its own port's running stream, and the restart
priority also needs the reader's mark as it is now (ME-1, found by the
review of the change). The RTL patch is `eco3/rtl.patch`, applied after
release 1.3's, and `eco3/tb.patch` adds the RM-4 case to the collision run.
The ECO takes 16 of release 1.3's spare gates: 56 pin moves, 47 nets routed
again on Metal1 to Metal3, and no cell added, removed, moved, resized or
flipped. Via3 and Metal4 only lose the old wires of three request nets,
and every layer from Via4 up and every base layer stay as release 1.3 drew
them. The ECO stage is `eco/eco.mk` with `ECO=eco3` and its settings
`flow/eco3_config.tcl`, its make targets are `eco3_*` (`eco3/eco3.mk`),
and `signoff/frer_eco3.toml` is its sign-off configuration, with the
locked limits, a frozen table against release 1.3 and the release's goals.
`doc/integration.rst` gives the masks that changed, the procedure by which
a spare cell is taken and the spare cells left.

Release 1.4 is commit a98c950. Run 18 rebuilt all five releases from a
clean checkout of that commit with an empty build folder (`make
signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record`, 83 minutes on
15 cores, at most four sign-off runs at once): the layouts in turn, then
the five sign-offs. Releases 1.0 to 1.3 gave run 16's final DEFs and
SIGNOFF PASS (30, 32, 32 and 32 checks) with their own checks (12, 12, 14
and 18); release 1.4 gave SIGNOFF PASS (31 checks, the frozen table and the
release's goals among them) and its own checks passed (19 of 19). Its
worst setup path at the slow corner runs through a new gate at +0.291 ns
(release 1.3: +0.295 ns), hold stays at +0.086 ns and power at 20.8 mW.
The figures below are run 18's.

Release 1.3 is commit 5f4d8ea (run 16): release 1.2's RTL with 37 clock
gates, laid out afresh with power and area taken back (20.8 mW against
45.8, 29,682 standard cells against 37,705) and 70 spare clusters.
Release 1.2 is commit d0f3ebd (run 14), the restart mark ECO on release
1.1's layout. Release 1.1 is commit 1affd0e (run 13) and release 1.0 commit
933a400 (run 11). All four still rebuild to their final DEFs.

## Targets and results

Slow corner is 1.08 V and 125 C, fast 1.32 V and -40 C, both with extracted
parasitics and 5% OCV. The table gives the earlier hand-off, release 1.5
from run 19 and release 1.4 from run 18 (`runs/19_speed_grade.rst`,
`runs/17_metal_eco.rst`); releases 1.8 and 1.9 are held to the same
targets, with the figures of their section above (run 26). Where a release
has its own bound, the specification column gives it.

| target | specification | release 1.5, 160 MHz (run 19) | release 1.4, 140 MHz (run 18) | source |
|---|---|---|---|---|
| core clock | 140 MHz; 160 MHz for release 1.5 | 6.25 ns | 7.143 ns | sign-off `sdc` |
| RTL | release 1.5: release 1.4's function and cycle counts | release 1.4's RTL, unchanged | RM-4 and ME-1 on release 1.3's | `make g160_same_rtl`, sign-off `equiv`, `rtl` |
| change against the earlier release | release 1.5: same outline, pins and pin order as 1.4; release 1.4: metal only | new layout inside the same ports, pins, pin order and outline | 0 cells added, removed, resized or moved; 47 nets rerouted, the edit list's; new wires on Metal1 to Metal3; Via3 and Metal4 lose old wires only | sign-off `frozen`, `goals` |
| power, workload at typical | 25.0 mW for release 1.5; 21.3 mW for release 1.4 | 21.9 mW | 20.8 mW | sign-off `power`, `goals` |
| standard cells, spare cells, decap, fill and taps apart | 34,000 for release 1.5; 33,000 for release 1.3 | 29,836 | 29,682 (release 1.3's cells) | own cell check |
| spare cells for metal-only ECOs | about 3% of the logic cells, clusters at most about 150 um apart | 68 clusters (8 in the SRAM channels), 602 gates and 90 flops, none in use | 16 gates in use, 694 gates and flops left | `doc/spare_cells_15.rst`, `doc/spare_cells_14.rst` |
| setup, slow corner | slack >= 0; >= +0.10 ns from release 1.3 on | func +0.153 ns, shift +1.939 ns | func +0.291 ns, shift +1.750 ns | sign-off `slack`, `goals` |
| hold, all corners | slack >= 0; >= +0.05 ns from release 1.3 on | func +0.089 ns, shift +0.095 ns (fast) | func +0.086 ns, shift +0.090 ns (fast) | sign-off `slack`, `goals` |
| recovery and removal, both corners | met, no exception | met | met | sign-off `slack` |
| uncertainty | setup 3% of the period, hold 50 ps | 0.1875 ns, 0.05 ns | 0.2143 ns, 0.05 ns | sign-off `sdc` |
| port budgets | west 3.6 ns; east and north 65% and 40% of the core period | 3.6, 4.0625, 2.5 ns | 3.6, 4.64, 2.86 ns | sign-off `sdc`, `clocks` |
| clock skew in each domain | <= 0.6 ns; core <= 0.40 ns for release 1.5 | core 0.371 ns, ports 0.090 to 0.158 ns (slow) | core 0.508 ns, ports 0.273 to 0.337 ns | own clock check |
| insertion delay | core <= 3.0 ns, ports <= 2.7 ns | 1.660 ns, 0.983 to 1.066 ns (slow) | 2.019 ns, 1.125 to 1.375 ns | own clock check |
| clock slew at clock pins | <= 150 ps at typical | 105.4 ps at register pins; 108 ps with the SRAM clock pins | 113.0 ps; 116 ps | sign-off `clocks`; own clock check |
| hold cells on SRAM inputs | release 1.5: fewer than release 1.3's 1,109 | 1,092 of 1,147 | 1,109 of 1,581 (release 1.3's) | `make g160_cell_classes` |
| outline | 1.3:1, long edges west and east; die 2.78 to 2.90 mm2 | die 1479.84 x 1920.24 um, 2.842 mm2 | the same | sign-off `goals`, `frozen`, `make check_top_metal` |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | as required | as required | sign-off `routing`, own top metal check |
| static IR drop | <= 3% per rail | 0.06% | 0.05% | sign-off `ir` |
| decoupling capacitance | 1 nF, placed before detailed routing | 30,655 cells, 1,023 pF | 30,268 cells, 1,017 pF | own decap check |
| scan chains | even share per domain | core 624 or 625, ports 388 | the same (release 1.3's) | own chain trace and shift bench |
| decision interval | 2P = 8 cycles | 8 cycles | 8 cycles | bench `workload` |
| throughput | >= 19.9 Mframes/s for release 1.5; >= 5.95 for release 1.4 | 20.0 Mframes/s | 17.5 Mframes/s | bench `workload` |
| latency, commit to decision | <= 40 core cycles | 38 (238 ns) | 38 (271 ns) | bench `workload` |
| first frame after a port restart | <= 40 core cycles | 36 | 35 | bench `workload` |
| restarts of two and three ports together | <= 40 core cycles | 38; 52 in a burst of three or four within 8 cycles (open) | 38; 51 (open) | bench `collision` |
| restart key behind n keys of its own port fetched as running keys (RM-4) | 34 + 12n core cycles | 68 for three keys (70) | 67 (70) | bench `collision` |
| first frame behind a key from before the reset; port reset again | <= 40 core cycles | 30; 37 and 30 | 30; 37 and 30 | bench `collision` |
| restart in the cycle of a table write | <= 40 core cycles | 30 | 30 | bench `config` |
| lost, spurious, corrupted decisions | 0 | 0, 0, 0 | 0, 0, 0 | bench, every run |
| port clock stops | >= 20 per port | 26 | 26 | bench `workload` |
| seed sweep, seeds 1 to 40 | every run passes | 274 of 280 (six bench planning misses, open) | 280 of 280 | `make g160_sim_seeds`, `make eco3_sim_seeds` |
| DRC, LVS | no marker, clean | 0 markers, clean | 0 markers, clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8%, 99.8% | 99.8%, 99.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL | the final netlist proved equal to the grade's RTL (scan held off); a copy with dsc_valid's buffer inverted is not | the final netlist proved equal to the patched RTL; a copy with one wrong pin move is not | `make g160_equivalence`, `make g160_equivalence_fault`, sign-off `equiv`, `rtl` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all, read back within 2% of the period | all, read back within 2% | `make g160_views`, `make eco3_views`, own view check |

## Closed and open

Closed: releases 1.8 and 1.9, each SIGNOFF PASS with its own checks (run
26), the frame admission and matching in all three current releases with
the tests that fail before the mend, the early fetch's start kept through
a port reset after its commit, the word count's bound in shift mode, and
the interface document's eight sentences that left an outcome open.
Closed and open for release 1.7 of the derivative: its section above.

Closed for release 1.6: every sign-off check of the derivative but its
goals (run 23), with the die area goal of the locked limits; its outline,
early SRAM clocks and their trim, the view check at its cause on every
release with views (reset and reference arrivals published per corner),
the overlap case at 512 streams and a port stop and reset during an
INSTALL at the top level, each with planted faults, the restart trace
and three attempts at the restart path, and the release review's findings
(RV-1 to RV-8) fixed or documented as listed in `doc/design_review.rst`.

Closed: every sign-off check of the six releases (runs 19 and 24); release 1.5's
goals (bench bounds, setup and hold room, power, cells), its core skew of
at most 0.40 ns and its review's findings (GR-1 to GR-11, with GR-1 and
GR-5 documented or covered as listed); design review
RM-4, made in metal on release 1.3's spare cells, with ME-1 that its
review found (`doc/design_review.rst`, Metal ECO review, ME-1 to ME-6, all
fixed); release 1.4's goals of power, slack room and rerouted nets; release
1.3's targets of power, cells and ECO room, its recovery and spare cell
review (SR-1 to SR-5) and its clock gate patch (CG-1).

Open:

- Release 1.7's ECO stage holds every new flop's clock arrival inside
  release 1.6's register range of its clock; 123 arrivals lie outside, by
  at most 0.040 ns (`s512-eco-arrivals` in `signoff/pending`).
- The forwarding engine must hold a port's frames in doubt until a
  descriptor of the port settles them, and during a stall one frame in
  doubt can leave every later frame of the port in doubt (over 1,000 of
  one port in the bench's random stalls; interface document, Frame
  matching). The frame runs of release 1.7 run only in the project's own
  bench targets, since sign-off takes at most twelve runs.
- Release 1.6 is not signed off: its workload run's restart latency at
  seed 1 is 45 cycles against 40
  (`frer_s512:goals:bench_restart_latency_max_cycles` in
  `signoff/pending`, run 22). Over seeds 1 to 40 the derivative gives 30
  to 45 and release 1.4 30 to 39.
- Release 1.7's core skew is 0.597 ns of the 0.6 ns allowed at the slow
  corner, and its worst setup slack +0.121 ns (sign-off): the early clock
  window is 0.421 to 0.503 ns wide at the final layout, with the advances
  at 0.445 to 0.499 ns, and any further ECO must stay inside it.
- `rx_rst_n0` of the derivative reaches its first buffer over 892 um and
  shows 0.104 pF at its pin (design review RV-6); timing and the
  electrical check pass.
- Consecutive values of a field that do not start at a multiple of 512 may
  leave a stream unplaced in the derivative (interface document, Hashes).
- Release 1.5's seed sweep at 6.25 ns passes 274 of 280 runs
  (`g160-seed-sweep` in `signoff/pending`). The six `collision` failures
  were traced to two planning assumptions of the locked bench (commits
  planned on the port edge nearest a cycle's middle, and its cycle
  rounding), which also fail once at 7.143 ns over seeds 41 to 200; no
  rule of the interface document was broken.
- Releases 1.5's and 1.9's `TICK_PERIOD` resets to 140,000 core cycles,
  0.875 ms at 160 MHz; configuration must write 160,000 for the interface
  document's 1 ms (design review GR-1).
- The flow's final timing report loads both corners in one session and
  reads fast-corner hold up to 0.045 ns better than a session with the
  fast corner alone (design review GR-10); the recorded figures are
  sign-off's.
- `signoff/pending` holds `restart-collision`: three or more restarted
  ports whose first frames commit within 8 cycles of each other take up to
  32 + 8 (n - 1) cycles (51 in the collision run's bursts of four). The
  8-cycle decision interval sets that limit.
- `signoff/pending` holds `restart-age`: restart keys go oldest first by
  the cycle their port becomes due, not by their commit, so a restart key
  behind keys of its own port can be overtaken and dropped by younger
  restart keys of two other ports. A scratch variant of the RM-4 case
  measured 64 cycles against 58 for two old keys and 76 against 70 for
  three; the bench's RM-4 case reaches 67 or 68 against 70.
- A running key that restart keys overtake is decided 8 cycles after the
  last of them, so its latency can pass 40 cycles; the interface document
  counts a restart key as contention (design review ER-3).
- In release 1.4 the clock gates spread the core clock's arrivals to
  0.508 ns at the slow corner (0.6 ns allowed), and most of the 1,581
  hold cells end on SRAM inputs (SR-1); release 1.5 has 0.371 ns and
  1,092 of 1,147.
- Release 1.4's worst setup path runs through the new gates at +0.291 ns;
  the flow's own timing reads it at +0.181 ns. Port 3's request loads lie
  174 to 183 um from their spare pair.
- Seven of release 1.3's and 1.4's 70 spare clusters, at the core's
  corners, have fewer than 20 logic cells within 100 um, and their SRAM
  channels have none; release 1.5 places them by the logic.
- The known gaps of the tests (`doc/test.rst`), among them no top-level
  check that a restart key goes ahead of a table write.
- A port reset must assert while its clock is stopped, as the requirements
  have it (`doc/integration.rst`).
- The DRC deck runs without the density rules, and the SRAMs are the kit's
  black boxes in DRC and LVS.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, ngspice,
`jq`, `bc` and `patch`, and the team's synthesis, layout, simulation and
equivalence tools. `tools/README.rst` names those tools, their versions and
the step each one runs. `build/` may be a link to a folder outside the
checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants under sign-off for release 1.0,
for releases 1.8 and 1.9 (whose sources hold every patch of releases 1.1
to 1.4, so these stand for those ECO releases, whose own runs are left to
their release commits and `make signoff-all`), for release 1.5 at 6.25 ns,
for the 512-stream derivative and for its release 1.7; the reference model
self-test; the unit testbenches of release 1.0, of release 1.2's and 1.4's
patched units, of release 1.5's, of the derivative and of release 1.7's
early fetch, with their planted faults; the restart limit's planted fault;
the frame runs of releases 1.8 and 1.9 on release 1.4's RTL, which must
fail, and three planted faults of the mend; release 1.7's bench faults and
its own bench runs with the key buffer monitor and the frame runs;
synthesis and the layout through placement with the floorplan and scan
check (and its planted faults) and the equivalence of the placed netlist
with the RTL for releases 1.0, 1.5 and 1.8, release 1.3's placement with
the floorplan check, and sign-off's early check on the placed layouts of
release 1.0 and the derivative; release 1.5's comparison of its sources
with release 1.4's (with a planted change); the derivative's synthesis,
its proof at 256 streams with its planted fault, and release 1.7's
synthesis.
The steps run in four lanes side by side, and each step's time is
printed after the verdicts. From a fresh clone of commit cf4505b with an
empty `HOME`, `.ci/run` passed 43 of 43 steps in 24 min 8 s (longest lane
1,441 s, release 1.5's with release 1.9's bench), over the 20 minutes that
CI aims at: the sign-off benches of releases 1.8, 1.9, 1.5, 1.0, the
derivative and its release 1.7 take 5 to 17 minutes each, and release
1.7's own runs with the key buffer monitor 4 more.

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-events` | every bench run in Verilator or in the event simulator |
| `make sim_seeds` | every bench run at seeds 1 to 40 |
| `make gds views` | release 1.0's routed block, its GDS and hand-off views |
| `make signoff` | the three parts of the hand-off: releases 1.8 and 1.9 (release 1.5's layout first, for their boundary) and release 1.7 of the derivative (release 1.6's layout and the ECO on it), their GDS and views, then the three sign-offs, worst paths and own checks side by side |
| `make r18_layout_all`, `make r19_layout_all`, `make r18_signoff_run`, `make r19_signoff_run` | release 1.8's or 1.9's layout with GDS, views, pictures, spare table and equivalence, and its sign-off with worst paths and own checks |
| `make r18_sim`, `make r19_sim`, `make r18_frame_before`, `make r18_bench_faults` | releases 1.8's and 1.9's bench, the frame runs on release 1.4's RTL (which must fail), and three planted faults of the mend |
| `make signoff-all` | releases 1.0 to 1.7: the six released layouts of the 256-stream part in turn and the derivative's with its ECO beside them, then their sign-offs and own checks, at most four at once (`RELEASE_NPROC` threads each, logs in `build/logs`); releases 1.8 and 1.9 are built by `make signoff` |
| `make g160_final`, `make g160_views`, `make g160_equivalence`, `make g160_equivalence_fault`, `make g160_signoff` | release 1.5's layout, views, its netlist proved equal to its RTL and a copy with an inverted output buffer not, and its sign-off and own checks |
| `make g160_classes`, `make g160_classes_signoff`, `make g160_unit_cells` | setup endpoints by unit and path class (`G160_CLASS_STAGE=4_place` or `8_final`), the flow against sign-off per class, cells by unit of releases 1.4 and 1.5 |
| `make g160_sim`, `make g160_sim_seeds`, `make g160_unit`, `make g160_unit_fault`, `make g160_same_rtl` | release 1.5's bench at 6.25 ns, at seed 1 or seeds 1 to 40, its unit benches with their planted faults, and the comparison of its sources with release 1.4's |
| `make signoff-r10`, `make eco_signoff`, `make eco2_signoff`, `make r13_signoff`, `make eco3_signoff` | the same for release 1.0, 1.1, 1.2, 1.3 or 1.4 alone |
| `make eco3_layout`, `make eco3_final`, `make eco3_views`, `make eco3_equivalence`, `make eco3_equivalence_fault` | release 1.4's metal ECO stage, its final layout and views, and its netlist proved equal to its patched RTL, and a copy with one wrong pin move not |
| `make eco3_paths`, `make eco3_spare_list`, `make eco3_pictures` | the edited paths' slack, the spare table with the cells in use, and the pictures of the ECO |
| `make eco3_sim`, `make eco3_sim_seeds`, `make eco3_unit`, `make eco3_unit_fault` | release 1.4's patched RTL and bench, at seed 1 or at seeds 1 to 40, and its unit testbenches with their planted faults |
| `make r13_final`, `make r13_views`, `make r13_equivalence`, `make r13_equivalence_release12` | release 1.3's layout, its views, and its netlist proved equal to its patched RTL and to release 1.2's RTL |
| `make r13_spare_map`, `make r13_spare_list` | RM-4 mapped onto the spare cells, and the spare cell table |
| `make eco_sim`, `make eco_sim_seeds`; `make eco2_sim`, `make eco2_sim_seeds` | release 1.1's or 1.2's patched RTL and bench, at seed 1 or at seeds 1 to 40 |
| `make eco_final`, `make eco_equivalence`; `make eco2_final`, `make eco2_equivalence` | an ECO's layout, and its netlist proved equal to its patched RTL |
| `make eco2_unit`, `make eco2_unit_fault` | unit testbenches of the units that releases 1.1 and 1.2 patch |
| `make s512_sim`, `make s512_sim_seeds`, `make s512_sim_256`, `make s512_bench_faults` | the derivative's bench at seed 1 or seeds 1 to 40, on its RTL at 256 streams, and fourteen planted RTL faults it must catch |
| `make s512_unit`, `make s512_unit_fault`, `make s512_equivalence_256`, `make s512_equivalence_256_fault` | the derivative's unit benches and their faults, and its proof at 256 streams against release 1.4 |
| `make s512_layout_all`, `make s512_final`, `make s512_gds`, `make s512_views`, `make s512_signoff_run`, `make s512_equivalence` | the derivative's whole layout with its reports, its layout, GDS and views, its sign-off with release 1.5's own checks, and its final netlist against its RTL |
| `make s512_restart_trace`, `make s512_restart_seeds` | the slowest first frame after a restart at seed 1 traced cycle by cycle, and the restart latency at seeds 1 to 40 for release 1.4 and the derivative |
| `make s512_decision_path`, `make s512_restart_unit`, `make s512_early_unit` and their faults | the benches of the three restart attempts, each with `S512_RESTART` naming its patch in `s512/restart` |
| `make s512_classes`, `make s512_macro_clocks`, `make s512_place_route`, `make s512_ideal_classes` | path classes (`S512_CLASS_STAGE`), the early SRAM clocks per corner (`S512_CLOCK_STAGE`), the placement's global route, and the trial with every clock ideal |
| `make s512_g160_fixed_seeds` | release 1.5 at 6.25 ns on the derivative's corrected bench, seeds 1 to 40 |
| `make s512_eco_sim`, `make s512_eco_seed_runs`, `make s512_eco_seed_table`, `make s512_eco_bench_faults` | release 1.7's bench at seed 1, its runs at seeds 1 to 40 and their table, and nine planted faults it must catch |
| `make s512_eco_unit`, `make s512_eco_unit_faults`, `make s512_eco_restart_trace` | release 1.7's unit benches that count the early fetch's cycles, their seven faults, and the restart trace at `S512_ECO_TRACE_SEED` |
| `make s512_eco_layout_all`, `make s512_eco_signoff_run`, `make s512_eco_arrivals`, `make s512_eco_check_bounds`, `make s512_eco_kbuf_separation` | release 1.7's ECO on release 1.6's layout with its reports, its sign-off and own checks, the new flops' clock arrivals, the cell bounds, and the key buffer separation on routed arrivals |
| `make model` | the four protocol model runs (outside CI, needs the `rumur` package) |

## Documents

- `doc/specification.rst`, the plan: data path, memories, clocking, latency
- `doc/interface.rst`: ports, record, hashing, decisions, configuration, resets, conflicts
- `doc/units.rst`: the signals between units and the decisions taken in each
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models and their results
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/layout.rst`: the physical design
- `doc/integration.rst`: hand-off views, the spare cells, clocks, and the reset and crossing note
- `doc/test.rst`: the testbench, unit testbenches, scan shift and four-state checks, known gaps
- `runs/README.rst`: the table of runs and a record of each that decided something
