s15: releases 1.1 and 1.2, make signoff at the release bars, failed on one bad-input case
=========================================================================================

`make signoff` rebuilt commit d1a540e1b5403abb2bed19536142500a87b21314
(the candidate of release 1.2) in a fresh clone beside the locked limits, with the sign-off
command at version 1.6d and the default thread counts (8, router 8). It first
rebuilt and signed off release 1.1 as s14 did, then made the release 1.2
change on that database (design plan, section Metal-only fix of release 1.2)
and signed it off with its own configuration, signoff/fup_rmw.toml. The
routed DEF of 1.1 is byte for byte that of r06, s13 and s14 (MD5
bfc905ae...), and the changed DEF that of r07 (MD5 72ff793c...). The record
check compared both configurations with the figures of run k04. The whole
target took 130 minutes, of which the command took 46 for 1.1 and 38
for 1.2.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   3 passed, 0 failed                      (make bench-probe)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: PASS
   chain-map-bad: the broken chain was caught, as it should be
   7 passed, 0 failed                      (make rmw-unit)
   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 206 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup_rmw: 31 passed; not applicable: antenna, rebuilt, levels
   checks: all passed                      (make rmw-checks)
   rmw-checks-bad: not caught: leaf-hold
   rmw-leaf-hold: PASS in func and shift
   pointer-spread: PASS at SS TT FF
   handoff: 7 of 7 parts passed in 57 s     (check-rmw-handoff)
   check-handoff-bad: the planted fault was caught     (five times, on 1.2's package)
   signoff-rmw: FAIL: rmw-checks-bad
   signoff: FAIL: release-1.2

Everything passed but one bad-input case. rmw-checks-bad runs each own
check of the change on a planted fault, and its last case holds the clock
leaves' hold to 500 ps, which must fail. That case wrote its log into
build/rmw/logs before any step had made that folder, which a fresh build
folder does not have, so the shell could not open the log, the case's
expected failure message was not found, and the target counted the case as
not caught:

.. code-block:: text

   /bin/sh: 1: cannot create build/rmw/logs/leaf_hold_bad.log: Directory nonexistent
   grep: build/rmw/logs/leaf_hold_bad.log: No such file or directory
   rmw-checks-bad: not caught: leaf-hold

The check itself ran afterwards and passed in both modes. Commit c3bb78f
makes the folder first. With it, ``make rmw-checks-bad`` was run again on
s15's build, in the same clone: the change's stage ran again because its
make file is among its inputs and gave the same DEF (MD5 72ff793c...), and
every planted fault was caught, the leaf-hold case at all 4 leaves and
modes:

.. code-block:: text

   rmw-leaf-hold-bad: 4 of 4 leaves and modes caught
   rmw-checks-bad: every planted fault was caught

A clean ``make signoff`` of a commit with the fix has
not been run, so this run does not make d1a540e a release, and the miss
stands in signoff/pending.

Figures of the command, 1.2 with 1.1 beside it where they differ: setup
+25.6 ps (u_hazard.merges[0] to u_hazard.merges[31], func, SS), hold +9.1 ps
(FF; 9.083 against 9.074 ps), die area 24,993 um2, 45,910 cells synthesized
from the patched RTL (46,187), 58,162 routed cells with none added, removed,
resized or moved and 39 nets rerouted, power 144.2 mW of which macros
119.9 mW and IR drop 2.22% (estimates), DRC on the kit's sample windows with
no violation, LVS pass, mutants 27 of 30 and 18 of 20 in control logic (1.1
the same here, 28 of 30 in s14), coverage 99.3% of lines and 98.8% of
branches. The patched testbench passed on the RTL and, from four starts each,
on the patched RTL resynthesized and on the changed netlist, and the three
faults of the change failed it. The frozen check found 1.1's base layers,
pins, pin order, outline and the held layers V5 to Pad unchanged.

Figures of the project's checks on the changed layout: hold buffers 4.37%,
SLVT 1.49%, insertion 217.3 / 189.4 / 95.5 ps at SS (hclk 95.4 in 1.1), skew
at most 22.9 / 10.7 / 2.7 ps, worst offset miss 6.2 ps with at least 8.8 ps
inside each window, scan shift through all 16 chains, no control output
unknown after reset on the patched RTL, and the spare check with the
connection table: the 17 used spares connected as it lists, the other 627
tied and open, 37.6 um from the placement to the nearest spare of each kind,
45.9 um from the unused ones. Hold at FF on the two clock leaves is 20.0 ps (mclk) and 19.1 ps (hclk) in
both modes, and 16.6 ps into the new RMW_EN flip-flop. The worst pointer
spread is 66.4 ps at SS (drain_wr_gray), against 65.9 ps on 1.1's own
database.

The package of 1.2 holds 26 files listed in a manifest of commit d1a540e, a clean
work tree, release 1.2 and the change. Its check passed in seven parts, its
flat worst setup and hold equal the command's to 0.000 ps at every mode and
corner, and its abstract equals release 1.0's line for line. The five
damaged inputs of 1.1's package check were caught on it too.

Not run in this target: the floorplan check, the spare check on the placed
design, the equivalence checker's proof of the placed netlist, the formal
proofs and the patched design's testbench through the command (all in CI),
and the protocol models.
