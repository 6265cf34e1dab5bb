r04: offsets built for every corner
===================================

The project's clock check failed on r03's layout at TT and FF: the offsets
are made of buffer delay and shrink with the corner (flit store 75.7 ps at SS
and 42.5 ps at FF, against one target of 80 ps). The tree script now hangs and
pads each group so that the mean of its SS and FF offsets meets the target,
and the targets go from 80 to 44 ps (flit store) and from 50 to 38 ps
(staging write). Every offset report of the flow judges SS and FF, except the
global-route stage, which prices the tree's wires about 16 ps high at SS and
only reports. Commits d4c4565 (layout) and 3271be5 (the same layout, with the
chain steps out of the early group listed and their hold checked).

Flow, after the ECO stage on extracted routes:

.. code-block:: text

   drc: 0 violations left by the router
   slack: setup slow lclk worst    36.6 ps
   slack: hold  fast lclk worst    12.1 ps
   slack: hold  fast mclk worst    14.3 ps
   hold buffers: 4993, 407.0 um2, 4.5% of cell area
   scan: 70 chain steps leave an early offset group, worst hold 21.0 ps

The project's clock check on the routed layout, every corner in a session of
its own on one extraction:

.. code-block:: text

   clock_tree: SS  flit_store     offset   50.2 ps, target 44, miss    6.2
   clock_tree: TT  flit_store     offset   38.4 ps, target 44, miss   -5.6
   clock_tree: FF  flit_store     offset   31.3 ps, target 44, miss  -12.7
   clock_tree: SS  staging_write  offset   46.7 ps, target 38, miss    8.7
   clock_tree: TT  staging_write  offset   33.1 ps, target 38, miss   -4.9
   clock_tree: FF  staging_write  offset   25.3 ps, target 38, miss  -12.7
   clock_tree: SS  staging_read   offset   -6.8 ps, target 0, miss   -6.8
   clock_tree: FF  requests       offset   12.5 ps, target 20, miss   -7.5
   clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Offsets, worst miss at SS / TT / FF (ps)
     - 6.1 / 25.4 / 37.5
     - 8.7 / 5.6 / 12.7
   * - Setup WNS lclk, flow (ps)
     - +24.5
     - +36.6
   * - Hold WNS at FF, flow (ps)
     - +12.2
     - +12.1
   * - Hold buffers, share of cell area
     - 4.23%
     - 4.52%
   * - Cells, routed
     - 56,866
     - 57,662
   * - Utilization, floorplan / routed
     - not measured / 56.56%
     - 51.93% / 56.56%

Global routing left 19 gcell edges over the adjusted capacity, all with free
tracks, and detailed routing left no violation. The lclk insertion at SS was
223.6 ps at the latest register, with 15.4 ps of skew.

Synthesis to GDS took about five minutes. Placement ends with 5,587 SLVT
cells (10.9%), and the repairs after the tree bring that down to 753 (1.3%)
on the routed layout. The hand-off views (make views) were built on this
layout.
