s11: make signoff with the release bars and the hand-off package, passed
=========================================================================

`make signoff` rebuilt commit a117cab in a fresh clone beside the locked
limits, with the sign-off command at version 1.6d. Since s10 the target runs
the command with ``--release``, then builds the hand-off package from the
routed database (``make handoff``) and reads it back (``make check-handoff``),
with the package's damaged copies and the broken scan chain as bad inputs. The
layout inputs are unchanged, so the routed DEF is byte for byte that of r05,
s09 and s10 (MD5 bda7ee4a...). The whole target took 66 minutes, of which the
command took 44 and the package with its checks about 9.

.. code-block:: text

   PASS  sdc          24 of 24 items passed, 2631 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   pointer-spread: PASS at SS TT FF
   handoff: 5 of 5 parts passed in 59 s
   handoff: PASS
   check-handoff-bad: the planted fault was caught
   check-handoff-bad: the planted fault was caught
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS

Every figure of the command and of the project's checks equals s09's: setup
+33.8 ps (lk_flit_valid to u_link_in.returns_due[5], func, SS), hold +10.4 ps
(FF), power 144.2 mW of which macros 119.9 mW and IR drop 2.21% (estimates),
die area 24,993 um2, 57,409 routed cells, hold buffers 4.64%, SLVT 1.84%,
utilization 51.98% at the floorplan, insertion 214.8 / 192.8 / 91.1 ps at SS,
worst offset miss 6.4 ps with at least 8.6 ps of margin, and a pointer spread
of at most 66.0 ps.

Hand-off package
----------------

The package holds 21 files (638 MB) with a manifest of commit a117cab and a
clean work tree. Its check read it back as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Pins
     - 2,372 signal pins and the supplies VDD and VSS agree in name and
       direction in the LEF, the netlist and all six Liberty views
   * - Constraints
     - Both SDCs read on fup.v with each corner's SPEF without a judged
       message. Worst slack, func: setup +36.4 ps at SS, hold +10.5 ps at FF
   * - Liberty
     - Every view times the one-cell harness. Setup checks per view: lclk 515,
       mclk 546, hclk 21 in func and 526, 550, 22 in shift, where the scan
       inputs are timed. A 5% chip derate moves an endpoint's slack by up to
       21.66 ps at SS, and none moves with the derate set back to 1.0 on the
       block's cell
   * - Offsets and clocks
     - Four groups and three clocks at SS, TT and FF, as measured by the
       clock check on the package's parasitics
   * - Manifest
     - 21 files listed, every checksum matches

The flat reading of the package differs a little from the command's own
(setup +36.4 against +33.8 ps at SS, hold +10.5 against +10.4 ps at FF). It
times the written netlist with one SPEF in the open timer, with the SDC's
reference pins fixed at one register per clock, and which of these moves the
figure has not been traced. The layout tool's own extraction
was not used for the package: read in the open timer it put the latest lclk
register at 222.1 ps at SS, against 214.8 ps from the open extractor that
sign-off runs.

Not run in this target: the floorplan check and the formal proofs (both in
CI), ``make unit`` and ``make bench-probe``.
