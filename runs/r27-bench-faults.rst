r27: bench sections for three one-line faults, release 2.2 signed off again
==========================================================================

Three one-line faults of the RTL passed every bench run, in the sign-off's bench and in CI, at
0d51e32. Each shows at the block's ports, so each got a bench section; no RTL changed.

.. list-table::
   :header-rows: 1

   * - fault
     - what it does at the ports
     - why no run saw it
     - section that sees it
   * - ``transfer_engine``: the read-ahead's word limit, taken from the length word in the cycle it
       returns, shifted left instead of right (``limit_now``)
     - a payload window read that follows the bounds check reads ahead past the window's last word,
       and the host's read of the word after the last is answered OKAY with data instead of ERROR
     - runs read past a window's end only after a write or without reading the last word first
     - ``receive/read_ahead``
   * - ``transfer_engine``: ``host_free`` with ``||`` in place of its first ``&&``
     - a host write, header or window, to the word held read ahead is answered OKAY and not
       written; the next read returns the word as it was
     - no run wrote the word held read ahead before a read of it
     - ``receive/read_ahead``
   * - ``frame_decoder``: ``WAKE_HIGH`` declared one bit wide, so that it reads as ``WAIT_IDLE``
     - no wakeup symbol is detected, so one received in ready leaves ``wakeup received`` clear
     - the only case that received wakeup symbols did so during the wakeup listen, where a busy
       channel sets ``wakeup received`` without a detected symbol
     - ``startup/wakeup_in_ready``

``read_ahead`` (bc5befd), in config after the index range check, uses buffer 21 (length 5, three
payload words, in no lookup entry). It reads header word 2 and writes word 3, which the handler
holds read ahead, and reads it back; it does the same for window words 0 and 1; and it reads the
word after the window's last (word 2) after a read of word 2 that took the word read ahead, after a
read-back from word 0 and after a lone read of word 2, expecting ERROR each time.
``wakeup_in_ready`` (same commit), in ready after the wakeup that the node sent, drives a CAS
(30 bits low) and then a wakeup symbol (60 bits low) on channel A: the CAS must leave
``wakeup received`` clear and the wakeup symbol must set it, as the specification's protocol
operation control states.

``tests/cases/read_ahead_wakeup_faults.sh`` (18b2927), run by ``make long-runs`` and so by CI and
``make signoff``, applies each fault as a patch to its own copy of the RTL and passes only when the
runs pass on the RTL and each copy fails in its section. From the long runs of the clean clone
below::

   read_ahead_wakeup_faults: read_ahead_limit fails receive: 3 failing lines, first: FAIL receive read_ahead: 20957000 read of 080c answered OKAY, expected ERROR
   read_ahead_wakeup_faults: read_ahead_write fails receive: 3 failing lines, first: FAIL receive read_ahead: 20264000 read of 015c gave 00000000, expected 5a5a0f0f (mask ffffffff)
   read_ahead_wakeup_faults: wakeup_state_width fails startup: 1 failing lines, first: FAIL startup wakeup_in_ready: 241755000 wakeup received after a wakeup symbol in ready is 0, expected 1

On the bench of 0d51e32, without the two sections, the script fails with ``read_ahead_limit did not
fail receive as expected``; with no simulator command it fails too.

Sign-off from a clean clone
---------------------------

``make signoff`` ran from a clean clone of 18b2927 (RTL and layout flow as at 5172196, run r26),
without ``--record``. Its final DEF has the sha256 of run r26's (starting 62dd113f)::

   signoff: synth pass in 61 s
   signoff: layout pass in 647 s
   signoff: handoff pass in 75 s, check_handoff: PASS, 12 views of frcc, 295 ports on their DEF edges, 40850 nets in each SPEF, 3 timing views in corner order
   signoff: sign-off pass in 821 s, SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults (build/signoff/frcc/report.json)
   signoff: checks pass in 273 s, all checks pass
   signoff: long runs pass in 51 s
   signoff: every part passes

Its sign-off parts, among them::

   PASS  bench        18 of 18 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/frcc.toml --release`` on the same build, with an output folder of its own, gave
``SIGNOFF PASS frcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with the
record part passing 19 of 19.

Every figure of run r26's table is the same in this run, the recorded ones to the last digit in
``build/signoff/frcc/report.json``: setup +0.140 ns and hold +0.084 ns (ff), 1.95 % hold buffers,
utilization 45.5 %, the own clock report (clk_sys 3.298 ns with a skew of 0.543 ns, clk_smp
2.755 ns, estimates), 70.42 mW and 0.155 % IR drop (estimates), 27 of 30 and 18 of 20 mutants, and
96.96 % lines and 95.88 % branches. The sign-off's own mutants do not include the three faults
above, so its mutant figures did not move. The bench's runs took 53 s in the sign-off (56 s in a
``make bench`` of the working tree), against 60 s at r26.

What failed or was not checked
------------------------------

* ``read_ahead`` sees the word-limit fault only when the read that arms the read-ahead is granted
  in the cycle after the bounds check, as it is in config with no protocol traffic; under traffic
  the grant can come later, when the stored word count is used. It tries one buffer, one length
  and config alone.
* ``wakeup_in_ready`` sends one wakeup symbol on channel A only, of 60 bits low; it does not try
  channel B, a disabled channel, the symbol's length bounds (50 and 100 bits) or a symbol in the
  wakeup listen on an idle channel.
* Open from run r26 and unchanged: every item of its list.
