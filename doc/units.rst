Units and their interfaces
==========================

This note fixes the signals between the units of ``frer``, so that each unit
can be written and tested on its own. What is seen at the block's ports is in
the interface document (Bourree-FRER interface). Every unit lives in one file
under ``rtl/`` with the module's name.

Common rules
------------

- Package ``frer_pkg`` holds ``P`` (profiles, 4), ``DSC_DEPTH`` (8),
  ``DRAIN_CYCLES`` (32) and the descriptor type ``dsc_t``
  (``port[1:0]``, ``frame[5:0]``, ``hit``, ``handle[7:0]``, ``pass``,
  ``tag_op[1:0]``, ``seq[15:0]``, 36 bits, in that order from the top).
- Every core unit has ``clk`` (``core_clk``) and ``rst_n``, the output of the
  core reset synchroniser. Registers reset asynchronously on ``rst_n``.
  Registers that hold only data (record words, capture registers, pipeline
  payload) may have no reset.
- Cycle c is the time between rising edges c and c+1. "At edge c" means the
  value is registered by edge c.
- Every macro is instantiated in ``frer`` through its wrapper, as ``u_kbuf0``
  to ``u_kbuf3``, ``u_stab0`` to ``u_stab3``, ``u_state`` and ``u_count``.
  Units get the macro pins as ports. Macro address, data and enable inputs
  are driven from registers, and every DOUT goes straight into a capture
  register with no logic in between.

Wrappers and cells
------------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - notes
   * - ``sram_2p_256x32``
     - ``a_clk, a_men, a_wen, a_addr[7:0], a_din[31:0], b_clk, b_men, b_ren,
       b_addr[7:0], b_dout[31:0]``
     - A writes, B reads; DLY tied to 1, byte masks to all ones, BIST off
   * - ``sram_1p_256x64``
     - ``clk, men, wen, ren, addr[7:0], din[63:0], dout[63:0]``
     - the macro instance inside is ``u_mem``
   * - ``clock_gate``
     - ``clk, enable, test_enable, gclk``
     - ``sg13g2_slgcp_1`` (GATE, SCE, CLK, GCLK)
   * - ``sync_bit``
     - ``clk, rst_n, d, q``
     - two flops, reset to 0; the first is named ``stage1_q``
   * - ``reset_sync``
     - ``clk, rst_n_in, test_mode, rst_n_out``
     - asserts at once, releases on the second edge; ``test_mode`` bypasses
       it (``rst_n_out = rst_n_in``)

Clock gates
-----------

Release 1.3 clocks the wide data registers that load seldom through
``clock_gate`` instances. Each gate opens in exactly the cycles in which
its registers loaded on the free clock, so every register takes the values
it took before, and ``scan_en`` holds it open in shift mode so that every
flop takes the scan clock. ``rx_front``, ``key_fetch``, ``rmw_engine``,
``dsc_queue`` and ``cfg_unit`` take ``scan_en`` from the top-level port
through a new input, as ``ident`` already did. Where a gate covers the
whole load condition, the registers behind it load unconditionally on the
gated clock. A gate over registers with a reset must also be open while
``rst_n`` is low, or a simulator that starts in reset never resets them,
and that is sound only where the registers' next value at reset release
is their reset value.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - enable
     - true in the workload
   * - ``cfg_unit``
     - ``words[0..11]``
     - 384
     - ``in_take``, or a read's response or a register read in DECODE
     - 1.0%
   * - ``cfg_unit``
     - ``header``
     - 32
     - first word taken, or DECODE
     - 0.49%
   * - ``cfg_unit``
     - ``cfg_out_data``
     - 32
     - ``cfg_out_ready`` while ``cfg_out_valid``, else RESPOND
     - 1.1%
   * - ``ident``
     - ``valid``, ``recover`` (reset kept)
     - 512
     - ``flag_we``, or ``rst_n`` low
     - 0.11%
   * - ``ident``
     - ``din_q``
     - 256
     - ``issue_write``
     - 0.04%
   * - ``ident``
     - ``key_q``, ``meta_q``, ``port_q``
     - 258
     - ``key_take``
     - 2.2%
   * - ``ident``
     - ``compare_pre``, ``compare_key``
     - 233 each
     - the table read's first and second stage for a new key
     - 8.7%
   * - ``ident``
     - ``arr_meta_q`` and the ``arr_*`` outputs
     - 63
     - the last candidate's read
     - 2.2%
   * - ``key_fetch``
     - ``g_word[w].word_q`` (``words`` in release 1.2), 8 gates
     - 32 each
     - ``word_live`` and ``word_at`` = w
     - 2.2%
   * - ``dsc_queue``
     - ``store``
     - 252
     - ``store_write``
     - 0.03%
   * - ``rmw_engine``
     - ``config_state``, ``config_counters``
     - 128
     - ``cfg_gnt``
     - 0.18%
   * - ``rmw_engine``
     - ``held_*``
     - 38
     - ``arr_valid``
     - 2.2%
   * - ``rx_front``
     - ``addr_q``
     - 96
     - a capture in the address field
     - 8.5 to 8.7%
   * - ``rx_front``
     - IPv4 fields
     - 85
     - a capture at the start of frame or in the IPv4 fields
     - 14.1 to 14.4%
   * - ``rx_front``
     - VLAN IDs, ``seq_q``, L4 ports
     - 72
     - a capture at the start of frame or in those fields
     - 6.3 to 7.3%
   * - ``rx_front``
     - ``kbuf_addr``, ``kbuf_din``
     - 40
     - a commit step that does not commit at once
     - 5.0 to 5.3%

The workload is the bench's sustained run, 28,949 core cycles. The four
mask banks of ``ident`` were gated from release 1.0 on, and their
``mask_we`` is true in one cycle each of that run. The ``rx_front`` rows
hold for each of the four ports.

Port domain: ``rx_front``
-------------------------

One per port (``u_rx_front0`` to ``u_rx_front3``), all in ``rx_clkN``.

.. code-block:: systemverilog

   module rx_front (
     input  logic        rx_clk,
     input  logic        rx_rst_n,     // port reset pin
     input  logic        core_rst_n,   // core reset pin
     input  logic        test_mode,
     input  logic        rx_valid, rx_sof, rx_eof, rx_err,
     input  logic [7:0]  rx_data,
     output logic        kbuf_men, kbuf_wen,   // A port of u_kbufN
     output logic [7:0]  kbuf_addr,            // {slot[4:0], word[2:0]}
     output logic [31:0] kbuf_din,
     output logic [5:0]  wr_ptr_gray,          // register
     input  logic [5:0]  rd_ptr_gray           // from kbuf_reader, asynchronous
   );

- Two reset synchronisers: one from ``rx_rst_n`` and one from ``core_rst_n``.
  The frame state, frame number and A-port enables are reset when either
  output is low. The write pointer and the read-pointer synchroniser are
  reset by the core one only.
- Two register stages without reset on the stream inputs, then the parser.
- Slot s holds word w of the record at address ``{s, w}``; word w is record
  bits ``32w+31:32w``.
- Pointers are 6 bits (5-bit slot and a wrap bit), Gray coded on the wire.
  A frame is admitted at ``rx_sof`` when ``wr_ptr - rd_ptr_sync < 32``. In
  releases 1.7 to 1.9 the synchronised pointer is the reader's free
  pointer, and a frame whose number equals ``refused_num_q`` while
  ``refused_hold_q`` is set is refused too.
- ``refused_now_q`` marks, one cycle after the start byte, a frame refused
  by the full or number rule. ``refused_num_q`` then takes its number
  (``frame_count_q - 1``) and ``refused_hold_q`` sets, until the next commit
  clears it. Both are reset by the core reset alone, since the port's keys
  from before a port reset still wait (releases 1.7 to 1.9).
- The commit (the write pointer's increment) is at the 11th edge after the
  edge that samples ``rx_eof`` at the pins, exactly.

Core: ``kbuf_reader``
---------------------

One per port (``u_kbuf_reader0`` to ``u_kbuf_reader3``).

.. code-block:: systemverilog

   module kbuf_reader (
     input  logic        clk, rst_n,
     input  logic [5:0]  wr_ptr_gray,     // from rx_front, asynchronous
     output logic [5:0]  rd_ptr_gray,     // register
     output logic        kbuf_men, kbuf_ren,   // B port of u_kbufN
     output logic [7:0]  kbuf_addr,
     input  logic [31:0] kbuf_dout,
     output logic        key_avail,
     input  logic        fetch,
     input  logic        release_slot,    // ident takes this port's key
     input  logic        drop,            // forget the keys not yet taken
     output logic        untaken,         // a fetched key is not yet taken
     output logic        word_valid,
     output logic [2:0]  word_index,
     output logic [31:0] word_data        // capture register at DOUT
   );

- ``key_avail`` is 1 when the reader can start a fetch and a committed key
  waits that is not yet fetched. It comes from registers (the synchronised
  write pointer and the reader's own fetch pointer) through a compare only.
- ``fetch`` is a one-cycle pulse, given only with ``key_avail`` 1. Sampled at
  edge c, it makes the macro read words 0 to 7 at edges c+1 to c+8. Word w is
  captured at edge c+2+w, so ``word_valid`` is 1 with ``word_index`` w in
  cycle c+2+w, eight cycles in a row.
- A further fetch of the same port may be sampled at edge c+8 at the
  earliest, so one port can deliver a key every eight cycles.
- ``rd_ptr_gray`` increments at the edge that ends a ``release_slot`` cycle,
  so a slot stays allocated until ``ident`` takes its key (release 1.0
  incremented it at edge c+9). The write pointer goes through a two-flop
  ``sync_bit`` per bit.
- ``drop`` sets the fetch pointer back to the read pointer after this
  cycle's release and stops a fetch under way, so the keys not yet taken are
  fetched again in order. It never comes with ``fetch``.
- In releases 1.7 to 1.9 ``rd_ptr_gray_free`` (a further output register)
  increments at the edge after ``dsc_shown``, which the top level sets for
  one cycle after a descriptor of the port is first offered on
  ``dsc_valid`` (``dsc_shown_q``, from ``dsc_valid`` and the registered
  ``dsc_valid & ~dsc_ready``). It goes to the port in place of
  ``rd_ptr_gray`` and never passes it (assertion ``a_free_behind``).

Core: ``key_fetch``
-------------------

.. code-block:: systemverilog

   module key_fetch (
     input  logic             clk, rst_n,
     input  logic [3:0]       port_rst_n,      // rx_rst_nN pins, asynchronous
     input  logic [3:0]       key_avail,
     input  logic [3:0]       untaken,
     output logic [3:0]       fetch,
     output logic [3:0]       drop,
     output logic [3:0]       release_slot,
     input  logic [3:0]       word_valid,
     input  logic [3:0][2:0]  word_index,
     input  logic [3:0][31:0] word_data,
     input  logic             dsc_credit,      // a descriptor entry can be reserved
     output logic             key_valid,       // to ident
     output logic [255:0]     key_data,
     output logic [1:0]       key_port,
     output logic             restart_owed,    // a restart key is fetched, not taken
     input  logic             key_take         // ident takes the key this cycle
   );

- Round robin over the ports whose ``key_avail`` is 1. A port whose
  synchronised ``port_rst_n`` was seen low, or every port after the core
  reset, gets a restart fetch for its next key once no key of the port waits
  untaken. Restart fetches go oldest first (by the cycle in which each
  became due), round robin among equals.
- A restart fetch drops every key of another port that is fetched or held
  and not taken, except restart keys. It needs 8 cycles since the last
  restart fetch, and with a restart key still owed, the same condition on
  ``dsc_credit`` and the last take as below.
- A port with an untaken restart key gets no other fetch.
- One fetch at a time; the next fetch starts so that one key can be handed to
  ``ident`` every 2P cycles when keys wait.
- ``key_valid`` is offered only with ``dsc_credit`` 1. The reservation itself
  is made by ``ident`` (``dsc_reserve``) when it takes the key.

Core: ``ident``
---------------

.. code-block:: systemverilog

   module ident (
     input  logic           clk, rst_n, scan_en,
     input  logic           key_valid,
     input  logic [255:0]   key_data,
     input  logic [1:0]     key_port,
     input  logic           restart_owed,    // a restart key is fetched, not taken
     output logic           key_take,
     output logic           dsc_reserve,     // pulse: one queue entry reserved
     // mask profiles, registers behind one clock_gate each
     input  logic [P-1:0]   mask_we,
     input  logic [255:0]   mask_data,
     // entry valid and recover flags, registers
     input  logic           flag_we,
     input  logic [7:0]     flag_index,
     input  logic           flag_valid,
     input  logic           flag_recover,
     output logic [255:0]   valid,
     output logic [255:0]   recover,
     // stream table write, one cycle between lookups
     input  logic           tab_req,
     input  logic [7:0]     tab_index,
     input  logic [255:0]   tab_data,
     output logic           tab_gnt,         // the write happens at this edge
     // u_stab0 to u_stab3 (bits 64i+63:64i of an entry)
     output logic [3:0]        stab_men, stab_wen, stab_ren,
     output logic [3:0][7:0]   stab_addr,
     output logic [3:0][63:0]  stab_din,
     input  logic [3:0][63:0]  stab_dout,
     // result, one pulse per key, to rmw_engine
     output logic           arr_valid,
     output logic           arr_hit,
     output logic [7:0]     arr_handle,
     output logic [1:0]     arr_port,
     output logic [5:0]     arr_frame,
     output logic           arr_rtag,
     output logic [15:0]    arr_seq,
     output logic           arr_recover,
     output logic           arr_generate,
     output logic [1:0]     arr_tag_op
   );

- A key is taken only when ``key_valid`` is 1, ``ident`` can start it, and no
  table write is due; ``key_take`` and ``dsc_reserve`` pulse together. A
  table write does not start while ``restart_owed`` is 1, so a restart key
  never waits for one (release 1.1).
- Masking and both hashes of every profile are registered in the cycle after
  the take, then the 2P candidates are read one per cycle in the order of the
  interface document. The valid bit of a candidate is sampled in the cycle
  that issues its read. The compare is split in two halves (u_stab0 and
  u_stab1, u_stab2 and u_stab3) that are registered apart and combined a
  cycle later. A hit also needs the entry's profile field to equal the
  candidate's profile.
- ``tab_req`` waits at most one key (2P cycles). In release 1.1 it also
  waits while ``restart_owed`` is 1, a restart key fetched and not yet taken,
  so each restart key in a row can add its fetch and 2P cycles; ``tab_gnt`` then
  pulses in a cycle with no candidate read, and the four macros are written
  at that edge. A running key that is ready then waits that one cycle.
- Keys follow each other every 2P cycles when they wait. ``arr_valid``
  pulses once per key, in key order, at most once every 2P cycles.

Core: ``rmw_engine``
--------------------

.. code-block:: systemverilog

   module rmw_engine (
     input  logic         clk, rst_n,
     // arrivals, no backpressure
     input  logic         arr_valid, arr_hit,
     input  logic [7:0]   arr_handle,
     input  logic [1:0]   arr_port,
     input  logic [5:0]   arr_frame,
     input  logic         arr_rtag,
     input  logic [15:0]  arr_seq,
     input  logic         arr_recover, arr_generate,
     input  logic [1:0]   arr_tag_op,
     // timeout sweep
     input  logic         swp_req,
     input  logic [7:0]   swp_handle,
     input  logic         swp_recover,
     output logic         swp_gnt,
     // configuration
     input  logic         cfg_req,
     input  logic [1:0]   cfg_op,          // 0 read, 1 write state, 2 write state and counters
     input  logic [7:0]   cfg_handle,
     input  logic [63:0]  cfg_state,
     input  logic [63:0]  cfg_counters,
     output logic         cfg_gnt,
     output logic         cfg_rsp_valid,   // read result, post-forwarding
     output logic [63:0]  cfg_rsp_state,
     output logic [63:0]  cfg_rsp_counters,
     // global settings
     input  logic [4:0]   history_length,
     input  logic [7:0]   reset_ticks,
     input  logic         take_no_sequence,
     // u_state and u_count
     output logic         state_men, state_wen, state_ren,
     output logic [7:0]   state_addr,
     output logic [63:0]  state_din,
     input  logic [63:0]  state_dout,
     output logic         count_men, count_wen, count_ren,
     output logic [7:0]   count_addr,
     output logic [63:0]  count_din,
     input  logic [63:0]  count_dout,
     // decisions
     output logic         dsc_push,
     output dsc_t         dsc_data
   );

- Slots read on even cycles and write on odd cycles, as the plan describes
  (read at t, capture at t+1, update registered at t+2, write at t+3), with
  forwarding from the previous slot's result register when the handles match.
- Every arrival takes a slot, a miss too (it writes nothing), so descriptors
  leave in key order. Arrivals win; configuration and the sweep alternate in
  the other slots. A request is granted by ``*_gnt`` in the cycle its slot
  starts.
- An arrival waits at most for the next even cycle. ``dsc_push`` pulses once
  per arrival, in order.

Core: ``timeout_sweep``
-----------------------

.. code-block:: systemverilog

   module timeout_sweep (
     input  logic          clk, rst_n,
     input  logic [23:0]   tick_period,
     input  logic [255:0]  valid, recover,
     output logic          swp_req,
     output logic [7:0]    swp_handle,
     output logic          swp_recover,
     input  logic          swp_gnt
   );

Each tick starts one pass over the handles, skipping those that are not
valid or not recovering. A tick during a pass is remembered and starts the
next pass at once.

Core: ``dsc_queue``
-------------------

.. code-block:: systemverilog

   module dsc_queue (
     input  logic        clk, rst_n,
     input  logic        reserve,          // from ident
     output logic        credit,           // reservations < DSC_DEPTH
     input  logic        push,
     input  dsc_t        push_data,
     output logic        dsc_valid,        // port registers
     input  logic        dsc_ready,
     output dsc_t        dsc_out
   );

The output registers are the head of the queue. A reservation is returned
when its entry leaves on the port. ``dsc_ready`` reaches only the pop logic.

Core: ``cfg_unit``
------------------

.. code-block:: systemverilog

   module cfg_unit (
     input  logic          clk, rst_n,
     input  logic          cfg_in_valid, cfg_in_last,
     input  logic [31:0]   cfg_in_data,
     output logic          cfg_in_ready,
     output logic          cfg_out_valid, cfg_out_last,
     output logic [31:0]   cfg_out_data,
     input  logic          cfg_out_ready,
     output logic [P-1:0]  mask_we,
     output logic [255:0]  mask_data,
     output logic          flag_we,
     output logic [7:0]    flag_index,
     output logic          flag_valid, flag_recover,
     output logic          tab_req,
     output logic [7:0]    tab_index,
     output logic [255:0]  tab_data,
     input  logic          tab_gnt,
     output logic          rmw_req,
     output logic [1:0]    rmw_op,
     output logic [7:0]    rmw_handle,
     output logic [63:0]   rmw_state, rmw_counters,
     input  logic          rmw_gnt,
     input  logic          rmw_rsp_valid,
     input  logic [63:0]   rmw_rsp_state, rmw_rsp_counters,
     output logic [4:0]    history_length,
     output logic [7:0]    reset_ticks,
     output logic [23:0]   tick_period,
     output logic          take_no_sequence
   );

INSTALL and REMOVE run the steps of the interface document: clear the flags,
wait ``DRAIN_CYCLES`` (every lookup that read a candidate before the clear has
then passed its slot), write state and counters through the slot, request the
table write, and set the flags. The request words are collected in a buffer
first and checked for length; only a correct request acts.

Top: ``frer``
-------------

``frer`` holds the core reset synchroniser (``u_core_rst``), the ten macro
wrappers, the four ``rx_front`` and ``kbuf_reader`` pairs, and one of each
core unit (``u_key_fetch``, ``u_ident``, ``u_rmw``, ``u_sweep``,
``u_dsc_queue``, ``u_cfg``). ``scan_out`` is tied to 0 in RTL; scan insertion
stitches the chains after placement.

Identification timing
---------------------

We count from the edge k at which a port's ``key_avail`` first shows, with
no other fetch in progress. ``fetch`` is decoded from ``key_avail`` in the
same cycle, so the reader samples it at edge k+1. The last word arrives in the
reader's capture register at edge k+10, and ``key_fetch`` offers the key in
that cycle with this word taken straight from ``word_data``. ``ident`` takes
it at once when it is idle.

.. list-table::
   :header-rows: 1

   * - step
     - edge
     - cycles
   * - ``key_avail`` registered
     - k
     -
   * - ``fetch`` sampled by the reader
     - k+1
     - 1
   * - word 7 captured, ``key_take`` in the following cycle
     - k+10
     - 9
   * - profile 0 masked and hashed into the stream-table address register
     - k+11
     - 1
   * - candidates read by the macros
     - k+12 to k+19
     - 8
   * - last entry captured
     - k+20
     - 1
   * - compare halves registered
     - k+21
     - 1
   * - halves combined, first hit selected, ``arr_valid`` registered
     - k+22
     - 1

``arr_valid`` therefore follows ``key_take`` by exactly 2P + 4 = 12 cycles,
and ``key_avail`` by 22. The testbenches check both figures. With one key
of another port fetched just ahead, the fetch waits at most 7 cycles for the
reader interface, which gives 29. A table write between two lookups adds one
cycle. A restarted port's first key also waits at most 7 cycles for its
fetch, or 8 behind a table write, in release 1.0. Release 1.1 drops a running
fetch for it and lets it go ahead of the table write, so it is never delayed
when it is the only restart key.

Under saturation a fetch starts every 8 cycles and ``ident`` takes a key
every 2P cycles. The next key's words start to overwrite the waiting key
from the fourth cycle after its fetch. So while a key is still owed to
``ident``, ``key_fetch`` starts a fetch only when ``dsc_credit`` is 1 and
the last ``key_take`` lies at least 2P - 2 cycles back. This relies on three
properties:

- ``ident`` starts a key every 2P cycles and grants at most one table write
  between two keys, so a key waits at most one extra cycle.
- ``dsc_credit`` falls only through reservations made by ``ident`` and shows
  a reservation within 2P - 2 cycles.
- The held key is always taken before its successor's first word is written.
  The assertion ``a_no_overwrite`` in ``key_fetch`` checks it.

Points settled here:

- A candidate's read is issued in the cycle in which its address sits in
  the stream-table input registers. The macros read at the end of that
  cycle, and its valid bit is sampled in the same cycle.
- ``tab_gnt`` is a registered pulse in the cycle in which the write sits in
  those registers, and the macros write at the edge that ends it.
  ``tab_req`` must stay at 1 until ``tab_gnt`` is seen. No write is granted
  in the cycle in which ``tab_gnt`` is 1, so a late drop of ``tab_req`` is
  harmless. ``tab_req`` waits at most 2P cycles.
- Profile p is masked and hashed in the cycle that issues its hash A read
  (profile 0 in the take cycle), and not in the cycle after the take for
  every profile. One pair of hash trees then serves all profiles, and the
  masked key is kept for its two compares. Each key still sees either the
  old or the new mask of a profile, and a mask write takes effect between
  two keys for each profile.
- Mask bits 255 to 233 are not stored, because the masked key has them at
  0. The masks reset to 0.
- On a miss ``arr_handle``, ``arr_recover``, ``arr_generate`` and
  ``arr_tag_op`` are 0. Every ``arr_*`` field holds its value until the
  next ``arr_valid``.
- A port's restart priority is set while its synchronised reset is low, and
  after a core reset. It is spent by the port's first fetch once the reset
  has been released. A key committed before the reset and still waiting
  would take the priority. This is harmless because a frame that starts
  after the reset commits more than 60 core cycles later, and the port's
  older keys are fetched by then unless the buffer was nearly full.
  Release 1.2 replaces this by the restart mark below.
- Release 1.2: each ``kbuf_reader`` keeps the mark. While ``port_up`` (the
  synchronised port reset, now an output of ``key_fetch``) is low, the
  reader copies its synchronised write pointer into ``mark_gray`` and sets
  ``armed``. The first pointer change seen while armed is the restart key's
  commit: ``armed`` clears, ``marked_gray`` takes the slot and ``pending``
  is set until the release of that slot. A change seen while the port is in
  reset marks a key only if the reader was already armed when the port was
  last out of reset (``armed_up``), since the key is otherwise from before
  this reset. ``marked`` is high while armed with the fetch pointer at the
  mark, or while pending. ``key_fetch`` registers ``marked & ~untaken`` as
  the port's eligibility for a restart fetch, and no longer looks at
  ``port_up`` for it, so a pending restart key stays due through a further
  reset.
- Release 1.2: ``restart_owed`` to ``ident`` is 1 only while the descriptor
  queue has a credit, so a table write never waits for a restart key that
  has to wait for ``dsc_ready``.

Port side decisions
-------------------

These points were left open by the unit list and the interface document, and
``rx_front``, ``kbuf_reader`` and the wrappers settle them as follows.

- The frame state of ``rx_front`` is reset by one synchroniser fed by
  ``rx_rst_n`` and ``core_rst_n`` together, and the write pointer and the
  read-pointer synchroniser by a second one fed by ``core_rst_n`` alone. This
  asserts and releases exactly as two synchronisers whose outputs are
  combined, and no gate sits on a synchronised reset net.
- The two input stages match the two-edge release of the synchroniser. A byte
  sampled at the pins while a reset is low is ignored, and the first byte
  sampled after the reset pin rises is taken. Bytes still in the input stages
  when a reset asserts are dropped.
- The eleven-cycle window after ``rxN_eof`` is started by the eof byte of
  every frame, admitted or refused, good or in error. An eof byte outside a
  frame is ignored and starts no window. With the eof byte sampled at edge E,
  a sof byte sampled at E+1 to E+11 starts a refused frame and one sampled at
  E+12 can be admitted.
- A refused frame is not parsed. Its bytes never reach the record registers,
  so it cannot disturb an earlier frame whose words are still being written.
- The macro writes the eight words on edges E+4 to E+11, so word 7 is written
  on the commit edge itself. The reader sees the new pointer only after its
  two-flop synchroniser and reads the slot at least two core cycles later.
- A port reset in the write window stops the writes and the commit. The slot
  stays free and is written again by the next admitted frame.
- Admission compares the Gray pointers directly: the buffer is full when the
  write pointer equals the synchronised read pointer with its two upper bits
  inverted.
- The fragment test uses the 13-bit offset only, so a first fragment (MF set,
  offset 0) keeps its L4 ports.
- ``kbuf_reader`` advances its fetch pointer on the fetch edge c. Its ready
  flag falls at c and rises at c+7, so ``key_avail`` can be 1 in cycle c+7
  and a new fetch can be sampled at c+8. ``kbuf_men`` and ``kbuf_ren`` are one
  register, and ``word_data`` takes DOUT on every edge without an enable.
- ``scan_in`` is not read in RTL. Its lint waiver in ``frer`` names the reason.

Slot and configuration decisions
--------------------------------

These points were left open by the unit list and the interface document.
``rmw_engine``, ``timeout_sweep``, ``dsc_queue`` and ``cfg_unit`` settle them
as follows, and the slot keeps to the decisions of the protocol models
(Protocol models, Decisions).

A slot granted in even cycle g runs as below.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - g+1
     - read address and enables registered, slot enters stage 1
   * - g+2
     - both macros read
   * - g+3
     - DOUT captured, slot enters stage 2, forward select registered
   * - g+4
     - result registered (``state_din``, ``count_din``), ``dsc_push`` or
       ``cfg_rsp_valid`` set
   * - g+5
     - both macros written

- An arrival takes the slot of its ``arr_valid`` cycle when that cycle is
  even, and of the next cycle otherwise. The ``arr_*`` outputs of ``ident``
  are the arrival register of the slot model, so this is the model's order.
  ``dsc_push`` comes 4 or 5 cycles after ``arr_valid``.
- The engine copies the arrival fields at every ``arr_valid``. Arrivals are
  at least 2P cycles apart, which an assertion checks, so the copy holds until
  its slot has registered the result.
- Arrivals never forward from each other, because they are four slots apart.
  Forwarding happens between an arrival and a configuration or sweep slot, or
  between two of those.
- The configuration data is registered at ``cfg_gnt``. ``cfg_unit`` never asks
  for a slot within four cycles of a grant, and an assertion checks it.
- ``cfg_rsp_state`` and ``cfg_rsp_counters`` are the result register, valid
  with the ``cfg_rsp_valid`` pulse.
- The update is worked out on both the captured and the forwarded word, and
  the registered forward bit selects the finished results. State bits 63 to
  57 are kept as written.
- Both macros share one set of address and enable registers.
- ``timeout_sweep`` looks at one handle per cycle in ascending order.
  ``swp_req`` is the valid and recover flag of ``swp_handle`` at that moment,
  so a handle whose flags clear before its slot starts is dropped.
  ``swp_recover`` is the recover flag of the same handle.
- Between two passes ``swp_req`` is 0 and ``swp_handle`` is 0 for at least one
  cycle. The engine takes ``RESET_TICKS`` in such a cycle and carries it with
  every sweep slot, so a pass in progress finishes with the old value.
- The tick counter runs from 1 and ticks when it reaches the larger of
  ``TICK_PERIOD`` and 2,048. A smaller ``TICK_PERIOD`` therefore takes effect
  at once. One tick that comes during a pass is kept; a second would be lost,
  which an assertion reports.
- A pass takes one cycle to start, one cycle per handle that is not
  recovering, and two to six cycles per recovering handle: the grant parity,
  one arrival slot and one configuration slot. That is at most 1,537 cycles.
  With every request waiting four slots, the unit testbench measures 2,046
  cycles from the first request to the last grant.
- ``dsc_queue`` is the head register and a store of ``DSC_DEPTH`` - 1 entries.
  A push goes straight to the head only when the head and the store are
  empty. When the head leaves in the cycle of a push into an empty store, the
  new entry shows one cycle later. With ``dsc_ready`` high and pushes 2P cycles
  apart, every descriptor shows on the edge after its push. ``credit`` is
  decoded from the reservation count.
- ``cfg_unit`` keeps the header and 12 data words. Words 13 to 16 are counted
  and dropped, and a 17th word marks the request as over-length.
  ``mask_data`` and ``tab_data`` are data words 0 to 7 and hold until the next
  request.
- ``cfg_in_ready`` is low from the last request word until the last response
  word is taken. It comes straight from its register, so it is 0 in reset
  and rises at the first edge after the core leaves reset.
- INSTALL and REMOVE assert ``flag_we`` with both flags 0. ``rmw_req`` rises
  ``DRAIN_CYCLES`` + 1 cycles after the cycle of ``flag_we``, which is the
  drain of the slot model, and REMOVE answers after the same wait. INSTALL
  writes state and counters (``rmw_op`` 2), raises ``tab_req`` in the cycle
  after ``rmw_gnt``, and asserts ``flag_we`` with valid 1 and recover from
  entry bit 236 in the cycle after ``tab_gnt``.
- WRITE_STATE uses ``rmw_op`` 1 and READ_STREAM ``rmw_op`` 0. Both answer
  after the grant, READ_STREAM once ``rmw_rsp_valid`` has come, with the words
  kept in the buffer.
