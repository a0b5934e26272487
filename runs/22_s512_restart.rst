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
spacing from the first key's commit (0 here), so F must lose 5 cycles.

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
