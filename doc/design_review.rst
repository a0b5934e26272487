Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below has the case that fails, its
severity, the fix that the plan or the specification now carries, and the
test or run that covers it. A second reading of the plan (DR-16 to DR-20)
followed the same rules. Test names are the testbench's runs (``+test=NAME``),
and "slot model" is the Murphi model of the read-modify-write slot (Protocol
models).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A port reset between words 3 and 4 of a key fetch cleared the core
       side of the channel, so the fetch read stale words or hung.
     - serious
     - A port reset never reaches a core register. Pointers and their
       synchronisers are reset by the core reset alone, so a committed key
       always gets its decision.
     - ``resets``: a port reset and a core reset swept over the commit and
       every cycle of the fetch
   * - DR-2
     - A frame arriving at a full buffer overwrote the oldest unfetched key.
     - serious
     - Admission at ``rxN_sof`` from the synchronised read pointer; a
       refused frame writes nothing.
     - ``full``: buffers filled with ``dsc_ready`` low
   * - DR-3
     - The listed key fields left no room for the metadata, so a tagless
       frame read as sequence 0.
     - serious
     - 233 bits of key and 23 of metadata that masks clear and the compare
       skips.
     - ``headers``: every header combination against the reference model and
       the hand-derived cases
   * - DR-4
     - A restarted port's first key waited behind three others (about 56
       cycles).
     - serious
     - The first key after a port reset gets the next fetch once.
     - ``workload`` port stops and ``resets`` restarts under line-rate
       traffic; goal ``bench_restart_latency_max_cycles``
   * - DR-5
     - A stream-table rewrite raced a frame that had already hit the old
       entry.
     - serious
     - Reinstall steps of the interface document (flags clear, drain, state
       through the slot, table write between lookups, flags set); checked in
       the slot model.
     - ``config``: reinstall under traffic; slot model
   * - DR-6
     - The key-buffer channels could not hold the front ends at the west
       edge.
     - serious
     - The macro stack moves east; front ends sit in the logic strip.
     - first placement density map
   * - DR-7
     - East outputs timed from the clock pin left no room for insertion.
     - none
     - Not adopted: port budgets count from the mean clock arrival at the
       port registers.
     - sign-off ``sdc`` and ``clocks`` checks; insertion script
   * - DR-8
     - Counter dumps could starve the timeout sweep.
     - minor
     - Configuration and the sweep alternate in slots that arrivals leave;
       one pass per tick.
     - ``recovery``: sweep and timeout under saturated traffic;
       ``workload`` counter dumps
   * - DR-9
     - Several macro figures were wrong (2P clock to DOUT, hold, MEN and WEN
       setup).
     - minor
     - Figures corrected in the plan; byte masks tied off.
     - placed and routed timing at the slow corner
   * - DR-10
     - The latency table undercounted by two cycles.
     - minor
     - Table corrected to 32 cycles.
     - goal ``bench_latency_max_cycles``
   * - DR-11
     - The cell area was underestimated.
     - minor
     - Outline recomputed from the first synthesis.
     - first synthesis and the floorplan's utilization
   * - DR-12
     - A frame starting in the first cycle after a port reset was lost.
     - minor
     - Two unreset register stages on the stream.
     - ``resets``: first cycle after release
   * - DR-13
     - A 256-cycle table clear after a core reset blocked configuration.
     - minor
     - Valid bits in registers, cleared by the reset.
     - ``resets``: first cycle after release
   * - DR-14
     - A configuration sender continuing mid-packet after a core reset.
     - minor
     - The source is reset with the core; bad requests get an error status.
     - ``config``: malformed requests, core reset in mid-packet
   * - DR-15
     - Frames held longer than the recovery timeout see recovery reset.
     - none
     - Not adopted: ageing follows real time, as the standard's timer does.
     - stated in the interface document
   * - DR-16
     - A good frame refused at a full buffer gets no decision, so an engine
       pairing decisions with frames in port order applies B's decision to
       A.
     - serious
     - Each record carries a 6-bit frame number counted at every
       ``rxN_sof``, and every descriptor shows it on ``dsc_frame``.
     - ``full``: frame numbers checked on every descriptor, gaps at refusals
   * - DR-17
     - The profile number was not compared, so a profile 0 candidate could
       hit a profile 1 entry with the same masked bits.
     - serious
     - A candidate hits only when the entry's profile equals its own.
     - ``headers``: the overlapping-mask case
   * - DR-18
     - A table write waited for an empty pipeline, which needs
       ``dsc_ready``; with in-band configuration this could deadlock.
     - serious
     - A key enters identification only with a reserved descriptor entry,
       so every lookup drains with the port stalled; configuration never
       waits for descriptors.
     - ``full``: configuration with the queue full; slot model
   * - DR-19
     - Five or six profiles push the one-key-ahead latency to 43 or 47
       cycles.
     - serious
     - P stays 4: with one key ahead the budget is 39 of 40 cycles.
     - goals on latency and profiles
   * - DR-20
     - The table barrier held fetching for about 16 cycles, pushing a
       restarted port's first frame past 40 cycles.
     - serious
     - Fetching goes on during an install. Only one table cycle is taken
       between two lookups, which delays a key by at most one cycle.
     - ``config``: reinstall under traffic, and port restarts released one
       cycle before, in and after an install's table write (worst restart
       latency 36 cycles); ``resets``: restarts under line-rate traffic

Layout review
-------------

A reading of the landed block after run 09 (constraints, floorplan, layout
pictures, run records and tests) gave the findings below. Each was fixed
at its cause or is listed as open, and the RTL was not changed. The
figures are those of run 10, a fresh build from an empty folder (Layout
runs), unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - item
     - finding
     - fix, or reason for none
     - shown by
   * - LR-1
     - The final layout carried no decoupling capacitance, because decap
       cells placed as fill broke M1.b next to routed wires.
     - Decap cells are placed before detailed routing: 1 nF where the IR
       drop is highest, then one ``sg13g2_decap_4`` beside each clock
       buffer where the row is free.
     - run 10: 30,299 decap cells, 1,013 pF, 4,556 of them within 10 um of
       a clock buffer; sign-off ``drc`` and ``lvs`` clean
   * - LR-2
     - ``func.sdc`` changed what it constrained under a layout switch.
     - ``func.sdc`` always holds the test pins; the layout stages read
       ``layout.sdc`` after it.
     - the layouts before and after the move wrote the same DEF, with
       0.141 ns of worst shift-mode hold into the core scan data pins at the
       fast corner (``make scan_hold``)
   * - LR-3
     - 25,399 synthesized cells became 35,304 placed ones.
     - Hold cells on SRAM inputs are not most of the growth, so the clock
       tree is unchanged. Most of it is buffering under the library's
       fanout limit of 8 and one tie cell for each tied SRAM pin (Layout,
       Cells by class).
     - ``make cell_classes`` in run 10
   * - LR-4
     - A ring of Metal1 on a signal net survived the route clean-up.
     - The repair stage mirrors the cell whose pin holds a ring and routes
       its nets again.
     - run 10: ring on ``net5032`` removed, 0 wiring faults, sign-off
       ``routing`` passed
   * - LR-5
     - The recovery model with reordering paths was undecided at ten
       minutes and left out of ``make model``.
     - Its passed, discarded and reset counters wrap sooner; window,
       history, sequence space and path depth are kept.
     - ``make model``: no error in 25,443,060 states (88 s), and a planted
       variant caught
   * - LR-6
     - The unit testbenches had no file lists and no target.
     - File lists, ``make unit`` and ``make unit_fault`` (one planted fault
       a unit), both in CI.
     - 8 of 8 pass, 8 of 8 faults caught
   * - LR-7
     - No directed case restarted a port in the cycle of an INSTALL's table
       write (DR-20).
     - The ``config`` run restarts ports 0 to 2 one cycle before, in and
       one cycle after the write.
     - worst restart latency 36 of 40 cycles; ``make sim_restart_fault``
   * - LR-8
     - The pending list held the locked cell figure as a miss.
     - It is the ceiling of sign-off's size check, which the netlist meets;
       the row is gone and the specification plans the measured size.
     - sign-off ``size``
   * - LR-9
     - ``design.json`` gave the port clocks 8.0 ns.
     - 7.999 ns, as in the constraints and the limits.
     - sign-off ``design``
   * - LR-10
     - Found while completing the crossing note: a port reset asserted 2.5
       to 4.9 ns before a commit edge clears the key buffer's write enable
       ahead of the pointer's increment, so a key whose last word was not
       written can be published.
     - None in the RTL. The requirements have port resets assert while
       their clocks are stopped, and the integration notes make that a
       rule for the chip.
     - slow-corner timing of port 0 on the routed netlist of run 09
   * - LR-11
     - Found by a sweep of the bench over 40 seeds: when two ports restart
       within a few cycles, one first frame can have two keys ahead and
       take 41 to 45 cycles.
     - None. With two keys ahead no fetch order meets 40 cycles at an
       8-cycle decision interval, so the miss is listed.
     - ``make sim_seeds``: 5 of 40 ``workload`` seeds; ``restart-collision``
       in the pending list

Restart ECO review
------------------

The restart change of release 1.1 (Bourree-FRER specification, section
Latency) went to a reader who had no part in it, with the requirements,
the specification and the RTL patch only. The reader worked the listed
cases through the patched RTL in a simulator of its own and reported only
what it could show. It had the patch as first written. A sweep of the
bench over 40 seeds found ER-0 in the same version.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ER-0
     - A port that became due in the cycle of a restart fetch had no age
       yet and tied with an older port, so the older one could lose the
       round robin and take 45 to 46 cycles.
     - serious
     - A port due in this cycle counts as the youngest.
     - ``collision`` at seeds 1 to 40
   * - ER-1
     - All four ports restart; port 0 stops again one port cycle after its
       first commit. Its stale age bits and port 1's made each older than
       the other, no port was oldest, and key fetch stopped for good with
       every buffer full.
     - serious
     - A port's row of age bits is cleared when it becomes due, a restart
       fetch needs an oldest port, and the assertion ``a_oldest`` holds
       that one exists whenever a port is due.
     - ``collision``: second stop before the first key is decided, with
       ``dsc_ready`` high and after a credit stall
   * - ER-2
     - A port stops right after a commit and restarts 45 ns later. The key
       from before the reset still waits and takes the restart priority;
       the first full frame after the restart is a running key and takes
       53 cycles behind three other ports' keys (50 in the collision run).
     - medium
     - None in release 1.1. The interface document gives the priority to
       the port's oldest waiting key. Marking the first slot written after
       the reset would fix it and is listed as open.
     - ``collision``: key from before the reset, figure only;
       ``restart-old-key`` in the pending list
   * - ER-3
     - A running key overtaken by one restart key took 47 cycles with one
       other key ahead, where release 1.0 allowed 40.
     - medium
     - None. Dropping the running keys for a lone restart key is what
       holds two and three restart keys to the bound, and the running
       key's decision goes 8 cycles after the restart key's. The interface
       document counts a restart key decided ahead as contention.
     - the scoreboard's overtaken-key check in every run
   * - ER-4
     - A table write due while four restart keys arrive waited 32 cycles,
       where the units note said one key.
     - low
     - Units and their interfaces gives the wait: a write now waits while a
       restart key is owed, so each restart key in a row adds its fetch and
       one key; the slot model checks a bound of 6 cycles for its two-key
       queue.
     - ``config``: restarts at an install's table write
   * - ER-5
     - Under saturation a restart fetch leaves ident idle for up to 9
       cycles, which the interface document did not say.
     - low
     - The interface document says so.
     - ``workload`` decision interval
   * - ER-6
     - The reader saw the patch without its test patch: ``collision`` did
       not exist and ``full`` expected the release's admission count.
     - low
     - The test patch in ``eco/`` holds the run and the changed checks.
     - ``make eco_sim``
   * - ER-7
     - The unit testbenches of ``key_fetch``, ``kbuf_reader`` and ``ident``
       do not cover the new ports.
     - low
     - None in release 1.1; listed in the test plan's known gaps.
     - the top-level runs only

Restart mark review
-------------------

The restart mark of release 1.2 (Bourree-FRER specification, section
Latency, and the interface document, section Restart keys) went to a reader
who had no part in it, with the requirements, the specification and the RTL
patch only. The reader worked the cases below through the patched RTL and
measured the ones that need exact cycles in a simulation of its own: a
restart with a key from before the reset waiting, a second reset before the
restart key is fetched, a reset during the write of the first key after a
reset, a reset while a key from before it is fetched, held or taken, all
four ports restarting with keys from before their resets waiting, a restart
during an INSTALL's table write, a full descriptor queue, a core reset,
pointer wrap-around, a reset in the cycle of a fetch or a take, and a drop
and a release in one cycle. It found no lost, duplicated or misordered
decision. Its four findings are below. Release 1.2 also closes ER-2 (the
mark) and ER-7 (unit testbenches of the three units, each with a planted
fault).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RM-1
     - A port is reset 1 ns after a commit. The pointer crossing may show
       the new pointer a cycle after the reset has reached the core, so the
       reader saw the key committed while armed and marked it. That key from
       before the reset took the restart priority and another port's frame,
       without contention, took 42 to 44 cycles.
     - serious
     - A pointer seen to move while the port is in reset marks a key only if
       the mark was armed before this reset (``armed_up``). A restart key
       committed just before a further reset keeps its priority.
     - ``kbuf_reader`` unit testbench: reset in the cycle of a commit, with
       the mark armed by that reset and by the one before
   * - RM-2
     - ``dsc_ready`` is low with a restart key fetched. The table write of
       an INSTALL waited while the restart key was owed, so configuration
       waited for the descriptor port, about 3,000 cycles in the reader's
       run. Release 1.1 does the same.
     - serious
     - A restart key counts as owed to the table write only while the
       descriptor queue has room to take it.
     - ``key_fetch`` unit testbench: ``restart_owed`` in every cycle against
       the credit
   * - RM-3
     - Keys from before the reset that wait when the restart key commits go
       12 cycles apart, not 8, and the contention rule did not count a
       port's own earlier keys.
     - medium
     - The interface document gives 12 cycles and 34 + 12n for the restart
       key, and the contention rule counts the port's own waiting keys.
     - ``key_fetch`` unit testbench: one to three older keys, with and
       without other ports' keys waiting
   * - RM-4
     - A restart key behind keys of its own port that are fetched back to
       back as running keys goes in their stream as a running key (45 cycles
       after a ``dsc_ready`` stall in the reader's run).
     - medium
     - Release 1.2 stated it in the interface document: the ECO's netlist
       edits for blocking a marked port's running fetches were not proven
       equal to the RTL (the equivalence check found ``u_kbuf2``'s read
       address different). Release 1.4 makes the change, ``request =
       key_avail & ~restart_key & ~marked``, in metal on release 1.3's
       spare cells (metal ECO review, ME-1 to ME-6).
     - release 1.4: the ``collision`` run's RM-4 case and the
       ``key_fetch`` unit testbench of release 1.4 (no running fetch of a
       marked port)

Recovery and spare cell review
------------------------------

Release 1.3's recovery measures and spare cells (layout note, sections
Where area and power go in release 1.2, Recovery measures and Spare cells)
went to a reader who had no part in them, with the requirements, the
release's settings and the scripts that they switch on, the clock gate
patch and the release's sign-off configuration. The reader built the
layout and measured it in both modes at the slow, typical and fast
corners, on the extracted parasitics of the final layout, with the
layout's own clock check and sign-off's slack, clocks, electrical and
power checks. The cases worked were a measure that moves a path into
violation at another corner or mode than the one it was tried at, a
shared tie that a metal ECO has to cut, a spare flop on a clock tree and
an ECO that uses it, and spare clusters in busy routing regions. The
clock gates' enable paths were timed in shift mode (setup at least
2.24 ns, hold at least 0.37 ns) and raise no finding. The scan path
through a spare flop holds 0.12 ns at the fast corner. Hold repaired to
0.07 ns read 0.098 ns in the flow and 0.095 ns at sign-off, so the margin
holds, though the routed repair's two rounds raised the hold cells from
695 to 1,562 against the 1,350 of the note. The traps of SR-3
and SR-4 were reasoned from the layout's nets and not tried as an ECO.
The reader fixed SR-1 and laid the release out again, with sign-off's
slack, clocks, electrical and power checks on both layouts. The fixes of
SR-2, SR-4 and SR-5 followed in the flow, and release 1.3's layout (Layout
runs, run 15) carries all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SR-1
     - The early SRAM clocks moved 9 clock pins one level up. At the slow
       corner ``u_stab1`` was clocked at 1.395 ns and the gated word
       registers of ``u_key_fetch`` at 2.006 ns, a core skew of 0.611 ns
       against 0.6 ns (0.242 ns at the fast corner, where the measure was
       judged). Four pins landed on ``sg13g2_buf_1`` nets that the tree
       builder had sized for one buffer, with 161 ps of clock slew at the
       typical corner (150 ps allowed) and 265 ps at the slow one.
       Sign-off's clocks check passed both.
     - serious
     - Every SRAM stays on its own leaf, and the early clocks are taken
       out of the flow. On the reader's layout core skew was then
       0.420 ns at the slow corner and no clock pin passed 150 ps at the
       typical one. Hold cells went from 1,562 to 1,694 and standard
       cells from 30,632 to 30,822. At sign-off setup went from 0.473 to
       0.449 ns, hold from 0.095 to 0.094 ns and power from 21.10 to
       21.11 mW.
     - ``make r13_check_clocks``, which also holds the slew at every
       register and SRAM clock pin to 150 ps at the typical corner (added
       after run 16 and run on its layouts of all four releases: 0.116 to
       0.122 ns at most)
   * - SR-2
     - The buf_2 leaves are chosen on placement parasitics against
       0.2 ns of slow-corner slew. On the routed layout the worst clock
       pin reads 0.210 ns at the slow corner (1,283 pins over 150 ps),
       though 0.130 ns at the typical corner meets the target.
     - low
     - The leaves are chosen against 0.18 ns (release 1.3's settings).
     - sign-off clocks check at the typical corner
   * - SR-3
     - The shared ties put two or more pins of one instance on 346 of the
       880 tie nets (2,249 pins, such as ``A_BM[0]`` and ``B_BM[0]`` of
       ``u_kbuf3``), which the spare ties avoid because the router once
       closed a ring of Metal1 between two such pins. 121 nets mix SRAM
       pins with the ``RESET_B`` pins of flops, and 768 nets hold 8 loads.
       An ECO that frees one pin, such as a byte mask or a reset for a
       flop without one, cuts its stub in metal. Where the tie's route
       runs through that pin, the cut floats the pins beyond it, and no
       tie net has room for a ninth load to rejoin them.
     - medium
     - None in the flow. Sharing several pins of one SRAM is the point of
       the measure, and a cap of 7 would cost about 120 tie cells. An ECO
       that frees a tied pin clears the tie net's dont_touch, destroys the
       net's wire and routes it again, as the routed repair does for every
       touched net, and takes any new constant from a spare cluster's tie
       cell. The spare ties keep one pin of a cell to a net.
     - wiring faults and LVS after the ECO; a count of tie nets with two
       pins of one cell is not written
   * - SR-4
     - A spare flop sits on the tree, so an ECO rewires only D and Q and
       the chain order stays. Its clock arrival (1.755 to 1.866 ns at the
       slow corner) lies inside its domain's range, so skew and insertion
       do not change. The 96 flops take 0.56 mW and six leaves that clock
       only spares take 0.12 mW (three are ``sg13g2_buf_16`` in the empty
       north-west), 3.2% of 21.1 mW. ``RESET_B`` and D share tie nets with
       gate inputs on 160 of 308 spare tie nets, and an ECO that needs a
       reset must reach a reset buffer, which is at the fanout limit,
       with no buffer in the mix.
     - low
     - The spare flops' ``RESET_B`` pins are on tie nets of their own,
       shared only by a cluster's flops, and the unit mix holds a
       ``sg13g2_buf_2`` so that a reset can be taken from the tree.
       Recovery and removal are checked again after such an ECO.
     - sign-off slack (recovery and removal) and ``make r13_check_clocks``
       after the ECO
   * - SR-5
     - The clusters ``rmw_0``, ``rmw_1`` and ``c4r01`` stand at the west
       mouth of the ``u_state`` and ``u_count`` channel, among the slot
       engine's logic. Of the 146 congested gcell edges of the route, 18,
       12 and 21 lie within 30 um of them, and the spare tie and scan nets
       of ``rmw_0`` and ``rmw_1`` are among their nets. Clusters of
       ``u_ident`` and ``u_key_fetch`` see none.
     - medium
     - Clusters keep 60 um west of every channel's mouth
       (``spare_channel_clearance``), which moves the unit clusters and
       drops or moves the grid points there.
     - the route's congestion report, counted around each cluster (not
       yet a check of the flow)

Metal ECO review
----------------

Release 1.4's RTL change and its edit list on release 1.3's spare cells
went to a reader who had no part in them, with the requirements, the RM-4
row, the RTL patch and the spare map's report and pin moves, before the ECO
was routed. The reader worked a port reset in the cycle where the new term
changes (in a unit simulation of one reader with ``key_fetch``, the core
seeing the reset 0, 1 or 2 cycles before the pointer), the new rule
against the restart arbiter and RM-1 to RM-3 (a copy of release 1.2's
``key_fetch`` unit testbench that fails on any running fetch of a marked
port), scan shift and capture through the used spares, setup at the slow
corner and hold at the fast one in both modes with the pin moves applied
to a copy of release 1.3's database and estimated parasitics for the
changed nets, and each tie net that loses a pin. It proved the pin moves
applied to release 1.3's netlist equal to the patched RTL with scan held
off. Its timing before routing left at least 1.72 ns of setup and 0.52 ns
of hold on the paths through the spares. No tie net has a pin reached
only through a cut pin. The reader did not route the edits or run DRC,
LVS or antenna checks, and its own planted equivalence fault (one load
left on the old net) did not conclude within 660 s.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ME-1
     - RM-1's case with the reset seen one cycle before the pointer:
       ``marked`` is high for that cycle only, RM-4's term blocks the
       running fetch, and in the next cycle the registered ``eligible``
       still holds, so the key from before the reset goes with the restart
       priority (three restart fetches against two). Release 1.3 has the
       same hole when the round robin skips that cycle.
     - serious
     - ``urgent = key_avail & eligible & marked``: the restart priority
       also needs the mark as it is now. The ECO gates ``eligible``'s
       register output with the mark, since ``eligible`` feeds nothing but
       ``urgent`` and synthesis formed ``urgent`` in two gates on port 3:
       two more spare gates per port, 16 spare cells in all.
     - equivalence of the final netlist with the patched RTL; the late
       pointer unit simulation of the review
   * - ME-2
     - The interface document and release 1.2's ``key_fetch`` unit
       testbench still let a marked port's keys go in its running stream
       when it is alone or behind its own fetched key: its ``port alone``
       case fails three times on release 1.4. Those keys now go with the
       restart priority, 12 cycles apart, and each drops the untaken keys
       of other ports. The bound of 34 + 12n holds.
     - medium
     - The interface document (Restart keys) states the new rule and the
       drops; the RM-4 row names release 1.4's checks.
     - the ``key_fetch`` unit testbench of release 1.4
   * - ME-3
     - Release 1.2's ``key_fetch`` unit testbench reports 757 corrupted or
       misordered keys on release 1.3's and release 1.4's RTL, so no
       ``key_fetch`` unit testbench passed on the released RTL.
     - medium
     - Release 1.2's bench leaves the ``scan_en`` port that release 1.3
       added unconnected, so the word registers' clock gates see an
       unknown test enable. Release 1.4's bench ties it low and passes.
     - ``make eco3_unit`` and its planted fault
   * - ME-4
     - The edit list keeps the old request net's wires: every load leaves
       it, so the wires stay as a dead end on the driver (29.5 fF and a
       227 um branch on port 0).
     - minor
     - The ECO stage takes up every old wire that no longer joins two
       pins, on Via3 and Metal4 too where the old wire reached its loads
       there, and fails on any dead end, open or ring.
     - wiring faults of the ECO stage, sign-off ``routing``
   * - ME-5
     - The spare cells and tie nets are dont_touch in release 1.3's
       database, and a DEF carries no dont_touch.
     - minor
     - The ECO stage lists every dont_touch cell and net of the start
       database (3,213) and sets them again on the spliced layout.
     - the ECO stage's log
   * - ME-6
     - The interface document says that a key committed before a reset is
       a running key however late its pointer is seen. With the reset seen
       two cycles before the pointer, every release gives it the restart
       priority. The requirements make that unreachable, since a port's
       clock stops before its reset.
     - minor
     - The interface document says at most one cycle, and why.
     - none beyond ME-1's

Clock gate review
-----------------

Release 1.3's RTL patch puts clock gates on wide registers whose loads are
rare in the workload (Bourree-FRER units, section Clock gates). Its row
stands here, since it changes no function and no other review covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CG-1
     - Release 1.2 clocks all 6,455 flops in every cycle and takes
       45.8 mW on the workload, above release 1.3's 41.2 mW. A gate that
       opens in any cycle other than its registers' load changes them,
       and a gate that is open when ``rst_n`` releases loads D at that
       edge.
     - serious
     - 37 gates over 3,849 flops whose loads are rare (0.03% to 14% of
       the workload's cycles), each opened by exactly its registers' load
       condition and by ``scan_en`` in shift mode. Only the entry flags of
       ``ident``, whose D at reset release is their reset value, have a
       gate that is also open in reset. The global registers of
       ``cfg_unit`` stay on the free clock, since a gate open at reset
       release loaded them.
     - equivalence of the final netlist with release 1.2's RTL, each gate
       standing for its enable (``make r13_equivalence_release12``, with
       a planted fault), and with the patched RTL; sign-off ``power``,
       ``bench``, ``coverage`` and ``mutants``

Speed grade review
------------------

Release 1.5 runs release 1.4's RTL with the core clock at 160 MHz. Its
trial (Layout runs, run 19) met placed timing before any change, at
+0.168 ns with no failing endpoint, against the bound of -0.31 ns up to
which RTL changes were to go on. The one timing change tried, on the
worst class, was withdrawn, so the grade has no RTL patch and its RTL is
release 1.4's. Its row stands here with the trial's figure.

The grade then went to a reader who had no part in it, with the
requirements, the trial's classes, the withdrawn change and the grade's
settings, on the routed layout of commit 349979f (the layout had been
routed before the review). The reader confirmed that the grade's sources
equal release 1.4's and worked a port reset and a clock stop on the
synchronisers and restart marking, back-to-back frames of one stream
through the update and compare, ``dsc_ready`` toggling every cycle from a
full queue (forced into the bench's runs by a monitor, without a source
change), the settling time of every synchroniser, hold at the fast corner
on the new tree, and scan shift through all twelve chains. Timing was read
in sessions with one corner each. The reader did not run the sign-off
command, the full bench in the event simulator, equivalence, power or IR
drop, and traced three of the 39 scoreboard errors under the forced
``dsc_ready``. After the review the grade's layout changed twice (Layout
runs, run 19): spare clusters in the SRAM channels by their logic and
none in empty corners, and the tree builder driving its leaves with
buf_2. The reader's
figures of hold, settling and the east edge are those of the reviewed
layout; the final layout's are sign-off's and the run record's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - GT-1
     - East edge: ``dsc_ready`` arrives 4.06 ns into the 6.25 ns cycle
       and steers 48 registers of ``dsc_queue``; worst at placement
       +0.168 ns into ``stored[3]`` through the queue's count arithmetic.
     - none
     - Tried: each count and pointer with both next values ready and
       ``dsc_ready`` selecting, every register kept. Synthesis merged the
       selection back into the arithmetic and the class fell to
       +0.031 ns, so the change was withdrawn. The layout's repair margin
       (0.25 ns) brings the class to +0.207 ns on the routed layout.
     - sign-off ``slack`` on the grade; ``make g160_classes``
   * - GR-1
     - ``TICK_PERIOD`` resets to 140,000 core cycles, the 1 ms of the
       interface document at 140 MHz. At 160 MHz that is 0.875 ms, so a
       recovering stream is reset after 8.75 ms with ``RESET_TICKS`` at 10
       instead of 10 ms.
     - moderate
     - The grade keeps release 1.4's RTL, so the reset value stays; the
       interface document and the integration notes tell configuration to
       write 160,000 after every core reset at 160 MHz. A grade-specific
       reset value would change the register against release 1.4 and the
       reference model that both grades' benches share.
     - none: the benches set the register themselves (listed in the test
       document's gaps)
   * - GR-2
     - The documents gave 140 MHz figures only (17.5 Mframes/s, 7.143 ns
       bounds, two core periods of 14.3 ns for a port reset).
     - minor
     - The interface, specification, constraints and integration
       documents name both grades and their figures.
     - reading
   * - GR-3
     - The grade's make rules would take any ``g160/*.patch`` into its
       sources without notice, though the grade has no RTL change.
     - minor
     - The pattern is gone, and ``make g160_same_rtl`` compares the
       grade's sources with release 1.4's, with a planted change seen to
       fail (``make g160_same_rtl_fault``), both in CI.
     - ``make g160_same_rtl``, ``make g160_same_rtl_fault``
   * - GR-4
     - The bench runs 1,171 back-to-back arrivals of one stream at the
       8-cycle minimum, but the path that passes an update to the next
       slot works only when configuration or the sweep sits beside a frame
       (91 times). With that path disabled 6 of 7 runs pass; only
       ``recovery`` fails. The ``rmw_engine`` unit bench catches it at once
       but ran on release 1.0's file only.
     - minor
     - See the unit benches of the grade in the test document.
     - ``make g160_unit``, ``make g160_unit_fault``
   * - GR-5
     - No run toggles ``dsc_ready`` every cycle from a full queue. Forced
       into the bench, ``resets``, ``headers`` and ``recovery`` showed no
       error; ``config`` reported 26 corrupted decisions and 13
       READ_STREAM mismatches, of which the three traced were scoreboard
       limits (a configuration change finishing while earlier decisions
       still wait in the stalled queue), with the block following the
       interface document. The same holds at 7.143 ns.
     - moderate
     - The locked bench can't take a new check. A directed phase in the
       ``dsc_queue`` unit bench toggles ``dsc_ready`` every cycle from a
       full and from an empty queue. The scoreboard limit stays listed in
       the test document's gaps.
     - ``make g160_unit``, ``make g160_unit_fault``
   * - GR-6
     - East edge at both corners.
     - none
     - ``dsc_ready`` setup +0.207 ns at the slow corner (release 1.4:
       +0.357 ns), output hold +0.198 ns at the fast one.
     - sign-off ``slack``; ``make g160_classes``
   * - GR-7
     - The grade's settings named the east edge as the class at 0.166 ns;
       on the routed layout that is the ``u_kbuf2`` read.
     - minor
     - Comment corrected.
     - reading
   * - GR-8
     - Synchroniser settling at 6.25 ns.
     - none
     - At least 5.104 ns of setup slack from first to second stage
       (``u_core_rst``, stages 178.7 um apart), 5.228 to 5.403 ns on the
       write pointers (release 1.4: 6.114 and 6.118 to 6.239 ns); the
       port-clock synchronisers keep 6.9 to 7.1 ns.
     - the reader's session only; no check of the project reads it
   * - GR-9
     - Hold at the fast corner on the grade's tree.
     - none
     - Worst +0.074 ns (core clock, ``scan_out[4]``), +0.097 ns on
       ``rx_clk3``; 1,090 hold cells end on SRAM inputs (release 1.3:
       1,109).
     - sign-off ``slack`` and ``goals`` (at least +0.05 ns)
   * - GR-10
     - The flow's final report loads the slow and fast corners together,
       so the port budgets take their reference from both corners'
       arrivals: it reads +0.119 ns of fast hold for the core clock where
       a session with the fast corner alone reads +0.074 ns on
       ``scan_out[4]``.
     - minor
     - The grade's recorded hold figures are sign-off's, which loads one
       corner a session. The flow's report is shared with releases 1.0 to
       1.4, which must rebuild unchanged, so it stays.
     - sign-off ``slack``
   * - GR-11
     - Scan shift through the grade's netlist.
     - none
     - All 12 chains pass: 624 or 625 flops on each core chain, 388 on
       each port chain, 6,547 scan flops, as in release 1.4; the three
       planted faults are caught.
     - ``make scan_shift``, ``make scan_shift_fault`` (own checks)


512-stream derivative review
----------------------------

The derivative doubles the stream table (interface document, 512-stream
derivative). Its trial (Layout runs, run 20) decided how the 512x64 read
meets the period, and its row stands first. The derivative then went to a
reader who had no part in it, with the requirements, the plan's
derivative section and its rows on the early clocks, the sweep and the
floorplan, the RTL patch, the trial and the choice of early clocks, on the
routed trial layout of commit 73f7186, before the first full pass was
taken. The reader worked handles 255 against 256 and 511 against 255 in
consecutive slots (simulation of a widened copy of the update engine's unit
bench), configuration writes to an entry while a frame hits it (argument
from the RTL with the unit benches), the sweep at the tick floor with 512
recovering entries, arrivals at full rate and configuration back to back
(simulation of the sweep, configuration unit and update engine together,
and with the released floor planted), a port reset and a clock stop during
an INSTALL (argument from the RTL only, as no top-level bench of the
derivative ran then), scan shift and hold at the fast corner around the
six early memories (timing on the routed layout, one corner and mode per
session, and the scan shift simulation), and a full table with placement
of structured stream sets (a placement script on the RTL's hash functions).
The reader did not run the sign-off command, the top-level bench,
equivalence at 256 streams, power or IR drop.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ST-1
     - The 512x64 read: 6.81 ns from the clock with the 5% derate and about
       0.28 ns of setup against 6.93 ns. With every clock ideal the placed
       trial failed all 368 read endpoints of the six memories by up to
       0.157 ns.
     - serious
     - Early clocks on the six 512x64 memories, planned at 0.45 ns in the
       trial and 0.50 ns in the first full pass, delivered by the tree and
       trimmed by one buffer where the tree gives more than 0.03 ns too
       much. Routed (run 21): advance 0.429 to 0.484 ns, reads at least
       +0.134 ns, core skew 0.563 ns over every register and SRAM clock pin
       (0.6 ns allowed), hold into the memories +0.284 ns at the slow
       corner. Banked 256x64 memories were not taken: six more macros,
       about 0.22 mm2, 384 capture registers and a select after them.
     - ``make s512_check_clocks``, ``make s512_macro_clocks``, sign-off
       ``slack`` and ``clocks``
   * - SV-1
     - Full table: the ninth hash bit took one bit of each byte on a
       diagonal, a copy of a bit of the byte fold for keys that differ
       within one byte and the next. 512 streams keyed by VLAN IDs 0 to 511
       took 256 hash A values, and only 256 of them placed.
     - serious
     - A first fix, the parity of the even bytes for hash A and of the odd
       bytes for hash B, placed aligned runs in full but as few as 384 of
       512 consecutive values that start off a multiple of 512. Both
       hashes now fold the key in 9-bit parts (the released hashes with
       parts as wide as a handle), which gives 512 hash A values for any
       nine consecutive key bits. Still equal to release 1.4 at 256 streams.
     - ``ident_place_tb`` (fault: the diagonal bit), ``ident_hash_tb``,
       ``make s512_equivalence_256``
   * - SV-2
     - No top-level simulation of the derivative could run: the simulation
       had no 512x64 model, the model was the 256-stream one and no bench
       patch existed yet.
     - moderate
     - The memory models follow the design's macro list; ``s512/model.patch``
       and ``s512/tb.patch`` take the stream count from the design's
       handle.
     - ``make s512_sim``, sign-off ``bench`` on ``frer_s512``
   * - SV-3
     - The scan shift check's memory models were release 1.4's, so it could
       not run on the derivative's netlist.
     - moderate
     - The models follow the design's macro list; scan shift, its planted
       faults and the scan hold report are among the derivative's own
       checks (12 chains pass).
     - ``make s512_signoff_own``
   * - SV-4
     - Core skew left 41 ps under 0.6 ns, most of it uneven delivery of the
       advance (0.365 to 0.492 ns). With spare cells the next layout read
       0.643 ns.
     - moderate
     - The trim buffer at an early memory's clock pin (ST-1): 0.563 ns.
     - ``make s512_check_clocks`` after every layout
   * - SV-5
     - The derivative's unit benches left out the update engine, whose
       forward compare the patch widens to nine bits.
     - minor
     - ``rmw_engine_tb`` at 512 handles with handles 0, 255, 256 and 511 in
       consecutive slots.
     - ``make s512_unit_fault`` (fault: the compare cut to bits 7:0)
   * - SV-6
     - Documents: the settings quoted tree-stage estimates as results, and
       the hash formulas listed key bits that are always 0.
     - minor
     - Corrected with the hash change.
     - this review

Release 1.6 review
------------------

Before the derivative's release, a reader who had no part in the changes
took the requirements, the plan's derivative section, what changed since
the RTL freeze (the restart trace and attempts, the bench's overlap and
install_stop runs, the view check), the final layout's sign-off report,
own checks and views. The reader ran the derivative's bench and restart
trace, the install_stop run at seeds 1 to 12, scan shift with its faults
on the final netlist, the view check with its faults and a parent session
of its own on the abstract and slow model, and a directed case of its own
on the early fetch attempt's RTL. It read the decision path attempt's
routed clock figures. It did not run the whole set of own checks, the
seed sweeps, the bench faults, the attempts' own benches or layouts, or the
fast and typical views.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-5
     - The integration notes told a parent to add one reference arrival per
       clock to the port budgets, but the block times an input's setup
       against the late derated arrival and its hold against the early
       one. In the read-back every budgeted core input differed by 5% of
       the arrival (0.110 ns, 0.033 ns under the tolerance), and the
       derivative's arrivals were published nowhere.
     - serious
     - Each corner's view lists the reference registers' late and early
       arrivals from the clock pin (``frer_<corner>_references.txt``); the
       notes give the rule (late for an input's setup, early for its hold,
       the mean for an output, each on top of the parent's own pin
       arrival) and the derivative's figures; the read-back applies the
       rule: 0.03 to 0.08 ns left on the derivative, the clock pin
       driver's load.
     - ``make s512_check_views``, ``make s512_test_check_views`` (third
       fault: the fast corner's reference arrivals fail the budgeted ports
       alone)
   * - RV-1
     - The run record of the restart latency ended after the seed table,
       with no section on the three attempts and no run table row.
     - moderate
     - The attempts section (Layout runs, run 22) with each attempt's F,
       figures, placement and reason, and runs 22 and 23 in the run table.
     - this review
   * - RV-2
     - Attempts 1 and 2 give F = 27, so the third key of a burst committed
       in one cycle takes 43 cycles whatever their timing; F is 30 at the
       worst sampling phase, not 29.
     - moderate
     - Stated in the run record and the pending row. No attempt with F of
       24 or less keeps every rule; the goal stays open.
     - sign-off ``goals`` (open row), the bench's collision figures
   * - RV-4
     - The early fetch attempt's residual case is real: a directed case on
       its RTL took a running key with one key ahead to about 44 cycles
       after an abandoned early fetch.
     - moderate
     - The attempt is not taken; the run record and the pending row give
       the case.
     - none needed while the attempt stays out
   * - RV-3
     - The early clock report's window took the least advance with the
       worst read of another memory, so on the decision path attempt's
       layout it printed 0.472 to 0.487 ns where no advance met both
       bounds.
     - minor
     - The window starts at the largest advance that one memory's read
       needs and says when it is empty (0.504 to 0.487 ns there, 0.409 to
       0.521 ns on the final layout); the specification's figure corrected.
     - ``make s512_macro_clocks``
   * - RV-6
     - ``rx_rst_n0`` reaches its first buffer over 892 um, because the tree
       stage keeps a placement buffer as the port's buffer wherever it
       stands; its Liberty pin capacitance is 0.104 pF against 0.005 to
       0.011 pF on the other reset pins.
     - minor
     - None in this release: 5.60 ns of slack and the electrical check
       pass, and the fix moves the layout. A parent must drive 0.104 pF
       on ``rx_rst_n0`` (integration notes).
     - sign-off ``electrical``, ``slack``
   * - RV-7
     - In the install_stop run the stopped port's restart key commits after
       the INSTALL's response, so the restart key ahead of the table write
       was never exercised, and a trial that could not place its handle
       returned without a failure.
     - minor
     - 24 trials more, six on each port, in which the stopped port's first
       frame after the release commits 4 to 32 cycles after the INSTALL's
       last word: the INSTALL is answered once within 61 cycles (49 to 55
       when the write waits), the restart key within 40, and the table
       write must not land while the key is fetched and not yet taken. A
       trial that can't be set up fails the run, and the run needs all 80.
       The band can't see a write 1 to 5 cycles after the commit (test
       document, known gaps).
     - ``install_stop`` run (``install_restart_inside`` 24,
       ``install_write_held`` 12); ``make s512_fault_write_ahead`` (the
       write no longer held while a restart key is owed) fails only this
       run
   * - RV-8
     - The README still listed the view item as open and gave release
       1.4's chain lengths; the derivative's reset arrivals were not given;
       ``collision_three_worst_cycles`` holds the four-port case.
     - minor
     - README and integration notes updated. The figure's name is the
       locked bench's and stays; the test document says what it holds.
     - this review

Release 1.7 plan review
-----------------------

The plan's section on release 1.7 was reviewed against the requirements,
release 1.6's restart record and its early fetch attempt, the pending
list, release 1.6's review rows, the interface and integration notes and
the key buffer's datasheet. Its rows, with the check that now covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - EF-1
     - A pointer that moves with the first word says nothing about the
       later words. A port that stops after word 3 and resumes without a
       reset while the core reads words 0 to 7 writes word 5 as it is
       read, and the stored word can be wrong.
     - serious
     - Each port publishes a Gray count of the words it has written, and
       a word is read only once the core sees it written (interface
       document, Word count). A stop freezes the count and the early
       fetch gives up.
     - ``early_stop`` run (resumes without a reset after every word, at
       eight phases), the key buffer monitor in every run;
       ``s512_eco_fault_count_early`` and ``s512_eco_fault_count_edge``
       fail on the monitor; ``early_read_tb``
   * - EF-2
     - The separation of a read from a write of the same address had no
       source, and the monitor sees ideal clocks while the macro clock pins
       arrive 1.2 to 2.4 ns late at the slow corner.
     - serious
     - The plan sets 8.0 ns at the pins, none before the write. The
       interface document derives at least 3 T + d - 0.3 ns plus the
       worst clock arrivals, 21.1 ns on release 1.6's routed arrivals,
       and covers a stop after any word and a port reset up to the first
       write after the release.
     - ``make s512_kbuf_separation`` and ``make s512_eco_kbuf_separation``
       (routed arrivals, every corner; ``_test_`` target with one stage
       fails), the key buffer monitor
   * - EF-3
     - About 90 new core flops would hang on leaves already at eight
       sinks, a second set of word registers needs clock gates that can't
       join a leaf, core skew is 0.563 of 0.6 ns, and a frozen table
       written from the result cannot fail.
     - serious
     - The stage states its bounds on added, removed and moved cells from
       the patch's synthesis before the run and fails past them. New flops
       join through leaf buffers or gates driven from existing nodes at
       their neighbours' level, with arrivals inside release 1.6's register
       range at each corner. The clock check and the early clock report are
       targets of the stage.
     - the ECO stage's bounds and arrival checks and their planted faults,
       ``s512_eco_check_clocks``, the early clock report at every corner
   * - EF-4
     - Four restart keys committed within a few cycles are decided at
       F + 24 = 45 to 47, and no design with a decision every 8 cycles and
       F above 16 can do better.
     - serious
     - 40 stays the goal at the sign-off seed and for a burst of three. A
       burst of four is bounded by 23 + 24 = 47 and stays with the
       restart-collision row.
     - ``early_restart`` run (bursts of one to four in one cycle: 23, 31,
       39, 47), ``early_clocks`` at both ends of the port clock range
   * - EF-5
     - Letting a running key take the fetch from an early fetch whose
       commit is not yet seen delays every key of a burst (45 to 46 for the
       third), starting the early fetch later gives back a cycle of F a
       word, and a test window from the early fetch's start misses a key
       committed up to 3 cycles before it.
     - moderate
     - A second set of eight word registers, so that committed keys are
       fetched beside the early fetch, which must give up once its next
       word is late by more than a port period and the synchroniser's
       spread (three core cycles without a move).
     - ``early_stop`` run (commits from 3 cycles before the early fetch
       starts to 10 after, the stop after each word, 112 cases);
       ``s512_eco_fault_running_held``, ``s512_eco_fault_restart_waits``,
       ``s512_eco_unit_fault_short_give_up``

Release 1.7 review
------------------

A reader who had no part in the change took the requirements, the plan's
section, the interface document's new rules and separation argument, the
patches and the ECO layout's reports and views at commit c83707e. It ran
directed cases of its own on the patched RTL in a copy of the bench: four
ports restarting within 8 cycles in 28 patterns, the RV-4 case and 1,456
neighbours with the running and restart keys swept apart, 512 stops that
resume without a reset with the count standing exactly 3 or 4 cycles at
both ends of the port clock range, 24 port resets around word 7, and
``install_stop`` at seeds 1 to 6. It ran the chain check and the view check
on the ECO's netlist and views of that commit. It did not run sign-off, the
ECO's other own checks, the seed sweep, the bench faults, a netlist
simulation, or an INSTALL placed in the early key's owed window.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV7-1
     - The early key passed older restart keys. Ports 0 and 1 restart,
       each stops after word 2 for 12 port periods so that its early fetch
       gives up, resumes without a reset and commits in cycle c; port 2's
       key commits at c+3 to c+5 and is fetched early. Port 2 was decided at
       22 to 27, port 0 at 33 to 35 and port 1, the second restart key, at
       41 to 43. A further case came with the first fix: an early fetch
       started just before its commit was seen took its age from its last
       read, 8 cycles later, and the locked ``collision`` run failed at 24
       of 40 seeds (41 to 42 cycles).
     - serious
     - The early key is due from the cycle in which its commit is seen,
       and waits for main restart keys that were due at least two cycles
       before it; keys due within those two cycles count as its age. It is
       offered in the cycle after the older key's take.
     - ``early_restart`` and ``early_clocks`` (given-up keys ahead of an
       early key at 1 to 8 cycles, the order check);
       ``s512_eco_fault_early_passes_elder``; ``collision`` at seeds 1 to
       40; ``early_offer_tb`` (restart case)
   * - RV7-2
     - The bench bounded a restart key only by max(commit + F, previous
       descriptor + 8), so a key that another overtook passed. In the
       1,456 RV-4 neighbours, 60 cases at word 7 decided an older restart
       key at 33 to 37 cycles and passed.
     - moderate
     - The judge holds restart keys to the order of their commits, with
       the synchronisers' tolerance, and a key not fetched early with no
       older key ahead to 30.
     - the judge of the three ``early_*`` runs; it fails on the RTL before
       the RV7-1 fix (``s512_eco_fault_early_passes_elder``)
   * - RV7-3
     - The ECO layout build stopped: a target that makes the frozen table
       ran the layout stage again without the derivative's settings, so a
       setting was missing and the routed database was deleted.
     - serious
     - The frozen table is made with the ECO's own settings, as every other
       stage. ``make s512_eco_layout_all`` then ran through to the new
       flops' arrival check.
     - ``make s512_eco_layout_all`` from a clean build (run 25)
   * - RV7-4
     - The integration notes did not list the word count crossing, and
       their key buffer row said that a slot is read only after its commit.
     - moderate
     - Row for ``wr_count_gray`` to ``g_count_sync`` added, and the key
       buffer row gives the early read and its separation.
     - integration notes, Crossings
   * - RV7-5
     - The interface document said that a first stage never sees two moves
       between its edges and that the seen count moves every one or two
       cycles. With the bits' spread bound at one core period, two moves
       can show in one cycle or three apart.
     - minor
     - The sentences now give the spread and the 15.14 ns. The RTL gives up
       only after three cycles without a move, which the spread allows.
     - ``early_read_tb`` (bits of the count 7 ns late at 8.0008 ns)
   * - RV7-6
     - A restart fetch of another port dropped every port that was not
       due, idle ones too, and an early fetch cannot start in a cycle with a
       drop, so an early start in the next cycle came a cycle late (F 24).
     - minor
     - Only a port with a key fetched and not taken is dropped.
     - ``early_offer_tb``; ``s512_eco_unit_fault_idle_dropped``
