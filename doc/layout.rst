Bourree-FRER layout from clock tree to GDS
==========================================

``frer`` is routed flat on the placed database described in the floorplan
note. Five clock trees are built, timing is repaired at the slow and fast
corners, signals are routed on Metal1 to Metal5, and a repair stage on the
routed layout closes hold on extracted parasitics. The final layout is
filled with plain fill cells, written as the DEF that sign-off reads, and
merged with the kit's cell and SRAM layouts into the GDS. The block's
hand-off views are written from the same database.

Stages
------

Each stage reads the previous stage's database from the layout folder and
writes its own, as the stages up to placement do. The tool that runs each
script is named in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - result
   * - ``cts``
     - ``flow/cts.tcl``
     - port buffers, clock trees, SRAM leaves, repair at both corners
   * - ``route``
     - ``flow/route.tcl``
     - global route and its congestion report, repair, antenna repair,
       detailed route, SPEF of the routed layout
   * - ``eco``
     - ``flow/eco.tcl``
     - repair on extracted parasitics, incremental global and detailed route
   * - ``final``
     - ``flow/final.tcl``, ``flow/report_final.tcl``
     - fill, ``final.def``, netlist, SPEF per corner, timing of both modes
   * - ``gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - LEF, Liberty and SPEF per corner, SDC per mode
   * - ``route_pictures``
     - ``flow/route_picture.tcl``
     - pictures of the routed layout, its clock nets and its congestion
   * - ``check_clocks``
     - ``flow/check_clocks.tcl``
     - insertion delay and skew per domain at three corners
   * - ``check_top_metal``
     - ``flow/check_top_metal.py``
     - no TopMetal2, outline aspect

``flow/corners.tcl`` holds the corner libraries, the SPEF per corner and the
timing summary that every stage prints. The router's own commands are
called through the hooks in ``tools/``, so the layout scripts keep to
OpenROAD's commands.

Clock trees
-----------

Each of ``core_clk`` and ``rx_clk0`` to ``rx_clk3`` gets a buffer tree of
its own from its port, built from the ``sg13g2_buf`` family in sizes 1 to
16. The sinks are the registers, those behind the clock gates of
``u_ident`` included, and the SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - sinks per leaf
     - 8
     - the library's fanout limit, which sign-off holds on clocks too
   * - skew bound of the tree builder
     - 0.3 ns
     - half of the 0.6 ns allowed in a domain, the rest for routing and
       corners. Without a bound the builder spends skew on timing.
   * - non-default rule
     - the builder's default
     - a wider rule on the upper half of the levels, none at the
       registers

The builder gives each facing pair of SRAMs one leaf of its own and leaves
its six other places empty. The tree stage fills them with the registers
that capture the SRAMs' read data, found through at most 8 levels of logic
behind ``DOUT``, nearest to the clock pin first and taken in turn for the
two macros. A read then starts and ends on one leaf buffer. The write
clocks of the key buffers (``A_CLK`` on ``rx_clkN``) have no read data, so
each keeps a leaf with its macro alone.

Every port but the clocks gets a ``sg13g2_buf_2`` ahead of the tree, since
sign-off wants a buffer between each switching port and the logic. A clock
that reaches its sinks without a tree gets a buffer at its port. None of
the five does.

Once the trees stand, the stage sets ``::clock_tree_built`` and reads the
constraints again. The port budgets then count from the mean register
arrival of each clock, as in sign-off, and the repairs see them so.

Repair
------

.. list-table::
   :header-rows: 1

   * - stage
     - corners
     - parasitics
     - setup margin (ns)
     - hold margin (ns)
   * - tree
     - slow, fast
     - placement estimates
     - 0
     - 0.1
   * - route
     - slow
     - global routes
     - 0
     - 0.1
   * - repair on the routed layout
     - slow, fast
     - extracted
     - 0
     - 0.1

The SRAM inputs ask for 0.7 to 1.0 ns of hold at the slow corner, which
the margin applies on top of. Crosstalk repair stays off, as at
placement, since no limit asks for it. The constraints are the functional
ones with the test pins free, so the scan paths are repaired at the
functional period.

Routing
-------

Signals and clocks use Metal2 to Metal5 in global routing, with the layer
adjustments of the floorplan note. The detailed router may use Metal1 to
reach pins and nothing above Metal5. Antennas are repaired on the global
routes with 10% in hand, and the detailed router mends the rest.

The route stage loads the slow corner alone. With the fast corner loaded as
well, the timing-driven global router once ended its congestion rounds
early and left three times the gcell edges over the adjusted capacity
(run 03). Hold at the fast corner is repaired in the stages before and
after it.

An overflow over the real capacity stops the route stage before detailed
routing, and so does a setup miss on global routes of over 5% of the
shortest period, which the later repair could not close. Edges over the adjusted capacity alone are reported and counted
in the run records. After detailed routing the route is cleaned up once
more, which opens rings of wire that a trace of the nets would read as
faults.

Parasitics
----------

The kit's extraction rules are nominal. We extract once and write one SPEF
per corner that scales every capacitance by 1.12 (slow), 1.0 (typical) or
0.88 (fast), which is the spread of the kit's other rule sets and the
scaling that sign-off applies. Extraction runs only after the database and
DEF of a stage are written, since it drops the router's patches from the
session.

Repair on the routed layout
---------------------------

The repair stage reads the routed database and the SPEF of both corners,
repairs setup and hold in one incremental global-route session, and places
only the new and resized cells while all others are locked. Nets whose pins
changed are routed again in detail. Antenna repair and routing are repeated
up to three times while the check finds violations. In run 06 the stage
added 623 hold buffers for the fast corner and left setup as it was.

Final layout and views
----------------------

Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only. The decap cells break
the Metal1 spacing rule M1.b next to routed wires. The final stage then
counts the router's markers, antenna violations and wiring faults, writes
``final.def`` and the netlist, and extracts. Its reports read each mode as
sign-off does, with the test pins held.

``flow/gds.py`` reads the DEF in KLayout with the kit's map file and the
LEF files given by full path. A technology file finds them beside the DEF
and would drop the vias with only a warning. Cells come from the kit's
standard-cell and SRAM GDS files. IHP's pin purpose is datatype 2 and its
labels datatype 25, which the map writes directly, so no pin shapes are
copied. The script fails on a cell without layout or a port without a label.

Each corner's Liberty is written in a session that loads only that corner,
from the functional constraints without ``set_driving_cell``, which the
timing model would otherwise count into every arc. The model leaves out
the exceptions with ``-to`` (the pointer crossings), so it is tighter than
the block there. Each mode's SDC comes from a session of its own.

Checks
------

``check_clocks`` reads ``final.def`` with the SPEF of each corner, one
session per corner, and takes the late arrival of the rising edge at every
register clock pin and every clocked SRAM clock pin. The BIST clocks of the
SRAMs are tied and carry no clock. Insertion is the latest arrival, and
skew is the latest less the earliest arrival within a domain.

.. list-table::
   :header-rows: 1

   * - domain
     - insertion limit (ns)
     - skew limit (ns)
   * - ``core_clk``
     - 3.0
     - 0.6
   * - ``rx_clk0`` to ``rx_clk3``
     - 2.7
     - 0.6

``check_top_metal`` fails on any shape on TopMetal2, in the top cell or any
cell below it, and on an outline that is not one rectangle 1.3 times as tall
as wide within 1%.

Both checks were seen to fail. ``test_check_clocks`` plants capacitance 15
times too high, a leaf net to one SRAM clock pin with 40 kohm and 40 fF,
and a missing SPEF, and passes only if the check fails on each and passes
the clean layout. ``test_check_top_metal`` plants a TopMetal2 strap, a
TopMetal2 pin inside a cell, an outline 1.2 times as tall as wide and no
outline.

Results
-------

These figures are from run 06, the RTL of commit 8e355fe, made by the flow
at commit 21fa19c.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS fast (ns)
   * - ``core_clk``
     - 0.574
     - 0.392
     - 1.608
     - 0.131
   * - ``rx_clk0``
     - 2.981
     - 0.399
     - 3.823
     - 0.131
   * - ``rx_clk1``
     - 3.037
     - 0.416
     - 3.795
     - 0.137
   * - ``rx_clk2``
     - 3.046
     - 0.384
     - 3.827
     - 0.137
   * - ``rx_clk3``
     - 2.883
     - 0.414
     - 3.711
     - 0.122

This is the functional mode. No path fails, so TNS is 0 in both modes. In
shift mode the worst setup slack is 1.840 ns at the slow corner, on the
bounded reset paths, and the worst hold slack 0.129 ns at the fast corner.
Sign-off's slack check read 0.542 ns of setup and 0.117 ns of hold on the
same DEF. Its electrical, clocks, routing, antenna, placement, grid,
macros and LVS checks passed too, and the equivalence check proved the
final netlist equal to the RTL.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion slow (ns)
     - skew slow (ns)
     - skew typical (ns)
     - skew fast (ns)
   * - ``core_clk``
     - 1.604
     - 0.318
     - 0.188
     - 0.107
   * - ``rx_clk0``
     - 0.987
     - 0.233
     - 0.143
     - 0.093
   * - ``rx_clk1``
     - 1.101
     - 0.256
     - 0.161
     - 0.109
   * - ``rx_clk2``
     - 0.851
     - 0.217
     - 0.132
     - 0.084
   * - ``rx_clk3``
     - 1.107
     - 0.225
     - 0.143
     - 0.097

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, without fill
     - 35,311
   * - standard-cell area
     - 660,681 um2
   * - fill cells
     - 90,845
   * - gcell edges over the adjusted capacity at the first global route
     - 78, by 93 tracks
   * - router markers, antenna violations
     - 0, 0
   * - wire length
     - 2,593 mm
   * - wall time, clock tree to final DEF
     - 60 s

.. image:: images/route_layout.png
   :width: 60%

.. image:: images/route_clock.png
   :width: 60%

.. image:: images/route_congestion.png
   :width: 40%

The pictures come from run 08, the sign-off build at commit b655442. The
first is the routed layout without fill, the second the clock nets alone. In the congestion map each 20 um bin is coloured by the tracks
of the global-route markers over it, blue for none through green and yellow
to red for 8 or more, and the macros are grey. What is left lies at the
west mouths of the stream-table and state channels.

Open points
-----------

- The kit's DRC deck found two NW.b1 markers along the pin edges of
  ``u_stab1`` and ``u_stab3`` in run 06, where the first channel row is
  flipped and its wells came within 1.57 um of the SRAM's. The floorplan's
  pin-edge keep-out is now 2.5 um, and the deck passed in runs 07 and 08.
- One ring of wire on a signal net is left at Metal1. The route clean-up
  gives up on it, and the trace of sign-off's routing check passed with
  it.
- Over the last three runs the flow's setup slack was within 66 ps of
  sign-off's and its hold slack within 14 ps, the latter on the optimistic
  side. The flow times both corners in one session and sign-off one corner
  a session, and the reference register of the port budgets can differ
  between the two.
- Run 05 on the earlier RTL left 436 gcell edges over the adjusted
  capacity at the same channel mouths. Congestion there moves with the
  netlist, and the channel widths are the floorplan's to revisit.
