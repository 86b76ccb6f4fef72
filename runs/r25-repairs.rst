r25: release 2.1, the repairs of release 2.0
=============================================

Release 2.0 had six faults: a payload length of 127 gave a word count of zero, payload addresses
past 2047 wrapped into bank 1, a three-byte ring burst left the ring node at its fourth byte, any
executed ring write cleared the ring status bit, a stop between a transmit request and its action
point left the stale answer in the transmit crossing, and the peer reset states fell
asynchronously in the receiving domain and were used there as data. This run takes the mends
into one new layout on release 2.0's outline and signs it off from a clean clone.

RTL and testbench
-----------------

Each of the first five faults was mended at its cause (bead42e, bcb4ece, 04acce8, 52526e4,
4facda8): the word count from an eight-bit sum, payload addresses with a twelfth bit and every
address from 1536 up outside the space, the burst position back to zero in an idle cycle, the
status bit cleared only by writes to 0x00 to 0x1D, and answers of a request that is no longer
current dropped by the encoder. The bench run ``regressions`` (cases ``payload_limits``,
``ring_bursts``, ``stop_answer`` and ``reset_wait``) was written from the specification, apart
from the mends. On the RTL of release 2.0 it failed each of the five, for
example::

   FAIL ... write of 7f000000 to 0800 answered ERROR, expected OKAY
   FAIL ... burst 07 09 00 5a left the node as 28 09 00 5a
   FAIL ... read of 0804 gave 09090001, expected 00000000
   FAIL ... ring status after a write to 1e is 0, expected 1
   FAIL ... frame of cycle 0 on A after FREEZE 10 microticks into a cycle: null frame

and it passes on the mended RTL, in the simulator and in the sign-off's bench.

The sixth fault cannot be seen in simulation, where every register takes the reset edge at once.
The func constraints bounded every path between clk_sys, clk_smp and clk_ring with a max delay and
no hold check. Narrowed to the endpoints that their reason names (the first stages of the
handshake and Gray pointer synchronizers, the clear pins of reset synchronizers and the held words
by destination clock), and timed on the placed netlist of release 2.0's RTL with ideal clocks,
they left the peer reset paths outside the exceptions::

   u_active_smp_to_sys.stage1$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1) ... -1.41 (VIOLATED)
   u_active_smp_to_ring.stage1$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1) ... -0.31 (VIOLATED)

These reset synchronizers fed ordinary registers as data. The sign-off's crossing check passed on
the same netlist, because it takes a reset synchronizer's output as safe. The mend (7de999f) keeps
a reset synchronizer in each receiving domain, which catches a peer reset of any length, and feeds
its output only into a two-stage synchronizer, which gives the logic the peer state on both
edges. The handshake toggles and the Gray pointer bits pass three stages, one more than the peer
state, so that a peer reset is seen no later than the toggles it clears. On the mended RTL no
clock-to-clock path is left outside the narrowed exceptions, and the crossing check passes with
the three-stage entries. The cost is latency: ``POC_STATUS`` reads unknown from the fourth clk_sys
edge after ``rst_smp_n`` is asserted, where release 2.0 read it at the first. The ``resets`` run's
status read moved to that edge, and the interface's reset table says so. The ``reset_wait`` case
(36 command writes cut by ``rst_smp_n`` at every clk_sys phase) passes on both RTLs.

Layout
------

The layout keeps release 2.0's flow and outline. Three causes came up on the way, each fixed in
its own commit:

- The narrowed bounds run from a clock to pins, and a bound from a port to a clock ranks below
  them, so ``rst_ring_n`` took 12.5 ns instead of its 28.5 ns budget and missed by 6.38 ns at
  global route. The port bounds now name the reset synchronizers' clear pins (ee15371).
- A reset net's pins over the slew margin included a kept repeater of the tree, which the ECO's
  buffer insertion refused, and the ECO stopped (e84ad72).
- The sign-off's timing parts on the routed layout read setup -0.358 ns at ss, 33 endpoints
  missing by 5.127 ns in all: the protocol engine's state to encoder A, the receive job's counter
  to the transmit interrupt, the message RAM's read data and the payload length to
  ``words_left``. Global route had left -0.489 ns, and the ECO's slew rounds had strung six buf_4
  in 150 um between the engine and encoder A. Each ECO round now repairs setup on its own
  extraction to 0.05 ns before it repairs slew (a39b3c2). On the same routed database the rounds
  read -0.086, -0.553, -2.509, -1.057, -0.836 and +0.056 ns before their repair (the third
  round's repair changed nothing), and the sign-off's parasitics, slack, clocks and electrical
  parts then passed with setup +0.194 ns and hold +0.104 ns.

That layout was built in the working tree, and its placement turned out to be stale: global
placement, stitching and placement repair read the func constraints without counting them among
their inputs, so they were not redone after the constraint fix. The clean clones below are the
runs that count.

Clean clones
------------

Each clone is a ``git clone`` of the branch into a folder of its own with ``build/`` linked to a
cache folder, and runs ``make signoff`` with the sign-off recording its figures.

The first clone (a39b3c2) failed five parts of the sign-off: crossings (a scan chain passed from
clk_smp to clk_sys right after the second stage of a three-stage synchronizer), electrical (three
pins of a reset trunk at 1.302 ns at ss, which six ECO rounds had each served with one more buffer
at their middle), slack (recovery -0.038 ns at ss behind that trunk), antenna (a message RAM
address net at ratio 812 against 400, rerouted by the antenna pass's own rounds after the checker
had read the layout) and gatesim (the ``reset_wait`` case took the lookup RAM's power-up content
to be zero). The own clock report read clk_smp at 3.282 ns. Each cause was fixed in 026ac61 and
6bb18ec: the layout stages that read the constraints restamp on them, scan runs keep every
synchronizer stage but the last off their ends, a kept ECO group is split while its pins spread
over 150 um, the antenna checker reads each antenna pass's result and up to two more passes
follow, and the case writes the probe entry in config first.

The second clone (6bb18ec) gave the release's verdict in 2,457 s::

   signoff: synth pass in 7 s
   signoff: layout pass in 1112 s
   signoff: handoff pass in 89 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40631 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off pass in 909 s, SIGNOFF PASS frcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (build/signoff/frcc/report.json)
   signoff: checks fail in 240 s, make[1]: *** [flow/checks.mk:74: checks] Error 1
   signoff: long runs pass in 36 s, e3_no_lane_watch: fails the bad copy at offsets 0 1 2 3: ...

Its final DEF has sha256 starting aa65b196, and its recorded figures are committed as
``runs/signoff.csv``. Every own check passes but the clock report at ss::

   FAIL  ss_100C_1v60 clk_sys: 2781 registers and 12 macro pins, insertion mean 3.086 max 3.653 ns (limit 3.5), skew 0.785 ns, 270 port registers within 0.137 ns of the mean
   FAIL  ss_100C_1v60 clk_smp: 4547 registers and 4 macro pins, insertion mean 2.959 max 3.109 ns (limit 3.0), skew 0.365 ns, 4 port registers within 0.086 ns of the mean
   PASS  ss_100C_1v60 clk_ring: 442 registers and 0 macro pins, insertion mean 2.972 max 3.087 ns, skew 0.188 ns, 35 port registers within 0.114 ns of the mean

clk_sys is late at five registers of channel B's transmit job (``word0[26..31]``), behind three
buf_4 that the ECO's halfway insertion put on the clock net below one clock gate
(``clkbuf_0__00462_``); without them the latest clk_sys pin is at 3.446 ns. clk_smp is a whole tree
late: its earliest pin is at 2.744 ns, and the tree choice found no candidate under 3.0 ns on this
placement (3.100 to 3.596 ns by the open timer, the chosen one 3.100 ns).

The third clone (a9b37d8, whose tree is that of fb2fa71) made the halfway insertion leave clock
nets alone and make their drivers stronger. Its ECO rounds went differently from the first round
on, and the sign-off failed electrical alone: a slot lookup's read data pin (``g_lookup[1]``
``dout0[0]``) carried 29.37 fF against its 27.56 fF limit. The change was reverted (98035f3), so
the flow on main is that of the second clone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r24, release 2.0
     - r25, release 2.1 (second clone)
   * - standard cells (mm2, own check)
     - 0.4561
     - 0.4602
   * - utilization
     - 45.1 %
     - 45.5 %
   * - hold buffers
     - 1,323 cells, 8,159 um2, 1.79 %
     - 1,782 cells, 13,043 um2, 2.83 %
   * - die (mm2)
     - 3.166
     - 3.166
   * - power at the workload's activity, tt (estimate)
     - 70.64 mW
     - 70.76 mW
   * - setup slack func, ss / tt / ff (ns)
     - +0.233 / +2.839 / +4.041
     - +0.093 / +2.753 / +3.951
   * - recovery at ss (ns)
     - +1.071
     - +0.689
   * - hold slack func, ss / tt / ff (ns)
     - +0.425 / +0.204 / +0.087
     - +0.465 / +0.199 / +0.097
   * - setup slack shift, ss / tt / ff (ns)
     - +9.369 / +15.828 / +16.897
     - +12.464 / +15.643 / +16.794
   * - hold slack shift, ss / tt / ff (ns)
     - +0.425 / +0.204 / +0.087
     - +0.220 / +0.135 / +0.097
   * - clk_sys at ss, last register and skew (estimate)
     - 3.162 ns, 0.600 ns
     - 3.653 ns, 0.785 ns
   * - clk_smp at ss, last register and skew (estimate)
     - 2.895 ns, 0.320 ns
     - 3.109 ns, 0.365 ns
   * - clk_ring at ss, last register and skew
     - 2.340 ns, 0.227 ns
     - 3.087 ns, 0.188 ns
   * - static IR drop per rail (estimate)
     - 0.155 % (2.80 mV)
     - 0.156 % (2.80 mV)
   * - mutants caught, lines and branches covered
     - 27/30, 18/20; 97.13 %, 95.93 %
     - 27/30, 18/20; 96.95 %, 95.87 %

What failed or was not checked
------------------------------

The own clock report fails at ss for clk_sys (3.653 ns against 3.5 ns and a skew of 0.785 ns
against 0.6 ns) and clk_smp (3.109 ns against 3.0 ns), as above; both are open. The fix tried for
clk_sys failed the sign-off on another pin and was reverted, and no fix for clk_smp's tree was
tried. The least action points in the specification rest on a bound from the arbitration rules;
the testbench's heaviest traffic reached 40 of its 53 microticks. The reference model still
raises an error for a payload address from 1536 up instead of reading zero. With the figures recorded, ``signoff run signoff/frcc.toml --release`` on the second clone's
build (``--out build/signoff/release``) gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

CI passed from a clean clone of 98035f3 with an empty HOME in 713 s. A plain ``make signoff`` at a
commit that carries the recorded figures was not run again from a clean clone.
