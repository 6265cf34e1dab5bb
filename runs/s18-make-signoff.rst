s18: release 2.0, make signoff at the release bars, passed
==========================================================

`make signoff` rebuilt commit d117475ad1cde96f53524249efef89537093ff61 in a
fresh clone beside the locked limits, with an empty home folder, the
sign-off command at version 1.6d and the default thread counts (8, router 8).
The target ran the unit testbenches, the latency probe, the RMW run on a
revision below 2 and the grade table's checks, rebuilt the layout from the
committed files, and judged it with the sign-off command at its release bars,
the project's checks and their bad inputs, the pointer spread and its bad
input, and the package with its check and its damaged inputs. The routed DEF
is byte for byte that of r09 (MD5 4bdd81f1...). The whole target took 101
minutes, of which the command took 50, while a local CI run shared the
machine for its first half.

.. code-block:: text

   7 passed, 0 failed                      (make unit)
   3 passed, 0 failed                      (make bench-probe)
   bench-revision-bad: revision 0x01 was caught, as it should be
   check-grade: PASS, design.json agrees with grade mission
   check-grade-bad: PASS, the check failed on every bad table
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   func   setup  SS  44.3 ps  u_extractor.request_addr[79]$_DFFE_PP_  u_hazard.entry[8].pending[1]$_DFF_P_
   func   hold   FF  11.1 ps  u_extractor.request_addr[83]$_DFFE_PP_  u_extractor.request_addr[29]$_DFFE_PP_
   checks: all passed
   checks-bad: every planted fault was caught
   pointer-spread: PASS at SS TT FF
   pointer-spread-bad: the tight bound was caught, as it should be
   handoff: 26 files listed in build/handoff/MANIFEST.tsv, release 2.0, commit d117475ad1cd, work tree clean
   handoff: 7 of 7 parts passed in 67 s
   check-handoff-bad: the planted fault was caught     (five times)
   chain-map-bad: the broken chain was caught, as it should be
   signoff: PASS, release 2.0
   exit 0

The report was written with the release bars (release true, nothing left
unrun), and the record check compared its figures with those of run k06,
which it equals. Every figure of the command and of the project's checks
equals that of r09 and k06: setup +44.3 ps at SS, hold +11.1 ps at FF, setup
at TT and FF +198.3 and +275.9 ps, 46,327 cells synthesized and 58,662 routed
with 714 spares, utilization 52.48%, spare coverage 31.8 um and 36.5 um at
the fix sites, revision 0x03 from 8 tie pairs, insertion 224.2, 196.8 and
87.2 ps at SS, worst offset miss 8.2 ps with 6.8 ps of margin, pointer spread
at most 63.4 ps, hold buffers 5.14%, SLVT 3.52%, 12,707 scan flip-flops on 16
chains, power 144.4 mW of which macros 119.9 mW and IR drop 2.22%
(estimates), mutants 27 of 30 and 18 of 20, coverage 99.3% of lines and
98.8% of branches.

The package's flat timing equals sign-off's at 11 of its 12 figures and reads
shift setup at SS 0.594 ps above it, as on r09 (run k06). The check allows
1 ps, and the cause is not traced. This run makes commit d117475 release 2.0.
