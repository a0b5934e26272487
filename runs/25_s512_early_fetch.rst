Run 25: release 1.7 of the derivative, the early fetch as an ECO
================================================================

Release 1.6 of the derivative met every check but one goal: at seed 1 of
the workload run a burst of three restart keys committed in one cycle, and
the third was decided 45 cycles after its commit, against 40. Release 1.7
reads a restarted port's first key while the port writes it (interface
document, Derivative release 1.7) and is made as a functional ECO on
release 1.6's routed database. This record covers the design, the RTL and
its tests, the layout stage and where it stands. Release 1.7 is not
declared: the ECO meets every layout target of the plan but one rule of
its own, the new flops' clock arrivals inside release 1.6's register range,
which four flops miss by up to 0.026 ns. Release 1.6 stays the derivative's
release, with its open row.

Design
------

Each port publishes a 4-bit Gray count of the words it has written into its
key buffer, and the core reads a word of the restart key only once the
synchronised count shows it written, the last word only once the commit
shows too. A second set of eight word registers holds the early key, so
that committed keys are fetched beside it. The early fetch gives up after
three core cycles without a move of the count. The early key is due from
the cycle in which its commit is seen, waits for main restart keys due at
least two cycles before it, and holds running keys off until ``ident``
takes it.

The separation at the key buffer pins, from a word's write to its early
read, on the ECO's routed layout (``make s512_eco_kbuf_separation``, count
registers and synchronisers of the ECO's own netlist):

.. list-table:: smallest separation of the four ports, against 8.0 ns
   :header-rows: 1

   * - corner
     - release 1.6 (pointer registers standing in)
     - release 1.7 ECO
   * - slow
     - 21.12 ns
     - 21.10 ns
   * - typ
     - 21.15 ns
     - 21.14 ns
   * - fast
     - 21.14 ns
     - 21.16 ns

RTL and tests
-------------

``s512/eco/rtl.patch`` after ``s512/rtl.patch``. Synthesis with the count
crossing's constraints: 27,156 cells against release 1.6's 25,546. The
tests found four faults of the RTL on the way, each fixed and each now with
a planted fault that a test catches:

- the early key not offered again in the cycle after its word 7 if
  ``ident`` did not take it then (unit bench);
- a key whose early fetch gave up one cycle before its commit was seen,
  fetched a cycle late, 31 cycles against 29 to 30 (``early_stop``);
- the early key passing older restart keys, the second of two restart keys
  at 41 to 43 cycles (design review RV7-1), and with the first fix a late
  started early fetch taking its age from its last read (``collision`` at
  24 of 40 seeds, 41 to 42 cycles);
- an idle port dropped by another port's restart fetch, delaying an early
  start by a cycle (RV7-6).

At the final RTL (commit 722e96b) the twelve runs of the bench pass at
seeds 1 to 40 (480 of 480), the nine bench faults and the seven unit bench
faults fail as planted, and the unit benches pass.

.. list-table:: figures over seeds 1 to 40 (``make s512_eco_seed_table``)
   :header-rows: 1

   * - figure
     - release 1.7
     - bound
   * - workload restart latency maximum
     - 23 to 39 (39 at seed 1)
     - 40
   * - ``collision_worst``
     - 35 to 38
     - 40
   * - ``collision_three_worst``
     - 45
     - 56
   * - ``collision_alone_worst``
     - 27 to 28
     - 32
   * - ``collision_own_run_first_frame``
     - 62
     - 70
   * - early fetch F
     - 22 to 23
     - 23
   * - burst of three in one cycle, third key
     - 39
     - 39
   * - burst of four in one cycle, fourth key
     - 46 to 47
     - 47
   * - first key after a reset during an early fetch
     - 23
     - 23
   * - given-up keys ahead of an early key, first and second
     - 30 and 38
     - 30 and 40
   * - closest read after its write at a key buffer (ideal clocks)
     - 21.43 ns
     - 8.0 ns

.. list-table:: workload restart latency maximum per seed
   :header-rows: 1

   * - seeds
     - release 1.4 (run 22)
     - release 1.6 (run 22)
     - release 1.7
   * - 1 to 10
     - 35 36 37 38 35 37 34 34 38 33
     - 45 35 35 37 37 37 36 38 38 36
     - 39 29 29 31 30 31 30 30 30 30
   * - 11 to 20
     - 37 37 34 30 35 37 38 35 36 37
     - 33 34 30 34 36 36 37 34 34 34
     - 29 30 23 34 30 30 31 30 30 30
   * - 21 to 30
     - 36 37 37 34 34 35 37 39 39 38
     - 38 37 35 43 36 35 37 36 37 36
     - 30 31 30 37 30 29 30 30 31 31
   * - 31 to 40
     - 37 34 37 39 35 37 36 37 35 37
     - 36 36 37 33 38 42 34 35 38 36
     - 30 30 30 29 33 36 30 33 30 30

No seed exceeds 40, so none needed a trace beyond seed 1's. Seed 1 is the
same burst as in release 1.6 (``make s512_eco_restart_trace``): ports 0, 2
and 3 commit in one cycle, port 0's key is fetched early and taken at +5,
shown at +23, port 2's at +31 and port 3's at +39, which is F + 16 with
F = 23.

The ECO
-------

``make s512_eco_layout_all`` starts from release 1.6's final database (DEF
57a29eac, rebuilt from its floorplan with this run's scripts to the same
DEF), compares its netlist with the patched synthesis, and adds the new
logic with every other cell locked. The edits add 3,276 cells (403
registers, 8 of them clock gates, 256 flops behind the new gates) and
remove 1,779 logic cells that synthesis restructured. The bounds stated
before the run and the result:

.. list-table::
   :header-rows: 1

   * - cells
     - bound
     - result
   * - added
     - 8,388
     - 4,759
   * - removed
     - 1,977
     - 1,779
   * - moved or resized
     - 3,376
     - 47

The eight new gates stand beside the word gates that they mirror, and each
drives a copy of its twin's subtree (masters and levels). Their clock comes
from sibling buffers. Beside the word gates' own net, the new words' flops
came up to 0.09 ns after every register of release 1.6 at the slow corner
and core skew was 0.636 ns: the twins are among the latest registers of the
core clock, and the copies stand a little farther apart than their twins.
We read the arrivals level by level: the gates' outputs arrive with their
twins', and the delay grows below them. The siblings now stand one level
up, at the level of the ident mask gates that share the word gates' net's
parent, as buf_8, and g_word[7]'s copy, whose twin's net reaches its gate
0.07 ns before the others', as buf_4. With the net driver's buf_16 the new
words came up to 0.014 ns before the earliest register, with buf_4 for all
up to 0.067 ns after the latest, and copies one drive step larger came
later still.

The ports' word counts and the readers' count synchronisers first took new
leaves of their own, where they arrived up to 0.02 and 0.03 ns after the
latest register of their clock, and up to 0.09 ns after it on their
twins' leaves (the write pointers' and the pointer synchronisers') while
they stood where the placer had spread them. They now start at their
twin's place and take the earliest usable leaf with room within 60 um.

.. list-table:: the ECO's layout at the final RTL, flow figures on extracted parasitics
   :header-rows: 1

   * - item
     - release 1.6
     - release 1.7 ECO
   * - setup, func, slow (worst SRAM read)
     - +0.134
     - +0.133 (+0.133)
   * - hold, func, slow / fast
     - +0.244 / +0.101
     - +0.255 / +0.108
   * - setup / hold, shift, slow; hold, shift, fast
     - +1.933 / +0.248; +0.103 (sign-off)
     - +1.391 / +0.255; +0.121
   * - core skew, slow / typ / fast
     - 0.563 / 0.324 / 0.223
     - 0.570 / 0.334 / 0.230
   * - core insertion, slow
     - 2.356
     - 2.368
   * - port skew, slow
     - 0.064 to 0.198
     - 0.067 to 0.202
   * - early SRAM advances, slow (window)
     - 0.429 to 0.484 (0.409 to 0.521)
     - 0.440 to 0.494 (0.419 to 0.524)
   * - standard cells placed
     - 35,247
     - 38,227
   * - router markers, antenna, wiring faults
     - 0
     - 0
   * - equivalence with scan held off
     - EQUIVALENT
     - EQUIVALENT

The project's clock check passes all 15 clock and corner pairs, and every
early SRAM advance lies inside its window at every corner. What fails is
the stage's own rule for new flops, that their arrivals lie inside release
1.6's register range of their clock at each corner: six arrivals of four
flops are outside.

.. list-table:: new flops outside release 1.6's register range (``make s512_eco_arrivals``)
   :header-rows: 1

   * - flop
     - clock
     - arrival against the range's end, slow / typ / fast (ns)
   * - ``u_rx_front1.wr_count_gray[1]``
     - ``rx_clk1``
     - +0.026 / +0.020 / +0.012
   * - ``u_rx_front3.wr_count_gray[0]`` and ``[2]``
     - ``rx_clk3``
     - +0.003 / inside / inside
   * - ``u_kbuf_reader3.g_count_sync[1]`` first stage
     - ``core_clk``
     - under +0.001 / inside / inside

A wider reach or a heavier count of the wire for these leaves left more
arrivals outside (15 in one trial), so the remaining cases need a leaf
chosen by measured rather than predicted arrival, or room made beside the
twins. Release 1.7 is therefore not declared, and neither the release run
nor the fallback of a fresh layout was made in this run.

The routed layout and its clock nets (``make s512_eco_pictures``):
``doc/images/s512_eco_route.png`` and ``doc/images/s512_eco_clock.png``.

Sign-off of the ECO's layout
----------------------------

``make s512_eco_signoff_run NPROC=4 SIGNOFF_FLAGS=--record`` on the layout
above, with the bench of commit e3eac2b, recorded the rows of
``frer_s512_eco`` in ``runs/signoff.csv``::

    SIGNOFF PASS frer_s512_eco: 31 passed; not applicable: levels, faults, record

.. list-table:: sign-off's figures
   :header-rows: 1

   * - figure
     - value
   * - setup, slow (worst: ``g_state.u_count`` read into ``u_rmw.captured_count[39]``)
     - +0.126 ns
   * - hold, fast (worst: ``g_early_word[2].word_q[4]`` into ``u_ident.g_mask[3].bank[80]``)
     - +0.103 ns
   * - power
     - 24.5 mW
   * - die area (goal 3.48e6 to 3.62e6 um2)
     - 3.553e6 um2
   * - workload restart latency at seed 1 (goal 40)
     - 39

Release 1.5's own checks and the stage's own, run after it: 21 of 23. The
floorplan check failed because it looked for the floorplan log in the
ECO's folder, where no floorplan stage runs; the ECO's own target reads
release 1.6's log, whose channels the ECO keeps, and passes 60 of 60 when
run alone after the run. The arrival check failed as above. The clock
check, the early clock windows, scan shift through all twelve chains (8 x
740 or 741 core, 4 x 392 port) with its fault, the four-state run, the
view check with its three faults, the bounds with their fault, the
equivalence fault and the key buffer separation with its fault passed.

The stage's script, ``flow/s512_eco.tcl``, repeats parts of release 1.1's
stage (``flow/eco_restart.tcl``), of the tie sharing and of the scan
stitching. They are kept apart so that the released ECOs rebuild with
their own scripts unchanged.

What was not run
----------------

- No release run, no ``make signoff`` of releases 1.4, 1.5 and 1.7, no
  fresh layout of release 1.7, and no second run of the whole own check
  list after the floorplan check's target was corrected.
- Design review RV-6 (``rx_rst_n0``) was not attempted.
- The frozen table is the final layout's and would be rewritten by the
  release's own layout.
