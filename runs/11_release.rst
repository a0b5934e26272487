Run 11: release 1.0
===================

Release 1.0 is commit 933a400. Against run 10 it adds the mended scan fault
planter, the scoreboard's placing of open WRITE_STATE requests, the seed
sweep, the worst-path excerpt in ``make signoff`` and documents. The RTL is
frozen at 9d1a4ea and the layout scripts are those of run 10.

A fresh clone of 933a400, with ``build`` linked to an empty folder, ran

.. code-block:: sh

   make signoff NPROC=8 SIGNOFF_FLAGS=--record

on a machine of 15 cores and 47 GB. It took 25 min 28 s of wall time and
4.8 GB at most, with the layout stages at four threads and sign-off at
eight. The DRC deck was the last check to end, 1,103 s into the sign-off
command.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 301 s
   PASS  gatesim      12 of 12 items passed, 319 s
   PASS  lvs          11 of 11 items passed, 431 s
   PASS  power        7 of 7 items passed, 442 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 1103 s
   SIGNOFF PASS frer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own checks: 12 passed, 0 failed

The final DEF is the same file as in run 10, and so are the pictures, the
read-back of the views, the clock check and the worst paths, which run 10's
record gives. ``runs/signoff.csv`` was written again with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
   * - setup slack, func, slow
     - 0.293 ns
   * - hold slack, fast
     - 0.088 ns
   * - shift mode, setup and hold
     - 2.188 ns, 0.088 ns
   * - clock skew, insertion (core, slow)
     - 0.290 ns, 1.703 ns
   * - IR drop, VDD and VSS
     - 0.07%, 0.06%
   * - power, workload at typical
     - 44.8 mW
   * - coverage, lines and branches
     - 99.8%, 99.8%
   * - mutants, all and control
     - 28 of 30, 19 of 20
   * - standard cells, decap cells, fill cells
     - 35,187, 30,299 (1,013 pF), 62,491
   * - bench: interval, throughput, latency, restart latency
     - 8 cycles, 17.5 Mframes/s, 38, 36 cycles
   * - lost, spurious, corrupted decisions, fewest stops a port
     - 0, 0, 0, 26

Open at the release, as listed in ``signoff/pending`` and the test note:
when a second port restarts within a few cycles, one first frame after a
restart can take 41 to 45 cycles (5 of 40 seeds of the ``workload`` run).
Not run or not judged: the DRC deck's density rules, which sign-off leaves
out, the inside of the SRAMs, which are the kit's black boxes in DRC and
LVS, and any seed but 1 in sign-off's bench.
