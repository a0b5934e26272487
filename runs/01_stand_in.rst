Run 01: stand-in netlist
========================

The first run from the clock tree to the GDS used the placed database of
the synthesized RTL with a stand-in for the read-modify-write engine. It
placed 38,764 standard cells and routed them without a router marker. It
decided two things about the flow.

Hold after routing
------------------

The tree stage repaired hold at both corners with 0.1 ns in hand, on
placement estimates. Extracted parasitics of the routed layout read less.

.. code-block:: text

   eco: before fast  core_clk  setup WNS   1.507 ns ... hold WNS   0.037 ns
   eco: before fast  rx_clk3   setup WNS   3.725 ns ... hold WNS   0.052 ns

The worst end was ``u_ident.mask[203]`` on its scan input. We added a repair
stage on the routed database that reads the extracted SPEF of both corners,
pads hold to the same margin, places only the new cells and routes again.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the repair stage
   * - hold WNS, fast corner (ns)
     - 0.037
     - 0.114
   * - setup WNS, slow corner (ns)
     - 0.100
     - 0.100
   * - hold buffers added
     -
     - 828

Ring of wire
------------

The router left one ring of wire on ``clknet_leaf_0_rx_clk0`` (Metal1 at
1191.84, 1838.76). It is no marker of the router's check, but a trace of the
nets reads it as a fault. The route and repair stages now clean up the
route once more, which opened it.

Unchecked
---------

The stand-in's figures say nothing about the final design. Sign-off was not
run on this layout.
