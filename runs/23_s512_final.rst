Run 23: the 512-stream derivative's final layout and sign-off
=============================================================

No restart attempt was taken (run 22), so the derivative's final RTL is its
freeze and its final layout is run 21's, built from the freeze's floorplan
with the early SRAM clocks and their trim. The layout files have not
changed since, and the final DEF is run 21's (MD5 57a29eac). The sign-off
command ran on it in both modes with the bench's two new runs (``overlap``
and ``install_stop``) on commit 9137d47 (``make s512_signoff_run NPROC=8
SIGNOFF_FLAGS=--record``, 33 minutes for the command, 45 with the own
checks). Its figures are the derivative's rows of ``runs/signoff.csv``.

Sign-off
--------

The verdict is SIGNOFF OPEN: 28 checks passed, and the goals failed only
on the row in ``signoff/pending``.

::

    PASS  bench        16 of 16 items passed, 538 s
    PASS  slack        39 of 39 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 695 s
    PASS  clocks       34 of 34 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1962 s
    OPEN  goals        19 of 21 items passed, 0 s
            fail bench_restart_latency_max_cycles: 45 (at most 40) [open: ...]
    SIGNOFF OPEN frer_s512 (not signed off): 28 passed; open: goals;
      not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: slack by corner and mode (ns)
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.128
     - +0.970
     - +1.416
   * - setup, shift
     - +1.933
     - +3.913
     - +5.082
   * - hold, func
     - +0.248
     - +0.180
     - +0.099
   * - hold, shift
     - +0.248
     - +0.200
     - +0.103

Power is 23.1 mW on the workload at the typical corner, static IR drop
0.134% (1.6 mV), 35,247 placed standard cells (25,536 synthesized, without
the ten memories), die 1,655.04 x 2,147.04 um (3,553,437 um2, inside the
locked goal of 3.48e6 to 3.62e6), coverage 99.79% of lines and 99.78% of
branches, mutants 29 of 30 and 19 of 20. The bench's figures are those of
run 21 with the new runs' added: ``overlap_checks`` 169,
``install_stop_trials`` 56, ``install_answer_max_cycles`` 46 and
``restart_latency_at_install_stop_cycles`` 30.

Worst paths, an excerpt of the worst path of each group that
``make s512_signoff_run`` takes from sign-off's timing reports::

    func setup at slow
      core_clk       0.128 ns  g_state.u_count.u_mem -> u_rmw.captured_count[39]$_DFF_P_
                     6.770 ns  g_state.u_count.u_mem/A_DOUT[39] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      rx_clk0        2.753 ns  rx0_data[0] -> u_rx_front0.in1_data[0]$_DFF_P_
      path delay     5.462 ns  rx_rst_n0 -> u_rx_front0.u_frame_rst.u_sync.stage1_q$_DFF_PN0_
                     0.676 ns  rebuffer1451/X (sg13g2_buf_2)
    func hold at fast
      core_clk       0.111 ns  spare_c1r09_sdfrbpq_0 -> u_ident.valid[450]$_DFFE_PP0P_
      rx_clk1        0.099 ns  rx1_eof -> u_rx_front1.in1_eof$_DFF_P_
    shift hold at fast
      rx_clk2        0.103 ns  u_rx_front2.kbuf_din[18]$_DFF_P_ -> u_kbuf2.u_mem

The worst setup path is the state counter memory's read into its capture
register, with the memory's clock 0.438 ns early. The ``rx_rst_n0`` path
runs 892 um to its first buffer (design review RV-6).

Clocks
------

Release 1.5's clock check (``make s512_check_clocks``) on the final
layout, every register and SRAM clock pin::

    corner clock      sinks  insertion   earliest     skew     slew  verdict
    slow  core_clk    5565      2.356      1.793    0.563    0.162  PASS
    slow  rx_clk0      390      1.622      1.424    0.198    0.178  PASS
    slow  rx_clk1      390      1.379      1.193    0.186    0.171  PASS
    slow  rx_clk2      390      1.326      1.263    0.064    0.144  PASS
    slow  rx_clk3      390      1.364      1.248    0.116    0.144  PASS
    typ   core_clk    5565      1.444      1.120    0.324    0.102  PASS
    fast  core_clk    5565      0.942      0.719    0.223    0.067  PASS
    check_clocks: 15 passed, 0 failed

The port clocks' skew is 0.054 to 0.132 ns at the typical corner and 0.035
to 0.092 ns at the fast one, and their insertion at most 1.004 and
0.655 ns. The early SRAM clocks per memory (``make s512_macro_clocks
S512_CLOCK_STAGE=8_final``), advance against the register mean:

.. list-table:: advance (ns)
   :header-rows: 1

   * - memory
     - slow
     - typical
     - fast
     - read setup, slow
   * - ``g_stab.u_stab0``
     - 0.433
     - 0.283
     - 0.191
     - +0.193
   * - ``g_stab.u_stab1``
     - 0.429
     - 0.281
     - 0.190
     - +0.184
   * - ``g_stab.u_stab2``
     - 0.449
     - 0.289
     - 0.196
     - +0.167
   * - ``g_stab.u_stab3``
     - 0.444
     - 0.287
     - 0.194
     - +0.136
   * - ``g_state.u_count``
     - 0.438
     - 0.281
     - 0.186
     - +0.134
   * - ``g_state.u_state``
     - 0.484
     - 0.289
     - 0.187
     - +0.209

The window at the slow corner is 0.409 to 0.521 ns (the report now takes
the largest advance that one memory's read needs, design review RV-3).

View check
----------

The first pass's view check failed on two reset inputs: read through the
Liberty model, the recovery slack of ``core_rst_n`` into ``rx_clk0`` and of
``rx_rst_n1`` into ``rx_clk1`` came out 0.189 and 0.172 ns lower than on
the routed netlist after the check's shift by the reference register's
arrival, against the 2% tolerance of 0.160 ns (release 1.0: 0.145 ns on
``core_rst_n``). The model is right. The reset pins are bounded by one core
period with clock latency ignored, and a Liberty arc can't leave out the
block's own clock latency: each recovery arc holds the early arrival at
its synchroniser, counted from the clock pin (``core_rst_n`` into
``u_rx_front0.u_frame_rst.u_sync.stage1_q``: data 1.346 + recovery 0.232 -
clock 1.341 = 0.237 ns, the model's table entry). The old check subtracted
the reference register's mean arrival instead, which is right only for
ports with a budget. The gap broke down as follows (ns, slow corner):

.. list-table::
   :header-rows: 1

   * - term
     - release 1.0, ``core_rst_n``
     - derivative, ``core_rst_n``
     - derivative, ``rx_rst_n1``
   * - gap (model - flat - reference arrival)
     - -0.145
     - -0.189
     - -0.172
   * - the model's worst clock (``rx_clk1``) against the flat side's
       (``rx_clk0``)
     - 0
     - -0.054
     - 0
   * - synchroniser against reference register, mean arrival
     - -0.047
     - -0.027
     - -0.043
   * - early against mean arrival (0.95 and 1.05 derates)
     - -0.044
     - -0.074
     - -0.063
   * - the clock pin's driver and its slew, in the flat session only
     - -0.107
     - -0.067
     - -0.120
   * - remainder, the input slews at the pins
     - +0.052
     - +0.033
     - +0.054

The derivative crossed the tolerance because its ``core_rst_n`` reaches
its worst recovery at a different port clock on each side, and because
``rx_clk1`` drives a heavier root net. Each corner's view now lists the
arrival at every reset pin's synchroniser (``frer_<corner>_resets.txt``),
which a parent adds under the reset bound, and the check compares each
reset pin per clock after that arrival: 0.021 to 0.054 ns on the
derivative and at most 0.065 ns on any release, with the tolerance
unchanged. The release review then found the same kind of term on the
budgeted ports (RV-5), and the views list the reference registers' derated
arrivals as well (integration notes).

Own checks
----------

Release 1.5's own checks on the derivative passed 14 of 16 in this run.
The view check and its faults failed because the check's files changed
while the run was under way (design review RV-5): the check's own step
read the new read-back script against views written before it. On commit
c873f3c, with the views written again, ``make s512_check_views`` passed
(181 ports and 13 reset pairs, none outside 2%) and ``make
s512_test_check_views`` caught its three planted faults. The other
fourteen (floorplan, clocks, top metal, scan shift on 12 chains,
four-state, decap and cells, each with its fault) passed. The release run
runs all sixteen again.

The routed layout is ``doc/images/s512_route.png`` and its clock tree
``doc/images/s512_clock.png``.
