# Bourree-FRER

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of a
zonal Ethernet bridge. It taps the receive streams of four 1 Gb/s ports,
identifies the stream of every good frame, runs sequence recovery or
generation for it, and hands one decision per frame to the forwarding engine.
It is one flat hard block, `frer`, in IHP SG13G2: a 140 MHz core, four
125 MHz port domains whose clocks may stop at any time, about 25,000 cells
and ten SRAM macros.

<img src="doc/images/frer_small.png" width="240" alt="routed layout of frer: the SRAM stack on the east edge, the logic strip to its west">

## Release 1.0

Release 1.0 is commit 933a400. Run 11 rebuilt it from a clean checkout
with an empty build folder (`make signoff`), and `signoff run
signoff/frer.toml` gave SIGNOFF PASS on all 29 applicable checks, with both
modes at the slow, typical and fast corners. All twelve of the project's
own checks (`make signoff-own`) passed on the same layout. Every figure
below comes from run 11 (`runs/11_release.rst`). The commits after 933a400
change documents and run records only. Later changes to the released
design go through a patch or an ECO script with a sign-off configuration
of their own.

## Targets and results

Slow corner is 1.08 V and 125 C, fast 1.32 V and -40 C, both with extracted
parasitics and 5% OCV.

| target | specification | measured (run 11) | source |
|---|---|---|---|
| setup, func, slow | slack >= 0 at 7.143 ns (core) and 7.999 ns (ports) | +0.293 ns | sign-off `slack` |
| hold, func, slow and fast | slack >= 0 | +0.231 ns, +0.088 ns | sign-off `slack` |
| shift mode, 40 ns on every clock | slack >= 0 | setup +2.188 ns, hold +0.088 ns | sign-off `slack` |
| recovery and removal, both corners | met, no exception | met | sign-off `slack` |
| uncertainty | setup 3% of the period, hold 50 ps | in both SDC files | sign-off `sdc` |
| port budgets | west 3.6 ns, east 4.64 ns, north 2.86 ns | applied at the mean clock arrival | sign-off `sdc`, `clocks` |
| clock skew in each domain | <= 0.6 ns | 0.290 ns (core, slow) | `make check_clocks` |
| insertion delay | core <= 3.0 ns, ports <= 2.7 ns | 1.703 ns, 1.155 ns (slow) | `make check_clocks` |
| outline | 1.3:1, long edges west and east; die 2.78 to 2.90 mm2 | die 1479.84 x 1920.24 um (1.298), 2.842 mm2 | sign-off `goals`, `make check_top_metal` |
| starting utilization | 53% | 53.0% at the floorplan | `make check_floorplan` |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | as required | sign-off `routing`, `make check_top_metal` |
| static IR drop | <= 3% per rail | 0.07% | sign-off `ir` |
| decoupling capacitance | carried by the block | 30,299 cells, 1,013 pF | `make final` |
| cells | planned 25,399 at P = 4 (first estimate 31,000) | 25,399 synthesized, 35,187 in the final layout | sign-off `size`, `make cell_classes` |
| decision interval | 2P = 8 cycles | 8 cycles | bench `workload` |
| throughput | >= 5.95 Mframes/s, 17.5 at P = 4 | 17.5 Mframes/s | bench `workload` |
| latency, commit to decision | <= 40 core cycles | 38 | bench `workload` |
| first frame after a port restart | <= 40 core cycles | 36 at seed 1; 41 to 45 at 5 of 40 seeds (open) | bench `workload`, `make sim_seeds` |
| restart in the cycle of a table write | <= 40 core cycles | 36 | bench `config` |
| lost, spurious, corrupted decisions | 0 | 0, 0, 0 | bench `workload` |
| port clock stops | >= 20 per port | 26 (fewest of any port) | bench `workload` |
| DRC, LVS | no marker, clean | 0 markers, clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8%, 99.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all, read back within 2% of the period | `make views`, `make check_views` |

## Closed and open

Closed: every sign-off check, and the layout review (`doc/design_review.rst`,
Layout review): decap cells, one functional SDC, cell growth accounted for,
no ring of wire, the recovery model with reordering decided, the unit
testbenches in CI, the restart at a table write, and the port clock periods
in `design.json`.

Open:

- `signoff/pending` holds `restart-collision`: when a second port restarts
  within a few cycles, one first frame after a restart can take 41 to 45
  cycles against the bound of 40. Sign-off's seed meets it; 5 of 40 seeds of
  the `workload` run do not (`make sim_seeds`, `doc/test.rst`, Known gaps).
- The known gaps of the tests (`doc/test.rst`): tick timing is not visible at
  the ports, READ_STREAM is accepted within a window, latency is bounded only
  with at most one key ahead, three mutants survive that change nothing the
  specification fixes, and the recovery model reaches reordering only two
  frames deep.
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

It runs the bench, coverage and mutants under sign-off, the reference model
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
| `make signoff` | everything from synthesis to GDS and views, the sign-off command, the worst paths, then the own checks |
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
