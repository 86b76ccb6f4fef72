r21: make signoff from a clean checkout, release 2.0
===================================================

A fresh clone of commit cb05e8c with its own empty build folder ran ``make signoff`` in 4,682 s,
beside other layout trials on the same machine: synthesis 22 s, layout 1,631 s, hand-off views and
their check 164 s, the whole sign-off 2,009 s, the own checks 774 s and the long runs 82 s. The
final DEF equals that of trial i of run r20 (sha256 starting f56486a4), so the layout is rebuilt
exactly from committed files. Release 2.0 is **not signed off**: the sign-off fails on the load of
the outer banks' read data pins and on the record of release 1.1's figures, and two own checks fail.

::

   signoff: synth pass in 22 s
   signoff: layout pass in 1631 s
   signoff: handoff pass in 164 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40736 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off fail in 2009 s, SIGNOFF FAIL frcc (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults (build/signoff/frcc/report.json)
   signoff: checks fail in 774 s
   signoff: long runs pass in 82 s

Sign-off, excerpt of its log::

   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 64 pins over; worst g_mram[3].u_mram.u_macro/dout1[17] 256.3 fF (at most 27.56)
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1997 s
   PASS  goals        3 of 3 items passed
   FAIL  record       16 of 19 items passed
         fail setup_slack_ns: 0.28476, recorded as 1.0108 (within 0.267)
         fail wire_length_um: 2.885e+06, recorded as 2.6648e+06 (within 5.33e+04)
         fail excepted_endpoints: 880, recorded as 876 (within 0.02)
   SIGNOFF FAIL frcc (not signed off): 27 passed; failed: electrical, record

The record's figures were those of release 1.1. ``signoff run signoff/frcc.toml --record`` on the
same build (1,574 s) wrote the figures of release 2.0 to ``runs/signoff.csv``, with the same
results (27 passed; failed: electrical). With the electrical row in ``signoff/pending``, the
electrical check run on its own reads::

   OPEN  electrical   13 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 64 pins over; worst g_mram[3].u_mram.u_macro/dout1[17] 256.3 fF (at most 27.56) [open: ...]

Own checks, excerpt::

   PASS  chain 0 to 7: 962 or 963 flops each, 0 bits differ after a full shift
   PASS  ss_100C_1v60 clk_sys: insertion mean 2.833 max 3.127 ns (limit 3.5), skew 0.521 ns
   FAIL  ss_100C_1v60 clk_smp: insertion mean 3.127 max 3.318 ns (limit 3.0), skew 0.379 ns
   PASS  hold repair cells (hold*): 850, 5561.6 um2 of 450133.0 um2 of standard cells, 1.24 % against 8 %
   PASS  hold by endpoint class at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 in func and shift
   FAIL  utilization of build/frcc/layout/9_final.def: 46.6 % (0.4501 mm2 of cells over 0.9660 mm2)

The four-state reset check passes at every output. The long runs pass, and the bad copy of the host
write case fails at offsets 0 to 3 as it must.

Beside releases 1.1 and 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16, release 1.1
     - r18, release 1.2
     - r21, release 2.0
   * - repair buffers and inverters (um2)
     - 52,818
     - 52,818 and the ECO's 2,262
     - 44,052 at global route
   * - standard cells (mm2)
     - 0.4591
     - 0.4641
     - 0.4501
   * - hold buffers
     - 963 cells, 6,802 um2, 1.48 %
     - 976 cells, 6,868 um2, 1.48 %
     - 850 cells, 5,562 um2, 1.24 %
   * - die (mm2)
     - 3.172
     - 3.172
     - 3.119
   * - utilization
     - 45.3 %
     - 45.8 %
     - 46.6 %
   * - power at the workload's activity, tt (estimate)
     - 69.95 mW
     - 70.06 mW
     - 70.78 mW
   * - setup slack func, ss / tt / ff (ns)
     - +1.011 / +3.220 / +4.244
     - +0.153 / +3.230 / +4.249
     - +0.340 / +2.756 / +3.736 (recovery at ss +0.285)
   * - hold slack func, ss / tt / ff (ns)
     - +0.430 / +0.171 / +0.077
     - +0.453 / +0.179 / +0.082
     - +0.502 / +0.200 / +0.111
   * - setup slack shift, ss / tt / ff (ns)
     - +9.600 / +16.005 / +17.057
     - +9.588 / +15.999 / +17.063
     - +7.677 / +15.210 / +16.582
   * - hold slack shift, ss / tt / ff (ns)
     - +0.409 / +0.151 / +0.047
     - +0.420 / +0.157 / +0.050
     - +0.370 / +0.200 / +0.111
   * - clk_smp last register at ss
     - 2.836 ns
     - 2.836 ns
     - 3.318 ns
   * - static IR drop per rail (estimate)
     - 0.153 %
     - 0.153 %
     - 0.153 % (2.75 mV)

Cell area by class of the final DEF, from ``scripts/cell_area.py``: well taps 15,489 um2, hold
buffers 5,562, clock-tree buffers and inverters 13,440, clock gates and muxes 1,833, scan enable
tree, lockup latches and chain-end gates 2,521, reset trees 766, repair buffers and inverters 44,052,
port buffers 1,229, flops and latches 217,761 and other logic 145,407 (the figures of trial i at
global route; the ECO rounds and the diodes add about 1,800 um2 more).

Release 1.1 was rebuilt from a worktree of fa7365b beside this run, for the comparison of the
abstracts in the integration notes; its final DEF again begins ac5b3a7b.

What is open
------------

- The load of the read data pins of banks 0 and 3. With the outer banks flush with their keep-outs
  the repairs have no place for a buffer near those pins (F5 of the review table). Trial v of run
  r20, with 20 um of rows beside the outer banks, 40 um at the south edges and 100 um between the
  lookups, passed its first global route with the best trees of the run, but missed recovery on the
  reset tree of ``rst_sys_n`` by 0.578 ns and its ECO route did not close.
- clk_smp's last register at ss, 3.318 ns against 3.0 ns.
- Utilization, 46.6 %.

Again from a clean checkout
---------------------------

With the new record and the pending rows committed, a fresh clone of commit 8bfcb25 ran
``make signoff`` in 3,627 s and rebuilt the same final DEF (sha256 starting f56486a4)::

   signoff: synth pass in 15 s
   signoff: layout pass in 1353 s
   signoff: handoff pass in 140 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40736 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off fail in 1551 s, SIGNOFF OPEN frcc (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: checks fail in 491 s
   signoff: long runs pass in 77 s

The own checks failed on clk_smp's insertion at ss (3.318 ns) and on utilization (46.6 %), as above.
A CI rehearsal from a clean clone of the same commit with an empty HOME passed in 801 s.

``signoff run signoff/frcc.toml --release`` was not run, because the sign-off does not pass.
