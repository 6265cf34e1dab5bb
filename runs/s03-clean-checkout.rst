s03: make signoff from a clean checkout of r03
==============================================

`make signoff` rebuilt commit 2ac01e2 in a fresh clone, through the flow to
GDS and the whole sign-off command. The layout came out the same as r03
(56,866 cells, 9,008.1 um2 of cells, setup +34.3 ps and hold +12.1 ps at
sign-off), so the flow repeats exactly from committed files. The clone stood
outside the project's usual folder, so the lock comparison had nothing to
read and was not applicable.

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed
           fail pending/*: nothing fails under the pending row fup:exceptions: remove the row
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL fup (not signed off): 27 passed; failed: exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The exceptions check passed on its own items on a tree that did not change
during the run, which confirms that s02's failure came from the comment edit.
The only failure is the open row for it, which commit 981b20e removed.

Of the project's checks after it, utilization failed (56.56% routed against
the window of 51.5% to 56% then in use), and hold buffers (4.23%) and SLVT
share (1.56%) passed. The run was stopped during the clock check, which k01
had already run on the same layout.

Global routing on this layout priced the tree's wires high: the lclk mean at
SS was 236.0 ps at global route and 220.1 ps after extraction, and the groups'
offsets read up to 10 ps larger there. This is why r04 judges the offsets
only on extracted wires.
