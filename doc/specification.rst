Bourree-FRER specification
==========================

Bourree-FRER is the IEEE 802.1CB frame replication and elimination unit of
the zonal bridge. It watches the receive streams of four 1 Gb/s ports (two
inter-zone trunks, the host port and the edge-port aggregate), finds the
stream of every good frame, runs sequence recovery or generation for that
stream and hands one decision per frame to the forwarding engine. It is one
flat block, ``frer``, in IHP SG13G2, with the core at 140 MHz and each port
domain at 125 MHz. Release 1.5 is a 160 MHz grade of the same function on
the same outline and pins.

What is seen at the ports and in the configuration space is in the interface
document (Bourree-FRER interface). The signals between units are in Units and
their interfaces. The floorplan, grid and scan chains are derived in
Bourree-FRER floorplan, and the constraints in Bourree-FRER constraints.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - function
   * - ``rx_front`` (x4)
     - ``rx_clkN``
     - parses the frame, admits it at ``rxN_sof`` if a slot is free (in
       releases 1.7 to 1.9, if fewer than 32 of the port's frames wait for
       their descriptors and its number is not that of the port's latest
       refused frame), writes the 256-bit record as eight words and commits
       it
   * - ``kbuf_reader`` (x4)
     - ``core_clk``
     - synchronises the write pointer, reads a slot's eight words, returns
       the read pointer (in releases 1.7 to 1.9 the free pointer, which
       moves as the port's descriptors are offered)
   * - ``key_fetch``
     - ``core_clk``
     - round robin over the ports, restart priority, key assembly
   * - ``ident``
     - ``core_clk``
     - P mask profiles, 2P hashes, 2P candidate reads, split compare
   * - ``rmw_engine``
     - ``core_clk``
     - the read-modify-write slot on the state and counter macros
   * - ``timeout_sweep``
     - ``core_clk``
     - ages recovery timers, one pass per tick
   * - ``dsc_queue``
     - ``core_clk``
     - descriptor FIFO with reservation, registered port
   * - ``cfg_unit``
     - ``core_clk``
     - configuration requests, global registers, the reinstall steps

A frame's record is written into its key buffer slot in the port domain and
committed 11 port cycles after its last byte. The core fetches keys round
robin, identifies each one in 2P cycles, and decides it in one slot of the
read-modify-write engine. With P = 4 a decision leaves at most every eight
core cycles, 17.5 Mframes/s (20.0 Mframes/s at 160 MHz), against
5.95 Mframes/s for four ports of minimum-size frames.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_kbuf0`` to ``u_kbuf3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - key buffer, 32 slots of eight words; A writes in ``rx_clkN``, B reads
       in ``core_clk``
   * - ``u_stab0`` to ``u_stab3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - stream table, bits 64i+63 to 64i of each entry
   * - ``u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per-stream state
   * - ``u_count``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per-stream counters

Every DOUT pin goes straight into a capture register. Clock to DOUT at the
slow corner is 5.22 ns on the 1P macro and up to 5.35 ns on the 2P macro, or
5.48 and 5.62 ns with the 5% derate, which leaves 1.45 and 1.31 ns for the
wire and the register's setup. Hold into the macros is about 1.0 ns at the
slow corner, so their inputs get delay cells in the layout.

Read-modify-write slot
----------------------

The state and counter macros are single-port. A slot reads both at cycle t
(even), captures DOUT at t+1, registers the update at t+2 and writes at t+3
(odd). The next slot reads at t+2, before that write, so its update takes
the previous slot's result register whenever the handles match. This is the
only bypass, and it is enough because only the immediately preceding slot can
be unwritten. Arrivals win the slot. Configuration and the sweep alternate in
the other slots. Every arrival takes a slot, a miss too, so descriptors leave
in key order.

The update cycle (forward mux, 16-bit sequence difference, history shift,
counter increments) is the block's critical register-to-register path and is
placed in the channel between the two macros.

Clocks and resets
-----------------

The five clocks are mutually asynchronous. Port clocks stop without warning
and restart while the others run.

- Each domain has a reset synchroniser with asynchronous assertion and
  release on the second edge of its own clock. The released reset reaches
  every register of its domain within one cycle, timed by recovery and
  removal with no exception. ``test_mode`` bypasses the synchronisers.
- A port reset never resets a core register. The core sees it only through a
  level synchroniser that gives the port's next key priority.
- A core reset clears the core and, through a second synchroniser in each
  port domain, the port-side pointers and frame state.
- The only crossings are the Gray write and read pointers (two-flop
  synchronisers, bounded by a maximum delay of one core period), in the
  derivative's release 1.7 the Gray word count beside the write pointer
  (bounded the same way), the two
  reset inputs of each port domain, and the level synchroniser of each port
  reset in the core.

The minimum reset lengths are in the interface document. The 4-cycle figure
covers the two-flop release, the two unreset stream stages, and the level
synchroniser in the core, which needs the port reset low for more than two
core periods (14.3 ns, against 32 ns for four port cycles).

Latency
-------

From commit to decision, with the descriptor port ready:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - write pointer through the two-flop synchroniser, with sampling
       uncertainty
     - 3
   * - occupancy and arbitration
     - 1
   * - eight word reads and capture
     - 9
   * - mask and hash, registered
     - 1
   * - 2P = 8 candidate reads, capture, compare, halves combined, hit select
     - 11
   * - slot arbitration, wait for an even cycle, read, capture, update
     - 5
   * - descriptor queue and output register
     - 2
   * - total, no other key waiting
     - 32
   * - total, one key already fetched ahead of it
     - 39

A table write between two lookups adds at most one cycle.

A port's first key after its reset is a restart key. Release 1.0 fetched it
ahead of the other ports' waiting keys but behind a fetch already under way,
and restart keys went round robin among themselves. A restart key then
waited up to 7 cycles for a running key's fetch and 8 for each restart key
fetched before it, so with one or two other ports restarting in the same
cycle the first frame after a restart took up to 47 or 55 cycles. The bench
saw 41 to 45 at five workload seeds.

Release 1.1 lets a restart fetch drop every key that ``ident`` has not taken
yet (such a key is read again from its buffer slot), fetches restart keys
oldest first, and puts a restart key ahead of a table write. Nothing then
stands ahead of a restart key except restart keys older than it and the one
key already in ``ident``, which finishes during the restart key's own fetch.

.. list-table:: worst latency of a restart key
   :header-rows: 1

   * - restart keys committed in the same cycle
     - release 1.0
     - release 1.1
   * - one
     - 39
     - 32
   * - two
     - 47
     - 40
   * - three
     - 55
     - 48

The third and fourth restart keys of a burst are held to 32 + 8 (n - 1)
cycles by the decision interval. They meet 40 only when they commit at least
8 (n - 2) cycles after the first. A key overtaken by restart keys is decided
8 cycles after the last of them, 10 behind a table write.

Release 1.2 marks the slot at a port's write pointer while the port is in
reset, and the key committed there is the restart key. Release 1.1 gave the
priority to the port's oldest waiting key, which could be a key from before
the reset, and a restart key was due only while its port was out of reset.
The two cases below show the cost of that in the collision run and what the
mark changes. The burst figures above hold for both releases.

Two cases of the collision run (seed 1) decide where the restart priority
goes when a port's reset does not line up with its keys. We traced both
cycle by cycle with the same stimulus on release 1.1 and release 1.2.
Cycles are core cycles counted from the cycle in which the measured frame
commits, so the cycle in which ``dsc_valid`` rises for it is its latency. A
signal given at cycle n is high in core cycle n. A port's reset reaches the
core when ``port_up`` in ``key_fetch`` falls, two cycles after the reset
asserts.

Key from before the reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 commits a key (the old key) 2 to 3 cycles after a key of each other
port. Its clock stops one edge later and the port is reset while stopped.
The old key still waits when the port is released. The port's first full
frame after the restart commits at cycle 0, 2 to 4 cycles after a further
key of each other port.

.. list-table:: port 0, key from before the reset
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.2
   * - keys of ports 1, 2 and 3 committed
     - -101, -101, -100
     - -101, -101, -100
   * - old key committed
     - -98
     - -98
   * - reset reaches the core (``port_up`` falls)
     - -95
     - -95
   * - release reaches the core (``port_up`` rises)
     - -82
     - -82
   * - old key fetched
     - -81, with ``urgent``
     - -75, running key
   * - running key dropped by that fetch (``drop``)
     - port 3's, fetched at -83 and again at -73
     - none
   * - old key taken by ``ident`` (``key_take``)
     - -71, with ``restart_key``
     - -65
   * - old key shown on ``dsc_valid``
     - -54 (44 cycles)
     - -48 (50 cycles)
   * - keys of ports 1, 2 and 3 committed
     - -4, -2, -2
     - -4, -2, -2
   * - port 1's key fetched
     - -2
     - -2, dropped at 3, fetched again at 10
   * - first frame committed
     - 0
     - 0
   * - first frame fetched
     - 22, running key, after ports 2 and 3 at 6 and 14
     - 2, with ``urgent``
   * - first frame taken by ``ident``
     - 32
     - 12, with ``restart_key``
   * - first frame shown on ``dsc_valid``
     - 50
     - 30
   * - keys of ports 1, 2 and 3 shown
     - 26, 34, 42 (30, 36 and 44 cycles)
     - 38, 46, 54 (42, 48 and 56 cycles)

On release 1.1 the old key takes the restart fetch at cycle -81, one cycle
after the release reaches the core, and drops port 3's key. The priority is
then spent, so the first frame is a running key. It waits in the round
robin behind the three keys committed 2 to 4 cycles before it, which are
fetched 8 cycles apart from -2, and it is fetched at 22 and shown at 50.

On release 1.2 the old key goes in its round robin turn at -75, which costs
it 6 cycles. The reader has marked the slot at the write pointer seen during
the reset, so the first frame is the restart key. It is fetched at 2, as
soon as its pointer is seen, drops port 1's key and is shown at 30, the
figure of a single restart key. The three running keys committed just ahead
of it follow 8 cycles apart and are each decided 12 cycles later than on
release 1.1, so the slowest of them takes 56 cycles.

Port reset again before its restart key is fetched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four ports restart together. Their first frames commit at cycle 0
(ports 0 and 1), 1 (port 2) and 2 (port 3). One port stops one edge after
its commit and is held in reset for four port periods, while the restart
keys wait. Port 1 gives release 1.1's worst case.

.. list-table:: port 1 reset again
   :header-rows: 1

   * - step
     - release 1.1
     - release 1.2
   * - first frame committed
     - 0
     - 0
   * - ports 0 and 1 raise ``urgent``, port 0 fetched
     - 2
     - 2
   * - second reset reaches the core (``port_up`` falls)
     - 4
     - 4
   * - port 1's ``urgent``
     - falls at 5
     - held
   * - restart fetches of the other ports
     - port 2 at 10, port 3 at 18
     - port 2 at 18, port 3 at 26
   * - release reaches the core (``port_up`` rises)
     - 13
     - 13
   * - port 1's ``urgent`` rises again, as the youngest
     - 14
     - no change
   * - first frame fetched, with ``urgent``
     - 26
     - 10, with the port still in reset
   * - first frame taken by ``ident``, with ``restart_key``
     - 36
     - 20
   * - first frame shown on ``dsc_valid``
     - 53
     - 37
   * - first frames of ports 2 and 3 shown
     - 37, 45 (36 and 43 cycles)
     - 45, 53 (44 and 51 cycles)

On release 1.1 a restart key is due only while its port is up, so port 1's
key, due at 2 beside port 0's, drops out at 5 when the second reset reaches
the core. It comes back at 14 as the youngest restart key, behind ports 2
and 3. It is fetched third at 26 instead of second at 10, which adds 16
cycles.

On release 1.2 the mark keeps the key due through the reset, with its age.
It is fetched second at 10, while the port is still in reset, and shown at
37. Ports 2 and 3 now follow it, so the worst first frame is port 3's at
51, the fourth restart key of four. Port 3 gives the same 51 when it is
the port reset again, on both releases, because it is fetched last at 26
either way.

.. list-table:: first frame latency in the collision run, core cycles
   :header-rows: 1

   * - case
     - release 1.1
     - release 1.2
   * - first full frame after a key from before the reset
     - 50
     - 30
   * - port reset again before its restart key is fetched, worst
     - 53
     - 51

Release 1.1 gives 50 cycles for the first frame after a key from before the
reset and 53 for a port reset again. Release 1.2 gives 30 and 51. On
release 1.2 a second reset no longer moves a restart key, so 51 is the wait
of the last of four restart keys committed 0, 0, 1 and 2 cycles apart. It
stays within 32 + 8 (n - 1) = 56 cycles for n = 4.

With keys from before the reset still waiting when the restart key commits,
the restart key waits for them in the port's order: up to 34 + 12n cycles
with n of them (the interface document, Restart keys). With ``dsc_ready`` at
1 this needs several restart keys of other ports ahead of the old key.

P is kept at 4,
because each further profile adds two cycles to a key's own path and two to
the wait for the key ahead, which would take the one-key-ahead case past 40.

Size
----

The planned size is the measured one at P = 4: 25,399 standard cells in
the synthesized netlist, of which 24,071 are logic without buffers and tie
cells, against an estimate of 31,000 before the RTL. The number of
profiles, and with it the size, is fixed by the 40-cycle latency bound
(DR-19), so the size is not a free choice. The first synthesis count and
the choice of P are recorded with the runs.

Test
----

Every register becomes a scan flop after the floorplan. Chains stay within
one domain: eight on ``core_clk`` and one on each port clock, stitched by
placement. No chain ends on a synchroniser's first stage. In shift mode
``scan_en`` and ``test_mode`` are 1: reset synchronisers are bypassed and the
clock gates on the mask profiles are open.

512-stream derivative
---------------------

The derivative (``s512/``, sign-off configuration ``frer_s512``) is
release 1.4's function with a 512-entry stream table at 140 MHz. Its
interface differences are in the interface document (512-stream
derivative). The RTL takes the stream count from the package parameter
``STREAMS``, applied by ``s512/rtl.patch`` after release 1.4's patches, and
at 256 it is proved equal to release 1.4's RTL (``make
s512_equivalence_256``).

.. list-table:: memories of the derivative
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_kbuf0`` to ``u_kbuf3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - key buffers, unchanged
   * - ``g_stab.u_stab0`` to ``g_stab.u_stab3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um)
     - stream table, 512 entries
   * - ``g_state.u_state``, ``g_state.u_count``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - per-stream state and counters, 512 entries

The generate scopes ``g_stab`` and ``g_state`` choose the 256x64 or the
512x64 wrapper by ``STREAMS``.

Early SRAM clocks
~~~~~~~~~~~~~~~~~

Clock to DOUT of the 512x64 macro at the slow corner is 6.48 ns at a
layout's clock slew and load, 6.81 ns with the 5% derate. With about
0.28 ns of setup at the capture register that is 7.09 ns against
7.143 - 0.214 = 6.93 ns before any wire. A second cycle for the read is not
open, because the stream table is read every cycle and the read-modify-write
slot reads and writes the state macros within two cycles. The six 512x64
macros therefore get their clocks early by a planned advance of 0.50 ns.

- Placement times the advance as clock latency on their ``A_CLK`` pins
  (``constraints/layout.sdc``, only before the tree is built).
- The tree builder delivers it as skew on those leaves, and a memory that
  it delivers more than 0.03 ns early gets one buffer at its clock pin.
  The capture registers stay on plain leaves, so the read gains the whole
  advance.
- The advance is bounded below by the read's +0.10 ns setup goal and above
  by the core skew limit of 0.6 ns, which counts every register and SRAM
  clock pin. The lower bound is the largest advance that any one memory's
  read needs. At the slow corner the window on the final layout is 0.409 to
  0.521 ns and the six macros got 0.429 to 0.484 ns, with core skew at
  0.563 ns (runs 21 and 23).
- Paths into the macros have over 3.6 ns of setup slack and lose the
  advance. Their hold gains it.

Banked 256x64 memories (two per memory, selected by handle bit 8) were the
other way. They keep the 5.22 ns read and the released tree, at the cost of
six more macros, about 0.22 mm2 of macro area and 384 capture registers.
The trial and the first full pass met timing with the advance, so the
banks were not taken (design review, 512-stream derivative review, ST-1).
The outline below is the RTL freeze's (run 21).

Floorplan
~~~~~~~~~

The released single east stack does not fit the derivative's core, so the
macros form two groups placed by the data flow (Bourree-FRER floorplan,
512-stream derivative). The six 512x64 macros stand as three facing pairs
against the east edge, by the compare, the update engine and the
descriptor queue. The four key buffers stand as two pairs along the south
edge, under the port fronts and the key fetch. Pins keep the 256-stream
part's edges and port order, with ``dsc_handle[8]`` on the east edge.

Restart latency
~~~~~~~~~~~~~~~

The derivative keeps release 1.4's latency path cycle for cycle, since no
stage depends on the stream count: a restart key with nothing ahead takes
F = 29 or 30 cycles (2 to 3 through the write pointer synchroniser, 10 for
the fetch, 12 in ``ident`` and 5 to ``dsc_valid``). The n-th restart key of
a burst that commits in one cycle takes F + 8 (n - 1), so the third misses
40 by up to 6 cycles, the restart-collision limit of every release. The
derivative's workload meets that burst at seed 1 of the sign-off bench
(45 cycles) and at seeds 24 and 36 (43 and 42), where release 1.4's does
not (30 to 39 at seeds 1 to 40). Three changes to F were tried and none
was taken (Layout runs, run 22): removing two fetch registers or the
compare register gives F = 27, which still gives 43 for a burst in one
cycle, and fetching a key while its port writes it gives F = 21 to 22 but
lets an abandoned early fetch hold a running key past 40.

.. list-table:: outline of the derivative (first synthesis, 53% at the floorplan, 1.3:1)
   :header-rows: 1

   * - figure
     - value
   * - core
     - 1,614.72 x 2,101.68 um, 3.3937 mm2
   * - die (core and the ring margin, 20.16 um east and west, 22.68 um north and south)
     - 1,655.04 x 2,147.04 um, 3.5534 mm2
   * - utilization at the floorplan
     - 52.9% (510,322 um2 of cells and 1,285,681 um2 of macros)

Early fetch of the restart key (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 reads a restarted port's first key while the port writes it
(interface document, Derivative release 1.7). It is a functional ECO on
release 1.6's routed layout, and its RTL is ``s512/eco/rtl.patch`` after
``s512/rtl.patch``, so the proof at 256 streams still covers that patch
alone.

.. list-table:: what the change adds
   :header-rows: 1

   * - unit
     - addition
   * - ``rx_front``
     - ``wr_count_gray``, 4 flops in the port clock
   * - ``kbuf_reader``
     - count synchroniser (8 flops), restart key start, stall count, early
       fetch state, the early flag on its word pipeline
   * - ``key_fetch``
     - eight early word registers of 32 bits, each behind its own clock
       gate, the early key's state, the choice between the two sets of
       word registers into ``key_data``

The cycle counts below are estimates from the latency table, taken before
the RTL, for a restart key committed in cycle 0 with ``dsc_ready`` high.
The early key's commit is seen in cycle 2 or 3, as any commit. The read of
word 7 is issued in that cycle, so the word is captured 3 cycles later and
``ident`` can take the key at once, where a fetch of a committed key takes
10 cycles. ``ident`` and the slot then take the unchanged 12 and 5.

.. list-table:: restart key latency, estimate (core cycles)
   :header-rows: 1

   * - case
     - release 1.6
     - release 1.7
   * - restart key with nothing ahead (F)
     - 2 to 3 + 10 + 12 + 5 = 29 to 30
     - 2 to 3 + 3 + 12 + 5 = 22 to 23
   * - third of three restart keys committed in one cycle
     - F + 16 = 45 to 46
     - 38 to 39
   * - fourth of four (restart-collision)
     - F + 24 = 53 to 54
     - 46 to 47
   * - restart key alone, other ports at line rate
     - 29 to 30
     - at most 30 (up to 7 cycles for the key already in ``ident``)
   * - a restart key of another port while an early fetch waits on a
       stopped port (design review RV-4 case)
     - 44 with run 22's early fetch
     - 29 to 30, as with no early fetch

For a burst of three, the early key A is taken 3 cycles after its commit
is seen. The second key B is fetched into the main registers when its
commit is seen and is taken 8 cycles after A, once ``ident`` is free. The
third key C is fetched when B's take is due, 6 cycles after A's take, and
is taken 10 cycles later, 8 cycles after B. C thus shows at F + 16, 38 or
39 cycles, within 40. A burst of four adds one more 8-cycle step, F + 24,
which no design with a decision every 8 cycles and F above 16 can bring
to 40. That case stays with the restart-collision limit.

The bench measured these counts on the RTL (Layout runs, run 25): F of 22
to 23, 39 for the third key of a burst of three and 46 to 47 for the
fourth of four, and 29 to 30 for a restart key whose early fetch gave up.
The workload's restart latency at seeds 1 to 40 is 23 to 39, 39 at seed 1.

The early fetch of run 22 shared the main word registers, so a key of
another port committed while it waited could not be fetched until it gave
up (RV-4). Release 1.7 gives it registers of its own instead. Two other
ways were closed: letting a committed running key take the registers from
an early fetch whose commit is not yet seen delays all three keys of a
burst behind it (45 to 46 for the third), and starting the early fetch
later in the key gives back about one cycle of F per word.
