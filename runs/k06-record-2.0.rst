k06: whole sign-off of layout r09 and the record of release 2.0
================================================================

The sign-off command ran every check on layout r09 with --record, without
--release, from a configuration equal to ``signoff/fup.toml`` but for the
paths of the layout's files, which lay in a second build folder while run k05
still read the first. The flow later rebuilt r09 in the usual folder from the
committed scripts, and its routed DEF has the same MD5 (4bdd81f1...).

.. code-block:: text

   SIGNOFF PASS fup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   func   setup  SS  44.3 ps  u_extractor.request_addr[79]$_DFFE_PP_  u_hazard.entry[8].pending[1]$_DFF_P_
   func   hold   FF  11.1 ps  u_extractor.request_addr[83]$_DFFE_PP_  u_extractor.request_addr[29]$_DFFE_PP_
   shift  setup  SS 299.6 ps  u_cmd_cdc.g_cmd_word[3].word[0]$_DFF_P_  u_cmd_cdc.cmd_rd_gray[3]$_DFF_P_

The record renews the 21 figures of release 1.1's run k04 (review finding
R35), and the rows of release 1.2's configuration, which the head no longer
holds, were taken out of the file. The release run's record check compares
its figures with these.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (s16)
     - 2.0 (k06)
   * - Setup, worst of both modes at SS (ps)
     - +25.6
     - +44.3
   * - Setup at TT and FF, func (ps)
     - +201.9 / +281.3
     - +198.3 / +275.9
   * - Hold, worst at FF (ps)
     - +9.1
     - +11.1
   * - Synthesized cells
     - 45,910
     - 46,327
   * - Routed cells
     - 58,162
     - 58,662
   * - Power in the workload at TT, of which macros (mW, estimate)
     - 144.2 / 119.9
     - 144.4 / 119.9
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 99.3% / 98.8%
     - 99.3% / 98.8%

The package check read the package of r09 against this report: flat timing
equals sign-off's at 11 of 12 figures, and reads shift setup at SS 0.594 ps
above it (300.201 against 299.607 ps), inside the 1 ps allowed. The worst
shift path of sign-off runs from a command word to the read pointer's Gray
register, and the flat reading's from that register to its synchronizer. The
cause was not traced.
