s08: make signoff at the commit of the carry mask proof, passed
================================================================

`make signoff` rebuilt commit e2ed2be in a fresh clone beside the locked
limits, with the sign-off command at version 1.6d. Since s07 only the
documents, the landing checks and the new carry mask proof had changed, so
the run confirms that the sign-off still passes from a clean checkout at the
head of the repository. The routed DEF is byte for byte that of r04 and s05
to s07 (MD5 079ad8e2...), and the whole target took 43 minutes.

.. code-block:: text

   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - s08
   * - Setup slack, worst of func and shift at SS, TT and FF (ps)
     - +48.1 (func, SS)
   * - Hold slack, worst (ps)
     - +11.3 (func and shift, FF)
   * - Static IR drop, VDD / VSS
     - 2.24% / 2.24%
   * - Power in the workload at TT (mW)
     - 145.8, of which macros 120.0
   * - Mutants caught, all / control logic
     - 27 of 30 / 18 of 20
   * - Offsets, worst miss (ps)
     - 12.7 at FF (flit store and staging write)
   * - Insertion at SS, lclk / mclk / hclk (ps)
     - 223.6 / 207.9 / 93.5
   * - Skew at SS, lclk / mclk / hclk (ps)
     - 15.4 / 10.3 / 1.9

Every figure equals s07's. The record check compared them with the recorded
figures of s05 and passed. Not run in this record: the hand-off views, which
r04 built on the same layout.
