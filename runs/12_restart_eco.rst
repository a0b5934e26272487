Runs 12 and 13: release 1.1, the restart ECO
============================================

Release 1.0 missed the 40-cycle bound for the first frame after a port
restart when a second port restarted within a few cycles (41 to 45 cycles
at 5 of 40 ``workload`` seeds). Release 1.1 fixes this as a functional ECO
on release 1.0's routed layout. The RTL and test changes are patches in
``eco/``, the layout change is the scripted stage ``flow/eco_restart.tcl``,
and the ECO has its own sign-off configuration, ``signoff/frer_eco.toml``.

Two failing seeds, cycle by cycle
---------------------------------

Cycles count core edges from the first event shown. The traces are of
release 1.0's RTL under the release bench.

``workload``, seed 10: port 1's first frame after its restart commits at
94,424 ns.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - port 3 (running) has a key; it is fetched
   * - 1
     - port 1's first key shows; the fetch path is busy for 7 more cycles
   * - 6
     - port 0 (also restarted) shows its first key
   * - 8
     - round robin after port 3 picks port 0, the later of the two
   * - 10, 18
     - ident takes port 3's key, then port 0's
   * - 16
     - port 1 is fetched
   * - 26
     - ident takes port 1's key
   * - 38
     - port 1's arrival reaches the slot; its descriptor shows 45 cycles
       after the commit

``workload``, seed 25: ports 3, 0 and 1 all restarted, and their first keys
show within one cycle of each other (cycle 0, 0 and 1). Port 3 is fetched
at 0, port 0 at 8 and port 1 at 16; ident takes them at 10, 18 and 26, and
port 1's descriptor shows 45 cycles after its commit. Here three restart
keys meet, and at an 8-cycle decision interval the third needs 32 + 16
cycles from a common commit whatever the order. Release 1.1 cannot hold
this case either (see below).

In seed 10 two causes add up: a restart key waits for a running key's
fetch that started one cycle before it showed, and between restart keys
the round robin decides, not their age.

The change
----------

- A restart fetch drops every key that ``ident`` has not taken yet. The
  key buffer's slot is released only when ``ident`` takes the key, so the
  dropped key is read again from its slot.
- Restart keys are fetched oldest first, by the cycle in which each became
  due.
- A table write waits while a restart key is owed.
- A drop reaches the readers one cycle after the restart fetch and rewinds
  them to the registered read pointer, and a restart key's age comes from
  registers, so that the restart decision stays off the paths into the
  readers (the ECO's first layouts missed setup there by up to 1.9 ns).

The specification's latency section and the interface document, section
Restart keys, give the new worst cases. A restart key alone is fetched at
once, so it takes 32 cycles at most; two that commit together take 32 and
40; a third that commits at least 8 cycles after the first meets 40, and
three committed within 8 cycles take up to 48. A running key that restart
keys overtake is decided 8 cycles after the last of them.

The change was reviewed by a reader who had no part in it (Design review,
Restart ECO review, ER-0 to ER-7). The review found one serious fault, a
deadlock of key fetch from stale age bits, which the directed run then
reproduced and which is fixed. Two medium findings stay open: a key from
before a port's reset takes the restart priority (``restart-old-key``),
and a running key overtaken by one restart key can miss 40 cycles, which
the interface document now counts as contention.

Tests
-----

The test patch adds ``+test=collision`` (one, two and three restarted
ports at commit spreads of 0 to 12 cycles against a running key, a port
stopped again before its first key is decided, a restart key alone
against a running key, and a key from before the reset), counts a restart
key decided ahead as contention, checks the overtaken-key rule, and
changes the full run's admission count by the slot that a key in
``key_fetch`` now holds. The collision run fails on release 1.0's RTL
(53 cycles) and passes on the patched RTL.

The ECO on the routed layout
----------------------------

``flow/eco_netlist.py`` compares release 1.0's routed netlist with the
synthesis of the patched RTL by random simulation from the same register
values (8192 patterns, and the result again with fresh ones). It moves the
loads of a changed control net (``key_take``, ``issue_read``,
``issue_write``, kept as nets by attributes in the patch) to the new
function at the root of the net's buffer tree, builds the remaining changed
register inputs from new gates, and removes the logic that drives nothing
after that. An early version matched rare values (a wide compare is 0 under
every random pattern) and tied new gates to a net of the slot's update
path, which cost 4.6 ns there; values with fewer than 192 ones or zeros are
now never matched.

``flow/eco_restart.tcl`` applies the edits to release 1.0's final
database: 774 cells added (55 of them flops), 372 removed. The new cells
start at the middle of their neighbours, decap within 25 um of them gives
way (3,446 cells, about 100 pF), and the legalizer moves only new and
resized cells. Each new flop takes the nearest clock leaf with fewer than 8
sinks, goes into its domain's chain ahead of the nearest chained flop of its
clock, and takes the reset of the nearest flop with the same reset in
synthesis. Repair keeps 0.5 ns of setup in hand at the router's higher
effort, the touched nets are rerouted, and the release's repair, final, GDS
and view stages run on the result in the ECO's folder.

.. list-table:: the flow's own reading of the ECO's layout
   :header-rows: 1

   * - step
     - setup, slow
     - hold, fast
   * - release 1.0 final
     - +0.332 ns
     - +0.098 ns
   * - ECO cells placed, before repair
     - -10.6 ns
     - +0.098 ns
   * - repaired, before routing
     - +0.354 ns
     - +0.101 ns
   * - routed
     - +0.120 ns
     - +0.102 ns
   * - final
     - +0.119 ns
     - +0.102 ns

Sign-off's frozen check against release 1.0's final DEF: ports, pins, pin
order and outline unchanged; 1,877 cells added, 372 removed, 436 resized
and 244 moved (those that moved with or without a new size are named in
``signoff/frer_eco_frozen.toml``); 55 new clock sinks; 4,229 nets
rerouted. The equivalence checker proves the ECO's netlist equal to the
patched RTL with ``scan_en`` at 0.

Run 12 and run 13
-----------------

Run 12, a fresh clone of commit 5f47101 running ``make signoff``, rebuilt
release 1.0 with the same final DEF and figures as run 11 (SIGNOFF PASS,
own checks 12 of 12). The ECO part then stopped at the congestion picture,
whose report the ECO's folder names differently. Resumed after that fix,
its sign-off failed three checks, each with a cause in the ECO's scripts:
``rebuilt`` (the frozen table was not built by ``make eco_signoff``), and
``parasitics`` and ``power``, which could not match the new flops' pins
because their names lacked the escaped brackets of every other instance.
Both were mended in commit 2c97b70.

Run 13, a fresh clone of commit 2c97b70 with an empty build folder, ran
``make signoff NPROC=8 SIGNOFF_FLAGS=--record`` in 54 minutes on 15 cores
(5.0 GB at most). Release 1.0 came out with the same final DEF and
figures as runs 11 and 12. Both configurations passed:

.. code-block:: text

   SIGNOFF PASS frer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 12 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  slack        39 of 39 items passed, 228 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record
   eco own checks: 10 passed, 2 failed

The two own checks that failed on the ECO's layout were the scan shift and
its planted faults. Both stopped in the chain trace before the shift bench
ran, because the trace holds every core chain to an even share (607 or 608
flops) and the ECO's stitching left 601 to 643. Commit 1affd0e gives the
trace an allowed spread, 40 for the ECO and 0 for the release, and
``make eco_signoff_own`` then passed all twelve on run 13's ECO layout,
with the shift bench through all twelve chains. ``runs/signoff.csv`` holds
both configurations' figures from run 13.

.. list-table:: release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (run 11)
     - release 1.1 (run 13)
   * - first frame after a restart, worst over seeds 1 to 40
     - 45 cycles (5 of 40 seeds over 40)
     - 40 or less at all 280 runs
   * - restart keys committed together: one, two, three (worst case)
     - 39, 47, 55
     - 32, 40, 48
   * - collision run, cases held to 40; bursts of three or four
     - 53; 53
     - 38; 52
   * - running ports' worst latency, workload
     - 38 cycles
     - 38 cycles
   * - throughput, decision interval
     - 17.5 Mframes/s, 8 cycles
     - 17.5 Mframes/s, 8 cycles
   * - setup slack, slow, func and shift
     - +0.293 ns, +2.188 ns
     - +0.089 ns, +2.639 ns
   * - hold slack, slow and fast
     - +0.231 ns, +0.088 ns
     - +0.266 ns, +0.088 ns
   * - clock skew and insertion, core, slow
     - 0.290 ns, 1.703 ns
     - 0.344 ns, 1.768 ns
   * - cells: synthesized, final layout
     - 25,399, 35,187
     - 26,040, 36,692
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 1,877, 372, 436, 244; 4,229
   * - decap
     - 1,013 pF
     - 901 pF
   * - power, IR drop
     - 44.8 mW, 0.07%
     - 45.4 mW, 0.07%
   * - coverage, mutants
     - 99.8%, 28 of 30 and 19 of 20
     - 99.8%, 28 of 30 and 19 of 20

Open after run 13: ``restart-collision`` (three or more restarted ports
within 8 cycles, up to 48 cycles) and ``restart-old-key`` (50 and 53
cycles in the collision run) in ``signoff/pending``; the decap that gave
way to the new cells; the ECO's uneven scan chains (601 to 643 flops); the
unit testbenches, which do not drive the new ports. Not run: any bench
seed but 1 under sign-off, which ``make eco_sim_seeds`` covers outside it,
and the DRC deck's density rules.
