Run 19: release 1.5, the 160 MHz grade
=======================================

Release 1.5 is release 1.4's function with the core clock at 160 MHz
(6.25 ns) on the same outline, pins and pin order. The port clocks
(125 MHz) and scan shift (25 MHz) are unchanged. The grade's limits set a
setup uncertainty of 0.1875 ns, 4.0625 ns on the east edge each way and
2.5 ns on the north edge, and a throughput of at least 19.9 Mframes/s.
One set of constraints serves both grades: ``FRER_GRADE`` (140 by default,
160 for the grade) selects the period and its budgets in each mode's SDC,
and release 1.3's synthesis and placement rebuilt to the same netlist and
placed DEF with the shared constraints.

The trial before any change
---------------------------

The trial is release 1.4's RTL (release 1.3's patches with ``eco3/``)
synthesized at 6.25 ns and laid out by release 1.3's flow on its
floorplan (``make g160_place_report g160_classes`` at commit fd99609,
with no ``g160/rtl.patch``). Placement holds the scan flops, the 41 clock
gates, 5% derates and the grade's uncertainty, with ideal clocks.

Synthesis gave 21,940 cells, 6,455 of them registers. Its own estimate,
with a wire model and no repair, put the worst path at -0.668 ns (the
48-bit result count of ``u_rmw``) and dsc_ready into the queue at
-0.649 ns. The placed netlist, after the placement's own repair, had no
failing endpoint:

.. list-table:: Trial at placement, slow corner, core clock
   :header-rows: 1

   * - class
     - worst (ns)
     - failing
     - endpoints
   * - east edge: dsc_ready and the queue's pop
     - 0.168
     - 0
     - 356
   * - same-stream update: state and count macros into rmw
     - 0.191
     - 0
     - 128
   * - key buffer readers (SRAM read data)
     - 0.199
     - 0
     - 608
   * - 256-bit compare from the four stream table macros
     - 0.304
     - 0
     - 240
   * - configuration path
     - 0.391
     - 0
     - 2,495
   * - same-stream update: sequence compare, history and forward
     - 0.538
     - 0
     - 294
   * - timeout sweep
     - 0.544
     - 0
     - 44
   * - ident: slot and match logic
     - 0.652
     - 0
     - 2,336
   * - key fetch arbitration
     - 1.169
     - 0
     - 374
   * - SRAM inputs (address, data, enables)
     - 3.755
     - 0
     - 449

WNS was +0.168 ns, TNS 0 and no endpoint failed, against the bound of
-0.31 ns (5% of the period) up to which RTL changes were to go on. The
slack histogram of the 12,330 endpoints under one period of slack: none
under 0.1 ns, 6 from 0.1 to 0.2 ns, 126 from 0.2 to 0.3 ns, 389 from 0.3
to 0.5 ns, 208 from 0.5 to 1.0 ns, and the rest above 1 ns. The worst
path of the east edge and the first points of the SRAM classes::

    east edge, 0.168 ns
      4.126  dsc_ready (input delay 4.0625 ns and the port's driver)
      4.231  rebuffer1520/Y (sg13g2_inv_8)
      4.442  rebuffer1521/Y (sg13g2_inv_8)
      ... 13 points ...
      5.530  u_dsc_queue.stored[3]/D
    same-stream update from the macros, 0.191 ns
      5.433  u_count.u_mem/A_DOUT[63]
      5.547  rebuffer8827/X (sg13g2_buf_8)
      5.548  u_rmw.captured_count[63]/D
    key buffer readers, 0.199 ns
      5.530  u_kbuf2.u_mem/B_DOUT[31]
      5.530  u_kbuf_reader2.word_data[31]/D

The three SRAM classes have no logic between the macro's data pin and its
capture register: their slack is the macro's access time at the slow
corner (about 5.3 ns) against the clock arrivals of macro and register,
which only the clock tree sets. The east edge is bound by its budget:
dsc_ready arrives 4.06 ns into the cycle and steers 48 registers of the
queue.

The same trial carried through the tree, routing, repair and the final
stage met timing too. The flow read +0.168 ns of setup at the slow corner
and +0.087 ns of hold at the fast one; sign-off's timing checks on that
layout (``--only slack,sdc,clocks,electrical``, all four passed) read
+0.170 ns and +0.093 ns. The own clock check read 0.457 ns of core skew at
the slow corner, over the grade's 0.40 ns, with 1,201 hold cells of which
983 end on SRAM inputs, and 29,585 standard cells without the 1,068 spare
cells.

RTL step 1, withdrawn
---------------------

The east edge was the worst class, so the first change took dsc_ready
out of the queue's arithmetic: each count and pointer had both next
values ready, and dsc_ready only selected between them, with every
register kept. Synthesis merged the selection back into the arithmetic,
and the placed layout got worse:

.. list-table:: RTL step 1 at placement, slow corner
   :header-rows: 1

   * - figure
     - trial
     - step 1
   * - WNS (ns)
     - +0.168
     - +0.031
   * - east edge worst (ns)
     - 0.168 (``stored[3]``)
     - 0.031 (``stored[2]``)
   * - key buffer readers worst (ns)
     - 0.199
     - 0.199
   * - synthesized cells
     - 21,940
     - 21,935

The step was withdrawn. With the trial inside the bound and the remaining
classes set by the SRAMs' access time and the clock tree, the grade has
no RTL change: its RTL is release 1.4's, and ``g160/`` holds no RTL
patch.

Clock tree
----------

On the trial's routed layout the core's latest registers were the gated
branches of ``u_ident`` (up to 1.796 ns at the slow corner, 233 to 512
registers behind each gate) and the earliest were the SRAMs' leaves with
their capture registers (1.339 ns). We first moved each of the 41 clock
gates to the centre of the registers it clocks before the tree was built,
since the placer had put them beside their enable logic, up to 670 um
away. The tree builder then made the gated branches later still: core
skew went from 0.457 to 0.615 ns on the routed layout, and at the tree
stage from 0.390 to 0.519 ns with the builder's bound of 0.3 ns, from
0.329 to 0.343 ns with 0.2 ns and from 0.221 to 0.355 ns with 0.15 ns.
The gates stay where the placer puts them.

The builder's skew bound and a setup margin for the repairs were then
tried on the grade's placed database, by the flow's tree, routing, repair
and final scripts with a settings file that added the two settings. WNS
is the core clock's at the slow corner, one corner loaded as sign-off
loads it; skew is the own clock check's at the slow corner.

.. list-table:: Tree bound and repair margin on the routed layout
   :header-rows: 1

   * - builder bound (ns)
     - repair margin (ns)
     - WNS (ns)
     - core skew (ns)
     - worst class
   * - 0.3 (trial)
     - 0
     - 0.168
     - 0.457
     - key buffer readers
   * - 0.25
     - 0.15
     - 0.112
     - 0.538
     - key buffer readers
   * - 0.2
     - 0
     - 0.087
     - 0.377
     - east edge
   * - 0.2
     - 0.15
     - 0.152
     - 0.373
     - east edge
   * - 0.2 (taken)
     - 0.25
     - 0.166
     - 0.378
     - key buffer readers
   * - 0.175
     - 0.15
     - 0.014
     - 0.326
     - key buffer readers
   * - 0.15
     - 0
     - 0.104
     - 0.239
     - key buffer readers
   * - 0.15
     - 0.15
     - 0.103
     - 0.246
     - key buffer readers
   * - 0.15
     - 0.30
     - 0.109
     - 0.240
     - key buffer readers

Tighter bounds take the skew that the builder otherwise spends on the
SRAM read paths, whose setup then stops near 0.10 ns, which the repair
cannot improve since those paths hold no logic. With the bound at 0.2 ns the
margin brings the east edge from 0.087 to 0.207 ns, and the key buffer
readers bind at 0.166 ns. The builder's result does not move
evenly with its bound (0.175 ns gave a deeper tree, 1.876 ns of insertion
and 0.014 ns of slack). These settings were first taken (0.2 ns and
0.25 ns, commit 349979f), and the review worked on that layout.

Spare cells and the leaf buffers
--------------------------------

Release 1.3's spare scheme had two findings open: seven grid clusters at
the core's corners with fewer than 20 logic cells within 100 um, and no
cluster in the SRAM channels, which hold logic. The grade leaves out grid
points with fewer than 20 logic cells within 100 um (``spare_min_logic``):
10 points along the west edge and at the south-west corner, with 0 to 6.
For the channels we first let the grid points that fall into them take
clusters, east of the clearance at each mouth (commit d296213). That put
six clusters into each of the two key buffer channels and none into the
stream table channels, which hold the most logic, because the grid rows
missed those narrower channels. A channel now takes one cluster for every
300 of its logic cells instead, at the centre of its share of them taken
west to east (``spare_channel_logic``): 1, 2, 2, 1 and 2 clusters for
573, 722, 608, 440 and 827 logic cells, north to south. The grade has 68
clusters (46 grid, 8 channel, 10 unit, 4 port) and 1,040 spare cells,
where release 1.3 has 70 and 1,068. Both settings are off in the released
layouts.

.. image:: ../doc/images/g160_spares.png
   :width: 320
   :alt: placed layout of release 1.5 with the spare cells in yellow

The first new placement (grid clusters in the channels) undid the tree
settings. With the same bound and margin
core skew came to 0.422 ns and setup to +0.090 ns, and with a bound of
0.15 ns to 0.508 to 0.528 ns, though the builder reported a tree of 182 ps
(CTS-0901). The skew came after the builder: release 1.3 takes the tree's
leaf buffers down to buf_2 once the tree is built (774 of them in the
first layout), for power, and the builder never saw those cells. The
grade has the builder drive its clusters with buf_2 itself
(``cts_leaf_buffer``), so that the later step changes almost nothing (14
leaves). On the new placement:

.. list-table:: Leaf buffer, builder bound and repair margin on the routed layout
   :header-rows: 1

   * - leaves
     - builder bound (ns)
     - repair margin (ns)
     - WNS (ns)
     - core skew (ns)
   * - downsized after the tree
     - 0.2
     - 0.25
     - 0.090
     - 0.422
   * - downsized after the tree
     - 0.2
     - 0.15
     - 0.094
     - 0.407
   * - downsized after the tree
     - 0.15
     - 0.15 to 0.4
     - 0.022 to 0.039
     - 0.508 to 0.528
   * - builder's own, not downsized
     - 0.2
     - 0.25
     - 0.109
     - 0.254
   * - builder's own, not downsized
     - 0.15
     - 0.25
     - 0.034
     - 0.264
   * - buf_2 from the builder
     - 0.25
     - 0.25
     - 0.178
     - 0.442
   * - buf_2 from the builder
     - 0.15
     - 0.25
     - 0.053
     - 0.249
   * - buf_2 from the builder
     - 0.2
     - 0.25
     - 0.211
     - 0.306
   * - buf_2 from the builder (taken)
     - 0.2
     - 0.15
     - 0.221
     - 0.299

The grade takes buf_2 from the builder, 0.2 ns and 0.15 ns
(``flow/g160_config.tcl``, commit d296213). With the channel clusters of
commit bb60479 the same settings give +0.155 ns and 0.371 ns, and ``make
g160_final`` reproduces those.

The grade's layout
------------------

``make g160_layout_all`` lays the grade out with the final settings
(commit bb60479): release 1.3's floorplan and pins, 68 spare clusters,
1 nF of decap placed before detailed routing, fill, GDS and views. The
repair stage on the routed database (``7_eco``, the flow's ECO stage, with
the grade's margin and release 1.3's three rounds) took the fast corner's
hold from 0.000 to +0.080 ns with 455 cells added or resized, and left
setup at +0.155 ns. The layout has 29,836 standard cells without the
1,040 spare cells, 1,815 clock buffers, 1,147 hold cells of which 1,092
end on SRAM inputs (release 1.3: 1,581 and 1,109), no router marker and
no antenna violation. Core skew is 0.371 ns and insertion 1.660 ns at the
slow corner. The macro places, channels and power grid are release 1.3's:
no class of the trial pointed at the floorplan.

.. image:: ../doc/images/g160_route.png
   :width: 320
   :alt: routed layout of release 1.5

The flow's class report on the final layout against sign-off's report of
the same layout (``make g160_classes_signoff``, run 19): sign-off lists the
five worst core_clk paths, all of the key buffer readers, and the flow
reads that class at +0.155 ns against sign-off's +0.153 ns (2% of the
period is 0.125 ns). The other classes are not in sign-off's report and
were not compared. A first version of the comparison took the state
macro's read path for the sequence compare (sign-off names the macro
without a pin) and showed 0.112 ns there; it was corrected before run 19.

.. list-table:: Worst path of each class, slow corner
   :header-rows: 1

   * - class
     - trial, placed (ns)
     - release 1.5, routed, flow (ns)
     - sign-off (ns)
   * - key buffer readers
     - 0.199
     - 0.155
     - 0.153
   * - east edge: dsc_ready and the queue's pop
     - 0.168
     - 0.197
     - 
   * - same-stream update: sequence compare, history and forward
     - 0.538
     - 0.241
     - 
   * - 256-bit compare from the four stream table macros
     - 0.304
     - 0.285
     - 
   * - same-stream update: state and count macros into rmw
     - 0.191
     - 0.312
     - 
   * - ident: slot and match logic
     - 0.652
     - 0.337
     - 
   * - configuration path
     - 0.391
     - 0.528
     - 
   * - timeout sweep
     - 0.544
     - 0.768
     - 
   * - key fetch arbitration
     - 1.169
     - 1.212
     - 
   * - SRAM inputs
     - 3.755
     - 2.878
     - 

The review
----------

The grade went to a reader with the requirements, the trial's classes,
the withdrawn change and the settings, on the routed layout of commit
349979f. Its rows are GR-1 to GR-11 in the design review (Speed grade
review). Nothing it found is a fault of the block at 160 MHz. Two rows are
moderate: ``TICK_PERIOD``'s reset value gives a 0.875 ms tick at 160 MHz
(GR-1, documented in the interface and integration notes, since the grade
keeps release 1.4's RTL), and no run toggled ``dsc_ready`` every cycle
from a full queue (GR-5, now a phase of the ``dsc_queue`` unit bench,
which runs on the grade's patched unit too). Synchronisers keep at least
5.104 ns of settling slack at 6.25 ns (GR-8). The grade's make rules no
longer take a ``g160/`` patch, and ``make g160_same_rtl`` compares the
sources (GR-3).

The seed sweep at 6.25 ns passed 274 of 280 runs. The six failures, all
in ``collision``, were traced cycle by cycle to two planning assumptions
of the locked bench that fail more often at the grade's clock ratio, and
the same kind of failure was found at 7.143 ns (seed 124 of 41 to 200).
They stay listed (``g160-seed-sweep`` in ``signoff/pending``, and the test
document's known gaps).

Run 19: six releases
--------------------

Run 19 rebuilt all six releases from a fresh clone of commit bb60479
with an empty build folder (``make signoff-all RELEASE_NPROC=4 NPROC=4
SIGNOFF_FLAGS=--record``, at most four sign-off runs at once). A first
attempt on the same commit ran the disk full during the sign-off runs and
was discarded; the run below started again from an empty build folder.
The layouts took 23 minutes. Releases 1.0 to 1.4 rebuilt to run 18's final
DEFs (bc59f98a, 71eab802, 22a0d694, cbf51d8b, edfbae76) and release 1.5's
is 4b6dc76d, the same as the development build's.

The six sign-off runs and their own checks then ran, at most four at
once, and the whole run took 77 minutes on 15 cores (5.1 GB at most for
one process):

.. list-table::
   :header-rows: 1

   * - release
     - sign-off
     - own checks
   * - 1.0
     - SIGNOFF PASS frer, 30 checks
     - 12 of 12
   * - 1.1
     - SIGNOFF PASS frer_eco, 32 checks
     - 12 of 12
   * - 1.2
     - SIGNOFF PASS frer_eco2, 32 checks
     - 14 of 14
   * - 1.3
     - SIGNOFF PASS frer_r13, 32 checks
     - 18 of 18
   * - 1.4
     - SIGNOFF PASS frer_eco3, 32 checks
     - 16 of 16
   * - 1.5
     - SIGNOFF PASS frer_g160, 31 checks (its first record, written by
       this run)
     - 16 of 16

Release 1.5's equivalence proved the final netlist equal to its RTL with
scan held off (EQUIVALENT), and the copy with ``dsc_valid``'s buffer
inverted was NOT-EQUIVALENT. Its goals passed, the frozen table against
release 1.4's final layout among them.

.. list-table:: Release 1.4 (run 18) against release 1.5 (run 19), sign-off's figures unless named
   :header-rows: 1

   * - figure
     - release 1.4, 140 MHz
     - release 1.5, 160 MHz
   * - setup WNS func, slow / typical / fast (ns)
     - +0.291 / +1.040 / +1.480
     - +0.153 / +0.935 / +1.297
   * - setup WNS shift, slow / typical / fast (ns)
     - +1.750 / +3.831 / +5.039
     - +1.939 / +3.636 / +4.597
   * - hold WNS func, slow / typical / fast (ns)
     - +0.293 / +0.169 / +0.086
     - +0.278 / +0.160 / +0.089
   * - hold WNS shift, slow / typical / fast (ns)
     - +0.301 / +0.198 / +0.090
     - +0.278 / +0.189 / +0.095
   * - setup TNS, every mode and corner
     - 0
     - 0
   * - core skew and insertion, slow (own clock check, ns)
     - 0.508, 2.019
     - 0.371, 1.660
   * - port clocks skew and insertion, slow (own clock check, ns)
     - 0.273 to 0.337, 1.125 to 1.375
     - 0.090 to 0.158, 0.983 to 1.066
   * - register clock skew and mean latency (sign-off, ns)
     - 0.471, 1.786
     - 0.265, 1.467
   * - clock slew at register pins, typical (ps)
     - 113.0
     - 105.4
   * - hold cells, on SRAM inputs (flow)
     - 1,581, 1,109 (release 1.3's)
     - 1,147, 1,092
   * - power on the workload, typical (mW)
     - 20.84
     - 21.93
   * - clock, sequential, combinational, macros, leakage (mW)
     - 6.20, 11.25, 2.33, 1.06, 0.03
     - 6.03, 12.29, 2.58, 1.03, 0.03
   * - standard cells (sign-off), own count without spares, decap, fill, taps
     - 30,750; 29,682
     - 30,876; 29,836
   * - spare cells, clusters
     - 1,068, 70 (16 gates in use)
     - 1,040, 68 (none in use)
   * - cell area (um2)
     - 633,019
     - 632,416
   * - wire (um), vias
     - 2,516,417; 256,823
     - 2,519,301; 255,185
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - throughput (Mframes/s), latency and restart latency (cycles)
     - 17.5; 38 and 35
     - 20.0; 38 and 36
   * - collision worst three, RM-4 case (cycles)
     - 51, 67
     - 52, 68

Power is sign-off's on its workload at the signed-off period; the 160 MHz
run takes 201 us for the 207 us of the 140 MHz one. The grade's power
rises by 5%, not by the clock ratio: the workload's activity per second
rises by 3% only, and the clock's share fell from 6.20 to 6.03 mW, which
was not analysed further. Cells by unit (``make g160_unit_cells``) differ only in the unnamed
logic of synthesis and the flow: the registers and clock gates keep their
units' names and counts in both releases (``u_ident`` 2,823, ``u_rx_front``
1,552, ``u_rmw`` 542, ``u_cfg`` 523, ``u_kbuf_reader`` 396,
``u_key_fetch`` 320, ``u_dsc_queue`` 304, ``u_sweep`` 34).

The worst paths of release 1.5 from sign-off's reports::

    func setup at slow
      core_clk       0.153 ns  u_kbuf1.u_mem -> u_kbuf_reader1.word_data[10]
                     5.585 ns  u_kbuf1.u_mem/B_DOUT[10] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      asynchronous   1.718 ns  u_core_rst.u_sync.q -> u_ident.g_mask[1].bank[22]
    func hold at fast
      core_clk       0.103 ns  u_kbuf_reader3.kbuf_men -> u_kbuf3.u_mem
      rx_clk0        0.095 ns  u_rx_front0.kbuf_men -> u_kbuf0.u_mem

