Protocol models
===============

We check two protocols of the block with the explicit-state model checker
Rumur before their RTL is written. The recovery model covers the messages: the
frames of one stream arriving over two member paths into sequence recovery.
The slot model covers the read-modify-write pipeline on ``u_state`` and
``u_count`` cycle by cycle, with its requesters, the stream-table barrier of
INSTALL and REMOVE, and the restart keys of release 1.1 that go ahead of a
table write. A second run of the slot model takes its keys from two ports
through the fetch stage and checks the restart mark of release 1.2. Both
models are in ``model/murphi`` and run with ``make model``, outside CI.
``make model-variants`` runs the variants with a planted fault, each of which
must fail with its expected message. It is also run by hand. The
``model-selftest`` step of CI checks the reference model of the testbench and
does not run these models.

Each model has a constant ``VARIANT`` that is 0 in the committed file. The
variant runs make a copy with another value, so every variant is checked from
the same source.

Recovery model
--------------

The sender emits every sequence number once and sends one copy on each path,
or loses either copy. Each path holds up to two frames and delivers them in
order. With ``REORDER`` set, a path may also deliver its second frame first.
The receiver decides one frame at a time, as the slot does, with the vector
recovery algorithm of Bourree-FRER interface, section Sequence recovery. A
tick rule ages the stream at any moment while take_any is clear and resets it
at ``RESET_TICKS``, so frames can wait any time in the paths relative to the
timer.

A ghost record of every number in the window notes whether a copy has
passed since the last reset, whether a copy was lost or discarded as rogue,
and whether a reset came after the number was sent.

``make model`` runs the model twice, with paths in order and with paths that
reorder. The second run is a copy of ``recovery.m`` with ``REORDER`` set,
which also selects smaller counters (see Results).

.. list-table:: recovery model sizes
   :header-rows: 1

   * - constant
     - paths in order
     - paths that reorder
     - block
   * - sequence space
     - 8 (3 bits)
     - 8 (3 bits)
     - 65,536
   * - L (``HISTORY_LENGTH``)
     - 3
     - 3
     - 1 to 16
   * - frames per path
     - 2
     - 2
     - key buffer, 32 per port
   * - window kept by the sender (``SPAN``)
     - 4, half the space
     - 4, half the space
     - not bounded
   * - ``RESET_TICKS``
     - 2
     - 2
     - 0 to 255
   * - passed and discarded counters (``COUNT_MOD``)
     - modulo 4
     - modulo 2
     - modulo 2^24
   * - latent-error difference
     - saturates at -4 and +4
     - saturates at -4 and +4
     - saturates at -128 and +127
   * - resets counter (``RESETS_MAX``)
     - saturates at 2
     - saturates at 1
     - saturates at 255

Checks:

- No duplicate passes unless a timeout reset came between the two copies.
- A frame discarded as a duplicate has a copy that passed since the last
  reset, so no first copy inside the window is lost.
- A frame discarded as rogue is L or more away from RecovSeqNum, counted
  without wrap.
- With paths that keep order, a frame passes behind a higher number only if a
  copy of it was lost or discarded as rogue, or a reset came after it was
  sent. The run with paths that reorder leaves this check out, because there
  a late pass is normal.
- Passed plus discarded equals the number of decisions.
- Without loss, rogue frames or resets, the latent-error difference equals
  the number of sequence numbers of which exactly one copy has been decided.
- Bit 0 of the history is set whenever take_any is clear, and every history
  bit stands for a number that passed.
- No deadlock.

The model leaves out frames without an R-TAG, streams without ``recover``,
sequence generation and ``RESET_TICKS`` of 0, because none of them changes
the recovery state. It also leaves out a gap of half the sequence space or
more between the sender and RecovSeqNum: the sender waits instead. In the
block such a gap needs 32,768 lost frames, and the timeout normally resets the
stream long before. A larger ``RESET_TICKS`` at line rate can let the gap
alias, which is the standard's own behaviour and is not checked here.

Slot model
----------

The model advances one ``core_clk`` cycle per step. It holds the valid bits,
the stream table (reduced to the install each entry belongs to), both
single-port macros, an abstract ident with two lookups in flight, the
arrival register, the capture and result registers of the slot, the
descriptor queue with its reservations, ``cfg_unit`` and ``timeout_sweep``.
Every cycle it may offer a key, and ``dsc_ready`` is free every cycle, so the
runs where it stays low are included.

Timing is as in Units and their interfaces, section rmw_engine. A slot starts
on an even cycle by reading both macros, the data is captured and updated in
the next cycle, the result register is loaded at the edge after that, and the
macros are written from it in the following odd cycle. The only bypass is from
the result register of the previous slot when the handles match. Arrivals win
the slot. Configuration and the sweep alternate in the others.

Ident takes a normal key only with a free queue reservation and no table
write due. It reads the candidate of the stream's handle one cycle after the
take, sampling the valid bit and the entry in that cycle, and raises
``arr_valid`` ``ARR_LATENCY`` cycles after the take. INSTALL clears the
flags, waits the drain, writes state and counters through a slot, requests
the table write, which is granted in a cycle without a candidate read, and
sets the flags. REMOVE stops after the drain.

.. list-table:: slot model sizes
   :header-rows: 1

   * - constant
     - model
     - block
   * - handles
     - 2
     - 256
   * - profiles P, candidate reads per key
     - 1, 2
     - 4, 8
   * - cycles between keys
     - 4
     - 8
   * - take to ``arr_valid`` (``ARR_LATENCY``)
     - 6
     - set by ident
   * - ``DRAIN_CYCLES``
     - 5
     - 32
   * - ``DSC_DEPTH``
     - 2
     - 8
   * - restart keys during one configuration request (``RESTART_KEYS``)
     - 4
     - one per port, 4
   * - installs of one handle told apart
     - 2
     - not applicable
   * - state and counter data
     - modulo 2 each
     - 64 bits each

The drain has to cover the time from the last candidate read that saw the
valid bit set to the slot of that arrival. The read can be in the cycle that
asserts ``flag_we``, and the arrival can take a slot from ``ARR_LATENCY``
cycles later, so the drain must be at least ``ARR_LATENCY - 1`` cycles. The
model uses exactly that, because arrivals win a slot that configuration also
requests. In the block, 32 cycles must cover ident's latency from its first
candidate read to ``arr_valid`` plus two cycles.

Checks:

- The input of every slot, after forwarding, equals the abstract state and
  counters of its handle after all earlier slots. This covers lost updates,
  stale reads and READ_STREAM results.
- An arrival that hit updates the state of the install that it hit, so a
  frame never updates the new stream's state after a reinstall, and never
  hits the new entry before its state is written.
- A valid entry always has the state of its own install.
- Decisions reach the queue in key order, and the queue never overflows.
- Every key in flight or queued holds one reservation.
- Configuration and the sweep wait at most three slots, the figure of
  Bourree-FRER interface, section Requests that meet. The table write waits
  at most 6 cycles and INSTALL completes within 22 cycles of its request
  (both derived under Restart keys below). All three hold with ``dsc_ready``
  held low too, and with the fixed drain they bound every configuration
  request, so INSTALL and REMOVE complete while the descriptor port is
  stalled.
- A restart key is taken within two cycles of its offer, the reads of the key
  before it, also when a table write is due.
- No deadlock.

The model leaves out the other candidates of a key except as cycles that
block the table write, and places the stream's candidate first. That is the
longest time from the read to the slot, which is the case the drain has to
cover. It leaves out the recovery arithmetic (the recovery model covers it),
WRITE_MASK, WRITE_REG, key fetch and the port domains. Keys are offered at
most every 4 cycles rather than every 2P = 2 cycles of the reduced ident,
because at one arrival per slot configuration and the sweep would never get a
slot. The block leaves three slots of four to them.

Restart keys
~~~~~~~~~~~~

Release 1.1 lets the first key of a restarted port go ahead of a table write
that is due. The model has the write yield to a restart key that is offered.
The RTL holds the write from the restart key's fetch on (``restart_owed``),
up to 10 cycles before the key is offered, to keep the condition off the
timing paths. The first run has no fetch stage and does not check that longer
wait. A normal key still yields to the write. Restart keys also overtake
other keys at the fetch stage. The first run offers keys abstractly, and the
run with ports (see Restart mark) has the fetch stage.

A restart key stays offered from its first cycle until ident takes it, and no
other key is offered meanwhile. It is offered only with a free reservation,
because ``key_valid`` needs ``dsc_credit``, and only the key itself can then
take that reservation. Ident takes it in the first cycle without a candidate
read, so it skips the ``KEY_GAP`` pause of normal keys. In the block a key and
a due write meet in the cycle after the last candidate, and a restart key held
back by the pause would leave that cycle to the write and hide the priority.

Restart keys are offered only while a configuration request is in progress,
at most four per request. In release 1.1 a port gives one restart key per port
reset. Its next one needs another reset and a frame that commits more than 60
core cycles after that reset is released, so two restart keys of one port are
more than 120 cycles apart. A block INSTALL takes about 85 cycles at most
(the drain of 33, the slot within 7, the table write within 41 and the two
flag cycles), so one restart key per port, four in all, is what a request can
meet. Restart keys at any time did not fit the time limit (see Results).

The table write waits for the reads of a key in progress, at most
``CANDIDATES`` = 2 cycles. It then waits for every restart key that ident
takes while it is due, each adding its take cycle and its two reads. The chain
ends when a restart key finds no free reservation. A key holds its
reservation for at least 9 cycles, through ``ARR_LATENCY``, its slot and the
push, until the descriptor leaves, so at most ``DSC_DEPTH`` = 2 keys are taken
3 cycles apart. The longest wait is two restart keys back to back from the
first cycle of ``tab_req``, ``DSC_DEPTH * (CANDIDATES + 1)`` = 6 cycles. With
a key already in progress only one restart key fits, and the wait is 2 + 3 =
5 cycles. INSTALL adds its fixed steps and its slot to this.

.. list-table:: INSTALL, request to flag set, in cycles
   :header-rows: 1

   * - step
     - without restart keys
     - with restart keys
   * - flag clear
     - 1
     - 1
   * - drain
     - 5
     - 5
   * - state and counter slot, entered on an odd cycle, three slots lost
     - 8
     - 8
   * - table write, grant included
     - 3
     - 7
   * - flag set
     - 1
     - 1
   * - total (``INSTALL_CYCLES``)
     - 18
     - 22

In the block the queue does not cut the chain short. Keys 2P apart hold at
most three of its 8 reservations while ``dsc_ready`` is 1, so four restart
keys, one per port, can delay the table write by (1 + 4) 2P = 40 cycles.
Units and their interfaces, section ident, still gives one key (2P cycles) as
the longest wait of ``tab_req``, which is the figure of release 1.0.

For restart keys the first run leaves out the fetch stage (the restart fetch,
the dropped keys and each port's order), restart keys outside a configuration
request, and chains of more than two restart keys against one table write,
which its queue of two cuts short. The block's chain of four above is worked
out by hand. Restart keys can follow each other 3 cycles apart in the
model, closer than normal keys, which never happens in the block. The slot
waits still hold at three slots.

Restart mark
~~~~~~~~~~~~

Release 1.2 marks the slot at a port's write pointer while the port is in
reset, and the key committed into that slot is the restart key
(Bourree-FRER interface, section Restart keys). The slot pipeline sees the
same arrivals in the same key order, and ident sees the same two kinds of
key, so the checks of the first run stand. What changes is which keys reach
ident as restart keys and which key may overtake which:

- Keys committed before the reset go as running keys while the marked slot
  is empty, and restart keys of other ports can overtake them.
- Once the marked key is committed, the keys of its port still ahead of it
  go with the restart priority, and then the marked key. A reset gives a run
  of restart keys, one more than the keys that wait ahead of the marked key,
  instead of one.
- The marked key keeps the priority and its age until ident takes it, also
  while its port is in reset again. A second reset marks the next slot, and
  once that slot is committed, the keys between the two marks go with the
  priority too.

The first run cuts a chain of restart keys at two through its queue, so its
bounds still hold. In the block every key with the priority adds its fetch
and 2P cycles to the wait of ``tab_req``, and up to 31 keys can wait ahead of
a marked key. The figure of 40 cycles under Restart keys is therefore a
figure of release 1.1 only, and release 1.2 has no worked-out bound for the
table write.

The second run (``slot_fetch``, a copy of ``slot.m`` with ``FETCH`` set)
replaces the abstract key offer by two ports and the fetch stage of
``key_fetch`` and ``kbuf_reader``. The keys of port p look up handle p. A
port commits a key at any time while it is out of reset and has a free slot,
and its reset asserts and releases at any time. The mark follows the RTL.
While the port is in reset the mark follows the write pointer, the commit
into the marked slot sets ``pending``, and the release of that slot clears
it. A port is eligible in the cycle after it is marked with no key untaken,
as the registered ``eligible``, and it is due when it also has a key to
fetch. Due ports go oldest first, and a tie goes either way. A restart fetch
drops a running fetch of the other port, whose reader then rewinds to its
oldest slot. A restart key holds the table write from its fetch on while
the descriptor queue has credit, as ``restart_owed`` does.

.. list-table:: slot model sizes, run with ports
   :header-rows: 1

   * - constant
     - model
     - block
   * - ports
     - 2
     - 4
   * - key buffer slots per port (``PORT_KEYS``)
     - 3
     - 32
   * - fetches in progress or held
     - 1
     - 2
   * - fetch to ``key_valid`` (``FETCH_CYCLES``)
     - 2 cycles
     - about 10 cycles
   * - port resets in a run (``RESETS``)
     - 2
     - not bounded
   * - keys committed in a run (``KEYS``)
     - 4
     - not bounded
   * - configuration requests in a run
     - one INSTALL
     - not bounded
   * - sweep
     - none
     - every valid handle

Four keys and two resets are the smallest size that holds every case of the
new rule. A port can have a key from before its reset waiting, its marked key
committed, a second reset before that key is fetched and the next restart key
behind it, which fills its three slots, while the other port commits a key
after the mark. We checked that these states are reached with temporary
invariants, each of which failed in 5 to 7 steps.

Checks added in this run:

- Ident takes every key at its port's read pointer, so no key is skipped or
  taken twice, across a second reset as well. With the key order check of
  the first run this keeps each port's decision order.
- A running key of the other port that was committed after a marked key's
  commit is never taken while that marked key waits for ident. This is the
  ordering form of the restart key's bound, and it also holds while the
  marked key's port is in reset again.
- A committed marked slot lies in its port's buffer, the mark never passes
  the write pointer, and every restart key offered to ident comes from a
  restart fetch.

The other checks of the first run apply, except the bounds of the table
write and of INSTALL. A restart key is still taken within two cycles of
``key_valid``. The interface document gives no cycle bound for a marked key
with keys ahead of it, and the fetch latency is cut, so the run checks the
order and not a cycle count. Each new check was seen to fail once on a copy
with a fault: a drop without the rewind, a marked slot that does not move
with the release, a mark that stays armed after its commit, and a restart key
offered from a running fetch.

The run leaves out:

- A second fetch while a key is held, and with it the pacing on the last
  take and ``dsc_credit`` and the drop of two running keys.
- The synchronisers of the write pointer and the port reset. A commit and a
  reset are seen by the core at once, so a commit that shows in the first
  cycle of a reset is not covered.
- More than two ports, so the oldest-first order among three or four due
  ports is left to the testbench.
- The sweep, READ_STREAM, WRITE_STATE and REMOVE, and more than one INSTALL,
  which the first run covers.

The table write has no bound in this run. Release 1.2 holds it only while
a restart key is owed and the descriptor queue has credit (design review
RM-2), and the run does the same, so with the queue full and ``dsc_ready``
low the write goes on. With the credit, each key with the priority adds
its fetch, and the run's sizes do not fix how many there are.

Results
-------

Both models run with 4 threads and ``--pack-state off``, compiled with
``cc -O2 -mcx16``. The times below are from one ``make model`` on a machine
that was running a layout stage and simulations beside it.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - recovery, paths in order
     - 39,567,959
     - 172,101,119
     - 129 s
     - no error
   * - recovery, paths that reorder
     - 25,443,060
     - 118,374,619
     - 87 s
     - no error
   * - slot
     - 24,380,644
     - 175,311,448
     - 150 s
     - no error
   * - slot, with ports
     - 7,211,401
     - 38,558,714
     - 55 s
     - no error

``make model`` builds and runs all four in 7 min 13 s, each run well under
five minutes. The slot run has the same states as in release 1.1. It fails on a time-out of any run
(``MODEL_LIMIT``, 300 s) or on any result other than no error.

The slot model first ran with P = 2 and all four candidate positions and
passed 50 million states in 8 minutes. We cut it to the sizes above to stay
under five minutes.

For release 1.1 we first changed two encodings of the slot model. Neither
changes a check, and together they cut the states of the release 1.0 model
to little more than a third:

- The two lookups are kept in age order, the older in ``lookup[0]``. A new
  lookup used to take whichever entry was free, so most states with a lookup
  in flight were held twice.
- Serials count places from the oldest decision in flight instead of running
  modulo 2, and a push moves every later decision up one place. A decision
  must still be the oldest when it is pushed, and the global serial no longer
  doubles the states.

Restart keys offered at any time, with two refilled at each table write,
passed 65 million states in 300 s without finishing. Offering them only
during configuration requests keeps the part that meets the table write and
the configuration slot, and the run fits the limit.

.. list-table:: slot model runs, 4 threads
   :header-rows: 1

   * - slot model
     - states
     - time
   * - release 1.0
     - 33,961,456
     - 171 s at ``-O2``
   * - lookups in age order, relative serials, no restart keys
     - 12,412,472
     - 62 s
   * - restart keys at any time, two per table write
     - over 65 million, not finished
     - over 300 s at ``-O2``
   * - restart keys during requests, four per request
     - 21,976,484
     - 85 s at ``-O3`` (a trial compiled with ``-O3``)
   * - as committed, with the INSTALL cycle count
     - 24,380,644
     - 139 s, 149 s in the last ``make model``

The run with ports did not fit at first. Every row below has two ports, two
resets, three slots per port and 4 threads at ``-O2``, and each cut keeps the
case of a key from before the reset and a second reset:

.. list-table:: slot model runs with ports
   :header-rows: 1

   * - run with ports
     - states
     - time
   * - keys not bounded, sweep and every operation, 3-cycle fetch, ports
       restarted by the core reset
     - over 52 million, not finished
     - over 300 s
   * - INSTALL only, no sweep
     - over 49 million, not finished
     - over 300 s
   * - at most 3 keys a run
     - 10,386,286
     - 77 s
   * - at most 4 keys a run, ports running at the start
     - over 40 million, not finished
     - over 300 s
   * - 2-cycle fetch
     - about 38 million, not finished
     - over 300 s
   * - one INSTALL a run, as committed
     - 7,211,401
     - 55 s

Three keys cannot hold a key from before the reset and two marked keys of one
port beside a key of the other port, so we kept four and cut the
configuration instead. Starting with both ports running loses nothing,
because the restart keys of a core reset are those of a port reset with an
empty buffer, which the run covers. The 2-cycle fetch is still longer than
the one cycle that a due port needs to drop a running fetch that started
just before the mark was seen, which is the race that the ordering check
covers.

Every bound of the first slot run is reached. A copy with the bound one
lower fails, and a copy without restart keys (``RESTART_KEYS`` 0) gives the
bounds that they raise. These copies are not part of ``make model``.

.. list-table:: slot model bounds
   :header-rows: 1

   * - bound
     - release 1.0 model
     - without restart keys
     - with restart keys
     - one lower fails with
   * - slot wait, configuration or sweep
     - 4 slots
     - 3 slots
     - 3 slots
     - sweep waits too long for a slot, 15 steps
   * - table write (``TABLE_WAIT_MAX``)
     - 5 cycles
     - 2 cycles
     - 6 cycles
     - table write waits too long, 23 steps (10 without restart keys)
   * - INSTALL, request to flag set (``INSTALL_CYCLES``)
     - not checked
     - 18 cycles
     - 22 cycles
     - INSTALL takes too long, 26 steps
   * - restart key offered (``RESTART_WAIT_MAX``)
     - not modelled
     - not applicable
     - 2 cycles
     - restart key waits too long, 4 steps

The release 1.0 column gives the bounds that model checked. The copy without
restart keys passes with 2 and 18 in 12,972,344 states. With one restart key
per request the table write reaches 5 cycles, as worked out in Restart keys,
and a second one brings it to 6. More than two add nothing at these sizes,
because a third restart key in a row finds no reservation.

The recovery model with paths that reorder passed 167 million states in ten
minutes without finishing when it had the counters of the in-order run. We
kept the window, the history, the sequence space and the path depth, and cut
only the counters, which hold no recovery state:

- Passed and discarded wrap at 2 instead of 4. With these alone the run takes
  43,202,468 states and 148 s.
- The resets counter saturates at 1 instead of 2. No check reads it, and this
  brings the run to 88 s, which leaves a margin under the
  limit when the machine is busy.

The cut loses little. The passed-plus-discarded check no longer sees a
miscount by an even number in the reordering run, but the counting does not
depend on the order of arrival, and the in-order run checks it modulo 4. The
resets counter saturating at 2 is left to the in-order run as well.

Both recovery runs share the sizes that they do not reach. A path holds two
frames, so reordering inside a path moves a frame by one place, and the skew
between the paths is at most three numbers. With L = 3 a late frame is at
most two numbers behind RecovSeqNum before it counts as rogue, so only
history bits 1 and 2 are ever tested by a late frame. The algorithm treats
every distance inside the window the same way, so a fault in it shows at
these sizes. A fault that needs a deeper reorder or a longer history, such
as a wrong width of the history vector or its shift for L near 16, is left
to the testbench.

Decisions
---------

These points were not fixed by Bourree-FRER interface or Units and their
interfaces, and the models take them as stated. The RTL must follow them or
the models must be run again.

- The history is held as L bits in the models. Bits at or above L are never
  read, because a duplicate test uses bit -d with -d < L, so their contents
  do not matter.
- RecovSeqNum is not read while take_any is set. The models leave it
  undefined. The RTL keeps its last value, which READ_STREAM shows.
- A duplicate after a timeout reset passes. The reset clears the history, so
  this is expected and is not an error.
- The passed order is not kept when a copy is lost or arrives L or more
  ahead. The interface does not promise order, and the check allows these
  cases only.
- Every slot that writes, writes both words. The word that the operation does
  not change is written back as read after forwarding.
- A miss and READ_STREAM write nothing. Their slot leaves the result register
  empty, so the next slot reads the macro, which the slot before has written
  by then.
- The sweep request is qualified by the valid bit of its handle when the slot
  starts, not when the sweep picked the handle. A request for a handle that
  is no longer valid is dropped. Otherwise a sweep that waited through an
  INSTALL could age the new stream between its state write and its flag set.
- ``cfg_unit`` raises ``tab_req`` in the cycle after its slot grant and sets
  the flags in the cycle after ``tab_gnt``. The new state is then in the
  result register or the macro before any lookup can see the valid bit.
- The drain counts from the cycle that asserts ``flag_we``, because a
  candidate read in that cycle still sees the bit set.
- An arrival takes the first even cycle after ``arr_valid``. Configuration and
  the sweep keep one bit that says which of them had the last shared slot.
- WRITE_STATE writes a new state for the installed stream and keeps the
  counters.

Counterexamples
---------------

Each counterexample is a case for the testbench. Trace lengths count rules
after the start state. The verifier uses 4 threads, so a trace is the first
one found and not always the shortest.

Latent-error difference with two paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bourree-FRER interface, section Sequence recovery, states that with two member
paths and no loss the difference stays at 0 or 1. Variant 2 of the recovery
model checks that sentence and fails in 4 steps:

.. code-block:: text

   emit 0 on both paths
   emit 1 on both paths
   path 0 delivers 0    pass, difference 1
   path 0 delivers 1    pass, difference 2

The difference equals the number of sequence numbers whose first copy has
been decided and whose second has not, so it reaches the path skew in frames.
The sentence holds only while the two paths are less than one frame apart.
The default model checks the corrected statement, which passes. Testbench
case: send two frames of one stream on port 0 and their copies on port 1 only
after both are decided, and expect READ_STREAM to show a difference of 2, then
0 once the copies are discarded.

Late pass after a rogue first copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first order check allowed a late pass only after a loss or a reset. It
failed with L = 3 and paths in order. Numbers 2 and 3 are lost on path 0, so
its copy of 4 arrives while RecovSeqNum is 1 and is rogue. Path 1 then
delivers 3, which passes, path 0 delivers 5, which passes, and path 1
delivers 4 with d = -1 and bit 1 clear, so 4 passes after 5. This follows the
algorithm, and we widened the check. Testbench case: the sequence above with
``HISTORY_LENGTH`` 3, expecting the decisions pass (3), pass (5), pass (4),
and discards for the rogue copy.

Late pass left out of the history (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 3 passes a frame behind RecovSeqNum without setting its history bit.
It runs with paths that reorder and fails in 5 to 7 steps over our runs, for
example:

.. code-block:: text

   emit 0, lost on both paths
   emit 1 on path 0 only
   emit 2 on both paths
   emit 3 on path 1 only
   path 1 delivers 3    take_any, pass, RecovSeqNum 3
   path 0 delivers 2    d = -1, bit 1 clear, pass, bit left clear
   path 1 delivers 2    duplicate passed

The same variant finds no error with paths in order (47,417,869 states, 158 s
at ``-O2``). There the other copy of a late frame has already been decided or
lost, so the history bit of a late pass is never read again, and only the
reordering run checks it. Testbench case: on one port send 3 before 2, then 2
on the other port, with ``HISTORY_LENGTH`` 3, and expect pass (3), pass (2)
and a discard for the second copy of 2.

Distance without wrap (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 1 takes d = s - RecovSeqNum without the 16-bit wrap. It fails in 13
to 19 steps over our runs: RecovSeqNum reaches the top of the space, and the next number after
the wrap comes out as a large negative distance and is discarded as rogue.
Testbench case: a stream whose numbers run through 0xFFFF to 0 with losses
on both paths, expecting every first copy to pass.

No forwarding (planted)
~~~~~~~~~~~~~~~~~~~~~~~

Variant 1 of the slot model drops the bypass. It fails in 6 to 9 steps over
our runs. In one 9-step trace WRITE_STATE of handle 1 takes a slot, a sweep
of handle 1 takes the next one, and a READ_STREAM of handle 1 in the slot
after that reads the macro before the sweep's write, so it returns a stale
state. In the 9-step trace of the release 1.1 model two sweep slots of one
handle follow each other, and the second reads the macro before the first
has written it. Testbench case: configuration and sweep slots back to back
on one handle, then READ_STREAM of it.

Drain one cycle short (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 2 drains ``ARR_LATENCY - 2`` cycles. It fails in 11 to 13 steps: ident
takes a key of handle 1 and reads its candidate in the cycle that clears the
flag, so it hits the old entry. The drain ends and the INSTALL state write
gets the slot in the same cycle that the arrival appears. The arrival takes
the next slot and forwards the new stream's state, and its update lands on the
new stream. Testbench case: INSTALL of a handle while a frame of its old
stream is in ident with its candidate read just before the clear. The frame
must hit the old entry and the new stream's counters must read as installed.

Keys without reservation (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 3 lets ident take keys without a reservation. It fails in 17 to 20
steps over our runs: with ``dsc_ready`` low, three keys are taken, and the
third decision finds the queue full. The engine has no backpressure, so the
decision would be lost, and a stalling engine would instead hold the barrier
of a pending INSTALL. Testbench case: hold ``dsc_ready`` low with keys
waiting on all ports, run INSTALL and READ_STREAM, and expect both responses
and exactly ``DSC_DEPTH`` descriptors.

This variant offers one restart key per request instead of four. Without
reservations a chain of restart keys is not cut short by the queue, and with
four the table write's bound failed first in one of our runs (20 steps).

Table write ahead of a restart key (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 4 lets the table write take a free cycle although a restart key is
offered, which is the order of release 1.0. Only the restart key's bound
catches it. With that bound raised to 20 cycles the variant passes every other
check in 24,174,788 states. It fails in 9 to 17 steps over our runs, with the
restart key waiting 3 cycles. The 9-step trace:

.. code-block:: text

   INSTALL of handle 1 requested
   4 cycles                     flags cleared, drain
   key taken                    one cycle before the drain ends
   restart key offered          waits, candidate read, drain ends
   cycle                        waits, candidate read, INSTALL slot granted
   cycle                        table write due, takes the free cycle

Testbench case: restart a port so that its first key becomes valid while
``ident`` reads the candidates of another key, and run INSTALL so that
``tab_req`` rises before the last of those reads. Expect ``key_take`` of the
restart key in the first cycle after the reads and ``tab_gnt`` one key
later.

Mark held off in reset (planted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 5 of the run with ports makes a port eligible only while it is out
of reset, as the restart flag of release 1.1 was. A marked key then loses the
priority while its port is in reset again. It fails in 9 to 11 steps over
our runs, for example:

.. code-block:: text

   port 1 reset, released
   key committed on port 1      marked key, pending
   key committed on port 0      after the mark
   port 1 reset again
   4 cycles                     port 0's running key fetched and taken

Testbench case: let the first frame after a reset of port 1 commit, commit a
frame on port 0 just after it, and assert the reset of port 1 again before
its key is fetched, for example while a restart key of port 2 is owed. The
descriptor of port 1's frame must leave ahead of that of port 0.
