Bourree-FRER floorplan
======================

``frer`` is placed as one flat block. The ten SRAMs stand in a single stack
against the east edge of the core, one macro per row, and the logic fills a
strip about 700 um wide that runs the full height west of the stack. Pairs of
macros face each other across a channel that holds the logic next to their
pins, so the capture registers sit close to DOUT and the read-modify-write
update sits between ``u_state`` and ``u_count``.

Outline
-------

The core is sized from the synthesized netlist so that the standard cells and
the macros fill 53% of it at the floorplan. It is 1.3 times as tall as it is
wide, with the long edges west and east.

.. code-block:: text

   core area = (cell area + macro area) / 0.53
   width     = sqrt(core area / 1.3), rounded up to the 0.48 um site
   height    = 1.3 x width, rounded up to the 3.78 um row

The die adds 20.16 um on the west and east sides and 22.68 um on the south
and north sides for the power ring. Both margins are whole sites and rows, so
the routing tracks (0.48 um in x, 0.42 um in y from the die origin) line up
with the cells. The floorplan stage repeats the sum on every netlist it reads,
so the outline follows the netlist.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan estimate
     - synthesized RTL
   * - standard-cell area
     - 0.57 mm2
     - 0.476 mm2
   * - macro area
     - 0.944 mm2
     - 0.944 mm2
   * - core
     - about 1,480 x 1,930 um
     - 1,435.68 x 1,867.32 um
   * - die
     -
     - 1,476.00 x 1,912.68 um
   * - utilization at the floorplan
     - 53%
     - 53.0%

Macro stack
-----------

The stack runs north to south in this order. In each pair the upper macro
keeps R0, so its pins (all on the bottom edge, Metal2) face down into the
channel, and the lower one is mirrored (MX) so that its pins face up. The
pinless edges of neighbouring pairs stand back to back, one row apart after
rounding to the row grid. Every macro is flush with the east edge of the core.

.. list-table::
   :header-rows: 1

   * - pair
     - macro
     - size (um)
     - channel (um)
   * - ``u_kbuf0``, ``u_kbuf1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 130
   * - ``u_kbuf2``, ``u_kbuf3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 130
   * - ``u_stab0``, ``u_stab1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 110
   * - ``u_stab2``, ``u_stab3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 110
   * - ``u_state``, ``u_count``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 130

The macros add up to 1,260.6 um of height and the channels to 610 um. With the
four back-to-back gaps the stack is 1,902 um tall. The synthesized RTL gives a
core only 1,867 um tall, so the floorplan shrinks every channel by the same
share until the stack fits (93% here, giving 123.9, 104.2 and 123.1 um). It
stops with an error below 85%, where the outline itself has to change. The
macros are found by their master names and placed by the wrapper's instance
name, so a change in the netlist's hierarchy separator does not move them.

The channels are sized from the nets that leave them westward. Each macro
pair brings its functional pins into its channel. Tied pins (BIST, byte masks,
DLY) take a tie cell each and stay local.

.. list-table::
   :header-rows: 1

   * - channel
     - functional nets
     - horizontal tracks after the routing adjustments
   * - key buffers, 130 um
     - 2 x 86 = 172
     - 155 on Metal3 and 263 on Metal5
   * - stream table, 110 um
     - 2 x 140 = 280
     - 131 on Metal3 and 223 on Metal5
   * - state and counters, 130 um
     - 2 x 140 = 280, and the descriptor queue
     - 155 on Metal3 and 263 on Metal5

The plan gave the stream-table channels 90 um, which is 289 tracks for 280
nets before the channel's own logic. Global routing of the first placement
overflowed at the mouths of both stream-table channels, so we widened them to
110 um (see First placement).

Keep-outs
~~~~~~~~~

- Rows stop 10 um short of the west and east edges of each macro and 1 um
  short of its pin edge.
- A hard placement blockage 10 um deep runs along the pinless edge of each
  macro (the north edge of an R0 macro, the south edge of an MX one).
- Each channel gets a placement blockage with a 50% density cap. The
  legalizer reads a capped blockage as a hard one and would empty the
  channels, so the caps are removed after the last global placement.
- The macros block Metal1 to Metal4 by their LEF obstructions. Only Metal5
  crosses them.

The IHP SG13G2 cells need no well taps, so the floorplan places none.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The regions are computed from the placed stack, never
typed as coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - region
   * - west
     - ``rx_clkN``, ``rx_rst_nN``, ``rxN_*``
     - four equal slices of the core height, port 0 northmost
   * - north
     - ``cfg_*``
     - over the logic strip
   * - east
     - ``dsc_*``
     - the mouth of the ``u_state``/``u_count`` channel
   * - east
     - ``core_clk``, ``core_rst_n``
     - the middle 20 um of the ``u_stab0``/``u_stab1`` channel
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - under the logic strip

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - rails on every row
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps over each SRAM, crossing its Metal4 supply pins
     - 2.2
     - 20
   * - TopMetal1
     - vertical straps over the whole core, also the block's supply pins
     - 4.0
     - 75.6
   * - Metal5 and TopMetal1
     - ring 4.5 um outside the core
     - 5.0
     -

Nothing is drawn on TopMetal2, which belongs to the chip. The rails connect
straight up to TopMetal1. Metal5 carries no straps over the logic, where it
is the top signal layer. Over the SRAMs the Metal5 straps take ``VDD!``,
``VDDARRAY!`` and ``VSS!`` from their Metal4 stripes and hand them to the
TopMetal1 straps. Their 20 um pitch is under the height of the shortest
supply stripe (``VDD!``, 38.8 um on the single-port macro), so both halves of
the VDD pins are crossed in either orientation. Rails that run on past their
last strap next to the stack get short straps of their own. The grid stage
fails unless both nets pass the grid connectivity check and every supply pin
of every SRAM has a Metal4 to Metal5 via of its net.

IR drop
~~~~~~~

The limit is 3% of the supply on each rail, 32 mV at the slow corner's
1.08 V. The placed RTL draws 64 mW at the slow corner with the default
activity, and the read-modify-write engine is still missing from it. We size
the grid for 130 mW, of which the standard cells draw about 105 mW (97 mA).

- The logic strip is crossed by about nine VDD straps, so one strap carries
  about 11 mA. A 4 um TopMetal1 strap over the 1,867 um core height is
  0.021 x 1867 / 4 = 9.8 ohm. Fed only at its two ends by the ring, with the
  load spread along it, it drops I R / 8 = 13.5 mV, 1.3%.
- A rail of 0.44 um Metal1 has 0.31 ohm/um and carries about 0.56 uA/um.
  Between straps 75.6 um apart it drops about 0.1 mV.
- A via stack from Metal1 to TopMetal1 carries about 42 uA, under half a
  millivolt.

The bound is 1.3% with the straps fed at their ends alone. A 2.2 um strap
would have given 2.3%, too close to the limit once the local density is
counted, hence 4 um. The static analysis of the placed RTL found 4.7 mV on
VDD and 5.5 mV on VSS (0.44% and 0.51%).

Scan chains
-----------

Every flop becomes a scan flop once the floorplan is made, before the power
grid is built. The swap keeps each register's instance name, which the
constraints use to find the synchroniser stages. Chains are stitched after
the first global placement, each within one clock domain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
   * - 0 to 7
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8 + N
     - ``rx_clkN``
     - ``scan_in[8+N]``, ``scan_out[8+N]``

- The clock pin of each flop is traced back through buffers and clock gates
  to its port, which gives its domain. A flop on any other clock stops the
  stage.
- The core flops are cut by x into eight columns of equal count. Within a
  column, and within each port domain, the flops follow a Hilbert curve over
  their bounding box. The curve keeps neighbours close and both of its ends
  lie on the south side of the box, near the scan pins.
- A chain that would end on a synchroniser's first stage (``stage1_q``) has
  its last other flop moved to the end.
- ``scan_out`` is tied low in the netlist. The stitch moves each port to the
  end of its chain and removes the tie logic that drove it.
- ``scan_en`` drives every scan enable. Repair then builds its buffer tree
  within the library's fanout limit of 8.

Flow
----

Each stage is one script that reads the previous stage's database and writes
its own database and DEF under ``build/pnr``. The settings are OpenROAD
commands and variables, grouped by stage in ``flow/config.tcl``, with four
threads. The make targets and the tool that runs each script are in
``tools/``. A stage reruns only when the content of one of its inputs
changes.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - outline, tracks, macro stack, keep-outs, pins
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - scan flops
   * - ``pdn``
     - ``flow/pdn.tcl``
     - power grid and its checks
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - timing-driven global placement, scan stitch, incremental placement,
       design repair, legalization, ``frer_place.v``
   * - ``place_report``
     - ``flow/report_place.tcl``
     - slow-corner timing in functional mode, static IR drop, runtimes
   * - ``place_pictures``
     - ``flow/picture.tcl``
     - layout and density pictures
   * - ``check_floorplan``
     - ``flow/check_floorplan.tcl``
     - the checks below

Crosstalk repair is turned off, since no limit asks for it. The timing report
reads the constraints as sign-off does (test pins held), with the 5%
derates, the full clock uncertainty, scan flops and clock gates, and ideal
clocks.

Checks
~~~~~~

``check_floorplan`` reads the floorplan and placed DEFs and the flow's
settings. It fails on any of these:

- utilization at the floorplan outside 53% +-1 point, or an aspect ratio other
  than 1.3,
- a macro out of order, in the wrong orientation, off the east edge, or with a
  channel more than 4 um over its setting or under 85% of it,
- a standard cell within 10 um of a pinless macro edge, or unplaced,
- a channel filled above its cap by more than 5 points,
- a pin off its edge or region, or the ports out of order on the west edge,
- a signal pin or wire outside Metal1 to Metal5, a supply pin off TopMetal1,
  or any shape on TopMetal2,
- a plain flop left, a chain that is broken, crosses a domain, ends on a
  ``stage1_q`` flop or misses its ports, a scan flop on no chain, or a
  ``scan_en`` net over eight loads.

``test_check_floorplan`` plants six faults in copies of the layouts (a
flipped macro, a pin on the wrong edge, a chain ending on a first stage, a
cell in a keep-out, a supply shape on TopMetal2, a shrunk core) and passes
only if the check fails on each and passes the clean layouts.

First placement
---------------

The RTL still lacks the read-modify-write engine, so this run placed the
synthesized RTL with a stand-in for that unit (24,146 cells, 6,334
registers). Its figures say more about the flow than about the final
design. The pictures were made by the flow at commit 960f4bb.

.. image:: images/floorplan_layout.png
   :width: 60%

.. image:: images/floorplan_density.png
   :width: 60%

In the density map each 20 um bin is coloured by its cell area, blue for
empty through green and yellow to red for full, and the macros are grey. The
strip sits near the 60% target and leaves its north-west corner empty. The
channels hold 16% to 27% of their area, under the 50% cap. After placement
there are 30,558 standard cells (611,262 um2), with the scan flops, 2,250 tie
cells for the SRAMs' fixed pins and the repair buffers.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ns)
     - failing endpoints
     - hold WNS (ns)
   * - ``core_clk``
     - -0.025
     - 1
     - -0.630
   * - ``rx_clk0``
     - 3.067
     - 0
     - -0.501
   * - ``rx_clk1``
     - 2.882
     - 0
     - -0.425
   * - ``rx_clk2``
     - 3.274
     - 0
     - -0.455
   * - ``rx_clk3``
     - 3.061
     - 0
     - -0.167

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - floorplan
     - 0.32
   * - scan swap
     - 0.07
   * - power grid
     - 0.37
   * - placement
     - 6.06

The one failing ``core_clk`` endpoint is in the descriptor queue, reached
from ``dsc_ready``. The pin is on the east edge at the mouth of the
``u_state``/``u_count`` channel, while the queue was placed in the strip
about 1 mm to the west. Every hold miss ends at an SRAM input, whose library hold
time is 0.7 to 1.0 ns. Hold repair after the clock tree pads these. The
twelve chains hold 384 to 600 flops each and 189 mm of scan wire.

Global routing of this placement overflows 140 gcell edges by 167 tracks,
at the mouths of the stream-table channels and of the state channel, which
are at 93% of plan here.

The changes below were measured on an earlier stand-in netlist of 31,144
cells, whose core left the channels at their full plan.

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - stream-table channels 90 to 110 um
     - 254 gcell edges over capacity by 361 tracks
     - 10 edges by 10 tracks
   * - scan order, 30 um bands to Hilbert curve
     - 661 mm of scan wire
     - 242 mm
   * - short straps on rail ends beside the stack
     - worst VDD drop 15 mV
     - 4.4 mV
   * - channel caps removed before legalization
     - channels emptied, 992 um largest move, wire length +47%
     - 130 um largest move, +1%

Open points
~~~~~~~~~~~

- The figures must be taken again once the read-modify-write engine is in.
  The channel widths and caps should then be read again from its density map
  and global routes.
- The stack needs 35 um more core height than 53% and 1.3 give on the
  synthesized RTL. The channels absorb it for now, at the cost of the
  congestion above.
- A region that holds ``u_dsc_queue`` in the state channel took the
  ``dsc_ready`` path from -0.03 to +0.31 ns in a trial, but the push path
  from the read-modify-write stand-in in the strip then missed by 0.46 ns. The
  two units together need 115% of the channel. The flow sets no region
  until the engine's size is known.
- The interactive viewer's density map cannot be saved in a batch run, so
  ``flow/picture.tcl`` bins the cells itself.
- Hold at the SRAM inputs, the clock trees and routing are later stages.

512-stream derivative
---------------------

The derivative in ``s512/`` doubles the stream table. The four stream-table
macros and the state and count macros become
RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um, pins on the bottom
edge like the 256x64), and the key buffers stay RM_IHPSG13_2P_256x32. Its
settings are ``flow/s512_config.tcl``, read after ``flow/config.tcl``, and
its stages are the ``s512_*`` targets of ``s512/layout.mk``, in
``build/s512/pnr``.

Outline
~~~~~~~

The outline follows the same sum as the release's.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area (synthesis of the RTL freeze, 25,546 cells)
     - 510,322 um2
   * - macro area (ten macros)
     - 1,285,681 um2
   * - core
     - 1,614.72 x 2,101.68 um, 3.3937 mm2
   * - die (20.16 and 22.68 um margins)
     - 1,655.04 x 2,147.04 um, 3.5534 mm2
   * - utilization at the floorplan
     - 52.9%

The released stack does not fit. With the 191 um macros and 110 to 130 um
channels it would be about 2,300 um tall against the core's 2,102 um, and
the channels cannot shrink, since the stream-table channels overflowed at
90 um and now carry a ninth address bit.

Macro groups
~~~~~~~~~~~~

The setting ``macro_groups`` replaces the stack when it is not empty. Each
group names the core edge it stands against, the end it starts from and
its facing pairs, and every macro of the netlist must be in one group.
Pairs keep the stack's orientations (R0 above, MX below, pins into the
channel).

- An east or west group is flush with its edge and stacks its pairs from
  its north or south end, back to back one row apart.
- A north or south group sets its pairs side by side along its edge, the
  outer ones flush with the west and east edges and the rest of the width
  in equal gaps between them. Every channel then opens into a gap.

The derivative has two groups.

.. list-table::
   :header-rows: 1

   * - group
     - macros, north to south or west to east
     - place (um)
   * - stream, east edge from the north
     - ``g_stab.u_stab0``/``u_stab1``, ``g_stab.u_stab2``/``u_stab3``,
       ``g_state.u_state``/``u_count``
     - 784.48 x 1,518.12 at (849.60, 604.80)
   * - key, south edge, spread
     - ``u_kbuf2``/``u_kbuf3``, ``u_kbuf0``/``u_kbuf1``
     - 1,613.87 x 352.43 at (20.16, 22.68), a 208 um gap between the
       pairs

The stream group stands by the compare, the update engine and the
descriptor queue, and the key buffers lie under the port fronts with
their channels opening into the gap, where the readers and the key fetch
sit. A band of 230 um runs between the groups over the full width, and
the logic strip west of the stream group is 819 um wide.

A first trial stood the key buffers as a column against the west edge
from the south. The groups then overlapped by 99 um of height, joined only
by a corridor 106 um wide, and the first global route of the placed trial
put 346 gcell edges over the adjusted capacity by 574 tracks, most at the
mouth of the upper key-buffer channel and in the die margin beside it.
The band gave 62 edges by 95 tracks on the same netlist.

Channels
~~~~~~~~

A channel is as high as the larger of two needs, rounded up to rows.

- Nets: Metal3 and Metal5 run horizontally, with 0.5 and 0.85 of their
  0.42 um tracks free after the routing adjustments, 3.21 tracks per um
  of height. The functional nets of the two macros (tied pins aside) may
  take 70% of them (``channel_track_share``), 0.444 um a net. The
  release's stream-table channels routed at 79% (280 nets in 110 um) and
  overflowed at 97% (90 um). In the derivative's trial 75% still left
  overflow at the mouth of the state channel, and 70% took most of it
  away.
- Cells: the cells that drive the macros' inputs and those that their
  outputs drive, under the channel's 50% density cap along the macro's
  length.

.. list-table::
   :header-rows: 1

   * - channel
     - pins, nets
     - for the nets (um)
     - for the cells (um)
     - height (um)
   * - ``u_stab0``, ``u_stab1``
     - 282, 269
     - 119.6
     - 33.4
     - 122.40
   * - ``u_stab2``, ``u_stab3``
     - 266, 253
     - 112.4
     - 31.4
     - 114.84
   * - ``u_state``, ``u_count``
     - 282, 269
     - 119.6
     - 33.5
     - 122.40
   * - ``u_kbuf2``, ``u_kbuf3`` and ``u_kbuf0``, ``u_kbuf1``
     - 172, 169
     - 75.1
     - 23.1
     - 78.49

Nets shared by two pins count once. The height is that of the gap between
the two macros once each is on the row grid. The keep-outs, channel caps,
power grid and taps are the release's.

Pins
~~~~

The pins keep the release's edges and order. The regions are computed
from the placed groups: the west ports share the longest stretch of the
west edge that no macro stands against (385.11 to 2,124.36 um, four
slices of 434.8 um, port 0 northmost), the north pins take the stretch
west of the stream group (20.16 to 839.60 um) and the south pins the gap
between the key-buffer pairs (732.99 to 921.20 um). ``dsc_*``, now with
``dsc_handle[8]``, stand at the mouth of the state channel on the east
edge, and ``core_clk`` and ``core_rst_n`` in the middle 20 um of the
``u_stab0``/``u_stab1`` channel, as in the release. The pin placer places
them within these regions.

Checks
~~~~~~

With ``macro_groups`` set, ``check_floorplan`` checks the groups in place of
the stack. The keep-outs, channel caps, layers, scan chains and the
floorplan's utilization are checked as in the release. It fails on any of
these:

- a macro that is not found by its unit name as the floorplan finds it, a
  macro in no group, or a pair out of its orientations (R0 above, MX
  below),
- a macro off its group's edge. In an east or west group every macro must
  be within 1 um of the edge. In a north or south group the macro at the
  edge must be, and its partner must stand in line with it. The first pair
  of an east or west group must reach its end of the core (within one
  row), and the outer pairs of a north or south group the west and east
  edges,
- a channel lower than planned or more than one row higher,
- back-to-back pairs more than 8 um apart, side-by-side pairs or two
  groups less than two halos (20 um) apart,
- a west port, north pin or south pin outside the longest stretch of its
  edge that no macro stands against, a ``dsc_*`` pin (``dsc_handle[8]``
  among them) outside the mouth of the state channel, or the clock and
  reset pins outside the ``u_stab0``/``u_stab1`` channel.

The planned height is sized again from the nets and cell area that the
floorplan logs for each channel (``1_floorplan.log`` beside the DEF),
the way the floorplan sizes it, and the log's figure for the nets must
agree. A missing log fails every channel.

``s512_test_check_floorplan`` plants the release's faults that apply to
the derivative (a flipped ``u_kbuf1``, a west pin on the south edge, a
chain ending on a first stage, a cell in the keep-out of
``g_stab.u_stab1``, a supply shape on TopMetal2, a shrunk core) and six of
the groups' own.

.. list-table::
   :header-rows: 1

   * - fault
     - planted
     - failing check
   * - ``group_edge``
     - ``g_stab.u_stab2`` moved 19.2 um west, off the east edge
     - ``macros:g_stab.u_stab2:edge``
   * - ``group_channel``
     - ``g_stab.u_stab1`` one row up, the channel 118.62 um against 120.96
     - ``macros:g_stab.u_stab0:channel``
   * - ``groups_apart``
     - the stream group 220 um down, 9.69 um above the key group
     - ``groups:stream/key:apart``
   * - ``loose_macro``
     - ``u_kbuf3`` renamed to ``u_kbuf9``
     - ``macros:grouped``
   * - ``dsc_side``
     - ``dsc_handle[8]`` on the north edge
     - ``pins:sides``
   * - ``cfg_region``
     - ``cfg_in_valid`` on the north edge over the stream group
     - ``pins:sides``
