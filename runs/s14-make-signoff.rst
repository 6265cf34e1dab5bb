s14: release 1.1, make signoff at the release bars, passed
==========================================================

`make signoff` rebuilt commit 96c9ceb8c4dc3c7d8a2cd7db006706cac41a48d9
(release 1.1) in a fresh clone beside the locked limits, with the sign-off
command at version 1.6d and the default thread counts (8, router 8). Since
run s13 (commit 32ec7b1) only checks and documents changed: the package
check also fails on a sign-off report of another layout, the spare check is
also seen to fail on a bound below the layout's distances, and the
utilization check fails on an empty positions table. The layout inputs
differ from s13's only by a comment and a dead line of the spare stage, and
the routed DEF is byte for byte that of r06 and s13 (MD5 bfc905ae...). The
whole target took 60 minutes, of which the command took 31.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   3 passed, 0 failed                      (make bench-probe)
   PASS  constrained  19 of 19 items passed, 1876 s
   PASS  clocks       22 of 22 items passed, 1876 s
   PASS  sdc          24 of 24 items passed, 1881 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   spares: PASS
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: 7 of 7 parts passed in 55 s
   handoff: PASS
   check-handoff-bad: the planted fault was caught     (five times)
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS

Figures of the command: setup +25.6 ps (u_hazard.merges[0] to
u_hazard.merges[31], func, SS), hold +9.1 ps (rr_in_data[125] to
u_passthru.stage1[125], FF), die area 24,993 um2, 46,187 synthesized cells,
58,162 routed cells, power 144.2 mW of which macros 119.9 mW and IR drop
2.22% (estimates), DRC on 54 of the die's 266 windows with no violation,
mutants 28 of 30 and 18 of 20 in control logic, coverage 99.3% of lines and
98.8% of branches. Every figure but the mutants equals s13's. The command
proved mutant 21 (the carried byte-enable mask, which the project's carry
mask proof also shows equivalent) equivalent here and counted it a survivor
in s13. runs/signoff.csv still holds the figures of s09; the record check
allows each figure 2% (slack 2% of the lclk period, 18.8 ps), and this run's
setup is 8.1 ps below the recorded one.

Figures of the project's checks: utilization 52.34% at the floorplan with the
spares counted, hold buffers 4.37%, SLVT 1.49%, insertion 217.3 / 189.4 /
95.4 ps at SS, skew at most 22.9 ps, worst offset miss 6.2 ps with at least
8.8 ps inside each window, pointer spread at most 65.9 ps against 470 ps,
scan shift through all 16 chains (12,705 flip-flops), no control output
unknown after reset.

Spare cells
-----------

The spare check found the 644 spares of the positions table at their places,
fixed and of their cells, every input on its own cluster's tie net, every
output open, none on a chain or a clock net. They take 85.2 um2, 0.93% of the
standard-cell area. The largest distance from a logic cell to the nearest
spare of one kind is 37.6 um (tielo, from a cell near the north-east corner)
against the plan's 40 um; the other kinds lie between 36.1 and 37.5 um.

.. figure:: ../doc/images/fup_spares.png
   :width: 100%

   The spare clusters (green) over the macros of the routed layout of r06,
   which s13 and s14 rebuilt, drawn by the spare check. The cells of the
   logic are hidden.

Hand-off package
----------------

The package holds 26 files (661 MB) with a manifest of commit 96c9ceb and a
clean work tree. Its check read it back in seven parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Pins
     - 2,372 signal pins and the supplies VDD and VSS agree in the LEF, the
       netlist and all six Liberty views
   * - Constraints
     - All six SDCs read on fup.v with their corner's SPEF without a judged
       message
   * - Liberty
     - Every view times the one-cell harness (setup checks lclk 515, mclk
       546, hclk 21 in func and 526, 550, 22 in shift), and no slack moves
       with the chip derate set back to 1.0 on the block's cell
   * - Sign-off agreement
     - The report is of the package's layout (its DEF digest), and the flat
       worst setup and hold at func and shift, SS, TT and FF equal the
       command's to 0.000 ps (func setup +25.619 ps at SS, hold +9.074 ps at
       FF)
   * - Abstract
     - fup.lef equals the abstract of release 1.0 line for line, comment
       lines aside (19,065 lines)
   * - Offsets and clocks
     - Four groups and three clocks at SS, TT and FF
   * - Manifest
     - 26 files listed, every checksum matches

Not run in this target: the floorplan check, the spare check on the placed
design, the equivalence checker's proof of the placed netlist and the formal
proofs (all in CI, which passed on the same commit), and the protocol models.
The damaged inputs of the package check were a LEF without lk_flit_last, a
LEF with lk_flit_valid moved 0.144 um, an SDC naming a port that does not
exist, a report with func setup at SS 2.6 ps higher and a report of another
layout; the spare check's were a removed spare, a spare output joined to
logic and a 30 um bound (those three run in CI).
