k11: whole sign-off of layout r11 and its record
================================================

The sign-off command ran every check on layout r11 with --record, without
--release, at commit cbf3893 (the issue-list records, with the testbench of
release 2.0's fixes), in a folder of its own. It passed, and wrote the 21
figures of ``runs/signoff.csv`` that the release bars compare with.

.. code-block:: text

   SIGNOFF PASS fup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   func   setup  SS  27.8 ps  u_extractor.write_step[0]$_DFF_P_  u_extractor.write_count[31]$_DFF_P_
   func   setup  SS  35.9 ps  u_hazard.queue_valid[2]$_DFF_P_  u_hazard.queue[15].u_request_gate.u_icg
   func   hold   FF   9.4 ps  rr_in_data[236]  u_passthru.stage1[236]$_DFF_P_
   shift  setup  SS 270.0 ps  u_cmd_cdc.g_cmd_word[3].word[1]$_DFF_P_  u_cmd_cdc.cmd_rd_gray[3]$_DFF_P_
   mutants   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   mutants   control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   coverage  lines    99.371 % (at least 90), 632 of 636 covered
   coverage  branches 98.898 % (at least 90), 359 of 363 covered
   ir        drop/VSS 2.2126 % (at most 3), 15.5 mV at u_stage_write.line[5].u_ram.u_macro

The lookup loop is no longer among the worst paths. The worst setup path is
a counter of the extractor, as at r10, and the third is the wait queue's
clock-gate enable. The worst hold is a pass-through input at FF, 9.4 ps,
2.7 ps under r10's worst. The bench of this run is release 2.0's list
without tablefill, which the next commits add. The four survivors of the
default draw are those of runs k08 and k10, at new line numbers: the command
entry of a read leaving the wait queue (proved without effect at the ports
by the command entry proof), the snapshot request of the register block and
the read-ahead of the extractor (written reasons of k08), and the carry
mask bit 46 (carry mask proof). Nine mutants of the draw fall in the new
records, address list and wait-queue index (14, 19, 25, 29, 100, 106, 107,
108 and 109), and each was caught. The timing audit of the sign-off command ran 37 minutes of
the 41.

.. list-table::
   :header-rows: 1

   * - Figure
     - k10 (r10)
     - k11 (r11)
   * - Setup, worst of both modes at SS (ps)
     - +27.3
     - +27.8
   * - Setup at TT and FF, func (ps)
     - +200.2 / +280.4
     - +194.9 / +275.4
   * - Hold, worst at FF (ps)
     - +12.1
     - +9.4
   * - Synthesized cells
     - 46,126
     - 46,583
   * - Cell area (um2)
     - 9,162.7
     - 9,074.0
   * - Wire length (um)
     - 511,255
     - 490,901
   * - Timed endpoints
     - 57,394
     - 56,440
   * - Power in the workload, TT (mW, estimate)
     - 144.1
     - 143.1
   * - IR drop, worse rail (estimate)
     - 2.21%
     - 2.21%
   * - Mutants caught, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.3%, 98.8%
     - 99.4%, 98.9%
