Tests
=====

The self-checking testbench (``tb/``) is written from the interface
document. Its six runs (``workload``, ``resets``, ``full``, ``headers``,
``recovery``, ``config``) take about 3.5 s together in Verilator and pass in
Verilator and in the simulator. The ``config`` run also restarts ports 0 to 2
with the other ports at line rate, releasing each reset one cycle before, in,
and one cycle after the cycle of an INSTALL's table write, which is two
cycles before its response shows (DR-20). A second INSTALL's table write is
stepped over the lookup of each port's first frame. The worst restart latency
there is 36 core cycles against the limit of 40, and ``make
sim_restart_fault`` sees the run fail with the limit lowered to 10 cycles
(``+restart_limit=10``). The expected decisions come from the
reference model (``model/frer_model_pkg.sv``), applied in the order in which
descriptors leave, and the model itself is checked against hand-derived
cases in ``tests/cases`` by ``make model-selftest``. The bench covers 99.8%
of the RTL's lines and branches, and catches 28 of the 30 mutants drawn over
all modules and 19 of the 20 in control logic (sign-off's default draw).

Each unit also has a testbench of its own in ``tests/unit``, with its file
list beside it (``NAME.f``, which names the kit's SRAM and cell models
through ``$PDK_ROOT``). ``make unit`` runs all eight in the simulator with
seed 1 and fails if any of them fails. A bench passes when it exits with 0
and prints ``BENCH PASS``. ``make unit_fault`` patches one planted fault per
unit (``tests/unit/faults``) into a copy of the RTL and requires its bench to
end on ``BENCH FAIL``. With four threads ``make unit`` takes about 0.6 s and
``make unit_fault`` about 0.8 s. Every bench also passed at 60 other seeds,
and every fault was caught at ten of them.

.. list-table::
   :header-rows: 1

   * - bench
     - covers
     - planted fault
   * - ``cfg_unit_tb``
     - every opcode and status, malformed and over-length requests, the
       install and remove order, responses under backpressure, register
       reset values
     - WRITE_MASK accepts profile P
   * - ``dsc_queue_tb``
     - credit against reservations, descriptor order, head latency, a full
       queue behind a stalled port
     - credit stays high with ``DSC_DEPTH`` reserved
   * - ``ident_tb``
     - lookups against a cycle-exact model, both hashes and all profiles,
       first hit, valid-bit timing, table writes between keys
     - valid flag left out of the hit
   * - ``kbuf_reader_tb``
     - fetch timing, read addresses, words and read pointer with the key
       buffer's SRAM model, pointer wrap
     - read pointer moves one word early
   * - ``key_fetch_tb``
     - key fetch with ``ident``, idle latency, round robin, restart priority,
       credit stalls, slips behind table writes
     - ``key_valid`` without credit
   * - ``rmw_engine_tb``
     - decisions against the reference model, slot order, forwarding, sweep
       ageing and expiry, configuration reads and writes
     - stream expires one tick late
   * - ``rx_front_tb``
     - parsing of tags, R-TAG, IPv4 and L4 fields, the guard after a frame, a
       full buffer, commit timing, port and core resets
     - fragment offset in the low byte missed
   * - ``timeout_sweep_tb``
     - tick period and its floor, pass order and length, kept ticks, no
       request without a recovering stream
     - tick one cycle late

Releases 1.1 and 1.2 change ``key_fetch``, ``kbuf_reader`` and ``ident``.
Their unit testbenches for the patched units (``tests/unit/eco2``, run on the
copy in ``build/eco2/src`` by ``make eco2_unit`` and ``make eco2_unit_fault``)
drive every port that the two releases add. ``ident_tb`` serves both, with
``RESTART_OWED`` defined for the patched unit.

.. list-table::
   :header-rows: 1

   * - bench
     - covers
     - planted fault
   * - ``ident_tb``
     - ``restart_owed``: a table write held while it is 1, keys taken past
       the held write, the write granted once it falls, in a per-cycle model
     - the table write ignores ``restart_owed``
   * - ``kbuf_reader_tb``
     - release, drop and rewind to the read pointer, ``untaken``, the mark
       taken while ``port_up`` is low, ``marked`` at the mark and while a
       committed restart key is pending, held through a further reset,
       released with its slot, a reset in the cycle of a commit with the
       mark armed by that reset and by the one before (design review RM-1)
     - a further reset clears the mark of a committed restart key
   * - ``key_fetch_tb``
     - with ``ident`` and four modelled readers: ``port_up`` after its
       synchroniser, restart fetches oldest first, drops one cycle after a
       restart fetch, ``release_slot`` on each take, ``restart_owed`` only
       with a credit (RM-2), one to three older keys ahead of a restart key
       with and without other ports' keys (RM-3, 12 cycles apart with the
       priority), a marked port's running fetch only behind its own untaken
       key (RM-4)
     - the restart arbiter takes the lowest due port instead of the oldest

Release 1.3 runs the bench unchanged: the locked testbench with both test
patches, on release 1.2's RTL with the clock gate patch. Since the patch
must change no function, it has no test of its own. The final netlist is
proven equal to release 1.2's RTL with each gate standing for the enable
it replaces (``make r13_equivalence_release12``), and that proof fails on
a copy whose descriptor store gate never opens. Sign-off's coverage stays
at 99.8% of lines and branches and its mutants at 29 of 30 and 19 of 20.
The one gate over registers with a reset (the entry flags of ``ident``)
is open in reset, since the Verilator bench starts with ``rst_n`` low and
no falling edge, and a gated register with an asynchronous reset would
otherwise never take its reset value there.

Release 1.4 (``eco3/``) adds to the ``collision`` run a restart key behind
one to three keys of its own port whose first is fetched as a running key,
with ``dsc_ready`` back one cycle before the commit or four cycles after
it, and another port's restart key committing 1 to 15 cycles later (48
instances). The bench checks that every such key was still undecided at
the commit and holds each restart key to 34 + 12n cycles for its n keys,
the interface document's rule. On release 1.3's RTL, with the same bench,
the case fails (47 to 49 cycles against 46, 59 and 60 against 58 over
seeds 1 to 40); on release 1.4 it reaches 67 or 68 against 70, and
``make eco3_sim_seeds`` passes all 280 runs. Two unit benches run on the
patched copy (``tests/unit/eco3``, ``make eco3_unit`` and ``make
eco3_unit_fault``):

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - planted fault
   * - ``key_fetch_tb``
     - release 1.2's bench (``tests/unit/eco2``) with
       ``MARKED_PORT_RULE`` defined, which ties ``scan_en`` low; every
       cycle, no
       running fetch of a marked port, a running fetch only to the round
       robin's winner among the ports with a key, no fetched restart key
       and no mark, and such a request served once nothing is owed
     - a marked port takes running fetches again
   * - ``late_pointer_tb``
     - one reader with ``key_fetch``: the core sees a port reset 0 or 1
       cycle before the pointer of a key committed ahead of it, which must
       go as a running key, with two restart fetches in all (ME-1)
     - ``urgent`` without the mark as it is now

Release 1.5 runs release 1.4's RTL and bench with the core clock at
6.25 ns (``make g160_sim``, ``make g160_sim_seeds``, and under sign-off
``make signoff-g160-bench``, in CI). All seven runs pass at seed 1 with
the same bounds as release 1.4: 20.0 Mframes/s, at most 38 cycles of
latency, 36 for a restart, 68 for the RM-4 case against 70. Coverage
(99.8% of lines and branches) and mutants (29 of 30, 19 of 20) are those of
release 1.4. The seed sweep passes 274 of 280 runs; the six failures, all
in ``collision``, are the bench's and are listed below. Release 1.0's
``rmw_engine`` and ``dsc_queue`` unit benches also run on the grade's
patched units (``tests/unit/g160``, ``make g160_unit`` and ``make
g160_unit_fault``), with ``SCAN_EN_PORT`` tying the new ``scan_en`` port
low. ``dsc_queue_tb`` now ends, in both sets, with ``dsc_ready`` toggling
every cycle for 240 cycles from a full queue and then from an empty one,
while reserves and pushes follow the credit, and checks the pop count of
each (120 and 119) besides order, loss and credit (design review GR-5).

.. list-table::
   :header-rows: 1

   * - bench (grade's set)
     - planted fault
   * - ``rmw_engine_tb``
     - the same-stream forward of an update to the next slot switched off
       (241 errors; the top-level bench catches it only in ``recovery``,
       design review GR-4)
   * - ``dsc_queue_tb``
     - a push into an empty queue reaches the head only with ``dsc_ready``
       high, else a cycle late; only the toggling phase catches it (118
       pops from empty against 119)

512-stream derivative
---------------------

The derivative's bench is release 1.4's locked bench with
``s512/tb.patch`` on top, and its reference model the released model with
``s512/model.patch``. Both take the stream count from the width of the
design's descriptor handle, so the same sources run the derivative at 512
streams, its RTL with ``STREAMS`` at 256 (``make s512_sim_256``) and
release 1.4's RTL. The model's hashes fold the key in parts as wide as a
handle, its request index takes bit 8 from header bit 0, and its tick
floor and sweep bound are 8 cycles a stream. The tick bounds and drains of
the bench follow the floor (2,048 and 4,200 cycles at 256 streams, 4,096
and 8,400 at 512).

- ``workload`` installs a profile 0 stream at every free handle, aimed
  through hash A on even handles and hash B on odd ones by the low nine DA
  bits, sends a frame of every stream and prints ``FIGURE streams_hit``.
  Throughput is still measured in the saturated phase.
- ``recovery`` ends at the tick floor: every entry recovers and gets rogue
  frames only, with ``RESET_TICKS`` at 0, the ports at line rate,
  ``dsc_ready`` stalling and opening so that decisions run at the full rate,
  and READ_STREAM requests back to back. ``TICK_PERIOD`` is written with
  the floor, after five ticks with half the floor (which acts as the
  floor), and after ten ticks with 0xFFFFFF, and every entry's timer must
  show the ticks between those writes (``FIGURE floor_ticks``).
- ``collision`` runs as in release 1.4. Its ``collision_three_worst_cycles``,
  as the locked bench names it, is the worst first frame of the bursts of
  three and of four restart keys, and the 51 cycles come from the fourth
  key of four.
- ``config`` adds the bank boundary: streams at handles 255, 256 and 511 in
  consecutive decision slots in every order, each installed, removed,
  reinstalled, written and read while frames of the other two are decided,
  with the sweep at the floor, and requests with header bit 0 set to
  WRITE_MASK, WRITE_REG and READ_REG, which must give status 0x03.
- ``headers`` replays the directed cases. An entry that a case installs at
  a byte-fold index goes to the 9-bit hash of the same kind, and the case's
  later uses of that handle follow it. The released overlap case is not
  replayed at 512 streams, because it rests on one index that the
  256-stream part's hash A of a frame and another stream's install share.
  The ``overlap`` run below takes its place.
- ``overlap`` builds its colliding keys from the hash definitions of the
  interface document (512-stream derivative, Hashes), with a fold of its
  own that must agree with the model's. Five profile 2 keys form a chain:
  the first goes to its hash A, and each later key is steered through nine
  bits of its IPv4 source address so that its hash A is the entry that the
  key before it holds, so its INSTALL must take its hash B. Every lookup of
  a later key therefore reads an occupied entry with another key first.
  Each key's L4 destination port has a nonzero high byte, so a hash B part
  that no rotation leaves unchanged feeds the placement. The released case
  follows on the 9-bit hashes: a profile 1 stream at the profile 0 hash A
  of another profile 1 stream's frames, and then a profile 0 stream of the
  same key at its hash B. Each key gets one frame on every port with its
  handle checked, then traffic, then every chain key is removed and put
  back while all the others are checked again (``FIGURE overlap_checks``).
  At seed 1 the chain's entries were 261, 428, 463, 382 and 496.
- ``install_stop`` stops a port's clock while an INSTALL of a new stream is
  under way, resets the port while its clock is stopped, restarts the clock
  and releases the reset after four to eight port cycles. The other ports
  run at line rate. The reset is placed at 14 points from 2 to 44 cycles
  after the request's last word, on each port in turn, which puts it
  before the slot grant, between the grant and the table write, and after
  the write. Each INSTALL must answer exactly once with status 0x00 within
  61 cycles of its last word (38 or 39 with nothing in its way, plus three
  slots, a table write that waits one key interval and one restart key
  ahead of it). A frame of the new stream on another port must hit it, and
  the stopped port's first full frame after the restart must be decided
  within the restart bound of 40 cycles. The scoreboard checks every other
  decision and response as in the other runs (``FIGURE
  install_stop_trials``, ``FIGURE install_answer_max_cycles`` and ``FIGURE
  restart_latency_at_install_stop_cycles``). In those stops the restart key
  commits about 80 cycles after the reset, after the response, so a second
  set of 24 trials aims the restart key at the INSTALL itself. The port is
  stopped and reset, its first full frame after the release is planned to
  commit 4, 12, 20, 26, 29 or 32 cycles after the INSTALL's last word, and
  the last word is held back to that cycle. Every such key commits between
  the last word and the table write, and from a lead of about 20 cycles the
  write falls due while the key waits, so the write must be held back
  behind it. Each INSTALL must answer once with status 0x00 within 61
  cycles, the restart key must commit in its planned cycle and be decided
  within 40 cycles, and the new entry must be hit on another port. The
  fetch and take of the restart key do not show at the pins, so the write
  must not land from 6 cycles after the key's commit to 12 cycles before
  its descriptor. The RTL held back a write due 4 cycles after the commit
  and wrote 21 cycles after it, so the band leaves 2 cycles at its start
  and 3 or 4 at its end (``FIGURE install_restart_inside``, ``FIGURE
  install_write_held``, ``FIGURE install_restart_answer_max_cycles`` and
  ``FIGURE restart_latency_owed_at_install_cycles``). The run fails when a
  handle can't be placed or a trial can't be set up, when fewer than all
  80 trials ran, or when ``install_restart_inside`` or
  ``install_write_held`` is 0.
- Two faults of the locked bench's commit planning, which made release 1.5
  fail 6 of 280 runs (``g160-seed-sweep``), are corrected in their own
  blocks, with a third that the new checks found:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - fault
     - cause
     - fix
     - covering check
   * - commits planned on the port edge nearest a cycle's middle (seeds 4,
       13, 22, 36 at 6.25 ns)
     - a port edge can lie 4 ns from the planned cycle's middle, more than
       half a 6.25 ns period, so two ports planned a cycle apart commit in
       the other order
     - a running port commits only on an edge at least a sixteenth of a
       period inside its cycle, or moves to the nearest cycle that has one,
       keeping the plan's order
     - a send whose edge lies outside its planned cycle fails the run, and
       the checks look each key up in its planned cycle
   * - ``cycle_at()`` rounding (seeds 15, 39)
     - an edge less than 1 ps before a core edge was given the earlier cycle
     - edges counted on the 1 ps grid, an edge on a core edge in the later
       cycle
     - every planned commit is compared with the cycle it commits in
   * - sends due before their plan began (about 100 a run at 6.25 ns)
     - a plan started 220 core cycles ahead, less than a send's lead
     - the plan starts two cycles before its first send
     - a send more than 0.5 ns late fails the run

With these two the derivative's bench has nine runs. ``make s512_sim``
passes all nine at seed 1, ``make s512_sim_seeds`` passes all 360 runs at
seeds 1 to 40, and ``make s512_sim_256`` passes all nine at 256 streams.
The two new runs also pass in the event simulator at seed 1.
Over the seeds an INSTALL met by a stop answered in 42 to 47 cycles, and
the stopped port's first frame was decided in 30 cycles at every seed. The
trials with a restart key at the INSTALL gave the figures below at every
one of the 40 seeds.

.. list-table::
   :header-rows: 1

   * - figure
     - seeds 1 to 40
   * - ``install_restart_inside``
     - 24 of 24
   * - ``install_write_held``
     - 12 of 24
   * - ``install_restart_answer_max_cycles``
     - 55
   * - ``restart_latency_owed_at_install_cycles``
     - 30

Fourteen planted faults (``make s512_bench_faults``) must each fail one
run in the event simulator with its message. Ten are in the derivative's
changed lines: the tick floor at 2,048, a tick only at an equal count, a
pass ending at handle 255, ``dsc_handle`` bit 8 held at 0, an 8-bit forward
compare, READ_REG and WRITE_MASK ranges without bit 8, header bit 0 not
taken, and either hash's parts misplaced. Sign-off draws its mutants over
the whole design and has no key that points them at chosen lines, so these
faults stand for a draw over the changed logic. The other four belong to
the ``overlap`` and ``install_stop`` runs, as in the table below. The
column of other runs gives the result of all nine runs in Verilator at
seed 1 on the same faulty RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 16 16

   * - run
     - checks
     - planted fault (``make`` target)
     - message
     - other runs
   * - ``overlap``
     - keys whose candidates share an entry, the second key of each pair
       installed at its hash B, every frame's handle, removes and
       reinstalls along the chain (169 checks at seed 1)
     - hash B rotates part 25 by 8 places, not 7
       (``s512_fault_part_rotation``)
     - ``overlap frame of``
     - all pass
   * - ``overlap``
     - a profile 0 candidate that holds a profile 1 entry with the same key
       bits
     - the profile field left out of the compare
       (``s512_fault_profile_field``)
     - ``overlap frame of``
     - all pass
   * - ``install_stop``
     - a port stopped and reset at 14 points of an INSTALL on each port:
       one response with status 0x00 within 61 cycles, the new entry hit,
       the first frame after the restart within 40 cycles, no decision
       lost, spurious or corrupted (224 checks at seed 1)
     - the configuration unit misses its slot grant while any port is in
       reset (``s512_fault_stop_grant``)
     - ``INSTALL answered``
     - ``config`` fails on the RTL assertion ``a_config_spacing``, which
       also fires in ``install_stop``; the rest pass
   * - ``install_stop``
     - a restart key committed 4 to 32 cycles after an INSTALL's last word
       on each port: one response with status 0x00 within 61 cycles, the
       key in its planned cycle and within 40 cycles, no table write from 6
       cycles after the key's commit to 12 cycles before its descriptor
       (168 checks at seed 1)
     - the table write not held back while a restart key is owed
       (``s512_fault_write_ahead``)
     - ``went ahead of the restart key``
     - all pass

Seven unit benches cover the changed units (``make s512_unit``, each with a
planted fault in ``make s512_unit_fault``): the hashes and candidate
addresses, table placement of 512 consecutive VLAN IDs, MAC and IPv4
addresses and port numbers, the valid and recover flops, the update engine
at 512 handles with handles 0, 255, 256 and 511 in consecutive slots, the
sweep's order and bound, the tick floor, and the configuration index.

Release 1.7 of the derivative
-----------------------------

Release 1.7's bench is the derivative's with ``s512/eco/tb.patch`` on top.
The patch only adds: a monitor on every key buffer and three runs. No bound,
figure or check of the derivative's bench moves. The sign-off command
allows twelve runs under 40 s and no probe inside the design, so the runs
place every port edge themselves and judge from the interface rules whether
each restart key is fetched early, must give up, or may do either. Every
key is checked in decision order. A restart key must show within
max(commit + F, previous descriptor + 8), 2 more behind a table write, with
F = 23 for a key fetched early and 30 otherwise, and a key whose early
fetch had to give up must take at least 29. A running key with at most one
key of another port ahead must show within 40, and one overtaken by a
restart key 8 cycles after the key before it. A given-up early fetch counts
as no key.

The judge also holds restart keys to their age. A port becomes due when the
core sees its commit, 2 or 3 cycles after it, so two restart keys committed
one cycle apart may be decided in either order, and any other pair must go
in the order of its commits. The early key waits only for main restart keys
seen due at least two cycles before its own commit is seen: it may go ahead
of a key committed 1 or 2 cycles before it, must go ahead of one committed
with it or later, and must follow one committed 3 or more cycles before it. A restart
key that is not fetched early and has no older restart key decided ahead of
it must show within 30. The n-th restart key, counting those that may be
decided ahead of it, must show within 40 when it commits at least 8 (n - 2)
cycles after the first, and within 40 + 8 (n - 2) of the first's commit
otherwise.

- The key buffer monitor (``tests/s512/kbuf_monitor.sv``) is bound to the
  macro type, so it sees the macro pins in the RTL and in netlists alike.
  It fails a read within 8.0 ns after a write of its address and a write
  within 8.0 ns after a read of it (``FIGURE kbuf_reads_checked``,
  ``FIGURE kbuf_read_after_write_min_ns``, 21.46 ns at seed 1), and fails
  a run in which it checked no read. Sign-off's design check refuses a
  bench that reaches inside the design, and a bind does, so the monitor
  stands in a file of its own that ``make s512_eco_sim``, the seed runs,
  the bench faults and the restart trace add to every run, and whose
  figures each of their logs must hold. Sign-off's own bench runs without
  it.
- ``early_stop`` stops a port's clock after each of the eight words of its
  restart key while another port's running key and a third port's restart
  key commit together at every offset from 3 cycles before the early fetch
  starts to 10 after (112 cases). The third port's key is held to release
  1.6's bound of 30, and the key that stops must never be decided. It then
  resumes the clock without a reset after every word at eight phases,
  with the next edge 2 to 8 core cycles later: a count that stands 3
  cycles or fewer must not give up (23), 5 or more must give up (29 to 30),
  and 4 may do either.
- ``early_restart`` resets a port during an early fetch after words 0 to 6,
  with the clock running or stopped, and sends the next frame (1 or 64
  bytes) in the first cycle after the release (28 cases). The cut key is
  never decided and the next key is fetched early within 23 cycles with
  the right record. The run then commits one, two, three and four restart
  keys in one cycle: the n-th must show within 23 + 8 (n - 1), so 39 for
  the third and 47 for the fourth. Last come one or two restart keys
  committed in one cycle whose early fetches give up (the clock stops after
  word 2 for 12 port periods and resumes without a reset), and a third
  port's early key committed 1 to 8 cycles after them (16 cases). From 3
  cycles on the given-up keys must go first, the first within 30 and the
  second within 40 (``FIGURE early_elder_first_worst_cycles`` and
  ``early_elder_second_worst_cycles``, 30 and 38 at seed 1). The run fails
  unless the early key goes first in one case and last in another. A
  fourth part resets a port after a commit that its early fetch has seen
  (Frame admission and matching, below).
- ``early_clocks`` runs the stop cases, the resumes, the bursts and the
  given-up keys ahead of an early key with every port clock at 7.9992 ns,
  then at 8.0008 ns.

Each addition fails once with a planted fault (``make
s512_eco_bench_faults``, ten targets in ``s512/eco/bench.mk``). With the
early key offered without waiting for older main restart keys
(``s512_eco_fault_early_passes_elder``), ``early_restart`` fails on the
order at lags 3 to 6: the first given-up key takes 34 to 37 cycles and the
second 42 to 44. The unit benches ``early_read_tb`` and ``early_offer_tb``
(``make s512_eco_unit``, seven faults in ``make s512_eco_unit_faults``)
count the early fetch's cycles against a port model at 7.9992, 8.0 and
8.0008 ns and an ident model. The reader bench also runs the port at
8.0008 ns with one or two bits of the word count crossing 7 ns after the
others, so that moves show in one cycle or three cycles apart: the early
fetch must not give up, and every read must follow its word's write by
at least 8.0 ns. The offer bench puts another port's restart fetch
in the cycle before the early key's word 0 is first seen, and the early
fetch must start in the cycle that sees it
(``s512_eco_unit_fault_idle_dropped`` drops the idle port and starts it a
cycle late).

Two faults of the RTL that these checks found are fixed: the early key
passed main restart keys due two cycles or more before it, and an early
fetch started late took its age from its last read, so that ``collision``
failed at 24 of 40 seeds with a restart key at 41 or 42 cycles. The early
key is now due from the cycle in which its commit is seen (design review,
RV7-1). At the final RTL every run passes at seeds 1 to 40 (480 of 480),
and the unit benches pass with their seven faults.
``make s512_eco_seed_runs`` and ``make s512_eco_seed_table`` run every run
at seeds 1 to 40 and tabulate the workload's restart latency maximum and
every collision and early fetch figure against its bound.

Frame admission and matching
----------------------------

Releases 1.7, 1.8 and 1.9 admit a frame only while fewer than 32 of the
port's frames wait for their descriptors to be offered, and they refuse a
frame that takes the number of the port's latest refused frame until an
admitted frame of the port commits (interface document, Receive stream).
Release 1.8's bench is release 1.4's locked bench with ``r18/tb.patch`` on
top, on release 1.4's RTL with ``r18/rtl.patch`` (``make r18_sources``,
``make r18_sim``). ``make r19_sim`` runs the same sources at 6.25 ns.
Release 1.7 takes the same bench changes in ``s512/eco/tb_frame.patch``,
applied after ``s512/eco/tb.patch``. The targets are in ``r18/bench.mk``.

Engine model
~~~~~~~~~~~~

The scoreboard no longer gives a descriptor to the first committed frame
of its number. It asks a model of the forwarding engine
(``tests/frame/frame_engine.sv``), written from Frame matching in the
interface document, which every run of the three releases goes through.

- Each port's list holds the frames that end good. At every start byte the
  model applies the full and number rules with a low and a high count of
  waiting frames. An offer dates from the start of the core cycle in which
  ``dsc_valid`` first shows the descriptor, and the 40 ns window is counted
  back from the port edge that samples the start byte. A start byte is
  judged only after the bench has sampled the next core edge, so that the
  offers of every cycle that starts before it are known.
- The number rule is kept as the set of numbers that may be held, with a
  flag for none, so that a frame in doubt leaves every later frame of its
  number in doubt until it is settled.
- A descriptor numbered n takes the oldest listed frame numbered n that
  the rules do not refuse for certain. Frames in doubt ahead of it are
  settled as refused, a frame in doubt that it takes as admitted, and the
  rules are applied again. Passing an admitted frame is a lost decision.
  A descriptor with no such frame is spurious, and the message names the
  rule that refused the latest listed frame of that number.
- When the frame taken is in doubt and a later listed frame has its
  number, the model assumes every listed frame up to the later one
  refused. Unless the rules then admit one of those for certain or refuse
  the later frame, two frames stand for the descriptor and the run fails.
  A first version of the model that left out the first condition failed
  ``frame_stall`` at seed 1 on 6 descriptors, each of them a case that the
  rules exclude.
- A frame refused for certain is dropped at its commit edge, so it no
  longer counts as an undecided key of its port in the latency checks.
  Frames in doubt hold ``drain`` up. Once ``dsc_ready`` has been high for
  200 cycles with no descriptor offered, the first frame in doubt of each
  port that committed before then is settled as refused. The interface
  gives no such time, so we took one well over any key's latency bound.

Every run prints a line ``frame matching:`` with the frames listed,
admitted and refused for certain (by the number rule among them), the
frames in doubt and how each was settled. The ``full`` run now expects
exactly 32 admitted keys a port with the queue full, 128 in all, where the
locked bench allowed 32 to 39 a port and expected 135 in all.

Runs
~~~~

- ``frame_stall`` (releases 1.7 to 1.9) sends 64-byte frames at line rate
  on port 0, each with an R-TAG of its own sequence number and no stream
  installed, so that ``dsc_seq`` names the frame of every descriptor and
  is checked against it. ``dsc_ready`` is low from before the first frame
  for 110 frame times, then high, and later low for 40 frame times. In
  each stall exactly 33 frames must be decided: the one whose descriptor
  is on the port and 32 that wait. The random part runs all four ports at
  line rate with 4% of frames in error and 3% cut for 200 us, with
  ``dsc_ready`` low for 4 to 20 us, opened for single cycles 40 to 120
  cycles apart, random, or high. In some spans the ports send in step and
  ``dsc_ready`` opens for one cycle aimed 0 to 60 ns before their next
  start bytes, about once a frame time, so that each buffer stays full and
  offers land inside and outside the window. The run fails when no frame
  was in doubt.
- ``frame_reset`` (releases 1.7 to 1.9) fills port 1 with ``dsc_ready``
  low, stops its clock within a frame, resets it while the clock stands and
  releases it after six port cycles. Its next 30 frames take the numbers
  of its waiting frames and are refused until ``dsc_ready`` rises halfway
  through them. The 33 frames from before the reset must be decided first,
  each on its own frame. Port 3 repeats this with 40 and 12 frames. Then
  each port in turn refuses frames 33 to 64, so that its latest refused
  number is 0, has three descriptors offered, and is reset. Its first frame
  after the reset, numbered 0 again, must be refused by the number rule,
  and the next two must be decided.
- ``early_reset_commit`` (release 1.7, the fourth part of
  ``early_restart``) resets and releases two ports a and b together. Port
  a's first frame starts at once, its clock stops 4 to 10 edges after the
  edge that samples its end byte, inside the writes of its key, and the
  port is reset while the clock stands. Port b's first frame starts 0 to 7
  port cycles later, its clock stops after its commit edge and the port is
  reset 8.4 ns after it (56 cases, ``dsc_ready`` 1, no other traffic). The
  bench judges from the interface's cycle rules when b's early fetch can
  start: once a's has given up, on a reset seen two or three cycles after
  it or a count standing three to five cycles, and the early word
  registers are free one or two cycles later. An early fetch reads one
  word a cycle and word 7 in the cycle after the commit is seen, so a key
  whose fetch starts six cycles or more before its commit is seen must
  show within 23, and one that starts later but before the commit is seen
  within 23 plus the cycles it starts late. A key that may not be fetched
  early must show within 30. The latency is the bench's own, from the
  commit edge to the core edge at which the descriptor first shows.

Release 1.7's sign-off takes at most twelve runs, and its design check
failed with the two frame runs added to ``s512/eco/design.json`` ("15 runs
(at most 12)"). The frame runs are therefore added to the design file of
``make s512_eco_sim`` with the key buffer monitor, and sign-off's twelve
runs match their descriptors through the engine model as the others do.

.. list-table:: figures at seed 1
   :header-rows: 1

   * - figure
     - release 1.8
     - release 1.9
     - release 1.7
   * - ``frame_stall_admitted`` (110 frames), ``frame_stall_short_admitted`` (40)
     - 33, 33
     - 33, 33
     - 33, 33
   * - ``frame_stall``: listed, admitted, refused for certain
     - 1,450, 745, 692
     - 1,612, 728, 869
     - 1,450, 745, 692
   * - ``frame_stall``: in doubt, settled by a descriptor as admitted and
       as refused, by the rules after an earlier settlement, after 200
       quiet cycles
     - 691: 71, 13, 607, 0
     - 650: 69, 15, 566, 0
     - 691: 71, 13, 607, 0
   * - ``frame_reset``: listed, admitted, refused (by the number rule)
     - 394, 227, 167 (4)
     - 394, 227, 167 (4)
     - 394, 227, 167 (4)
   * - ``frame_reset``: decided before and after each reset
     - 33 and 15, 33 and 6
     - 33 and 15, 33 and 6
     - 33 and 15, 33 and 6
   * - ``frame_same_number_checks``: descriptors that took a frame in
       doubt with a later listed frame of its number
     - 23
     - 16
     - 23
   * - ``frame_ambiguous``
     - 0
     - 0
     - 0
   * - ``early_reset_commit_worst_cycles`` (early from the first word,
       started late, may not be early)
     -
     -
     - 30 (22 in 16 cases, 26 in 30, 30 in 10)

Release 1.8's nine runs also passed at seeds 2 to 12 (108 of 108 with seed
1). Over those seeds ``frame_stall`` had 375 to 1,069 frames in doubt, 32 to
98 of them settled as admitted by a descriptor, 1 to 65 descriptors took a
frame in doubt with a later listed frame of its number, and none was
ambiguous. No frame was settled after the 200 quiet cycles. On release 1.7,
``early_restart``, the two frame runs, ``full`` and ``workload`` passed at
seeds 1 to 12 (60 of 60), with b's key at 22 at most when fetched early
from its first word, 26 when its early fetch started late, and 28 or 30
otherwise.

.. list-table:: targets at seed 1
   :header-rows: 1

   * - target
     - result
     - wall time (s)
   * - ``make r18_sim``
     - 9 of 9 runs pass
     - 155
   * - ``make r19_sim``
     - 9 of 9 runs pass
     - 149
   * - ``make s512_eco_sim``
     - 14 of 14 runs pass, each with the key buffer monitor's figures
     - 271
   * - ``make r18_frame_before``
     - both frame runs fail on release 1.4 with the required message
     - 4
   * - ``make r18_bench_faults``
     - 3 of 3 faults fail their runs
     - 7
   * - ``make s512_eco_bench_faults``
     - 10 of 10 faults fail their runs
     - 37
   * - sign-off of ``frer_s512_eco``, design and bench only
     - pass, 14 of 14 design items and 19 of 19 bench items on the twelve
       runs
     - 215

Before the mend
~~~~~~~~~~~~~~~

``make r18_frame_before`` applies ``r18/tb.patch`` to release 1.4's sources,
which count a slot as free once ``ident`` takes its key and have no number
rule, and requires each frame run to fail on a descriptor of a frame that
the rules refuse. Both fail when ``dsc_ready`` rises, at the 34th frame of
the stall:

  spurious descriptor port 0 frame 33 ... seq 0121: no frame numbered 33 is
  listed as admitted or in doubt; the latest to leave the list: refused for
  certain (full)

On the same sources ``workload`` and ``full`` fail the same way, and
``resets``, ``headers``, ``recovery``, ``config`` and ``collision`` pass.
``early_reset_commit`` was run on the derivative's RTL before the mend
(``s512/eco/rtl.patch`` of commit f940211) in the event simulator. It
failed with 69 errors: b's key took 34 cycles in 23 of the 56 cases, where
26 to 30 is allowed, and 22 cycles where the early fetch had read every
word before the core saw the reset. The planted fault
``s512_eco_fault_start_reload`` restores that reader (the count seen during
a reset taken as the start also while an early fetch that has seen its
commit runs) and gives the same 69 errors.

.. list-table:: planted faults, each must fail its run in the event simulator
   :header-rows: 1
   :widths: 26 18 14 22 20

   * - fault
     - target
     - run
     - message
     - other runs of the release
   * - the ports' synchronisers take the release pointer ``rd_ptr_gray``
       in place of ``rd_ptr_gray_free``
     - ``r18_fault_release_pointer``
     - ``frame_stall``
     - ``spurious descriptor`` ... ``refused for certain (full)``
     - ``workload``, ``full`` and ``frame_reset`` fail, the rest pass
   * - no number rule (``admit`` without ``~shadowed``)
     - ``r18_fault_no_number_rule``
     - ``frame_reset``
     - ``spurious descriptor port 0 frame 0`` ... ``refused for certain
       (number rule)``
     - all pass
   * - the refused number cleared by the port's reset
     - ``r18_fault_number_reset``
     - ``frame_reset``
     - as above
     - all pass
   * - the count seen during a port reset reloads the start while an
       early fetch that has seen its commit runs
     - ``s512_eco_fault_start_reload``
     - ``early_restart``
     - ``commit reset`` ... ``whose early fetch started late and saw its
       commit, was decided 34 cycles after its commit, over 26``
     - all pass

Known gaps
----------

These are weaknesses of the tests as they stand, found by reasoning or by
the mutant runs:

- A frame in doubt whose descriptor is lost is not seen. Frame matching
  settles a frame in doubt that a later descriptor passes as refused, so
  the loss shows only where the rules then admit a later frame for
  certain. Frames still in doubt once the descriptor port has been quiet
  for 200 cycles are settled the same way, a time that the bench chose.
- The low and high counts take frames in doubt one by one, so after one
  frame in doubt every later frame of the port is in doubt until a
  descriptor settles it. In ``frame_stall`` at seed 1, 607 of the 691
  frames in doubt were of that kind.
- The number rule is reached only by ``frame_reset``'s four cases, each
  with a port reset between the refused frame and the frame of its
  number. No run refuses a frame by the number rule without a reset
  between them, and the random part of ``frame_stall`` refused none by it.
- The 40 ns window is reached by the aimed openings of ``dsc_ready``,
  which place offers 0 to 60 ns before start bytes. No run measures the
  block's own delay from an offer to the port's admission.
- Release 1.7's frame runs are outside sign-off's twelve runs, so sign-off
  does not run them.
- Only ``early_reset_commit`` sees a reader that takes the count seen
  during a port reset as the start while an early fetch that has seen its
  commit runs. The other thirteen runs of release 1.7 pass with it.
- ``early_reset_commit`` judges its cases from the bench's reading of the
  interface's cycle rules (a move seen in the second cycle, a port reset
  seen in the second or third, a give-up after a count standing three to
  five cycles, the early word registers free one or two cycles later).
  Where these leave it open whether b's key is fetched early, the case is
  held to 30 (10 of 56 at seed 1). The interface gives 23 for a key
  fetched early and 30 for one fetched after its commit, and the bound of
  23 plus the cycles of a late start is derived from its reading rules.
- Release 1.7's order check accepts either order for an early key
  committed 1 or 2 cycles after a main restart key, as the synchronisers
  allow, so an early key that passes such a key is not caught at the pins.
  A resumed key that may or may not give up (a count standing 4 cycles) is
  judged as a key fetched after its commit.
- A read of word 7 issued before the commit is seen does not show at the
  pins with the bench's ideal clocks, because the count and the write
  pointer cross together. Only the unit bench catches it, with the pointer
  crossing 5 ns later than the count (``s512_eco_unit_fault_no_commit_wait``).
  Sign-off's mutant draw on release 1.7 leaves the same change as a
  survivor (``next_word != 3'd7 || committed`` stuck at 1 in a reader),
  which that unit bench kills.
- Sign-off's bench on release 1.7 runs without the key buffer monitor, so
  the separation is checked only in the project's own runs of the bench.
- The bench checks the key buffer separation with ideal clocks. The routed
  arrivals enter only in the layout's report (``make
  s512_eco_kbuf_separation``).
- A word count that stands exactly 4 core cycles may give up or not, and
  the bench accepts either.
- In ``early_stop`` the running key and the third port's restart key always
  commit at the same offset. They are not swept apart.
- No top-level run of the derivative places a field's consecutive values
  that start off a multiple of 512; the unit bench ``ident_place_tb``
  places aligned runs only. The ``overlap`` run shares entries between
  keys of one profile and between profiles 0 and 1, but never between
  hash B candidates of two keys.
- The slot grant of an INSTALL cannot be seen at the pins, so
  ``install_stop`` sorts its resets by their distance from the table write
  (12 or more cycles before it, closer, after it). A trace of the
  configuration unit's grant in a scratch copy of the RTL put 34 of the 56
  resets of seed 1 before the grant, 16 between the grant and the table
  write and 6 after the write.
- The restart keys that ``install_stop`` aims at an INSTALL are judged by
  where the table write lands, because neither the key's fetch nor its take
  shows at the pins. A write from 1 to 5 cycles after the key's commit
  passes. With ``s512_fault_write_ahead`` at seed 1, 9 of the 24 trials
  failed, with writes 7 to 11 cycles after the commit. All these trials
  run with ``dsc_ready`` at 1, so a table write that goes ahead of a
  restart key waiting for ``dsc_ready`` is not reached.
- ``install_stop`` bounds an INSTALL's response at 61 cycles, while the
  interface document gives no bound for it. The planted grant fault
  answered in 64 cycles at the first stop. A fault that delays an INSTALL
  by less than about 14 cycles (61 against the 47 seen over 40 seeds)
  would pass.
- The derivative's workload run reaches 45 cycles of restart latency at
  seed 1 and 43 and 42 at seeds 24 and 36 (``s512-restart-latency``); the
  bench holds a key of a burst to 40 + 8 (n - 2), so those runs pass while
  the sign-off goal fails.
- The sweep's kept tick (a tick while a pass runs) is reached by no
  top-level run at the derivative's floor either, only by the unit bench
  ``timeout_sweep_tb`` with grants 8 cycles late.
- When a sweep tick lands cannot be seen at the ports, so the timer field
  is left out of state comparisons while the sweep runs under traffic, and
  timeouts are judged against bounds rather than an exact tick.
- A READ_STREAM result is accepted if it equals any state that the stream
  passes through from the request to ten descriptors after the response.
  Stale reads are caught only through the sweep and state-write cases.
- Latency is bounded for frames with at most one key of another port ahead.
  Frames with more keys ahead are measured but not bounded, as the
  interface document allows.
- The ``config`` run failed at seed 7 because the bench applied a
  WRITE_STATE at its response, while a frame committed before the
  request's last word had been decided in the slot ahead of the write and
  showed one cycle after the response header, as the interface allows. The
  scoreboard now keeps every place of an open write that the descriptors
  seen so far allow, and forces the write in ahead of any frame committed
  after its last word. Writes of different handles are placed on their
  own, so their order against each other is not checked.
- ``make sim_seeds`` runs every run at seeds 1 to 40 (sign-off runs seed
  1). On release 1.0, 235 of 240 passed. The five misses were in
  ``workload`` (seeds 10, 20, 25, 26 and 27), where a port's first frame
  after a restart took 41 to 45 cycles against the bound of 40, with a
  second restarted port's key and a running key fetched ahead of it. Release
  1.1 (the restart ECO, ``eco/``) changes the fetch so that a restart fetch
  drops the running keys not yet taken, and adds the ``collision`` run;
  ``make eco_sim_seeds`` passes all 280 runs of its seven runs at seeds 1
  to 40, and so does ``make eco2_sim_seeds`` on release 1.2 (the restart
  mark, ``eco2/``) with its test patch. Three restarted ports whose first frames commit within 8 cycles
  still take up to 48 cycles, which the interface document states and
  ``restart-collision`` in ``signoff/pending`` keeps open.
- The ECO's test patch checks an overtaken key's 8 (10) cycles only when it
  is the one key overtaken. Where two keys are overtaken together, or where
  a key from before a port's reset may have taken the restart priority, the
  bench counts the case and does not bound it.
- On release 1.1 the ``collision`` run did not bound a first frame after a
  restart whose port was reset again before the frame was decided, nor a
  port's first full frame when a key from before its reset took the restart
  priority. Release 1.2's test patch (``eco2/tb.patch``) holds both to 40
  cycles: the key from before the reset must be decided as a running key
  behind the keys committed just before it, and in ``reset_again`` a port's
  restart key, committed 1 to 3 cycles after another port's, is reset again
  for 150 to 300 cycles before its fetch and must be decided within 40
  cycles, as must the port's first frame after the second reset. Both checks
  fail on release 1.1's RTL (50 and 53 cycles). ``ahead`` fills the
  descriptor queue while a port's restart key commits behind two keys of its
  own from before the reset, and ``wrap`` checks that the 65th key after a
  restart, on the restart key's pointer value again, goes as a running key.
  A stopped-again port inside a burst of four restart keys is held to its
  place in the burst (56 cycles for the fourth).
- A key that may have been fetched with the restart priority ahead of a
  port's restart key, because it waited when the restart key committed, is
  counted and not held to the overtaken-key rule, since the bench cannot
  see the fetch.
- A draw of mutants at another seed (not sign-off's) left ``!restart_owed``
  in ``ident``'s table write stuck at 1 alive: no top-level run checks that
  a restart key goes ahead of a table write. The ``ident`` unit testbench
  checks it.
- Release 1.4's RM-4 case commits the younger restart key 1 to 15 cycles
  after ``dsc_ready`` returns, with one other restarted port. With two
  other ports committing 3 to 7 cycles after a restart key whose old key
  was fetched as a running key, release 1.4 exceeds 34 + 12n (64 against
  58, 76 against 70 in a scratch variant), because restart keys go oldest
  first by the cycle their port becomes due. That variant is not in the
  bench, and ``restart-age`` in ``signoff/pending`` keeps it open. The
  ``key_fetch`` unit bench sees only five running fetches while a marked
  port has a key, so its check of the new rule rests on few cycles.
- At 6.25 ns the seed sweep fails 6 of 280 runs, all in ``collision``,
  from two assumptions of the bench that hold less often at the grade's
  clock ratio (32:25). The bench plans each commit on the port edge nearest
  the middle of a core cycle, which can lie up to 4 ns away, more than
  half a core period, so two ports' commits planned one cycle apart can
  swap: the round robin then fetches the key of a port that the ``wrap``
  and ``old key`` checks expect to wait, as a running key (``urgent`` and
  ``marked`` low in the trace), and the checks blame the restart priority
  (seeds 4, 13, 22, 36). ``cycle_at()`` counts in unrounded time, so a port
  edge less than 1 ps before a core edge is given the earlier cycle, while
  the scoreboard and the RTL give the later one, and the ``alone`` check
  looks its decision up in the wrong cycle (seeds 15, 39; no decision is
  lost). Commits fell outside their planned cycle in 21% of sends at
  6.25 ns and 10.4% at 7.143 ns, where seeds 41 to 200 of ``collision``
  gave one failure of the first kind (seed 124). The bench is the locked
  one, so the failures stay listed (``g160-seed-sweep`` in
  ``signoff/pending``); no rule of the interface document was broken in
  any of the six traces.
- The bench never changes ``TICK_PERIOD`` from its reset value and then
  measures a tick, so release 1.5's 0.875 ms tick at the reset value
  (design review GR-1) shows in no run.
- With ``dsc_ready`` forced to toggle every cycle from a full queue, the
  ``config`` run's scoreboard reported corrupted decisions and READ_STREAM
  mismatches when a configuration change finished while earlier decisions
  still waited in the queue; the three traced were limits of the
  scoreboard, not of the block (design review GR-5).
- Release 1.2's ``kbuf_reader_tb`` hands the write pointer over on the core
  clock, so a pointer arriving between core edges is not exercised, and
  ``key_fetch_tb`` runs against modelled readers, not the reader's RTL. The
  three benches run at seed 1 only.
- Three mutants survive the default draw, and each was judged to change no
  behaviour that the specification fixes: the profile 1 mask gate with an
  inverted clock (the bank loads half a cycle early from stable data), a
  recovery register that is never loaded and whose start value makes it
  equal to a proved-equivalent stuck value, and a slot-parity value that is
  wrong only in odd cycles, where nothing reads it.
- The recovery model with reordering paths is decided only with its
  counters cut down and with paths two frames deep, so a frame moves by at
  most one place within its path and the history length is 3 (Protocol
  models). Deeper reordering and longer histories rest on the testbench.

Scan shift
----------

The twelve scan chains exist only in the layout, and the sign-off gate
simulation does not follow them, so we shift them in a bench of our own.
``make scan_shift`` runs it on the stitched netlist, ``build/pnr/frer_place.v``
by default. ``SCAN_NETLIST`` selects another one, for example the routed
netlist.

The chain list is traced from the netlist by ``tests/scan/chains.py``. It
walks back from each ``scan_out`` pin through buffers, inverters and scan
flops (from ``SCD`` to the ``Q`` that drives it) until it reaches the
``scan_in`` pin of the same chain, and it traces every clock pin through
buffers and clock gates to its port. The trace fails the check when

- a chain is broken or loops, or reaches a constant, other logic or the
  ``scan_in`` pin of another chain,
- a chain holds a flop of another clock or ends on a ``stage1_q`` flop,
- a flop has no scan, or a scan flop is on no chain or on two,
- a chain's length is off the scan plan, which splits the ``core_clk`` flops
  into eight chains whose lengths differ by at most one and puts every flop
  of ``rx_clkN`` on chain 8 + N.

The bench runs the netlist with the kit's cell models and SRAM models,
timing off, in shift mode. ``scan_en``, ``test_mode`` and every reset pin
are held at 1 and every other input at 0. All five clocks run at 40 ns, with the
port clocks a few nanoseconds apart. Each chain gets its own pseudo-random
sequence (a 16-bit LFSR). A chain of L flops is shifted 2L + 32 times. The
first L shifts flush the unknown start state, and from then on every bit at
``scan_out`` must equal the bit that entered L shifts earlier. An unknown or
wrong bit fails the chain, and the bench then reports after how many shifts
the chain's own data did arrive, if it arrived at all.

The reset synchroniser flops are on the chains, and outside test mode
their outputs reset their domains. The mask registers are clocked through
clock gates. A pass therefore also shows that ``test_mode`` bypasses every
synchroniser and that ``scan_en`` opens every gate. Without the bypass, a 0 shifted through a
synchroniser would clear its whole domain in the middle of the shift.

The check leaves out

- timing, because the run is zero-delay (shift timing belongs to the
  ``shift`` mode of static timing),
- capture, and ``scan_out`` before the flush,
- the SRAMs, which are on no chain.

``make scan_shift_fault`` plants three faults in copies of the netlist under
``build/simcheck``. Each must fail the trace and, run with the chain list of
the clean netlist, fail the bench on the chain where it sits.

.. list-table::
   :header-rows: 1

   * - fault
     - trace
     - bench
   * - scan inputs of a chain 0 flop and a chain 1 flop swapped
     - chain 0 reaches ``scan_in[1]``
     - chain 0, 329 wrong bits, its own pattern never arrives
   * - scan input of a chain 9 flop tied low
     - chain 9 reaches a constant
     - chain 9, 206 wrong bits, its own pattern never arrives
   * - a chain 4 flop left out of its chain
     - a scan flop on no chain, and chain 4 holds 600 flops where the plan
       gives 601
     - chain 4, 324 wrong bits, its data arrives after 600 shifts

The bench runs in the simulator only (see ``tools/``). A Verilator build of
it took 195 s, and the kit's flop models stay in reset there, because their
delayed reset net is driven only by a timing check, which Verilator leaves
out.

Four-state check
----------------

``make xcheck`` runs ``tests/xcheck/xcheck_tb.sv`` from an unknown start
state, once on the RTL of ``design.json`` (``xcheck_rtl``) and once on the
synthesized netlist with the kit's cell models and timing off
(``xcheck_netlist``). The SRAM models start unknown as well.

The bench asserts ``core_rst_n`` and all four ``rx_rst_nN`` at time 0, holds
them for the minimum length of the interface (four rising edges of every
clock) and releases them. The clocks run at their functional periods, the
port clocks up to 100 ppm off 125 MHz. The bench then installs one stream,
writes and reads registers and sends an unknown opcode. At the same time it
sends both copies of the stream on ports 0 and 1, and other traffic with one
bad frame on ports 2 and 3. ``dsc_ready`` drops for 12 of every 64 cycles. Later it
resets port 2 in the middle of a frame and resets the core while frames are
in flight, each for the minimum length again.

At the falling edge of every ``core_clk`` cycle from the first reset on,
the bench fails on

- an unknown ``dsc_valid``, ``cfg_in_ready``, ``cfg_out_valid`` or
  ``cfg_out_last``,
- an unknown descriptor field while ``dsc_valid`` is 1, or an unknown
  ``cfg_out_data`` while ``cfg_out_valid`` is 1,
- ``dsc_valid``, ``cfg_in_ready`` or ``cfg_out_valid`` other than 0 while
  ``core_rst_n`` is low.

It also fails when no descriptor or no hit came out, or when a request got
no response, since the outputs would then not have been exercised. The
descriptor fields are data while ``dsc_valid`` is 0 and are not checked then.
The check does not cover the outputs with ``test_mode`` or ``scan_en`` at 1,
or a port whose clock stops.

``make xcheck_fault`` removes the reset of ``dsc_valid`` in a copy of
``rtl/dsc_queue.sv`` and passes only when the bench fails on ``dsc_valid``.
The bench failed from the first cycle of the reset on, with 1,437 errors.

Results
-------

We ran every target at commit 623e704, which holds the read-modify-write
engine. The RTL was exported from the commit, synthesized and placed by the
flow into ``build/simcheck``, since ``build/pnr`` still held a placement of
a stand-in netlist. The placed netlist has 31,712 cells and 6,344 scan flops,
4,808 of them on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - result
     - wall time (s)
   * - ``scan_shift``
     - placed netlist, md5 ``2a50c871``
     - pass, chains 0 to 7 of 601 flops, chains 8 to 11 of 384
     - 3.0 (0.8 in the simulator)
   * - ``scan_shift_fault``
     - the same netlist with three faults
     - pass, every fault failed the trace and the bench
     - 12.6
   * - ``xcheck_rtl``
     - RTL
     - pass, 1,700 core cycles, 31 descriptors (12 hits), 8 requests and
       8 responses
     - 0.2
   * - ``xcheck_netlist``
     - synthesized netlist (25,008 cells), md5 ``92b7d1ea``
     - pass, the same counts
     - 0.8
   * - ``xcheck_fault``
     - RTL with the ``dsc_valid`` reset removed
     - pass, the bench failed on ``dsc_valid``
     - 0.2

The scan shift has not yet run on the routed netlist, and it must run again
once the clock tree and hold repair have added buffers to the chains.
