k03: testbench of release 1.2
=============================

k03 ran the patched testbench of release 1.2 (eco/rmw.patch on the committed
tree, design plan, section Verification) on the patched RTL, and the sign-off
command's function checks on it (``--only design,bench,coverage,mutants``).
Every run passed in Verilator and in the four-state simulator, the unit
testbenches passed (7 of 7), and the four-state reset check passed on the
patched RTL (6,447 samples, none unknown). All runs together simulate for
1.2 s against the 40 s that design.json allows.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

Coverage is 99.3% of lines (590 of 594) and 98.8% of branches (332 of 336),
as in 1.1. What is not reached is 1.1 logic of the burst builder.

The default draw of mutants caught 27 of 30 and 18 of 20 (bars 26 and 14;
1.1's testbench caught 28 and 18 on 1.1's RTL in s14), and none of its 50
mutants falls in the lines that the patch changes. Six more draws
(``--seed 2`` to ``7``) were run to look for mutants in the new logic:

.. list-table::
   :header-rows: 1

   * - Draw
     - First 30
     - Control 20
     - In the new logic
   * - default
     - 27
     - 18
     - none
   * - 2, 3, 4, 6 (an earlier version of the testbench)
     - 24, 26, 22, 23
     - 16, 18, 18, 14
     - none
   * - 5
     - 22
     - 15
     - none
   * - 7
     - 25
     - 18
     - fup_regs.v line 124, rmw_now stuck at 1: caught by hrst

Below the bar in draws 2 to 7, every survivor lies in 1.1 logic (hazard
tracker, extractor, staging, snapshot handshake). 1.1's testbench on 1.1's
RTL gives the same 22 of 30 in draw 5. This is a weakness of the testbench of
1.1 that the change neither adds to nor removes.

Since the draws put only one mutant in the new logic, these faults were
planted by hand in copies of the patched RTL, each run on the whole
testbench in both simulators. Every one was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First message
   * - R32: RMW_EN's synchronizer cleared by the request-path reset
     - rmw (all six lrst_n pulses)
     - lrst_n pulse: first masked line write (tag 00d5) sent as WRM, expected RMW
   * - kind chosen when the output registers load
     - rmw
     - RMW for write tag 00c2, expected WRM
   * - kind recomputed at the mc\_ port
     - rmw
     - mc\_ outputs changed while mc_cmd_ready was low
   * - CMD_WRM counts code 5 only
     - rmw, hrst
     - counter CMD_WRM is 24, expected 48
   * - ID left at 0x46555001
     - rmw, regs, lrst, mrst, hrst
     - ID reads 46555001, expected 46555002
   * - RMW_EN not cleared by ahb_hresetn
     - rmw, hrst
     - CTRL after ahb_hresetn reads 00000003, expected 00000001
   * - bit 1 not forwarded to a read in the write's data phase
     - rmw, regs
     - CTRL read 0 reads 00000000, expected 00000002
   * - RMW decided ahead of WRC_LO and WRC_HI
     - rmw
     - RMW with mask 00000000ffffffff, expected WRC_LO

Three of them (R32, CMD_WRM and ahb_hresetn) stand as faults in the fix's
sign-off configuration, so that every whole sign-off of 1.2 plants them again
and requires the testbench to fail on each.

Not covered: R32 through mrst_n alone, and a register after the
synchronizer cleared by the request-path reset, which the ports cannot show
(design plan, section Verification).
