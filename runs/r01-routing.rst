r01 and r02: first detailed routes
==================================

The first route of the placed design (p06) through clock trees (c01) and
global route (g01) left 680 router violations, mostly M4 spacing, shorts and
line ends on the pin columns of the flit-store macros, and extraction refused
the layout (RCX-0577, 152 shorts).

Two changes aimed at the pin columns did not help: removing grid vias within
2 um of the macro pins (661 left) and a 2 um halo on the pin side (660 left).
The violations sat where the nearest M5 track lay 0.042 to 0.048 um outside a
macro's pin edge, which the router used and could not finish. Placing every
macro at a fixed site phase against the M5 tracks took the count from 660 to
18 (r02). The rest are M1 to M3 spacing at six spots near macro corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations
     - lclk / mclk / hclk setup WNS (ps)
     - Hold WNS at SS / FF (ps)
     - Offsets flit store / staging write / staging read / requests (target 80 / 50 / 0 / 20)
   * - g01
     - not routed
     - +13.1 / +252 / +459
     - +10 / +10
     - +7.3 / +11.5 / -2.6 / +1.7 off target
   * - r02
     - 18
     - +58.6 / +346.7 / +632.8
     - -30.1 / -22.1
     - 37.6 / 31.8 / -25.3 / 6.2

After extraction the clock insertion came to about 60% of the estimate at
global route (lclk mean 146 ps against 235 ps), while the offset groups'
small trees shrank less. The offsets therefore lost up to 42 ps against their
targets, and hold missed by up to 30 ps on about 500 endpoints. The next run
calibrates the clock wire RC to the extracted figures and repairs hold in a
scripted ECO on the routed database.

Not run: GDS, sign-off and the hand-off views.
