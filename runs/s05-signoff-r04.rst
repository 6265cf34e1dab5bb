s05: whole sign-off of r04, recorded
====================================

The whole sign-off command ran with --record on the layout of r04, rebuilt
from commit 981b20e in a clean clone (the routed DEF is byte for byte the one
of r04). It gave SIGNOFF PASS with 28 checks passed and wrote the figures to
runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s02 (r03)
     - s05 (r04)
   * - Setup slack, worst of func and shift at SS, TT and FF (ps)
     - +34.3
     - +48.1
   * - Hold slack, worst (ps)
     - +12.1
     - +11.3 (FF)
   * - Static IR drop, VDD / VSS
     - 2.24% / 2.24%
     - 2.24% / 2.24% (15.7 mV)
   * - Power in the workload at TT (mW)
     - 145.8
     - 145.8, of which the macros 120.0
   * - Cell area (um2)
     - 9,008.1
     - 9,009.0
   * - Wire length (um)
     - 529,888
     - 527,040

Run s04, `make signoff` of commit f1ceab2 on the same layout, had given the
same figures and 28 passed checks, with one failure: the exceptions check
asked for the open exceptions row to be removed, since nothing failed under
it any more. Commit 981b20e removed it. The project's own checks did not run
after s04, because the run was stopped once the sign-off command had started;
they ran on r04 in the same build instead (all passed, see r04).
