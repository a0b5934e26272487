Run 20: the 512-stream derivative, placed trial and early SRAM clocks
=====================================================================

The derivative doubles the stream table. Its netlist (``make s512_synth``)
has 25,419 cells, 6,989 of them registers, and ten macros, six of them
RM_IHPSG13_1P_512x64. At the slow corner the 512x64 read takes 6.48 ns
from the clock at a layout's slew and load, 6.81 ns with the 5% derate,
and the capture register wants about 0.28 ns of setup: 7.09 ns against
7.143 - 0.214 = 6.93 ns before any wire. We placed the derivative on a
floorplan of its own, read the placed slack with the six macros' clocks
ideal and with a planned advance, and built the tree that delivers the
advance. All figures are the flow's, at 140 MHz, in functional mode.

Floorplan
---------

The released stack would be about 2,300 um tall on a core of 2,102 um, so
the macros stand in two groups (floorplan note, section 512-stream
derivative): the six 512x64 against the east edge from the north, and the
key buffers in two pairs along the south edge with a 208 um gap between
them. Core 1,614.24 x 2,101.68 um (3.393 mm2), die 1,654.56 x 2,147.04 um
(3.552 mm2), 52.9% utilization at the floorplan.

We tried the arrangement and the channel sizing on the placed trial with
the advance modelled (first global route of the placement,
``make s512_place_route``, gcell edges over the adjusted capacity and the
tracks they lack; none was over the real capacity):

.. list-table::
   :header-rows: 1

   * - key buffers
     - channel track share
     - edges, tracks (advance modelled)
     - edges, tracks (clocks ideal)
   * - column against the west edge from the south
     - 0.75
     - 346, 574
     - not run
   * - pairs along the south edge
     - 0.75
     - 62, 95
     - 143, 195
   * - pairs along the south edge (taken)
     - 0.70
     - 125, 223
     - 91, 142

The column left a corridor of 106 um between the groups, and its
overflow stood at the mouth of the upper key-buffer channel and in the die
margin beside it. With the band, the wider channels took most of the
overflow off the mouth of the state channel (30 and 46 tracks to 7 and
11, advance modelled and clocks ideal); what is left runs
vertically beside the west end of ``u_stab2`` and in the die margin west
of ``u_kbuf2``, and the totals move with each placement more than with
the channels.

Placed trial
------------

``make s512_ideal_classes`` places with every clock ideal, ``make
s512_classes`` with the advance as latency on the six ``A_CLK`` pins.
Scan flops, the 41 clock gates, 5% derates and the full setup uncertainty
are in both. The advance of 0.40 ns was the plan; 0.45 ns is what the tree
trials below settled on.

.. list-table:: Placed, slow corner, core clock
   :header-rows: 1

   * - figure
     - clocks ideal
     - advance 0.40 ns
     - advance 0.45 ns
   * - WNS, TNS (ns)
     - -0.157, -56.269
     - -0.018, -0.018
     - +0.163, 0
   * - failing endpoints by unit
     - 240 ``u_ident``, 128 ``u_rmw``, 1 ``u_dsc_queue``
     - 1 ``u_dsc_queue``
     - none
   * - stream-table read into the compare (240 endpoints)
     - -0.157, 240 failing
     - +0.242
     - +0.293
   * - state and count read into rmw (128 endpoints)
     - -0.156, 128 failing
     - +0.244
     - +0.295
   * - east edge: dsc_ready and the queue's pop
     - -0.075, 1 failing
     - -0.018, 1 failing
     - +0.163
   * - key buffer readers
     - +0.822
     - +0.867
     - +0.877
   * - SRAM inputs
     - +3.893
     - +3.672
     - +3.680
   * - endpoints under +0.3 ns
     - 368 from -0.2 to -0.1, 1 from -0.1 to 0, 1 from 0.1 to 0.2
     - 1 under 0, 1 from 0.1 to 0.2, 370 from 0.2 to 0.3
     - 1 from 0.1 to 0.2, 338 from 0.2 to 0.3
   * - first global route (edges, tracks)
     - 91, 142
     - 125, 223
     - 74, 135
   * - standard cells
     - 29,778
     - 29,744
     - 29,747

With the clocks ideal, every read of the six macros fails by 0.16 ns and
nothing else fails but ``dsc_ready``, which moves by placement alone
(-0.075, -0.018 and +0.163 ns across the three). The reads have no logic
between ``A_DOUT`` and the capture register::

    256-bit compare, clocks ideal, -0.157 ns
      6.753  g_stab.u_stab3.u_mem/A_DOUT[47] (RM_IHPSG13_1P_512x64_c2_bm_bist)
      6.753  u_ident.entry3[239]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Tree
----

``make s512_cts s512_macro_clocks`` builds the tree on each placement and
measures it on placement estimates, one corner a session. The tree
without an advance is the release's (``make s512_ideal_cts
s512_ideal_macro_clocks``). Advance is
counted against the mean register arrival; skew and insertion are the
clock check's, over every register and SRAM clock pin.

.. list-table:: Tree stage, placement estimates (slow / typical / fast)
   :header-rows: 1

   * - figure
     - no advance
     - planned 0.40 ns
     - planned 0.45 ns
   * - advance of the six (ns)
     - 0.076-0.112 / 0.053-0.071 / 0.036-0.048
     - 0.343-0.463 / 0.224-0.338 / 0.155-0.265
     - 0.415-0.502 / 0.259-0.347 / 0.173-0.257
   * - worst read setup (ns)
     - -0.139 / +2.694 / +4.293
     - +0.062 / +2.841 / +4.406
     - +0.138 / +2.864 / +4.405
   * - core skew (ns)
     - 0.162 / 0.123 / 0.102
     - 0.511 / 0.385 / 0.315
     - 0.557 / 0.409 / 0.325
   * - insertion (ns)
     - 1.600 / 1.117 / 0.829
     - 1.970 / 1.337 / 0.970
     - 2.025 / 1.408 / 1.047
   * - hold into the six (ns)
     - +0.188 / +0.126 / +0.070
     - +0.092 / +0.099 / +0.070
     - +0.107 / +0.093 / +0.070

The builder delivers the planned latency (its message: the latency set on
6 clock pins is removed, the tree gives it now) but not evenly: the four
stream-table macros get 0.08 ns more than the state and count macros at
the slow corner, and 0.02 to 0.09 ns more at the others. At 0.40 ns the state macro got 0.343 ns and its
read +0.062 ns, short of the +0.10 ns goal, so the plan went to 0.45 ns
(``flow/s512_config.tcl``). The capture registers stay on plain leaves,
within 0.02 ns of the register mean, so the read gains the whole advance.
The advance is made of buffer delay and shrinks with it at the faster
corners, where the read has 2.8 and 4.4 ns to spare.

The window at the slow corner runs from the advance that brings the worst
read to +0.10 ns (0.377 ns) to the advance that brings core skew to
0.6 ns (0.546 ns). The six lie inside it, 0.415 to 0.502 ns. The
architecture plan's 0.47 ns upper edge assumed 0.13 ns from the capture
registers to the latest register; the tree gives 0.04 to 0.07 ns. At the
typical and fast corners the read needs no advance and the skew stays at
0.409 and 0.325 ns, so those advances (0.26 to 0.35, 0.17 to 0.26 ns) lie
inside their corners' windows, though under the plan's 0.35 ns.

Route and final layout
----------------------

With no overflow over the real capacity and setup met at the tree, the
placement with 0.45 ns went on through ``make s512_final``:

.. code-block:: text

   GRT-9010 158 gcell edges exceed the adjusted capacity by 217 tracks; all have free tracks.
   route: routed slow  core_clk  setup WNS   0.123 ns TNS    0.000 ns     0 failing, hold WNS   0.031 ns
   route: 0 router markers, 0 antenna violations, 0 wiring faults
   func slow  all       setup WNS   0.124 ns, hold WNS   0.242 ns
   func fast  all       setup WNS   1.430 ns, hold WNS   0.082 ns
   shift slow  all       setup WNS   2.044 ns, hold WNS   0.295 ns
   standard cells 33323, area 680946 um2, fill cells 83876
   decap cells 30681, 1025 pF

.. list-table:: Final layout, extracted (slow / typical / fast)
   :header-rows: 1

   * - figure
     - value
   * - advance of the six (ns)
     - 0.365-0.492 / 0.215-0.303 / 0.138-0.199
   * - worst read setup (ns)
     - +0.124 (``u_state``) / +2.846 / +4.391
   * - stream-table read, worst (ns)
     - +0.186 at the slow corner
   * - core skew, insertion (``make s512_check_clocks``, ns)
     - 0.559, 1.861 / 0.345, 1.168 / 0.232, 0.776
   * - clock slew at register and SRAM pins, typical (ps)
     - 99
   * - hold into the six (ns)
     - +0.295 / +0.189 / +0.121
   * - window at the slow corner (ns)
     - 0.342 to 0.533, the six inside
   * - hold cells, on SRAM inputs
     - 954, 837

The clock check passes all 15 rows. The worst func path at the slow
corner is the state macro's read (+0.124 ns), and the east edge has
+0.236 ns (``make s512_classes S512_CLASS_STAGE=8_final``). Release 1.5
has 1,092 of its 1,147 hold cells on SRAM inputs.

Open
----

- Core skew is 0.559 ns of the 0.6 ns allowed at the slow corner, almost
  all of it the advance. An even delivery (0.08 ns less for the stream
  table) would leave that much more room; the builder has no target per
  pin beyond the latency.
- The release's move of capture registers onto SRAM leaves moved none in
  either tree: the builder's root is a pair of inverters, and the move
  follows buffers alone. The key buffer reads kept +0.88 ns at placement
  and +1.10 ns routed, so nothing was lost here; the rule is unchanged.
- The floorplan check knows only the stack and was not run on the groups;
  no spare cells, GDS, views, equivalence or sign-off were made.
- Routes run through the die margin west of ``u_kbuf2``, since that
  channel's west end is the core edge.
