s23: make signoff of the issue-list records
===========================================

``make signoff`` rebuilt commit d0aa763 (the issue-list records of R49, the
tablefill runs at 40 and 64 lines, the runs at the top of the table, and the
record of k11) from a clean clone beside the locked limits, at the default
thread counts (8, router 8). It ran the unit testbenches, the latency probe
with its three bad inputs, the revision bad case, the bench against release
2.0's RTL with its bad input, the table fill at 64 lines and the grade checks,
then every layout stage from synthesis, the sign-off command at its release
bars, the project's checks with their bad inputs, the pointer spread, the rr\_
band and the package with its check. Two earlier runs of ``make signoff``, of
commits d68145e and 8678421, were stopped partway when the testbench changed,
and their results are not used.

.. code-block:: text

   PASS  linkreset caught the fault (0 s): ERROR at 50.344 ns: port open after lrst_n: lk_flit_ready is 1 at lclk edge 2 after the fall, expected low
   PASS  snapmerge caught the fault (1 s): ERROR at 350.700 ns: snapshot 1: MERGES ahead of WRITES, MERGES 53 with WRITES 83, whose writes hold 52 merged
   PASS  tablefill caught the fault (0 s): ERROR at 1394.700 ns: lookup held requests back at WRITES 34 with mc_cmd_ready low, expected the table to fill to 40 lines first
   PASS  tablefill (0 s)                      (64 lines)
   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   func   setup  SS  27.8 ps  u_extractor.write_step[0]$_DFF_P_  u_extractor.write_count[31]$_DFF_P_
   func   hold   FF   9.4 ps  rr_in_data[236]  u_passthru.stage1[236]$_DFF_P_
   shift  setup  SS 270.0 ps  u_cmd_cdc.g_cmd_word[3].word[1]$_DFF_P_  u_cmd_cdc.cmd_rd_gray[3]$_DFF_P_
   pointer_spread: SS cmd_wr_gray   lclk to mclk, spread   67.6 ps, bound  470.5 ps
   hold_buffers: 4.43% is under 10.0%
   slvt_share: SLVT cells are 2.54% of 58206, at most 25.0%
   clock_tree: SS  staging_write  lclk     9 pins, offset   27.3 ps, target 20, miss    7.3, margin   7.7
   handoff: sdc func ss: setup slack 27.780 ps, sign-off 27.780 ps, difference +0.000 ps
   handoff: sdc func ff: hold slack 9.361 ps, sign-off 9.361 ps, difference +0.000 ps
   handoff: fup.lef: 19065 lines against 19065 of releases/1.0/fup.lef, comment lines aside
   handoff: MANIFEST.tsv: 26 files listed, 26 in the package
   handoff: 7 of 7 parts passed in 51 s

The routed DEF is that of r11 byte for byte (MD5 e10a09ea5d082655c90018bd37aafd21),
so every figure of the layout equals r11's and k11's, and the record check
compares them at 23 of 23. The sign-off command's bench, gate-level
simulation, coverage and default mutant draw ran on this commit's testbench,
with the merge line holding tablefill and the full run the cases at the top
of the table.

Every own check and every bad input passed, and the run ended with
``signoff: PASS, release 2.0`` after 104 minutes (6,212 s), 17 minutes more
than s20, of which the table fill at 64 lines takes about two and the longer
full run the rest of the bench's share. Nothing was skipped.
