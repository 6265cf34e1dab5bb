s08: make signoff at the commit of the carry mask proof, passed
================================================================

`make signoff` rebuilt commit e2ed2be in a fresh clone beside the locked
limits, with the sign-off command at version 1.6d. Since s07 only the
documents, the landing checks and the new carry mask proof had changed, so
the run confirms that the sign-off still passes from a clean checkout at the
head of the repository. The routed DEF is byte for byte that of r04 and s05
to s07 (MD5 079ad8e2...), and the whole target took 43 minutes.

.. code-block:: text

   SIGNOFF PASS fup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: all passed
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - s08
   * - Setup slack, worst of func and shift at SS, TT and FF (ps)
     - +48.1 (func, SS)
   * - Hold slack, worst (ps)
     - +11.3 (func and shift, FF)
   * - Static IR drop, VDD / VSS
     - 2.24% / 2.24%
   * - Power in the workload at TT (mW)
     - 145.8, of which macros 120.0
   * - Mutants caught, all / control logic
     - 27 of 30 / 18 of 20
   * - Offsets, worst miss (ps)
     - 12.7 at FF (flit store and staging write)
   * - Insertion at SS, lclk / mclk / hclk (ps)
     - 223.6 / 207.9 / 93.5
   * - Skew at SS, lclk / mclk / hclk (ps)
     - 15.4 / 10.3 / 1.9

Every figure equals s07's. The record check compared them with the recorded
figures of s05 and passed. Not run in this record: the hand-off views, which
r04 built on the same layout.

Worst paths
-----------

The three worst setup and hold paths of each mode over SS, TT and FF, read
after the run from its timing reports with ``flow/worst_paths.py``:

.. code-block:: text

   func   setup  SS    48.1 ps  u_extractor.request_addr[25]         u_hazard.entry[33].pending[0]
   func   setup  SS    49.0 ps  u_extractor.request_addr[25]         u_hazard.entry[18].pending[1]
   func   setup  SS    49.0 ps  u_extractor.request_addr[25]         u_hazard.entry[34].pending[1]
   func   hold   FF    11.3 ps  u_hazard.queue[14].ready             u_hazard.queue_valid[15]
   func   hold   FF    11.9 ps  u_cmd_cdc.g_cmd_word[15].word[24]    u_cmd_cdc.g_cmd_word[8].word[24]
   func   hold   FF    12.2 ps  u_hazard.issue_head[0]               u_hazard.issue_head[1]
   shift  setup  SS   282.5 ps  u_cmd_cdc.g_cmd_word[3].word[1]      u_cmd_cdc.cmd_rd_gray[3]
   shift  setup  SS   292.4 ps  u_cmd_cdc.g_cmd_word[3].word[1]      u_cmd_cdc.cmd_rd_gray[2]
   shift  setup  SS   319.7 ps  u_cmd_cdc.g_cmd_word[3].word[1]      u_cmd_cdc.cmd_rd_bin[3]
   shift  hold   FF    11.3 ps  u_hazard.queue[14].ready             u_hazard.queue_valid[15]
   shift  hold   FF    11.9 ps  u_cmd_cdc.g_cmd_word[15].word[24]    u_cmd_cdc.g_cmd_word[8].word[24]
   shift  hold   FF    12.2 ps  u_hazard.issue_head[0]               u_hazard.issue_head[1]

The critical path is the hazard tracker's lookup: a request address compared
with the table entries, into an entry's pending count. The worst hold paths
of both modes end on scan inputs of the hazard tracker's and the command
FIFO's registers at FF.
