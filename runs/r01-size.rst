r01: size and BUFFER_COUNT
==========================

The first synthesis of the whole RTL (commit 6605f27, ``make synth``) gave 28,021 standard-cell
instances, macros excluded, with ``BUFFER_COUNT`` = 128. That is already below the planned 36,000
at the largest value the requirements accept, so ``BUFFER_COUNT`` stays at 128.

The placement of that netlist showed 3,026 of the 7,980 flops swapped to ``sedfxtp``, because
synthesis had mapped register enables to enable flops, and the enable scan flop costs about twice
a plain one on slow-corner paths. The enable flops were barred in synthesis (commit 60312fd), so
each enable became a multiplexer ahead of a plain flop.

.. list-table::
   :header-rows: 1

   * - netlist
     - BUFFER_COUNT
     - standard cells
     - registers
     - cell area (mm2)
   * - commit 6605f27, enable flops allowed
     - 128
     - 28,021
     - 7,980
     - not recorded
   * - commit 60312fd
     - 128
     - 31,695
     - 7,980
     - 0.327
   * - commit 60312fd, package edited to 64 in a scratch copy
     - 64
     - 26,900
     - 7,236
     - not recorded

Each buffer adds about 75 cells, most of them in the status vectors and their encoders. 128 is the
value nearest 36,000. The clock trees, the scan-enable tree and the repair buffers add to the
count at layout.
