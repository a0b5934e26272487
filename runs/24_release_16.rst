Run 24: release 1.6
===================

Release 1.6 is the 512-stream derivative at its RTL freeze (commit
052ced8 for the RTL, run 21's layout), with the view, bench and check
changes of runs 22 and 23 and the release review (design review, release
1.6 review). It is not signed off: its sign-off gives SIGNOFF OPEN on the
workload's restart latency of 45 cycles at seed 1 (run 22).

The release run built and signed off all seven releases from a clean clone
of commit 3191b54 with an empty build folder::

    make signoff-all RELEASE_NPROC=4 NPROC=4 SIGNOFF_FLAGS=--record

The run took 7,830 s (2 h 10 min) on 15 cores. The derivative's layout
and sign-off ran in a lane of their own beside the six released layouts,
which were built one after the other and then signed off three at a time,
so that at most four sign-off runs were under way at once. Every layout
rebuilt to its earlier final DEF: releases 1.0 to 1.5 to run 19's
(bc59f98a, 71eab802, 22a0d694, cbf51d8b, edfbae76, 4b6dc76d) and the
derivative to run 21's (57a29eac). The derivative's rows of
``runs/signoff.csv`` are this run's (``--record``).

.. list-table:: verdicts
   :header-rows: 1

   * - release
     - configuration
     - verdict
     - own checks
   * - 1.0
     - ``frer``
     - SIGNOFF PASS, 30 checks
     - 12 of 12
   * - 1.1
     - ``frer_eco``
     - SIGNOFF PASS, 32 checks
     - 12 of 12
   * - 1.2
     - ``frer_eco2``
     - SIGNOFF PASS, 32 checks
     - 14 of 14
   * - 1.3
     - ``frer_r13``
     - SIGNOFF PASS, 32 checks
     - 18 of 18
   * - 1.4
     - ``frer_eco3``
     - SIGNOFF PASS, 32 checks
     - 16 of 16 and 3 of 3
   * - 1.5
     - ``frer_g160``
     - SIGNOFF PASS, 32 checks
     - 16 of 16
   * - 1.6
     - ``frer_s512``
     - SIGNOFF OPEN, 28 passed, open: goals (restart latency 45 cycles at
       seed 1 against 40)
     - 16 of 16

The view check, which changed in runs 22 to 24 (design review RV-5), is
among the own checks of every release and passed on each. The
derivative's bench figures are run 23's with the install_stop run's new
trials: ``install_restart_inside`` 24, ``install_write_held`` 12,
``install_restart_answer_max_cycles`` 55 and
``restart_latency_owed_at_install_cycles`` 30.

``make signoff`` (releases 1.4, 1.5 and 1.6) was then started on the same
build, with every layout up to date, at most three sign-off runs at once.
Releases 1.4 and 1.5 gave SIGNOFF PASS again (32 checks each). Release
1.6's sign-off and the own checks of all three had not ended when this
record was written, so their results are not part of it.

Release 1.4 against release 1.6
-------------------------------

Release 1.4's figures are its sign-off rows of ``runs/signoff.csv`` (run
18, the same layout in this run) and its own checks in the README; release
1.6's are this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.6
   * - stream table entries, ``dsc_handle`` bits
     - 256, 8
     - 512, 9
   * - die
     - 1,479.84 x 1,920.24 um, 2.8417 mm2
     - 1,655.04 x 2,147.04 um, 3.5534 mm2
   * - synthesized cells without memories, placed standard cells
     - 21,750; 29,682
     - 25,536; 35,247
   * - standard cell area
     - 633,019 um2
     - 701,293 um2
   * - setup, func, slow
     - +0.291 ns
     - +0.128 ns (a 512x64 read with its clock 0.438 ns early)
   * - hold, func, fast
     - +0.086 ns
     - +0.099 ns
   * - core skew, slow
     - 0.508 ns
     - 0.563 ns, the early memories among the sinks
   * - insertion, slow: core, ports
     - 2.019 ns, 1.125 to 1.375 ns
     - 2.356 ns, 1.326 to 1.622 ns
   * - power, workload at typical
     - 20.8 mW
     - 23.1 mW
   * - static IR drop
     - 0.05%
     - 0.13%
   * - timed endpoints, excepted endpoints
     - 31,686, 5,606
     - 34,889, 6,628
   * - decision interval, throughput, latency without contention
     - 8 cycles, 17.5 Mframes/s, 38 cycles
     - 8 cycles, 17.5 Mframes/s, 38 cycles
   * - first frame after a restart, workload at seed 1
     - 35 cycles
     - 45 cycles (open)
   * - the same over seeds 1 to 40
     - 30 to 39 cycles
     - 30 to 45 cycles
   * - collision run: worst, three or four, alone, old key, reset again,
       own run
     - 38, 51, 30, 30, 37 and 30, 67
     - the same
   * - streams hit, overlap checks, INSTALL stop trials
     - not run
     - 512, 169, 56 and 24 with the restart key inside the INSTALL
   * - coverage, mutants
     - 99.8%, 99.8%; 29 of 30, 19 of 20
     - 99.79%, 99.78%; 29 of 30, 19 of 20
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (the restart latency goal)

Worst paths of release 1.6
--------------------------

Sign-off's worst path of each group (``build/signoff/path_excerpt_s512.txt``
of this run)::

    func setup at slow
      asynchronous   1.692 ns  u_core_rst.u_sync.q$_DFF_PN0_ -> u_kbuf_reader0.g_wr_sync[5].u_sync.stage1_q$_DFF_PP0_
      path delay     5.462 ns  rx_rst_n0 -> u_rx_front0.u_frame_rst.u_sync.stage1_q$_DFF_PN0_
                     0.676 ns  rebuffer1451/X (sg13g2_buf_2)
      core_clk       0.128 ns  g_state.u_count.u_mem -> u_rmw.captured_count[39]$_DFF_P_
                     6.770 ns  g_state.u_count.u_mem/A_DOUT[39] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      rx_clk0        2.753 ns  rx0_data[0] -> u_rx_front0.in1_data[0]$_DFF_P_
      rx_clk1        2.969 ns  rx1_data[2] -> u_rx_front1.in1_data[2]$_DFF_P_
    func hold at fast
      asynchronous   0.243 ns  u_rx_front0.u_core_rst.u_sync.q$_DFF_PN0_ -> u_rx_front0.g_rd_sync[4].u_sync.stage1_q$_DFF_PP0_
      core_clk       0.111 ns  spare_c1r09_sdfrbpq_0 -> u_ident.valid[450]$_DFFE_PP0P_
      rx_clk1        0.099 ns  rx1_eof -> u_rx_front1.in1_eof$_DFF_P_
    shift setup at slow
      path delay     1.933 ns  core_rst_n -> u_kbuf_reader0.g_wr_sync[5].u_sync.stage1_q$_DFF_PP0_
      core_clk      21.328 ns  scan_in[2] -> u_kbuf_reader2.kbuf_addr[0]$_DFFE_PP_
    shift hold at fast
      core_clk       0.111 ns  spare_c1r09_sdfrbpq_0 -> u_ident.valid[450]$_DFFE_PP0P_
      rx_clk2        0.103 ns  u_rx_front2.kbuf_din[18]$_DFF_P_ -> u_kbuf2.u_mem

The excerpt equals run 23's. The setup path is the read of the counter
memory into its capture register at the slow corner. The recovery bound of
``rx_rst_n0`` keeps 5.46 ns after its 892 um run to the first buffer
(RV-6). Hold is set by scan data at a spare flop and by ``rx1_eof`` at the
fast corner.

Restart attempts
----------------

Run 22 records the three attempts at the restart key's own path F, none
taken:

.. list-table::
   :header-rows: 1

   * - attempt
     - F (cycles)
     - seed 1
     - seeds 1 to 40
     - placed setup, slow
     - reason not taken
   * - release 1.4 (reference)
     - 29 to 30
     - 35
     - 30 to 39
     - 
     - 
   * - derivative at freeze
     - 29 to 30
     - 45
     - 30 to 45
     - +0.226 ns
     - (the release)
   * - 1, fetch path
     - 27
     - 33
     - 30 to 43
     - -0.848 ns
     - placed setup; 43 for a burst in one cycle
   * - 2, decision path
     - 27 to 28
     - 33
     - 30 to 43
     - +0.162 ns
     - 43 at seed 34; full layout fails the clock check (0.673 ns)
   * - 3, fetch while the port writes
     - 21 to 22
     - 37
     - 29 to 37
     - -0.003 ns
     - placed setup; an abandoned early fetch holds a running key to
       about 44 cycles (RV-4)
