Run 15: recovery trials for release 1.3
=======================================

Run 15 is the series of trial layouts of release 1.2's RTL on which each
recovery measure of release 1.3 was judged, from commit 7077207 to commit
5f4d8ea, with the layout's own report (slow-corner setup, fast-corner hold,
worst over both modes) and sign-off's power check (``signoff run
signoff/frer_r13.toml --only power``) on the final layout. Each trial
changed one thing against the one before unless the row says otherwise.

The first trial took release 1.0's settings as they were: 36,013 standard
cells and 45.9 mW, setup +0.594 ns and hold +0.100 ns. It is the baseline
of the table.

.. list-table::
   :header-rows: 1

   * - trial
     - standard cells
     - hold cells (into SRAMs)
     - setup, hold (ns)
     - power (mW)
     - outcome
   * - release 1.0's settings
     - 36,013
     - 1,297 (1,132)
     - +0.594, +0.100
     - 45.9
     - baseline
   * - tied SRAM pins share ties, 8 within 40 um
     - 34,003
     - 1,350 (1,190)
     - +0.623, +0.108
     - not run
     - taken, then widened
   * - all buffers taken out after placement and rebuilt by the repair
     - 4,155 buffers out, 4,004 back
     - not reached
     - not reached
     - not run
     - dropped: the routed repair then failed on an overlap (DPL-0033)
   * - SRAM clock pins one stage up their tree (14 moved)
     - 33,673
     - 1,018 (880)
     - +0.563, +0.103
     - not run
     - core skew 0.488 ns at the slow corner
   * - every tie shared, in squares of 40 um
     - 34,242
     - 1,420 (967)
     - +0.470, +0.100
     - not run
     - 1,315 ties, groups not full
   * - every tie shared, 8 pins in bands of 60 um
     - 33,191
     - 793 (486)
     - +0.623, +0.100
     - 45.3
     - taken (878 ties for 2,254 ties and 873 buffers)
   * - leaf buffers on buf_2 under 0.2 ns of slew at the slow corner
     - 33,708
     - 1,304 (1,003)
     - +0.606, +0.100
     - 42.7
     - taken; leaves 9.1 to 7.1 mW
   * - SRAM clock pins up the tree within 500 um, against 150 um
     - 33,576
     - 1,107 (830)
     - +0.306, +0.104
     - not run
     - core skew 0.529 ns; kept at 150 um, later dropped
   * - clock gate patch and spare cells
     - 30,845 (992 spares)
     - 1,817 (1,027)
     - +0.342, +0.079
     - 20.7
     - taken
   * - hold repaired to 0.07 ns (before the clock gates, with spares)
     - 35,066 (1,109 spares)
     - 1,350 (1,140), from 1,536
     - +0.440, +0.093
     - not run
     - taken
   * - power recovery by cell sizes after the tree repair
     - 30,856 (992 spares)
     - not counted
     - +0.276, +0.091
     - not run
     - dropped: area 0.24% less, shift setup 1.50 to 0.86 ns

Cause and fix
-------------

- Power is clocking. Without the clock gates the layout measures could
  take back the leaf buffers' internal power (2 mW) and no more; the gates
  take the registers' clock-pin power where their loads are rare.
- The constant trees were the largest case of buffering beyond the limits:
  the reset pins of the flops without a reset hung on one tie through 873
  buffers. Shared ties replace them. Rebuilding every buffer showed that
  the rest is what the fanout limit and the slews need.
- The first early-SRAM rule moved pins past inverting leaves onto the
  other clock edge (insertion 4.5 ns at ``u_kbuf0`` and ``u_kbuf3``),
  which the own clock check caught; the rule was then held to the same
  edge in the pin's own tree. With the clock gates it broke the skew
  limit (design review SR-1) and was taken out.
- Hold cells move by a few hundred between trials that change placement
  only (793 to 1,420), so a measure's effect on them was judged against
  the trial before it.

Not run: the power check on every trial (the column says where), and a
sign-off beyond power on any trial but the last two layouts, which
sign-off's slack, clocks, electrical and power checks passed.
