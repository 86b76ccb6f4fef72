r24: release 2.0 from a clean clone
===================================

This run is ``make signoff`` from clean clones of the flow of run r23, with the sign-off run with
``--record``, since the layout moved the recorded figures. The third clone's run took 4,189 s. Each clone was a ``git clone`` of the
landed branch into a folder of its own with ``build/`` linked to a cache folder. Two clones failed
the sign-off on causes that the trials of run r23 had not been judged on, and each fix followed
from the report before it.

The first clone (commit cd61170) rebuilt trial e of run r23 exactly (final DEF sha256 starting
5ebe5e5d). The sign-off passed 27 checks and failed ``crossings``:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 164 s
           fail synchroniser/g_channel[*].u_rx_fifo.u_write_pointer.src_gray: ... stage 1 of 2
           (g_channel[1].u_rx_fifo.u_write_pointer.g_sync[1].u_sync.stage1) must feed one flip-flop of
           its own clock and nothing else, and feeds ...g_sync[1].u_sync.stage2, scan_lockup_2_821

Chain 2 passed from clk_smp to clk_sys right after that first stage, through a lockup latch. The
stitch step kept first stages off the ends of chains only, and now keeps them off the end of each
run of one tree as well (818186a). On this outline that swaps two neighbouring flops of chain 2.

The second clone (818186a) placed the same cells with that swap, and the tree choice took another
candidate (64:300:0.20, clk_smp 2.894 ns by the open timer). The sign-off failed ``slack``:
recovery at ss into ``u_handler.u_buffer_status.txr[21]`` missed by 0.281 ns (6 endpoints). The
path ran through the reset tree as built and then through six buffers of mixed sizes behind the
leaf ``reset_buffer_2_0_54``:

.. code-block:: text

   13.5397 ^ reset_buffer_2_0_54/X (sky130_fd_sc_hd__buf_8)
   13.7905 ^ load_slew65850/X (sky130_fd_sc_hd__clkbuf_1)
   14.1402 ^ load_slew65892/X (sky130_fd_sc_hd__buf_8)
   ...
   16.0227 ^ load_slew65854/X (sky130_fd_sc_hd__buf_4)
   16.0595 ^ u_handler.u_buffer_status.txr[21]$_DFF_PN0_/RESET_B    slack -0.2815

The ECO rounds had lifted the reset trees' protection from the repairs. On the extraction seven of
their nets lay over the slew margin (up to 1.04 ns at ss, the leaves of 24 pins spread widest), and
the repair strung those buffers. The ECO now keeps the trees: a reset net over the margin gets its
driver made the strongest of its kind, and its pins still over the margin go to buffers in groups
of at most six by place, each halfway from the driver to its group. A third round still left two
pins over the limit on other nets, so the rounds go on up to six, and stop once nothing changes
(5ace9f3, efdf14d). On the second clone's routed database this took 28, 9, 3, 1, 1 and 0 nets in
its six rounds and left no pin over the limit, and the sign-off's timing parts passed on it with
recovery at +1.071 ns. That database is the third clone's, whose final DEF it equals (sha256
starting f45d50fb).

The third clone (efdf14d) gave SIGNOFF PASS, with its own checks and the long bench runs passing::

   signoff: synth pass in 25 s
   signoff: layout pass in 1458 s
   signoff: handoff pass in 207 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40838 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off pass in 1870 s, SIGNOFF PASS frcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record (build/signoff/frcc/report.json)
   signoff: checks pass in 554 s, all checks pass
   signoff: long runs pass in 75 s, e3_no_lane_watch: fails the bad copy at offsets 0 1 2 3: ...
   signoff: every part passes

Its recorded figures are committed as ``runs/signoff.csv``. The own clock report on the sign-off's
extraction, at ss::

   PASS  ss_100C_1v60 clk_sys: 2747 registers and 12 macro pins, insertion mean 2.793 max 3.162 ns (limit 3.5), skew 0.600 ns, 270 port registers within 0.123 ns of the mean
   PASS  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.788 max 2.895 ns (limit 3.0), skew 0.320 ns, 4 port registers within 0.089 ns of the mean
   PASS  ss_100C_1v60 clk_ring: 438 registers and 0 macro pins, insertion mean 2.192 max 2.340 ns, skew 0.227 ns, 35 port registers within 0.037 ns of the mean


With the figures recorded, ``signoff run signoff/frcc.toml --release`` ran on the third clone's
build (``--out build/signoff/release``)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

A plain ``make signoff`` at a commit that carries the recorded figures was not run again from a
clean clone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - r21, release 2.0 first layout
     - r24, release 2.0
   * - repair buffers and inverters (um2)
     - 52,818
     - 45,361
     - 41,381
   * - standard cells (mm2)
     - 0.4591
     - 0.4501
     - 0.4561
   * - hold buffers
     - 963 cells, 6,802 um2, 1.48 %
     - 850 cells, 5,562 um2, 1.24 %
     - 1,323 cells, 8,159 um2, 1.79 %
   * - die (mm2)
     - 3.172
     - 3.119
     - 3.166
   * - utilization
     - 45.3 %
     - 46.6 %
     - 45.1 %
   * - power at the workload's activity, tt (estimate)
     - 69.95 mW
     - 70.78 mW
     - 70.64 mW
   * - setup slack func, ss / tt / ff (ns)
     - +1.011 / +3.220 / +4.244
     - +0.340 / +2.756 / +3.736
     - +0.233 / +2.839 / +4.041
   * - recovery at ss (ns)
     - 
     - +0.285
     - +1.071
   * - hold slack func, ss / tt / ff (ns)
     - +0.430 / +0.171 / +0.077
     - +0.502 / +0.200 / +0.111
     - +0.425 / +0.204 / +0.087
   * - setup slack shift, ss / tt / ff (ns)
     - +9.600 / +16.005 / +17.057
     - +7.677 / +15.210 / +16.582
     - +9.369 / +15.828 / +16.897
   * - hold slack shift, ss / tt / ff (ns)
     - +0.409 / +0.151 / +0.047
     - +0.370 / +0.200 / +0.111
     - +0.425 / +0.204 / +0.087
   * - clk_sys at ss, last register and skew (estimate)
     - 3.156 ns, 0.495 ns
     - 3.127 ns, 0.521 ns
     - 3.162 ns, 0.600 ns
   * - clk_smp at ss, last register and skew (estimate)
     - 2.836 ns, 0.369 ns
     - 3.318 ns, 0.379 ns
     - 2.895 ns, 0.320 ns
   * - clk_ring at ss, last register and skew
     - 2.299 ns, 0.176 ns
     - 2.702 ns, 0.239 ns
     - 2.340 ns, 0.227 ns
   * - static IR drop per rail (estimate)
     - 0.153 %
     - 0.153 % (2.75 mV)
     - 0.155 % (2.80 mV)

Cell area by class of the final DEF, from ``scripts/cell_area.py``: well taps 16,272 um2, hold
buffers 8,159, clock-tree inverters 16,553, clock gates and muxes 1,983, scan enable tree, lockup
latches and chain-end gates 2,575, reset trees 4,104, repair buffers and inverters 41,381, port
buffers 906, antenna diodes 536, flops and latches 217,759 and other logic 145,669. The clock trees
of inverters alone take 3,100 um2 more than r21's, and the kept reset trees 3,300 um2 more than its
reset buffers, while the repair buffers fall by 4,000 um2.

What failed or was not checked
------------------------------

The clk_sys skew at ss is 0.600 ns against its 0.6 ns limit: the earliest pin is the lockup latch
``scan_lockup_2_821`` (2.563 ns), which acts only in shift mode, and without it the skew is
0.556 ns. The second clone read 0.601 ns there. clk_smp's insertion is 2.895 ns, 0.105 ns under
its limit. Both rest on a tree picked among eight of the builder's candidates, and no trial on an
outline a few rows taller or shorter was run to show that the trees hold.
