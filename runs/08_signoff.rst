Run 08: first full sign-off
===========================

The flow was rebuilt from synthesis to the GDS and the hand-off views with
``make synth gds views`` at commit b655442 (the RTL with constant lanes for
the IPv4 address bytes, the 2.5 um pin-edge keep-out), in 2 minutes at four
threads. The sign-off command then ran every check once, at eight cores, in
about 20 minutes, most of it in the DRC deck.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 255 s
   PASS  clocks       34 of 34 items passed, 417 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  lvs          11 of 11 items passed, 400 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 550 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL frer (not signed off): 28 passed; failed: mutants, record

Every layout, timing, decks and goal check passed. Two checks did not:

- ``mutants``: the bench caught 25 of the 30 mutants drawn over all modules
  (the bar is 26) and 15 of the 20 in control logic (the bar is 14). The
  survivors are parser corner cases of the receive front ends, slot parity
  in the read-modify-write engine, the sweep at handle 0, the reset bypass
  in test mode and a clock gate's edge. Each gets a directed test.
- ``record``: ``runs/signoff.csv`` did not exist yet. It is written by a
  run with ``--record`` once the bench is final.

The project's own checks (``make signoff-own``) all passed on the same
layout: starting utilization and floorplan targets, insertion and skew at
three corners, nothing on TopMetal2 and the 1.3 outline, the scan shift
through all twelve chains of the routed netlist, and the four-state check,
each beside its planted fault.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, func
     - 0.291 ns
   * - hold slack, fast corner, func
     - 0.120 ns
   * - setup slack, slow corner, shift
     - 2.106 ns
   * - clock insertion, core_clk at slow
     - 1.602 ns
   * - clock skew (worst domain)
     - 0.276 ns
   * - static IR drop
     - 0.06% (0.75 mV)
   * - power on the workload
     - 44.7 mW
   * - standard cells, area
     - 35,304, 661,697 um2
   * - DRC markers, router violations
     - 0, 0
