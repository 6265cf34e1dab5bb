r10: layout of the link-port and MERGES fixes
=============================================

r10 lays out commit 6348247, which changes the RTL of release 2.0 in two
places. lk_flit_ready and lk_credit_return take the synchronized lrst_n into
their next state, so both fall at the edge that takes the fall (R48), and
MERGES counts from a step register one cycle after the lookup, as READS and
WRITES do (R50). The pending-line table keeps its size and its bound (R49,
run p07). The change needs a new run rather than a metal fix, because it adds
a flip-flop that needs a reset and scan, and a new input to two port
registers at the north edge. The flow ran every stage from synthesis on the
committed scripts and settings, at 8 threads with the router at 8, in about
four minutes, with the outline, pins, supply grid and offset targets of
release 2.0.

.. code-block:: text

   utilization: 52.35% lies within 51.5% to 52.5%
   spares: 52 clusters of 14 cells, 728 cells, 96.3 um2, 0.41% of the core
   slack: lclk          -92.9 ps        (detailed placement, ideal clocks)
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   drc: 0 violations left by the router
   slack: setup slow lclk worst    20.3 ps
   slack: hold  fast lclk worst    13.0 ps
   hold buffers: 4999, 410.3 um2, 4.5% of cell area

Synthesis gave 46,143 cells, 201 fewer than at release 2.0, and a different
structure in the lookup loop. At detailed placement the worst lclk path runs
from a table entry's line register through the compares and the issue-list
append count into issue_tail, at -92.9 ps with ideal clocks, against -21.0 ps
at r09 and the plan's placement gate of -47 ps. The first gates after the
table register carry longer wires than at r09 (9.1 fF and 150 ps of slew at
its output). The placement stage repairs only slew and load, and the tree
stage's timing repair and the ECO stage closed the loop: setup at SS is
+27.3 ps in the sign-off command's timing, on a counter path of the
extractor, and the lookup loop is no longer among the worst. The flow runs
through to GDS in one call, so the gate was read afterwards. It was missed,
while the tree stage gave +27.6 ps and global route +13.8 ps. The miss is
listed in the README.

The offset basis of this placement (``make offset-basis``) reads:

.. code-block:: text

   offset_basis: flit_store    hold at FF on 514 of 576 write inputs within 25 ps of zero, worst -1.1 ps
   offset_basis: staging_write hold at FF on 944 of 1215 write inputs within 25 ps of zero, worst -5.2 ps
   offset_basis: flit_store    read address setup at SS, worst 146.6 ps
   offset_basis: staging_read  row read setup at SS, worst 355.4 ps
   offset_basis: staging_read  read address hold at FF, worst 60.8 ps
   offset_basis: requests      setup at SS out of 130 registers 47.0 ps, into them -31.7 ps, 25 ends under 75 ps

The macro groups read as at r09 and support their targets. The request
registers do not: paths into them are now the short side, so the 20 ps early
clock that r09's figures justified costs the paths into them 20 ps. The
targets of r09 were kept, since the routed tree meets them and setup and hold
pass at every corner with them, and the offset table's reasons still quote
r09. Deriving the request target again from this placement is left open.

The project's checks on the routed layout all passed:

.. code-block:: text

   hold_buffers: 4.48% is under 10.0%
   slvt_share: SLVT cells are 1.62% of 58282, at most 25.0%
   spares: revision 0x03 from 8 tie pairs
   spares: coverage inv2   52 spares, worst  33.2 um from port_buffer976 at (176.1, 20.4)
   clock_tree: SS  lclk  insertion  218.9 ps, skew  20.4 ps over  8497 sinks
   clock_tree: SS  mclk  insertion  194.3 ps, skew   9.2 ps over  3651 sinks
   clock_tree: SS  flit_store     lclk    16 pins, offset   28.8 ps, target 21, miss    7.8, margin   7.2
   scan_shift: PASS in 72 s                            16 chains, 12708 flip-flops
   xprop: 6447 samples, 0 unknown

The synchronized lrst_n now reaches lk_flit_ready's register through one
AND4 (82 ps after the synchronizer's output at SS) and lk_credit_return's
through three gates (256 ps), which the timer times only as clocked paths,
not from the set pin. The sign-off command's logic, layout, decks and timing
groups passed on this layout before the testbench changed (21 checks, run in
a folder of its own), with the worst paths:

.. code-block:: text

   func   setup  SS  27.3 ps  u_extractor.read_step[0]$_DFF_P_  u_extractor.read_count[30]$_DFF_P_
   func   hold   FF  12.1 ps  u_cmd_cdc.g_cmd_word[14].word[13]$_DFF_P_  u_cmd_cdc.g_cmd_word[13].word[13]$_DFF_P_
   shift  setup  SS 296.0 ps  u_cmd_cdc.cmd_rd_gray[0]$_DFF_P_  u_cmd_cdc.u_cmd_rd_sync.sync1[0]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (release 2.0)
     - r10
   * - Setup at placement, lclk, ideal clocks (ps)
     - -21.0
     - -92.9
   * - Setup, worst of both modes at SS (ps)
     - +44.3
     - +27.3
   * - Hold, worst at FF (ps)
     - +11.1
     - +12.1
   * - Routed cells, spares counted
     - 58,662
     - 58,282
   * - Hold buffers
     - 5.14%
     - 4.48%
   * - SLVT cells
     - 3.52%
     - 1.62%
   * - Least offset margin (ps)
     - 6.8
     - 7.2
   * - Utilization at the floorplan
     - 52.48%
     - 52.35%
