Integration notes
=================

``frer`` is delivered as a routed hard block. ``make views`` writes its
views from the routed database of the final stage and from nothing else,
each corner's Liberty and each mode's SDC in a session of its own, and
fails if a view is missing or empty.

Views
-----

Release 1.1 is the restart ECO on release 1.0's routed layout (Layout
runs, run 12). Its views have the same names and are written the same way
into ``build/eco/pnr/views`` by ``make eco_views``. The ports, pins, pin
order and outline are those of release 1.0, which sign-off's frozen check
holds, so a parent can take the release 1.1 views in place of release
1.0's. The scan chains gain the 55 flops that the ECO adds, each next to a
flop of its own clock. Release 1.1's core chains hold 601, 601, 601, 601,
602, 602, 643 and 612 flops (``scan_in[0]`` to ``scan_in[7]``, traced from
run 13's routed netlist, 6,399 scan flops); the port chains are unchanged.

Release 1.2 is the restart mark ECO on release 1.1's routed layout (Layout
runs, run 14). Its views are written the same way into
``build/eco2/pnr/views`` by ``make eco2_views``, and sign-off's frozen check
holds ports, pins, pin order, outline, placement and clock tree against
release 1.1, so the views of either can stand in for the other's. Release
1.2 adds 60 flops and removes 4, and cuts the core chains again into even
shares: 615 flops on ``scan_in[0]`` to ``scan_in[6]`` and 614 on
``scan_in[7]`` (4,919 core scan flops). The port chains are unchanged. A
parent's test program must take the new chain lengths.

The views below come from run 11, the release 1.0 build.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/pnr/views``
     - corner or mode
   * - layout
     - ``frer.gds``
     - the final DEF merged with the kit's cell and SRAM layouts
   * - abstract
     - ``frer.lef``
     - pins on Metal2 and Metal3, supply pins ``VDD`` and ``VSS`` on
       TopMetal1, obstructions up to TopMetal1
   * - timing model
     - ``frer_slow.lib``, ``frer_typ.lib``, ``frer_fast.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - netlist
     - ``frer.v``
     - routed, without fill and decap cells
   * - physical netlist
     - ``frer_physical.v``
     - routed, every cell with its supply connections
   * - parasitics
     - ``frer_slow.spef``, ``frer_typ.spef``, ``frer_fast.spef``
     - extracted once, capacitance scaled by 1.12, 1.0 and 0.88
   * - constraints
     - ``frer_func.sdc``, ``frer_shift.sdc``
     - functional and shift mode, as sign-off reads them
   * - reset arrivals
     - ``frer_slow_resets.txt``, ``frer_typ_resets.txt``,
       ``frer_fast_resets.txt``
     - per corner, the clock arrival at the synchroniser of each reset pin
       and clock, which a parent adds under the reset bound (below)
   * - reference arrivals
     - ``frer_slow_references.txt``, ``frer_typ_references.txt``,
       ``frer_fast_references.txt``
     - per corner, the reference register of each clock's port budgets and
       its late and early arrival from the clock pin (below)

The Liberty models are written from the functional constraints without
their input drivers, which the parent gives. Their arcs contain the block's
clock insertion. The port budgets of the SDC count from a reference
register inside the block (the register nearest to the mean arrival of its
clock), whose arrival the block's timing takes with the 5% derates: late
for an input's setup, early for an input's hold, and the mean of the two
for an output. The view ``frer_<corner>_references.txt`` lists that
register and its late and early arrival from the block's clock pin for each
clock. A parent that times the model against the SDC view must add to each
input's delay the late arrival for setup and the early one for hold, and
take the mean of the two from each output's delay, each on top of its own
clock arrival at the block's pin.

The reset pins ``core_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are
bounded by one core period on the wire with clock latency ignored (Timing
constraints, Crossings). A Liberty model cannot leave out its own clock
latency: each recovery or setup arc of a reset pin already holds the early
clock arrival at the synchroniser register that the pin reaches, counted
from the block's clock pin. A parent that times the model under the same
bound therefore reads each reset pin's slack better than the block does,
by that arrival. The parent must add the arrival to the reset pin's
arrival, or take it from the bound, separately for each clock that the pin
reaches. The view ``frer_<corner>_resets.txt`` lists the arrival for every
reset pin and clock, one line each, with the register that sets the arc.
At the slow corner the arrivals are 0.72 to 1.39 ns on release 1.0 and
0.83 to 1.49 ns on releases 1.3 and 1.4. A parent that times the reset
pins with its clocks propagated and without the bound needs no correction,
because the arcs then meet its own clock arrival at the block's pin.

We read the views back once as a parent would (``make check_views``). One
session reads the routed netlist with its SPEF, the other the abstract and
the slow Liberty model in a wrapper, both under the func SDC view at the
slow corner, and the worst setup and hold slack of every port is compared.
A port with a budget is compared after the reference arrivals of
``frer_slow_references.txt`` and the wrapper's own arrival at the clock pin,
by the rule above. A reset pin is compared once for each clock that it
reaches, with the model's slack less the arrival from
``frer_slow_resets.txt``. The check fails when a port, or a reset pin at
one clock, differs by more than 2% of its clock period, the tolerance of
sign-off's run record for slack, and when a clock, or a reset pin and
clock, is missing on either side or in a list. ``make test_check_views``
plants three faults. The fast Liberty in place of the slow one put 178 of
185 ports outside in run 11. The fast corner's synchroniser arrivals with
the slow Liberty must put reset pins outside and no other port, and the
fast corner's reference arrivals must put budgeted ports outside and no
reset pin.

.. list-table::
   :header-rows: 1

   * - figure (runs 10 and 11)
     - value
   * - ports compared
     - 185, none outside the tolerance
   * - largest setup difference
     - 0.145 ns, ``core_rst_n`` into the ``rx_clk0`` domain (2% of 7.999 ns
       is 0.160 ns)
   * - largest setup difference on a port with a budget
     - 0.077 ns (``cfg_in_data[12]``)
   * - largest hold difference
     - 0.085 ns (``cfg_in_data[29]``)
   * - reference register clock arrival, slow corner
     - ``core_clk`` 1.522 ns, ``rx_clk0`` to ``rx_clk3`` 0.917, 0.902,
       0.912 and 1.087 ns

The differences come from two places. The model takes each input's arcs to
the register it reaches, while the reference arrival is that of one
register near the mean of its clock, so a port whose register lies early or
late on the tree differs by that register's offset (up to about 0.1 ns
here). No port's slack through the Liberty model differs from the block's
own by more than the tolerance.

Runs 10 and 11 shifted every port by the mean of the late and early
reference arrivals, taken in the routed netlist's session with the SDC's
driver on the clock pin. An input's setup and hold then differed by 5% of
the arrival, 0.110 ns on the derivative's core inputs, the derates that
the block applies and the mean leaves out. The read-back now takes the
view's derated arrivals by the rule above. What is left is the driver's
delay at the clock pin, which in the routed netlist drives the root of the
tree and in the wrapper only the model's pin: 0.03 to 0.07 ns on the
inputs and up to 0.08 ns of hold on the outputs of the derivative, up to
0.096 ns on release 1.5.

In runs 10 and 11 the reset pins were compared after the reference
register's arrival, like the ports with a budget. That left three terms
between the two sides: the synchroniser's place on the tree against the
reference register, the early clock arrival against the mean of early and
late, and the clock pin's driver, which the reference arrival holds and
the model does not. On release 1.0 these came to 0.145 ns on ``core_rst_n``,
just inside the tolerance. The read-back now takes the listed arrival
instead, and the reset pins then differ by 0.034 to 0.052 ns on release 1.0
and by at most 0.065 ns on any release. The rest is the effect of the input
slews at the pins, which the model takes from its tables and the routed
netlist from its first cells.

Release 1.3 lays release 1.2's RTL, with clock gates
on the registers that load seldom, out afresh by release 1.0's flow
(Layout runs, run 16). Its views are written the same way into
``build/r13/pnr/views`` by ``make r13_views``. Sign-off's frozen check holds
its ports, pins, pin order and outline against release 1.2, so its views
can stand in for any earlier release's. The timing views change: the
block is new inside. The chains hold every flop, the spare flops among
them: 624 or 625 flops on ``scan_in[0]`` to ``scan_in[7]`` (4,995 core
scan flops) and 388 on each port chain. A parent's test program must take
the new chain lengths. ``scan_en`` also holds the new clock gates open.

The spare cells of release 1.3 are listed below by cluster, from the final
layout. A metal-only ECO takes a spare gate by moving its inputs from the
spare tie nets and wiring its output. A spare flop is already clocked and
in its domain's chain, with ``RESET_B`` tied high on a tie net that holds
only its cluster's reset pins. The layout note (section Spare cells) gives
the scheme, and ``make r13_spare_map`` shows the nets and cells of one
such change.

Release 1.4 is the hand-off. It makes design review RM-4 and ME-1 on
release 1.3's layout in metal alone (Layout runs, runs 17 and 18), and its
views are written into ``build/eco3/pnr/views`` by ``make eco3_views``.
Every cell of release 1.3, fill and decap included, keeps its master, place
and orientation, and sign-off's frozen check holds base layers, clock tree,
ports, pins, pin order and outline against release 1.3, so the chains and
their lengths are release 1.3's. The masks that change from release 1.3 are
Metal1, Via1, Metal2, Via2 and Metal3, which carry the new wires and the
cuts, and Via3 and Metal4, which only lose the old wires of three edited
nets. Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and every
base layer stay as release 1.3 drew them. The timing views change where the
edited paths run.

A spare cell is taken in metal by the ECO stage of ``eco/eco.mk``
(``ECO=eco3``):

- The spare map (``flow/spare_map.py``) finds the nets of the change in
  the final netlist by register names and cone structure, checks the new
  function on every combination of the cone's registers, checks that the
  resynthesized RTL forms the same function, and picks free spare gates
  (FIXED, output open, inputs on spare tie nets) by the length of the new
  wires. It writes the pin moves, each with the net that the pin leaves.
- The stage applies the moves to the start layout's DEF. A spare input
  leaves its tie net, and the tie net is routed again with the pins that
  stay on it, so no pin is left behind a cut (design review SR-3). Wires
  of a net that lose a pin are cut at that pin, and what no longer joins
  two pins goes.
- The router joins the new pins in a scratch layout where every other net
  within 40 um is held as a special net, on Metal1 to Metal3 only, with
  antenna cures by metal bridges alone. Only the edited nets' wires are
  taken back, and any router marker, antenna violation, open, dead end or
  ring fails the stage.
- The spliced layout is proven equal to the patched RTL with scan held
  off, and sign-off's frozen check holds the cells and the layers above
  the ones that may change.

The spare cells below are release 1.4's, from its final layout, with the
16 gates now in use named by cluster. The other 694 gates and flops and
all 358 tie cells are left for later changes.

.. include:: spare_cells_14.rst

Release 1.5 is the 160 MHz grade of release 1.4: the same RTL and the
same function, laid out afresh by release 1.3's flow and floorplan with
the core clock at 6.25 ns (Layout runs, run 19). Its views are written the
same way into ``build/g160/pnr/views`` by ``make g160_views``, from the
SDC with ``FRER_GRADE`` at 160. The two releases are the two parts of the
hand-off, and the chip takes one of them:

.. list-table::
   :header-rows: 1

   * - part
     - core clock
     - views
     - make target
   * - release 1.4
     - 140 MHz, 7.143 ns
     - ``build/eco3/pnr/views``
     - ``make eco3_views``
   * - release 1.5
     - 160 MHz, 6.25 ns
     - ``build/g160/pnr/views``
     - ``make g160_views``

Sign-off's frozen check holds release 1.5's ports, pins, pin order and
outline against release 1.4's final layout, so either part drops into the
same place in the chip's floorplan with the same pins: the abstracts differ
only inside the block. Everything inside is new: cells, placement, clock
tree, wiring, the timing views and the scan chains. Release 1.5's spare
cells are listed below; none is in use. Their scheme is release 1.3's
with two changes: each SRAM channel has one cluster for every 300 of its
logic cells (``ch`` clusters), and no grid cluster stands where fewer than
20 logic cells lie within 100 um, so the empty west edge and south-west
corner have none (68 clusters in all).

.. include:: spare_cells_15.rst

Releases 1.8 and 1.9
~~~~~~~~~~~~~~~~~~~~

Releases 1.8 (140 MHz) and 1.9 (160 MHz) replace releases 1.4 and 1.5:
the 256-stream part with the frame admission of the interface document,
laid out afresh. Their views have the same names and are written the same
way into ``build/r18/pnr/views`` and ``build/r19/pnr/views`` by ``make
r18_views`` and ``make r19_views``. Ports, pins, pin order and outline are
release 1.5's, which are release 1.4's, so either release fits the chip's
floorplan in their place. Each port chain gains the eight flops of the
refused number: 396 flops on ``scan_in[8]`` to ``scan_in[11]``. The core
chains hold 628 or 629 flops (5,026 in release 1.8, 5,025 in release
1.9), and a parent's test program must take the new lengths. Their spare
cells follow release 1.5's scheme (``doc/spare_cells_18.rst``, 72
clusters; ``doc/spare_cells_19.rst``, 71 clusters); none is in use.

.. list-table:: reference registers' clock arrivals, slow corner, late and
   early (views ``frer_slow_references.txt``)
   :header-rows: 1

   * - clock
     - release 1.8
     - release 1.9
   * - ``core_clk``
     - 1.353, 1.224 ns
     - 1.385, 1.253 ns
   * - ``rx_clk0``
     - 1.089, 0.985 ns
     - 0.974, 0.881 ns
   * - ``rx_clk1``
     - 1.073, 0.971 ns
     - 0.906, 0.820 ns
   * - ``rx_clk2``
     - 1.117, 1.011 ns
     - 0.928, 0.839 ns
   * - ``rx_clk3``
     - 1.085, 0.981 ns
     - 1.085, 0.982 ns

The view check read both releases' views back: 180 ports and 13 reset
pairs within 2% of their clock period (``make r18_check_views``, ``make
r19_check_views``). The forwarding engine must match descriptors to frames
as the interface document's Frame matching gives it, also across a port
reset (Reset of one domain alone, below). A port counts a slot free only
once the descriptor of its key has been offered, so with ``dsc_ready`` low
it holds 32 undecided frames, where release 1.4 held up to 40.

512-stream derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative (``frer_s512``, release 1.6) is release 1.4's function with a
512-entry stream table (interface document, 512-stream derivative). It does
not drop into release 1.4's place: a parent takes it as a block of its own.
``make s512_views`` writes its views into ``build/s512/pnr/views`` from its
final database, with the same names and in the same way as release 1.0's:
GDS, abstract, Liberty, reset arrivals and SPEF at each corner, the two
netlists and the SDC of both modes. The figures below are from its final
layout (Layout runs, runs 21 and 23).

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.4 and 1.5
     - derivative
   * - descriptor handle
     - ``dsc_handle[7:0]``
     - ``dsc_handle[8:0]``, the new pin beside the other ``dsc_*`` pins on
       the east edge
   * - die
     - release 1.4's outline
     - 1,655.04 x 2,147.04 um (3.5534 mm2), core 1,614.72 x 2,101.68 um
   * - pins
     - release 1.4's places
     - release 1.4's edges and order, at new places: west ports between
       385.11 and 2,124.36 um, north pins west of the stream group, south
       pins between the key-buffer pairs, ``dsc_*`` at the mouth of the
       state channel on the east edge (floorplan note, 512-stream
       derivative)
   * - core chains ``scan_in[0]`` to ``scan_in[7]``
     - 624 or 625 flops
     - 693 flops on ``scan_in[0]`` to ``scan_in[6]``, 694 on
       ``scan_in[7]`` (5,545 core scan flops)
   * - port chains ``scan_in[8+N]``
     - 388 flops
     - 388 flops
   * - memories
     - ten, 256 entries in the stream table
     - ``u_stab0`` to ``u_stab3``, ``u_state`` and ``u_count`` are
       RM_IHPSG13_1P_512x64 macros under the generate scopes ``g_stab``
       and ``g_state`` (``g_stab.u_stab0.u_mem`` and so on); the key
       buffers are unchanged

The derivative's ``rx_rst_n0`` pin shows 0.104 pF in the timing model,
against 0.005 to 0.011 pF on the other reset pins, because its first
buffer stands 892 um from the pin (design review RV-6). The parent's
driver must take that load; the pin's bound of one core period keeps 5.6 ns
of slack at the slow corner.

The six 512x64 memories take their clock early inside the block, by 0.43 to
0.48 ns against the register mean at the slow corner, from the block's own
tree and one trim buffer at a clock pin where needed. A parent sees
``core_clk`` as one balanced pin, as on the 256-stream part, and adds
nothing for them.

The clocks, resets, synchronisers, crossings, reset lengths and shift mode
of the sections below hold for the derivative with the same register
names. The reset lengths of the interface document do not change. The
clock figures at its pins are, at the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, latest sink (ns)
     - earliest sink (ns)
     - skew (ns)
     - reference register arrival from the pin, late / early (ns)
   * - ``core_clk``
     - 2.356
     - 1.793 (``g_state.u_state.u_mem``)
     - 0.563
     - 2.207 / 1.997
   * - ``rx_clk0``
     - 1.622
     - 1.424
     - 0.198
     - 1.510 / 1.366
   * - ``rx_clk1``
     - 1.379
     - 1.193
     - 0.186
     - 1.229 / 1.112
   * - ``rx_clk2``
     - 1.326
     - 1.263
     - 0.064
     - 1.255 / 1.136
   * - ``rx_clk3``
     - 1.364
     - 1.248
     - 0.116
     - 1.278 / 1.156

Core skew counts every register and SRAM clock pin, the early memories
among them (0.324 and 0.223 ns at the typical and fast corners). The reset
arrivals of ``frer_slow_resets.txt`` are 1.93 to 2.00 ns at the core
clock's synchronisers (``u_core_rst.u_sync`` and the level synchronisers
``u_key_fetch.g_port[N].u_rst_sync``) and 1.07 to 1.34 ns at the port
clocks' (``u_rx_frontN.u_frame_rst.u_sync``).

The view read-back on the derivative's final layout (``make
s512_check_views``) compared 181 ports with none outside 2% of their clock
period (setup within -0.055 to +0.060 ns, hold within -0.055 to
+0.079 ns), and 13 reset pin and clock pairs after the listed arrival with
none outside (0.021 to 0.054 ns). The three planted faults were caught: the
fast Liberty put 178 of 181 ports and 7 of 13 reset pairs outside, the fast
corner's synchroniser arrivals 13 of 13 reset pairs and no port, and the
fast corner's reference arrivals 181 of 181 ports and no reset pair.


Derivative release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 replaces release 1.6: the early fetch of the restart key and
the frame admission, as a functional ECO on release 1.6's routed layout.
Its views have the same names and are written the same way into
``build/s512_eco/pnr/views`` by ``make s512_eco_views``. Ports, pins, pin
order, outline and the clock tree above the new leaves are release 1.6's,
which sign-off's frozen check holds. The chains hold 746 or 747 flops on
``scan_in[0]`` to ``scan_in[7]`` (5,973 core scan flops) and 400 on each
port chain, and a parent's test program must take the new lengths. The
word count crosses from each port to the core as the write pointer does
(Crossings, below).

.. list-table:: reference registers' clock arrivals, slow corner, late and
   early (view ``frer_slow_references.txt``)
   :header-rows: 1

   * - clock
     - arrival
   * - ``core_clk``
     - 2.196, 1.987 ns
   * - ``rx_clk0``
     - 1.540, 1.393 ns
   * - ``rx_clk1``
     - 1.243, 1.125 ns
   * - ``rx_clk2``
     - 1.253, 1.134 ns
   * - ``rx_clk3``
     - 1.295, 1.171 ns

The view check read the views back: 181 ports and 13 reset pairs within 2%
of their clock period. Core insertion is 2.393 ns at the slow corner, with
the early SRAM clocks 0.445 to 0.499 ns ahead of the register mean. The
forwarding engine matches descriptors to frames as for releases 1.8 and
1.9.

Supplies and layers
-------------------

- Supplies ``VDD`` and ``VSS``. The block's supply pins are its vertical
  TopMetal1 straps. The chip connects to them from TopMetal2.
- Signals use Metal1 to Metal5. The block draws nothing on TopMetal2.
- The block's own static IR drop is part of the 3% budget per rail. The
  figure measured at sign-off is given in the README, and the chip must fit
  its own share into the rest.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - notes
   * - ``core_clk``
     - 7.143 ns (6.25 ns for release 1.5)
     - bridge clock generator
     - insertion at most 3.0 ns inside the block
   * - ``rx_clk0`` to ``rx_clk3``
     - 7.999 ns (125 MHz +100 ppm)
     - each port's PHY
     - insertion at most 2.7 ns; may stop and restart at any time

In shift mode every clock runs at 40 ns. The five clocks are asynchronous to
each other. The chip's tree sees the block's clock pins as balanced sinks:
port budgets count from the mean clock arrival at the port registers.

Reset and clock note for crossing checks
----------------------------------------

The block has five clock domains. Data crosses between them only through
the Gray pointers of the key buffers and inside the key buffer macros. The
reset pins enter through synchronisers. The chip's crossing check can take
every crossing below as verified inside the block. Register names are those
of the routed netlists of runs 09 to 11, where the layout kept the RTL names and
synthesis added a suffix (``$_DFF_PN0_``, ``$_DFF_PP0_``, ``$_DFFE_PP0P_``).
In the netlist each name is an escaped identifier.

Clock and reset pins
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - polarity
     - synchroniser and release
     - acts on
   * - ``core_clk``
     - core
     - rising edge
     -
     - every core unit, port B of ``u_kbuf0`` to ``u_kbuf3``, ``u_stab0``
       to ``u_stab3``, ``u_state``, ``u_count``
   * - ``rx_clkN``
     - port N
     - rising edge
     -
     - ``u_rx_frontN`` and port A of ``u_kbufN``
   * - ``core_rst_n``
     - core and every port
     - active low, asserts asynchronously
     - ``u_core_rst`` on ``core_clk``, ``u_rx_frontN.u_core_rst`` and
       ``u_rx_frontN.u_frame_rst`` on each ``rx_clkN``. Each domain leaves
       reset at the second rising edge of its own clock after the pin rises.
     - every core register, including the valid bits, masks and global
       registers, and in each port the write pointer, the read pointer
       synchroniser, the frame state, the frame number and the key buffer
       write enables
   * - ``rx_rst_nN``
     - port N
     - active low, asserts asynchronously
     - ``u_rx_frontN.u_frame_rst`` on ``rx_clkN``, fed with the AND of
       ``rx_rst_nN`` and ``core_rst_n``. Port N leaves reset at the second
       rising edge of ``rx_clkN`` after both pins are high.
     - port N's frame state, frame number and key buffer write enables.
       The core samples the pin as data in
       ``u_key_fetch.g_port[N].u_rst_sync``.

The minimum lengths are those of the interface (Bourree-FRER interface,
Resets). They follow from the synchronisers:

- Assertion is asynchronous, so a domain enters reset as soon as the pin
  falls, with or without its clock. Release takes two rising edges of the
  domain's own clock.
- The level synchroniser of a port reset in the core must see the pin low
  at a clean ``core_clk`` edge, which needs more than two core periods
  (14.3 ns). Four ``rx_clkN`` cycles (32 ns) cover that.
- The edge counts hold for a pin that rises clear of the clock edge. A rise
  inside the recovery window of the first stage is released one edge later.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A port reset while the core runs clears port N's frame in progress and its
frame number. The write pointer and the read pointer synchroniser are reset
by the core reset alone, so every key that was committed before stays valid
and is fetched and decided while the port is held. No core register is
reset. The core only marks the port, so that its next key after the release
is fetched first. The other ports, configuration and the descriptor port go
on as before. The forwarding engine must restart its count of port N's start
bytes on the same reset, because ``dsc_frame`` restarts at 0. In releases 1.7
to 1.9 it matches descriptors to frames as the interface document's Frame
matching gives it: the port's frames from before the reset stay on its list
until their own descriptors or later ones settle them, and the port's latest
refused number holds through the reset.

A core reset is a reset of the whole block. Each port domain is reset
through its own two synchronisers, and the pointers on both sides of each
key buffer are 0 from the assertion until both domains are released, so the
order in which the five domains leave reset does not matter. Descriptors not
yet taken and a response in progress are lost, and ``dsc_valid``,
``cfg_in_ready`` and ``cfg_out_valid`` are 0 until the core leaves reset. A
port whose clock is stopped stays in reset until its clock runs again. The
SRAM contents are kept but the block does not read them before they are
written again.

Two points need care at the chip:

- ``dsc_frame`` agrees with the engine's count of start bytes only if both
  see the same first cycle after a port reset. A ``rxN_sof`` byte sampled at
  the first rising edge after the release may or may not be taken (see
  above). The chip must therefore release the port reset together with the
  MAC, whose first byte follows at least eight byte times of preamble, or
  keep ``rxN_valid`` low in the first two cycles after the release.
- In the commit cycle, the write pointer (reset by the core reset only)
  takes its increment from ``commit_step_q``, which the port reset clears
  asynchronously, and the key buffer writes the record's last word at the
  same edge under ``kbuf_men``, which the port reset also clears. On the
  routed layout of port 0 at the slow corner, the reset reaches ``A_MEN``
  of ``u_kbuf0`` 2.55 ns after the pin and the pointer's D pins 2.8 to
  4.9 ns after it. A port reset that asserts about 2.5 ns before the commit
  edge can therefore advance the pointer over a key whose last word was not
  written, and that key's descriptor carries a wrong frame number and
  sequence number. The chip must assert ``rx_rst_nN`` only while
  ``rx_clkN`` is stopped, as the requirements have it (LR-10 in the design
  review).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - bound in ``constraints/func.sdc``
   * - ``u_rx_frontN.wr_ptr_gray[b]$_DFFE_PP0P_``, b = 0 to 5, on
       ``rx_clkN``
     - ``u_kbuf_readerN.g_wr_sync[b].u_sync.stage1_q$_DFF_PP0_``, then
       ``.q$_DFF_PP0_``, on ``core_clk``
     - 6-bit Gray pointer, one two-flop synchroniser per bit
     - ``set_max_delay 7.143 -ignore_clock_latency -from $writer -to
       $write_sync`` and ``set_false_path -hold -from $writer -to
       $write_sync`` (pointer crossings)
   * - ``u_kbuf_readerN.rd_ptr_gray[b]$_DFFE_PP0P_`` (releases 1.0 to
       1.6) or ``u_kbuf_readerN.rd_ptr_gray_free[b]$_DFFE_PP0P_``
       (releases 1.7 to 1.9), b = 0 to 5, on ``core_clk``
     - ``u_rx_frontN.g_rd_sync[b].u_sync.stage1_q$_DFF_PP0_``, then
       ``.q$_DFF_PP0_``, on ``rx_clkN``
     - 6-bit Gray pointer, one two-flop synchroniser per bit. The free
       pointer moves one cycle after a descriptor of the port is first
       offered, and the port admits against it
     - ``set_max_delay 7.143 -ignore_clock_latency -from $reader -to
       $read_sync`` and ``set_false_path -hold -from $reader -to
       $read_sync`` (pointer crossings)
   * - ``u_kbufN.u_mem`` port A, written on ``rx_clkN``
     - ``u_kbufN.u_mem`` port B, read on ``core_clk`` into
       ``u_kbuf_readerN.word_data``
     - data held by the pointers. A slot is read only after its commit
       has passed the write pointer synchroniser, and written again only
       after the read pointer (the free pointer, which never passes it, in
       releases 1.7 to 1.9) has passed back, so the two ports never meet
       on one address. In the derivative's release 1.7 a restart key's
       words are also read before its commit, each only once the word count
       has passed its synchroniser, at least 21 ns after the word's write
       at the macro's pins (interface document, Key buffer separation).
     - none, each port is timed in its own clock
   * - ``u_rx_frontN.wr_count_gray[b]$_DFFE_PP0P_``, b = 0 to 3, on
       ``rx_clkN`` (derivative release 1.7 only)
     - ``u_kbuf_readerN.g_count_sync[b].u_sync.stage1_q$_DFF_PP0_``, then
       ``.q$_DFF_PP0_``, on ``core_clk``
     - 4-bit Gray word count, one two-flop synchroniser per bit
     - ``set_max_delay 7.143 -ignore_clock_latency`` and ``set_false_path
       -hold`` from the count to the first stages, in both modes, with the
       functional period in shift as for the pointers
       (``constraints/count_crossing.sdc``)
   * - ``core_rst_n`` pin
     - ``RESET_B`` of ``u_core_rst.u_sync.stage1_q$_DFF_PN0_`` and
       ``.q$_DFF_PN0_``, and of ``u_rx_frontN.u_core_rst.u_sync`` and
       ``u_rx_frontN.u_frame_rst.u_sync`` (``stage1_q`` and ``q``)
     - reset synchroniser, asynchronous assertion, release on the second
       edge
     - ``set_max_delay 7.143 -ignore_clock_latency -from $async_inputs``
       and ``set_false_path -hold -from $async_inputs`` (asynchronous
       inputs)
   * - ``rx_rst_nN`` pin
     - ``RESET_B`` of ``u_rx_frontN.u_frame_rst.u_sync.stage1_q$_DFF_PN0_``
       and ``.q$_DFF_PN0_``, through an AND with ``core_rst_n``
     - reset synchroniser, as above
     - as above
   * - ``rx_rst_nN`` pin
     - ``D`` of ``u_key_fetch.g_port[N].u_rst_sync.stage1_q$_DFF_PP0_``,
       then ``.q$_DFF_PP0_``, on ``core_clk``
     - level synchroniser, gives the port's next key priority only
     - as above

In the routed netlist each pointer bit reaches its first stage directly or
through buffers and inverter pairs, with no other logic. The released resets
reach their registers through a ``test_mode`` multiplexer and are timed by
recovery and removal in their own domain with no exception. The functional
constraints hold ``scan_en`` and ``test_mode`` at 0 by case analysis. The
same crossings are declared to sign-off in ``signoff/frer.toml``.

Crossings and resets at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 has the same crossings, synchronisers and reset paths. The
bounds of the table above become one core period of the grade, 6.25 ns.
Every count of the interface document is made in core edges by registers,
so none changes with the period. A port reset must be low for more than
two core periods (12.5 ns at 160 MHz), which the four ``rx_clkN`` cycles
of the minimum length still cover.

The settling time that the layout leaves to each first stage is the setup
slack from the first stage to the second at the slow corner. It was
measured in a session with the slow corner alone on the grade's layout as
reviewed (commit 349979f, design review GR-8), before the final layout's
spare clusters and leaf buffers; the final layout was not measured again:

.. list-table::
   :header-rows: 1

   * - synchronisers
     - clock
     - settling slack, release 1.5 (ns)
     - release 1.4 (ns)
   * - ``u_core_rst.u_sync``, stages 178.7 um apart
     - ``core_clk``
     - 5.104
     - 6.114
   * - ``u_kbuf_readerN.g_wr_sync``, write pointers
     - ``core_clk``
     - 5.228 to 5.403
     - 6.118 to 6.239
   * - port-clock synchronisers
     - ``rx_clkN``
     - 6.9 to 7.1
     - 6.9 to 7.1

More than 5 ns of resolution time is far beyond the flop's time constant.
No check of the project reads these figures again on a new layout.

``TICK_PERIOD`` counts core cycles. Its reset value of 140,000 gives the
1 ms tick of the interface document at 140 MHz and 0.875 ms at 160 MHz, so
a recovering stream's reset after ``RESET_TICKS`` ticks comes 12.5% early
unless configuration writes 160,000 after every core reset of release 1.5
(design review GR-1). The grade keeps release 1.4's RTL, and with it the
reset value.

The reset hazard of the commit cycle (LR-10 above) holds in release 1.5 as
well; its delays were measured on release 1.3's layout and were not
measured again on the grade's.

Stopped port clocks
~~~~~~~~~~~~~~~~~~~

A port clock may stop and restart at any time. Every cycle, including the
last before a stop and the first after a restart, must be at least 7.999 ns
long, with no runt pulse, because a short cycle can break the Gray step of
the write pointer.

- While the clock is stopped, port N's registers hold. A frame in progress
  and a commit in progress wait for the clock. The core keeps fetching and
  deciding the keys that were already committed, and its read pointer moves
  on unseen by the port. The port's copy of the read pointer is then old,
  which can only make the buffer look fuller than it is.
- A reset asserted while the clock is stopped takes effect at once, since
  the synchronisers assert asynchronously. The port stays in reset until
  its clock runs again, however long the pin has been high.
- After a restart under reset, the port leaves reset at the second rising
  edge after both reset pins are high and the clock runs. The read pointer
  synchroniser holds the current read pointer from the second edge, before
  the first frame can be admitted. The stream registers are not reset, but
  the byte that they hold at the first active edge is the one sampled at
  the first edge after the release.
- A restart without a reset continues where the clock stopped. What the
  block then sees is whatever the MAC sends, so the chip should reset the
  port whenever its clock stops.

Shift mode
~~~~~~~~~~

Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1, with every clock at
40 ns.

- ``test_mode`` bypasses every reset synchroniser. The reset pins then act
  on their registers directly (``rx_rst_nN`` and ``core_rst_n`` through the
  AND on the port side).
- ``scan_en`` selects the scan input of every flop and opens the four clock
  gates of the mask registers (``u_ident.g_mask[p].u_mask_gate``).
- The SRAMs are on no chain. Their enables come from flops that shift, so
  shifting writes the key buffers and tables at random.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``core_clk``
     - 601
   * - ``scan_in[8+N]``, ``scan_out[8+N]``
     - ``rx_clkN``
     - 384

The lengths were traced from ``scan_in`` through the ``SCD`` and ``Q`` pins
of the scan flops in the routed netlist of run 11 (6,344 scan flops, 4,808 of
them on ``core_clk``). A chain stays within one domain, so no lockup latch is
needed and the five clocks may be skewed against each other while shifting.
No chain ends on a synchroniser's first stage.

While the chains shift the chip must hold

- ``scan_en`` and ``test_mode`` at 1,
- ``core_rst_n`` and every ``rx_rst_nN`` at 1, since a low reset pin clears
  its registers in the middle of the shift,
- the functional inputs (``rxN_*``, ``dsc_ready``, ``cfg_in_*``,
  ``cfg_out_ready``) still, since the shift constraints give them only a
  16 ns bound and no hold check.

The functional outputs toggle while shifting and must be ignored. In
functional mode ``scan_out`` shows the last register of its chain, so the
chip must not use it outside test. After test, the chip returns both test
pins to 0 and then resets the core and every port for the minimum lengths,
because the synchroniser flops hold shifted values. The streams must then be
installed again.
