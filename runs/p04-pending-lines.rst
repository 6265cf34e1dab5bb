p04 and p05: PENDING_LINES set by cell count
============================================

The specification plans about 50,000 standard cells as placed and accepts
PENDING_LINES from 40 to 64. p03 placed 59,031 cells at 64 entries, about
9,000 over the plan, most of it in the pending-line table, which costs about
280 cells an entry after scan insertion. The same sources were placed at 48
and 40 entries.

.. list-table::
   :header-rows: 1

   * - PENDING_LINES
     - Placed cells
     - Taps
     - Cell area (um2)
     - Core (um2)
     - WNS lclk (ps)
   * - 64 (p03)
     - 59,031
     - 4,845
     - not recorded
     - 25,917
     - -10.5
   * - 48 (p04)
     - 52,390
     - 4,757
     - 8,628
     - 24,326
     - +54.2
   * - 40 (p05)
     - 50,046
     - 4,718
     - 8,226
     - 23,612
     - +52.1

40 comes nearest 50,000 and is the lower end of the accepted range, so the
design is built with PENDING_LINES = 40. The table still serves the
throughput target: a flit carries at most three line writes and about ten
lines are in flight across the crossing in the sustained write workload. The
flip-flop count came to about 14,300 at 64 entries, well above the plan's
9,600, because the 512-bit window and staging registers and the two-command
holding stage ahead of the mc\_ port registers were not in that estimate.

The sizing runs were made from the sources as they stood before the port
registers took the next state of the reset, a change of a few cells.
