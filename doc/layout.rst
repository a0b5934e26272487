Bourree-FRER layout from clock tree to GDS
==========================================

``frer`` is routed flat on the placed database described in the floorplan
note. Five clock trees are built, timing is repaired at the slow and fast
corners, signals are routed on Metal1 to Metal5, and a repair stage on the
routed layout closes hold on extracted parasitics. Decap cells are placed
before detailed routing, and the final layout is filled with plain fill
cells, written as the DEF that sign-off reads, and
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
       decap cells, detailed route, SPEF of the routed layout
   * - ``eco``
     - ``flow/eco.tcl``
     - repair on extracted parasitics, incremental global and detailed route,
       removal of rings of wire
   * - ``final``
     - ``flow/final.tcl``, ``flow/report_final.tcl``
     - fill, ``final.def``, netlist, SPEF per corner, timing of both modes
   * - ``gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - the hand-off views (Integration notes, Views)
   * - ``check_views``
     - ``flow/check_views.tcl``
     - the Liberty model and abstract read back against the routed netlist
   * - ``cell_classes``
     - ``flow/report_cells.tcl``
     - cells of each stage by class
   * - ``scan_hold``
     - ``flow/report_scan_hold.tcl``
     - hold of the shift paths at the fast corner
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

Early SRAM clocks
~~~~~~~~~~~~~~~~~

A layout can give the SRAMs of one master their clocks early by a planned
advance (``macro_clock_advance`` and ``macro_advance_master``, off in every
release). Until the tree stands, ``layout.sdc`` times their ``A_CLK`` pins
that much early as clock latency, so that placement and its repairs see
the read as the tree will deliver it. The tree builder then builds that
latency as skew on purpose and removes it (its option is named in
``tools/``), and the constraints read after the tree take it off the pins
for good. The capture registers of these SRAMs stay on plain leaves: moved
onto the SRAMs' early leaves they would be early too, and the read would
gain nothing.

The 0.6 ns skew limit of the clock check counts the SRAM clock pins, so
the advance must stay under 0.6 ns less the spread from the register mean
to the latest register. ``flow/report_macro_clocks.tcl`` measures, one
corner a session, on the tree stage's placement estimates or on the final
layout's SPEF: the clock check's skew and insertion over every register
and SRAM clock pin, each early SRAM's advance against the register mean,
its read's setup, its capture registers' arrival and the hold of its
input paths.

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
placement, since no limit asks for it. Every stage reads ``func.sdc`` and
then ``layout.sdc``, which frees the test pins, so the scan paths are
repaired at the functional period (Constraints, Test pins).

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
shortest period, which the later repair could not close. Edges over the
adjusted capacity alone are reported and counted in the run records. After
detailed routing the route is cleaned up once more, which opens most rings
of wire that a trace of the nets would read as faults.

Decoupling capacitance
----------------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed after
antenna repair and before detailed routing, so that the router sees their
Metal1. Placed after routing, as fill, they broke M1.b next to routed
wires. The target is 1 nF, about four times the capacitance that the
workload switches in a cycle (222 pF from 44.7 mW at 1.2 V and 140 MHz,
run 09), and it takes about a third of the free core area. The insertion
follows the IR drop of the grid. Every clock buffer then gets a
``sg13g2_decap_4`` on each side where its row is still free, since it
switches in every cycle. The cells' capacitance comes from a small-signal
simulation of the kit's cell netlists at the typical corner and 1.2 V
(``make decap_capacitance``): 35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for
``sg13g2_decap_4``.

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

A ring of wire through a cell's pin can outlast the route clean-up and a
reroute of its net in place, since the router finds the same way into the
pin. The stage reads every fault of the wiring trace, mirrors the cell
whose pin holds the ring in its row, and routes that cell's nets again.
In run 09 one such ring stood on ``net5032`` through the output of
``rebuffer5032``. In run 10 it was removed this way, and the router's check
and sign-off's routing check passed after it.

Final layout and views
----------------------

Fill uses ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, in the space that the
decap cells left. The final stage then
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

Cells by class
--------------

The 25,399 standard cells of the synthesized netlist become 35,187 in the
final layout of run 10, decap and fill aside (``make cell_classes``, which
classes each cell by its master and by the name that the repair or the
tree builder gave it).

.. list-table::
   :header-rows: 1

   * - class
     - synthesized
     - placed
     - final
     - added by
   * - logic and registers, clock gates
     - 24,071
     - 23,580
     - 23,429
     - placement drops inverter pairs, the repairs remap a few gates
   * - synthesis buffers
     - 1,314
     - 0
     - 0
     - dropped by timing-driven placement
   * - placement buffers and inverters
     - 0
     - 5,597
     - 5,577
     - timing-driven placement, under the fanout limit of 8 and timing
   * - fanout buffers
     - 0
     - 318
     - 1,158
     - repair at placement, 840 more on global routes
   * - tie cells
     - 14
     - 2,254
     - 2,254
     - one for each tied SRAM pin (bit masks, BIST and delay pins)
   * - clock buffers
     - 0
     - 0
     - 1,092
     - the five trees
   * - port buffers
     - 0
     - 0
     - 174
     - one at each switching port
   * - hold cells
     - 0
     - 0
     - 1,501
     - 556 in the tree stage, 229 on global routes, 716 after extraction
   * - antenna diodes
     - 0
     - 0
     - 2
     - antenna repair

Of the 9,788 added cells, buffering under the library's fanout limit of 8
(the placement and fanout buffers less the synthesis buffers) accounts for
5,421 and the tie cells for 2,240. Hold cells are 1,501, and 1,123 of them
sit on chains that end on SRAM inputs, which ask for 0.7 to 1.0 ns of hold
at the slow corner. Hold on the SRAM inputs is therefore 11% of the growth
and not its cause, so the clock tree was left as it is.

The final layout also holds 30,299 decap cells (1,013 pF, Decoupling
capacitance), 4,556 of them within 10 um of a clock buffer, and 62,491
fill cells.

Checks
------

``check_clocks`` reads ``final.def`` with the SPEF of each corner, one
session per corner, and takes the late arrival of the rising edge at every
register clock pin and every clocked SRAM clock pin. The BIST clocks of the
SRAMs are tied and carry no clock. Insertion is the latest arrival, and
skew is the latest less the earliest arrival within a domain. At the
typical corner the check also holds the slew at each of these pins to
150 ps, the SRAM clock pins included, which sign-off's clock check does not
read.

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
times too high, a leaf net to one SRAM clock pin with 40 kohm and 40 fF
(which must fail on skew, and on the slew at that pin), and a missing
SPEF, and passes only if the check fails on each and passes the clean
layout. ``test_check_top_metal`` plants a TopMetal2 strap, a
TopMetal2 pin inside a cell, an outline 1.2 times as tall as wide and no
outline.

Results
-------

These figures are from run 10, the fresh build of commit 2e09fe7 on the
frozen RTL (Layout runs). The first table is the flow's own reading of the
functional mode after the final stage.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS slow (ns)
     - hold WNS slow (ns)
     - setup WNS fast (ns)
     - hold WNS fast (ns)
   * - ``core_clk``
     - 0.332
     - 0.241
     - 1.507
     - 0.098
   * - ``rx_clk0``
     - 3.232
     - 0.399
     - 3.819
     - 0.129
   * - ``rx_clk1``
     - 3.293
     - 0.394
     - 3.821
     - 0.125
   * - ``rx_clk2``
     - 3.205
     - 0.397
     - 3.802
     - 0.134
   * - ``rx_clk3``
     - 2.855
     - 0.424
     - 3.705
     - 0.126

No path fails, so TNS is 0 in both modes. In shift mode the worst setup
slack is 2.181 ns at the slow corner, on the bounded reset paths, and the
worst hold slack 0.098 ns at the fast corner. Sign-off read 0.293 ns of
setup and 0.088 ns of hold on the same layout and passed every check.

The second table is ``make check_clocks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion slow (ns)
     - skew slow (ns)
     - skew typical (ns)
     - skew fast (ns)
   * - ``core_clk``
     - 1.703
     - 0.290
     - 0.182
     - 0.120
   * - ``rx_clk0``
     - 0.977
     - 0.244
     - 0.153
     - 0.100
   * - ``rx_clk1``
     - 0.971
     - 0.240
     - 0.150
     - 0.100
   * - ``rx_clk2``
     - 0.975
     - 0.235
     - 0.144
     - 0.093
   * - ``rx_clk3``
     - 1.155
     - 0.216
     - 0.135
     - 0.090

.. list-table::
   :header-rows: 1

   * - figure (run 10)
     - value
   * - standard cells, without fill and decap
     - 35,187
   * - standard-cell area
     - 660,658 um2
   * - decap cells
     - 30,299 (1,013 pF)
   * - fill cells
     - 62,491
   * - gcell edges over the adjusted capacity at the first global route
     - 40, by 51 tracks
   * - router markers, antenna violations, wiring faults
     - 0, 0, 0
   * - wire length
     - 2,608 mm
   * - wall time, clock tree to final DEF
     - 46 s

.. image:: images/route_layout.png
   :width: 60%

.. image:: images/route_clock.png
   :width: 60%

.. image:: images/route_congestion.png
   :width: 40%

The pictures come from run 10. The first is the routed layout without fill,
the second the clock nets alone. In the congestion map each 20 um bin is
coloured by the tracks of the global-route markers over it, blue for none
through green and yellow to red for 8 or more, and the macros are grey.
What is left lies at the west mouths of the stream-table and state
channels.

Restart ECO
-----------

Release 1.1 changes key fetch, the key buffer readers and ident by an ECO
on release 1.0's final database (Layout runs, runs 12 and 13). The stage
``flow/eco_restart.tcl`` takes the edits that ``flow/eco_netlist.py``
derives from the patched synthesis, removes the plain fill, places the new
cells beside their neighbours with every other cell locked, clears decap
within 25 um of them, hangs each new flop on the nearest clock leaf under
the fanout limit of 8 and stitches it into its clock's chain, repairs
timing with 0.5 ns of setup in hand, reroutes the touched nets and writes
``6_route.odb`` in the ECO's folder (``build/eco/pnr``). The release's
repair, final, GDS and view stages then run there unchanged. Its settings
are in ``flow/eco_config.tcl``.

- The ECO's decap is 901 pF, 99 pF under the release's target, because
  the cells that gave way were not put back. This note said that the
  legalizer inserts decap only into a layout without it. Tried in release
  1.2's work, the legalizer's insertion did not refuse, but it placed decap
  over routed Metal1 (Restart mark ECO below).
- The frozen check's exceptions are written by ``flow/eco_frozen.py`` from
  the two final DEFs and kept in ``signoff/frer_eco_frozen.toml``; sign-off
  compares the committed table with the built one.

Restart mark ECO
----------------

Release 1.2 runs the same stage on release 1.1's final database, with the
start database, patches, settings and folder (``build/eco2/pnr``) as make
parameters (``ECO=eco2``, targets ``eco2_*``). Its settings,
``flow/eco2_config.tcl``, take release 1.1's and switch on two steps that
release 1.1 does not run, so release 1.1 rebuilds to the same DEF:

- A flop that the patched RTL removes leaves its chain, and what it drove
  (the next flop or a hold buffer on the way) takes its scan input.
- Even core chains (``flow/scan_rebalance.tcl``). The release stitches the
  core chains column by column, so they join end to end into one order. The
  stage cuts that order again into eight even shares, each cut placed where
  it adds the least wire and not on a synchroniser's first stage, and
  reconnects only the links that change. No flop moves. Release 1.1's
  chains of 601 to 643 flops (698 with release 1.2's new flops) became 614
  or 615, with 21 links moved and 1.4 mm of scan wire added (run 14).
- Decap back to the target (``flow/eco_decap.tcl``), after repair and
  before detailed routing. The legalizer's own insertion, tried on a copy of
  release 1.1's layout with all decap taken out, placed 1 nF but put 3,026
  cells within the Metal1 spacing of existing signal wiring, and the router
  reported 7,119 Metal1 spacing violations in its first pass and rerouted
  1,691 untouched nets to clear them. The refill instead places decap only
  in free row sites whose box, widened by the Metal1 spacing, touches no
  Metal1 or Via1 shape of a routed signal net: sites that held decap in the
  start layout first, then other free sites spread over the core. Run 14
  placed 2,721 decap_8 and 277 decap_4 cells, from 898 pF to 1,000 pF, and
  the router ended with no marker.
- New leaf buffers for far flops. Release 1.2's 60 new flops sit by the
  key buffer readers, whose clock leaves already hold 8 sinks, the
  library's fanout limit. Hung on the nearest leaves with room, 450 um and
  more away, they took those leaves' clock slew to 161 to 275 ps at the
  typical corner, over sign-off's 150 ps. A flop with no leaf with room
  within 100 um now gets a leaf buffer beside it (the master of the nearest
  leaf buffer), on the parent net of the nearest leaf whose parent has
  room, and far flops within reach share it. Run 14 added 8 such buffers,
  and the frozen table lists them beside the new flops. The worst clock
  slew is 115.6 ps at the typical corner.

- The ring repair of the release's repair stage is one procedure
  (``flow/ring_repair.tcl``) that the repair stage and the ECO stage
  source.

The routed layout and the congestion map of release 1.2 (run 14) are
``doc/images/eco2_route_layout.png`` and
``doc/images/eco2_route_congestion.png``. The changes are local to the
readers and do not show at that scale.

Where area and power go in release 1.2
--------------------------------------

Release 1.2 is release 1.0's layout with two functional ECOs on top. The
table splits its final layout by class, from sign-off's power report of
run 14 (``power/instances.tsv``, typical corner, the bench's workload) and
the cells' LEF areas. ``flow/power_classes.py`` writes it.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - SRAM macros
     - 10
     - 944,150
     - 1.052
     - 0.006
     - 1.060
   * - registers
     - 6,455
     - 410,156
     - 29.036
     - 0.232
     - 29.272
   * - clock gates
     - 4
     - 123
     - 0.008
     - 0.000
     - 0.008
   * - clock leaf buffers
     - 900
     - 14,804
     - 4.165
     - 5.155
     - 9.320
   * - clock buffers above the leaves
     - 200
     - 4,661
     - 1.583
     - 2.147
     - 3.730
   * - logic
     - 17,699
     - 163,292
     - 0.181
     - 0.563
     - 0.746
   * - placement buffers and inverters
     - 7,160
     - 54,915
     - 0.194
     - 1.044
     - 1.240
   * - fanout buffers
     - 1,232
     - 9,419
     - 0.035
     - 0.104
     - 0.140
   * - port buffers
     - 174
     - 1,571
     - 0.038
     - 0.247
     - 0.285
   * - hold cells
     - 1,625
     - 15,187
     - 0.016
     - 0.007
     - 0.023
   * - tie cells
     - 2,254
     - 16,359
     - 0
     - 0
     - 0
   * - decap and fill
     - 94,144
     - 990,744
     - 0
     - 0
     - 0.022

Power is clocking. The registers take 29.3 mW, nearly all of it internal
power at the clock pin (the data pins switch 0.23 mW), and the clock
network takes 13.1 mW, of which 9.3 mW is the leaf buffers driving the
clock pins. Logic, buffers and the SRAMs together take 3.5 mW. Only the
four mask banks of ``ident`` (932 flops) sit behind clock gates, and
their enable (``mask_we``) is true in one cycle each of the workload's
28,949 core cycles. Every other flop is clocked in every cycle, whether it
loads or not.

The 37,705 standard cells are 26,288 synthesized ones and these additions:

- Placement buffers and inverters (7,160), added by timing-driven
  placement and its repair under the library's fanout limit of 8. The
  largest trees in a fresh layout of the same RTL are the reset pins of
  the 4,395 flops without a reset, which one tie cell drove through 873
  buffers, the core reset behind its test-mode multiplexer (1,862 reset
  pins, 370 buffers), and the candidate selects of ``ident``'s table read
  (``u_ident.cand``, up to 527 pins each). Of 4,953 such buffers 2,664 are
  the least that the fanout limit needs.
- Tie cells (2,254), one for each tied SRAM pin: the BIST inputs and
  masks tied low, the byte masks and delay pins tied high.
- Hold cells (1,625; 1,501 in release 1.0, of which 1,123 end on SRAM
  inputs). An SRAM input asks for 0.33 ns of hold at the fast corner and
  0.83 ns at the slow one, more than a register's clock-to-output (0.17
  and 0.45 ns), so a register that drives an SRAM input directly needs two
  or three buffers. For example ``u_ident.addr_q[3]`` reaches
  ``u_stab0`` ``A_ADDR[3]`` through three.
- Fanout buffers (1,232), from the repair on placement and on global
  routes, against slew and capacitance on long nets.
- Clock buffers (1,100), the five trees under the fanout limit of 8: 900
  leaves for 6,455 flops and ten SRAMs.
- Port buffers (174), one for each switching port, which sign-off asks for.

Recovery measures
-----------------

Each measure was tried on the full design of release 1.3 and judged on the
layout's own report and on sign-off's power check (Layout runs, run 15).
The figures below are the measure's own effect on the layout it was tried
on.

.. list-table::
   :header-rows: 1

   * - measure
     - reason
     - expected
     - measured
     - taken
   * - clock gates on wide registers whose loads are rare (RTL patch,
       design review CG-1)
     - flops clocked in every cycle take 4.5 uW each
     - 6 mW or more
     - 45.9 to 20.9 mW; 26,288 to 21,976 synthesized cells, since the
       enable multiplexers go
     - yes
   * - shared tie cells, at most 8 pins spanning 60 um in one band of
       rows, and the constant buffer trees taken apart
     - one tie for each SRAM pin, 873 buffers behind one tie
     - about 2,000 cells
     - 2,254 ties and 873 buffers become 878 ties
     - yes
   * - leaf buffers on buf_2 where the slew at each clock pin stays under
       0.18 ns at the slow corner on placement estimates, SRAM leaves
       excepted (0.2 ns at first, design review SR-2)
     - a buf_4 spends twice a buf_2's internal energy on each edge
     - 2 mW
     - 45.3 to 42.7 mW before the clock gates (leaf buffers 9.1 to
       7.1 mW); 761 to 851 leaves change
     - yes
   * - SRAM clock pins one stage up their own tree, onto a net of the
       same edge within 150 um
     - hold into SRAM inputs, whose addresses and data keep over 5 ns of
       setup slack
     - one hold cell for each SRAM input
     - 14 pins moved on an early tree (1,350 to 1,018 hold cells, core
       skew 0.52 ns at the slow corner); on later trees with inverting
       leaves 2 to 9 pins qualify. Within 500 um, 8 moved and hold cells
       fell by 200, but setup lost 0.3 ns and core skew reached 0.53 ns.
       With the clock gates, core skew reached 0.611 ns at the slow
       corner (design review SR-1)
     - no
   * - hold repaired to 0.07 ns instead of 0.1 ns
     - the release holds 0.05 ns at sign-off, and the flow read up to
       14 ps above sign-off in runs 08 to 10
     - some hold cells
     - 1,536 to 1,350 hold cells
     - yes
   * - all placement buffers taken out and rebuilt by the repair
     - buffering beyond what the limits need
     - up to 2,300 cells
     - 4,155 removed, 4,004 put back; the routed repair then failed on
       an overlap
     - no
   * - power recovery by cell sizes after the tree repair
     - cells on paths with slack
     - small
     - 602 cells resized, area 0.24% less, setup at the slow corner 0.34
       to 0.28 ns and in shift mode 1.50 to 0.86 ns
     - no

Most of the remaining hold cells end on SRAM inputs. A fix at the clock
arrivals of those paths is bounded by the skew limit of 0.6 ns, which
counts the SRAM clock pins too: the SRAMs would have to be clocked about
0.2 ns earlier at the fast corner and 0.45 ns at the slow one to do
without hold cells.

Spare cells
-----------

Release 1.3 carries spare cells for metal-only ECOs. ``flow/spare_cells.tcl``
places them after the first global placement and before the scan stitch,
so that the spare flops join the chains. A cluster is a short run of rows
holding the mix below, and clusters are placed by query:

- a grid of about 144 um over the logic region, with no cluster over the
  SRAMs, their halos or the channels between them;
- two clusters at the centre of the placed registers of ``u_key_fetch``,
  ``u_ident`` and ``u_rmw`` (the slot engine), and one at each key buffer
  reader's;
- one cluster of four flops on each port clock, at the centre of that
  domain's flops;
- every cluster 60 um or more west of the mouth of an SRAM channel, the
  busiest edges of the route (design review SR-5).

The mix follows the logic cells that the ECOs of releases 1.1 and 1.2
added (runs 12 and 14): AOI 21%, inverters 20%, XOR and XNOR 17%, flops
10%, NOR 10%, NAND 9%, OAI 9%. AND and OR are made from NAND or NOR and an
inverter.

.. list-table::
   :header-rows: 1

   * - cluster
     - gates
     - flops
   * - grid
     - 2 inv_1, nand2_1, nor2_1, 2 a22oi_1, o21ai_1, xnor2_1
     - 1 on core_clk
   * - unit
     - 3 inv_1, 2 nand2_1, 2 nor2_1, 3 a22oi_1, 2 o21ai_1, xor2_1,
       2 xnor2_1, mux2_1, buf_2
     - 2 on core_clk
   * - port
     - none
     - 4 on the port clock

The choices that let an ECO take a spare cell by wiring alone:

- Gate inputs are tied, alternately low and high, at most 8 pins to a tie
  net and never two pins of one cell on one net, since the router closed a
  ring of Metal1 between two pins of one cell on a shared net. Outputs are
  open.
- Spare flops are the design's scan flop (``sg13g2_sdfrbpq_1``). Each sits
  on its domain's clock net before the tree is built, so the tree gives it
  a leaf and an ECO rewires only D and Q. ``RESET_B`` is tied high on a
  tie net that holds only the cluster's reset pins, and an ECO can move it
  to the domain's reset net, through the unit cluster's buffer where the
  reset tree is at the fanout limit. ``SCE`` is on ``scan_en`` and the
  stitch puts the flop in its domain's chain, so the chains test it.
- Spare gates and ties are firm and kept from the repairs from placement
  on; spare flops from the tree on, since the stitch and the tree connect
  their pins. The tie sharing leaves the spare ties alone.
- Every spare instance is named ``spare_<cluster>_<cell>_<n>``, so every
  figure counts them apart. Sign-off's figures count them in: its
  ``placed_cells``, cell area and ``power_mw`` hold the spare cells, and
  the project's tables take them out by name.
- Sign-off's structure check passes with the spare cells as they are,
  since an open output has no net, so no check lists them under an
  exception.

Release 1.3 places 70 clusters (56 grid, 10 unit, 4 port) with 618 gates,
92 flops (76 core, 16 port) and 358 tie cells: 1,068 cells and
14,072 um2 (run 16). The 710 gates and flops are 3.4% of the 20,858
synthesized logic cells. The spare flops on the tree add 92 clock pins to
the 6,455. The integration notes list the clusters.

.. image:: images/r13_spares.png
   :width: 60%

The picture is release 1.3's placed layout from run 16, with the spare
cells in yellow: the grid clusters, the unit clusters beside the key
buffer readers, ``u_ident`` and ``u_rmw``, and the port flops in the west
strip. The routed layout and its congestion map are
``doc/images/r13_route_layout.png`` and
``doc/images/r13_route_congestion.png``.

The spare clusters of ``u_key_fetch`` sit at the centre of its registers,
while the request logic that RM-4 changes is placed beside the key buffer
readers, so a grid cluster serves it better. Seven of the 70 clusters, at
the core's corners, have fewer than 20 logic cells within 100 um, and the
channels between the SRAMs hold logic but no cluster.

RM-4 on spare cells
~~~~~~~~~~~~~~~~~~~

Design review RM-4 asks for ``request = key_avail & ~restart_key &
~marked`` in ``key_fetch``, one AND with an inverted input for each port.
``flow/spare_map.py`` (``make r13_spare_map``) maps that change onto the
final layout without making it. It finds each port's request and marked
nets by following the gates from the named registers (``restart_key[p]``
and the reader's ``pending``), keeps only nets whose input cone ends at
exactly the expression's registers, and checks each on every combination
of them. It then picks the free spare NAND2 and inverter with the least
new wire and checks the edited function on all 2^22 values of both cones'
registers. On run 16's layout:

.. list-table::
   :header-rows: 1

   * - port
     - spare cells
     - new wire (um)
     - farthest new input (um)
     - loads moved
     - net edits
   * - 0
     - ``spare_c4r09_inv_1``, ``spare_c4r09_nand2_0``
     - 530
     - 227
     - 2
     - 9
   * - 1
     - ``spare_c4r10_nand2_0``, ``spare_c4r09_inv_0``
     - 385
     - 151
     - 3
     - 10
   * - 2
     - ``spare_kbuf_reader2_0_inv_0``, ``spare_kbuf_reader2_0_nand2_0``
     - 292
     - 110
     - 3
     - 10
   * - 3
     - ``spare_kbuf_reader2_0_nand2_1``, ``spare_kbuf_reader2_0_inv_1``
     - 357
     - 174
     - 3
     - 10

Eight spare cells and 39 net edits: 12 spare inputs leave their tie nets,
the spares' outputs drive the moved loads, and no cell is added, moved or
resized, so only metal and via layers change. The request logic sits
beside the key buffer readers, so the readers' and the grid's clusters
serve it, and ``u_key_fetch``'s own clusters, at the centre of its
registers, do not. Not done here: an equivalence proof of the edited
netlist against the RM-4 RTL, which release 1.2's attempt at RM-4 failed,
and the timing of the new wires (up to 227 um to an input). Release 1.4
makes the change, with ME-1's gate on ``eligible`` beside it, on 16 spare
cells by the ECO stage of ``eco/eco.mk`` (Layout runs, runs 17 and 18; the
integration notes give the procedure).

The 160 MHz grade
-----------------

Release 1.5 lays release 1.4's RTL out at 6.25 ns with release 1.3's
floorplan, pins and flow (``flow/g160_config.tcl``, read after
``flow/r13_config.tcl``). No path class of the trial pointed at the
floorplan, so the macro places, channels and power grid are release 1.3's
(Layout runs, run 19). Three settings differ:

- The tree builder drives its leaf clusters with ``sg13g2_buf_2`` and
  keeps its skew within 0.2 ns. Release 1.3 takes the builder's leaf
  buffers down to buf_2 after the tree for power, and that step, which the
  builder never balanced, raised core skew past the grade's 0.40 ns.
- Every repair from the tree on aims 0.15 ns past the period, for the
  east edge's ``dsc_ready`` paths.
- Each SRAM channel takes one spare cluster for every 300 of its logic
  cells, at the centre of its share of them and east of the clearance at
  its mouth, and a grid point with fewer than 20 logic cells within
  100 um gets none (68 clusters: 46 grid, 8 channel, 10 unit, 4 port).

Moving each clock gate to the centre of its registers before the tree was
tried and raised core skew (0.457 to 0.615 ns), so the gates stay where
the placer puts them. The SRAM read paths bind setup: they hold no logic,
and only the clock arrivals of macro and capture register set their
slack.

Open points
-----------

- The kit's DRC deck found two NW.b1 markers along the pin edges of
  ``u_stab1`` and ``u_stab3`` in run 06, where the first channel row is
  flipped and its wells came within 1.57 um of the SRAM's. The floorplan's
  pin-edge keep-out is now 2.5 um, and the deck passed in runs 07 and 08.
- Over runs 08 to 10 the flow's setup slack was within 66 ps of
  sign-off's and its hold slack within 14 ps, the latter on the optimistic
  side. The flow times both corners in one session and sign-off one corner
  a session, and the reference register of the port budgets can differ
  between the two.
- Run 05 on the earlier RTL left 436 gcell edges over the adjusted
  capacity at the same channel mouths. Congestion there moves with the
  netlist, and the channel widths are the floorplan's to revisit.
