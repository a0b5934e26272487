Run 00: cell count and the profile count
========================================

The first synthesis of the complete RTL at P = 4 (commit 95278c7, the
slow corner library, register policy keep) gave these counts:

.. code-block:: text

   synth_cells 25505
   logic_cells 24252
   buffers 1239
   ties 14
   macros 10

The requirements plan 31,000 cells and let P range from 2 to 6 after trial
synthesis. Each further profile adds a 233-bit mask register and its
select, about 1,000 cells here, since the hash trees are shared between the
profiles. P = 6 would come nearest 31,000, at about 27,500 cells.

We keep P = 4. The decision interval is 2P, and each further profile adds
two cycles to a key's own identification and two to the wait for the key
ahead. With one key ahead the latency at P = 4 is 39 cycles by the plan's
table, against the limit of 40, so P = 5 or 6 would break it (design
review DR-19). P below 4 would need several keys fetched side by side,
which the design does not have. The measured figures at P = 4 are a
decision interval of 8 cycles, 17.5 Mframes/s and a worst latency of 38
cycles (run 08).
