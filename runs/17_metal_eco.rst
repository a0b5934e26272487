Runs 17 and 18: release 1.4, the RM-4 metal ECO
================================================

Release 1.3 is the hand-off layout with 1,068 spare cells, and design
review RM-4 was still open on it: a restart key behind keys of its own port
that are fetched back to back as running keys goes in their stream as a
running key. Release 1.4 makes the change in metal alone on release 1.3's
final routed database. Every cell keeps its master, place and orientation,
fill and decap included, and only the wires of the edited nets change.

What changed
------------

- RTL patch ``eco3/rtl.patch``, applied after release 1.3's patches: in
  ``key_fetch``, ``request = key_avail & ~restart_key & ~marked`` (RM-4),
  and ``urgent = key_avail & eligible & marked`` (ME-1, below).
- Test patch ``eco3/tb.patch``: the collision run's RM-4 case, 48
  instances of a restart key behind one to three keys of its own port, the
  first fetched as a running key, with ``dsc_ready`` back one cycle before
  the commit or four cycles after it, and a restart key of another port
  committing 1 to 15 cycles later. Each instance is held to 34 + 12n
  cycles for its n keys, and the worst is printed as
  ``collision_own_run_first_frame_cycles``. Unit benches of release 1.4's
  ``key_fetch`` (no running fetch of a marked port) and of one reader with
  ``key_fetch`` (the late pointer of ME-1), each with a planted fault.
- The ECO stage of ``eco/eco.mk`` with ``ECO=eco3`` and its settings in
  ``flow/eco3_config.tcl``: the spare map writes the pin moves, the stage
  cuts and routes the edited nets in a scratch layout that holds every
  other net, splices the new wires back and checks them. The procedure is
  in the integration notes (Views).

The review and what it changed
------------------------------

The reader of the metal ECO review (design review ME-1 to ME-6) found that
RM-4's term reopens RM-1's case when the core sees a port reset one cycle
before the pointer of a key committed just ahead of it: ``marked`` is high
for that one cycle, the running fetch is blocked, and the registered
``eligible`` then gives the old key the restart priority. The RTL patch
gained ``& marked`` on ``urgent``. The spare map first gated ``urgent``'s
net. That netlist's equivalence run had not concluded after 6 minutes,
and a trace of every path from each ``eligible`` register found a second
gate on port 3 (``_31352_``, an a22oi into ``restart_key[3]``) that
synthesis had formed from ``eligible`` beside ``urgent``'s net. The map
now gates the register's output instead, which reaches every such gate,
and the final netlist proved equal to the patched RTL in about a minute.

Two layout trials on the way:

- Keeping the old request nets' wires as dead ends, so that Metal4 and
  Via3 would not change, left a spacing marker at the driver's pin of
  port 1 (``_16950_``), where the kept via took the pin's clean access,
  and up to 0.2 mm of dead wire on a request net (ME-4). The stage now
  takes up every old wire that no longer joins two pins, and the request
  nets of ports 0, 1 and 3 lose their Metal4 wires (155 um).
- The first routes, with the kept wires held and the new pins joined at
  a kept pin, left overlaps and rings at the joints. The router now
  extends the kept wires of the edited nets itself, with every other net
  held.

Runs 17 and 18
--------------

Run 17 was a fresh clone of commit 305e515 with an empty build folder:
``make signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record``. The
five layouts came out as expected: releases 1.0 to 1.3 with run 16's final
DEFs and release 1.4 with the trial build's (``edfbae76…``), its ECO stage
in 17 s. The five sign-offs then ran side by side and ran out of the
machine's 47 GB: the kernel killed release 1.1's sign-off run and two
tools of other runs.

.. code-block:: text

   Out of memory: Killed process 4932 (python3) ... anon-rss:4456660kB
   Out of memory: Killed process 11640 (openroad.bin) ... anon-rss:4756488kB
   Out of memory: Killed process 11982 (openroad.bin) ... anon-rss:4996696kB

Commit a98c950 lets at most four sign-off runs go at once
(``RELEASE_JOBS``), release 1.4's first. Run 18 is a fresh clone of that
commit with an empty build folder and the same command.

Run 18 took 83 minutes on 15 cores (5.0 GB at most for one process) and
ended with exit 0. Releases 1.0 to
1.3 came out with run 16's final DEFs (MD5 ``bc59f98a…``, ``71eab802…``,
``22a0d694…`` and ``cbf51d8b…``), and release 1.4's final DEF is
``edfbae76…``, the same as run 17's. Only release 1.4 recorded its
figures.

.. code-block:: text

   SIGNOFF PASS frer_eco3: 31 passed; not applicable: levels, faults, record
   eco own checks: 16 passed, 0 failed
   eco3 own checks beyond the ECO stages': 3 passed, 0 failed
   SIGNOFF PASS frer_r13: 32 passed; not applicable: levels, faults
   r13 own checks: 18 passed, 0 failed
   SIGNOFF PASS frer_eco2: 32 passed; not applicable: levels, faults
   eco own checks: 14 passed, 0 failed
   SIGNOFF PASS frer_eco: 32 passed; not applicable: levels, faults
   eco own checks: 12 passed, 0 failed
   SIGNOFF PASS frer: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: 12 passed, 0 failed

Release 1.4's frozen table and goals, and its own checks (those of release
1.3 on the new layout, the spare map and its fault, and the equivalence
fault):

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  goals        25 of 25 items passed
   PASS scan:chain0: 624 flops on core_clk, ends on u_ident.recover\[159\]$_DFFE_PP0P_
   PASS scan:chain8: 388 flops on rx_clk0, ends on u_rx_front0.g_rd_sync\[1\].u_sync.q$_DFF_PP0_
   SCAN SHIFT PASS: 12 chains
   slow  core_clk    5015      2.019      1.512    0.508    0.185  PASS
   check_decap: 1016.9 pF of decap, target 1000 pF
   check_cells: PASS, 29682 standard cells within 33000
   eco3_equivalence_fault: Verdict: NOT-EQUIVALENT (exit 1)

The chains are release 1.3's, traced with no spread, and the shift bench
runs through all twelve.

Worst paths of release 1.4 from sign-off's timing reports
(``build/signoff/path_excerpt_eco3.txt``), core clock:

.. code-block:: text

   func setup at slow
     core_clk       0.291 ns  u_kbuf_reader3.fetch_gray_q[5]$_DFFE_PP0P_ -> u_kbuf_reader1.fetch_slot_q[3]$_DFFE_PP0P_
                    0.664 ns  _28820_/Y (sg13g2_a21oi_1)
                    0.593 ns  _16990_/Y (sg13g2_a221oi_1)
                    0.480 ns  spare_kbuf_reader2_0_nor2_0/Y (sg13g2_nor2_1)
   func hold at fast
     core_clk       0.096 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_ -> u_kbuf2.u_mem
                    0.140 ns  u_kbuf_reader2.kbuf_men$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
                    0.056 ns  _23172_/Y (sg13g2_inv_1)

The worst setup path goes from port 3's reader through its mark
(``_28820_``) into the new NOR2 and on to the fetch of port 1's reader.
The hold path is release 1.3's.


Release 1.3 against release 1.4
-------------------------------

Figures are sign-off's unless the table says otherwise. Release 1.3's are
run 16's, release 1.4's run 18's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells added, removed, resized, moved
     - (fresh layout)
     - 0, 0, 0, 0
   * - spare gates and flops in use
     - 0
     - 16 (8 inv_1, 4 nand2_1, 4 nor2_1)
   * - nets edited and rerouted
     - none
     - 47: 4 request, 4 ``eligible`` and 4 marked nets, 16 new nets,
       19 tie nets; no other net
   * - pin moves
     - none
     - 56
   * - new wire, old wire taken up (um)
     - none
     - 2,961 (Metal2 1,623, Metal3 1,332, Metal1 6); 1,129 (Metal4 155)
   * - layers changed
     - none
     - Metal1, Via1, Metal2, Via2, Metal3 (new wires and cuts); Via3,
       Metal4 (old wires taken up only)
   * - setup, func, slow / typ / fast (ns)
     - +0.295 / +1.040 / +1.480
     - +0.291 / +1.040 / +1.480
   * - setup, shift, slow / typ / fast (ns)
     - +1.750 / +3.831 / +5.039
     - +1.750 / +3.831 / +5.039
   * - hold, func, fast / typ / slow (ns)
     - +0.086 / +0.168 / +0.293
     - +0.086 / +0.169 / +0.293
   * - hold, shift, fast / typ / slow (ns)
     - +0.090 / +0.198 / +0.301
     - +0.090 / +0.198 / +0.301
   * - power on the workload, typical (mW)
     - 20.840
     - 20.841
   * - signal wire, vias
     - 2,514.6 mm, 256,730
     - 2,516.4 mm, 256,823
   * - core skew, insertion, slow (ns, own clock check)
     - 0.508, 2.019
     - 0.508, 2.019
   * - clock slew at register pins, typical (ps)
     - 113.0
     - 113.0
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - router markers, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - RM-4 case, worst first frame (cycles)
     - 68, with instances at 47 and 48 against 46 and 59 against 58: fails
       (release 1.3's RTL with the release 1.4 bench)
     - 67 against 70 at seed 1, 67 or 68 over seeds 1 to 40

The worst func setup path of release 1.4 at the slow corner runs through
the new gates: ``u_kbuf_reader3.fetch_gray_q[5]`` to
``u_kbuf_reader1.fetch_slot_q[1]`` through ``spare_kbuf_reader2_0_nor2_0``
(port 3's mark into ``eligible``), +0.291 ns against release 1.3's
+0.295 ns on another path.

Edited paths
~~~~~~~~~~~~

The worst setup and hold path through the output of each spare cell in
use, from the flow's own timing of the final layout (``make eco3_paths``,
both corners in one session, the flow's extraction). The flow reads the
worst of them, through ``spare_kbuf_reader2_0_nor2_0``, at +0.181 ns, where
sign-off reads the same path at +0.291 ns. The net column is the length of
the cell's output net.

.. list-table::
   :header-rows: 1

   * - spare cell
     - net (um)
     - func setup slow
     - func setup fast
     - func hold slow
     - func hold fast
     - shift setup slow
     - shift hold fast
   * - ``spare_c4r09_inv_0`` (port 0 request)
     - 11
     - 1.944
     - 5.043
     - 1.901
     - 0.681
     - 33.816
     - 0.681
   * - ``spare_c4r09_nand2_0`` (port 0 request)
     - 42
     - 1.657
     - 4.941
     - 1.595
     - 0.580
     - 33.528
     - 0.580
   * - ``spare_kbuf_reader1_0_inv_0`` (port 0 eligible)
     - 3
     - 1.767
     - 4.910
     - 0.921
     - 0.325
     - 33.638
     - 0.325
   * - ``spare_kbuf_reader1_0_nor2_0`` (port 0 eligible)
     - 45
     - 0.347
     - 4.374
     - 0.921
     - 0.325
     - 32.219
     - 0.325
   * - ``spare_c4r10_nand2_0`` (port 1 request)
     - 231
     - 1.625
     - 4.917
     - 1.540
     - 0.544
     - 33.496
     - 0.544
   * - ``spare_kbuf_reader2_0_inv_1`` (port 1 request)
     - 50
     - 1.625
     - 4.917
     - 1.540
     - 0.544
     - 33.496
     - 0.544
   * - ``spare_c4r10_inv_1`` (port 1 eligible)
     - 10
     - 1.642
     - 4.860
     - 1.129
     - 0.402
     - 33.514
     - 0.402
   * - ``spare_c4r10_nor2_0`` (port 1 eligible)
     - 45
     - 0.802
     - 4.528
     - 1.129
     - 0.402
     - 32.673
     - 0.402
   * - ``spare_kbuf_reader2_0_inv_2`` (port 2 request)
     - 10
     - 1.670
     - 4.927
     - 1.715
     - 0.624
     - 33.542
     - 0.624
   * - ``spare_kbuf_reader2_0_nand2_0`` (port 2 request)
     - 51
     - 1.400
     - 4.871
     - 1.517
     - 0.546
     - 33.272
     - 0.546
   * - ``spare_c4r09_inv_1`` (port 2 eligible)
     - 10
     - 1.781
     - 4.907
     - 0.889
     - 0.321
     - 33.653
     - 0.321
   * - ``spare_c4r09_nor2_0`` (port 2 eligible)
     - 32
     - 0.507
     - 4.441
     - 0.889
     - 0.321
     - 32.378
     - 0.321
   * - ``spare_kbuf_reader3_0_nand2_0`` (port 3 request)
     - 5
     - 1.411
     - 4.893
     - 1.657
     - 0.585
     - 33.283
     - 0.586
   * - ``spare_kbuf_reader3_0_inv_0`` (port 3 request)
     - 198
     - 1.411
     - 4.893
     - 1.657
     - 0.585
     - 33.283
     - 0.586
   * - ``spare_kbuf_reader2_0_inv_0`` (port 3 eligible)
     - 4
     - 1.619
     - 4.914
     - 0.908
     - 0.309
     - 33.491
     - 0.309
   * - ``spare_kbuf_reader2_0_nor2_0`` (port 3 eligible)
     - 123
     - 0.181
     - 4.386
     - 0.908
     - 0.309
     - 32.052
     - 0.309

.. list-table:: spare cells in use, from the spare map (Manhattan distances from each input's driver and to the loads)
   :header-rows: 1

   * - cell
     - change
     - place (um)
     - inputs
     - output
   * - ``spare_c4r09_inv_0``
     - port 0 request
     - 659, 1397
     - A 229 um
     - the next spare cell
   * - ``spare_c4r09_nand2_0``
     - port 0 request
     - 666, 1393
     - A 11 um; B 214 um
     - 2 loads at 39 to 41 um
   * - ``spare_kbuf_reader1_0_inv_0``
     - port 0 eligible
     - 733, 1597
     - A 69 um
     - the next spare cell
   * - ``spare_kbuf_reader1_0_nor2_0``
     - port 0 eligible
     - 734, 1593
     - A 5 um; B 62 um
     - 1 load at 45 um
   * - ``spare_c4r10_nand2_0``
     - port 1 request
     - 666, 1540
     - A 49 um; B 31 um
     - the next spare cell
   * - ``spare_kbuf_reader2_0_inv_1``
     - port 1 request
     - 734, 1382
     - A 226 um
     - 3 loads at 35 to 43 um
   * - ``spare_c4r10_inv_1``
     - port 1 eligible
     - 661, 1544
     - A 61 um
     - the next spare cell
   * - ``spare_c4r10_nor2_0``
     - port 1 eligible
     - 669, 1540
     - A 12 um; B 29 um
     - 1 load at 44 um
   * - ``spare_kbuf_reader2_0_inv_2``
     - port 2 request
     - 736, 1382
     - A 60 um
     - the next spare cell
   * - ``spare_kbuf_reader2_0_nand2_0``
     - port 2 request
     - 729, 1378
     - A 11 um; B 110 um
     - 3 loads at 37 to 41 um
   * - ``spare_c4r09_inv_1``
     - port 2 eligible
     - 661, 1397
     - A 38 um
     - the next spare cell
   * - ``spare_c4r09_nor2_0``
     - port 2 eligible
     - 669, 1393
     - A 12 um; B 86 um
     - 1 load at 34 um
   * - ``spare_kbuf_reader3_0_nand2_0``
     - port 3 request
     - 729, 1223
     - A 174 um; B 184 um
     - the next spare cell
   * - ``spare_kbuf_reader3_0_inv_0``
     - port 3 request
     - 732, 1227
     - A 7 um
     - 3 loads at 174 to 183 um
   * - ``spare_kbuf_reader2_0_inv_0``
     - port 3 eligible
     - 732, 1382
     - A 122 um
     - the next spare cell
   * - ``spare_kbuf_reader2_0_nor2_0``
     - port 3 eligible
     - 733, 1378
     - A 5 um; B 177 um
     - 2 loads at 110 to 115 um

The longest new connections of the spare map are port 0's request, 229 um
from its driver to ``spare_c4r09_inv_0`` and 214 um from its marked net,
and port 1's inner net, 226 um between its two spare cells. Port 3's
request loads lie 174 to 183 um from its spare pair, since the clusters
beside them were taken by the ``eligible`` changes, which go first.

.. image:: ../doc/images/eco3_area.png
   :width: 40%

The picture is release 1.4's final layout over the ECO's area, with the
spare cells in use and the 47 routed nets highlighted (``make
eco3_pictures``); ``doc/images/eco3_die.png`` shows them over the die.

CI (``make ci``, 20 steps with release 1.4's bench, coverage, mutants and
unit benches) passed from a fresh clone of commit a98c950 with an empty
HOME in 21 min 5 s, while run 18 built its layouts beside it, and in
17 min 41 s from commit 851aa45, beside one sign-off run. After release
1.2's ``key_fetch`` unit bench took the release 1.4 rule behind a define
(commit c849865), it passed in 15 min 38 s, alone on the machine.

What was not checked
--------------------

- The restart key of a port whose old key was fetched as a running key
  becomes due only once that key is taken, so restart keys of two other
  ports that commit 3 to 7 cycles after it can go ahead and drop it. A
  scratch variant of the RM-4 case measured 64 cycles against 58 for two
  old keys and 76 against 70 for three. The case is not in the bench, and
  it is listed open (``signoff/pending``, ``restart-age``).
- The edited netlist is proven equal to the patched RTL with scan held off;
  scan mode through the spares rests on the shift bench and the timing of
  shift mode.
- The antenna check and the router's own checks pass; the kit's antenna
  deck was not run on the GDS.
