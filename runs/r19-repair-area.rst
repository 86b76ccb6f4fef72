r19: where the repair area of release 1.1's flow goes, on the RTL of release 2.0
================================================================================

Release 1.1 (run r16) and 1.2 (run r18) carry 52,818 um2 of repair buffers and inverters, 11.5 % of
the standard-cell area. This run reads release 1.1's layout flow, unchanged, on the RTL with the
duplicate filter's fix (commit bd9e26b, whose layout scripts are those of fa7365b), stage by stage,
and derives from it the area that the block's limits and paths need. It ran in a worktree of
bd9e26b with its own build folder, ``make final``, on 4 threads.

What each stage puts in
-----------------------

``scripts/repair_stages.py`` compares the DEF of each stage with the one before, by class of cell and
by the prefix that the step gives its cells, and follows each repair buffer up to the net at the root
of its chain. Macros are left out of the totals below.

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells after it (um2)
     - what it added or removed (um2)
   * - global placement, timing-driven
     - 423,113
     - 7,062 ``rebuffer`` cells kept, 40,010; 2,336 cells resized, +3,560; growth 11.8 %
   * - scan stitch
     - 425,844
     - scan enable tree, 357 buffers, 2,680
   * - design and setup repair, before and after legalizing
     - 427,000
     - 1,490 ``rebuffer`` cells removed (-7,500) and 844 added (+4,437); wire length 499 (+3,197);
       slew and load 231 (+1,443); 354 cells of rebuilt logic (+2,345) for 412 removed (-2,852)
   * - clock tree, with its setup and hold repair
     - 440,778
     - tree 691 cells (+11,780); setup repair moved 605 ``rebuffer`` cells (-3,106) to 558 new
       (+3,500); hold 179 (+1,662); port buffers 214 (+1,120)
   * - global route
     - failed
     - overflow of 235 tracks, the worst gcell at 178 % at (1228.2, 745.2) um, the south-west corner
       of bank 2 where the centre column opens into the middle band

Release 1.1's own database, read the same way (r16), took 41,720 um2 of ``rebuffer`` cells at
global placement (+12 %), then about 5,000 um2 of slew buffers and 5,400 um2 of hold
buffers at global route; its standard cells grew from 423,300 um2 after global placement to 459,100 um2 at the
end.

The nets at the roots of the repair chains after the clock tree stage:

.. list-table::
   :header-rows: 1

   * - root net
     - repair buffers
     - um2
   * - ``dma_in_data[*]`` (pass-through, west pins to the first stage)
     - 176
     - 1,294
   * - ``_00555_`` (clk_smp reset after its synchronizer, 1,483 registers)
     - 163
     - 1,080
   * - ``u_engine.u_poc.config_data[*]``
     - 137
     - 822
   * - ``rst_sys_n``, after its port buffer
     - 123
     - 1,041
   * - ``u_handler.u_transfer_engine.return_data[*]``
     - 102
     - 711
   * - ``g_channel[*].u_rx_fifo.rd_data[*]``
     - 100
     - 564
   * - ``u_handler.u_buffer_status.nd[*]`` (status vector)
     - 99
     - 444
   * - ``g_channel[*].u_rx_fifo.ram_din0[*]``
     - 94
     - 558
   * - ``u_handler.u_buffer_status.sc[*]`` (status vector)
     - 82
     - 367

The scan enable reaches its flops through the stitch's own tree (24 loads a leaf) and holds no repair
buffer. The two reset nets hold 286 repair buffers, built as chains wherever the fanout limit of 24
split them, not as trees.

The derivation
--------------

``scripts/repair_need.tcl`` (``make repair-need``) takes every repair buffer out of the placed
database of this run and runs the placement's design repair again with the limits alone (slew and
load, wire length, no fanout limit), then setup repair that sizes the cells of failing paths only.

.. list-table::
   :header-rows: 1

   * - state of r19's placement
     - standard cells (um2)
     - worst setup slack, ss (ns)
     - slew and load violations
   * - as placed
     - 427,000
     - +0.663
     - 0
   * - the 7,173 repair buffers taken out
     - 405,972
     - -63.661
     - 13,218
   * - design repair, platform wire values, 20 % slew margin
     - 418,378
     - +0.073
     - 0
   * - setup repair
     - 418,384
     - +0.477
     - 19

This first derivation gave 0.418 mm2 at placement and, with the 19,000 um2 that the later stages add
in r16, 0.438 mm2 as the target of the recovered flow. It rested on the placement's wire estimate,
which run r20 found to read slew a fifth to two fifths below the global routes; with the wire values
calibrated there and one slew margin of 10 % at every stage, the same derivation gives

.. list-table::
   :header-rows: 1

   * - state of r19's placement
     - standard cells (um2)
     - worst setup slack, ss (ns)
     - slew and load violations
   * - the 7,173 repair buffers taken out
     - 405,972
     - -74.297
     - 16,247
   * - design repair, calibrated wires, 10 % slew margin
     - 421,911
     - -0.687
     - 0
   * - setup repair
     - 421,958
     - -0.687 (tns -1.061)
     - 0

so the limits need about 16,000 um2 of repair at placement. The later stages add the clock trees
(12,000 um2 in r16), hold buffers (6,900 um2 in r16) and the slew that global routes show beyond the
placement's estimate, about 5,000 um2, which puts the target at 0.445 mm2 of standard cells, 14,000
um2 below release 1.1. The setup figure of the calibrated case is on the placement's estimates,
before the clock tree; the flow of run r21 meets setup at every later stage.

What did not run
----------------

The global route failed, so no later stage of release 1.1's flow on this RTL exists, and the repair
of the global route stage is read from r16 only. The derivation runs on the slow corner at the
placement's estimates; hold and the fast corner are not part of it.
