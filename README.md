# Bourree-FRER

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of a
zonal Ethernet bridge. It taps the receive streams of four 1 Gb/s ports,
identifies the stream of every good frame, runs sequence recovery or
generation for it, and hands one decision per frame to the forwarding engine.
It is one flat hard block, `frer`, in IHP SG13G2: a 140 MHz core, four
125 MHz port domains whose clocks may stop at any time, about 22,000
synthesized cells and ten SRAM macros.

<img src="doc/images/frer_small.png" width="240" alt="routed layout of frer, release 1.3: the SRAM stack on the east edge, the logic strip to its west">

## Release 1.3

Release 1.3 is the hand-off: release 1.2's RTL laid out afresh by release
1.0's flow, with power and area taken back and spare cells for metal-only
ECOs. An RTL patch (`r13/rtl.patch`, applied after `eco/` and `eco2/`)
puts 37 clock gates on wide registers whose loads are rare in the
workload, and the final netlist is proven equal to release 1.2's RTL with
each gate standing for the enable it replaces. The layout shares tie
cells, puts the clock leaves on smaller buffers where the slew allows and
places 70 spare clusters (1,068 cells) by query. Power on the workload
falls from 45.8 to 20.8 mW and the standard cells from 37,705 to 29,682
(spare cells, decap and fill apart). The ports, pins, pin order and outline
are release 1.2's. The release's settings are `flow/r13_config.tcl`, its
make targets `r13_*` (`r13/r13.mk`), and `signoff/frer_r13.toml` its
sign-off configuration, with the locked limits, a frozen table against
release 1.2 and the release's goals. The layout note
(`doc/layout.rst`) gives where release 1.2's area and power went, each
measure with its trial, and the spare cell scheme, and
`doc/integration.rst` lists the spare cells.

Release 1.3 is commit 5f4d8ea. Run 16 rebuilt all four releases from a
clean checkout of that commit with an empty build folder (`make
signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record`, 52 minutes on
15 cores, 5.2 GB at most for one process): the layouts in turn, then the
four sign-offs side by side. Releases 1.0, 1.1 and 1.2 gave run 14's final
DEFs and SIGNOFF PASS (30, 32 and 32 checks) with their own checks (12, 12
and 14); release 1.3 gave SIGNOFF PASS (31 checks, the frozen table and
the release's goals among them) and its own checks passed (18 of 18).

Release 1.2 is commit d0f3ebd (run 14), the restart mark ECO on release
1.1's layout. Release 1.1 is commit 1affd0e (run 13) and release 1.0 commit
933a400 (run 11). All three still rebuild to their final DEFs.

## Targets and results

Slow corner is 1.08 V and 125 C, fast 1.32 V and -40 C, both with extracted
parasitics and 5% OCV. Release 1.3's figures come from run 16
(`runs/16_release_13.rst`); where release 1.2 (run 14) differs, its
figure stands beside it.

| target | specification | release 1.3 (run 16) | release 1.2, where different | source |
|---|---|---|---|---|
| power, workload at typical | 41.2 mW for release 1.3 (10% under release 1.2) | 20.8 mW, 0.54 of it in spare cells | 45.8 mW | sign-off `power`, `goals` |
| standard cells, spare cells, decap, fill and taps apart | 33,000 for release 1.3 | 29,682 (21,976 synthesized) | 37,705 (26,288) | `make r13_signoff_own` (`r13_check_cells`) |
| spare cells for metal-only ECOs | about 3% of the logic cells, clusters at most about 150 um apart | 70 clusters, 618 gates and 92 flops (3.4% of 20,858 logic cells) and 358 tie cells, 14,072 um2 | none | `flow/spare_cells.tcl`, `doc/spare_cells.rst` |
| setup, slow corner | slack >= 0; >= +0.10 ns for release 1.3 | func +0.295 ns, shift +1.750 ns | +0.297 ns, +2.300 ns | sign-off `slack`, `goals` |
| hold, all corners | slack >= 0; >= +0.05 ns for release 1.3 | func +0.086 ns, shift +0.090 ns (fast) | +0.088 ns | sign-off `slack`, `goals` |
| recovery and removal, both corners | met, no exception | met | | sign-off `slack` |
| uncertainty | setup 3% of the period, hold 50 ps | in both SDC files | | sign-off `sdc` |
| port budgets | west 3.6 ns, east 4.64 ns, north 2.86 ns | applied at the mean clock arrival | | sign-off `sdc`, `clocks` |
| clock skew in each domain | <= 0.6 ns | 0.508 ns (core, slow) | 0.349 ns | `make r13_check_clocks` |
| insertion delay | core <= 3.0 ns, ports <= 2.7 ns | 2.019 ns, 1.375 ns (slow) | 1.774 ns, 1.159 ns | `make r13_check_clocks` |
| clock slew at clock pins | <= 150 ps at typical | 113.0 ps at register pins; 116 ps with the SRAM clock pins | 115.6 ps; 122 ps | sign-off `clocks`; `make r13_check_clocks` (after run 16, on its build) |
| outline | 1.3:1, long edges west and east; die 2.78 to 2.90 mm2 | die 1479.84 x 1920.24 um (1.298), 2.842 mm2, release 1.2's | | sign-off `goals`, `frozen`, `make check_top_metal` |
| pins and pin order | as release 1.2 | as release 1.2 | | sign-off `frozen` |
| starting utilization | 53% at RTL freeze | release 1.2's core, 51.9% used | 53.0% | `make r13_check_floorplan` |
| layers | signals Metal1 to Metal5, nothing on TopMetal2 | as required | | sign-off `routing`, `make r13_check_top_metal` |
| static IR drop | <= 3% per rail | 0.05% | 0.07% | sign-off `ir` |
| decoupling capacitance | 1 nF, placed before detailed routing | 30,268 cells, 1,017 pF | 29,769 cells, 1,000 pF | `make r13_signoff_own` (`r13_check_decap`) |
| scan chains | even share per domain | core 624 or 625, ports 388 (spare flops included) | 615 or 614, 384 | `make r13_signoff_own` (chain trace, shift bench) |
| decision interval | 2P = 8 cycles | 8 cycles | | bench `workload` |
| throughput | >= 5.95 Mframes/s, 17.5 at P = 4 | 17.5 Mframes/s | | bench `workload` |
| latency, commit to decision | <= 40 core cycles | 38 | | bench `workload` |
| first frame after a port restart | <= 40 core cycles | 35 at seed 1; 39 at most over the 280 runs of seeds 1 to 40 (release 1.2's RTL) | | bench `workload`, `make eco2_sim_seeds` |
| restarts of two and three ports together | <= 40 core cycles | 38 where the interface promises 40; 51 in a burst of three or four within 8 cycles (open) | | bench `collision` |
| first frame behind a key from before the reset | <= 40 core cycles | 30 | | bench `collision` |
| port reset again before its restart key is fetched | <= 40 core cycles | 37, and 30 for its first key after the second reset | | bench `collision` |
| restart in the cycle of a table write | <= 40 core cycles | 30 | | bench `config` |
| lost, spurious, corrupted decisions | 0 | 0, 0, 0 | | bench, every run |
| port clock stops | >= 20 per port | 26 (fewest of any port) | | bench `workload` |
| DRC, LVS | no marker, clean | 0 markers, clean | | sign-off `drc`, `lvs` |
| coverage | 90% of lines and branches | 99.8%, 99.8% | | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| equivalence | netlist equal to the RTL; the RTL patch changes no function | the final netlist proved equal to the patched RTL and to release 1.2's RTL (scan held off, gates as enables) | | `make r13_equivalence`, `make r13_equivalence_release12`, sign-off `equiv`, `rtl` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all, read back within 2% of the period | | `make r13_views`, `make r13_check_views` |

## Closed and open

Closed: every sign-off check of the four releases (run 16); release 1.3's
targets of power, cells and ECO room in setup and hold; the review of the
recovery and the spare cells (`doc/design_review.rst`, Recovery and spare
cell review, SR-1 to SR-5), whose findings are fixed in the flow or, for
the shared tie nets (SR-3), met by the ECO procedure; the clock gate patch
(CG-1), proven to leave release 1.2's function.

Open:

- `signoff/pending` holds `restart-collision`: three or more restarted
  ports whose first frames commit within 8 cycles of each other take up to
  32 + 8 (n - 1) cycles (51 in the collision run's bursts of four), and a
  restart key behind n keys of its own port from before its reset takes up
  to 34 + 12n. The 8-cycle decision interval sets the first limit.
- A restart key behind keys of its own port already fetched as running
  keys goes in their stream (design review RM-4). Release 1.3 maps the
  written RTL change onto eight spare cells (`make r13_spare_map`, 39 net
  edits in metal), but the ECO is not made, and its edits are neither
  proven equal to the RM-4 RTL nor timed.
- A running key that restart keys overtake is decided 8 cycles after the
  last of them, so its latency can pass 40 cycles; the interface document
  counts a restart key as contention (design review ER-3).
- The clock gates spread the core clock's arrivals to 0.508 ns at the slow
  corner (0.6 ns allowed), and most of the 1,581 hold cells still end on
  SRAM inputs; moving the SRAM clocks earlier broke the skew limit
  (SR-1).
- Seven of the 70 spare clusters, at the core's corners, have fewer than
  20 logic cells within 100 um.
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

It runs the bench, coverage and mutants under sign-off for release 1.0, for
both ECOs' patched sources and for release 1.3's, the reference model
self-test, the unit testbenches of release 1.0 and of release 1.2's patched
units and their planted faults, the restart limit's planted fault,
synthesis, the layout through placement, the floorplan and scan check with
its planted faults, the equivalence check of the placed scan netlist
against the RTL, sign-off's early check on the placed layout, and release
1.3's synthesis and placement with the floorplan check.

Other targets:

| target | what it does |
|---|---|
| `make sim`, `make sim-events` | every bench run in Verilator or in the event simulator |
| `make sim_seeds` | every bench run at seeds 1 to 40 |
| `make gds views` | release 1.0's routed block, its GDS and hand-off views |
| `make signoff` | release 1.3 from synthesis to GDS and views (with release 1.2's layout, which its frozen table reads), the sign-off command, the worst paths and the own checks (`make r13_signoff`) |
| `make signoff-all` | the four releases: their layouts in turn, then their four sign-offs and own checks side by side (`RELEASE_NPROC` threads each, logs in `build/logs`) |
| `make signoff-r10`, `make eco_signoff`, `make eco2_signoff` | the same for release 1.0, 1.1 or 1.2 alone |
| `make r13_final`, `make r13_views`, `make r13_equivalence`, `make r13_equivalence_release12` | release 1.3's layout, its views, and its netlist proved equal to its patched RTL and to release 1.2's RTL |
| `make r13_spare_map`, `make r13_spare_list` | RM-4 mapped onto the spare cells, and the spare cell table |
| `make eco_sim`, `make eco_sim_seeds`; `make eco2_sim`, `make eco2_sim_seeds` | release 1.1's or 1.2's patched RTL and bench, at seed 1 or at seeds 1 to 40 |
| `make eco_final`, `make eco_equivalence`; `make eco2_final`, `make eco2_equivalence` | an ECO's layout, and its netlist proved equal to its patched RTL |
| `make eco2_unit`, `make eco2_unit_fault` | unit testbenches of the units that releases 1.1 and 1.2 patch |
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
