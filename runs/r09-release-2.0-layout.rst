r09: layout of release 2.0
==========================

r09 is r08 with the fill step of the spare stage (design plan, section
Release 2.0). The stage added four fill clusters, one of them at the
north-east corner that r08 left 53.2 um from every spare, and the layout has
51 clusters of 14 cells. The flow ran at 8 threads with the router at 8. Its
routed DEF has the MD5 4bdd81f1...; a second run of the spare to GDS stages,
after the reasons in the offset table had been rewritten, gave the same file.

Flow:

.. code-block:: text

   spares: fill point at 178.5 131.2 um for a cell 51.3 um from every cluster
   spares: fill point at 93.2 131.2 um for a cell 39.8 um from every cluster
   spares: fill point at 162.3 2.2 um for a cell 36.0 um from every cluster
   spares: fill point at 28.2 3.2 um for a cell 32.9 um from every cluster
   spares: every placed cell within 31.2 um of a cluster centre, 4 fill points
   spares: 51 clusters of 14 cells, 714 cells, 94.4 um2, 0.40% of the core
   utilization: 52.48% lies within 51.5% to 52.5%
   slack: lclk          -21.0 ps        (detailed placement, ideal clocks)
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   drc: 0 violations left by the router
   slack: setup slow lclk worst    32.2 ps
   slack: hold  fast lclk worst    11.4 ps
   hold buffers: 5816, 469.2 um2, 5.1% of cell area

The offset targets were derived again from this placement with ideal clocks
(``make offset-basis``). The figures support the targets of release 1.1,
which stay, and the offset table now quotes them:

.. code-block:: text

   offset_basis: flit_store    hold at FF on 512 of 576 write inputs within 25 ps of zero, worst -2.4 ps
   offset_basis: staging_write hold at FF on 1009 of 1215 write inputs within 25 ps of zero, worst -5.8 ps
   offset_basis: flit_store    read address setup at SS, worst 76.9 ps
   offset_basis: staging_read  row read setup at SS, worst 387.0 ps
   offset_basis: staging_read  read address hold at FF, worst 58.5 ps
   offset_basis: requests      setup at SS out of 130 registers 10.1 ps, into them 66.0 ps, 44 ends under 75 ps

The project's checks on the routed layout all passed:

.. code-block:: text

   utilization: PASS                                   52.48% at the floorplan, 57.08% routed
   hold_buffers: 5.14% is under 10.0%
   slvt_share: SLVT cells are 3.52% of 58662, at most 25.0%
   spares: revision 0x03 from 8 tie pairs
   FIGURE spare_distance_um 31.8
   spares: fix site regs at (11.0, 79.6) uses spare_00 (regs point, 4.1 um away), worst ao22 36.5 um from scan_out_buffer_0 at (3.2, 105.7), 31.8 um before
   spares: fix site burst at (70.6, 25.3) uses spare_16 (burst point, 1.8 um away), worst ao22 31.8 um from _060248_ at (3.2, 53.3), 31.8 um before
   clock_tree: SS  lclk  insertion  224.2 ps, skew  19.8 ps over  8496 sinks, mean  216.1 ps
   clock_tree: SS  mclk  insertion  196.8 ps, skew  13.0 ps over  3651 sinks, mean  190.9 ps
   clock_tree: SS  hclk  insertion   87.2 ps, skew   4.4 ps over   466 sinks, mean   84.9 ps
   clock_tree: FF  flit_store     lclk    16 pins, mean  112.6 ps, spread   3.7 ps, offset   12.8 ps, target 21, miss   -8.2, margin   6.8
   scan_shift: PASS in 130 s                           16 chains
   xprop: 6447 samples, 0 unknown
   pointer_spread: SS cmd_rd_gray   mclk to lclk, spread   63.4 ps, bound  470.5 ps, lclk skew at sync1  34.0 ps
   equivalence: passed                                 placed netlist against the RTL

The worst offset miss is the flit store's at FF, 12.8 ps against its 21 ps
target, which leaves 6.8 ps of the 15 ps window. In release 1.1 the least
margin was 8.8 ps. The hold buffers take 5.14% of the cell area against 4.37%,
and SLVT cells 3.52% against 1.49%, both well inside their limits.
