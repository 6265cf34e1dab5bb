r08: first layout of release 2.0
================================

r08 is the first layout of the release 2.0 sources: the RTL with the
read-modify-write command of release 1.2 and the revision tie cells, the
constraints read from the grade table, and the spare stage with two clusters
at each of the register block's and the classification's sites. The outline,
pins, pin order and power grid are those of release 1.0. The flow ran at 8
threads with the router at 8.

Flow:

.. code-block:: text

   spares: fix site regs at 11.0 79.6 um, median of 460 flip-flops
   spares: fix site burst at 70.6 25.3 um, median of 8 flip-flops
   spares: 35 lattice points and 20 region and fix-site points, 47 kept, 0 without a legal spot, 8 over empty core
   spares: revision tie cells at 7.128 78.840 um, 13 loads around 7.1 79.0 um
   utilization: 52.45% lies within 51.5% to 52.5%
   slack: lclk          -21.0 ps        (detailed placement, ideal clocks)
   drc: 0 violations left by the router
   slack: setup slow lclk worst    14.5 ps
   slack: hold  fast lclk worst    13.5 ps

A first placement with the classification's site taken over its counters as
well put that site at the west edge beside the register block, because the
CMD_WRM counter sits by the register block's read multiplexer. The site now
takes the kind registers alone (read_kind, out_kind, kind_last), which lie by
the burst builder at the south.

The spare check failed on this layout. A repair buffer at the north-east
corner, at (178.6, 131.4) um, lay 53.2 um from a spare of every kind, against
the bound of 40 um (37.6 um in release 1.1). The density filter of the spare
stage drops a lattice point where the placed cells around it are sparse, and
on this placement it dropped eight points against five in release 1.1, among
them one near that corner. Both fix sites failed with it, with 53.2 um before
any cluster was counted as used, so their own clusters were not the cause.

The fix is a fill step in the spare stage: it adds a cluster at the nearest
legal spot to the cell farthest from every cluster centre, until every placed
cell is within 32 um of a centre (design plan, section Release 2.0). r09 is
the layout with it.

The sign-off command ran on this layout without --release (run k05) and was
stopped in its timing audit, once r09 had replaced the layout. Every group
that had finished passed: lock, placement, size, structure, design, grid,
equiv, crossings, bench, macros, coverage, rtl, lvs, parasitics, electrical,
slack, corners, routing, gatesim, drc, mutants, power and ir. The mutants were
27 of 30 and 18 of 20 in control logic, with the five survivors of release
1.1 (design plan, section Verification).
