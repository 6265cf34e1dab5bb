s01: first whole sign-off
=========================

The whole sign-off command ran on the routed layout of r03, with both modes
(func and shift) at SS and FF, in 81 minutes with four jobs. It gave SIGNOFF
FAIL with 26 checks passed and three failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input"
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 22.573 % (at most 3), 158 mV at flit_store_clock_leaf28027 (76.95, 122.85)
           fail drop/VSS: 21.969 % (at most 3), 154 mV at u_flit_store.g_bank[5].u_ram.u_macro (116.662, 107.28)
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.034272 hold_slack_ns=0.012084 power_mw=145.76 synth_cells=46020
            core_area_um2=23626 cell_area_um2=9008.1

The unread inputs are ahb_htrans[0], which does not tell NONSEQ from SEQ for
a slave that starts a transfer on either, and ahb_hwdata[31:1], since CTRL has
one writable bit and a SNAP write takes any value. They are now listed with
that reason.

The drop came from six feed points a net on a 50 um lattice, which carried
146 mW (at TT, from the workload's activity) along the M7 and M6 straps. The
feed points now stand where the chip's M8 straps, at a 21.6 um pitch, cross
each M7 strap of the block, which is how the block is fed in the chip.

The record had no row yet. The next whole run is made with --record.
