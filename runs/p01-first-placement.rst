p01 to p03: first placement of the complete RTL
===============================================

The first synthesis of the complete RTL, with PENDING_LINES at 64, was placed
on a floorplan sized for 52% utilization from the synthesized area. lclk
missed by 113.8 ps and the crossing group by 1,093.5 ps.

The crossing miss was a single structure. ahb_hresetn fed the lclk and mclk
copies of the AHB reset straight from the port, so the port's 2.0 ns input
budget counted into the 941 ps bound on the crossing, which no netlist can
meet. Synthesis then relaxed the whole of lclk and mclk for it and built a
slow 32-bit ripple counter for the merge count (993 ps), which was the lclk
miss.

.. code-block:: text

   p01  lclk -113.8  mclk +265.0  hclk +972.8  crossings -1093.5  TNS -8240  cells 64,789
   p02  lclk   -0.1  mclk +290.5  hclk +857.7  crossings -1088.3  TNS -2177  cells 59,114

p02 kept the path out of synthesis only, which confirmed the cause: lclk met
and the cell count fell by 5,700. The fix went into the RTL: the AHB reset is
now registered on hclk and that register is synchronized into lclk and mclk,
so the crossing starts at a flip-flop and the synthesis exception was
removed. p03 set the die, not the core, at 1.4 to 1 (195.5 x 139.9 um) and
placed at 53.6% utilization with lclk at -10.5 ps, within the placement
target of -47 ps.

Not checked in these runs: hold repair, clock trees and routing.
