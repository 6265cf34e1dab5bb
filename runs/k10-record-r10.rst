k10: whole sign-off of layout r10 and its record
================================================

The sign-off command ran every check on layout r10 with --record, without
--release, at commit 44e533f (the fixed RTL with the linkreset and snapmerge
tests), in a folder of its own. It passed, and wrote the 21 figures of
``runs/signoff.csv`` that the release bars compare with.

.. code-block:: text

   SIGNOFF PASS fup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   func   setup  SS  27.3 ps  u_extractor.read_step[0]$_DFF_P_  u_extractor.read_count[30]$_DFF_P_
   func   hold   FF  12.1 ps  u_cmd_cdc.g_cmd_word[14].word[13]$_DFF_P_  u_cmd_cdc.g_cmd_word[13].word[13]$_DFF_P_
   shift  setup  SS 296.0 ps  u_cmd_cdc.cmd_rd_gray[0]$_DFF_P_  u_cmd_cdc.u_cmd_rd_sync.sync1[0]$_DFF_P_
   note: survivor 0 (all): rtl/fup_hazard.v:344: bit 0 of a constant inverted in 'leave_any ? 6'd0 : head_entry'
   note: survivor 5 (all): rtl/fup_regs.v:124: u_regs.snap_req stuck at 0 in 'h_l_ack == snap_req'
   note: survivor 21 (all): rtl/fup_stage_write.v:114: u_stage_write.carry_if_part[46] stuck at 1
   note: survivor 97 (control): rtl/fup_extractor.v:131: '~window_more' stuck at 1

The four survivors of the default draw are those of run k08 (the command
entry and carry mask proofs show two of them equivalent, and the other two
have the written reasons of k08). The package was built from r10 and read
back against this run's report: 7 of 7 parts passed, and its flat timing
equals sign-off's at all 12 figures to 0.001 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (k06, r09)
     - k10 (r10)
   * - Setup, worst of both modes at SS (ps)
     - +44.3
     - +27.3
   * - Setup at TT and FF, func (ps)
     - +198.3 / +275.9
     - +200.2 / +280.4
   * - Hold, worst at FF (ps)
     - +11.1
     - +12.1
   * - Synthesized cells
     - 46,327
     - 46,126
   * - Cell area (um2)
     - 9,131.3
     - 9,162.7
   * - Wire length (um)
     - 496,850
     - 511,255
   * - Power in the workload, TT (mW, estimate)
     - 144.4 (144.1 with the workload's backlogs of k08)
     - 144.1
   * - Mutants caught, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.3%, 98.8%
     - 99.3%, 98.8%
