k01: the project's own checks on the routed layout
==================================================

``make checks`` ran on the routed layout of r03 (commit 6a44e11). Four checks
pass and two fail. Each check was also seen to fail on its bad input
(``make checks-bad``).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - utilization
     - 56.56% (56,866 cells, 9,008 um2, and 17 macros, 4,354 um2)
     - 51.5% to 56%
     - FAIL
   * - hold_buffers
     - 4.23% of cell area
     - under 10%
     - PASS
   * - slvt_share
     - 1.56% of 56,866 cells
     - at most 25%
     - PASS
   * - clock_tree
     - see the tables below
     - insertion 350 ps, skew 80 ps, offsets within 15 ps
     - FAIL (offsets at TT and FF)
   * - scan_shift
     - 16 chains, 12,706 flip-flops shifted through
     - every bit out as shifted in
     - PASS in 189 s
   * - xprop
     - no control output unknown after reset
     - none
     - PASS

Clock insertion (latest sink) and skew, offset groups aside, in ps:

.. code-block:: text

   SS  lclk  insertion  225.2 ps, skew  17.0 ps over  8495 sinks
   SS  mclk  insertion  206.2 ps, skew   7.0 ps over  3649 sinks
   SS  hclk  insertion   92.9 ps, skew   1.9 ps over   465 sinks
   FF  lclk  insertion  128.5 ps, skew  12.6 ps over  8495 sinks

Offsets, the group's mean arrival ahead of its clock's mean, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Target
     - SS
     - TT
     - FF
   * - flit_store (lclk)
     - 80
     - 75.7
     - 54.6
     - 42.5
   * - staging_write (lclk)
     - 50
     - 49.9
     - 35.8
     - 27.7
   * - staging_read (mclk)
     - 0
     - -6.1
     - -2.2
     - -0.3
   * - requests (lclk)
     - 20
     - 14.7
     - 12.5
     - 10.9

The offsets are made of buffer delay, so they shrink with the corner: the FF
value is about 0.56 of the SS value. The targets were set at SS, where every
group is within 6.1 ps, and the flit store and staging write groups miss at
TT and FF. With one target for every corner, a group built from buffers can
stay within 15 ps only if its SS offset is at most about 68 ps and its target
lies between its SS and FF values. Both misses are listed as open.

The utilization figure counts the cells that the clock trees, hold repair and
port buffers added after placement (50,445 placed in p06, 56,866 routed). The
floorplan itself was sized for 52% at synthesis and placed at 53.3%.
