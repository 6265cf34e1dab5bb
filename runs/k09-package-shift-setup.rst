k09: the package's shift setup at SS against sign-off
=====================================================

On layout r09 (routed DEF MD5 4bdd81f1...) the package check read shift
setup at SS 300.201 ps, where sign-off reads 299.607 ps. The other 11 figures
were equal. Sign-off's worst shift path at SS starts at a command word of the
command FIFO (lclk) and ends at the read pointer's Gray register (mclk), under
the 941 ps crossing bound. The flat reading's starts at that Gray register
and ends at its synchronizer, under the 470.5 ps pointer bound, and is
sign-off's second path.

.. code-block:: text

   Sign-off, shift SS, setup.rpt (ns)
   Startpoint: u_cmd_cdc.g_cmd_word[3].word[0]$_DFF_P_
   Endpoint: u_cmd_cdc.cmd_rd_gray[3]$_DFF_P_
                                 0.9410    0.9410   max_delay
                                            0.2996   slack (MET)
   Startpoint: u_cmd_cdc.cmd_rd_gray[4]$_DFF_P_
   Endpoint: u_cmd_cdc.u_cmd_rd_sync.sync1[4]$_DFF_P_
                                 0.4705    0.4705   max_delay
                                            0.3002   slack (MET)

   Package read flat, kit's sequential views as shipped
   report_checks -path_delay max -through [get_pins {u_cmd_cdc.g_cmd_word[3].word[0]$_DFF_P_/QN}] -unconstrained
   No paths found.

The package of r09 was read flat at shift SS with one ingredient at a time
swapped for sign-off's own: the parasitics (SS.spef of the run folder), the
SDC as sign-off read it (effective.sdc), the netlist with taps and fill
(final.v), and sign-off's copies of the kit's sequential views. Only the
sequential views moved the figure. The package flow's own copies of those
views give the same figure.

.. list-table:: shift, SS, worst slack (ps)
   :header-rows: 1

   * - Reading
     - Setup
     - Hold
   * - Package, kit's sequential views as shipped
     - 300.201
     - 29.274
   * - Sign-off's SPEF, or its SDC, or its netlist
     - 300.201
     - 29.274
   * - Sign-off's copies of the sequential views
     - 299.607
     - 29.274
   * - Sign-off
     - 299.607
     - 29.274

Diagnosis:

* The kit's clock gates (ICG*) have three arcs from CLK to GCLK: one without
  a condition, which carries both edges, one falling arc under
  ``(ENA) + (!ENA * SE)`` and one under ``(!ENA * !SE)``. Every gate in the
  block takes scan_en at SE. With scan_en at 1 the first condition is always
  true, and the timer then disables the unconditional arc
  (report_disabled_edges gives ``CLK GCLK constant SE=1``), so no rising edge
  passes an open gate.
* The 104 gates clock 5,168 registers, among them the 1,120 flip-flops of the
  command words, each word behind a gate of its own
  (u_cmd_cdc.g_cmd_word[i].u_gate). At shift SS the flat reading timed
  18,083 setup endpoints against 29,311 with the condition taken off. In
  func mode scan_en is 0, and both readings time 29,279.
* The package's SDC files were already written from copies without the
  condition, so their budgets were right. The check read them with the kit's
  views as shipped, and so would a chip that followed the integration notes.
  Releases 1.1 and 1.2 agreed at all 12 figures, so none of their worst
  paths touches a gated register.

Fix: the package check copies the kit's sequential views into its work folder
and drops the condition from the combinational GCLK arc alone, one line for
each of the 10 gate cells of a view, as sign-off's copies do (commit
a5fed3d). It fails when a view's count differs, and a new case of
``make check-handoff-bad`` plants a view whose gates carry another condition
(commit fca108f). The package's README.txt (commit 78dea48) and the
integration notes, section Hand-off package, tell you to read the kit's gates
the same way for flat shift timing.

The 12 figures of the package check before and after the fix, against the
sign-off run of r09:

=====  ======  ===========================  =========================
Mode   Corner  Setup, before / after /      Hold, before / after /
               sign-off (ps)                sign-off (ps)
=====  ======  ===========================  =========================
func   SS      44.289 / 44.289 / 44.289     29.274 / 29.274 / 29.274
func   TT      198.296 / 198.296 / 198.296  17.667 / 17.667 / 17.667
func   FF      275.895 / 275.895 / 275.895  11.147 / 11.147 / 11.147
shift  SS      300.201 / 299.607 / 299.607  29.274 / 29.274 / 29.274
shift  TT      360.975 / 360.975 / 360.975  17.667 / 17.667 / 17.667
shift  FF      391.914 / 391.914 / 391.914  11.147 / 11.147 / 11.147
=====  ======  ===========================  =========================

After the fix, ``make handoff`` rebuilt the package from r09 with every
layout stage up to date (routed DEF MD5 still 4bdd81f1...). ``make
check-handoff`` then passed with the figures above, read against the report
of a whole sign-off run of r09 that gave SIGNOFF PASS, and ``make
check-handoff-bad`` caught all six planted faults.

Not checked:

* The check still compares worst slacks alone. With a third of the shift
  endpoints untimed it passed, since the gap stayed inside 1 ps, and a
  reading that times fewer paths than sign-off can pass it again.
* The package flow's own copies drop the condition from the gates' pulse
  width checks and power groups too (four lines a cell, against sign-off's
  one). Setup and hold do not depend on them, and pulse width was not
  compared.
* Only shift SS was swapped one ingredient at a time. The packages of
  releases 1.1 and 1.2 were not read again.
* ``make signoff`` was not run, and the sign-off command was not run from
  this work tree.
