r11: layout of the issue-list records
=====================================

r11 lays out commit cbf3893, which lets the pending-line table fill. Before
it, every line write waited in the 16-word issue list, which the room test
held at 15 requests, or in the 16-command FIFO until the burst builder read
its data. With mc_cmd_ready held low from an idle block and flits of three
full-line writes to new lines, the lookup took 34 writes and then held every
request, with 31 of the 40 entries in use (run p07, tablefill).

The issue list now holds PENDING_LINES - 15 records of kind, entry and tag
(24 bits), 25 at 40 entries. A line write takes its address from its table
entry, and reads and CMPs keep theirs in a 16-place address list in the same
order, so both keep the room they had. The area comes from the wait queue,
where a read of a pending line holds the 6-bit index of the newest entry of
its line in place of a 40-bit mask. The records cost 600 flip-flops and a
46-bit select of 40 at the head, and the index saves 528.

Before the RTL was committed, three forms were synthesized alone at 40
entries with the flow's libraries and cell bars, against the release's
tracker:

.. list-table::
   :header-rows: 1

   * - Hazard tracker
     - Flip-flops
     - Cell area (um2)
     - lclk, synthesis estimate
   * - 16 words of 70 bits (release 2.0 and r10)
     - 4,924
     - 3,149.4
     - met by 3 ps
   * - 25 records and a 16-place address list, head select as an AND-OR of the decoded entry
     - 4,673
     - 3,189.8
     - met by 1 ps
   * - 25 records, reads and CMPs parked in the wait queue, no address list
     - 3,940
     - 2,790.9
     - met by 7 ps
   * - 25 records and a 16-place address list, head select by the entry index (built)
     - 4,673
     - 3,167.5
     - met by 1 ps

The head select alone was 165 um2 as an AND-OR. The parked form is the
smallest, but reads and CMPs then share the wait queue's 16 places with the
waiting reads, where they had 15 places of their own, and it takes the
floorplan to about 50.5%, outside the outline's point from 52%. The built
form keeps every room of release 2.0 and adds only room for line writes.
The hazard unit testbench passes with it at 40 and 64 entries.

The flow ran every stage from synthesis on the committed scripts and
settings, at 8 threads with the router at 8, with the outline, pins, supply
grid and offset targets of release 2.0, in about three minutes.

.. code-block:: text

   utilization: 52.37% lies within 51.5% to 52.5%
   spares: 51 clusters of 14 cells, 714 cells, 94.4 um2, 0.40% of the core
   slack: lclk         -123.6 ps        (detailed placement, ideal clocks)
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   drc: 0 violations left by the router
   slack: setup slow lclk worst    20.0 ps, total      0.0 ps over 0 ends
   slack: hold  fast lclk worst    11.6 ps, total      0.0 ps over 0 ends
   hold buffers: 4901, 401.9 um2, 4.4% of cell area

Synthesis gave 46,600 cells with 12,493 registers. At detailed placement
the worst lclk path runs from a table entry's line register through the
compares and the merge decision into lookup_room, at -123.6 ps with ideal
clocks, against -92.9 ps at r10 and the plan's gate of -47 ps. Into the new
address-list tail pointer the same loop reads -75.0 ps. The tree stage's
timing repair and the ECO stage closed it, as at r10: +16.1 ps after the
tree and +20.0 ps after the ECO in the flow's own timing. The gate stays
missed and listed.

The spare cells follow the placed units, so their positions moved: 51
clusters (52 at r10), every logic cell within 31.5 um of one (33.2 um).

The offset basis of this placement (``make offset-basis``) reads:

.. code-block:: text

   offset_basis: flit_store    hold at FF on 520 of 576 write inputs within 25 ps of zero, worst -0.5 ps
   offset_basis: staging_write hold at FF on 888 of 1215 write inputs within 25 ps of zero, worst -2.7 ps
   offset_basis: flit_store    read address setup at SS, worst 175.6 ps
   offset_basis: staging_read  row read setup at SS, worst 358.8 ps
   offset_basis: staging_read  read address hold at FF, worst 62.0 ps
   offset_basis: requests      setup at SS out of 130 registers 19.7 ps, into them -51.9 ps, 137 ends under 75 ps

The macro groups support their targets as at r09 and r10. The request
group's basis is negative on both sides with ideal clocks, as the lookup
loop is the worst path of the placement. The targets of r09 were kept.

The project's checks on the routed layout all passed:

.. code-block:: text

   hold_buffers: 4.43% is under 10.0%
   slvt_share: SLVT cells are 2.54% of 58206, at most 25.0%
   spares: revision 0x03 from 8 tie pairs
   spares: coverage inv2   51 spares, worst  31.5 um from _046617_ at (150.0, 131.4)
   clock_tree: SS  lclk  insertion  212.7 ps, skew  22.8 ps over  8246 sinks, mean  204.3 ps
   clock_tree: SS  mclk  insertion  194.3 ps, skew  15.1 ps over  3651 sinks, mean  185.0 ps
   clock_tree: SS  staging_write  lclk     9 pins, mean  177.0 ps, spread  12.7 ps, offset   27.3 ps, target 20, miss    7.3, margin   7.7
   scan_shift: PASS in 74 s (16 chains, the longest 909 flip-flops)
   xprop: 6447 samples, 0 unknown
   equivalence: passed

The sign-off command's whole run on this layout passed (run k11), with
setup +27.8 ps at SS on an extractor counter, hold +9.4 ps at FF on a
pass-through input, and the lookup loop no longer among the worst paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup at placement, lclk, ideal clocks (ps)
     - -92.9
     - -123.6
   * - Setup, worst of both modes at SS, sign-off (ps)
     - +27.3
     - +27.8
   * - Hold, worst at FF, sign-off (ps)
     - +12.1
     - +9.4
   * - Synthesized cells (flow / sign-off count)
     - 46,143 / 46,126
     - 46,600 / 46,583
   * - Routed cells, spares counted
     - 58,282
     - 58,206
   * - Hold buffers
     - 4.48%
     - 4.43%
   * - SLVT cells
     - 1.62%
     - 2.54%
   * - Least offset margin (ps)
     - 7.2
     - 7.7
   * - Utilization at the floorplan
     - 52.35%
     - 52.37%
   * - tablefill, WRITES at the hold with 40 entries
     - 34 (fails)
     - 43 (passes)
