s07: make signoff from a clean checkout, passed
===============================================

`make signoff` rebuilt commit 396ba27 in a fresh clone beside the locked
limits, with the verdict fix of 094ccb0. The routed DEF is byte for byte the
one of r04, s05 and s06, so the flow repeats exactly from committed files.
The whole target passed:

.. code-block:: text

   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the command gave 'SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults'
   checks: all passed
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - s07
   * - Setup slack, worst of func and shift at SS, TT and FF (ps)
     - +48.1
   * - Hold slack, worst (ps)
     - +11.3 (FF)
   * - Static IR drop, VDD / VSS
     - 2.24% / 2.24%
   * - Power in the workload at TT (mW)
     - 145.8
   * - Coverage, lines / branches
     - 99.3% / 98.8%
   * - Mutants caught, all / control logic
     - 27 of 30 / 18 of 20
   * - Floorplan utilization / routed
     - 51.93% / 56.56%
   * - Hold buffers, share of cell area
     - 4.52%
   * - SLVT share of cells
     - 1.31%
   * - Offsets, worst miss (ps)
     - 12.7 at FF (flit store and staging write)

The offsets, insertion delays and skews are those of s06, and the scan shift
and four-state reset checks passed again. The figures agree with s05's
recording within the record check's 2%. Not run in this record: the hand-off
views, which r04 built on the same layout.
