s19: the head with the stronger testbench, make signoff at the release bars, passed
====================================================================================

``make signoff`` rebuilt commit f5b63304a318 in a fresh clone beside the
locked limits, with an empty home folder, the sign-off command at version
1.6d and the default thread counts (8, router 8). The commit holds the RTL and
layout of release 2.0 with the testbench and reference model of run k08 and
the package check of run k09. The routed DEF is byte for byte that of r09 (MD5
4bdd81f1...). The whole target took 73 minutes.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   5 passed, 0 failed                      (make bench-probe, with three bad inputs)
   bench-revision-bad: revision 0x01 was caught, as it should be
   check-grade: PASS, design.json agrees with grade mission
   check-grade-bad: PASS, the check failed on every bad table
   PASS  gatesim      24 of 24 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   func   setup  SS  44.3 ps  u_extractor.request_addr[79]$_DFFE_PP_  u_hazard.entry[8].pending[1]$_DFF_P_
   func   hold   FF  11.1 ps  u_extractor.request_addr[83]$_DFFE_PP_  u_extractor.request_addr[29]$_DFFE_PP_
   checks: all passed
   checks-bad: every planted fault was caught
   pointer-spread: PASS at SS TT FF
   pointer-spread-bad: the tight bound was caught, as it should be
   handoff: sdc shift ss: read in 38 s, judged messages 0, worst setup slack 299.607 ps, hold 29.274 ps
   handoff: 7 of 7 parts passed in 41 s
   check-handoff-bad: the planted fault was caught     (six times)
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS, release 2.0
   exit 0

The record check compared the run with runs/signoff.csv as renewed from the
same content (power in the workload 144.1 mW, 144.4 before the workload run
gained its backlogs), and every figure lies within its 2%. Timing, clocks,
offsets, utilization, spares, hold buffers and SLVT share equal those of s18,
since the layout is the same. The default mutant draw caught 27 of 30 and 19
of 20 (27 and 18 in s18), with the carry-mask mutant, which the project's
proof shows equivalent, counted a survivor. Coverage stayed at 99.3% of lines
and 98.8% of branches, with the same four lines and branches of the burst
builder's drain count unreached. Every run passed on both netlists from four
starts (gatesim).

The package check's flat reading equals sign-off's at all 12 figures, shift
setup at SS included (299.607 ps, 300.201 in s18). The release target still
names release 2.0 in the package's manifest, and release 2.0 stays commit
d117475 with its own package.

Not run here: the bench at mclk 1.0 ns and the three draws with seeds 7, 11
and 23, which ``make signoff`` does not run (run k08 has them).
