Integration notes
=================

``frer`` is delivered as a routed hard block with its GDS, LEF, Liberty for
the slow, typical and fast corners, netlist, SPEF and one SDC per mode
(``func`` and ``shift``). ``make views`` writes them from the routed database.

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
     - 7.143 ns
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

Every crossing inside the block is listed here. The chip's crossing check
can take these as verified inside the block.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - bound
   * - ``rx_front`` N write pointer (6-bit Gray, ``rx_clkN``)
     - ``kbuf_reader`` N, two-flop synchronisers on ``core_clk``
     - Gray pointer
     - maximum delay 7.143 ns, hold check removed
   * - ``kbuf_reader`` N read pointer (6-bit Gray, ``core_clk``)
     - ``rx_front`` N, two-flop synchronisers on ``rx_clkN``
     - Gray pointer
     - maximum delay 7.143 ns, hold check removed
   * - key buffer N word data (macro A port, ``rx_clkN``)
     - macro B port read on ``core_clk``
     - data held by the pointer protocol
     - inside the macro
   * - ``core_rst_n`` pin
     - core reset synchroniser and one synchroniser in each port domain
     - reset synchroniser
     - asynchronous assertion, release on the second edge
   * - ``rx_rst_nN`` pin
     - ``rx_front`` N reset synchroniser
     - reset synchroniser
     - as above
   * - ``rx_rst_nN`` pin
     - ``key_fetch`` level synchroniser on ``core_clk``
     - level synchroniser
     - priority hint only, no data

Resets at the pins are asynchronous, active low, and need the lengths in the
interface document (at least four cycles of every running clock that they
reset). A port reset may assert while its clock is stopped. The port then
stays in reset until its clock runs again.

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) the reset synchronisers
are bypassed, so the reset pins act on the registers directly, and the clock
gates are open.

Scan
----

Twelve chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``core_clk``, and
``scan_in[8+N]`` to ``scan_out[8+N]`` on ``rx_clkN``. Chains do not cross
domains, so no lockup latch is needed. In functional mode ``scan_out`` shows
the last register of its chain, so the chip must not use it outside test.
