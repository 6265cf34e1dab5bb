r05: fixed outline and pins, centred offsets, asynchronous reset assert
=======================================================================

r05 is the layout of commit cc16062, whose flow inputs the later commits up to
the sign-off run s09 leave unchanged (s09 rebuilt the same routed DEF, MD5
bda7ee4a...). Against r04 it brings the changes that followed the review of
the signed-off block:

* The die is fixed at 187.0 x 133.65 um and every pin is placed by the pin plan
  of g03, after macro placement.
* The flit-store and staging-write offsets have targets of 21 and 20 ps, and
  the ECO stage trims every group on the extracted routes.
* Each Gray pointer bit is held to 470 ps.
* lrst_n and mrst_n set both stages of their synchronizers (four flip-flops
  with an asynchronous set, off the chains), and the hazard tracker selects
  the issue head's ready bit through a decode.
* Each scan_out port has a buffer of its own.

Flow, after the ECO stage on extracted routes:

.. code-block:: text

   utilization: 51.99% of the core by cells and macros
   slack: lclk          -23.6 ps        (detailed placement, ideal clocks)
   slack: mclk          303.4 ps
   slack: hclk          865.3 ps
   [INFO GRT-0018] Total wirelength: 621020 um
   drc: 0 violations left by the router
   slack: setup slow lclk worst    28.3 ps
   slack: hold  fast lclk worst    11.1 ps
   slack: hold  fast mclk worst    11.0 ps
   hold buffers: 5095, 417.7 um2, 4.6% of cell area
   scan: 82 chain steps leave an early offset group, worst hold 19.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Synthesized cells
     - 46,020
     - 46,204
   * - Utilization at the floorplan (project's check)
     - 51.93%
     - 51.98%
   * - Setup at detailed placement, ideal clocks, lclk / mclk / hclk (ps)
     - +44.4 / +324.8 / +840.3
     - -23.6 / +303.4 / +865.3
   * - Setup after the ECO stage, SS, lclk (ps)
     - +36.6
     - +28.3
   * - Routed cells, taps aside
     - 57,662
     - 57,409
   * - Hold buffers
     - 4,993 (4.52%)
     - 5,095 (4.64%)
   * - Worst offset miss (ps)
     - 12.7 (FF)
     - 6.4 (SS), at least 8.6 ps inside the window

The setup slack at detailed placement, with ideal clocks and before any repair
after the trees, stays within the placement target of -47 ps. Its worst lclk
path runs from the hazard tracker's table entries to its issue list.

Offsets
-------

Three trials on r04's netlist, each through the ECO stage, chose the targets.
An offset made of buffer delay keeps about 0.55 of its SS value at FF, so a
group can keep 5 ps to the 15 ps window at every corner only up to about 30
ps. With 30 and 27 ps the flit store still came within 5.4 ps of the window
at FF. With 24 and 24 ps the tree script could not build the flit store above
22.9 ps (one pad is about 10 ps), and the structure's centre, about 21 ps,
became the target. Hold buffers rose by 7% at most.

.. list-table:: Trials on r04's netlist, flow estimates after the ECO stage
   :header-rows: 1

   * - Targets, flit store / staging write (ps)
     - Flit store SS / FF (ps)
     - Staging write SS / FF (ps)
     - Hold buffers
   * - 44 / 38 (r04)
     - 51.2 / 32.1
     - 48.1 / 26.8
     - 4,993
   * - 30 / 27
     - 37.7 / 20.4
     - 32.5 / 19.5
     - 4,927
   * - 26 / 26
     - 28.6 / 15.1
     - 27.0 / 14.8
     - 5,322
   * - 24 / 24
     - 28.6 / 15.1
     - 27.0 / 14.8
     - 5,322

On the trials' layouts the groups kept their estimated places. On the first
layout with the new pins the staging-read group came out 13.0 ps late at SS
after routing (margin 2.0 ps), and the ECO stage now trims each group on the
extracted routes. In r05 the trim sized four groups in its first pass and none
in its second:

.. code-block:: text

   trim: flit_store at 19.4 ps for 21, left as built
   trim: staging_write at 17.9 ps for 20 after sizing
   trim: staging_read at 0.6 ps for 0 after sizing
   trim: requests at 20.3 ps for 20 after sizing

.. list-table:: Offsets in the ECO stage, SS / FF (ps)
   :header-rows: 1

   * - Group
     - Before the trim
     - After the trim
     - After hold repair and routing
   * - flit_store (21)
     - 25.0 / 13.7
     - 25.0 / 13.7
     - 26.4 / 15.3
   * - staging_write (20)
     - 22.8 / 13.1
     - 22.8 / 13.2
     - 24.5 / 14.8
   * - staging_read (0)
     - -6.8 / -1.2
     - -2.0 / 3.1
     - -0.4 / 4.7
   * - requests (20)
     - 18.8 / 13.3
     - 25.3 / 15.3
     - 26.9 / 17.0

Hold repair touches no clock cell. Between the trim and the end of the stage
every group moved by 1.4 to 1.7 ps, the lclk groups alike, as the nets of the
resized clock cells, among them the first lclk tree net, were routed again.
The project's clock check on the routed layout, each corner in a session of
its own:

.. code-block:: text

   clock_tree: SS  flit_store     offset   26.3 ps, target 21, miss    5.3, margin   9.7
   clock_tree: TT  flit_store     offset   19.5 ps, target 21, miss   -1.5, margin  13.5
   clock_tree: FF  flit_store     offset   15.4 ps, target 21, miss   -5.6, margin   9.4
   clock_tree: FF  staging_write  offset   14.1 ps, target 20, miss   -5.9, margin   9.1
   clock_tree: FF  staging_read   offset    3.5 ps, target 0, miss    3.5, margin  11.5
   clock_tree: SS  requests       offset   26.4 ps, target 20, miss    6.4, margin   8.6
   clock_tree: SS  lclk  insertion  214.8 ps, skew  21.1 ps over  8496 sinks, mean  201.3 ps
   clock_tree: SS  mclk  insertion  192.8 ps, skew  11.9 ps over  3649 sinks, mean  187.2 ps
   clock_tree: SS  hclk  insertion   91.1 ps, skew   3.0 ps over   465 sinks, mean   89.5 ps
   clock_tree: PASS

Hold buffers by class
---------------------

The hold-buffer check follows each buffer forward to the ends of its paths.
The smaller offsets moved hold work onto the macro inputs, which r04 had
covered with 232 buffers.

.. code-block:: text

   hold_buffers: macro_inputs    1005 buffers,    81.4 um2
   hold_buffers: chain_steps     1890 buffers,   143.8 um2
   hold_buffers: port_registers  2173 buffers,   190.5 um2
   hold_buffers: others            27 buffers,     2.0 um2
   hold_buffers: 5095 buffers, 417.7 um2 of 8996.5 um2 of standard cells

Most port-register buffers are on the 544 rr_in_data inputs, whose first
stage has a hold budget of 0 ps against the mean clock arrival.

Gray pointer spread
-------------------

Each pointer's spread is the latest arrival of one bit at its first
synchronizer stage less the earliest of another, launch clock included, with
the 5% OCV of the constraints.

.. list-table:: Spread against the 470 ps bound (ps)
   :header-rows: 1

   * - Pointer
     - SS
     - TT
     - FF
   * - cmd_wr_gray (lclk to mclk)
     - 60.9
     - 39.5
     - 28.2
   * - cmd_rd_gray (mclk to lclk)
     - 59.9
     - 39.4
     - 28.1
   * - drain_wr_gray (mclk to lclk)
     - 66.0
     - 43.5
     - 30.8
   * - drain_rd_gray (lclk to mclk)
     - 63.4
     - 41.5
     - 30.0

Read-return band
----------------

.. code-block:: text

   rr_band: nets                     count       M1       M2       M3       M4       M5       M6       M7     total
   rr_band: rr_in_data to stage1      1088        0      184     3148      297    22593      501    17562     44286
   rr_band: stage1 to stage2           544        0      185     2511      137     2619       19      352      5824
   rr_band: stage2 to rr_out_data      544        0      137     4014      222     6264       97     5235     15969
   rr_band: stage1 registers at x 130.8 to 179.3 um, y 11.6 to 126.6 um (median 101.5)
   rr_band: stage2 registers at x 129.1 to 179.4 um, y 13.8 to 130.9 um (median 118.3)

The rr\_ nets take 66 mm of wire: 48% on M5, the pins' layer, 35% on M7 and
15% on M3. The placer put both stages mostly in the north third of the band,
so the long run is from the rr_in_data pins to the first stage.

.. figure:: ../doc/images/rr_band.png
   :width: 400

   The east part of r05 with the rr\_ nets alone: M3 green, M4 orange, M5 blue,
   M6 purple, M7 red, macros grey and pass-through registers black
   (``make rr-band``).

Not checked in this record: the whole sign-off and the project's other checks,
which s09 ran on the same layout, and the hand-off views.
