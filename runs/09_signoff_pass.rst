Run 09: sign-off passes
=======================

The bench gained directed cases for the survivors of run 08: EtherTypes one
bit off the parsed ones on every port, start bytes 0 to 14 cycles behind an
end byte on every port, stray bytes between frames, a test-mode phase with
the reset synchronisers bypassed, untagged frames under both
``TAKE_NO_SEQUENCE`` values, state writes behind repeated sequence numbers,
and a stream at handle 0 that must time out. The RTL and the layout are
those of run 08.

The whole flow was rebuilt with ``make synth gds views route_pictures`` at
commit e356f7e, and sign-off ran every check with ``--record``, which wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  slack        39 of 39 items passed, 274 s
   PASS  clocks       34 of 34 items passed, 334 s
   PASS  gatesim      12 of 12 items passed, 340 s
   PASS  ir           2 of 2 items passed, 364 s
   PASS  lvs          11 of 11 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  drc          3 of 3 items passed, 1018 s
   SIGNOFF PASS frer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - mutants caught, all modules
     - 25 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 19 of 20
   * - branch coverage
     - 99.5%
     - 99.8%
   * - setup and hold slack
     - 0.291, 0.120 ns
     - 0.291, 0.120 ns

The three survivors change nothing that the specification fixes, as the
testbench note explains (Tests, Known gaps). The DRC deck ran without the
density rules, as sign-off runs it, and the SRAMs are the kit's black boxes
in DRC and LVS.
