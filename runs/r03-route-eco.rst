r03: clean route and timing ECO
===============================

r02 left 18 router violations and hold misses after extraction. The flow now
reverts the two grid and halo changes that had not helped, keeps the macros at
a fixed site phase against the M5 tracks, and adds a scripted ECO stage after
detailed routing. The ECO reads the extracted routes, repairs hold at the slow
and fast corners together, legalizes, and routes the changed nets again.

.. code-block:: text

   drc: 0 violations left by the router
   slack: setup slow lclk worst    24.5 ps
   slack: hold  fast lclk worst    12.2 ps
   slack: hold  fast mclk worst    14.7 ps
   hold buffers: 4682, 380.9 um2, 4.2% of cell area

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Router violations
     - 18
     - 0
   * - Hold WNS at SS / FF (ps)
     - -30.1 / -22.1
     - +30.2 / +12.2
   * - Setup WNS lclk (ps)
     - +58.6
     - +24.5
   * - Cells
     - 55,482
     - 56,866
   * - Utilization
     - not recorded
     - 56.6%

Clock trees at SS: lclk insertion 211 to 230 ps (skew 18.9 ps), mclk 197 to
205 ps (7.5 ps), hclk 93 to 96 ps (2.9 ps). The offsets meet their targets
at SS within 6.1 ps (flit store 77.0 against 80, staging write 53.2 against
50, staging read -6.0 against 0, requests 14.7 against 20). At FF they shrink
with the buffer delays that make them: flit store 43.6 ps and staging write
30.6 ps, which misses the 15 ps window. That stays open.

The earlier figure of clock insertion at 60% of the estimate after
extraction (r02) came from the flow's own report and was not confirmed: the
project's clock check measured 215 ps of lclk insertion on the same layout.

Not run in this record: the hand-off views on this layout, and the project's
clock check at TT.
