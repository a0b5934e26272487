Run 16: release 1.3, a fresh layout with recovery and spare cells
=================================================================

Release 1.2 carried two functional ECOs on release 1.0's layout: 37,705
standard cells for 26,288 synthesized ones, 45.8 mW on the workload and no
spare cell. Release 1.3 lays release 1.2's RTL out afresh by release 1.0's
stages, with a clock gate patch on the RTL, the recovery measures of the
layout note (section Recovery measures) and spare cells for metal-only
ECOs. Its ports, pins, pin order and outline are release 1.2's. The
release's targets were 41.2 mW, 33,000 standard cells (spare cells, decap,
fill and taps apart), setup at least +0.10 ns at the slow corner and hold
at least +0.05 ns, in both modes.

What changed
------------

- RTL patch ``r13/rtl.patch``: 37 clock gates over 3,849 flops whose loads
  are rare in the workload (design review CG-1, units document section
  Clock gates). The enable multiplexers go, so synthesis gives 21,976
  cells instead of 26,288. The final netlist is proven equal to release
  1.2's RTL with each gate standing for its enable, and to the patched RTL.
- Tie cells shared by up to 8 pins spanning 60 um, with the buffer tree
  behind the reset tie taken apart: 883 tie cells where there were 2,254
  ties and 873 buffers.
- Clock leaf buffers on buf_2 where the slew allows, hold repaired to
  0.07 ns, a second routed repair round where hold ends under 0.06 ns.
- 70 spare clusters, 1,068 cells (layout note, section Spare cells), and
  RM-4 mapped onto eight of them without making the ECO.
- The core keeps release 1.2's size and the floorplan places release
  1.2's pins from ``flow/r13_pins.tcl``.

The trials behind each measure and the ones not taken (all buffers rebuilt
at placement, power recovery by cell sizes, SRAM clocks one stage early)
are run 15 and the layout note. The review (design review SR-1 to SR-5) found the
early SRAM clocks at 0.611 ns of core skew at the slow corner, and they
were taken out.

Two failures on the way: the first sign-off of the fresh layout failed the
frozen check, since the pin placer ordered the north pins by the new
netlist (148 pins moved, 130 out of order), and the floorplan check failed
its 53% utilization on release 1.2's kept core (51.9%).

Run 16
------

Run 16 is a fresh clone of commit 5f4d8ea with an empty build folder:
``make signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record``. It
builds the four layouts in turn and then runs the four sign-offs and their
own checks side by side.

The run took 52 minutes on 15 cores (5.2 GB at most for one process) and
ended with exit 0. Releases 1.0, 1.1 and 1.2 came out with run 14's final
DEFs (MD5 ``bc59f98a…``, ``71eab802…`` and ``22a0d694…``), and release
1.3's final DEF (``cbf51d8b…``) equals the trial build's. Only release 1.3
recorded its figures.

.. code-block:: text

   SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 12 passed, 0 failed
   SIGNOFF PASS frer_eco: 32 passed; not applicable: levels, faults
   eco own checks: 12 passed, 0 failed
   SIGNOFF PASS frer_eco2: 32 passed; not applicable: levels, faults
   eco own checks: 14 passed, 0 failed
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 371 s
   PASS  frozen       4 of 4 items passed, 373 s
   PASS  clocks       34 of 34 items passed, 1054 s
   PASS  lvs          11 of 11 items passed, 1119 s
   PASS  power        7 of 7 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1760 s
   PASS  goals        23 of 23 items passed, 0 s
   SIGNOFF PASS frer_r13: 31 passed; not applicable: levels, faults, record
   r13 own checks: 18 passed, 0 failed

The first sign-off of the same layout, without ``--record``, failed only
the record check, since ``runs/signoff.csv`` had no row of release 1.3.

Release 1.3's own checks on its layout (``make r13_signoff_own``),
among them the chain trace with no spread and the shift bench through all
twelve chains, the cell and decap checks and the RM-4 map:

.. code-block:: text

   PASS scan:chain0: 624 flops on core_clk, ends on u_ident.recover\[159\]$_DFFE_PP0P_
   PASS scan:chain8: 388 flops on rx_clk0, ends on u_rx_front0.g_rd_sync\[1\].u_sync.q$_DFF_PP0_
   SCAN SHIFT PASS: 12 chains
   slow  core_clk    5015      2.019      1.512    0.508  PASS
   slow  rx_clk3      390      1.375      1.052    0.323  PASS
   check_clocks: 15 passed, 0 failed
   check_decap: 1016.9 pF of decap, target 1000 pF
   check_cells: PASS, 29682 standard cells within 33000
   r13_test_check_cells: check_cells: FAIL, 30750 standard cells over the bound of 29682
   Total: 8 spare cells, 39 net edits. No cell is added, moved or resized: every spare used is FIXED
   r13 own checks: 18 passed, 0 failed

Worst paths of release 1.3 from sign-off's timing reports
(``build/signoff/path_excerpt_r13.txt``), core clock, with the first points
of each path:

.. code-block:: text

   func setup at slow
     core_clk       0.295 ns  dsc_ready -> u_dsc_queue.stored[3]$_DFF_PP0_
                    0.264 ns  _28743_/X (sg13g2_xor2_1)
                    0.167 ns  _28753_/Y (sg13g2_xnor2_1)
   func hold at fast
     core_clk       0.096 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_ -> u_kbuf2.u_mem
                    0.140 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                    0.056 ns  _23172_/Y (sg13g2_inv_1)
   shift setup at slow
     core_clk      20.762 ns  u_rmw.result_count[54]$_DFFE_PP_ -> scan_out[6]
                    0.884 ns  u_rmw.result_count[54]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                    0.821 ns  rebuffer1928/X (sg13g2_buf_1)
   shift hold at fast
     core_clk       0.096 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_ -> u_kbuf2.u_mem
                    0.140 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)

The worst func setup path is release 1.2's, the ``dsc_ready`` input into
the descriptor queue's count. The worst path of shift mode at the slow
corner is the core reset's budget into a mask bank (1.750 ns of a bounded
path). The port clocks keep at least 3.11 ns of setup and 0.096 ns of hold
in func mode.

Release 1.2 against release 1.3
-------------------------------

Power is sign-off's, at the typical corner on the bench's workload, split
by ``flow/power_classes.py``. Release 1.2's figures are run 14's.

.. list-table:: power by class (mW)
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - registers
     - 29.272
     - 10.709
   * - clock gates
     - 0.008
     - 0.094
   * - clock leaf buffers
     - 9.320
     - 3.630
   * - clock buffers above the leaves
     - 3.730
     - 2.477
   * - logic
     - 0.746
     - 0.916
   * - placement buffers and inverters
     - 1.240
     - 1.083
   * - fanout, port and hold buffers
     - 0.448
     - 0.307
   * - SRAM macros
     - 1.060
     - 1.062
   * - spare cells
     - none
     - 0.539
   * - decap and leakage of the rest
     - 0.022
     - 0.023
   * - total (sign-off ``power_mw``)
     - 45.847
     - 20.840

.. list-table:: cells and area (um2) by class
   :header-rows: 1

   * - class
     - release 1.2 cells
     - release 1.2 area
     - release 1.3 cells
     - release 1.3 area
   * - registers
     - 6,455
     - 410,156
     - 6,455
     - 410,120
   * - clock gates
     - 4
     - 123
     - 41
     - 1,265
   * - clock buffers, leaves
     - 900
     - 14,804
     - 920
     - 10,592
   * - clock buffers above the leaves
     - 200
     - 4,661
     - 271
     - 7,659
   * - logic
     - 17,699
     - 163,292
     - 14,078
     - 128,661
   * - placement buffers and inverters
     - 7,160
     - 54,915
     - 4,271
     - 31,106
   * - fanout buffers
     - 1,232
     - 9,419
     - 1,009
     - 7,354
   * - port buffers
     - 174
     - 1,571
     - 166
     - 1,413
   * - hold cells
     - 1,625
     - 15,187
     - 1,581 (1,109 into SRAMs)
     - 14,330
   * - tie cells
     - 2,254
     - 16,359
     - 883
     - 6,408
   * - antenna diodes
     - 2
     - 11
     - 7
     - 38
   * - standard cells, spare cells, decap and fill apart
     - 37,705
     - 690,497
     - 29,682
     - 618,947
   * - spare cells
     - none
     - none
     - 1,068 (618 gates, 92 flops, 358 ties)
     - 14,072
   * - decap
     - 29,769 (1,000 pF)
     - 360,525
     - 30,268 (1,017 pF)
     - 366,596
   * - SRAM macros
     - 10
     - 944,150
     - 10
     - 944,150

.. list-table:: timing, clocks and layout
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, func: slow, typical, fast
     - +0.297, +1.050, +1.459 ns
     - +0.295, +1.040, +1.480 ns
   * - setup slack, shift: slow, typical, fast
     - +2.300, +4.219, +5.287 ns
     - +1.750, +3.831, +5.039 ns
   * - hold slack, func: slow, typical, fast
     - +0.266, +0.151, +0.088 ns
     - +0.293, +0.169, +0.086 ns
   * - hold slack, shift: slow, typical, fast
     - +0.266, +0.151, +0.088 ns
     - +0.301, +0.198, +0.090 ns
   * - core clock skew and insertion at the slow corner (own check)
     - 0.349 ns, 1.774 ns
     - 0.508 ns, 2.019 ns
   * - port clock skew and insertion at the slow corner (own check)
     - 0.244 ns at most, 1.159 ns
     - 0.337 ns at most, 1.375 ns
   * - clock slew at clock pins, typical (sign-off)
     - 115.6 ps
     - 113.0 ps
   * - core scan chains; port chains
     - 615 (seven chains), 614; 384
     - 624 or 625; 388 (spare flops included)
   * - routed wire, signal and clock
     - 2,614 mm, 166 mm
     - 2,315 mm, 211 mm
   * - DRC (kit deck), LVS
     - clean, clean
     - clean, clean

The clock gates take most of the power: the registers fall from 29.3 to
10.7 mW and the leaves from 9.3 to 3.6 mW. They cost skew: the core clock's
arrivals spread over 0.508 ns at the slow corner against 0.349 ns, since the
tree builder balances gated branches against free ones only coarsely, and
the clock wire grows by 45 mm. Shift-mode setup falls by 0.55 ns, still
1.75 ns over its bound. The spare flops on the tree take 0.54 mW.

After run 16 the own clock check also holds the slew at every register
and SRAM clock pin to 150 ps at the typical corner, which sign-off's clock
check reads only at registers (design review SR-1). Run on run 16's
layouts it reads 0.116 ns at most for release 1.3 and 0.120 to 0.122 ns for
releases 1.0 to 1.2, and its planted fault (40 kohm and 40 fF on
``u_kbuf0``'s clock pin) fails on that pin's slew for all four.

Not done in this run: no metal-only ECO was made on the spare cells, and
the RM-4 map's edits were neither proven equal to the RM-4 RTL nor timed.
Seven of the 70 clusters, at the core's corners, have fewer than 20 logic
cells within 100 um.
