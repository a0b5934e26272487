Bourree-FRER interface
======================

This document defines what is seen at the ports of ``frer`` and in its
configuration space. A testbench can be written from it alone. The stream
identification and recovery functions follow IEEE 802.1CB, Frame Replication
and Elimination for Reliability, clauses 6 and 7, with the simplifications
stated here.

Normal operation
----------------

Each of the four port domains taps its MAC's receive stream. Every good frame
that the port admits produces exactly one descriptor on the east edge, in the
order in which the frames ended on that port. Frames of different ports may
leave in any order. A frame that is refused, cut off, in error or lost to a
port reset produces no descriptor. The forwarding engine matches descriptors
to frames by the frame number (``dsc_frame``), as Frame matching describes.

Configuration packets arrive on ``cfg_in_*``. Each packet gets exactly one
response packet on ``cfg_out_*``, in request order.

Ports
-----

All resets are asynchronous and active low. Every output is driven from a
register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 140 MHz (160 MHz for release 1.5)
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset
   * - ``rx_clkN``
     - in
     - 1
     -
     - receive clock of port N (N = 0 to 3), 125 MHz +-100 ppm, may stop
   * - ``rx_rst_nN``
     - in
     - 1
     -
     - reset of port N
   * - ``rxN_valid``
     - in
     - 1
     - ``rx_clkN``
     - ``rxN_data`` holds a byte of the frame
   * - ``rxN_sof``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_valid``: first byte (first byte of the destination address)
   * - ``rxN_eof``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_valid``: last byte of the frame (last FCS byte)
   * - ``rxN_err``
     - in
     - 1
     - ``rx_clkN``
     - with ``rxN_eof``: bad FCS or abort
   * - ``rxN_data``
     - in
     - 8
     - ``rx_clkN``
     - frame byte
   * - ``dsc_valid``
     - out
     - 1
     - ``core_clk``
     - a descriptor is offered
   * - ``dsc_ready``
     - in
     - 1
     - ``core_clk``
     - the engine takes it
   * - ``dsc_port``
     - out
     - 2
     - ``core_clk``
     - receive port of the frame
   * - ``dsc_frame``
     - out
     - 6
     - ``core_clk``
     - frame number of the frame on its port
   * - ``dsc_hit``
     - out
     - 1
     - ``core_clk``
     - the frame belongs to an installed stream
   * - ``dsc_handle``
     - out
     - 8
     - ``core_clk``
     - stream handle (table index), 0 on a miss
   * - ``dsc_pass``
     - out
     - 1
     - ``core_clk``
     - forward the frame (1) or discard it (0)
   * - ``dsc_tag_op``
     - out
     - 2
     - ``core_clk``
     - R-TAG operation, see below
   * - ``dsc_seq``
     - out
     - 16
     - ``core_clk``
     - sequence number to write into an inserted R-TAG
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1
     - ``core_clk``
     - configuration request handshake
   * - ``cfg_in_last``
     - in
     - 1
     - ``core_clk``
     - last word of a request packet
   * - ``cfg_in_data``
     - in
     - 32
     - ``core_clk``
     - request word
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1
     - ``core_clk``
     - configuration response handshake
   * - ``cfg_out_last``
     - out
     - 1
     - ``core_clk``
     - last word of a response packet
   * - ``cfg_out_data``
     - out
     - 32
     - ``core_clk``
     - response word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also opens the clock gates of the mask registers,
       0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronisers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - scan chains: 0 to 7 on ``core_clk``, 8 + N on ``rx_clkN``

A transfer on a valid/ready port takes place on a rising clock edge where
both are 1. A sender keeps valid and the data stable until the transfer.

Receive stream
--------------

The stream is a tap of the MAC and has no backpressure. A frame is the bytes
from a ``rxN_sof`` byte to the next ``rxN_eof`` byte, both with
``rxN_valid``. A byte with ``rxN_valid`` low is ignored. Bytes outside a frame
are ignored.

- The frame number is a 6-bit counter per port. It is taken by every
  ``rxN_sof`` byte, whatever happens to that frame, and then incremented. The
  first frame after a port reset or a core reset has number 0, and the number
  wraps from 63 to 0.
- A frame is *admitted* at its ``rxN_sof`` byte unless one of these rules
  *refuses* it:

  - the byte comes in the eleven cycles after the ``rxN_eof`` byte of a
    frame (below);
  - *full*: 32 of the port's admitted frames wait, that is, they are
    committed and their descriptors have not been offered. A descriptor is
    *offered* in the first core cycle in which ``dsc_valid`` shows it. For
    a start byte sampled at ``rx_clkN`` edge E, a descriptor of the port
    offered in a core cycle that starts 40 ns or more before E counts as
    offered, one offered in a cycle that starts at E or later does not, and
    one in between may count or not;
  - *number*: the frame takes the number of the port's latest frame refused
    by the full or number rule, and no admitted frame of the port has
    committed since that frame's ``rxN_sof`` byte. A start byte is not such
    a frame when the port's reset comes before the third rising edge of
    ``rx_clkN`` after the edge that samples it.

  A port reset keeps the waiting frames and the latest refused number; a
  core reset clears them. An admitted frame takes one of the port's 32 key
  buffer slots.
- A ``rxN_sof`` byte inside a frame cuts the earlier frame off and starts a
  new one. The earlier frame gets no descriptor.
- A frame whose ``rxN_eof`` byte has ``rxN_err`` set gets no descriptor.
- A ``rxN_sof`` byte in the eleven cycles after the ``rxN_eof`` byte of a
  frame starts a refused frame. A 1 Gb/s MAC always leaves at least 20 byte
  times (interframe gap, preamble and delimiter) between frames.
- An admitted frame that ends good is *committed* on the 11th rising edge of
  ``rx_clkN`` after the edge that samples its ``rxN_eof`` byte at the pins.
  A committed frame always gets exactly one descriptor. A port reset before
  the commit edge loses the frame. A clock that stops only delays the
  commit, which comes once the clock has given the remaining edges. A core
  reset loses every frame that has not left as a descriptor.

Frame matching
~~~~~~~~~~~~~~

The forwarding engine sees every byte of the receive streams, the port
resets and the descriptor port, so it can follow the admission of each
frame. For each port it keeps, in start order, a list of the frames that
end good: the ``rxN_eof`` byte comes without ``rxN_err``, no ``rxN_sof``
byte cut the frame off, it did not start in the eleven cycles after an end
byte, and no port reset came before its commit edge.

- At each start byte it applies the full and number rules with two counts
  of waiting frames: a low count that takes every frame in doubt as refused
  and every descriptor offered inside the 40 ns window as offered, and a
  high count that takes the opposite. A frame is refused if the low count
  is 32 or the number rule holds for certain, admitted if the high count is
  under 32 and the number rule can't hold, and *in doubt* otherwise.
- It drops refused frames from the list. A descriptor numbered n belongs to
  the oldest frame numbered n on its port's list. The frames ahead of it on
  the list got no decision and leave the list with it; the decided frame
  leaves too.
- A descriptor settles every frame in doubt up to its own, and the engine
  then applies the rules again, from the first settled frame on, to the
  frames still listed.

A frame is in doubt only when its start byte comes within 40 ns after a
descriptor of its port is offered while 32 of the port's frames wait, or
when the rules for it depend on a frame in doubt. While the port's count
stays at 32, one frame in doubt leaves every later frame of the port in
doubt until a descriptor of the port comes, so during a stall the engine
must be able to hold many frames in doubt (over 1,000 of one port in the
testbench's random stalls). A frame in doubt that was admitted gets its
descriptor as any other. One that was refused leaves the list with the
port's next descriptor. The number rule refuses
every later frame with the number of a refused frame until an admitted
frame of the port commits, and that frame's descriptor comes first, so a
refused frame in doubt is settled before any frame with its number can be
decided. Two frames on a list therefore never stand for one descriptor,
whatever the length of a stall on ``dsc_ready``, the number of frames
refused in a row, or a port reset between them. This holds for releases
1.7, 1.8 and 1.9. In releases 1.6 and earlier a slot counts as free once
``ident`` takes its key, the number rule is missing, and the matching
holds only while fewer than 64 start bytes of one port come between two of
its decided frames.

Frame parsing
~~~~~~~~~~~~~

Byte offsets count from the ``rxN_sof`` byte (offset 0). Fields that the frame
does not hold read as 0. A field is read byte by byte: bytes beyond the frame's
last byte read as 0 and the bytes before them are kept. A VLAN tag or R-TAG
counts as present once both bytes of its EtherType are in the frame.

- Offsets 0 to 5 are the destination address (DA), 6 to 11 the source
  address (SA), 12 and 13 the first EtherType.
- An EtherType of 0x8100 or 0x88A8 starts a VLAN tag of four bytes. Its VID is
  the low 12 bits of the two bytes after the EtherType. At most two tags are
  parsed: the first VID is the outer VID and the second the inner VID. The
  tag count is 0, 1 or 2. After two tags, the next EtherType is not examined
  for a third tag.
- After the VLAN tags, an EtherType of 0xF1C1 is an R-TAG of six bytes: two
  reserved bytes, the 16-bit sequence number and the next EtherType. Only one
  R-TAG is parsed, and only directly after the VLAN tags (or the addresses).
- The EtherType after these is 0x0800 for IPv4. The IPv4 header is taken as
  present when its first byte has version 4 and an IHL of at least 5. Then
  DSCP is the upper six bits of its second byte, the protocol is its byte 9,
  the source address bytes 12 to 15 and the destination address bytes 16 to
  19.
- L4 ports are the first four bytes after the IPv4 header (at 4 x IHL bytes),
  taken only when the protocol is 6, 17 or 132 and the fragment offset (the
  low 13 bits of header bytes 6 and 7) is 0. Otherwise both ports are 0.

All multi-byte fields are in network order: the first byte is the most
significant.

Key record
~~~~~~~~~~

The parsed fields form a 256-bit record. The record is also the stream key.
Bits 232 to 0 are key fields. Bits 255 to 233 are frame metadata, which every
mask clears and the stream-table compare skips.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - DA
   * - 95:48
     - SA
   * - 107:96
     - outer VID
   * - 119:108
     - inner VID
   * - 121:120
     - tag count
   * - 122
     - IPv4 present
   * - 154:123
     - IPv4 source address
   * - 186:155
     - IPv4 destination address
   * - 192:187
     - DSCP
   * - 200:193
     - IPv4 protocol
   * - 216:201
     - L4 source port
   * - 232:217
     - L4 destination port
   * - 248:233
     - R-TAG sequence number (metadata)
   * - 249
     - R-TAG present (metadata)
   * - 255:250
     - frame number (metadata)

When IPv4 is not present, bits 232 to 123 are 0.

Stream identification
---------------------

The unit has P = 4 mask profiles (register ``PROFILES`` reads P). Each
profile holds a 256-bit mask. For a record R and profile p, the masked key is
``K = R & mask[p]`` with bits 255 to 233 forced to 0.

Each masked key gives two table indices. With ``b[i] = K[8i+7:8i]`` for i = 0
to 31 and ``rotl`` a left rotation of a byte:

- hash A = ``b[0] ^ b[1] ^ ... ^ b[31]``
- hash B = ``rotl(b[0], 0) ^ rotl(b[1], 1) ^ ... ^ rotl(b[i], i mod 8) ^ ... ^ rotl(b[31], 7)``

The candidates are taken in this order: profile 0 hash A, profile 0 hash B,
profile 1 hash A, and so on up to profile P-1 hash B. A candidate at index h
hits when all of these hold:

- entry h is valid,
- bits 232 to 0 of entry h equal bits 232 to 0 of K,
- the profile field of entry h equals the profile that made the candidate.

The first candidate that hits gives the handle h. When none hits, the frame
is a miss. When hash A and hash B of a profile are equal, the entry is simply
compared twice.

Stream table entry
~~~~~~~~~~~~~~~~~~

An entry is 256 bits. Bits 232 to 0 hold the masked key. The metadata
positions hold the stream's settings.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 232:0
     - key
     - compared with the masked key
   * - 235:233
     - profile
     - the profile whose masked key this is
   * - 236
     - recover
     - run sequence recovery on the stream's frames
   * - 237
     - generate
     - run sequence generation on passed frames
   * - 239:238
     - tag_op
     - copied to ``dsc_tag_op`` for passed frames
   * - 255:240
     - reserved
     - written as 0, ignored

The valid bit of each entry is a register apart from the table. A core reset
clears every valid bit.

Decisions
---------

Every committed frame gives one descriptor. A miss gives ``dsc_hit`` 0,
``dsc_handle`` 0, ``dsc_pass`` 1, ``dsc_tag_op`` 0 and ``dsc_seq`` equal to the
frame's R-TAG sequence number (0 without an R-TAG). A hit on handle h applies
the functions below, in this order, to the stream's state, updates its
counters, and gives ``dsc_hit`` 1 and ``dsc_handle`` h.

``dsc_tag_op`` values: 0 leave the frame as it is, 1 insert an R-TAG (or
overwrite the sequence number of an existing one) with ``dsc_seq``, 2 strip
the R-TAG, 3 reserved. A hit that is discarded gives ``dsc_tag_op`` 0.

Stream state and counters
~~~~~~~~~~~~~~~~~~~~~~~~~

Each handle has a 64-bit state word and a 64-bit counter word.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - state
     - 15:0
     - recovery sequence number (RecovSeqNum)
   * - state
     - 31:16
     - generation sequence number (GenSeqNum)
   * - state
     - 47:32
     - history bitmap, bit i set when RecovSeqNum - i was passed
   * - state
     - 48
     - take_any
   * - state
     - 56:49
     - timer, ticks since the last passed frame
   * - state
     - 63:57
     - reserved, written as 0
   * - counters
     - 23:0
     - passed frames, wraps
   * - counters
     - 47:24
     - discarded frames, wraps
   * - counters
     - 55:48
     - latent-error difference, two's complement, saturates at -128 and +127
   * - counters
     - 63:56
     - recovery resets by timeout, saturates at 255

Sequence recovery
~~~~~~~~~~~~~~~~~

Recovery runs when the entry's ``recover`` bit is set. It is the vector
recovery algorithm with history length L (register ``HISTORY_LENGTH``,
1 to 16). With the frame's sequence number s:

- A frame without an R-TAG passes when ``TAKE_NO_SEQUENCE`` is 1 and is
  discarded otherwise. The state is not changed.
- With take_any set, the frame passes. RecovSeqNum becomes s, the history
  becomes 1, take_any and the timer become 0.
- Otherwise d = s - RecovSeqNum, as a 16-bit two's-complement number.
  If d >= L or d <= -L the frame is rogue and is discarded. If d > 0 the frame
  passes, the history is shifted left by d with bit 0 set (bits beyond 15 are
  lost), RecovSeqNum becomes s and the timer 0. If -L < d <= 0 the frame is
  discarded as a duplicate when history bit -d is set. Otherwise it passes,
  bit -d is set and the timer becomes 0.

A passed frame, with or without an R-TAG, adds 1 to the passed counter and 1
to the latent-error difference. A discarded frame adds 1 to the discarded counter and subtracts 1
from the latent-error difference. With two member paths and no loss the
difference equals the number of sequence numbers of which one copy has been
decided and the other not yet, so it stays at 0 or 1 only while the paths are
less than one frame apart.

Without ``recover`` every frame passes and adds 1 to the passed counter, and
the latent-error difference is not changed.

Sequence generation
~~~~~~~~~~~~~~~~~~~

When the entry's ``generate`` bit is set and the frame passed, ``dsc_seq`` is
GenSeqNum and GenSeqNum then increments (wrapping from 0xFFFF to 0). Otherwise
``dsc_seq`` is the frame's own sequence number (0 without an R-TAG).

Timeout sweep
~~~~~~~~~~~~~

Every ``TICK_PERIOD`` core cycles one tick starts a sweep over the 256
handles. For each valid handle with ``recover`` set and take_any clear, the
timer increments, saturating at 255. When it is at least ``RESET_TICKS`` the
stream resets: take_any
becomes 1, the history, timer and latent-error difference become 0, and the
resets counter increments. A ``RESET_TICKS`` of 0 disables the reset. Ageing
follows real time: frames that wait long in the key buffers can see their
stream reset before they arrive, as the standard's timer would.

A sweep ends within 2,048 cycles of its start whatever the load. A tick that comes while
a sweep is still running is counted and starts the next sweep at once, so no
tick is lost while ``TICK_PERIOD`` is at least 2,048.

Configuration
-------------

A request packet is one header word followed by data words. ``cfg_in_last``
marks its last word. Every request gets one response packet whose first word
is the header with the status in bits 7:0.

.. list-table:: header word
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - opcode
   * - 23:16
     - tag, returned unchanged
   * - 15:8
     - index (handle, profile or register number)
   * - 7:0
     - 0 in a request, status in a response

.. list-table:: requests
   :header-rows: 1

   * - opcode
     - name
     - data words in
     - data words out
     - action
   * - 0x01
     - WRITE_MASK
     - 8
     - 0
     - mask of profile ``index`` (word 0 is bits 31:0)
   * - 0x02
     - INSTALL
     - 12
     - 0
     - words 0 to 7 the entry, 8 and 9 the state (low word first), 10 and 11
       the counters; sets the entry valid
   * - 0x03
     - REMOVE
     - 0
     - 0
     - clears the valid bit of ``index``
   * - 0x04
     - WRITE_STATE
     - 2
     - 0
     - the state word of ``index``
   * - 0x05
     - READ_STREAM
     - 0
     - 4
     - counters (low word first), then state, of ``index``
   * - 0x06
     - WRITE_REG
     - 1
     - 0
     - global register ``index``
   * - 0x07
     - READ_REG
     - 0
     - 1
     - global register ``index``

.. list-table:: status
   :header-rows: 1

   * - value
     - meaning
   * - 0x00
     - done
   * - 0x01
     - unknown opcode
   * - 0x02
     - wrong number of data words
   * - 0x03
     - index out of range (a profile at or above P, a register not listed)

A request with a status other than 0 changes nothing, and its response has
no data words. When several faults meet, the status is 0x02 for a request of
over 16 words, the header included, else 0x01, else 0x02, else 0x03. READ_REG of a register not
listed gives status 0x03. Words are taken up to ``cfg_in_last`` whatever the header says.
A request of over 16 words, the header included, is answered with status
0x02 once its last word arrives.

.. list-table:: global registers
   :header-rows: 1

   * - index
     - name
     - bits
     - reset
     - meaning
   * - 0
     - HISTORY_LENGTH
     - 4:0
     - 16
     - L, 1 to 16; 0 reads as written and acts as 1, over 16 acts as 16
   * - 1
     - RESET_TICKS
     - 7:0
     - 10
     - ticks without a passed frame before a stream resets, 0 for never
   * - 2
     - TICK_PERIOD
     - 23:0
     - 140,000
     - core cycles per tick (1 ms at 140 MHz; write 160,000 for 1 ms at
       160 MHz); values under 2,048 read as written and act as 2,048
   * - 3
     - TAKE_NO_SEQUENCE
     - 0
     - 0
     - pass frames without an R-TAG in recovery streams
   * - 4
     - PROFILES
     - 7:0
     - P
     - read only; a write is ignored and returns status 0

Register bits outside the listed ones read as 0. The masks reset to 0. The
state and counters of a handle are undefined until they are written. Reserved
bits of entries and state words are kept as written, and ``dsc_tag_op`` 3 is
copied like the other values.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Requests are executed one at a time, in order, and their responses leave
  in the same order. ``cfg_in_ready`` is 1 while a request's words arrive,
  falls after its last word and rises again after the last word of its
  response, so the next request's first word can transfer in the cycle
  after that. No request is taken while a response
  waits for ``cfg_out_ready``.
- A request has taken effect by the edge at which its response header
  first shows on ``cfg_out_valid``. Holding ``cfg_out_ready`` low delays
  only the response and the next request. Frames are decided and the sweep
  runs as before.
- A frame committed after a request's last word is decided after the
  request has taken effect. It sees the new mask, ``HISTORY_LENGTH`` and
  ``TAKE_NO_SEQUENCE`` and the written state, and a READ_STREAM does not
  include it. INSTALL and REMOVE follow their own steps, given below.
- Configuration never waits for ``dsc_ready``. A key enters identification
  only once a descriptor queue entry is reserved for it, so every lookup
  already started can finish with the descriptor port stalled. The queue
  holds 8 descriptors, the one on the port included. With ``dsc_ready`` low,
  at most 8 frames are decided ahead of the port and later keys wait in the
  key buffers. A buffer slot is freed when ``ident`` takes its key, so a key
  assembled in ``key_fetch`` still holds its slot.
- The state and counters of all handles are updated in slots of the
  read-modify-write engine. Each arrival takes a slot, a miss too, and has
  priority. Configuration (READ_STREAM, WRITE_STATE, INSTALL) and the sweep
  share the slots that arrivals leave, alternating when both wait, and a
  waiting request is granted within three slots (six core cycles). Slots
  act in order, and each sees the result of the slot before it.
- READ_STREAM reads state and counters in one slot, so the four words are
  one snapshot. It includes the decisions of earlier slots and none of the
  later ones. Descriptors leave in slot order, so these are a leading part of
  the descriptor sequence: at least every decision whose descriptor showed on
  ``dsc_valid`` before the request's last word, and none of a frame committed
  after it. Which frames in between are included is free.
- WRITE_STATE replaces the state word in its slot. The counters keep the
  update of every decision before and after it.
- INSTALL and REMOVE of handle h act in this order: the valid bit of h
  clears; every lookup that had already read a candidate finishes and passes
  the slot; then, for INSTALL, the state and counters are written through
  the slot, the entry is written to the table in one cycle between two
  lookups, and the valid bit sets. A frame whose lookup overlaps these steps
  hits the old entry with the old state, misses, or hits the new entry after
  its state is written. Its update never lands on the new stream's state. A
  frame committed after the request's last word never hits the old entry,
  and one committed after the response header hits the new entry when its
  key matches it (INSTALL) or misses on h (REMOVE). Frames keep arriving
  and being decided throughout.
- WRITE_MASK changes the mask of its profile in one cycle. A key is masked
  once per profile, for both hashes and the compare, so each key uses either
  the old or the new mask of that profile.
- WRITE_REG of ``HISTORY_LENGTH`` or ``TAKE_NO_SEQUENCE`` applies to every
  slot that starts after the response header. ``RESET_TICKS`` is taken when a
  pass of the sweep starts, so a pass in progress finishes with the old
  value. ``TICK_PERIOD`` acts on the running tick count at once, so a period
  at or below the cycles already counted gives a tick in the next cycle.
  The write acts in one cycle between the request's last word and its
  response header, which cycle is free, so a tick that falls due while the
  request is under way comes under the old or the new period.
- The sweep skips a handle while its valid or recover bit is clear. A sweep
  slot granted before an INSTALL clears the flags acts before the INSTALL
  writes the state.

Two ports carrying one stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Copies of a stream usually arrive on both trunks. Keys are fetched one at a
time, round robin over the ports, and each key is decided in its own slot in
the order in which ``ident`` takes them. Which copy is decided first is free, also when both commit in
the same cycle. The descriptors leave in the order of the decisions, so a
testbench can replay recovery in descriptor order. Exactly one copy of each
sequence number inside the history window passes.

Conflicts on shared resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - specified in
   * - arrival, sweep and configuration wait for a slot
     - arrival first, then configuration and sweep in turn, each granted
       within three slots
     - Requests that meet
   * - arrivals, sweep and WRITE_STATE on one handle
     - slot order, each slot on the result of the one before, WRITE_STATE
       keeps the counters
     - Requests that meet
   * - two ports carry one stream in the same cycle
     - one key at a time in the order ``ident`` takes them, first copy free,
       descriptor order is decision order
     - Two ports carrying one stream
   * - INSTALL or REMOVE against lookups of h
     - old entry, miss, or new entry after its state, and the new entry for
       frames committed after the response
     - Requests that meet
   * - INSTALL or REMOVE against the sweep
     - handle skipped while its flags are clear
     - Requests that meet
   * - WRITE_MASK against a lookup
     - old or new mask of the profile, never a mix
     - Requests that meet
   * - WRITE_REG against decisions and the sweep
     - new value from the response header, ``RESET_TICKS`` per pass,
       ``TICK_PERIOD`` at once
     - Requests that meet
   * - READ_STREAM against updates
     - one snapshot at its slot, a leading part of the descriptor sequence
     - Requests that meet
   * - full descriptor queue against configuration
     - configuration goes on, at most 8 frames decided ahead of the port
     - Requests that meet
   * - ``cfg_out_ready`` low
     - response held, next request not taken, decisions go on
     - Requests that meet
   * - table write against a key
     - write first, key delayed by one cycle at most; a restart key goes
       before the write
     - Throughput and latency
   * - restart key against keys of other ports
     - restart key fetched first, keys not yet taken by ``ident`` dropped
       and fetched again, each port's order kept
     - Restart keys
   * - frame arrival against 32 waiting frames of its port
     - frame refused at its ``rxN_sof`` byte, and later frames with its
       number until an admitted frame commits
     - Receive stream

Throughput and latency
----------------------

One decision leaves at most every 2P = 8 cycles, 17.5 Mframes/s at 140 MHz
and 20.0 Mframes/s at 160 MHz, when keys wait in the buffers and the
descriptor port is ready. Every cycle count in this document holds at both
core clocks.

The latency of a frame runs from its commit edge to the ``core_clk`` edge at
which its descriptor first shows on ``dsc_valid``. It is at most 40 core
cycles when the frame is *without contention*: ``dsc_ready`` has been 1 since
the commit, at most one key of another port is fetched or identified ahead
of it (at the ports: at most one descriptor of another port shows between
its commit and its own), no earlier key of its own port still waits, and no restart key of
another port is decided ahead of it after its commit. A table write between two lookups delays a key by one cycle at most.

Restart keys
~~~~~~~~~~~~

The first key that a port commits after its reset (``rx_rst_nN`` or
``core_rst_n``) is its *restart key*. The port's write pointer stands still
while the port is in reset, so the core marks the slot at the pointer that it
sees during the reset, and the key committed into that slot is the restart
key. A key committed before the reset is a running key and is decided in the
port's order, ahead of the restart key. Release 1.1 gave the priority to the
port's oldest waiting key instead, so a key from before the reset took it and
the first frame after the reset went as a running key.

A restart key is fetched ahead of every other key once it is committed, and
its fetch drops every key of another port that ``ident`` has not taken yet.
A dropped key is read again from its buffer slot, which stays allocated until
``ident`` takes the key, so nothing is lost and each port's keys keep their
order. Restart keys are fetched oldest first, 8 cycles apart. A restart key
goes ahead of a table write while the descriptor queue has room for it, and
a table write goes ahead of a restart key that has to wait for
``dsc_ready``, so configuration never waits for the descriptor port. The
priority holds until ``ident`` takes the restart key, also while the port is
in reset again, so a committed restart key keeps its age through a further
reset.

- A frame cut by the reset is never committed. The write pointer does not
  move, so the first frame after the reset is written into the same slot and
  is the restart key.
- A reset while the restart key is fetched or identified changes nothing for
  that key. The port's first key after the new reset is its next restart key.
- A second reset after the restart key is committed and before it is fetched
  leaves it a restart key with its age. The first key after the second reset
  is the next restart key and follows it in the port's order. A pointer that
  the core sees move only after the second reset has reached it still marks
  the key of the first reset. A key committed just before a reset that found
  no restart key waiting is a running key when the core sees its pointer at
  most one cycle after it sees the reset. The port's clock stops before its
  reset is asserted, so the pointer is never later.
- Keys from before the reset that still wait when the port is marked are
  fetched ahead of its restart key, in the port's order, and each goes with
  the restart priority: from release 1.4 a marked port takes no running
  fetch. They go one every 12 cycles, because each must be taken before the
  next can be due, and each fetch drops the keys of other ports that
  ``ident`` has not taken. The restart key then shows at most 34 + 12n
  cycles after its commit, with n such keys (46 for one). With
  ``dsc_ready`` at 1 and frames at the minimum Ethernet spacing a key from
  before the reset is decided long before the next frame commits, so this
  needs a stall of the descriptor port or several restart keys of other
  ports ahead of the old key.
- Releases 1.1 to 1.3 fetched such keys in the port's running stream, 8
  cycles apart, when no key of another port waited or behind a key of the
  port that was already fetched, and a restart key behind them could go in
  that stream as a running key (45 cycles after a ``dsc_ready`` stall,
  design review RM-4). With a restart key of another port committed after
  it, that restart key was dropped and took up to 49 cycles with one key
  ahead (46 allowed).
- Restart keys go oldest first by the cycle in which their port becomes
  due, not by their commit. A port with a key from before its reset that
  was fetched as a running key before the core saw the restart key's
  commit becomes due only once that key is taken. When ``dsc_ready``
  returns just before the commit and the restart keys of two other ports
  commit 3 to 7 cycles after it, those ports can become due first, drop
  the older key and go ahead. The restart key then takes up to 64 cycles
  behind two keys of its own port (58 allowed) and 76 behind three (70
  allowed). This is listed as open.
- Restart keys of several ports go oldest first, as in the table below.

.. list-table:: worst latency of a restart key, ``dsc_ready`` 1
   :header-rows: 1

   * - restart keys committed in the same cycle
     - releases 1.1 and 1.2
     - release 1.0
   * - one, other ports at line rate
     - 32
     - 39
   * - two
     - 40
     - 47
   * - three
     - 48
     - 55
   * - four
     - 56
     - 63

The n-th of several restart keys meets the 40-cycle bound when it commits
at least 8 (n - 2) cycles after the first. Three or four restarted ports
whose first frames commit closer together than that exceed it. This is a
limit of the decision interval of 2P = 8 cycles and is listed as open.

A restart fetch that drops a running fetch can leave ``ident`` idle for up
to 9 cycles once, so for a restarted port with no keys from before its
reset a run of keys at the full rate loses at most one decision slot for
each restart. Keys that restart keys overtake are decided
next, in the order of their fetch, one every 8 cycles. A key that is the only one overtaken and has no
other contention shows on ``dsc_valid`` 8 cycles after the last restart key,
or 10 when a table write comes between them, because a slot starts on an
even cycle. Its latency grows by up to 17 cycles for each overtaking restart
key. For a restarted port with no keys from before its reset, the decision
rate and the order of each port's descriptors are not changed.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rx_rst_nN``
     - 4 cycles of ``rx_clkN``, counted while the clock runs
     - port N's frame in progress and frame number, its key buffer write
       enables
     - the port's write pointer, committed keys, its latest refused number
       (releases 1.7 to 1.9), every core register, the other ports
   * - ``core_rst_n``
     - 4 cycles of ``core_clk`` and 4 cycles of every running ``rx_clkN``
     - the whole core (tables become invalid, state of configuration,
       descriptor queue, sweep), every port's pointers, frame in progress
       and frame number
     - the contents of the SRAMs (they are unreachable until written again)

- A port reset loses only the port's uncommitted frame. Each committed key
  still gets its descriptor, also one whose fetch is under way when the reset
  asserts. The first frame whose ``rxN_sof`` comes in the first cycle after
  ``rx_rst_nN`` rises is taken.
- A port whose clock is stopped stays in reset until its clock runs again.
  Port resets may assert while the port's clock is stopped.
- After ``core_rst_n`` rises, the core leaves reset at the second rising edge
  of ``core_clk`` and keys are fetched from then on. ``cfg_in_ready`` rises at
  the third edge, the first that the released core clocks, so the first
  configuration word is taken in the first cycle after the reset ends. Frames are taken from the
  first cycle of ``rx_clkN`` after the port's reset inputs rise. The
  configuration source is reset with ``core_rst_n``: a packet that was cut by
  the reset is not continued.
- While a domain is in reset its inputs are ignored, and no ``rxN_sof`` byte
  is counted. ``cfg_in_ready``, ``cfg_out_valid`` and ``dsc_valid`` are 0
  while the core is in reset.
- The edge counts above hold for a reset input that rises clear of the clock
  edge. One that rises inside the recovery window of the synchroniser's
  first stage may be released one edge later.

512-stream derivative
---------------------

The derivative (sign-off configuration ``frer_s512``) is the block above
with a 512-entry stream table. Its ports, clocks, resets, modes, timing
budgets, profiles, decision interval, latency and restart rules are the
256-stream part's. It is not a drop-in for the 256-stream part, because the
handle gains a bit and the outline grows. This section gives every
difference. The RTL takes the stream count from the package parameter
``STREAMS`` (256 or 512), and at 256 it is the 256-stream part.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``dsc_handle``
     - out
     - 9
     - ``core_clk``
     - stream handle (table index, 0 to 511), 0 on a miss; bit 8 is one
       more pin on the east edge

Hashes
~~~~~~

Each masked key K gives two 9-bit table indices. They are the released
hashes (Stream identification) with 9-bit parts in place of bytes. With
``p[i] = K[9i+8:9i]`` for i = 0 to 28 (bits above 232 are 0) and ``rotl9`` a
left rotation of a 9-bit part:

- hash A = ``p[0] ^ p[1] ^ ... ^ p[28]``
- hash B = ``rotl9(p[0], 0) ^ rotl9(p[1], 1) ^ ... ^ rotl9(p[i], i mod 9) ^ ... ^ rotl9(p[28], 1)``

The candidates are taken in the released order. Software that places
entries computes both 9-bit hashes. Hash A gives 512 keys that differ only
in nine consecutive bits 512 different indices wherever the nine bits lie,
so a field that runs through 512 consecutive values from a multiple of 512
(VLAN IDs, MAC or IPv4 addresses, port numbers) places in full. A run that
starts elsewhere spans ten bits, so some pairs of keys share both
candidates and a stream can find both taken, as on the 256-stream part.

Configuration index
~~~~~~~~~~~~~~~~~~~

The index of a request is 9 bits. Bits 7:0 are header bits 15:8 as on the
256-stream part, and bit 8 is header bit 0, which the 256-stream part
requires to be 0 in a request.

.. list-table:: header word of a request
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - opcode
   * - 23:16
     - tag, returned unchanged
   * - 15:8
     - index bits 7:0
   * - 7:1
     - 0
   * - 0
     - index bit 8

- The response header is the request header with bits 7:0 replaced by the
  status, as on the 256-stream part, so index bit 8 does not come back.
  Software matches responses by tag or by order.
- The range checks take the 9-bit index. WRITE_MASK needs an index below
  P, and WRITE_REG and READ_REG an index of 4 or less, so a request of
  these with bit 0 set gets status 0x03.
- A 256-stream part's packets have bits 7:0 at 0, so the derivative reads
  them exactly as the 256-stream part does, on handles 0 to 255. The
  256-stream part ignores bit 0, so a derivative's request for handle h of
  256 or more acts on handle h - 256 there.

Changed counts
~~~~~~~~~~~~~~

These are the only cycle counts that change. Both are 8 cycles per stream.

.. list-table::
   :header-rows: 1

   * - count
     - 256-stream part
     - derivative
   * - a sweep ends within, of its start, whatever the load
     - 2,048 cycles
     - 4,096 cycles
   * - ``TICK_PERIOD`` floor (smaller values read as written and act as
       the floor)
     - 2,048 cycles
     - 4,096 cycles

A sweep visits handles 0 to 511 in order. A handle that requests waits for
its slot, which arrivals and configuration delay by up to 6 cycles (three
slots), so a sweep over 512 recovering handles takes about 3,072 cycles under
full load, inside the 4,096-cycle bound.
A tick during a sweep is counted and starts the next sweep at once, so no
tick is lost while ``TICK_PERIOD`` is at least 4,096. ``TICK_PERIOD`` still
resets to 140,000 (1 ms at 140 MHz).

Requests that meet on one handle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rule of Requests that meet and every outcome of Conflicts on shared
resources holds with 9-bit handles. Two handles are the same only when all
nine bits are equal, so handles 255 and 256, or 511 and 255, which share
bits 7:0, are two streams: a slot on one never forwards its result to a slot
on the other, and an INSTALL, REMOVE or WRITE_STATE of one leaves the
other's entry, flags, state and counters as they were. Frames on the two
handles back to back take consecutive slots, each on its own state.

Derivative release 1.7: early fetch of the restart key
------------------------------------------------------

Release 1.7 of the derivative reads a restarted port's first key from the
key buffer while the port is still writing it, so that the key reaches
``ident`` 7 cycles sooner. The ports, budgets, profiles, decision interval,
the 40-cycle latency, the next-cycle visibility of an update, the restart
rules above, the handling of a stopped port's partial frame and scan are
those of the derivative. The 256-stream part and release 1.6 of the
derivative do not have it.

Word count
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - width
     - meaning
   * - ``u_rx_frontN`` ``wr_count_gray``
     - ``rx_clkN``
     - 4
     - Gray count, modulo 16, of the words that the port has written into
       its key buffer

- The count moves by one on each ``rx_clkN`` edge at which the key buffer
  takes a write. A key's eight words take eight consecutive edges, and the
  write pointer moves on the edge that writes word 7.
- ``core_rst_n`` clears it with the pointers. A port reset and a stopped
  clock leave it as it stands, and a frame cut by a port reset leaves the
  words that it wrote counted. The count therefore never steps back, and
  each move changes one bit.
- Each bit goes into a two-flop synchroniser in the core
  (``u_kbuf_readerN`` ``g_count_sync``). The crossing is bounded as the
  write pointer's is, by one core period with no hold check, in both modes.
- While the core sees the port's reset (``port_up`` low), the reader takes
  the synchronised count as the start of the port's restart key, except
  while an early fetch that has seen its commit runs (Early fetch). Word w of
  that key counts as written once the synchronised count stands more than
  w past the start.

The count moves at most once a fastest port period (125 MHz + 100 ppm,
7.9992 ns), and the bits' spread is held under one core period, which is
shorter. Every synchronised value is therefore one that the count held,
though with the spread two moves can show in one core cycle or three
cycles apart.

Early fetch
~~~~~~~~~~~

Only the restart key is fetched before its commit: the port's first key
after ``port_up`` rises, in the marked slot, with every earlier key of the
port taken by ``ident``. Its early fetch starts in the first cycle in which
the core sees the key's first word written, while the port is up, its
commit is not yet seen, no early fetch of the same key has given up, and
the early word registers are free. There is one set of early word
registers, so one early fetch runs at a time, and of several ports ready in
one cycle the lowest number goes first.

- A word is read in the cycle after the core sees it written, at most one
  word a cycle. The read of word 7 is issued only once the core also sees
  the commit (the write pointer's move).
- The words go to the early word registers. The fetches of committed keys
  keep the main word registers, their arbitration and their pacing, and run
  beside the early fetch.
- The early fetch gives up when the synchronised count does not move for
  three core cycles while it waits for its next word or for the commit, or
  when the core sees the port's reset before the commit. The reader goes
  back to the slot as after a drop, the words read are discarded, and the
  key is fetched again after its commit as a restart key. The same key is
  never fetched early again. The port's next early fetch is for its
  restart key after its next reset.
- Once the early fetch has seen its commit, every word is written, and it
  reads the rest one word a cycle without giving up, whether the port's
  clock stops or the core sees the port's reset. The count seen during
  such a reset becomes the start of the port's next restart key when the
  fetch ends, also when the reset has ended by then.
- While the port's clock runs, two moves of the count reach the first
  stages at most a port period (8.0008 ns at 125 MHz - 100 ppm) and the
  bits' spread (one core period, 7.143 ns) apart, 15.14 ns in all. Three
  core cycles (21.43 ns) without a move are more than that, so the port's
  clock has stopped or the port is in reset.

The early key is complete once word 7 is in its registers, which follows
its commit. It is then a restart key, due from the cycle in which the core
sees its commit, whether or not the early fetch has read every other word
by then. A restart key of the main word registers that was due at least
two cycles before, fetched or not, goes first, as restart keys go oldest
first. Restart keys that became due within those two cycles
count as the same age as the early key, which then goes first, because
the synchronisers can show commits of one cycle up to a cycle apart.

- The early key is owed from the cycle after the core sees its commit
  until ``ident`` takes it. While it is
  owed, a running key of the main word registers is not offered to
  ``ident`` unless the main registers owe two keys. It stays in its
  registers and is taken 8 cycles after the early key, as a key that a
  restart key overtakes. A restart fetch would have dropped it and read it
  again, which could not bring it back within those 8 cycles.
- The early key is offered in every cycle from the one in which its word 7
  is captured until ``ident`` takes it, except while the main registers
  offer a restart key or owe two keys, or an older restart key is still to
  be taken. A main restart key that is complete therefore goes first, and
  a second fetch that counts on ``ident`` taking the held key never finds
  it passed.
- While the early key is owed, no running fetch starts behind a held key,
  so the early key gets the next decision slot. A running fetch with
  nothing owed still starts, and restart fetches go on, 8 cycles apart as
  before.
- ``ident`` takes the early key through the same ``key_valid``,
  ``key_data`` and ``key_port``. Its take counts toward the decision
  interval. A table write waits while the early key is complete and not
  taken, as for any fetched restart key.
- The port's later keys are fetched only after ``ident`` has taken the
  early key, so the port's descriptors keep their order.

.. list-table:: worst latency of restart keys committed in one cycle, the
   first fetched early, ``dsc_ready`` 1, no table write
   :header-rows: 1

   * - restart keys
     - release 1.7
     - release 1.6
   * - one
     - 23
     - 30
   * - two
     - 31
     - 38
   * - three
     - 39
     - 46
   * - four
     - 47
     - 54

The n-th key of such a burst shows within 23 + 8 (n - 1) cycles. A burst
of four restart keys therefore still exceeds 40, the restart-collision
limit. A restart key that is not fetched early keeps release 1.6's bounds,
whether or not an early fetch of another port runs or gives up beside it.

An early fetch that gives up takes no decision slot, drops no key and holds
no fetch of another port, since the main word registers and the fetch
arbitration run as if it had not started. It counts as none of the keys
ahead of another key in any rule of this document. Its only cost is to its
own key, which is decided as a restart key fetched after its commit
(29 to 30 cycles).

Key buffer separation
~~~~~~~~~~~~~~~~~~~~~

The key buffer macro (RM_IHPSG13_2P_256x32) has no conflict handling
between its two ports, and its datasheet gives no separation for one
address. At the macro's pins, no read of an address may start within one
port period (8.0 ns) after the write to it, and none before it, at every
corner with the routed clock arrivals.

A word's write and the count's move take the same port edge. The first
stage can take the move no sooner than the count's arrival there less a
capture window, taken as 0.3 ns. The second stage shows it one core period
T later, the reader issues the read in that cycle and registers it at the
next edge, and the macro takes it at the edge after. The read thus starts
at least

  3 T + d - 0.3 ns + (count launch - write pin) + (read pin - first stage)

after the write, where d is the count's shortest delay from its register's
clock to the first stage, and each clock arrival is taken at its worst: the
count register's and the read pin's early, the write pin's and the first
stage's late. The read of word 7 also waits for the write pointer, which
crosses the same way, so it is no sooner.

.. list-table:: separation at the key buffers, smallest of the four ports (ns)
   :header-rows: 1

   * - corner
     - write pin
     - count launch
     - first stage
     - read pin
     - d
     - separation
   * - slow
     - 1.192 to 1.424
     - 1.178 to 1.433
     - 2.235 to 2.301
     - 1.923 to 1.980
     - 0.418
     - 21.12
   * - typ
     - 0.736 to 0.872
     - 0.722 to 0.873
     - 1.378 to 1.409
     - 1.187 to 1.211
     - 0.259
     - 21.15
   * - fast
     - 0.482 to 0.570
     - 0.468 to 0.564
     - 0.897 to 0.910
     - 0.768 to 0.791
     - 0.170
     - 21.14

These figures are release 1.6's routed layout, with the write pointer's
registers and synchronisers in place of the count's, which the layout puts
beside them (flow/report_kbuf_separation.tcl, Layout runs, run 25). Release
1.7's own figures come from its layout and replace them. The margin of
about 13 ns covers any placement of the count's registers.

No word is read before the core sees it written, so a read never starts
before the write that it reads. The cases where the write side stops:

- The port's clock stops after any word and resumes without a reset. The
  count stands, the early fetch gives up, and every read it issued was of
  a word already written. When the clock resumes the port writes the
  key's remaining words, which the early fetch never reads. The key is read
  again after its commit, which follows the write of word 7, with the
  separation above.
- The port's reset asserts during an early fetch, with or without its
  clock running. The write that the reset cuts does not reach the macro and
  does not move the count. The last read that the early fetch issues
  reaches the macro at most 5 core cycles (36 ns) after the last count
  move: 3 cycles through the synchroniser, then 2 to the macro. The port's
  first write after the reset comes at least 9 port periods (72 ns) after
  the reset asserts: 4 cycles of reset, then a one-byte frame through the
  two input stages and the first two commit steps. A read of the cut key's
  words therefore ends at least 36 ns before any new write to them, and the
  next key's words are read only once the core sees them written.
- The port's clock stops and resumes with a reset: the reset asserts while
  the clock is stopped, and the case above applies from the release.

The separation is checked in the testbench with ideal clocks, by a monitor
on each key buffer, because the macro's model does not flag a conflict.
