Run 21: the 512-stream derivative, review fixes and first full pass
===================================================================

After the trial (run 20) the derivative went to its review (design review,
512-stream derivative review) and then through the whole flow: scan
chains, the tree with early SRAM clocks, routing with 1 nF of decap before
detailed routing, release 1.5's spare scheme, fill, GDS and views. The
sign-off command then ran on the final layout in both modes, first with
release 1.4's bench (the derivative's bench was not in yet) and again with
the derivative's bench. All flow figures are at 140 MHz.

Review fixes
------------

The review's one serious finding (SV-1) was the ninth hash bit. One bit of
each byte on a diagonal repeated a bit of the byte fold for keys that
differ within one byte and the next, so 512 consecutive VLAN IDs took 256
hash A values and only 256 of them placed. The parity of the even bytes
(hash A) and of the odd bytes (hash B) fixed aligned runs, but a placement
script over fields at seven key positions and seven starting values placed
as few as 384 of 512 consecutive values that start off a multiple of 512.
Both hashes now fold the key in 9-bit parts, the released definitions with
parts as wide as a handle: at least 511 of 512 placed in every one of the
49 runs, and 42 placed in full. At 256 streams the parts are bytes, and
``make s512_equivalence_256`` still proves the patched RTL equal to
release 1.4's RTL (10 memories compared at their pins, and the planted
``cfg_in_ready`` fault NOT-EQUIVALENT).

The other findings were a missing top-level bench and memory models
(SV-2, SV-3), the thin skew margin (SV-4, below), the update engine's unit
bench at 512 handles (SV-5) and documents (SV-6).

Early SRAM clocks
-----------------

With release 1.5's spare cells in the layout, the tree delivered the plan of
0.45 ns as 0.462 to 0.561 ns and core skew read 0.643 ns, with
``g_stab.u_stab3`` earliest. Building the tree again with each memory's
latency corrected by its own error moved leaves by whole buffer levels
(0.553 ns became 0.332 ns, then 0.570 ns) and was stopped after two rounds.
The tree stage now measures each early memory's advance against the
register mean at the slow corner and, where it is over 0.03 ns early,
inserts one buffer at its clock pin, of the size that brings it closest to
the plan (``flow/cts.tcl``, early SRAM clock trim). At 0.45 ns the six then
came out at 0.418 to 0.438 ns routed, skew 0.499 ns, but the state and
count reads fell to +0.039 and +0.052 ns, since their capture registers sit
further away. The plan is therefore 0.50 ns:

.. list-table:: Early SRAM clocks on the final layout (``make s512_macro_clocks S512_CLOCK_STAGE=8_final``)
   :header-rows: 1

   * - plan, trim
     - advance, slow (ns)
     - worst read (ns)
     - core skew slow / typ / fast (ns)
   * - 0.45 ns, no trim (trial, no spares)
     - 0.365-0.492
     - +0.124
     - 0.559 / 0.345 / 0.232
   * - 0.45 ns, no trim, spares
     - 0.462-0.561
     - +0.163
     - 0.643 / 0.404 / 0.269
   * - 0.45 ns, trim
     - 0.418-0.438
     - +0.039
     - 0.499 / 0.305 / 0.194
   * - 0.50 ns, trim (taken)
     - 0.429-0.484
     - +0.134
     - 0.563 / 0.324 / 0.223

The tree stage trimmed five of the six (buf_1 on ``g_stab.u_stab0``,
``u_stab1`` and ``g_state.u_count``, buf_2 on ``g_stab.u_stab2`` and
``u_stab3``). At the typical and fast corners the advance is 0.281 to
0.289 ns and 0.186 to 0.196 ns, where the reads keep +2.883 and +4.430 ns.
The window at the slow corner is 0.395 to 0.521 ns, and the six lie inside
it. (The report took the least advance with the worst read of another
memory; counted per memory, as the report does from run 23 on, the window
is 0.409 to 0.521 ns.) Core insertion is 2.356 ns at the slow corner (3.0 ns allowed).

Layout
------

.. list-table:: First full pass
   :header-rows: 1

   * - figure
     - value
   * - placed, slow corner, advance timed as latency
     - WNS +0.226 ns, TNS 0 (east edge); stream-table reads +0.343 ns, state
       and count reads +0.341 ns (``make s512_classes``)
   * - first global route of the placement
     - 158 gcell edges over the adjusted capacity by 375 tracks, none over
       the real capacity (``make s512_place_route``)
   * - detailed route
     - 0 router markers, 0 antenna violations, 0 wiring faults
   * - standard cells
     - 35,247, of them 1,288 spare cells; 1,114 hold cells, 935 of them on
       SRAM inputs; 2,168 clock buffers and the trim buffers
   * - decap, fill
     - 30,787 decap cells, 1,027 pF, placed before detailed routing; 84,120
       fill cells
   * - wire
     - 2.62 m of signal and 0.24 m of clock wire

The congestion map of the placement (``doc/images/s512_place_congestion.png``)
shows the overflow at the west mouths of the stream-table channels and in
the die margin west of ``u_kbuf2``, whose channel ends at the core edge.
The routed layout is ``doc/images/s512_route.png``.

Sign-off
--------

``make s512_signoff_run NPROC=8`` on the layout of commit 7740c0c, whose
design files were those of the first full pass, with release 1.4's bench:

.. code-block:: text

   SIGNOFF FAIL frer_s512 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim,
     power, ir, goals, record; not applicable: frozen, rebuilt, levels, faults
   FAIL  bench        0 of 7 items passed
         corrupted decision: got port 2 frame 5 hit 0 handle 0 ..., expected ... hit 1 handle 8
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed

Every failing check comes from the bench. Release 1.4's bench places
streams by the 8-bit hashes and fails every run on the derivative (bench,
gatesim), and coverage, mutants, power and IR drop need a passing bench run,
while the goals and the record read its figures. The layout's checks all
passed:

.. list-table:: Sign-off figures of the first full pass
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, functional (ns)
     - +0.128
     - +0.970
     - +1.416
   * - setup, shift (ns)
     - +1.933
     - +3.913
     - +5.082
   * - hold, functional (ns)
     - +0.248
     - +0.180
     - +0.099
   * - hold, shift (ns)
     - +0.248
     - +0.200
     - +0.103

DRC 0, LVS clean, die 3.553 mm2, core 3.394 mm2. The worst functional path
at the slow corner is the state memory's read.

Release 1.5's own checks on the derivative passed 13 of 16. The clock
check's planted faults failed on a name (its core-skew case looks for
``u_stab0.u_mem``, which the derivative calls ``g_stab.u_stab0.u_mem``);
that case belongs to a tighter core skew bound than the 0.6 ns every domain
has, which the derivative's own checks no longer set. The four-state check
placed its stream by the 8-bit hash and saw no hit, and now takes the hash
and index of the design's handle width. The view check found two reset
inputs outside 2% of their period (below), which stays open.

Run 21b: with the derivative's bench
------------------------------------

``make s512_signoff_run NPROC=8 SIGNOFF_FLAGS=--record`` on the same layout
at commit 052ced8, with the derivative's bench and model:

.. code-block:: text

   SIGNOFF FAIL frer_s512 (not signed off): 28 passed; failed: goals; not applicable: frozen,
     rebuilt, levels, faults, record
   FAIL  goals        17 of 19 items passed
         fail bench_restart_latency_max_cycles: 45 (at most 40)
   PASS  bench        14 of 14 items passed
   PASS  coverage     lines 99.793 % (966 of 968), branches 99.782 % (457 of 458)
   PASS  mutants      29 of 30 caught, control 19 of 20
   PASS  power        23.1 mW on the run test=workload, corner typ_1p20V_25C
   PASS  ir           0.134 % on VDD, 0.067 % on VSS

The one failing goal is the workload's restart latency at seed 1 (45
cycles, ``s512-restart-latency`` in ``signoff/pending``): restart keys
that commit in a burst, the limit of the 8-cycle decision interval that
``restart-collision`` lists. The bench's figures at seed 1 are
``streams_hit`` 512, 17.50 Mframes/s, latency 38, collision worst 38,
three 51, alone 30, old key 30, reset again 37 and 30, own run 67, no lost,
spurious or corrupted decision, and 10 ticks counted at the floor. Seeds 1
to 40 pass 280 of 280 runs (``make s512_sim_seeds``). The uncovered line and
branch are the sweep's kept tick, which no load reaches at the floor, as in
release 1.4. The record check wrote the derivative's first 34 rows to
``runs/signoff.csv``.

Release 1.5's own checks passed 14 of 16. The view check failed as in run
21 (``s512-views``). The four-state check failed on the netlist: its bench
now read the handle width from the RTL's package, which a netlist does not
have. The width is now given to the bench (``XCHECK_HANDLE_BITS``), and the
check passes on the derivative's RTL and final netlist, and on release
1.4's as before.

RTL freeze
----------

The derivative's RTL is frozen at the patch of commit 052ced8
(``s512/rtl.patch`` with ``s512/model.patch`` and ``s512/tb.patch``). Any
later change to it needs a reason from a report, a review or a failing
test. The outline, from the floorplan script on the synthesized netlist at
53% and 1.3:1:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1,614.72 x 2,101.68 um, 3.3937 mm2
   * - die
     - 1,655.04 x 2,147.04 um, 3.5534 mm2 (ring margin 20.16 um east and
       west, 22.68 um north and south)
   * - cells and macros at the floorplan
     - 510,322 um2 and 1,285,681 um2, 52.9% of the core

Open
----

- The view check: the timing view reads the recovery slack of
  ``core_rst_n`` into ``rx_clk0`` and of ``rx_rst_n1`` into ``rx_clk1``
  0.189 and 0.172 ns lower than the routed netlist, over 2% of 7.999 ns.
  The view is pessimistic there, and the other reset inputs differ by 0.094
  to 0.147 ns.
- Core skew is 0.563 ns of 0.6 ns at the slow corner.
- The workload's restart latency (below).
