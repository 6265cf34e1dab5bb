s16: release 1.2, make signoff at the release bars, passed
==========================================================

`make signoff` rebuilt commit 2598072933561e6b1498df029cfee7bbae3a23c9 in a
fresh clone beside the locked limits, with an empty home folder, the
sign-off command at version 1.6d and the default thread counts (8, router 8).
Since s15 (commit d1a540e) the commit adds the fix of c3bb78f, under which the
change's clock-leaf hold check makes its log folder before its bad-input case
writes there, and documents. The target first rebuilt and signed off release
1.1, then made the release 1.2 change on that database and signed it off with
signoff/fup_rmw.toml, as in s15. The routed DEF of 1.1 is byte for byte that
of r06, s13, s14 and s15 (MD5 bfc905ae...), and the changed DEF that of r07
and s15 (MD5 72ff793c...). The record check compared both configurations
with the figures of run k04. The whole target took 119 minutes, of which the
command took 36 for 1.1 and 35 for 1.2.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   3 passed, 0 failed                      (make bench-probe)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: 7 of 7 parts passed in 48 s
   check-handoff-bad: the planted fault was caught     (five times)
   chain-map-bad: the broken chain was caught, as it should be
   7 passed, 0 failed                      (make rmw-unit)
   PASS  crossings    10 of 10 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  frozen       14 of 14 items passed, 245 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 146 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup_rmw: 31 passed; not applicable: antenna, rebuilt, levels
   checks: all passed                      (make rmw-checks)
   rmw-leaf-hold-bad: 4 of 4 leaves and modes caught
   rmw-checks-bad: every planted fault was caught
   rmw-leaf-hold: PASS in func and shift
   pointer-spread: PASS at SS TT FF
   handoff: 7 of 7 parts passed in 31 s     (check-rmw-handoff)
   check-handoff-bad: the planted fault was caught     (five times, on 1.2's package)
   signoff-rmw: PASS
   signoff: PASS, releases 1.1 and 1.2
   exit 0

Both reports were written with the release bars (release true, nothing left
unrun). This run makes commit 2598072 release 1.2, and the row that s15 left
in signoff/pending is removed.

Every figure of the command and of the project's checks equals s15's; the
filtered logs of the two runs differ only in the order of two notes and in
the bad-input case that failed in s15. Figures of the command, 1.2 with 1.1
beside it where they differ: setup +25.6 ps at SS (func), hold +9.083 ps at
FF (9.074), setup at TT and FF +201.948 and +281.290 ps (+202.039 and
+281.302), 45,910 cells synthesized from the patched RTL (46,187), 58,162
routed cells with none added, removed, resized or moved, power 144.2 mW of
which macros 119.9 mW and IR drop 2.22% (estimates), mutants 27 of 30 and 18
of 20 in control logic in both, coverage 99.3% of lines and 98.8% of
branches.

Figures of the project's checks on the changed layout, as in s15: hold
buffers 4.37%, SLVT 1.49%, hclk insertion 95.5 ps at SS (95.4 in 1.1), skew
at most 22.9 / 10.7 / 2.7 ps, worst offset miss 6.2 ps with at least 8.8 ps
inside each window, scan shift through all 16 chains, no control output
unknown after reset on the patched RTL, the spare check with the connection
table (17 used, 627 tied and open, 37.6 um from the placement, 45.9 um from
the unused spares), hold at FF on the two clock leaves 20.0 ps (mclk) and
19.1 ps (hclk) in both modes, 16.6 ps into the new flip-flop, and the worst
pointer spread 66.4 ps at SS (65.9 ps on 1.1's own database). The package of
1.2 holds 26 files listed in its manifest (commit 259807293356, work tree
clean, release 1.2); its flat worst setup and hold equal the command's at
every mode and corner, and its abstract equals release 1.0's.

Not run in this target: the floorplan check, the spare check on the placed
design, the equivalence checker's proof of the placed netlist, the formal
proofs and the patched design's testbench through the command (all in CI),
and the protocol models.
