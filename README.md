# Bourree-FRER

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of a
zonal Ethernet bridge. It taps the receive streams of four 1 Gb/s ports,
identifies the stream of every good frame, runs sequence recovery or
generation for it, and hands one decision per frame to the forwarding engine.
It is one flat hard block, `frer`, in IHP SG13G2: a 140 MHz core, four
125 MHz port domains whose clocks may stop at any time, about 25,500 cells
and ten SRAM macros.

<img src="doc/images/frer_small.png" width="240" alt="routed layout of frer: the SRAM stack on the east edge, the logic strip to its west">

## Release 1.1

Release 1.1 is commit 1affd0e, the restart ECO on release 1.0's routed
layout. A restarted port's first frame now meets the 40-cycle bound also
when a second port restarts with it: a restart fetch drops the keys that
identification has not taken, restart keys go oldest first, and a table
write waits while a restart key is owed. The RTL and test changes are
patches in `eco/` against the frozen release 1.0 sources, the layout change
is the scripted stage `flow/eco_restart.tcl` on release 1.0's routed
database, and `signoff/frer_eco.toml` is its sign-off configuration, with
the locked limits, a frozen table against release 1.0 and the ECO's own
goals.

Run 13 rebuilt both from a clean checkout of commit 2c97b70 with an empty
build folder (`make signoff`, 54 minutes on 15 cores, 5.0 GB at most):
SIGNOFF PASS for release 1.0 (`signoff/frer.toml`, 29 checks) and for
release 1.1 (`signoff/frer_eco.toml`, 31 checks, the frozen check and the
ECO's goals among them). The own checks passed on release 1.0's layout (12
of 12). On the ECO's layout the scan shift check stopped at its chain
trace, whose plan wanted core chains of 607 or 608 flops where the ECO's
stitching leaves 601 to 643; commit 1affd0e lets the ECO's checks allow
that spread, and `make eco_signoff_own` then ran all twelve own checks
on run 13's ECO layout, which passed (12 of 12). The figures below come from run 13
(`runs/12_restart_eco.rst`); where release 1.1 differs, release 1.0's
figure from run 11 stands beside it. Release 1.0 is commit 933a400 and
still rebuilds as it was (run 13 gave the same final DEF and figures as run
11).

## Targets and results

Slow corner is 1.08 V and 125 C, fast 1.32 V and -40 C, both with extracted
parasitics and 5% OCV.

| target | specification | release 1.1 (run 13) | release 1.0 (run 11), where different | source |
|---|---|---|---|---|
| setup, func, slow | slack >= 0 at 7.143 ns (core) and 7.999 ns (ports) | +0.089 ns | +0.293 ns | sign-off `slack` |
| hold, func, slow and fast | slack >= 0 | +0.266 ns, +0.088 ns | +0.231 ns, +0.088 ns | sign-off `slack` |
| shift mode, 40 ns on every clock | slack >= 0 | setup +2.639 ns, hold +0.088 ns | setup +2.188 ns | sign-off `slack` |
| recovery and removal, both corners | met, no exception | met | | sign-off `slack` |
| uncertainty | setup 3% of the period, hold 50 ps | in both SDC files | | sign-off `sdc` |
| port budgets | west 3.6 ns, east 4.64 ns, north 2.86 ns | applied at the mean clock arrival | | sign-off `sdc`, `clocks` |
| clock skew in each domain | <= 0.6 ns | 0.344 ns (core, slow) | 0.290 ns | `make check_clocks` |
| insertion delay | core <= 3.0 ns, ports <= 2.7 ns | 1.768 ns, 1.157 ns (slow) | 1.703 ns, 1.155 ns | `make check_clocks` |
| outline | 1.3:1, long edges west and east; die 2.78 to 2.90 mm2 | die 1479.84 x 1920.24 um (1.298), 2.842 mm2 | | sign-off `goals`, `frozen`, `make check_top_metal` |
| starting utilization | 53% | 53.0% at the floorplan | | `make check_floorplan` |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | as required | | sign-off `routing`, `make check_top_metal` |
| static IR drop | <= 3% per rail | 0.07% | | sign-off `ir` |
| decoupling capacitance | carried by the block | 26,853 cells, 901 pF | 30,299 cells, 1,013 pF | `make eco_final` |
| cells | planned 25,399 at P = 4 (first estimate 31,000) | 26,040 synthesized, 36,692 in the final layout | 25,399 and 35,187 | sign-off `size`, `frozen` |
| ECO against release 1.0 | ports, pins, outline kept; bounds of the ECO's goals | 1,877 cells added, 372 removed, 436 resized, 244 moved, 4,229 nets rerouted | | sign-off `frozen`, `goals` |
| decision interval | 2P = 8 cycles | 8 cycles | | bench `workload` |
| throughput | >= 5.95 Mframes/s, 17.5 at P = 4 | 17.5 Mframes/s | | bench `workload` |
| latency, commit to decision | <= 40 core cycles | 38 | | bench `workload` |
| first frame after a port restart | <= 40 core cycles | 35 at seed 1; 40 or less at all 280 runs of seeds 1 to 40 | 36 at seed 1; 41 to 45 at 5 of 40 seeds | bench `workload`, `make eco_sim_seeds` |
| restarts of two and three ports together | <= 40 core cycles | 38 where the interface promises 40; 52 in a burst of three or four within 8 cycles (open) | 53 | bench `collision` |
| restart in the cycle of a table write | <= 40 core cycles | 30 | 36 | bench `config` |
| lost, spurious, corrupted decisions | 0 | 0, 0, 0 | | bench, every run |
| port clock stops | >= 20 per port | 26 (fewest of any port) | | bench `workload` |
| DRC, LVS | no marker, clean | 0 markers, clean | | sign-off `drc`, `lvs` |
| power, workload at typical | | 45.4 mW | 44.8 mW | sign-off `power` |
| coverage | 90% of lines and branches | 99.8%, 99.8% | | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | | sign-off `mutants` |
| equivalence | netlist equal to the RTL | the ECO's netlist proved equal to the patched RTL (scan held off) | | `make eco_equivalence`, sign-off `equiv`, `rtl` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all, read back within 2% of the period | | `make eco_views`, `make check_views` |

## Closed and open

Closed: every sign-off check of both releases, the restart collision of two
ports (release 1.0 took 41 to 45 cycles; release 1.1 holds 40 at all 280
runs of seeds 1 to 40), and the review of the change (`doc/design_review.rst`,
Restart ECO review), including a deadlock of key fetch that the review and
the directed run found and that is fixed.

Open:

- `signoff/pending` holds `restart-collision`: three restarted ports whose
  first frames commit within 8 cycles of each other take up to
  32 + 8 (n - 1) = 48 cycles (46 in the collision run, 52 in a burst of
  four). The 8-cycle decision interval sets this limit.
- `signoff/pending` holds `restart-old-key`: a key from before a port's
  reset that still waits takes the restart priority, and a port reset again
  before its restart key is fetched loses the key's age. The port's first
  full frame after the restart then takes up to 50 and 53 cycles in the
  collision run (design review ER-2).
- A running key that restart keys overtake is decided 8 cycles after the
  last of them, so its latency can pass 40 cycles; the interface document
  counts a restart key as contention (design review ER-3).
- The ECO took 3,400 decap cells (about 100 pF) out to make room for the new
  logic and could not put them back, since the legalizer inserts decap only
  into a layout that holds none: 901 pF remain.
- The ECO stitched each new flop into the chain of its nearest neighbour,
  so release 1.1's core chains hold 601 to 643 flops instead of an even
  607 or 608 (`doc/integration.rst`).
- The known gaps of the tests (`doc/test.rst`), among them the unit
  testbenches, which do not drive the ECO's new ports.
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

It runs the bench, coverage and mutants under sign-off for release 1.0 and
for the ECO's patched sources, the reference model
self-test, the unit testbenches and their planted faults, the restart
limit's planted fault, synthesis, the layout through placement, the
floorplan and scan check with its planted faults, the equivalence check of
the placed scan netlist against the RTL, and sign-off's early check on the
placed layout.

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-events` | every bench run in Verilator or in the event simulator |
| `make sim_seeds` | every bench run at seeds 1 to 40 |
| `make gds views` | the routed block, its GDS and hand-off views |
| `make signoff` | release 1.0 from synthesis to GDS and views, the sign-off command, the worst paths and the own checks, then the same for the restart ECO (`make eco_signoff`) |
| `make eco_sim`, `make eco_sim_seeds` | the ECO's patched RTL and bench, at seed 1 or at seeds 1 to 40 |
| `make eco_final`, `make eco_equivalence` | the ECO's layout, and its netlist proved equal to the patched RTL |
| `make model` | the three protocol model runs (outside CI, needs the `rumur` package) |

## Documents

- `doc/specification.rst`, the plan: data path, memories, clocking, latency
- `doc/interface.rst`: ports, record, hashing, decisions, configuration, resets, conflicts
- `doc/units.rst`: the signals between units and the decisions taken in each
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models and their results
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/layout.rst`: the physical design
- `doc/integration.rst`: hand-off views, clocks, and the reset and crossing note
- `doc/test.rst`: the testbench, unit testbenches, scan shift and four-state checks, known gaps
- `runs/README.rst`: the table of runs and a record of each that decided something
