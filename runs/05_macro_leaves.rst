Run 05: capture registers on the SRAM leaves
============================================

The tree builder gives each facing pair of SRAMs one leaf buffer and puts
nothing else on it. The four write clocks of the key buffers each drive one
macro alone. The tree stage now hangs the registers behind each SRAM's read
data on the free places of that leaf, nearest to the clock pin first and in
turn for the two macros of the pair. Five leaves took six registers each.
The write clocks have no read data and stay as they were.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 05
   * - ``core_clk`` skew, slow corner, macros included (ns)
     - 0.371
     - 0.304
   * - ``core_clk`` insertion, slow corner (ns)
     - 1.710
     - 1.709
   * - final setup WNS, slow corner (ns)
     - 0.572
     - 0.403
   * - final hold WNS, fast corner (ns)
     - 0.116
     - 0.117

Run 02 had no port buffers, so its setup is not comparable; against run 04
setup rose from 0.268 to 0.403 ns. Sign-off read 0.462 ns of setup and
0.107 ns of hold, both on port paths (``dsc_ready`` and ``rx2_data[4]``).
