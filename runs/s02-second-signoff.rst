s02: whole sign-off with the chip's feed points, recorded
=========================================================

The whole sign-off command ran again on the routed layout of r03, with the
unread AHB inputs listed and a feed point at every crossing of the block's M7
straps with the chip's M8 straps at a 21.6 um pitch. It was run with
--record and wrote runs/signoff.csv. It gave SIGNOFF FAIL with 27 checks
passed and one failed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 10 exceptions match no path in any mode: set_false_path at
           constraints/fup_func.sdc:55, set_false_path at constraints/fup_func.sdc:56
   N/A   record       20 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - s01
     - s02
   * - Static IR drop, VDD / VSS
     - 22.6% / 22.0%
     - 2.24% / 2.24% (15.7 mV)
   * - Setup slack, worst of func and shift at SS and FF (ps)
     - +34.3
     - +34.3
   * - Hold slack, worst (ps)
     - +12.1
     - +12.1
   * - Power in the workload at TT (mW)
     - 145.8
     - 145.8

The exceptions failure comes from the run itself, not from the constraints. A
comment was added above the functional mode's two scan false paths while the
run was going, which moved them from lines 55 and 56 to 57 and 58. The
timing step had read the file before the edit and the audit after it, and
the audit lists both exceptions at the new lines as covering 16 paths each,
while the old lines matched nothing. s01, with the same two exceptions,
passed this check. It stays listed as open until a whole run on an unchanged
tree clears it.
