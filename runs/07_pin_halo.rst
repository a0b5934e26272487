Run 07: wells beside the SRAM pin edges
=======================================

The kit's DRC deck, run by sign-off on the GDS of run 06, found two markers
of one rule. The GDS was held to the database without a difference.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 958 s
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
           at (1066.96, 864.45) in frer, (1066.96, 516.69) in frer

Cause
-----

Each marker is a strip 1.565 um tall along the whole pin edge of a lower,
mirrored single-port SRAM: ``u_stab1`` (top edge at 863.44 um) and
``u_stab3`` (515.68 um). The SRAM's well reaches just past its edge. The
first row of the channel above starts 2.18 um higher, since the macro
height of 118.78 um leaves that remainder on the 3.78 um row grid, and
this row is flipped, so its cells' wells face the SRAM. The well of a
black box counts as another net. ``u_count`` has the same remainder but an
unflipped first row, and the dual-port SRAMs have no well at that edge.

Fix
---

The rows must stop at least 2.42 um short of the pin edge. We ran the flow
from the floorplan with the pin-edge keep-out of the floorplan settings at
2.5 um instead of 1.0, in a scratch copy of the settings, which drops the
first row of each of the five lower macros' channels.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - keep-out 2.5 um
   * - NW.b1 markers
     - 2
     - 0
   * - final setup WNS, slow corner (ns)
     - 0.574
     - 0.325
   * - final hold WNS, fast corner (ns)
     - 0.122
     - 0.125
   * - gcell edges over the adjusted capacity
     - 78
     - 48
   * - standard-cell area (um2)
     - 660,681
     - 661,697

Sign-off's DRC then passed, 3 of 3 items. The drop in setup slack is the
placement drawing anew, not the lost rows: the worst path is still
``dsc_ready`` into the descriptor queue. The setting belongs to the
floorplan and is not changed by this run, so the committed flow still
gives the two markers.
