r07: metal-only fix of release 1.2
==================================

r07 is the layout of the release 1.2 change (design plan, section Metal-only
fix of release 1.2), made by ``make rmw-layout`` at commit 5c78a2b on the
routed database of release 1.1, which the unchanged flow rebuilt with its
routed DEF byte for byte that of r06 (MD5 bfc905ae...). The stage moved 54
pins as eco/rmw_connections.tsv lists, which changed the pins of 39 nets, and
routed those 39 nets alone on M2 to M5 with the wiring of every other net
turned into fixed special wiring for the router's session. It ran at 8
threads with the router at 8 and took 28 s. The changed DEF has the MD5
72ff793c..., and a second run gave the same file.

Stage log:

.. code-block:: text

   rmw_edit: 54 connections in eco/rmw_connections.tsv
   rmw_edit: 39 nets changed, their wires removed
   held: 59826 nets made special with 1287378 shapes after 1.4 s
   held: routing on M2 to M5
   held: 1287378 held shapes unchanged
   held: 0 violations, 0 nets without wiring, 0 wiring faults
   held: antennas unchecked, since the kit has no antenna rules
   splice: 0 lines differ outside the 39 listed nets
   check: 0 wiring faults, 0 rule violations after 1.5 s

Spares used: spare_01 sdff0, inv2, inv4, buf2, ao22, nand2, nor2, oai21 and
aoi21 (RMW_EN, the port buffer of ahb_hwdata[1], the clear and read-back, and
read data bit 1), the buf4 of
spare_12, spare_25 and spare_32 (repeaters), spare_36 sdff0, inv2 and sdff1
(the synchronizer) with its nand2 and ao22 (code bit 1), and the ties
spare_01_hi and spare_06_lo for the two inputs of 1.1 logic moved onto a
constant.

Nets rerouted: the 17 new nets rmw_*, the existing nets _012652_, _026407_,
_026428_, _026457_, _026468_, _026478_, _028814_, _032222_, _032234_,
_032236_, ahb_hwdata[1] and port_net14, the clock leaves clknet_leaf_13_hclk
and clknet_leaf_105_mclk, and the tie nets of spare_01 (lo, hi), spare_06,
spare_12, spare_25, spare_32 and spare_36 (lo, hi). Their new wiring is 94,
121, 288 and 91 um on M2 to M5, with 194, 254, 134 and 85 vias from V1 to V4.

Layers changed: M1 (the tie nets' stubs, which are gone, and the V1 landings
on spare pins), V1 to V4 and M2 to M5. Held: V5 to M9 and the pads, as the
fix's sign-off configuration lists them.

.. list-table::
   :header-rows: 1

   * - Net
     - 1.1 (um, pins)
     - 1.2 (um, pins)
   * - clknet_leaf_13_hclk
     - 21.1, 21
     - 26.0, 22
   * - clknet_leaf_105_mclk
     - 22.3, 25
     - 23.8, 27
   * - _026468_ (word not 0)
     - 29.9, 11
     - 48.8, 11
   * - _026407_ (CTRL decode)
     - 8.5, 6
     - 32.0, 7
   * - port_net14 (ahb_hresetn)
     - 1.3, 2
     - 29.5, 3
   * - ahb_hwdata[1], to the new port buffer
     - none, 0
     - 27.0, 1
   * - rmw_ctrl, rmw_ctrl_r1, rmw_ctrl_r2, rmw_ctrl_r3 (RMW_EN and its
       repeaters)
     - none
     - 52.6, 49.4, 52.3, 27.8

Two partial runs of the fix's sign-off configuration on this layout passed
every check they held. The first (``--only`` the logic, layout, decks and
timing groups) passed 20 checks, among them equiv (the changed netlist
against the patched RTL resynthesized), rtl, crossings (10 of 10, with the
new synchronizer), frozen (14 of 14: base layers, pins, pin order, outline
and the held layers), electrical (13 of 13), slack (42 of 42), clocks, drc
and lvs, with antenna not applicable; cells_added, cells_removed,
cells_resized and cells_moved were 0 and nets_rerouted 39. The second
(``--only design,bench,faults,gatesim,power,ir``) passed the patched
testbench on the RTL and, from four starts each, on the patched RTL
resynthesized and on the changed netlist (gatesim 24 of 24), the three
planted faults of the change (3 of 3), power and IR drop. Setup is +25.6 ps
(func, SS) and hold +9.1 ps (FF), as in 1.1.

The project's checks on the layout (``make rmw-checks``,
``make rmw-leaf-hold``, ``make rmw-pointer-spread``) passed: hold buffers
4.37% and SLVT 1.49% as in 1.1, scan shift through the 16 chains, the
four-state reset check on the patched RTL, and the spare check with the
connection table. They were first run on the layout before the port buffer
was added; the figures below are those of run s15, which rebuilt this layout
from a clean clone and ran them all again, and which run s16 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (1.1)
     - r07 (1.2, in s15)
   * - hclk insertion at SS / TT / FF (ps)
     - 95.4 / 68.9 / 55.0
     - 95.5 / 69.1 / 55.2
   * - hclk skew at SS / TT / FF (ps)
     - 2.5 / 2.3 / 2.6
     - 2.2 / 2.5 / 2.7
   * - lclk and mclk insertion and skew, offsets (worst miss, least margin)
     - 217.3 and 189.4 ps at SS, skew at most 22.9 ps, 6.2 and 8.8 ps
     - unchanged; no group moves by more than 0.1 ps
   * - Hold at FF on clknet_leaf_105_mclk / clknet_leaf_13_hclk (ps)
     - 21.6 / 20.8
     - 20.0 / 19.1
   * - Hold at FF into spare_01_sdff0 / spare_36_sdff1 (ps)
     - none
     - 16.6 / 28.4
   * - Pointer spread, worst at SS / TT / FF (ps)
     - 65.9 / 43.2 / 30.3
     - 66.4 / 43.9 / 31.0
   * - Spare distance, placement / unused spares left (um)
     - 37.6 / 37.6
     - 37.6 / 45.9

The pointer spread reads 0.5 to 0.8 ps higher on every pointer because the
changed database is read from a DEF, not from the flow's own database. 1.1
read through its DEF the same way gives 1.2's figures exactly at all three
corners, so the change itself moves no pointer.

What failed on the way. The first connection table left the OAI21's unused
input A2 on the cluster's high tie, which made the gate a plain NAND of
word-not-0 and dropped the read value of bit 1 for every other word. The
equivalence checker found the difference at ahb_hrdata[1], and a row moves
A2 to the low tie. The first layout of the change drove the AO22
straight from ahb_hwdata[1], which 1.1 does not read and so gave no port
buffer, and the sign-off command's electrical check failed it (port_buffers:
ahb_hwdata[1] meets logic with no buffer). spare_01_buf2 now buffers the
port, and electrical passed 13 of 13. A first routing range of M1 to M4 left a ring of M1 wire
on one tie net, so the range starts at M2. The unused spares leave 45.9 um
at the west edge near y = 67 um, where spare_01 was the only cluster within
40 um, beyond the plan's bound, which the placement itself still meets; the
spare check reports it for the next fix.

Not checked: antennas, since the kit's LEF has no antenna rules; the new
wiring's DRC beyond the router's own rules is left to the sign-off DRC deck
in s15.
