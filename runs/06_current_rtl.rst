Run 06: current RTL
===================

The RTL of commit 8e355fe was synthesized on its own into 25,409 cells and
taken from the floorplan to the views with the flow of runs 04 and 05. This
run made the figures in the layout note.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - floorplan, scan swap, power grid
     - 1.03
   * - placement
     - 5.52
   * - clock tree and repair
     - 23.83
   * - global and detailed route
     - 18.09
   * - repair on the routed layout
     - 9.95
   * - fill, final DEF and reports
     - 7.72

Global routing left 78 gcell edges over the adjusted capacity by 93
tracks. Loading both corners gave the same 78 edges on this placement, so
the effect of run 03 depends on the placement. The router's check found no
marker and the antenna check no violation.

One ring of wire is left on ``net8356`` (Metal1 at 552.96, 1816.5), which
the route clean-up gives up on. Destroying the net's wire and routing it
again made the same ring. Sign-off's routing check passed with it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 32 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  routing      6 of 6 items passed, 198 s
   PASS  clocks       34 of 34 items passed, 214 s
   figures: wire_length_um=2.5928e+06 period_ns=7.143 setup_slack_ns=0.54154 hold_slack_ns=0.11664

The flow read setup 32 ps better and hold 5 ps better than sign-off.
Sign-off's placement, grid and macros checks passed as well.

The equivalence check proved the final netlist, with its port buffers,
clock trees, moved capture registers and hold buffers, equal to the RTL
with ``scan_en`` held at 0.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 90845 in the candidate

The 90,845 dropped instances are the fill cells. Sign-off's LVS passed on
the GDS, 11 of 11 items. The kit's DRC deck found two markers of one rule,
which run 07 traces. IR drop, power and the full sign-off run were not made
on this layout.
