Timing constraints
==================

``frer`` has five clocks that are unrelated to each other: ``core_clk`` and
the four port clocks ``rx_clk0`` to ``rx_clk3``. The only paths between them
are the two Gray pointers of each key buffer and the reset pins. We bound
those paths by name and time everything else inside its own clock. There are
no clock groups and no blanket false paths, so a new path between two clocks
shows up as a failing cross-clock path rather than disappearing.

There is one SDC for each sign-off mode, ``func.sdc`` and ``shift.sdc``.
Both are read flat on the layout, so they name ports and leaf registers only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``core_clk``
     - func
     - 7.143
     - 0.2143
     - 0.05
   * - ``rx_clk0`` to ``rx_clk3``
     - func
     - 7.999
     - 0.24
     - 0.05
   * - all five
     - shift
     - 40.0
     - 1.2
     - 0.05

The core period is 1/140 MHz. A port clock runs at 125 MHz with up to
+100 ppm, so its shortest period is 8 ns / 1.0001 = 7.9992 ns, which we
round down to 7.999 ns. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, as the specification's limits require.

Every input, clocks included, is driven by ``sg13g2_buf_2`` and every output
carries 10 fF. Cells and nets get 5% early and late derates in both modes.

Speed grades
------------

Release 1.5 runs the core at 160 MHz. The same SDC files serve both
grades: ``FRER_GRADE``, a Tcl or environment variable, selects the core
period and every figure derived from it, and its default of 140 gives the
numbers of this document. The grade's layout settings set it to 160, and so
does its sign-off configuration for each mode.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - 140 MHz
     - 160 MHz
   * - ``core_clk`` period
     - 7.143
     - 6.25
   * - ``core_clk`` setup uncertainty, 3%
     - 0.2143
     - 0.1875
   * - ``dsc_*`` budget, 65%
     - 4.64
     - 4.0625
   * - ``cfg_*`` and core scan port budget, 40%
     - 2.86
     - 2.5
   * - crossing, reset and test pin bounds, one core period
     - 7.143
     - 6.25

The port clocks, the shift period and every other figure are the same in
both grades.

Port budgets
------------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), so the same numbers hold before and after the clock
tree. The minimum delay is 0 on every clocked port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - max delay (ns)
     - derivation
   * - ``rxN_*``
     - ``rx_clkN``
     - 3.6
     - 45% of 8 ns, west edge
   * - ``dsc_*``
     - ``core_clk``
     - 4.64
     - 65% of 7.143 ns, east edge
   * - ``cfg_*``
     - ``core_clk``
     - 2.86
     - 40% of 7.143 ns, north edge
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` (func)
     - ``core_clk``
     - 2.86
     - 40% of 7.143 ns
   * - ``scan_in[8+N]``, ``scan_out[8+N]`` (func)
     - ``rx_clkN``
     - 3.2
     - 40% of 7.999 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - as above
     - 16.0
     - 40% of 40 ns, for the tester

The scan ports are given a functional budget too. The layout flow then
closes the chain ends at the functional period, which is far tighter than
the shift period.

Test pins
---------

Sign-off holds the test pins by case analysis in each mode:

- func: ``scan_en`` = 0 and ``test_mode`` = 0,
- shift: ``scan_en`` = 1 and ``test_mode`` = 1.

``func.sdc`` always holds both pins at 0, and it is the file that sign-off
and chip integration read. In the layout flow both pins must be left free,
because the scan chains are stitched there and their shift paths need hold
repair. The layout stages therefore read ``layout.sdc`` after ``func.sdc``.
It takes the case analysis off both pins and bounds them like the resets
(7.143 ns, no hold check), because they are static during shift and capture
and fan out to every clock. No other reader takes ``layout.sdc``.

Reading the two files in turn gave the same slacks on the placed layout of
run 09 as the single file with its former layout switch, and shift-mode hold
at the fast corner, where the scan paths are repaired, is compared in the
run record of run 10.

Early SRAM clocks
-----------------

A layout whose settings plan early clocks for the SRAMs of one master
(the 512-stream derivative's six 512x64 macros, 0.50 ns) gets that advance
from ``layout.sdc`` as negative clock latency on their ``A_CLK`` pins
while the clocks are ideal. Once the tree is built the latency is removed,
since the tree itself then delivers the advance. The releases plan none, so
``layout.sdc`` sets nothing for them, and sign-off never reads the
latency.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (ns)
   * - ``u_rx_frontN`` registers ``wr_ptr_gray``
     - ``u_kbuf_readerN`` ``g_wr_sync`` first stages (``stage1_q``)
     - 7.143
   * - ``u_kbuf_readerN`` registers ``rd_ptr_gray`` (releases 1.0 to 1.6)
       or ``rd_ptr_gray_free`` (releases 1.7 to 1.9, matched by the same
       query)
     - ``u_rx_frontN`` ``g_rd_sync`` first stages (``stage1_q``)
     - 7.143
   * - ``u_rx_frontN`` registers ``wr_count_gray`` (derivative release
       1.7)
     - ``u_kbuf_readerN`` ``g_count_sync`` first stages (``stage1_q``)
     - 7.143
   * - ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3``
     - everything they reach
     - 7.143

Each bound is a ``set_max_delay -ignore_clock_latency`` with a
``set_false_path -hold`` on the same paths. A hold check between unrelated
clocks has no meaning, and the maximum delay keeps the path from being left
untimed.

- A Gray pointer, and the word count of release 1.7, changes one bit per
  write. We keep the spread between its
  bits below one period of the faster capture clock, ``core_clk``, so a
  capture edge sees at most one bit in flight and reads either the old or
  the new pointer. The same 7.143 ns is used towards the port clocks, where
  it is slightly tighter than needed.
- The resets assert asynchronously and are released through a two-flop
  synchroniser in every clock that they reach. Their timing to any one edge
  does not matter, so we only bound the wire, by the same core period.
- In shift the synchronisers are bypassed and the reset pins reach every
  register directly. The tester holds them while the chains shift, and the
  same bound applies.
- The clocks stay unrelated in shift, so the pointer and word count bounds
  there are the functional core period of the grade, not the 40 ns shift
  period.

The pointer bounds name the launching registers and the first stages by
queries on their instance names. The layout flow must therefore keep the
names of these registers when it swaps in scan flops.

Shift mode
----------

In shift the tester holds the functional inputs still and does not strobe
the functional outputs. These ports have no budget in the specification's
limits for this mode, so they get a bound of 16 ns (40% of the shift
period) and no hold check instead of a port delay.
