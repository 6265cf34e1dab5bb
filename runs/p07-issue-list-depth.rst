p07: an issue list that lets the pending-line table fill
=======================================================

The pending-line table has 40 entries, but no more than 32 are ever in use.
Every line write waits in the issue list, which the room test holds at 15
requests, or in the 16-command FIFO until the burst builder has read its
data. With mc_cmd_ready held low from an idle block and flits of three
full-line writes to 45 new lines, the lookup takes 34 writes and then holds
every request. At that point the issue list holds 15 line writes, the FIFO
16 and the burst builder 3, whose entries it has already returned, so 31
entries are in use and 9 never serve. The run ``tablefill`` shows it.

For the table to fill first, the issue list must hold the line writes of
every entry that the FIFO leaves, 24 at PENDING_LINES = 40, and keep one place
for the second request of a pair, so it needs 25 places where it has 16. That
list was written into a scratch copy of the RTL, with the room thresholds and
the pointer wrap following its size, and synthesized and floorplanned on the
outline of release 2.0. A list of 32 places was synthesized too, to measure
the cost of one place. Utilization is that of the synthesized netlist at the
floorplan, flip-flops counted as their scan twins, without the spare cells
(the utilization check adds their 96 um2, 0.4 points).

.. list-table::
   :header-rows: 1

   * - Issue list
     - Cell area at the floorplan (um2)
     - Utilization
     - Synthesis estimate, lclk
   * - 16 places (release 2.0)
     - 7,953.9
     - 52.09%
     - met with 2 ps to spare
   * - 25 places
     - 8,288.0
     - 53.50%
     - missed by 18 ps
   * - 32 places
     - 8,559.6
     - 54.66%
     - met with 5 ps to spare

One place costs about 38 um2, nearly all of it 70 scan flip-flops. With the
spare cells the 25-place list would put the floorplan at about 53.9%, and on
the netlist of layout r10 at about 53.8%. The outline allows 52% within one
point, and the project's utilization check 52% within half a point. Holding
52% would need a core of about 24,600 um2 and a die of about 26,000 um2 at
1.4 to 1, over the goal of at most 25,000 um2, and a new outline would move
the pins and the supply pins that the chip places. Narrower schemes were
weighed and not built: a list whose line writes keep only their tag and
entry needs the line address from the table at the head (a 46-bit select of
40) and an order between two lists, and by a rough count of its flip-flops
and gates still needs about 190 um2.

The deeper list was therefore not built. The table keeps its 40 entries, of
which at most 32 serve, and the miss stays open with the ``tablefill`` run as
its test (``make bench-table-fill``, which fails on this RTL).
