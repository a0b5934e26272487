Run 10: layout review closed on a fresh build
=============================================

The layout review's fixes went into the flow (Design review, Layout
review): decap cells before detailed routing, ``layout.sdc`` read after
``func.sdc``, rings of wire removed in the repair stage, the full set of
hand-off views with a read-back, the cells by class and the shift-path hold.
The RTL is that of run 09.

A fresh clone of commit 2e09fe7, with ``build`` linked to an empty folder,
ran ``make signoff NPROC=8 SIGNOFF_FLAGS=--record``: synthesis, the layout
to GDS, the views, the pictures, the sign-off command with ``--record`` and
the own checks. It took 25 min 21 s of wall time and 4.8 GB at most, on a
machine of 15 cores and 47 GB, with the layout stages at four threads and
sign-off at eight.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 397 s
   PASS  power        7 of 7 items passed, 422 s
   PASS  routing      6 of 6 items passed, 436 s
   PASS  ir           2 of 2 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 1094 s
   SIGNOFF PASS frer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Eleven of the twelve own checks passed. ``scan_shift_fault`` failed on its
own input: the planted swap moved two escaped net names without the blank
that ends them, and the copied netlist did not parse. The planter was
mended (commit 715d570), and on this run's netlist the swap, cut and skip
then failed the shift bench on chains 0, 9 and 4 as planned.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup slack, func, slow
     - 0.291 ns
     - 0.293 ns
   * - hold slack, fast
     - 0.120 ns
     - 0.088 ns
   * - worst shift hold into scan data pins, fast (core, ports)
     - 0.141, 0.147 ns
     - 0.140, 0.147 ns
   * - standard cells without fill and decap
     - 35,304
     - 35,187
   * - hold cells
     - 1,618
     - 1,501
   * - decap cells, capacitance
     - none
     - 30,299, 1,013 pF
   * - wiring faults after the repair stage
     - 1 (ring on ``net5032``)
     - 0
   * - gcell edges over the adjusted capacity, first global route
     - 48, by 51 tracks
     - 40, by 51 tracks
   * - IR drop, VDD
     - 0.06%
     - 0.07%
   * - power, workload at typical
     - 44.7 mW
     - 44.8 mW

The repair stage logged the ring and its removal::

   eco: ring on net5032 at (531.84, 1015.14), rebuffer5032 mirrored
   eco: 0 router markers, 0 antenna violations, 0 wiring faults

The route stage placed 29,548 decap cells by IR drop (1,000 pF) and 751
beside clock buffers (13.4 pF). DRC, with the decap cells next to routed
wires, found no marker, and LVS compared 127,987 instances, fill and decap
included.

Hold at the fast corner fell from 0.120 to 0.088 ns on an SRAM data input
(``u_ident.din_q[187]`` to ``u_stab2`` ``A_DIN[59]``), which asks for 0.4 ns
of hold there. The flow repairs hold with 0.1 ns in hand on its own
estimate, and sign-off's reading of the same path is 10 ps lower.

Worst paths
-----------

The first path of each group in sign-off's reports, with its three largest
stage delays (``flow/path_excerpt.py``), trimmed to the clock groups:

.. code-block:: text

   func setup at slow
     core_clk       0.293 ns  dsc_ready -> u_dsc_queue.stored[3]$_DFF_PP0_
                    0.235 ns  _21758_/Y (sg13g2_nand2b_1)
                    0.228 ns  remap11601/Y (sg13g2_nor2b_2)
                    0.184 ns  remap11665/X (sg13g2_xor2_1)
     rx_clk0        3.245 ns  rx0_valid -> u_rx_front0.in1_valid$_DFF_P_
     rx_clk1        3.299 ns  rx1_data[0] -> u_rx_front1.in1_data[0]$_DFF_P_
     rx_clk2        3.179 ns  scan_in[10] -> u_rx_front2.in1_data[1]$_DFF_P_
     rx_clk3        2.833 ns  rx3_eof -> u_rx_front3.in1_eof$_DFF_P_
                    0.614 ns  input11061/X (sg13g2_buf_1)
   func hold at fast
     core_clk       0.088 ns  u_ident.din_q[187]$_DFFE_PP_ -> u_stab2.u_mem
                    0.311 ns  u_ident.din_q[187]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                    0.118 ns  rebuffer1931/X (sg13g2_buf_1)
     rx_clk0        0.130 ns  u_rx_front0.kbuf_wen$_DFF_PP0_ -> u_kbuf0.u_mem
     rx_clk1        0.120 ns  rx1_valid -> u_rx_front1.in1_valid$_DFF_P_
     rx_clk2        0.138 ns  rx2_data[2] -> u_rx_front2.in1_data[2]$_DFF_P_
     rx_clk3        0.127 ns  rx3_data[5] -> u_rx_front3.in1_data[5]$_DFF_P_
   shift setup at slow
     core_clk      21.445 ns  scan_in[7] -> u_rmw.captured_count[24]$_DFF_P_
     rx_clk0       21.562 ns  scan_in[8] -> u_rx_front0.u_frame_rst.u_sync.stage1_q$_DFF_PN0_
     rx_clk1       21.763 ns  u_rx_front1.kbuf_wen$_DFF_PP0_ -> scan_out[9]
     rx_clk2       21.420 ns  scan_in[10] -> u_rx_front2.in1_data[1]$_DFF_P_
     rx_clk3       21.756 ns  scan_in[11] -> u_rx_front3.in1_data[2]$_DFF_P_
   shift hold at fast
     core_clk       0.088 ns  u_ident.din_q[187]$_DFFE_PP_ -> u_stab2.u_mem
     rx_clk0        0.130 ns  u_rx_front0.kbuf_wen$_DFF_PP0_ -> u_kbuf0.u_mem
     rx_clk1        0.147 ns  u_rx_front1.kbuf_addr[7]$_DFFE_PP_ -> u_kbuf1.u_mem
     rx_clk2        0.141 ns  u_rx_front2.kbuf_addr[5]$_DFFE_PP_ -> u_kbuf2.u_mem
     rx_clk3        0.137 ns  u_rx_front3.kbuf_addr[0]$_DFFE_PP_ -> u_kbuf3.u_mem

- Setup on ``core_clk`` is bound by the descriptor port's budget:
  ``dsc_ready`` arrives 4.64 ns after the reference register's clock, which
  leaves 2.3 ns for the credit logic of ``u_dsc_queue`` behind it. In the
  port domains the worst paths start at the input ports and keep about 3 ns.
- Hold at the fast corner is bound by the SRAMs' input hold (0.4 to 0.5 ns
  there), which the hold cells meet with 88 to 147 ps in hand, and on the
  port inputs by the input delay of 0 ns that the budgets allow.
- In shift mode the 40 ns period leaves over 21 ns of setup. Its hold is
  the functional hold, since the scan paths were repaired at the
  functional period.

Not run or not judged here: the DRC deck without its density rules, as
sign-off runs it, and the SRAMs as the kit's black boxes in DRC and LVS.
