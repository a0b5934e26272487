Run 12: release 1.1, the restart ECO
====================================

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

RESULTS_PLACEHOLDER
