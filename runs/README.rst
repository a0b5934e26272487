Layout runs
===========

Each row is one run of the layout flow that decided something. The record
of each run is in this folder under the run's number. Slacks are the flow's
own figures on extracted parasitics of the final layout, worst over both
modes: setup at the slow corner and hold at the fast corner. Congestion is
counted at the first global route, as gcell edges over the adjusted
capacity and the tracks by which they are over. No run had an edge over
its real capacity. DRC counts the router's own check of the final layout.
Area is the standard cells without fill and decap. Runs 08 to 10 give
sign-off's own slacks. Run 00 records the cell count that set the profile count.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - congestion (edges, tracks)
     - DRC
     - area (um2)
   * - 01 stand-in
     - stand-in for the engine
     - GDS
     - 0.100
     - 0
     - 0.114
     - 75, 86
     - 0
     - 841,043
   * - 02 full RTL
     - complete RTL
     - GDS
     - 0.572
     - 0
     - 0.116
     - 512, 716
     - 0
     - 657,181
   * - 03 port buffers
     - complete RTL
     - GDS
     - 0.041
     - 0
     - 0.121
     - 1,284, 1,890
     - 0
     - 657,379
   * - 04 slow global route
     - complete RTL
     - GDS
     - 0.268
     - 0
     - 0.117
     - 455, 617
     - 0
     - 656,791
   * - 05 macro leaves
     - complete RTL
     - GDS
     - 0.403
     - 0
     - 0.117
     - 436, 593
     - 0
     - 660,048
   * - 06 current RTL
     - RTL of commit 8e355fe
     - GDS, views
     - 0.574
     - 0
     - 0.122
     - 78, 93
     - 0
     - 660,681
   * - 07 pin halo
     - RTL of commit 8e355fe
     - GDS
     - 0.325
     - 0
     - 0.125
     - 48, 51
     - 0
     - 661,697
   * - 08 sign-off
     - RTL of commit b655442
     - GDS, views, full sign-off
     - 0.291
     - 0
     - 0.120
     - 48, 51
     - 0
     - 661,697
   * - 09 sign-off pass
     - RTL of commit 9d1a4ea, bench of e356f7e
     - GDS, views, full sign-off
     - 0.291
     - 0
     - 0.120
     - 48, 51
     - 0
     - 661,697
   * - 10 closure
     - RTL of commit 9d1a4ea, flow of 2e09fe7
     - fresh build, GDS, views, full sign-off, own checks
     - 0.293
     - 0
     - 0.088
     - 40, 51
     - 0
     - 660,658
   * - 11 release 1.0
     - RTL of commit 9d1a4ea, release commit 933a400
     - fresh build, GDS, views, full sign-off, own checks
     - 0.293
     - 0
     - 0.088
     - 40, 51
     - 0
     - 660,658
   * - 12 restart ECO
     - release 1.0 and the ECO of commit 5f47101
     - fresh build, release sign-off; the ECO's sign-off failed rebuilt, parasitics and power
     - +0.094
     - 0
     - +0.088
     - ECO's incremental route
     - 0
     - 678,168
   * - 13 release 1.1
     - release 1.0 and the ECO of commit 2c97b70
     - fresh build, GDS, views, both sign-offs, own checks
     - +0.089
     - 0
     - +0.088
     - ECO's incremental route
     - 0
     - 678,168
   * - 14 release 1.2
     - releases 1.0, 1.1 and the restart mark ECO of commit 2214822
     - fresh build, GDS, views, three sign-offs, own checks
     - +0.297
     - 0
     - +0.088
     - ECO's incremental route
     - 0
     - 690,497
   * - 15 recovery trials
     - release 1.2's RTL, fresh layouts, commits 7077207 to 5f4d8ea
     - GDS; sign-off's power, slack, clocks and electrical checks
     - +0.306 to +0.623
     - 0
     - +0.079 to +0.108
     - not counted
     - 0
     - 626,708 to 674,926
   * - 16 release 1.3
     - releases 1.0 to 1.2 and release 1.3 of commit 5f4d8ea
     - fresh build, GDS, views, four sign-offs, own checks
     - +0.295
     - 0
     - +0.086
     - 186, 224
     - 0
     - 633,019
   * - 17 release 1.4, first run
     - releases 1.0 to 1.4 of commit 305e515
     - fresh build, GDS and views of all five; sign-offs stopped, out of
       memory with five side by side
     - +0.181 (flow)
     - 0
     - +0.094 (flow)
     - not counted
     - 0
     - 633,019
   * - 18 release 1.4
     - releases 1.0 to 1.4 of commit a98c950
     - fresh build, GDS, views, five sign-offs, own checks
     - +0.291
     - 0
     - +0.086
     - not counted
     - 0
     - 633,019
   * - 19 release 1.5
     - releases 1.0 to 1.5 of commit bb60479
     - fresh build, GDS, views, six sign-offs, own checks
     - +0.153
     - 0
     - +0.089
     - not counted
     - 0
     - 632,416
   * - 20 512-stream trial
     - the 512-stream derivative
     - final layout, no GDS or sign-off
     - +0.124 (flow)
     - 0
     - +0.082 (flow)
     - 158, 217
     - 0
     - 680,946
   * - 21 512-stream first pass
     - the 512-stream derivative, commit 7740c0c
     - final layout, GDS, views, sign-off in both modes, own checks
     - +0.128
     - 0
     - +0.099
     - 158, 375
     - 0
     - 701,293
   * - 22 restart attempts
     - the derivative with the decision path attempt, commit 1c4d0da
       (``S512_RESTART=r2_decide``)
     - final layout, GDS, views; clock check fails (core skew 0.673 ns)
     - +0.157 (flow)
     - 0
     - +0.097 (flow)
     - not counted
     - 0
     - 698,361
   * - 23 512-stream final
     - the derivative at its freeze, run 21's layout, commit 9137d47
     - sign-off in both modes with the overlap and install_stop runs,
       own checks
     - +0.128
     - 0
     - +0.099
     - 158, 375
     - 0
     - 701,293
   * - 24 release 1.6
     - releases 1.0 to 1.6 of commit 3191b54
     - fresh build, GDS, views, seven sign-offs, own checks
     - +0.128 (1.6)
     - 0
     - +0.099 (1.6)
     - not counted
     - 0
     - 701,293 (1.6)
   * - 25 release 1.7 ECO
     - the derivative's early fetch, commit 722e96b's RTL, on run 24's layout of release 1.6
     - ECO stage, final, GDS, views; new flops' arrivals outside release 1.6's range
     - +0.133
     - 0
     - +0.108
     - not counted
     - 0
     - 750,325
   * - 26 release 1.8
     - release 1.4's RTL with the frame admission patch, 140 MHz
     - fresh layout, GDS, views, sign-off (SIGNOFF PASS), own checks
     - +0.497
     - 0
     - +0.074
     - not counted
     - 0
     - 640,661
   * - 26 release 1.9
     - the same RTL at 160 MHz
     - fresh layout, GDS, views, sign-off (SIGNOFF PASS), own checks
     - +0.155
     - 0
     - +0.080
     - not counted
     - 0
     - 646,518
   * - 26 release 1.7 ECO
     - the derivative's early fetch with the frame admission and the kept start, on release 1.6's layout
     - ECO stage, final, GDS, views, sign-off, own checks; new flops' arrivals outside release 1.6's range
     - +0.132
     - 0
     - +0.111
     - not counted
     - 0
     - 764,000

Release 1.0 is commit 933a400, built and signed off in run 11 (SIGNOFF
PASS, all twelve own checks passed). The RTL is frozen at commit 9d1a4ea.
After it, an RTL change needs a reason from a report, a review or a failing
test.

Release 1.1 is commit 1affd0e: the restart ECO on release 1.0's routed
layout, built and signed off in run 13 (SIGNOFF PASS for both
configurations) with its own checks passed after the chain trace's
spread (Runs 12 and 13: release 1.1, the restart ECO).

Release 1.2 is commit d0f3ebd: the restart mark ECO on release 1.1's
routed layout, built in run 14 from commit 2214822 with releases 1.0 and
1.1 (same final DEFs as run 13), and signed off once the ECO's own size
goals took release 1.1's bounds (Run 14: release 1.2, the restart mark
ECO).

Release 1.3 is commit 5f4d8ea: release 1.2's RTL with a clock gate patch,
laid out afresh with the recovery measures and spare cells, built with the
three earlier releases (same final DEFs as run 14) and signed off in run
16, all four side by side (Run 16: release 1.3). Its area includes the
1,068 spare cells (14,072 um2).

Release 1.4 is commit a98c950: design review RM-4, with ME-1 beside it,
made in metal alone on release 1.3's layout with 16 of its spare cells,
built with the four earlier releases (same final DEFs as run 16) and
signed off in run 18, at most four sign-offs at once (Runs 17 and 18:
release 1.4, the RM-4 metal ECO). Its area is release 1.3's.

Release 1.5 is commit bb60479: release 1.4's RTL laid out afresh at
160 MHz on the same outline and pins, built with the five earlier releases
(same final DEFs as run 18) and signed off in run 19, six sign-offs with
at most four at once (Run 19: release 1.5, the 160 MHz grade). Its
figures are sign-off's (setup at the slow corner, hold at the fast one).

Release 1.6 is commit b88ef3a: the 512-stream derivative at its RTL freeze
on run 21's layout, built with the six earlier releases from a clean clone
of commit 3191b54 (same final DEFs as runs 19 and 21) and signed off in run
24, seven sign-offs with at most four at once (Run 24: release 1.6). Its
verdict is SIGNOFF OPEN on the restart latency goal, so it is not signed
off.

Releases 1.7, 1.8 and 1.9 are built from the code of commit 5cb8005 and
signed off in run 26 (Run 26: frame admission and matching). Releases 1.8 and 1.9,
release 1.4's RTL with the frame admission patch laid out afresh at 140
and 160 MHz inside release 1.5's boundary, gave SIGNOFF PASS with all
their own checks. Release 1.7 of the derivative, the early fetch with the
same patch as an ECO on release 1.6's layout, gave SIGNOFF PASS; its ECO
stage's rule on new flops' clock arrivals stays open (123 arrivals outside
release 1.6's register range, by at most 0.040 ns), so it is not signed
off. Releases 1.0 to 1.6 were not rebuilt in run 26.
