s06: make signoff from a clean checkout of r04
==============================================

`make signoff` rebuilt commit 05fda00 in a fresh clone beside the locked
limits, through the flow to GDS, then ran the whole sign-off command and the
project's own checks. The layout is the one of r04 and s05 (the same routed
DEF). The sign-off command passed every check that applies, the lock
comparison and the comparison with s05's recorded figures among them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed as well:

.. code-block:: text

   utilization: 51.93% lies within 51.5% to 52.5%
   utilization_report: 56.56% on this layout, reported and not judged
   hold_buffers: 4.52% is under 10.0%
   slvt_share: SLVT cells are 1.31% of 57662, at most 25.0%
   clock_tree: PASS
   scan_shift: PASS
   xprop: PASS
   checks: all passed

Offsets measured by the clock check on the routed tree, written to
build/checks/clock_offsets_measured.tsv:

.. list-table::
   :header-rows: 1

   * - Group
     - Target (ps)
     - SS
     - TT
     - FF
   * - flit_store
     - 44
     - 50.2
     - 38.4
     - 31.3
   * - staging_write
     - 38
     - 46.7
     - 33.1
     - 25.3
   * - staging_read
     - 0
     - -6.8
     - -3.0
     - -1.0
   * - requests
     - 20
     - 18.4
     - 14.9
     - 12.5

The make target itself still ended with "signoff: FAIL: sign-off". It
compared the whole verdict line with "SIGNOFF PASS", while the command prints
the run's name and counts after it, so a pass read as a failure. s02 and s03
had failed for other reasons and did not show it. Commit 094ccb0 makes the
target take a line that starts with SIGNOFF PASS as a pass, and s07 repeats
the whole run with it.
