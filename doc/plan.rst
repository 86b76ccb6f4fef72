FRCC specification
==================

FRCC is a dual-channel FlexRay communication controller for an automotive gateway
microcontroller. It is one flat sky130 block (``frcc``) with two channel codecs, a protocol
engine with clock synchronization, a message handler behind a 32-bit AHB-Lite slave, a
configuration ring node and a two-stage pass-through for the DMA write path that crosses the
block. It holds eight SRAM macros and 30,248 standard cells as synthesized at ``BUFFER_COUNT`` =
128, the top of its range (about 36,000 was the estimate before the first synthesis); the routed
layout adds the scan, the trees, repair and hold buffers. The ports, the host's
registers and the outcome of every conflict are given in the interface description (FRCC
interface). This document gives the units, their timing, the memories, the clocks and resets,
the floorplan and the power grid.

Clock synchronization follows the references "Uhrensynchronisation und Wecken" (section
"Offset- und Steigungskorrektur im FlexRay-Protokoll") and the thesis chapter on the
communication controller (section 4.4.1.6, "Clock Synchronization").

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
     - function
   * - channel codec A and B
     - ``codec``
     - clk_smp
     - RxD sampling and voting, frame and symbol decoding, frame and symbol encoding
   * - receive FIFO A and B
     - ``rx_fifo``
     - clk_smp to clk_sys
     - frame store with descriptor framing, 256x32 macro
   * - protocol engine
     - ``protocol_engine``
     - clk_smp
     - protocol operation control, macrotick generation, schedule counters, clock synchronization,
       slot lookup reads, transmit decisions
   * - clock synchronization
     - ``clock_sync`` (inside the engine)
     - clk_smp
     - deviation tables, running extreme lists, fault-tolerant midpoint, limit checks
   * - message handler
     - ``msg_handler``
     - clk_sys
     - AHB-Lite slave, host registers, transfer engine, buffer status, interrupt control
   * - ring node
     - ``ring_node``
     - clk_ring
     - configuration ring stop, cluster and node configuration, shadow copy
   * - pass-through
     - ``dma_pass``
     - clk_sys
     - two register stages for 73 bits
   * - crossings
     - ``cdc_word``, ``cdc_state``
     - both ways
     - toggle handshakes with held data

The sizing parameter ``BUFFER_COUNT`` in ``frcc_pkg`` sets the number of message buffers, the
width of the status vectors and the priority encoders. Its value and the cell counts that chose
it are recorded in the run records.

Bit coding
----------

The microtick is one clk_smp period (12.5 ns) and a bit is eight microticks (10 Mbit/s). Each
codec passes RxD through a two-stage synchronizer and a five-sample majority vote. A bit is
strobed at its fifth sample. The sample counter is realigned at every falling edge of the voted
signal within a byte start sequence, so the strobe follows the transmitter's bit clock.

A frame is sent as:

1. transmission start sequence (TSS): ``tss_length`` bits low (3 to 15)
2. frame start sequence (FSS): one bit high
3. every byte as a byte start sequence (BSS: one bit high, one bit low) followed by its eight bits,
   most significant first
4. frame end sequence (FES): one bit low, one bit high

Dynamic frames are coded like static ones, without a dynamic trailing sequence. The channel is
idle after eleven consecutive high bits of the voted signal, the high bit of the FES included. The
transceiver echoes the node's own transmission on RxD, so the node decodes its own frames like
any other.

The receiver's time reference point (``rx_trp``) is asserted exactly 10 clk_smp cycles after the
rising edge of the FSS reaches the RxD pin. The engine asserts ``tx_start`` four cycles after the
macrotick boundary of the action point, and the encoder drives the first TSS bit on TxD, with
TxEN asserted, at the next clk_smp edge. A frame therefore leaves 5 microticks after the action
point, and a receiver with the same schedule sees its reference point at
``action_point_offset * micro_per_macro + 5 + 8 * tss_length + 10`` microticks after the slot
start, plus the propagation delay. The configuration field ``decoding_delay`` holds
``8 * tss_length + 10`` plus the propagation delay, and the expected arrival is
``action_point_offset * micro_per_macro + 5 + decoding_delay``. A cluster node that sends 5
microticks after its own action point is measured with a deviation of zero.

Symbols
~~~~~~~

.. list-table::
   :header-rows: 1

   * - symbol
     - sent as
     - detected when
   * - collision avoidance symbol (CAS)
     - TSS followed by 30 bits low, TxEN asserted throughout
     - the voted signal is low for 29 to 45 bit times and then high
   * - wakeup symbol (WUS)
     - 60 bits low with TxEN asserted, then 180 bits idle with TxEN released; repeated
       ``wakeup_count`` times
     - the voted signal is low for 50 to 100 bit times and then high for at least 50 bit times

Frame format
------------

The header is five bytes. Bit 39 is sent first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39
     - reserved, sent as 0
   * - 38
     - payload preamble indicator
   * - 37
     - null frame indicator (0 marks a null frame)
   * - 36
     - sync frame indicator
   * - 35
     - startup frame indicator
   * - 34:24
     - frame ID
   * - 23:17
     - payload length, in 16-bit words (0 to 127)
   * - 16:6
     - header CRC
   * - 5:0
     - cycle count

The header CRC uses the polynomial x^11 + x^9 + x^8 + x^7 + x^2 + 1 (0x385) with the initial
value 0x01A. It covers 20 bits, most significant first: the sync bit, the startup bit, the frame
ID and the payload length. The frame CRC uses the polynomial 0x5D6DCB with the initial value
0xFEDCBA on channel A and 0xABCDEF on channel B. It covers the five header bytes and the payload
bytes, and is sent as three bytes after the payload. Both CRC registers shift without
reflection and without a final inversion.

The payload is ``2 * payload_length`` bytes. Payload bytes are packed into 32-bit words with the
first byte in bits 31:24. With an odd payload length the low half of the last word is zero on
receive and not sent on transmit. A null frame carries its payload length of zero bytes as
written in its header and a payload of zeros.

Receive path
------------

At the FSS the codec samples the engine's view of the slot for that channel (``slot_id``,
``slot_cycle``, ``slot_buffer_valid``, ``slot_buffer``). When the lookup gives no buffer, the
frame is still decoded for the engine, but nothing is written to the FIFO. Otherwise the frame is
written to the FIFO in this order:

1. a descriptor, reserved at the FSS and written at the frame end
2. the received header word
3. ``ceil(payload_length / 2)`` payload words

.. list-table:: Receive descriptor
   :header-rows: 1

   * - bits
     - field
   * - 31
     - error: a coding error, a header or frame CRC error, a frame ID other than ``slot_id`` or a
       cycle count other than ``slot_cycle``
   * - 30:24
     - word count: the words that follow the descriptor (0 for an errored or null frame)
   * - 23:17
     - buffer index from the slot lookup
   * - 16:11
     - cycle count of the slot
   * - 10:0
     - slot (the frame ID expected in that slot)

.. list-table:: Received header word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - reserved bit
   * - 30
     - payload preamble indicator
   * - 29
     - null frame indicator
   * - 28
     - sync frame indicator
   * - 27
     - startup frame indicator
   * - 26:16
     - frame ID
   * - 15:9
     - payload length
   * - 8:3
     - cycle count
   * - 2:0
     - zero

A frame with an error keeps only its descriptor, with the error bit set and a word count of zero.
A null frame keeps only its descriptor, with a word count of zero. A header CRC error ends the
frame at once. After a coding error or a header CRC error the decoder waits for the channel to be
idle before it looks for the next TSS. A TSS of 1 to ``tss_length + 1`` low bits is accepted, and
the bit strobe is realigned at the TSS falling edge and at every BSS falling edge.

The codec reports to the engine: ``rx_header_valid`` one cycle after the last header bit when the
header CRC is correct, with the header fields held until the next frame's header starts;
``rx_frame_end`` at the end of every frame, also after an error, with ``rx_frame_ok`` set when
there was no coding error and both CRCs were correct (a wrong frame ID or cycle count sets only
the descriptor's error bit); ``rx_null_bit`` as received, so 0 marks a null frame.

Receive FIFO
~~~~~~~~~~~~

The write side runs on clk_smp and the read side on clk_sys. A frame needs its word count plus
one free words. When the FIFO fills during a frame, the frame is dropped whole: the write pointer
returns to the reserved descriptor, the 8-bit drop counter of the channel increments (it stops
at 255) and the decoder ignores the rest of the frame. The write side publishes its pointer only
when a frame is complete, as a Gray code that steps one word per clk_smp cycle until it reaches
the frame end, through a three-stage synchronizer. The handler therefore sees only complete frames
and reads the descriptor before any word of the frame. The read side presents the word at the
head (``rd_valid``, ``rd_data``); after ``rd_take`` the next word is presented within two clk_sys
cycles.

The two memories of one channel are cleared together: when either domain is reset, both
pointers return to zero on both sides and the frames in the FIFO are lost.

Transmit path
-------------

For every slot in which the node may send, the engine sends a transmit request event to the
handler at the start of the slot, and starts the encoder at the action point. The handler
answers through the channel's transmit crossing, first with an answer word and then with the
payload words. Each word carries the tag of its request (bit 32), so the encoder drops words of
an earlier request.

.. list-table:: Transmit answer word
   :header-rows: 1

   * - bits
     - field
   * - 32
     - tag of the request
   * - 31
     - send: 1 sends a frame, 0 sends nothing
   * - 30
     - null frame: 1 sends a null frame
   * - 29
     - payload preamble indicator
   * - 28:22
     - payload length in 16-bit words
   * - 21:0
     - zero

At ``tx_start`` the encoder looks at its crossing:

- an answer with the current tag and send set: the frame is sent with the answer's fields, the
  engine's frame ID, cycle count, sync and startup bits, and the header CRC computed by the
  encoder. A null frame takes its payload length from ``tx_fallback_length`` and sends zeros.
  Otherwise each payload word is taken from the crossing when its first bit is due.
- an answer with send clear: nothing is sent.
- no answer and ``tx_fallback`` set (a static slot that the node owns): a null frame with
  ``tx_fallback_length`` is sent.
- no answer and ``tx_fallback`` clear (a dynamic slot): nothing is sent.

If a payload word has not arrived when its first bit is due, the encoder releases TxEN at once,
ends the frame without a frame end sequence and pulses ``tx_aborted``. No frame with a valid CRC
and wrong payload is sent. ``tx_stop`` ends a frame or symbol in the same way. A frame that ends
normally pulses ``tx_done``, with ``tx_answered`` set when it was built from a handler answer
with data.

The engine closes every request with exactly one event: ``SENT`` when the frame was completed
from the answer's data, ``ABORTED`` otherwise (no answer in time, an underrun, a stop, or an
answer that sent nothing). On ``SENT`` the handler clears the channel's pending bit of the buffer.

.. list-table:: Transmit event
   :header-rows: 1

   * - bits
     - field
   * - 27:26
     - kind: 0 request, 1 sent, 2 aborted
   * - 25
     - tag
   * - 24
     - static slot
   * - 23:17
     - buffer index from the slot lookup
   * - 16:11
     - cycle count
   * - 10:0
     - slot (frame ID)

Protocol engine
---------------

Time base
~~~~~~~~~

A cycle has ``macro_per_cycle`` macroticks of nominally ``micro_per_macro`` microticks. The rate
correction adds its signed number of microticks per cycle, spread evenly over the cycle's
macroticks, so that no macrotick differs from the nominal by more than one microtick. The offset
correction is applied in the network idle time (NIT) of each odd cycle, spread evenly over the
NIT's macroticks. The cycle count runs from 0 to 63.

.. list-table:: Segments, in macroticks from the cycle start
   :header-rows: 1

   * - segment
     - start
     - contents
   * - static
     - 0
     - slots 1 to ``static_slot_count``, each ``static_slot_length`` long, action point at
       ``action_point_offset``
   * - dynamic
     - ``static_slot_count * static_slot_length``
     - ``minislot_count`` minislots of ``minislot_length``, action point at
       ``minislot_action_point``
   * - symbol window
     - end of the dynamic segment
     - ``symbol_window_length``, no transmission
   * - NIT
     - ``nit_start``
     - clock correction terms are computed; offset correction in odd cycles

Each channel has its own dynamic slot counter, which starts at ``static_slot_count + 1``. It
advances at every minislot boundary while the channel is idle. While a frame is sent or received
on the channel, it holds, and it advances at the first minislot boundary after the channel is
idle again. A dynamic frame starts at a minislot action point, and only while at least
``payload_length_static`` plus 8 minislots, the current one included, remain in the segment.
Outside the static and dynamic segments the slot outputs to the codecs read slot 0 with no
buffer.

Slot lookup and transmit decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup is one 2048-entry table indexed by frame ID, in two 1024x8 banks chosen by ID bit 10.
An entry holds a valid bit (bit 7) and a buffer index (bits 6:0). The engine reads the entry of
each channel's next slot during the current slot, reading the two channels on alternate cycles.

The engine also keeps a transmit direction table, two bits (A, B) for each buffer index, loaded
by the ``TXDIR`` command in the config state. The bit of channel c of index b says that the frame
IDs whose lookup entry is b are sent by this node on channel c. A slot is a transmit slot on
channel c when its entry is valid and that bit is set. The key slot of a sync node is always a
transmit slot on every enabled channel.

In a static transmit slot the engine requests the frame, starts the encoder at the action point
with ``tx_fallback`` set, and so sends a null frame when the handler has not answered, for
example while clk_sys is in reset. In any other static slot the node stays silent, whatever the
handler does. In a dynamic transmit slot the fallback is clear, so an unanswered request sends
nothing.

The engine issues the request 4 microticks after the slot start (the macrotick that starts the
static slot or the minislot), and the answer must reach the encoder before the action point. The
answer takes longest when both channels request in one slot, each buffer is reached through a
link, and both receive jobs and the host are served between the four header reads: three clk_sys
cycles to synchronize the request and at most 46 clk_sys cycles until the answer word toggles back
(49 cycles of 13.33 ns, 52.3 microticks), and three clk_smp cycles to synchronize it. The answer
can thus arrive 4 + 52.3 + 3 = 59.3 microticks after the slot start. With each macrotick counted
one microtick short for the rate correction, the least action points are therefore

- ``action_point_offset * (micro_per_macro - 1)`` of at least 60 microticks, and
- ``minislot_action_point * (micro_per_macro - 1)`` of at least 60 microticks,

which is 2 macroticks at 40 microticks a macrotick. The bound comes from the handler's arbitration
rules. The testbench's heaviest traffic needed 40 microticks, and 26 are enough when the message
RAM serves nothing else. A dynamic slot also needs
``(minislot_length - minislot_action_point) * micro_per_macro`` of at least 16 microticks, so that
the closing event of the slot before has crossed ahead of the next request.

A request is issued only while clk_sys is out of reset and the channel's two-entry event queue
has room for the request and its closing event; otherwise a static transmit slot sends its null
frame without a request. The tag toggles at every transmit slot, with or without a request, so a
late answer never matches a later slot. The key slot of a sync node without a valid lookup entry
sends a null frame without a request. A request that cannot start (a stop, the end of the slot, a
change of state) is closed as ``ABORTED`` at once. Otherwise it is closed on ``tx_done`` or
``tx_aborted``, or as ``ABORTED`` when ``tx_busy`` stays low for three cycles after
``tx_start``.

Protocol operation control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - entered by
     - behaviour
   * - config (0)
     - reset, ``CONFIG`` from ready or halt
     - no transmission or reception; ``TXDIR`` commands accepted
   * - ready (1)
     - ``READY`` from config, once the ring node's configuration is taken; end of wakeup
     - codecs enabled as configured, receive only
   * - wakeup (2)
     - ``WAKEUP`` from ready
     - listens for two cycle lengths; sends ``wakeup_count`` wakeup symbols on
       ``wakeup_channel`` if the channel stayed idle, otherwise sets ``wakeup_received``; then
       ready
   * - startup (3)
     - ``RUN`` from ready
     - listen, integration or coldstart, below
   * - normal active (4)
     - end of startup
     - sends in its transmit slots
   * - normal passive (5)
     - ``passive_limit`` consecutive odd cycles with a clock correction error
     - receives only; back to normal active after two consecutive good odd cycles
   * - halt (6)
     - ``HALT`` (at the end of the cycle), ``FREEZE`` (at once), ``halt_limit`` consecutive
       odd cycles with a clock correction error
     - no transmission; the codecs' transmissions are stopped

Startup. The node listens for up to ``listen_timeout`` microticks. A valid frame with the sync
and startup bits set and a frame ID from 1 to ``static_slot_count``, received on any enabled
channel, is taken for integration: the engine sets its cycle count to the frame's, its slot counter to the frame ID,
and its time so that the frame's time reference point lies at the expected arrival. It then
checks two whole cycles, after the partial cycle in which it integrated, without sending. If in
each of them at least one startup frame arrives within ``offset_correction_limit`` of the
expected point, the node enters normal active. Otherwise it listens again.

A coldstart node whose channels stay idle for the listen timeout starts a coldstart, while
``coldstart_attempts`` remain. It sends a CAS on its enabled channels, starts cycle 0 eleven idle bits
after the CAS (90 microticks after TxEN is released, with the encoder's and the engine's own
delays), and sends startup frames in its key slot in
every cycle from 0 on, so that other nodes can integrate. In cycles 4 to 7 it needs a startup
frame from another node, in its slot and cycle and within the offset limit, in at least one
cycle. It then enters
normal active. Without one it enters normal active alone if ``single_coldstart`` is set, and
otherwise returns to listening with one attempt fewer. Activity on an enabled channel, a CAS or
a header received while listening restarts the listen timeout. With no attempts left the node
keeps listening and can still integrate.

``HALT`` is acknowledged at once and takes effect at the next cycle start, or at once while the
time base is stopped (listening or sending the CAS). ``WAKEUP`` is refused when the wakeup channel
is not enabled. A wakeup symbol received on an enabled channel in ready or during the wakeup
listen sets ``wakeup_received``. ``TXDIR`` with an index at or above ``BUFFER_COUNT`` is refused.
The error that counts toward ``passive_limit`` and ``halt_limit`` is a rate or offset limit error
at an odd cycle's NIT, counted in normal active and passive only; a limit of zero disables its
transition, and halt is checked before passive.

A command that is not allowed in the current state is refused, and so is ``READY`` while the
ring domain is in reset. A refused command changes nothing, and a ``READY`` refused for the ring
sets ``config_error``. If the ring is reset during the configuration handshake, the engine stays
in config and sets ``config_error``.

Clock synchronization
~~~~~~~~~~~~~~~~~~~~~

A valid frame with the sync bit set, received in the static segment with its frame ID equal to
the current slot and its cycle count equal to the current cycle, gives a deviation on its
channel: the time of its reference point from the slot start, less the expected arrival. A
positive deviation means that the sender is late against the local clock. The deviations are
kept for each sync node, identified by frame ID, per channel and per even and odd cycle. At most
15 sync nodes are supported. With more, the deviations of the first 15 slots of a cycle that give
one are kept.
A sync node's own sync frames (frame ID equal to ``key_slot_id``) give no value. Deviations
are 16-bit signed microtick values, saturated.

At the end of each sync slot the unit updates two running lists of the three smallest and three
largest values, with a count:

- offset list: for each sync node, the smaller of its two channel deviations in the current
  cycle (or the one channel's value)
- rate list, in odd cycles only: for each sync node and channel with a value in both the even and
  the odd cycle, the difference odd minus even on that channel, and for each node the smaller of
  its channel differences

Subtracting on one channel before the channels are combined keeps a channel's fixed delay out of
the rate term, so a channel that fails between the even and the odd cycle does not shift the
rate.

At the NIT start the fault-tolerant midpoint of each list is computed. For n values, k is 0 for 1
or 2 values, 1 for 3 to 7 and 2 for 8 or more. The midpoint is the (k+1)-th smallest plus the
(k+1)-th largest value, halved and rounded toward zero. The offset correction is the offset
midpoint. After an odd cycle the rate correction becomes the previous rate correction plus the
rate midpoint. A correction whose magnitude exceeds its limit (``offset_correction_limit``,
``rate_correction_limit``; the rate limit applies to the accumulated rate correction) is clipped
to the limit and sets its error flag; a value equal to the limit sets no flag. The offset term is
computed at every NIT and applied in odd cycles only. An empty offset list gives an offset
correction of zero and sets ``sync_missing``; after an odd cycle an empty rate list also sets
``sync_missing`` and leaves the rate correction and its limit flag unchanged. Both corrections
and the flags are reported in the protocol status; the flags describe the last computation.

The configuration must leave a NIT of at least one macrotick (``nit_start`` below
``macro_per_cycle``), because the offset correction ends on a NIT macrotick, and must keep
``rate_correction_limit`` below ``macro_per_cycle``,
``micro_per_macro`` at 8 or more, and the offset limit within what the NIT can absorb: a
macrotick is shortened by at most ``(micro_per_macro - 2) / 2`` microticks.

The running lists make the NIT work a fixed few cycles for each term, whatever the number of sync
nodes: with 15 sync nodes and a two-macrotick NIT, both terms are ready long before the NIT ends.

Message handler
---------------

The handler moves words among the receive FIFOs, the message RAM, the transmit crossings and the
host. Its transfer engine moves one word every two clk_sys cycles while it has work. It serves
the host and the protocol side (both FIFOs and both transmit channels) per word, round-robin
when both request, so either side waits at most one move.

Buffers
~~~~~~~

Message RAM bank 0 holds four header words for each buffer b at word ``4 * b``. Banks 1 to 3 hold
payload in one 1536-word space at each buffer's data pointer (bank ``1 + pointer[10:9]``, word
``pointer[8:0]``).

.. list-table:: Header words
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 10:0
     - frame ID (for the host; the slot lookup selects the buffer)
   * - 0
     - 11, 12
     - channel A, channel B
   * - 0
     - 13
     - transmit (1) or receive (0)
   * - 0
     - 14
     - payload preamble indicator to send
   * - 0
     - 22:16
     - payload length in 16-bit words
   * - 0
     - 29:23
     - linked buffer for the other channel
   * - 0
     - 30
     - link valid
   * - 0
     - 31
     - interrupt enable
   * - 1
     - 10:0
     - data pointer
   * - 1
     - 16:11
     - cycle base
   * - 1
     - 22:17
     - cycle mask: the buffer serves cycle c when ``(c & mask) == base``
   * - 2
     - 31:0
     - last received header word (receive buffers)
   * - 3
     - 10:0
     - slot of the stored frame
   * - 3
     - 16:11
     - cycle of the stored frame
   * - 3
     - 17
     - channel of the stored frame (0 for A)
   * - 3
     - 18
     - stored frame valid; cleared by the age sweep once the copy is 1024 or more cycles old
   * - 3
     - 19
     - last frame of this buffer's slot had an error
   * - 3
     - 20
     - last frame of this buffer's slot was a null frame
   * - 3
     - 31:21
     - epoch of the stored frame, in cycles counted on clk_sys

The host must write all four header words of every buffer that a lookup entry names, with word 3
cleared, before the engine leaves the config state, because the SRAM powers up with random
contents. The payload of one buffer is ``ceil(payload_length / 2)`` words, at most 64.

A lookup entry names the first buffer of a frame ID. For a frame on channel c, the handler uses
that buffer when its channel c bit is set, and otherwise the linked buffer when the link is
valid. If neither serves channel c, the frame is ignored.

Ownership
~~~~~~~~~

Every buffer has four status bits: transmit request (TXR), new data (ND), status changed (SC) and
message lost (ML), and two pending bits, one for each channel.

- A host write to a buffer (header or payload) is refused with ERROR while its TXR is set.
- Setting TXR sets the pending bit of each channel that the buffer's header enables. ``SENT`` on
  channel c clears pending c. TXR clears, and the buffer returns to the host, only when both
  pending bits are clear, so a frame that both channels send is complete on both before the host
  can change it.
- A received frame is written only into a buffer whose ND bit is clear. Otherwise it is dropped
  and ML is set, so the host reads a consistent frame until it clears ND.
- For a buffer set for both channels, the first valid copy of a slot and cycle is stored and the
  second is dropped without a flag. A copy counts as the second only when the stored frame came
  on the other channel with the same slot and cycle, has bit 18 of header word 3 set, and was
  stored less than two cycles before. This holds for any gap: a frame of the same slot and cycle
  2 or more cycles later is stored, 2048 and 4096 cycles later included. The age is counted in
  cycle starts seen on clk_sys, by the epoch in header word 3. Copies stored before a clk_sys reset
  never count, because the reset clears word 3 (below).

The epoch has 11 bits, so on its own it would take a copy exactly 2048 cycles old for a recent one.
An age sweep keeps such a copy from counting. At each cycle start channel A's receive job, once it
is idle and its FIFO is empty, reads header word 3 of buffer ``epoch mod 128`` and writes it back
unchanged but for bit 18, which it clears when the copy is 1024 or more cycles old. Each buffer is
visited every 128 cycles, so a copy loses bit 18 between 1024 and 1151 cycles after it was stored,
long before the epoch comes round to it again. A visit that finds the job busy across two cycle
starts is skipped, which eight skips in a row of the same buffer would need to matter; the handler
empties a FIFO within every frame. The sweep runs through the marking states and their claim, sets
no status bit, and leaves word 3 as it is when another writer changed it after the sweep's read.
After a clk_sys reset channel A's job writes 0 to header word 3 of all 128 buffers before either
job takes a frame, which takes about 260 clk_sys cycles. The sweep and the clear cost 13 registers
and about 390 cells in synthesis (run r17).

Receive
~~~~~~~

For each frame in a FIFO the handler reads the descriptor and then:

1. An error descriptor sets the SC bit of the descriptor's buffer (no channel or link selection)
   and header word 3 bit 19, clearing bit 20, and increments the channel's receive error counter
   (saturating at 0xFFFF).
2. A null frame (word count 0) sets SC and header word 3 bit 20, clearing bit 19. A descriptor
   whose buffer index is at or above ``BUFFER_COUNT`` is discarded.
3. Otherwise the handler selects the buffer by channel and link, reads its header words 0, 1 and 3,
   and ignores the frame when the buffer transmits, does not serve the channel or the cycle, or
   holds the other channel's copy of this slot and cycle (above). A buffer with ND set drops the
   frame and sets ML and SC, without an interrupt. Frames from both channels for one buffer are
   handled one after the other. When the copies on A and B end on the same clk_smp edge, either
   can be stored, depending on the order in which the message RAM serves the two receive jobs;
   bit 17 of header word 3 names the stored copy's channel.
4. A frame that is taken has its header word written to word 2, its first
   ``min(word count - 1, ceil(payload_length / 2))`` payload words written from the data pointer,
   and the rest discarded. Word 3 is then written with bits 19 and 20 clear, and ND and SC are
   set. With its interrupt
   enable set the buffer raises the receive interrupt.

Transmit
~~~~~~~~

On a request the handler selects the buffer by channel and link and reads header words 0 and 1.
When the buffer transmits, serves the channel and the cycle, and has TXR and the channel's
pending bit set, it answers with send set, the preamble and payload length from word 0, and then
the payload words from the data pointer. Otherwise it answers with a null frame in a static slot
and with send clear in a dynamic slot. On ``ABORTED`` it stops sending words for that request and
sets nothing else, so the buffer is sent again in its next slot. On ``SENT`` it clears the
pending bit. When TXR clears, SC is set, and the transmit interrupt is raised when the buffer's
interrupt enable is set.

Buffer status
~~~~~~~~~~~~~

The status vectors are ``BUFFER_COUNT`` bits wide. Two priority encoders give the lowest buffer
with ND set and the lowest with SC set. Each is pipelined over two clk_sys cycles, and its result
is checked against the vector again before it is shown, so a bit cleared in between is never
reported.

Ring node
---------

The ring carries frames of exactly four bytes, one per clk_ring cycle with ``ring_in_valid`` high,
followed by at least one idle cycle: node ID, register address, command (0 read, 1 write) and
data. The node forwards every burst one cycle later. A read of this node (ID 0x05) replaces the
data byte of the forwarded frame with the register's value. A write to this node is executed when
its burst ends after exactly four bytes. A burst of any other length is forwarded and not
executed; with one cycle of forwarding delay the node cannot know the length in time, so a longer
burst that begins as a read of this node has its fourth byte replaced, and the nodes downstream
discard it by its length. Command bytes other than 0 and 1 do nothing. The node forwards nothing while in reset, and after reset it forwards and parses
only from the first burst that starts after an idle cycle, so a frame cut by a reset is never
executed downstream. An input that was idle in the last reset cycle counts as that idle cycle, so
a frame that starts in the first cycle after reset is accepted.

The configuration registers are listed in the interface description. When the engine leaves the
config state it requests the configuration; the ring node copies its registers to a shadow and
sends the shadow over the configuration crossing, where the engine takes it. Ring writes during
the handshake change only the working registers.

Pass-through
------------

``dma_pass`` registers the 73 bits in stage 1 at the west pins and again in stage 2 at the east
pins, so each transfer appears on the east pins exactly two clk_sys cycles after it entered on
the west pins. ``dma_out_valid`` is low while clk_sys is in reset. The stages hold no logic
between them, which leaves a whole cycle for the 2.2 mm crossing.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - port 0 (read and write)
     - port 1 (read)
   * - ``g_mram[0..3].u_mram``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - clk_sys, handler and host writes
     - clk_sys, transmit fetches, header reads and host reads
   * - ``g_lookup[0..1].u_lookup``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - clk_sys, host writes in the config state
     - clk_smp, engine reads one slot ahead
   * - ``g_channel[0..1].u_rxram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - clk_smp, decoder writes
     - clk_sys, handler reads

The macros give read data after the falling clock edge, so read data is registered directly, with
at most a bank multiplexer in front. A port 0 write and a port 1 read of the same word in the same
cycle are detected and the read is delayed by one cycle. The SRAM Liberty views are typical only,
so every figure that rests on SRAM timing is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - clk_sys
     - 13.333 ns
     - pass-through, message handler, AHB slave, message RAM, FIFO read sides, lookup writes
   * - clk_smp
     - 12.5 ns
     - codecs, protocol engine, clock synchronization, FIFO write sides, lookup reads
   * - clk_ring
     - 40 ns
     - ring node
   * - clk_scan
     - 40 ns
     - every register, in shift mode

Each functional clock reaches its tree through a ``clock_mux`` whose select is ``scan_mode``. In
shift mode all three trees are driven by clk_scan. Clock gates (``clock_gate``, test enable on
``scan_en``) are placed for each codec, for the clock synchronization tables and for the ring
configuration registers.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - release
     - what a reset of this domain alone does
   * - rst_sys_n
     - synchronous to clk_sys, outside the block
     - the handler, the host registers, the buffer status and the pass-through are cleared; the
       crossings are cleared on both sides; the engine sees no answers, so owned static slots send
       null frames and other slots stay silent; the status copy reads unknown until the engine
       sends it again; the handler then clears header word 3 of every buffer before it takes a
       frame
   * - rst_smp_n
     - asynchronous, through ``reset_sync``
     - the codecs and the engine return to config with TxEN released; both FIFOs and all crossings
       are cleared on both sides; a pending command ends with ERROR; the status copy reads unknown
       until the engine sends it again
   * - rst_ring_n
     - synchronous to clk_ring, outside the block
     - the ring registers return to zero; an engine that asks for its configuration meanwhile
       stays in config and sets ``config_error``

SRAM hold margin
~~~~~~~~~~~~~~~~

The SRAMs have a typical Liberty view only, so every corner checks their address, data, mask and
select pins against the typical hold window (-0.056 ns). The kit's plain flip-flops
(``dfxtp``, ``dfrtp`` and ``dfstp`` in all drive strengths) serve as the measure of how a hold
window moves with the corner. ``scripts/flop_hold_scaling.py`` reads their D-pin hold tables at the
three corners and takes the largest growth from tt over clock and data slews of 0.05 to 0.4 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - largest growth of a flop's hold
     - margin at the SRAM input pins
   * - ss_100C_1v60
     - +0.048 ns (dfstp_2)
     - 0.05 ns
   * - tt_025C_1v80
     - none
     - 0
   * - ff_n40C_1v95
     - +0.062 ns (dfxtp_4)
     - 0.07 ns

The margin is rounded up to 10 ps and is an estimate, since it rests on the SRAMs' typical view.
Both modes' constraints put it on the SRAM clock pins as extra hold uncertainty, chosen by the
corner that sign-off names. The layout times every corner at once and repairs against the largest
margin, 0.07 ns, at all of them.

Each domain's reset state is synchronized into the others. The two pairs of domains that exchange
words (clk_sys and clk_smp, clk_smp and clk_ring) are joined by a ``reset_link`` on each side. A
side's ``up`` level is cleared by its own reset and reaches the peer through a two-stage
``sync_bit``, whose output (``sees``) gives the peer's logic the state on both edges of its clock.
``sees`` returns through a second two-stage synchronizer, which resets high, and ``up`` is set
only once this echo has been seen low. After a reset of any length, a side therefore comes up only
when the peer has seen it down, whatever the ratio of the two clocks. The link is live on a side
while its ``up``, its ``sees`` and the echo are all high. Every crossing clears its toggles on a
side while that side is in reset or its link is not live, and moves words only while the link is
live, so both sides start again from cleared toggles before either takes a word. The handshake
toggles and the receive FIFO's Gray pointers pass three stages, one more than the link levels, so
that a reset of the other side is seen no later than the toggles that it clears. The owner of a state
(the engine for the protocol status) sends it again when the reset ends. In ``scan_mode`` the
tester drives every reset directly, and ``scan_mode`` changes only while all three resets are
asserted.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay targets are 3.5 ns for clk_sys and 3.0 ns for clk_smp at every corner, at the
last register, with the skew of each domain, SRAM clock pins included, at most 0.6 ns. The trees
are designed to 3.35 ns and 2.85 ns at ss, so that a change of placement does not take them past
the targets. The budget below is for the deepest kind of branch in each domain, the one through a
clock gate, at ss_100C_1v60, as the late arrival with the constraints' 5 % derate on the sign-off's
parasitics. A register without a gate takes more trunk stages in place of the gate and the levels
under it, within the same total. ``doc/clock_budget.csv`` holds the figures, and
``scripts/clock_budget.py`` sets the clock path of the latest register of each domain against them,
stage by stage.

.. list-table:: Budget at ss, late, ns
   :header-rows: 1

   * - stage
     - clk_sys
     - clk_smp
     - what it holds
   * - pin
     - 0.04
     - 0.04
     - the port's transition and the wire to the clock mux beside the pin
   * - clock mux
     - 0.55
     - 0.40
     - ``mux2_8``; at the north edge it drives the first segment down the centre column
   * - trunk
     - 1.40
     - 0.90
     - four stages of 0.35 ns across the die for clk_sys, three of 0.30 ns for clk_smp, each a
       buffer or clock inverter that drives at most about 0.2 pF
   * - trunk wire
     - 0.10
     - 0.06
     - wire delay into the trunk stages and the gate
   * - clock gate
     - 0.47
     - 0.48
     - ``sdlclkp_4``, the strongest gate
   * - levels
     - 0.35
     - 0.60
     - one stage under a handler gate of 9 to 16 registers, two under a codec or table gate of 445
       to 675 registers
   * - level wire
     - 0.02
     - 0.03
     -
   * - leaf
     - 0.35
     - 0.33
     - one buffer or inverter for a cluster of at most 48 registers within 200 um
   * - leaf wire
     - 0.02
     - 0.01
     -
   * - total
     - 3.30
     - 2.85
     - 0.20 ns under the clk_sys target and 0.15 ns under the clk_smp target

At ss a buffer or inverter stage of the tree takes 0.25 to 0.5 ns, depending mostly on the wire it
drives, so the budget is a count of stages as much as a sum of delays: clk_smp has room for the mux,
three trunk stages, the gate, two levels and the leaf, and no more.

The structure is fixed by scripts that find the clock network by query, not left to where placement
puts the sinks:

- Each clock mux is placed at its pin and given the strongest mux cell (``flow/repair.tcl``).
- The tree builder's result moves by tenths of a nanosecond with its leaf clusters and slew aim and
  with small changes of placement, and its own wire estimate put the trees of r13 up to 0.6 ns
  earlier than the sign-off's extraction did. The tree stage therefore builds a tree for each of
  eight candidate settings (leaf clusters of 24 to 64 registers within 150 to 300 um, slew aim
  0.20 ns at the register pins at ss), each in a session of its own. The trees are built of clock
  inverters alone: with buffers in the list the builder put two-stage cells at most levels, and
  clk_smp's latest register read 3.01 ns at ss by the sign-off's extraction against 2.84 ns with
  inverters on the same placement (run r23).
- In each candidate, every cell on the clock path of each domain's latest register is made the
  strongest of its kind, round by round, judged on estimates that time wires by the platform's
  values, and a round that does not bring the latest register earlier is taken back.
- The open timer then times each candidate on placement estimates with the platform's wire values,
  which came within 0.13 ns of the sign-off's extraction on r12 to r15 and 0.19 ns on r21, and
  counts for each clock only the SRAM clock pins that the clock reaches. The layout keeps the
  candidate with the least worst ratio of last arrival to the aims above, among those with a skew
  under 0.55 ns and a register clock slew under 0.135 ns at tt (the sign-off allows 0.15 ns there,
  and the routes add about 0.01 ns).
- On the routed database the ECO extracts the wires with the sign-off's worst-case rules and gives
  the driver of every register clock pin whose slew there exceeds 0.22 ns at ss the strongest cell
  of its kind, since the placement estimates do not see a leaf whose route runs long (one leaf on
  r15, 0.246 ns at ss and 0.151 ns at tt before the change).

Test
----

Every flip-flop is replaced by a scan flip-flop after the floorplan and stitched by location
after global placement into 8 chains of balanced length. Each chain is ordered by clock domain,
with a lockup latch (sky130_fd_sc_hd__dlxtn) wherever it passes from one tree to another. No chain
ends on the first stage of a synchronizer. ``scan_out`` is gated by ``scan_mode``.

Floorplan
---------

The block follows the data flow in three tiers, with the long side east-west. The four message RAM
banks are turned and stand across the north tier, where the AHB pins enter, so the handler and the
host registers sit between them and below them. The south tier holds FIFO A and lookup 0 in the
west half and lookup 1 and FIFO B in the east half, next to the codecs and the FlexRay pins of
their channel. The pass-through crosses the middle band from the west edge to the east edge.

.. list-table:: Macros (placed by ``flow/floorplan.py``, which finds them by master and instance)
   :header-rows: 1

   * - instance
     - orientation
     - reason
   * - ``g_mram[0..1]``
     - R90
     - port 0 pins face the centre, where the handler sits
   * - ``g_mram[2..3]``
     - MXR90
     - mirror of the west pair; R270 would put their port 0 address and clock pins on the north
       edge
   * - ``g_channel[0].u_rxram``
     - R0
     - write port toward codec A, read port toward the handler
   * - ``g_lookup[0]``
     - R180
     - write port toward the handler, read port toward the engine
   * - ``g_lookup[1]``
     - MX
     - mirror of lookup 0
   * - ``g_channel[1].u_rxram``
     - MY
     - mirror of FIFO A

The core is sized from the cell area of the last routed layout as the utilization check counts it
(``LAYOUT_CELL_AREA``, 0.4501 mm2 from run r21). ``flow/floorplan.py`` adds rows until that area is
at most 45 % of the free core, which is the core less each macro and its keep-out, clipped at the
core edge, as the check measures it. The bank tops move on their 6.9 um grid, so the free core grows
in steps of about 0.014 mm2, and the first outline at or under 45 % has 1.0114 mm2 (44.5 % for the
last layout's cells). The south tier sets the width: two FIFOs, two lookups, two 60 um channels,
100 um between the lookups and 40 um at each edge need 2170.2 um. The core is therefore
2172.1 x 1422.6 um (3.090 mm2, 1.53:1), and with 10 um die margins, which hold the pins, the ends of
the supply straps and the routes to the AHB and ring pins over the banks, the die is
2192.36 x 1444.32 um (3.166 mm2, against the 3.175 mm2 limit and release 1.1's 3.172 mm2). The
layout on this outline reaches 0.4561 mm2 of cells, 45.1 % (run r24). The outline of release 2.0's
first layout, sized from a growth factor on the netlist, came out 1.6 points over (run r20).

The message RAM banks sit against the north core edge, inside their keep-outs, so no rows lie above
them. The outer banks' read ports (port 1, on a long edge of the turned master) face the die edges,
so 20 um of rows stand between each outer bank's keep-out and the core edge (``MACRO_EDGE_CHANNEL``).
The first cell on each of the 32 read data wires of a bank then lies within about 30 um of its pin.
With the banks flush against their keep-outs the wires ran 150 to 540 um, and 64 pins were over
their 27.56 fF load limit (up to 256 fF, run r21). The banks of each pair keep 60 um between them
(27 % and 51 % of their vertical tracks used in release 1.1, by ``scripts/channel_demand.py`` on the
routed layout of run r16), and the centre column between banks 1 and 2 takes the rest, 325 um. In
the south tier the edges keep 40 um, since FIFO A's write port faces the west edge. The channel
between the two lookups, which their write ports (port 0, clk_sys) face and through which the
clk_smp tree rises into the middle band, and where the outlines with rows beside the banks
overflowed the global route (run r20), is 100 um wide. The lookups' read ports face the 60 um
channels beside the FIFOs and the south band. Each of the two bands gets a 60 um channel, and of the height left
over after the tiers 80 % goes to the band between them and the rest to the band along the south
edge, before the macros' tops are put on their grid. The placed macros leave 186 um for the middle band, where the handler, the status
vectors and the pass-through lie and which used 44 % of its horizontal tracks in release 1.1, and
102 um for the south band, which used 26 %. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, which keeps the router's access
to the SRAM pins clean. Each load of a tie cell gets its own tie beside it.

The three reset nets that clear 64 registers or more (``rst_sys_n`` with 1,317 registers, the
synchronized clk_smp reset with 1,483 and ``rst_ring_n`` with 220) reach their registers through
buffer trees that the stitch step builds by location after global placement
(``flow/reset_trees.py``). Each leaf buffer (buf_8) drives at most 24 reset pins and each trunk
buffer (buf_16) at most four buffers. Every wire longer than 300 um, from the net's driver down, gets
a repeater (buf_16), which keeps each net well under the slew limit at ss. The repairs leave these
cells and nets alone. When they could change them, they made the trunk cells the smallest of their
kind and strung up to 30 buffers along the wires, and recovery into the buffer status failed by up
to 2.7 ns at ss after the tree stage (runs r20 and r23). Recovery and removal are timed at every
corner in both modes like any other check.

The repairs follow the limits of the constraints and the kit, and nothing else:

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - reason
   * - slew
     - 0.75 ns, repaired to 10 % under it at every stage
     - the constraints' limit; near the limit the extraction reads at most 3.4 % more than the
       global routes for nine pins in ten and 12 % for 99 in 100, and the ECO rounds repair what
       still lies over 0.675 ns on the extraction itself (run r20)
   * - load
     - the cells' Liberty limits, repaired to 20 % under them
     - no constraint adds a limit
   * - wire length
     - 600 um
     - the estimates put a 900 um net at 0.43 ns of slew at ss and the extraction at 0.84 ns
   * - fanout
     - none
     - neither the constraints nor Liberty ask for one; the scan enable and reset trees are built
       with their own fanout
   * - setup
     - sizing on the failing paths only (``SETUP_REPAIR_SCOPE``)
     - the timer otherwise sizes every cell with spare slack as well; on r16's placement that was
       5,887 cells for 13,500 um2
   * - global placement
     - timing-driven with virtual repair only, one site of padding beside each cell
     - the placement's own repair kept 40,010 um2 of buffers on r19 that the limits did not need
       (run r19), and the padding leaves room for the repairs that follow

The placement's wire estimate prices signal wires at met1's resistance and 1.4 times its
capacitance. With the platform's own values the placement read slew a fifth to two fifths lower than
the global routes of the same cells, so the repairs that followed the global route added 19,700 um2
of buffers (run r20).

The clock muxes are placed within 30 um of their clock pins: clk_sys and clk_ring at the north edge,
clk_smp at the south edge under lookup 0, 278 um west of the middle of its SRAM clock pins. Each mux drives the root of
its tree, so the layout gives it the strongest mux cell (mux2_8), about 0.16 ns faster at ss than
the wrapper's mux2_2. The trees are built from clock inverters alone (clkinv_8 and clkinv_16) with a
skew bound of 0.2 ns, because the routes add about 0.3 ns of skew against the 0.6 ns limit, and to
the budget of the Clock tree budget section. The deepest clk_smp branches run through the clock gate
of a codec, whose registers lie along the south band under the codec's FIFO and lookup.

clk_scan is routed from its south pin to all three muxes and reaches the north ones about 1.5 ns
after the clk_smp mux at ss. In shift mode every port register must lie within 1.2 ns of the mean
arrival, so the test input of each early mux gets clock delay cells (``clkdlybuf4s25``, about
0.5 ns each at ss) until the mean shift arrivals of the three trees lie within 0.4 ns of the
latest.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - AHB, ``irq``, ring, ``clk_sys``, ``clk_ring``, ``rst_sys_n``, ``rst_ring_n``
   * - west
     - ``dma_in_*``
   * - east
     - ``dma_out_*``
   * - south
     - ``fr_a_*`` (west half), ``clk_smp``, ``rst_smp_n``, ``clk_scan``, ``scan_*``, ``fr_b_*``
       (east half)

The pass-through pins are on met3 at the widest pitch of up to four tracks that the middle band
holds (2.04 um at its present height), and every bit leaves the east edge at the height at which
it enters the west edge. ``flow/pins.py`` writes the order, which is published in
the integration notes. The other pins are on met2 (north and south) or met3 (west and east).

Power grid
----------

The grid has met1 rails on the standard-cell rows, met4 vertical straps and met5 horizontal straps.
The unturned macros are joined by the met5 straps that cross their met4 supply rails. A turned bank
has its met4 rails running east-west, parallel to the met5 straps, so each bank gets its own four
met5 straps centred on its rails (ground outside, power inside, at both ends of the bank) and a
macro grid of via arrays onto all four rails. The supply nets are ``VDD`` and ``VSS``; the SRAM
supply pins are ``vccd1`` and ``vssd1``. The block is fed where the top's grid joins it, at both
ends of every met5 strap.

The IR-drop limit is 3 % per rail. Each macro is taken at 5 mW. The SRAM Liberty already charges
each clock pin about 2 mW at 75 to 80 MHz (13.8 pJ per edge), so the sign-off configuration adds to
each macro only what brings it to 5 mW, from the workload run's own figure for that macro. Because
the macro power rests on the SRAMs' typical-only views, the drop figures are estimates. The limit is
shared with the top, whose grid feeds the straps' ends: the block's own drop is published in the
integration notes (0.15 % in runs r21 and r24), and the rest of the 3 % is the top's.

RTL freeze
----------

The RTL was frozen at commit a3be142. A later change of the RTL needs a reason from a report, a
review or a failing test, and is recorded with it in the run records. The one change since is the
duplicate filter's age sweep of release 1.2 (the case ``epoch_alias`` failed on the frozen RTL; runs
r17 and r18, and the review table's release 1.2 section), which release 2.0 carries in the RTL
itself.

The standard-cell area measured on the routed database of run r05, taps and all buffers included,
was 0.4544 mm2. At 45 % utilization the cells need 1.0098 mm2 of free core; with the macros and
their keep-outs (2.0885 mm2) the core is 3.098 mm2, and with the core margins the die is at most
3.175 mm2 (2176.0 x 1459.0 um at 3:2). That limit stands. The layout is sized under it from the
last layout's routed cell area (see Floorplan); since the south tier fixes the width at 2172.1 um,
the core is lower than 3:2 and the die is 3.166 mm2.
