Design review
=============

The plan was reviewed from the requirements and the plan alone, by readers who had no part in
it, in two rounds. Each row gives the failing case that the review showed, its severity, the fix
that the specification took and the testbench check or run that covers it. Testbench checks are
named as ``run/section``; the runs are those of the testbench's run list.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame cut by a coding error or a reset, with an untagged status word at its end, made the
       handler read the next frame's words as payload, and the handler wrote payload before it
       knew the frame was good.
     - serious
     - A descriptor heads each frame and is written at its end; the write pointer is published
       only for complete frames; an errored frame keeps only its descriptor; an overflowing frame
       is dropped whole and counted.
     - ``receive/R1_receive_errors``, ``workload/R1_fifo_overflow``,
       ``resets/R1_R2_sys_reset_mid_frame_read``, ``resets/R1_R4_smp_reset``
   * - R2
     - A write in the first cycle after an internally synchronized ``rst_sys_n`` rose got OKAY
       while the slave was still in reset, and was lost.
     - serious
     - ``rst_sys_n`` and ``rst_ring_n`` are released synchronously outside the block and timed as
       inputs of their clocks; only ``rst_smp_n`` has an internal synchronizer.
     - ``resets/R1_R2_sys_reset_mid_frame_read``, ``resets/R2_R5_ring_reset``
   * - R3
     - A clk_sys reset in the middle of a transmitted frame left TxEN held or repeated a word under
       a valid CRC, and slot requests went unanswered.
     - serious
     - A missing word ends the frame at once with TxEN released and a transmit error; an
       unanswered static request sends a null frame, a dynamic one nothing.
     - ``transmit/R3_sys_reset_during_send``
   * - R4
     - After a one-sided reset the status copy was stale, a lookup write hit a table in use, a
       command accepted before a clk_smp reset got OKAY and was dropped, and READY during a ring
       reset hung.
     - serious
     - Owners send their state again after a reset; the copy reads unknown until then; lookup
       writes and commands get ERROR; a command completes only on its acknowledgement; a ring in
       reset keeps the engine in config with ``config_error``.
     - ``resets/R4_sys_reset_command_lookup``, ``resets/R1_R4_smp_reset``,
       ``resets/R4_ring_reset_command_lookup``
   * - R5
     - A ring reset after byte 2 of a frame made the node take the next frame's bytes as its
       command.
     - serious
     - Frames are fixed four-byte bursts followed by idle; other lengths are not executed; after
       reset the node parses only from a burst that follows an idle cycle.
     - ``resets/R2_R5_ring_reset``
   * - R6
     - Per-word arbitration let a host update interleave with a transmission, sending old and new
       words under one CRC; the receive side had the same race on host reads.
     - serious
     - Ownership bits: host writes only while TXR is clear, else ERROR; a received frame goes
       only into a buffer with ND clear, else it is dropped with ML set.
     - ``transmit/R6_write_with_request_set``, ``receive/R6_message_lost``
   * - R7
     - The turned banks' met4 rails run parallel to the met5 straps, so a regular strap pitch
       joined none of them.
     - serious
     - Each turned bank has its own four met5 straps on its rails and a macro grid of vias.
     - floorplan stage's supply-pin check; sign-off ``macros`` and ``grid``
   * - R8
     - Clock muxes between the lookups sent clk_sys 1.2 mm south and back, 3 to 4 ns of insertion
       against 3.5 ns.
     - serious
     - Each functional clock's mux is placed at its pin.
     - floorplan check ``clock muxes``; own clock report at every corner
   * - R9
     - One lookup entry per frame ID: the redundant B copy of a dual-channel frame raised message
       lost, and a dynamic ID used by different nodes on A and B could not be received.
     - minor
     - The first valid copy of a slot and cycle is kept and the second dropped without a flag; a
       header link field names the buffer for the other channel.
     - ``receive`` and ``workload`` runs: buffers 1, 3 and 4 receive on both channels, and frame
       ID 9 (dynamic) is linked from buffer 9 on A to buffer 14 on B; every stored frame is read
       back and compared
   * - R10
     - A port 0 write and a port 1 read of one word in one cycle gave undefined read data.
     - minor
     - Address compare, read delayed one cycle.
     - ``receive/R10_same_word``
   * - R11
     - One compare per cycle over 15 sync nodes took about 223 microticks against 160 in a
       two-macrotick NIT.
     - minor
     - Running lists of the three smallest and three largest values, updated as each sync slot
       ends.
     - ``clocksync/R11_round_2`` (15 nodes, two-macrotick NIT)
   * - R12
     - The SDC must set the 5 % derates and 10 % on the typical-only SRAMs itself.
     - minor
     - Stated as SDC content.
     - sign-off ``sdc`` in both modes
   * - R13
     - Sign-off holds port registers nearer their domain's mean arrival than the skew target.
     - minor
     - Target added: port registers within 0.4 ns of the mean.
     - sign-off ``clocks``; own clock report
   * - R14
     - Adding 5 mW per macro on top of the Liberty's clock-pin power counted about 9 mW.
     - minor
     - The configuration adds only what brings each macro to 5 mW.
     - sign-off ``power`` and ``ir``
   * - R15
     - A few port 1 address bits sit on the macro's south edge, far from its port 1 clock pin.
     - minor
     - Their drivers stay on the port 1 clock's leaf and reach them through the channel.
     - not yet covered: the routed layout's macro channels have not been read for it
   * - R16
     - A block tree shorter than the neighbours' passes here and costs setup or hold at the top.
     - minor
     - Insertion delay at each corner is published in the integration notes.
     - integration notes
   * - R17
     - At ``BUFFER_COUNT`` below 128 the lookup accepted indexes past the last buffer.
     - minor
     - ERROR for an index at or above ``BUFFER_COUNT``.
     - ``receive/R17_index_range``; at ``BUFFER_COUNT`` = 128 no 7-bit index reaches the bound,
       so the check runs only when the ``ID`` register reports fewer buffers
   * - R18
     - Changing ``scan_mode`` with the resets released hands shifted data to live logic.
     - minor
     - ``scan_mode`` changes only while all resets are asserted; stated in the integration notes.
     - own scan shift simulation, which changes ``scan_mode`` only with the resets asserted
   * - R19
     - A clock synchronization round with no value has no k.
     - minor
     - No correction is applied and ``sync_missing`` is set.
     - ``clocksync/R19_round_4``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With clk_sys in reset the engine sent null frames in every static slot with a valid lookup
       entry, including slots owned by other nodes that a receive buffer listens to.
     - serious
     - A transmit direction table (two bits per buffer index) is loaded by ``TXDIR`` in config;
       the fallback null frame goes out only in slots whose bit is set.
     - ``resets/case1_sys_reset_null_frames``, ``transmit/case1_sys_reset_null_frames``
   * - C2
     - A payload write could not be tied to its buffer, so a write to a buffer being sent passed and
       tore the frame.
     - serious
     - Payload is written through a window by buffer number and offset, refused while TXR is set
       and bounded by the buffer's length.
     - ``transmit/case2_write_during_send``
   * - C3
     - The duplicate filter took a frame of the same slot and cycle 64 cycles later for the second
       copy and dropped it without a flag.
     - serious
     - The stored copy matches only the other channel's copy stored less than two cycles before,
       by an epoch counted on clk_sys.
     - ``epoch/case3_epoch`` (64 cycles of 25 us)
   * - C4
     - One transmit request for both channels was cleared when A finished, while B still needed the
       buffer in the dynamic segment.
     - serious
     - A pending bit per channel; TXR clears only when both selected channels have sent.
     - ``transmit/case4_dual_channel_dynamic``
   * - C5
     - Taking the smaller channel deviation before the odd-minus-even difference gave a rate
       correction of 20 when channel A failed between the cycles.
     - serious
     - The difference is taken on each channel first, then the smaller of the node's channel
       differences.
     - ``clocksync/case5_round_3``, reference model scenario 3

Release 1.2
-----------

The 11-bit epoch took a frame on the other channel exactly a multiple of 2048 cycles after the
stored copy, with the same slot and cycle, for the second copy (C3 above). Release 1.2 fixes this
with an age sweep and a clear of header word 3 after a clk_sys reset, as the specification
describes under Message handler, Ownership. Each version of the fix was read against the
requirements and the specification by a reviewer who had no part in it, and its cases were run on
a unit testbench of the message handler. The rows give what the reviews found and where it went.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A sweep that read a header word 3 the host never wrote got an unknown age in four-state
       simulation, stayed in its write state and held off host writes to the message RAM.
     - serious
     - The handler writes 0 to word 3 of every buffer after a clk_sys reset, and the sweep's write
       never depends on the word it read.
     - ``duplicates/sys_reset_clears_word3``; the own four-state reset check on the patched RTL
   * - E2
     - A copy stored before a clk_sys reset still matched the other channel's copy of the same slot
       and cycle once the restarted epoch reached its value again, 64 cycles later in the case run.
     - serious
     - The clear after a clk_sys reset removes every copy; the specification states that such a
       copy never counts.
     - ``duplicates/sys_reset_between_copies``
   * - E3
     - A host write of word 3 between the sweep's read and its write was undone by the write-back,
       so a copy that the host had cleared still dropped the other channel's frame.
     - serious
     - The sweep watches the write lane from its read on and leaves the word alone when another
       writer changed it. The marking of error and null frames keeps the hazard of release 1.1,
       which the interface states.
     - ``duplicates/host_write_in_sweep`` (host writes from 4 clk_sys cycles before to 8 after the
       cycle start); the own check that the section fails with the sweep's watch removed
   * - E4
     - The clear after reset waited for clk_smp to leave reset, so it could overwrite the host's
       set-up of word 3 at a time the host could not know.
     - moderate
     - The clear runs on clk_sys alone, right after ``rst_sys_n`` rises, and the interface gives
       its length (about 260 cycles).
     - ``duplicates/sys_reset_clears_word3``
   * - E5
     - Bit 18 of word 3 no longer stays set while the frame stays in the buffer, and the counters
       now include the sweep, which the specification and the interface did not say.
     - minor
     - Both documents state it; the testbench's buffer check expects it.
     - ``epoch_alias`` (bit 18 by age), the long runs of ``make long-runs``

An exact filter with one register per buffer, marked at each store and cleared in turn at the cycle
starts, was reviewed too and found correct, but its 1,451 cells and 1,734 nets could not be routed
into the message handler's channel between the message RAM banks of release 1.1 (run r17).

Release 2.0
-----------

The floorplan of release 2.0 (the Floorplan section of the specification) was read against the
requirements by a reviewer who had no part in deriving it, with trial m of run r20 as its layout.
The reviewer worked the area and pin counts, the channel widths, the pass-through, the IR drop and
the clock insertion through the outline. The rows give what the review found and where it went.
The floorplan changed again in run r23 (rows beside the outer banks, the core sized for the routed
cell area, reset trees kept from the repairs, trees of inverters alone), and a second reviewer with
no part in that change read the section against the requirements, with trial e of run r23 as its
layout (rows F12 to F18).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The section counted the taps inside the growth, where the floorplan script adds them as 3.3 %
       of the row area on top, and a settings comment still cited run r05's 21 %.
     - minor
     - The section and the comment give the growth and the taps apart.
     - the floorplan report of run r21 against the section
   * - F2
     - The utilization was worked against the free core of the floorplan script, not of the
       floorplan check, which clips the keep-outs at the core edge; on that basis the recovered
       area is worth 3.4 rows, not less than one, and trial m lay at 45.6 % before its ECO.
     - serious
     - The section quotes the check's figure, and since run r23 the core is sized by the check's
       own measure of the free core for the last layout's routed cell area.
     - the own utilization check of runs r21 and r24
   * - F3
     - Every edge holds its pins: 122 north at 2.30 um, 27 south, 73 west and 73 east at 2.04 um
       inside the middle band, each pass-through bit straight across.
     - none
     - 
     - the floorplan check's pin sides of run r21
   * - F4
     - The pins move against release 1.1 (the pass-through by the band's height, the north pins by
       the wider centre column), and no document said so.
     - serious
     - The integration notes list the new die, the pin spans and pitches per edge and the
       antenna figures; the order is unchanged.
     - the hand-off check and ``pin_order.csv`` of run r21 against a rebuild of release 1.1
   * - F5
     - With the outer banks flush with their keep-outs, their read ports face the die edges with
       no rows beside them, so each ``dout1`` wire runs 150 to 540 um before the first cell.
     - serious
     - Fixed in run r23: 20 um of rows beside the outer banks, with 40 um at the south edges and
       100 um between the lookups, where the outlines of run r20 with such rows had overflowed.
     - the sign-off's electrical check of runs r21 (64 pins up to 256 fF) and r24 (none)
   * - F6
     - The channel widths hold on average but not at the mouths, such as that of the channel
       between banks 2 and 3 into the middle band, where trial m had 96 crowded gcells.
     - minor
     - The run record names that mouth as the tightest place of the outline; trial i routed it
       with tracks to spare.
     - the global route overflow of each trial (runs/r20)
   * - F7
     - Both bands have room: about 40 % of the middle band's tracks and 30 % of the south band's.
     - none
     - 
     - the global route congestion report of run r21
   * - F8
     - Nothing places the pass-through's stages at their edges (in trial m both lay near the east
       pins), and the Pass-through section gave a 2.3 mm crossing on a 2.19 mm die.
     - minor
     - The section gives 2.2 mm; the placement is left to the placer, and the port budgets
       are timed at every corner.
     - the sign-off's slack of run r21, the integration notes' tolerated mismatch
   * - F9
     - The section gives no drop figure and no share of the 3 % for the block, and a hand estimate
       of the banks' current on their met5 straps (26 mV) lies far above the sign-off's 2.7 mV of
       release 1.1.
     - minor
     - The integration notes give the block's drop from the sign-off and leave the rest of the 3 %
       to the top. Whether the sign-off's analysis draws the macro current through the banks' own
       straps was not checked.
     - the sign-off's ir check of run r21
   * - F10
     - In trial m, clk_smp arrived 3.514 ns late at ss against 3.0 ns, and no tree candidate met
       its limits.
     - serious
     - The tree choice of m counted each SRAM's other clock pin (run r23). Since run r23 the trees
       are of inverters alone, chosen from eight candidates.
     - the own clock report of runs r21 and r24
   * - F11
     - In trial m, clk_sys skew with the SRAM clock pins was 0.606 ns at ss against 0.6 ns.
     - minor
     - As F10.
     - the own clock report of runs r21 and r24
   * - F12
     - The tree choice lets a candidate through at 0.55 ns of skew and aims at 3.35 and 2.85 ns on
       placement estimates, which missed the extraction by up to 0.19 ns (run r21), so a chosen tree
       can end over the 0.6 ns skew and the 3.0 ns clk_smp limits.
     - serious
     - The choice stands. The chosen tree is measured on the sign-off's extraction before release:
       clk_smp 2.895 ns and skew 0.320 ns, clk_sys 3.162 ns and skew 0.600 ns, the latter at its
       limit because a scan lockup latch arrives first (run r24).
     - the own clock report of run r24
   * - F13
     - With inverters alone, a clk_smp branch of the budget (mux, three trunk stages, gate) gives the
       clock gate an inverted clock.
     - none
     - The tree builder keeps an even count of inversions at every sink: on trial e each of the 86
       clock gates and 7,697 registers sees an even count from its mux.
     - the sign-off's equivalence, which compares each register's clock edge, and its gating
       checks in run r24
   * - F14
     - The turned banks put five ``addr1`` bits and ``csb1`` of every bank (24 pins) on the north
       face, inside the keep-out at the core's top, 31 to 107 um from the nearest rows.
     - minor
     - Not changed: these are inputs, driven from the channels' tops, and a row strip above the
       banks would take the die over 3.175 mm2.
     - the sign-off's electrical and slack checks of run r24
   * - F15
     - The clk_smp pin and its mux stand 278 um west of the centre of the domain's SRAM clock pins.
     - minor
     - Not changed: the pin order and sides are kept from release 1.1, and the tree meets its limit.
     - the own clock report of run r24
   * - F16
     - The band heights of the floorplan report (190 and 98 um) are taken before the macros' tops
       are put on their grid; the placed macros leave 186 and 102 um.
     - minor
     - The section gives the placed heights and the rule as applied.
     - the floorplan of run r24
   * - F17
     - The lookups' write ports, not their read ports, face the 100 um channel between them.
     - minor
     - The section is corrected.
     - the floorplan of run r24
   * - F18
     - The power grid section gives no share of the 3 % drop to the block.
     - minor
     - The section leaves the rest of the 3 % to the top and points to the block's drop in the
       integration notes.
     - the sign-off's ir check of run r24

Mutants that survive
--------------------

The sign-off draws the same 30 mutants over all modules and 20 in control logic on every run.
Of the eight that survived the testbench of run r05, three are now caught by checks written from
the specification: the status read soon after ``rst_smp_n`` falls (``resets``, mutant 30), frame
IDs above 1023 on both channels (``high_ids``, mutant 90) and a NIT that an offset correction cuts
to 5 or 6 microticks (``short_nit``, mutant 104). The other five change nothing that the
specification promises at the ports. The draw numbers them by the RTL it is taken from; the
numbers below are those of the RTL of run r26, whose reset links moved the serial CRC
mutant from 31 to 32.

.. list-table::
   :header-rows: 1

   * - mutant
     - module and mutation
     - why no test tells it from the design
   * - 25
     - ``rx_sampler``: ``history`` loses its reset
     - In reset the RxD synchronizer feeds zeros into ``history``, and after the enable the first
       bit strobe takes the vote of the fifth edge, whose samples all follow the enable.
   * - 27
     - ``gray_pointer`` (FIFO A read side): ``src_gray`` loses its reset
     - It loads the held zero pointer at the first clk_sys edge in reset. Only a ``rst_sys_n`` pulse
       shorter than one clk_sys period could show the old pointer, for one clk_smp cycle.
   * - 32
     - ``serial_crc`` (header CRC of encoder A): feedback inverted
     - The added term does not depend on the data, and its bit 10 is 0 at all eleven shifts that
       send the CRC, so every header goes out with the same CRC (also seen on 1,000 random
       headers).
   * - 92
     - ``transmit_channel`` (channel B): TXR sampled in every cycle
     - It differs only for a ``TXR_SET`` that completes within three clk_sys cycles of the slot's
       read of header word 0, where the specification allows the data frame or the null frame.
   * - 107
     - ``transfer_engine``: the ``HOST_IDLE`` term of ``host_free`` stuck at 1
     - A read-ahead that matches the host job's address can be seen only while the job is in
       ``HOST_IDLE``, so the term never changes the outcome.
