Run 03: port buffers
====================

The tree stage now puts a ``sg13g2_buf_2`` on every input and output port
but the clocks, 98 inputs and 84 outputs. Setup after the tree fell from
0.49 to 0.25 ns. The worst path is ``dsc_ready`` into the descriptor queue,
whose port budget is 4.64 ns, and the new input buffer takes 0.12 ns of it.

Global routing of this run left 1,284 gcell edges over the adjusted
capacity by 1,890 tracks, two and a half times run 02, and setup after
routing was -0.049 ns before the repair stage. The repair stage closed it
to +0.041 ns.

Cause
-----

We routed the same tree database globally in four ways.

.. list-table::
   :header-rows: 1

   * - corners loaded
     - timing-driven
     - edges over, tracks
     - setup WNS on global routes (ns)
   * - slow
     - yes
     - 455, 617
     - 0.396
   * - slow and fast
     - yes
     - 1,284, 1,890
     - 0.360
   * - slow
     - no
     - 414, 578
     - -0.277
   * - slow and fast
     - no
     - 414, 578
     - -0.277

With both corners loaded, the timing-driven router stopped its second
series of congestion rounds after 13, where with the slow corner alone it
ran at least 18. Setting
the rounds or the early end by hand changed nothing. The route stage now
loads the slow corner alone (run 04). Hold at the fast corner is repaired
in the tree and repair stages, which load both.
