s20: the head with the link-port and MERGES fixes, make signoff at the release bars, passed
==========================================================================================

``make signoff`` rebuilt commit bb7956a in a fresh clone beside the locked
limits, with the sign-off command at version 1.6d and the default thread
counts (8, router 8). The commit holds the RTL with the fixes of R48 and R50,
the testbench with the linkreset and snapmerge runs, and the record of run
k10. The routed DEF is byte for byte that of r10 (MD5 8ed1d1c4...). The whole
target took 87 minutes, while the landing checks (``.ci/run``) ran on the same
commit in a second clone beside it and passed in 21 minutes.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   5 passed, 0 failed                      (make bench-probe, with three bad inputs)
   bench-revision-bad: revision 0x01 was caught, as it should be
     PASS  linkreset caught the fault (0 s): ERROR at 50.344 ns: port open after lrst_n: lk_flit_ready is 1 at lclk edge 2 after the fall, expected low
     PASS  snapmerge caught the fault (0 s): ERROR at 350.700 ns: snapshot 1: MERGES ahead of WRITES, MERGES 53 with WRITES 83, whose writes hold 52 merged
   bench-release-2.0-bad: the check failed on slots, as it should
   check-grade: PASS, design.json agrees with grade mission
   check-grade-bad: PASS, the check failed on every bad table
   PASS  gatesim      24 of 24 items passed, 391 s
   PASS  mutants      2 of 2 items passed, 472 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   func   setup  SS  27.3 ps  u_extractor.read_step[0]$_DFF_P_  u_extractor.read_count[30]$_DFF_P_
   func   hold   FF  12.1 ps  u_cmd_cdc.g_cmd_word[14].word[13]$_DFF_P_  u_cmd_cdc.g_cmd_word[13].word[13]$_DFF_P_
   checks: all passed
   checks-bad: every planted fault was caught
   pointer_spread: SS cmd_rd_gray   mclk to lclk, spread   75.0 ps, bound  470.5 ps, lclk skew at sync1  32.9 ps
   pointer-spread: PASS at SS TT FF
   pointer-spread-bad: the tight bound was caught, as it should be
   handoff: sdc shift ss: setup slack 296.002 ps, sign-off 296.002 ps, difference +0.000 ps
   handoff: 7 of 7 parts passed in 42 s
   check-handoff-bad: the planted fault was caught     (six times)
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS, release 2.0

The record check compared the run with runs/signoff.csv as k10 wrote it, and
every figure lies within its 2%. Timing, clocks, offsets, utilization,
spares, hold buffers and SLVT share equal those of r10 and k10. The default
mutant draw caught 27 of 30 and 19 of 20, with the same four survivors as k08
and k10. Coverage stayed at 99.3% of lines and 98.8% of branches. Every run
passed on both netlists from four starts (gatesim). The Gray pointers spread
by at most 75.0 ps at their first synchronizer stage (63.4 ps on r09), far
under the bound of 470.5 ps.

Beside s20, two further mutant draws ran on the same sources (``--only
mutants``): seed 7 caught 28 of 30 and 18 of 20, and seed 11 caught 30 of 30
and 17 of 20, as on the RTL of release 2.0 (run k08). Their survivors are
those that k08 gives reasons for: table entries beyond the 32 in use, the
FLITS bits 23 and 29, the staging writer's pair 3 carry select and the mclk
snapshot request synchronizer.

The target still names release 2.0 in its last line and in the package's
manifest, because the head is not a release. Not run here: the bench at
mclk 1.0 ns (run on the same testbench before the commit, 12 of 12 passed),
the tablefill run, which fails on this RTL (R49), and the seed 23 draw.
