k07: a second mutant draw on release 2.0
========================================

The default draw of the sign-off command holds no mutant in the logic that
release 2.0 adds, so the mutant check ran once more on the same RTL with
``--only mutants --seed 7``. The draw put one mutant on RMW_EN's read path,
which the testbench caught, and failed the bar over all modules.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 211 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   19 all caught rtl/fup_regs.v:130: u_regs.rmw_now stuck at 1

The survivors are in logic that releases 1.1 and 1.2 already had, none in
the read-modify-write logic or the revision byte:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 4 (all)
     - u_extractor.stall_count[21] stuck at 1
   * - 5 (all)
     - u_stage_write.pair[3].own_carried stuck at 1 as a multiplexer's select
   * - 8 (all)
     - u_regs.u_sync_snap_m.sync2 inverted
   * - 15 (all)
     - u_hazard.entry_closed[17] stuck at 1 in line_ready
   * - 17 (all)
     - u_hazard.release_hot[33] inverted
   * - 91 (control)
     - bit 29 of u_link_in.flits_count stuck at 0 in its reset branch
   * - 100 (control)
     - u_hazard.entry[36].pending[1] stuck at 0

The sign-off bars apply to the default draw, which passed (27 of 30 and 18 of
20, run k06). These survivors have no better test yet. They are listed as an
open item of release 2.0 in the README.
