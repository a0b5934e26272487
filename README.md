# Bourree-FRER

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of a
zonal Ethernet bridge. It taps the receive streams of four 1 Gb/s ports,
identifies the stream of every good frame, runs sequence recovery or
generation for it, and hands one decision per frame to the forwarding engine.
It is one flat hard block, `frer`, in IHP SG13G2: a 140 MHz core, four
125 MHz port domains whose clocks may stop at any time, about 25,000 cells
and ten SRAM macros.

<img src="doc/images/frer_small.png" width="240" alt="routed layout of frer: the SRAM stack on the east edge, the logic strip to its west">

## Status

The block is **signed off**: `signoff run signoff/frer.toml` gave SIGNOFF
PASS on the layout rebuilt from commit e356f7e (run 09, all 29 applicable
checks), and the project's own checks (`make signoff-own`) all pass on it.
The RTL is frozen at commit 9d1a4ea.

Still open or noted:

- `signoff/pending` lists one item of the project's own: the locked limits
  set `cells = 62000`, which sign-off takes as the planned size, while the
  requirements plan about 31,000 cells.
- The known gaps of the tests are listed in `doc/test.rst`: tick timing is
  not visible at the ports, three mutants survive that change nothing the
  specification fixes, and no directed case restarts a port in the very
  cycle of an install's table write.
- The DRC deck runs without the density rules, and the SRAMs are the kit's
  black boxes in DRC and LVS.

## Targets and results

Figures are sign-off's from run 09 (commit e356f7e) unless the source says
otherwise; the own checks ran on the same layout. Slow corner is 1.08 V and 125 C, fast 1.32 V and -40 C, both with
extracted parasitics and 5% OCV.

| target | specification | measured | source |
|---|---|---|---|
| setup, func, slow | slack >= 0 at 7.143 ns (core) and 7.999 ns (ports) | +0.291 ns | sign-off `slack` |
| hold, func, slow and fast | slack >= 0 | +0.366 ns, +0.120 ns | sign-off `slack` |
| shift mode, 40 ns on every clock | slack >= 0 | setup +2.106 ns, hold +0.130 ns | sign-off `slack` |
| recovery and removal, both corners | met, no exception | met | sign-off `slack` |
| uncertainty | setup 3% of the period, hold 50 ps | in both SDC files | sign-off `sdc` |
| port budgets | west 3.6 ns, east 4.64 ns, north 2.86 ns | applied at the mean clock arrival | sign-off `sdc`, `clocks` |
| clock skew in each domain | <= 0.6 ns | 0.298 ns (core, slow) | `make check_clocks` |
| insertion delay | core <= 3.0 ns, ports <= 2.7 ns | 1.700 ns, 1.158 ns (slow) | `make check_clocks` |
| outline | 1.3:1, long edges west and east | die 1479.84 x 1920.24 um (1.298) | `make check_top_metal` |
| starting utilization | 53% | 53.0% at the floorplan | `make check_floorplan` |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | as required | sign-off `routing`, `make check_top_metal` |
| static IR drop | <= 3% per rail | 0.06% | sign-off `ir` |
| cells | about 31,000 | 25,399 synthesized, P = 4 | sign-off `size`, run 00 |
| decision interval | 2P = 8 cycles | 8 cycles | bench `workload` |
| throughput | >= 5.95 Mframes/s, 17.5 at P = 4 | 17.5 Mframes/s | bench `workload` |
| latency, commit to decision | <= 40 core cycles | 38 | bench `workload` |
| first frame after a port restart | <= 40 core cycles | 36 | bench `workload` |
| lost, spurious, corrupted decisions | 0 | 0, 0, 0 | bench `workload` |
| port clock stops | >= 20 per port | 26 (fewest of any port) | bench `workload` |
| DRC, LVS | no marker, clean | 0 markers, clean | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8%, 99.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD and KLayout, Verilator, `jq` and
`bc`, and the team's synthesis, layout, simulation and equivalence tools.
`tools/README.rst` names those tools, their versions and the step each one
runs. `build/` may be a link to a folder outside the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, coverage and mutants under sign-off, the reference model
self-test, synthesis, the layout through placement, the floorplan and scan
check with its planted faults, the equivalence check of the placed scan
netlist against the RTL, and sign-off's early check on the placed layout.

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-events` | every bench run in Verilator or in the event simulator |
| `make gds views` | the routed block, its GDS, LEF, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | everything from synthesis to GDS and views, the sign-off command, then the own checks |
| `make model` | the two protocol models (outside CI, needs the `rumur` package) |

## Documents

- `doc/specification.rst`, the plan: data path, memories, clocking, latency
- `doc/interface.rst`: ports, record, hashing, decisions, configuration, resets
- `doc/units.rst`: the signals between units and the decisions taken in each
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the protocol models and their results
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/layout.rst`: the physical design
- `doc/integration.rst`: hand-off views, clocks, and the reset and crossing note
- `doc/test.rst`: the scan shift and four-state checks
- `runs/README.rst`: the table of runs and a record of each that decided something
