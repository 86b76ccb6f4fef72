FRCC interface
==============

This is what the block's users see: its ports, the host's address map and registers, the
configuration ring's registers, and the outcome wherever two requests meet on one address or
resource. The units behind them are described in the FRCC specification.

Ports
-----

Budgets count from the mean clock arrival at the block's registers. Inputs are driven by
sky130_fd_sc_hd__buf_4. Outputs drive 10 fF, and 20 fF on the FlexRay outputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - timing
   * - ``clk_sys``, ``clk_ring``
     - in
     - north
     -
     - 13.333 ns and 40 ns
   * - ``clk_smp``, ``clk_scan``
     - in
     - south
     -
     - 12.5 ns and 40 ns
   * - ``rst_sys_n``
     - in
     - north
     - clk_sys
     - 6.7 ns max, 0 ns min; asserted asynchronously, released synchronously
   * - ``rst_ring_n``
     - in
     - north
     - clk_ring
     - 16 ns max, 0 ns min; asserted asynchronously, released synchronously
   * - ``rst_smp_n``
     - in
     - south
     - none
     - asynchronous
   * - ``dma_in_data[63:0]``, ``dma_in_ecc[7:0]``, ``dma_in_valid``
     - in
     - west
     - clk_sys
     - 5.3 ns max, 0.4 ns min
   * - ``dma_out_data[63:0]``, ``dma_out_ecc[7:0]``, ``dma_out_valid``
     - out
     - east
     - clk_sys
     - 6.0 ns max, -0.3 ns min (receiver hold 0.3 ns)
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - north
     - clk_sys
     - 6.7 ns max, 0 ns min
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq[1:0]``
     - out
     - north
     - clk_sys
     - 6.0 ns max, 0 ns min
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - north
     - clk_ring
     - 16 ns max, 0 ns min
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - north
     - clk_ring
     - 16 ns max, 0 ns min
   * - ``fr_a_rxd``, ``fr_b_rxd``
     - in
     - south
     - none
     - asynchronous
   * - ``fr_a_txd``, ``fr_a_txen_n``, ``fr_b_txd``, ``fr_b_txen_n``
     - out
     - south (A west half, B east half)
     - clk_smp
     - 5.0 ns max, 0 ns min
   * - ``scan_mode``, ``scan_en``
     - in
     - south
     - static
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - clk_scan
     - 16 ns each way in shift mode; ``scan_out`` is 0 in functional mode

In shift mode every port with a delay is held to 16 ns each way against clk_scan. The
pass-through pin order is published with the integration notes.

Pass-through
------------

A transfer on ``dma_in_*`` at a clk_sys edge appears on ``dma_out_*`` exactly two clk_sys edges
later, unchanged, whatever the other units do. ``dma_out_valid`` is low while ``rst_sys_n`` is
asserted and in the first two cycles after it is released, unless ``dma_in_valid`` was high in
those cycles.

AHB-Lite slave
--------------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` are registered. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are served; any other access gets ERROR.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so bursts are served as single
transfers. ERROR is the usual two-cycle response. Wait states depend on the target, measured
with no other traffic:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - register read, register write
     - 1 (writes take effect before the next transfer)
   * - ``TXR_SET``
     - 5 (header word 0 is read from the message RAM)
   * - ``NEXT_ND``, ``NEXT_SC`` read
     - 1, up to 3 when the encoder's last result has just been cleared
   * - header word read, write
     - 5, 2 (2 for a read of the next header word after a read)
   * - payload window read, write
     - 9, 6 (2 for a read of the next window word after a read)
   * - slot lookup read, write
     - 4, 1
   * - ``POC_CMD`` write
     - until the engine has acted on the command

After a host read of a header or window word the handler reads the next word ahead, so a
sequential read-back moves one word per busy cycle. The word read ahead is dropped by any host
write and by any handler write to that word, so a read always returns the RAM's contents at the
time of the read. Host and protocol traffic share the message RAM ports, so each of these can grow by the moves
that the handler makes in between.

While ``rst_sys_n`` is asserted, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low. An address
phase in the first cycle after ``rst_sys_n`` rises is accepted and served normally.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - target
     - access
   * - 0x0000 to 0x07FF
     - header words: buffer b, word w at ``16 * b + 4 * w``
     - read; write refused while the buffer's TXR is set
   * - 0x0800 to 0x08FF
     - payload window: word o of the buffer named by ``BUFSEL`` at ``0x0800 + 4 * o``
     - read and write for ``o < ceil(payload_length / 2)``; write refused while TXR is set
   * - 0x0900 to 0x1FFF
     - none
     - ERROR
   * - 0x2000 to 0x3FFF
     - slot lookup: frame ID i at ``0x2000 + 4 * i``, bits 7:0
     - read; write only in the config state with a known status, and with an index below
       ``BUFFER_COUNT`` when the entry is valid
   * - 0x4000 to 0x40FF
     - registers
     - below
   * - 0x4100 to 0xFFFF
     - none
     - ERROR

Header words of buffers at or above ``BUFFER_COUNT`` read as zero and refuse writes.

Header word 3 is the handler's record of the stored frame. Its bit 18 (stored frame valid) is set
when a frame is stored and cleared by the handler 1024 to 1151 cycles later, so software should
take new data from ND and not from bit 18. Within two cycles of a stored copy the other channel's
copy of the same slot and cycle is dropped without a flag, however long after the copy before it
came, and a copy stored before a clk_sys reset never causes a drop. For about 260 clk_sys cycles
after ``rst_sys_n`` rises the handler writes 0 to header word 3 of every buffer, and a host write
of word 3 in that time can be lost. At any other time the age sweep keeps a host write that lands
between its read and its write. The marking of an error or null frame rewrites word 3 from a read
made before it and can still undo such a host write, as in release 1.1, so word 3 is best written
in the config state.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x4000
     - ``ID``
     - R
     - 0x4652_01nn, where nn is ``BUFFER_COUNT``
   * - 0x4004
     - ``POC_CMD``
     - W
     - bits 3:0 command, bits 31:16 argument; the write completes when the engine acts on it
   * - 0x4008
     - ``POC_STATUS``
     - R
     - bit 31 known; bits 3:0 state (15 when not known); 9:4 cycle count; 10 config error;
       11 sync missing; 12 rate limit error; 13 offset limit error; 14 wakeup received;
       15 transmit error A; 16 transmit error B
   * - 0x400C
     - ``CORRECTION``
     - R
     - bits 11:0 rate correction, bits 29:16 offset correction, both signed microticks
   * - 0x4010
     - ``DROPPED``
     - R
     - bits 7:0 frames dropped by FIFO A, bits 15:8 by FIFO B
   * - 0x4014
     - ``BUFSEL``
     - RW
     - bits 6:0 buffer of the payload window
   * - 0x4018
     - ``TXR_SET``
     - W
     - bits 6:0 buffer; sets TXR and the pending bits of the channels in its header word 0;
       refused for an index at or above ``BUFFER_COUNT`` or a receive buffer
   * - 0x401C
     - ``ND_CLEAR``
     - W
     - bits 6:0 buffer; clears ND and ML
   * - 0x4020
     - ``SC_CLEAR``
     - W
     - bits 6:0 buffer; clears SC
   * - 0x4024
     - ``NEXT_ND``
     - R
     - bit 31 valid, bits 6:0 lowest buffer with ND set
   * - 0x4028
     - ``NEXT_SC``
     - R
     - bit 31 valid, bits 6:0 lowest buffer with SC set
   * - 0x4030
     - ``IRQ_STATUS``
     - R, W1C
     - bit 0 state change, bit 1 error flag set, bit 2 receive, bit 3 transmit, bit 4 cycle start
   * - 0x4034
     - ``IRQ_ENABLE``
     - RW
     - same bits
   * - 0x4038
     - ``HANDLER_WORDS``
     - R, write clears
     - words moved by the transfer engine
   * - 0x403C
     - ``HANDLER_BUSY``
     - R, write clears
     - clk_sys cycles in which the transfer engine had work queued
   * - 0x4040 to 0x404C
     - ``TXR``
     - R
     - transmit request bits, buffer 32 * n + i in bit i of word n
   * - 0x4050 to 0x405C
     - ``ND``
     - R
     - new data bits
   * - 0x4060 to 0x406C
     - ``SC``
     - R
     - status changed bits
   * - 0x4070 to 0x407C
     - ``ML``
     - R
     - message lost bits
   * - 0x4080
     - ``RX_ERRORS``
     - R, write clears
     - bits 15:0 error descriptors from FIFO A, bits 31:16 from FIFO B

Unlisted addresses in the register range give ERROR. A read of a write-only register returns 0,
and a write to a read-only register is ignored, both with OKAY. While the status is not known,
``POC_STATUS`` reads 0x0000000F and ``CORRECTION`` and ``DROPPED`` read 0. ``ND_CLEAR`` and
``SC_CLEAR`` ignore an index at or above ``BUFFER_COUNT``. ``TXR_SET`` reads header word 0 of the buffer from the message RAM and is refused for an index
at or above ``BUFFER_COUNT`` (without a RAM read), for a receive buffer, and for a buffer with
neither channel bit set. The payload window refuses
every access while ``BUFSEL`` is at or above ``BUFFER_COUNT``; a payload word past the 1536-word
space is not written and reads as zero.

In ``POC_STATUS``, the config error is cleared by a ``READY`` that succeeds and wakeup received
by ``WAKEUP``. A clk_smp reset clears both, while ``CONFIG`` and ``READY`` leave wakeup received as
it is. Transmit error A or B means that a frame or symbol on that channel was ended early since the
last ``CONFIG`` or clk_smp reset, because a payload word was missing when due or the transmission
was stopped.

``HANDLER_WORDS`` counts, in each cycle, a granted message RAM read, a granted message RAM write,
and each FIFO word or transmit event taken without a RAM write. ``HANDLER_BUSY`` counts the cycles
in which a host RAM access is pending, a receive job is active or its FIFO shows a word, or a
transmit job has an event, a header read or a payload fetch to make. A transmit job that waits only
for its crossing does not count as busy. Both counters are 32 bits and wrap. The handler's age
sweep adds two message RAM moves and a few busy cycles at each cycle start, and the clear after a
clk_sys reset 128 writes.

``IRQ_STATUS`` bit 0 is set by any change of the state that ``POC_STATUS`` shows (15 included), so
it is set when the status first becomes known after a reset. Bit 1 is set by a rising
``config_error``, ``sync_missing``, limit error or transmit error flag. Bit 4 is set and the epoch
steps when the cycle count changes while the status stays known. A count that becomes known after
a reset sets neither. Bit 2 is set when a frame is stored in a buffer with its
interrupt enable set, and bit 3 when such a buffer's TXR clears after sending. ``irq[0]`` is the
OR of the enabled status bits 0, 1 and 4, and ``irq[1]`` of bits 2 and 3. Both are registered.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - command
     - allowed in
     - argument
   * - 1
     - ``CONFIG``
     - ready, halt
     -
   * - 2
     - ``READY``
     - config
     -
   * - 3
     - ``WAKEUP``
     - ready
     -
   * - 4
     - ``RUN``
     - ready
     -
   * - 5
     - ``HALT``
     - startup, normal active, normal passive
     -
   * - 6
     - ``FREEZE``
     - any state but config
     -
   * - 7
     - ``TXDIR``
     - config
     - bits 6:0 buffer index, bit 8 channel A, bit 9 channel B

A command write ends with OKAY when the engine has taken the command and acted on it, and with
ERROR when the command is refused, when the protocol status is not known, or when either clk_sys
or clk_smp is reset while it waits. ``READY`` waits for the configuration handshake with the ring
node. ``HALT`` is answered as soon as the engine takes it, and the halt follows at the next cycle
start (at once while the time base is stopped), so the host reads the halt state in
``POC_STATUS``. The other commands are answered within a few clk_sys cycles.

Configuration ring
------------------

A frame is four bytes with ``ring_in_valid`` high in consecutive clk_ring cycles: node ID, register
address, command (0 read, 1 write), data. Frames are separated by at least one idle cycle. The
block's node ID is 0x05. Every burst is forwarded on ``ring_out_*`` one cycle later. A read of
this node returns the register in the forwarded frame's fourth byte. Multi-byte fields are little
endian, and unused bits read as zero. All registers reset to zero.

.. list-table::
   :header-rows: 1

   * - address
     - field
     - bits
   * - 0x00, 0x01
     - ``macro_per_cycle``
     - 14
   * - 0x02
     - ``micro_per_macro``
     - 8
   * - 0x03, 0x04
     - ``static_slot_count``, 2 to 1023 (with one static slot the node never leaves startup)
     - 10
   * - 0x05
     - ``static_slot_length`` (macroticks)
     - 8
   * - 0x06
     - ``action_point_offset`` (macroticks)
     - 6
   * - 0x07
     - ``payload_length_static`` (16-bit words)
     - 7
   * - 0x08, 0x09
     - ``minislot_count``
     - 13
   * - 0x0A
     - ``minislot_length`` (macroticks)
     - 6
   * - 0x0B
     - ``minislot_action_point`` (macroticks)
     - 5
   * - 0x0C
     - ``symbol_window_length`` (macroticks)
     - 8
   * - 0x0D, 0x0E
     - ``nit_start`` (macrotick)
     - 14
   * - 0x0F, 0x10
     - ``offset_correction_limit`` (microticks)
     - 14
   * - 0x11, 0x12
     - ``rate_correction_limit`` (microticks)
     - 12
   * - 0x13, 0x14
     - ``key_slot_id``
     - 11
   * - 0x15
     - flags: bit 0 ``sync_node``, 1 ``coldstart_node``, 2 ``channel_a_enable``,
       3 ``channel_b_enable``, 4 ``wakeup_channel`` (1 for B), 5 ``single_coldstart``
     - 6
   * - 0x16
     - ``coldstart_attempts``
     - 5
   * - 0x17 to 0x19
     - ``listen_timeout`` (microticks)
     - 20
   * - 0x1A
     - ``tss_length`` (bits)
     - 4
   * - 0x1B
     - bits 3:0 ``passive_limit``, bits 7:4 ``halt_limit``
     - 8
   * - 0x1C
     - ``wakeup_count``
     - 6
   * - 0x1D
     - ``decoding_delay`` (microticks)
     - 8
   * - 0x20
     - status (read only): bit 0 a configuration has been sent since the last write to one of
       the registers 0x00 to 0x1D
     - 1

Other addresses read as zero. Writes to 0x20 and to other addresses are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - message RAM word
     - host and handler in one cycle
     - round-robin per word; the loser waits one move
   * - message RAM word
     - port 0 write and port 1 read of the same word in one cycle
     - the read is delayed one cycle and returns the written data
   * - buffer
     - host write while TXR is set
     - ERROR, nothing written
   * - buffer
     - received frame while ND is set
     - frame dropped, ML and SC set
   * - buffer for both channels
     - A and B copies of one slot and cycle
     - first valid copy stored, second dropped without a flag; copies that end on the same clk_smp
       edge are stored in either order (header word 3 bit 17 names the channel)
   * - buffer for both channels
     - transmit on A and B with different dynamic timing
     - TXR clears after both channels have sent; host writes get ERROR until then
   * - status bit
     - handler sets and host clears in one cycle
     - the set wins
   * - TXR
     - ``TXR_SET`` while TXR is set
     - pending bits set again for the channels in the header; no error
   * - slot lookup
     - host write outside the config state or while the status is unknown
     - ERROR, nothing written
   * - POC command
     - new command while one waits
     - the new write is held in wait states until the first completes
   * - ring register
     - ring write during the configuration handshake
     - the working register changes, the shadow sent to the engine does not

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect at the ports
     - first cycle after release
   * - ``rst_sys_n``
     - ``dma_out_valid`` low, AHB idle with OKAY, ``irq`` low; FlexRay traffic goes on, with null
       frames in the node's static transmit slots and silence elsewhere
     - an AHB address phase and a pass-through transfer are accepted; ``POC_STATUS`` reads unknown
       until the engine's status arrives (a few clk_sys cycles)
   * - ``rst_smp_n``
     - TxEN released on both channels at once, without a clk_smp edge; received frames in the FIFOs
       are lost; the transmit direction table is cleared; from the fourth clk_sys edge after the
       assertion, ``POC_STATUS`` reads unknown and a waiting command ends with ERROR
     - the engine is in config; commands and lookup writes are accepted once the status is known;
       ``TXDIR`` must be given again before ``READY``, and until then the static slots that
       buffers serve stay silent
   * - ``rst_ring_n``
     - ``ring_out_valid`` low; registers zero
     - a ring frame that starts in that cycle after an idle cycle is parsed and forwarded
