r06: make signoff from a clean checkout
=======================================

A fresh clone of commit 926b422 with its own empty build folder ran ``make signoff`` in 28 min 26 s:
synthesis 13 s, layout through the ECO and GDS 369 s, hand-off views 101 s, the whole sign-off
1,112 s and the own checks 111 s. The final DEF is byte for byte the one of r05 (sha256 starting
c6c323aa), so the flow repeats exactly at its pinned thread counts.

::

   signoff: sign-off fail in 1112 s, SIGNOFF OPEN frcc (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: checks fail in 111 s
   FAIL  ss_100C_1v60 clk_smp: 4514 registers and 4 macro pins, insertion mean 2.840 max 3.011 ns (limit 3.0), skew 0.295 ns, 4 port registers within 0.039 ns of the mean

The sign-off's only failing check, DRC, is the ct.1_b item that ``signoff/pending`` lists, so the
verdict is OPEN. The lock check was not applicable in the clone, which has no shared lock folder
beside it; in the project's own tree the lock check passes (r03). The make target fails, as it
should, because the sign-off is not a PASS and the clock report misses the clk_smp item that
``signoff/pending`` also lists. Every other own check passes: all 8 chains shift, no control output
is unknown after reset, hold buffers 0.89 %, utilization 43.5 %, the floorplan check and the
hand-off check.
