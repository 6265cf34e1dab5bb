s09: make signoff after the closure for hand-off, passed
=========================================================

`make signoff SIGNOFF_ARGS=--record` rebuilt commit 4870d05 in a fresh clone
beside the locked limits, which now hold the die_area_um2 goal, with the
sign-off command at version 1.6d. The layout is that of r05 (routed DEF MD5
bda7ee4a..., the same in both builds). The run recorded its figures in
runs/signoff.csv, since the new latency measurement, the pointer bound, the
reset synchronizers and the new pins moved them; the record check was
therefore not compared in this run. The whole target took 53 minutes, and the
sign-off command's constraint audit alone ran for 39 of them.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: all passed
   pointer-spread: PASS at SS TT FF
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - s08 (r04)
     - s09 (r05)
   * - Setup slack, worst of func and shift at SS, TT and FF (ps)
     - +48.1 (func, SS)
     - +33.8 (func, SS)
   * - Hold slack, worst (ps)
     - +11.3 (FF)
     - +10.4 (FF)
   * - Die area (um2), goal at most 25,000
     - 24,993
     - 24,993
   * - Synthesized cells, routed cells
     - 46,020, 57,662
     - 46,187, 57,409
   * - Wire length (um)
     - 527,040
     - 498,249
   * - Static IR drop, VDD / VSS
     - 2.24% / 2.24%
     - 2.21% / 2.21%
   * - Power in the workload at TT (mW)
     - 145.8, of which macros 120.0
     - 144.2, of which macros 119.9
   * - First line after the last beat (lclk cycles), goal at most 8
     - 0 (measured at mc\_, less 6 mclk)
     - 4 (at the command FIFO write)
   * - Mutants caught, all / control logic
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Worst offset miss (ps)
     - 12.7 (FF)
     - 6.4 (SS), at least 8.6 ps inside the window
   * - Hold buffers
     - 4.52%
     - 4.64%

The project's checks ran on the same layout after the sign-off command:

.. code-block:: text

   FIGURE utilization_pct 51.98
   FIGURE hold_buffer_pct 4.64
   FIGURE slvt_cell_pct 1.84
   clock_tree: SS  lclk  insertion  214.8 ps, skew  21.1 ps over  8496 sinks, mean  201.3 ps
   clock_tree: SS  mclk  insertion  192.8 ps, skew  11.9 ps over  3649 sinks, mean  187.2 ps
   clock_tree: SS  hclk  insertion   91.1 ps, skew   3.0 ps over   465 sinks, mean   89.5 ps
   clock_tree: SS  requests       lclk   130 pins, mean  174.9 ps, spread   4.4 ps, offset   26.4 ps, target 20, miss    6.4, margin   8.6
   clock_tree: PASS
   scan_shift: PASS in 143 s
   xprop: 6447 samples, 0 unknown
   checks: all passed

The offsets at every corner, the hold buffers by class and the pointer
spreads of this layout are in the record of r05, which the run repeated line
for line.

Power, the IR drop and every path through a register file rest on the
register files' typical-only Liberty and are estimates. The IR analysis drew
each macro's power from that Liberty in the workload, 7.85 mW for each
flit-store macro and 6.35 mW for each staging or enable macro (119.9 mW in
all), where the specification counts 2 and 1.2 mW (26.8 mW), so the drop
counts more macro power than the specification asks.

Worst paths
-----------

The three worst setup and hold paths of each mode over SS, TT and FF, from the
sign-off command's timing reports (``flow/worst_paths.py``):

.. code-block:: text

   func   setup  SS   33.8 ps  lk_flit_valid                        u_link_in.returns_due[5]
   func   setup  SS   37.1 ps  u_extractor.malformed_count[0]       u_extractor.malformed_count[31]
   func   setup  SS   37.2 ps  u_link_in.framing_hit                u_link_in.framing_count[31]
   func   hold   FF   10.4 ps  u_burst.count_wrc[2]                 u_regs.m_hold[64]
   func   hold   FF   10.7 ps  u_link_in.flits_count[2]             u_link_in.flits_count[3]
   func   hold   FF   10.8 ps  u_link_in.flits_count[3]             u_regs.l_hold[163]
   shift  setup  SS  308.6 ps  u_cmd_cdc.cmd_rd_gray[1]             u_cmd_cdc.u_cmd_rd_sync.sync1[1]
   shift  setup  SS  313.4 ps  u_cmd_cdc.cmd_rd_gray[4]             u_cmd_cdc.u_cmd_rd_sync.sync1[4]
   shift  setup  SS  313.6 ps  u_cmd_cdc.cmd_rd_gray[2]             u_cmd_cdc.u_cmd_rd_sync.sync1[2]
   shift  hold   FF   10.4 ps  u_burst.count_wrc[2]                 u_regs.m_hold[64]
   shift  hold   FF   10.7 ps  u_link_in.flits_count[2]             u_link_in.flits_count[3]
   shift  hold   FF   10.8 ps  u_link_in.flits_count[3]             u_regs.l_hold[163]

The critical path runs from the lk_flit_valid port, at its 380 ps input
delay, through the port buffer and the link-layer credit count's adder chain
(five full adders) to u_link_in.returns_due[5], and arrives at 1,033.5 ps
against 1,067.3 ps required. In s08 it was the hazard tracker's lookup, from
u_extractor.request_addr[25] to a table entry's pending count (+48.1 ps), which
is now above +37.2 ps. In shift mode the worst setup paths are the Gray
pointers, under their 470 ps bound. The worst hold paths of both modes are
the same chain steps at FF: each ends on the scan input of the next flip-flop
of its chain, here counter bits and the register snapshots that copy them.

The two report scripts that the run added were each seen to fail once on a
bad input: the rr\_ band report on a DEF without the pass-through registers,
and the path list on a run folder without timing reports.

Not run in this record: the hand-off views, which were built on r05 by
``make views`` outside the run, and the floorplan check, which the landing
checks ran on the placed design of the same commit (pins: 0 away from the pin
plan).
