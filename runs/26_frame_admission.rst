Run 26: frame admission and matching, releases 1.7, 1.8 and 1.9
================================================================

The frame number of every part was a 6-bit count of start bytes, refused
frames included, and a port reset cleared it. A stall of ``dsc_ready`` long
enough for 64 or more start bytes to pass without a decision made one
number stand for two frames that the forwarding engine still held: in a
110 frame-time stall of one port at line rate, release 1.4 decided start
bytes 0 to 39 and then start byte 111 as frame 47, and an engine that
counted start bytes gave 60 of the run's 99 descriptors to a frame 64
start bytes early. A port reset with refused frames on both sides did the
same. No bound on the number's width mends this, since the stall has no
bound, so we changed what the engine can know instead.

Cause and fix
-------------

A port refused a frame when its key buffer had no free slot by the
synchronised release pointer. Which frames were refused depended on keys
in ``ident`` and the descriptor queue that the engine cannot see.

- A port now counts a slot free once the descriptor of its key is first
  offered on ``dsc_valid`` (the free pointer ``rd_ptr_gray_free``, one per
  reader, moved from ``dsc_shown_q`` at the east edge). A frame is refused
  when 32 of the port's frames wait for their descriptors. The engine sees
  every offer and every start byte, so it can follow each admission, with
  doubt only for a start byte within 40 ns after an offer.
- A frame that takes the number of the port's latest refused frame is
  refused too, until an admitted frame of the port commits
  (``refused_num_q``, ``refused_hold_q``, kept through a port reset). A
  refused frame in doubt is then settled by a descriptor before any frame
  with its number can be decided.

The interface document gives the engine's procedure (Frame matching). The
bench decides every descriptor of releases 1.7 to 1.9 through a model of
it, and release 1.4's RTL fails both new runs (``make r18_frame_before``).
With the queue full each port now holds 32 waiting frames instead of 32 to
40.

Release 1.7 takes two more mends. An early fetch that had seen its commit
gave up when its port was reset, because the reader took the count seen
during the reset as the key's start while the fetch still read: in 56
cases of a late early fetch reset after its commit, the key took up to 34
cycles against the interface's 30. The reader now keeps the start while
such a fetch runs and takes the count seen during the reset when it ends
(worst 30 cycles; ``s512_eco_fault_start_reload`` restores the fault and
``early_restart`` fails on it). The word count crossing took its bound from
the mode's core clock, 40 ns in shift; it now takes the functional period
in both modes, as the pointers do.

Layouts
-------

Releases 1.8 (140 MHz) and 1.9 (160 MHz) are fresh layouts of release
1.4's RTL with ``r18/rtl.patch`` by release 1.5's flow and settings inside
release 1.5's boundary. Release 1.7 is the functional ECO on release 1.6's
routed database, as before, now with the mends.

.. list-table:: sign-off of each layout (recorded in ``runs/signoff.csv``)
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
     - release 1.7
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup, func, slow / typ / fast (ns)
     - +0.519 / +1.183 / +1.545
     - +0.137 / +0.867 / +1.248
     - +0.121 / +0.970 / +1.420
   * - setup, shift, slow (ns)
     - +2.267
     - +0.836
     - +1.518
   * - hold, func, slow / typ / fast (ns)
     - +0.230 / +0.131 / +0.068
     - +0.274 / +0.166 / +0.093
     - +0.245 / +0.184 / +0.104
   * - power, workload at typical (mW)
     - 20.79
     - 22.31
     - 24.94
   * - static IR drop
     - 0.146%
     - 0.078%
     - 0.134%
   * - synthesized cells, placed cells
     - 22,010, 31,181
     - 22,021, 31,850
     - 27,513, 39,277
   * - restart latency, workload seed 1 (goal 40)
     - 38
     - 36
     - 31
   * - frames in doubt in ``frame_stall``, ambiguous descriptors
     - 691, 0
     - 650, 0
     - not in sign-off's twelve runs

Release 1.4 gave +0.291 ns of setup and 20.8 mW, and release 1.5 +0.153
ns and 21.9 mW, on the same bench's earlier version.

Release 1.7's ECO
-----------------

A fresh layout of the derivative's new RTL by release 1.6's flow and
settings was tried first: its routing stage stopped with setup missed by
0.571 ns on global routes, as fresh placements of the derivative had missed
before, so release 1.7 stays an ECO on release 1.6's routed database (which
rebuilt to its final DEF, 57a29eac). The first ECO stage on the new RTL
stopped: the eight refused number flops of each port took the leaves near
the front end, and rx_clk1 had no leaf left for its word count. With twins
for the new flops (flow/s512_eco_config.tcl) it went through, but
sign-off's equivalence found 32 registers of the port fronts whose next
state differed from synthesis, and the project's own equivalence check was
inconclusive after 3,600 s. Their cones read the number rule, a 6-bit
compare of two new registers, which the netlist edits' random values almost
never tell apart, so routed logic was kept or matched by value.
``flow/eco_netlist.py --rebuild-new-state`` now builds every net that a new
register reaches from gates and rewires every register pin on one; the
equivalence then proved the ECO netlist equal to the RTL in minutes. The
readers' early fetch registers, on new leaves of their own, came up to
2.402 ns at the slow corner (core skew 0.604 ns); beside the reader's own
registers of release 1.6 they come at 2.393 ns.

.. list-table:: the final ECO stage (flow figures, slow corner unless named)
   :header-rows: 1

   * - figure
     - run 25 (early fetch alone)
     - run 26
   * - setup, func
     - +0.133 ns
     - +0.132 ns
   * - hold, func, slow / fast
     - +0.255 / +0.108 ns
     - +0.246 / +0.111 ns
   * - core insertion and skew
     - 2.368 ns, 0.570 ns
     - 2.393 ns, 0.597 ns
   * - early SRAM advances, window
     - 0.440 to 0.494, 0.419 to 0.524 ns
     - 0.445 to 0.499, 0.421 to 0.503 ns
   * - cells added / removed / moved (bounds)
     - 4,759 / 1,779 / 47
     - 6,235 / 2,205 / 89 (10,656 / 2,445 / 4,267)
   * - equivalence of the ECO netlist with the RTL
     - EQUIVALENT
     - EQUIVALENT
   * - new flop arrivals outside release 1.6's register range
     - 6, by at most 0.026 ns
     - 123, by at most 0.040 ns

Sign-off of the first recorded run failed one goal, 2,205 cells removed
against the 1,954 that the stage had stated for the early fetch alone; the
goals now take the bounds that the stage states before the run for this
netlist (10,656 added, 2,445 removed, 4,267 moved), and the second run
gave SIGNOFF PASS with 31 checks. Own checks: 22 of 23, the key buffer
separation at 21.10 ns against 8.0 ns (slow corner, port 2) among them.

The stage's own rule that every new flop's clock arrival lies inside
release 1.6's register range of its clock stays open: the ports' refused
number flops and word counts and some reader flops come up to 0.040 ns
after their clock's latest register. The clock check's skew bound holds.

What was not run
----------------

Releases 1.0 to 1.6 were not rebuilt or signed off again in this run;
their layouts and records stand as runs 19, 21 and 24 left them. The frame
runs of release 1.7 run in the project's own bench targets only, since
sign-off takes at most twelve runs.
