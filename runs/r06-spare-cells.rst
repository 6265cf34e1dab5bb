r06: spare cells
================

r06 is the layout of commit a031232, the first with the spare stage. Against
r05 it adds 46 clusters of 14 spare cells between stitching and detailed
placement (design plan, section Spare cells), fixed and kept out of every
repair, and the thread counts join the stage digests. The RTL, constraints,
outline, pins and power grid are those of r05. The flow ran at 8 threads with
the router at 8. Its routed DEF has the MD5 bfc905ae...; a second run of the
tree to GDS stages on the same inputs gave the same file.

Flow:

.. code-block:: text

   spares: 35 lattice points and 16 region points, 46 kept, 0 without a legal spot, 5 over empty core
   spares: 46 clusters of 14 cells, 644 cells, 85.2 um2, 0.36% of the core
   slack: lclk          -23.6 ps        (detailed placement, ideal clocks)
   [INFO GRT-0018] Total wirelength: 621373 um
   drc: 0 violations left by the router
   slack: setup slow lclk worst    18.7 ps
   slack: hold  fast mclk worst    10.9 ps
   hold buffers: 4806, 398.5 um2, 4.4% of cell area
   scan: 82 chain steps leave an early offset group, worst hold 18.8 ps

The sign-off command's timing checks on the routed DEF
(``--only slack,electrical,constrained``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   func   setup  SS  25.6 ps  u_hazard.merges[0]$_DFFE_PP_  u_hazard.merges[31]$_DFFE_PP_
   func   setup  SS  27.6 ps  u_extractor.rd_ptr[0]$_DFFE_PP_  u_flit_store.g_bank[0].u_ram.u_macro
   func   hold   FF   9.1 ps  rr_in_data[125]  u_passthru.stage1[125]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Utilization at the floorplan, spares counted (project's check)
     - 51.98%
     - 52.34%
   * - Setup at detailed placement, ideal clocks, lclk / mclk / hclk (ps)
     - -23.6 / +303.4 / +865.3
     - -23.6 / +303.8 / +864.1
   * - Displacement at legalization, total / largest (um)
     - 10,537 / 10.2
     - 10,718 / 10.2
   * - Setup after the ECO stage, SS, lclk (ps, flow's timer)
     - +28.3
     - +18.7
   * - Setup, sign-off timing, worst of both modes at SS (ps)
     - +33.8
     - +25.6
   * - Hold, sign-off timing, worst at FF (ps)
     - +10.4
     - +9.1
   * - Routed cells, taps aside
     - 57,409
     - 58,162, of them 644 spares
   * - Hold buffers
     - 5,095 (4.64%)
     - 4,806 (4.37%)
   * - SLVT share
     - 1.84%
     - 1.49%
   * - Gcell edges over the adjusted capacity at global route
     - 13
     - 12

The spares moved the logic little: legalization displaced cells by 181 um
more in all than in r05, placement slack is unchanged, and global route has
one congested edge fewer. The worst setup path moved from the lk_flit_valid
port path into the hazard tracker (merges[0] to merges[31], +25.6 ps), in
the region where the clusters are densest, after the tree and the repairs
that follow it; the slack that sign-off grants stays positive at every mode
and corner, so no fix followed.

The project's checks were run on this layout as they were written, the spare
check at commit 004aeef and the clock check with the vias' resistance at
ee8f019; release run s13 ran them all again from a clean clone and gave the
same figures. They passed on the routed layout: utilization 52.34%, hold
buffers 4.37%, SLVT 1.49%, scan shift through all 16 chains, the four-state
reset check and the spare check (644 spares in place, tied and open, the
worst distance to a spare of one kind 37.6 um against the plan's 40 um, from
a cell near the north-east corner). The clock check, with the vias' resistance
set as sign-off sets it (see run s13), gave insertion delays of 217.3 /
189.4 / 95.4 ps at SS, skew at most 22.9 ps, a worst offset miss of 6.2 ps
and at least 8.8 ps inside each window. The floorplan check counted 12,705
scan flip-flops on the chains and the 92 spare flip-flops on none, and the
equivalence checker proved the placed netlist, spares included, equal to the
RTL; both ran again in CI on commit 32ec7b1 and passed.
