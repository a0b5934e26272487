Run 22: restart latency of the 512-stream derivative
====================================================

Sign-off of the first full pass (run 21b) failed one goal: the workload
run's restart latency at seed 1 reached 45 cycles against 40
(``bench_restart_latency_max_cycles``). The goal is the specification's
bound for a port's first full frame after a restart, and the sign-off seed
stays. This record traces the 45 cycles, compares the workload over seeds
with release 1.4, and gives the attempts at the restart key's own path.

Trace at seed 1
---------------

``make s512_restart_trace`` runs the workload at seed 1 with the bench's
trace and a core-cycle monitor bound into the bench
(``tests/s512/restart_trace.sv``), and ``tests/s512/restart_trace.py``
pairs each port's first commit after its ``port_up`` rises with its
descriptor. The slowest of the 108 first frames is the bench's figure.
Cycles count from the commit edge (core edge 53,643). Ports 2, 3 and 0 had
been reset and released at edges 53,229, 53,360 and 53,561, and their first
full frames commit at the same core edge.

.. list-table:: the three restart keys of the burst, seed 1
   :header-rows: 1

   * - step
     - port 0
     - port 2
     - port 3
   * - committed
     - 0
     - 0
     - 0
   * - ``key_avail`` and ``urgent`` rise
     - 2
     - 2
     - 2
   * - place in the burst (same age, by port number)
     - first
     - second
     - third
   * - fetched, with ``urgent``
     - 2
     - 10
     - 18
   * - taken by ``ident`` (``key_take``)
     - 12
     - 20
     - 28
   * - ``arr_valid``
     - 24
     - 32
     - 40
   * - shown on ``dsc_valid``
     - 29
     - 37
     - 45

Nothing else stood ahead of the three keys. No key was fetched or waiting
in the twelve cycles before the commit, no table write came between them,
and ``dsc_ready`` stayed high. Each restart fetch drops the running keys
of the ports that are not due (``drop`` at 3, 11 and 19), but no port had
one. The first key takes the path of a restart key with nothing ahead of it:

.. list-table:: the restart key's own path F
   :header-rows: 1

   * - step
     - core cycles
   * - commit to ``key_avail`` (write pointer synchroniser)
     - 2
   * - fetch to ``key_take``: enable register, eight word reads, read data
       register
     - 10
   * - ``key_take`` to ``arr_valid``: eight candidate issues, address
       register, table read, capture, compare, hit select
     - 12
   * - ``arr_valid`` to ``dsc_valid``: even slot cycle, state read, capture,
       update, descriptor output register
     - 5
   * - F
     - 29

The second and third keys are fetched 8 and 16 cycles later, because a
fetch is paced to ``ident``'s decision interval of 2P = 8 cycles, and take
F + 8 (n - 1) = 37 and 45 cycles. The derivative spends no cycle here that
release 1.4 would not spend in the same situation: every stage above is
release 1.4's, and the derivative's RTL at 256 streams is proven equal to
release 1.4's (``make s512_equivalence_256``). The burst itself is the
workload's: with 512 streams the keys, hashes and frame lengths of the run
differ from release 1.4's, and at seed 1 three first frames come to commit
in one core cycle. A third key meets 40 only with F <= 24 + s, where s is its
spacing from the first key's commit (0 here), so F must lose 5 cycles at
this phase of the write pointer's sampling. At the worst phase F is 30 (the
collision run's ``collision_alone_worst_cycles``), and it must lose 6.

Release 1.4 over seeds
----------------------

``make s512_restart_seeds`` runs the workload at seeds 1 to 40, release 1.4
on the locked bench and the derivative on its own, and writes the restart
latency maximum of each.

.. list-table:: ``restart_latency_max_cycles`` of the workload run
   :header-rows: 1

   * - seed
     - release 1.4
     - derivative
   * - 1
     - 35
     - 45
   * - 2
     - 36
     - 35
   * - 3
     - 37
     - 35
   * - 4
     - 38
     - 37
   * - 5
     - 35
     - 37
   * - 6
     - 37
     - 37
   * - 7
     - 34
     - 36
   * - 8
     - 34
     - 38
   * - 9
     - 38
     - 38
   * - 10
     - 33
     - 36
   * - 11
     - 37
     - 33
   * - 12
     - 37
     - 34
   * - 13
     - 34
     - 30
   * - 14
     - 30
     - 34
   * - 15
     - 35
     - 36
   * - 16
     - 37
     - 36
   * - 17
     - 38
     - 37
   * - 18
     - 35
     - 34
   * - 19
     - 36
     - 34
   * - 20
     - 37
     - 34
   * - 21
     - 36
     - 38
   * - 22
     - 37
     - 37
   * - 23
     - 37
     - 35
   * - 24
     - 34
     - 43
   * - 25
     - 34
     - 36
   * - 26
     - 35
     - 35
   * - 27
     - 37
     - 37
   * - 28
     - 39
     - 36
   * - 29
     - 39
     - 37
   * - 30
     - 38
     - 36
   * - 31
     - 37
     - 36
   * - 32
     - 34
     - 36
   * - 33
     - 37
     - 37
   * - 34
     - 39
     - 33
   * - 35
     - 35
     - 38
   * - 36
     - 37
     - 42
   * - 37
     - 36
     - 34
   * - 38
     - 37
     - 35
   * - 39
     - 35
     - 38
   * - 40
     - 37
     - 36

Release 1.4 stays within 40 at every seed (30 to 39, 39 at seeds 28, 29
and 34), so its 35 at seed 1 is no lucky draw. The derivative exceeds 40 at
three seeds (45 at seed 1, 43 at 24, 42 at 36) and lies between 30 and 38 at
the others. Traced the same way, seeds 24 and 36 are the same case: the third
restart key of a burst whose first key committed 3 cycles earlier (43 and
42 cycles, against F + 16 - 3 = 42 and one cycle of the synchroniser's
sampling at seed 24).

Attempts at F
-------------

Each attempt is a patch of its own after the derivative's RTL patch
(``s512/restart``, selected by ``S512_RESTART``), so the proof at 256 streams
still covers that patch alone. Each was estimated from the path table above,
then run on the derivative's bench at seed 1 and at seeds 1 to 40 (its seven
runs before the ``overlap`` and ``install_stop`` runs were added), on its own
bench that measures the changed cycles with a planted fault
(``s512/restart.mk``), and placed on the freeze's floorplan with the early
SRAM clocks (``make s512_place_report``). All three keep the profile count,
the decision interval of 8 cycles and every interface rule that the bench
checks, and none changes a bound of the bench, except where noted.

.. list-table:: the three attempts
   :header-rows: 1

   * - attempt
     - change
     - F, estimated / measured
     - seed 1
     - seeds 1 to 40
     - placed setup, slow (ns)
   * - 1, fetch path (``r1_fetch``)
     - key buffer pins driven in the fetch cycle, word registers loaded from
       the macros' read data (fetch to take 8 cycles instead of 10)
     - 27 / 27 (``collision_alone`` 28)
     - 33
     - 30 to 43, over 40 at seed 34 (43)
     - -0.848, TNS -72.9, 291 endpoints
   * - 2, decision path (``r2_decide``)
     - compare and first-hit select in the capture cycle, the update slot
       reads the arrival from its held registers (take to ``arr_valid`` 10
       instead of 12)
     - 27 / 27, 28 in the other slot phase (``collision_alone`` 28)
     - 33
     - 30 to 43, over 40 at seed 34 (43)
     - +0.162, TNS 0
   * - 3, fetch while the port writes (``r3_early``)
     - a second Gray pointer that moves with the first key word, a restart
       fetch started from it, the key taken only once its commit is seen
     - 21 / 21 to 22 (unit bench: commit to take 4 to 5 cycles)
     - 37
     - 29 to 37
     - -0.003, TNS -0.003, 1 endpoint

Attempt 1 removes the two register stages of the fetch that are not word
reads. Its own bench (``make s512_restart_unit``) counts 8 cycles from every
fetch to the offer of its key and catches a key offered from the held
register (9 cycles). The collision run's check of a restart key behind one
running key assumed the 10-cycle fetch, and the attempt needed that window
moved (``r1_fetch_tb.patch``), a change to what the bench checks. Placed,
the read data of the south-edge key buffers reach ``key_fetch``'s word
registers and ``ident``'s take cycle 0.67 to 0.85 ns late: 1,100 um of wire
after a 5.43 ns clock-to-output, which no shorter hash can close. A variant
with only the pins moved (``r1_fetch_pins.patch``, F = 28) placed at
+0.054 ns and gave 42 at seed 26.

Attempt 2 removes the compare register in ``ident`` and the arrival mux in
``rmw_engine``. Its bench (``make s512_decision_path``) counts 10 cycles from
take to arrival and 15 or 16 to ``dsc_valid``, and catches ``arr_valid`` one
cycle late. Every collision figure improves by 1 to 2 cycles (worst over the
seeds: 36, 50 for three keys, 28 alone, 28 for the old key, 35 and 28 for a
reset again, 66 for the own run). Seed 1 gives 33, not the estimated 43: the
workload's port stops wait for decisions, so its schedule moves with the
block's timing and the burst of the trace no longer forms at seed 1. The
same burst forms at seed 34 and takes 43 = F + 16. Attempt 1 gives the same
figures at every seed, since it moves every decision by the same 2 cycles.
The attempt was taken through a full layout (``make s512_layout_all
S512_RESTART=r2_decide`` in a build folder of its own): setup +0.157 ns and
hold +0.097 ns in the flow, 0 router violations, but release 1.5's clock
check fails it on core skew at the slow corner (``make s512_check_clocks``:
0.673 ns, ``g_stab.u_stab2.u_mem/A_CLK`` to a register of ``ident``'s mask
banks). The six memories came out 0.529 to 0.561 ns early against
the register mean, and registers of ``ident``'s mask banks and the
configuration unit 0.113 ns late. The stream table's read then needs its
memory clock no later than 1.501 ns for +0.10 ns, while the latest register
at 2.118 ns needs it no earlier than 1.518 ns for 0.6 ns of skew, so no
advance meets both. The attempt's capture registers moved with the new
compare, and the earliest of them is 0.26 ns ahead of the register mean.

Attempt 3 hides the synchroniser and the eight word reads under the port's
last seven word writes (7 x 7.999 ns = 7.84 core cycles). Word 7 is read at
least 15.4 ns after it was written, and a key counts only if its commit is
seen by that read; otherwise it is given up and fetched again once committed.
Its bench (``make s512_early_unit``) measures 4 to 5 cycles from commit to
take at 48 phases of the port clock and catches three planted faults. It
meets 40 at every seed (at most 37), but placement missed the bar of
+0.10 ns on ``dsc_ready`` into the descriptor queue, a path it does not
change (+0.226 ns on the freeze's RTL, between -0.075 and +0.163 ns over the
trial's placements). It also leaves two rules unproven. A running key that
commits while an early fetch is under way loses a fetch slot when that
early fetch is given up (a port reset between the first key word and the
commit). A directed case on the attempt's RTL, written for the review
(design review, release 1.6 review, RV-4), stopped port 0 after its third
key word one cycle after port 1's running key committed: port 1's key went
from 12 to 19 cycles between commit and take, and a key of port 2
committed in the same cycle from 20 to 27, about 44 cycles to its decision
with one key of another port ahead, where the bound allows 40. A port clock that stops in the middle of a key
write and resumes without a reset lets a read meet the resumed write on one
address of the two-port macro; the key is then given up, but the read
collides. Neither case was seen in 280 runs, and neither is excluded.

Attempts 1 and 2 could not have met the goal whatever their timing: with
F = 27 the third key of a burst committed in one cycle takes 43 cycles.
Attempts 1 and 3 miss the placed setup bar of +0.10 ns, attempt 3 breaks
the 40-cycle bound for a running key, and attempt 2 misses 40 over the
seeds and its final layout misses the skew bound, so none is taken. The
RTL stays at its freeze, and the goal stays open in ``signoff/pending`` as
``frer_s512:goals:bench_restart_latency_max_cycles``. Attempts 1 and 2
together would remove 4 cycles (F = 25, 41 for a burst in one cycle). F of
24 or less needs the fetch hidden under the port's writes, as attempt 3
does, and that needs a proof of the bound for the keys it overtakes.

.. list-table:: ``restart_latency_max_cycles`` over seeds, the three attempts
   :header-rows: 1

   * - seed
     - release 1.4
     - derivative at freeze
     - attempts 1 and 2
     - attempt 3
   * - 1
     - 35
     - 45
     - 33
     - 37
   * - 2
     - 36
     - 35
     - 31
     - 30
   * - 3
     - 37
     - 35
     - 35
     - 29
   * - 4
     - 38
     - 37
     - 32
     - 30
   * - 5
     - 35
     - 37
     - 34
     - 30
   * - 6
     - 37
     - 37
     - 32
     - 30
   * - 7
     - 34
     - 36
     - 35
     - 29
   * - 8
     - 34
     - 38
     - 32
     - 30
   * - 9
     - 38
     - 38
     - 34
     - 34
   * - 10
     - 33
     - 36
     - 34
     - 30
   * - 11
     - 37
     - 33
     - 35
     - 30
   * - 12
     - 37
     - 34
     - 35
     - 30
   * - 13
     - 34
     - 30
     - 34
     - 30
   * - 14
     - 30
     - 34
     - 34
     - 30
   * - 15
     - 35
     - 36
     - 34
     - 32
   * - 16
     - 37
     - 36
     - 38
     - 30
   * - 17
     - 38
     - 37
     - 35
     - 30
   * - 18
     - 35
     - 34
     - 33
     - 30
   * - 19
     - 36
     - 34
     - 32
     - 29
   * - 20
     - 37
     - 34
     - 33
     - 30
   * - 21
     - 36
     - 38
     - 33
     - 30
   * - 22
     - 37
     - 37
     - 33
     - 29
   * - 23
     - 37
     - 35
     - 35
     - 30
   * - 24
     - 34
     - 43
     - 34
     - 35
   * - 25
     - 34
     - 36
     - 37
     - 30
   * - 26
     - 35
     - 35
     - 34
     - 35
   * - 27
     - 37
     - 37
     - 36
     - 30
   * - 28
     - 39
     - 36
     - 34
     - 30
   * - 29
     - 39
     - 37
     - 30
     - 29
   * - 30
     - 38
     - 36
     - 31
     - 31
   * - 31
     - 37
     - 36
     - 35
     - 29
   * - 32
     - 34
     - 36
     - 33
     - 29
   * - 33
     - 37
     - 37
     - 33
     - 30
   * - 34
     - 39
     - 33
     - 43
     - 30
   * - 35
     - 35
     - 38
     - 32
     - 30
   * - 36
     - 37
     - 42
     - 33
     - 34
   * - 37
     - 36
     - 34
     - 37
     - 30
   * - 38
     - 37
     - 35
     - 35
     - 30
   * - 39
     - 35
     - 38
     - 35
     - 30
   * - 40
     - 37
     - 36
     - 34
     - 30
