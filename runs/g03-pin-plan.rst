g02 and g03: pins placed by data flow
=====================================

Until now only the rr\_ bus had designed places. The pin placer put the other
ports before any cell was placed, and it packed lk_flit_data and mc_wdata into
one 49 um band west of the rr\_ band (x = 77.6 to 126.8 um) in name order
(mc_wdata[9], [99], [98] and so on). The port registers of every lane then
had to reach all eight macros of their row. Run g02 is the commit 630c06b
taken to global routing with that plan. Its overflow lay in two places: 13 of
the 19 gcell edges left after repair were on the south edge under that band
(x = 93 to 111 um, y < 7 um), all horizontal and crossed by mc_wdata nets, and
the other six at the pin edge of flit-store macro 3 and just below it.

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:26 usage:27 congestion:1
   	bbox = (93.4800, 0.5700) - (94.0500, 1.1400) on Layer -

The pins script now gives every port its place and uses the pin placer for
none. Each 64-bit lane is centred on the data edge of the macro that holds it
(lane k of lk_flit_data on flit-store macro k, lane k of mc_wdata on staging
macro k, mc_wmask on the enable macro). Lanes under the rr\_ band, or within
2 um of it, are pushed west. The clock, reset and control pins of the north
and south edges go between lanes 3 and 4, and the AHB and scan pins are
centred on the west and east edges. The pins stage now runs after macro
placement, which reads no pin, so the lanes follow the macros as placed. The
script writes the plan to flow/pin_plan.tsv (make pin-plan). The pins stage
stops where a pin differs from that table, and the floorplan check compares
every pin of the placed design with it. Run g03 is that change (commit
7fbd5c2) on the netlist of 630c06b.

.. code-block:: text

   pins: lk_flit_data lane 7 x = 120.780 to 126.828 um, macro data edge at 139.710 um
   pins: mc_wmask           x = 120.780 to 126.828 um, macro data edge at 148.782 um
   [INFO GRT-0018] Total wirelength: 612554 um
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   slack: setup slow lclk worst    10.2 ps, total      0.0 ps over 0 ends
   slack: setup slow mclk worst   311.3 ps, total      0.0 ps over 0 ends
   utilization: 51.93% of the core by cells and macros as placement starts, 53.56% as placed
   pins: 0 away from the pin plan
   FAIL pin mc_cmd_ready at (81.468, 0.042) on M5, planned at (81.324, 0.042) on M5

The last line is the floorplan check on its new bad input, with mc_cmd_ready
moved three tracks along the south edge.

.. list-table::
   :header-rows: 1

   * - Figure at global routing
     - g02, placer's plan
     - g03, designed plan
   * - Wire length, first route (um)
     - 650,459
     - 612,554
   * - Gcell edges over the adjusted capacity, first route / after repair
     - 39 / 19
     - 14 / 8
   * - Of these after repair, on the south edge
     - 13
     - 0
   * - Tightest window of the first route
     - 99% at (95.8, 54.7) um
     - 108% at (58.1, 57.0) um
   * - Setup WNS lclk, before / after repair (ps)
     - +8.8 / +23.2
     - +12.5 / +10.2
   * - lclk ends within 60 ps, after repair
     - 1,076
     - 465
   * - Setup WNS mclk (ps)
     - +242.3
     - +311.3
   * - Hold WNS at FF (ps)
     - +11.2
     - +10.1
   * - Wire of the mc_wdata and mc_wmask output registers to their pins (um)
     - 7,652
     - 2,160
   * - Cells
     - 56,600
     - 55,704

The congestion heat maps, drawn by the open router on the DEF of each run,
show why. In g02 a dark column runs from the north edge down through the
middle of the die to the south edge under the packed band, and the band along
the south edge under the staging row is full. In g03 both are gone, the mean
use of the gcells within 15 um of the south edge falls from 61% to 54% and of
the north band from 51% to 45%, and the use left is spread over the middle of
the die. The eight edges left in g03 are at the pin edges of flit-store macros
3 and 4. The designed plan is kept: it saves 5.8% of wire and more than half
of the overflow, and gives mclk 69 ps more.

lclk ends 13 ps lower after repair, on the merge counter of the hazard
tracker, which is reached by no port. Its worst path has 33 ps of clock skew
against it. Fewer lclk ends lie within 60 ps of failing than in g02, though
more lie within 30 ps (49 against 21). At detailed placement, with ideal
clocks, lclk was at -93.1 ps (g02 +44.4 ps) on a path from the table entries
to the issue list of the hazard tracker, which the repair after the clock
trees closed (+30.3 ps). The tightest window of g03 lies in the hazard tracker too.

Not run in this record: detailed routing, the ECO and the sign-off of g03,
the project's checks on it, and the hand-off views, which still carry the
pins of r04. The lane order has not been agreed with the link layer and the
memory controller.
