Run 02: complete RTL
====================

This was the first run of the complete RTL, synthesized to 25,008 cells
once the engine had landed. All stages ran, and the flow's own figures met
every timing target with no router marker. Sign-off's slack, electrical
and clocks checks were run on the final DEF.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 88 s
           fail port_buffers: 38 ports meet logic with no buffer or pad between: cfg_in_data[16], ...
   PASS  slack        39 of 39 items passed, 89 s
   PASS  clocks       34 of 34 items passed, 142 s
   figures: period_ns=7.143 setup_slack_ns=0.62027 hold_slack_ns=0.10565

The ports had only the buffers that repair had put on long nets. Sign-off
wants one between every port that switches and the logic. Run 03 buffers
every port ahead of the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - setup WNS, slow corner (ns)
     - 0.572
     - 0.620
   * - hold WNS, fast corner (ns)
     - 0.116
     - 0.106

Global routing left 512 gcell edges over the adjusted capacity by 716
tracks, none over the real capacity. They lie at the west mouths of the
state and stream-table channels.
