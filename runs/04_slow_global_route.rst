Run 04: slow corner for the global route
========================================

The route stage loads only the slow corner. The first global route left
455 gcell edges over the adjusted capacity by 617 tracks, and final setup
rose from 0.041 to 0.268 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - edges over the adjusted capacity
     - 1,284
     - 455
   * - setup WNS after routing, before repair (ns)
     - -0.049
     - 0.303
   * - final setup WNS, slow corner (ns)
     - 0.041
     - 0.268
   * - final hold WNS, fast corner (ns)
     - 0.121
     - 0.117

Sign-off's slack, electrical, clocks, routing and antenna checks all passed
on this layout.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 170 s
   PASS  clocks       34 of 34 items passed, 183 s
   figures: wire_length_um=2.745e+06 period_ns=7.143 setup_slack_ns=0.33357 hold_slack_ns=0.1029

The flow read setup 66 ps worse than sign-off and hold 14 ps better. The
hold figure comes from a session with both corners loaded, where the port
budgets' reference register can differ from the one chosen at a single
corner.
