k08: the testbench before a faster grade
========================================

The next grade changes the RTL and the layout under a testbench that is
locked as it stands, so the testbench and its reference model were made
stronger first, with no change to the RTL or the layout. Four draws of the
sign-off command's mutant check ran on release 2.0's RTL before and after:
the default draw and seeds 7, 11 and 23. Every survivor of the four draws
before the change now has a test that catches it or a written reason, and
each draw meets the sign-off bars of 26 of 30 over all modules and 14 of 20
in control logic. The figures after the change come from commit 8782be8.

.. list-table:: Mutants caught, all modules of 30 / control logic of 20
   :header-rows: 1

   * - Draw
     - Before (commit 0e66b6a)
     - After
   * - Default
     - 27 / 18
     - 27 / 19
   * - Seed 7
     - 25 / 18
     - 28 / 18
   * - Seed 11
     - 28 / 15
     - 30 / 17
   * - Seed 23
     - 25 / 17
     - 27 / 17

Mutant 21 of the default draw is the carry-mask bit that the project's carry
mask proof shows equivalent. The sign-off command's own proof of it ends in
time on a quiet machine and not on a loaded one, so the default draw reads 28
or 27 of 30 on the same testbench.

Why they survived
-----------------

Three causes covered most survivors.

* STALLS was never compared, so any fault in its counter or in the stall
  logic that only adds or removes stall cycles passed.
* The hazard tracker's high table entries are never used. With
  mc_cmd_ready low the burst builder still takes the first line writes from
  the command FIFO and frees their entries once it has read their lines, so
  the full run's sweep over every entry reused entries 0 to 2 and never went
  above entry 31. An allocation finds at most 32 entries in use (the plan,
  section Verification, derives the bound), so entries 33 to 39 are never
  allocated, and a mutant that only changes them has no effect at the ports.
* A few paths were never driven: an open line write waiting at the head of
  the issue list while the command FIFO has room, a backlog released while
  the drain FIFO's pointers sit near their wrap, a run of full-line writes
  read from the flit store right behind a flit of 15 reads, and a SNAP write
  late in BUSY.

New tests
---------

Every new test joins an existing run, so the bench keeps its 12 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
   * - cases
     - Read-write pairs of one line in one window beside pairs that must not
       stall, with STALLS checked exactly from reset
   * - full
     - An open line write held at the head of the issue list at every table
       entry that can be reached, with a pause before a merging write; the
       lowest and the highest line read and written
   * - dense
     - 80 flits of full-line writes right behind a flit of 15 reads, which
       must go at one beat per lclk cycle
   * - workload
     - Four backlogs of 33 line writes released at successive positions of
       the drain pointers' wrap, each of which must give one command per mclk
       cycle
   * - regs
     - A second SNAP write in the last cycle of BUSY, which must not lengthen
       the snapshot by more than one hclk cycle
   * - every run
     - STALLS in every counter check

STALLS is now defined in port terms in the interface specification (section
Registers). The lookup holds a request back only for a read and a write to
one line in one pair, a write to a line with a read waiting, or a block short
of room. The testbench counts the first case from the flits it sends, which
is exact over traffic that starts with the block idle and that no other case
can touch. 5 of the 29 counter checks are exact in this way (cases from
reset, hrst at its end, mrst after its cut flits and two in rmw). The other
24 hold STALLS between the counted pairs and the lclk cycles since the last
idle point, because most runs reuse a small pool of lines, and how long a
write waits behind a read then depends on the crossing's timing, which the
testbench must not assume.

Survivors
---------

Each row is a survivor of the draws before the change, with the run and
message that now catch it, or the reason why no run within the bench's time
can.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, mutant
     - Change
     - Test or reason
   * - Default, 0
     - Constant bit of a read's entry field as it leaves the wait queue
     - Equivalent, by the command entry proof (``make formal``). A read
       carries no staging entry.
   * - Default, 5
     - lclk snapshot acknowledge compared with 0
     - Reason. Every second snapshot copies the lclk counters one hclk cycle
       after the request. The lclk side copies at its third edge, at most
       2.82 ns against 4 ns, so the values agree, and BUSY still waits for
       the mclk side. The interface specification does not say what the
       counter registers read while BUSY is high.
   * - Default, 21
     - Carried byte-enable mask bit set after a partial take
     - Equivalent, by the carry mask proof (``make formal``).
   * - Default, 97
     - Read-ahead taken with no further window
     - Reason. It costs one cycle for a beat of two windows read from the
       flit store behind a backlog, which moves credit returns and commands
       within the credit rules. No throughput or latency bound of the
       interface specification moves, and STALLS counts no cycle in which no
       request reaches the lookup.
   * - Default, 107
     - SNAP write while BUSY starts a second snapshot
     - Caught by regs: "SNAP.BUSY read low 8 hclk cycles after a snapshot
       with a second SNAP write 3 cycles behind, 5 at most alone: the second
       write started a snapshot".
   * - 7, 4
     - STALLS counter bit 21 stuck at 1
     - Caught by hrst: "counter STALLS is 2097307, expected 0 to 591".
   * - 7, 5
     - Pair 3 of the staging writer takes the carried entry for every slot
     - Equivalent, by the new task last_data of the carry mask proof. The
       data slot of index 3 is always in a later beat than its header and
       ahead of any header in its own beat, so it is always carried. The
       sign-off command's own proof does not settle it in its time.
   * - 7, 8
     - Second stage of the mclk snapshot request synchronizer inverted
     - Reason. The mclk copy is then taken one hclk cycle after each
       request. The mclk side copies at its third edge, at most 3.75 ns
       against 4 ns, so the values agree in every run. An mclk period above
       1.33 ns would show it.
   * - 7, 15
     - entry_closed[17] stuck at 1 in line_ready
     - Caught by full: "WRM for merged write tag 0d97 ..., expected CMP".
   * - 7, 17
     - release_hot[33] inverted
     - Caught by full. Entry 33 stays ISSUED from reset with its power-up
       line, and the read of the all-ones line waits: "lowest and highest
       line: not drained after 10.0 us". The catch needs a start state in
       which that entry's line is one of the two lines read, which the
       mutant runs (all ones) and ``make bench`` (zeros) both give.
   * - 7, 91
     - FLITS bit 29 stuck at 0
     - Reason. It shows after 2^29 flits, 2.02 s of simulated time at one
       flit per four lclk cycles.
   * - 7, 100
     - pending[1] of entry 36 stuck at 0
     - Reason. Entry 36 is never allocated.
   * - 11, 3
     - Drain FIFO full flag with a read pointer bit stuck at 0
     - Caught by workload: "backlog 0: 8 commands in 8 mclk cycles after
       mc_cmd_ready rose, expected one per cycle for at least 16".
   * - 11, 26
     - write1 stuck at 1 in the second request's stall
     - Caught by cases: "counter STALLS is 4, expected 3".
   * - 11, 91
     - No read-ahead from the flit store
     - Caught by dense: "writes behind reads: 320 beats took 397 lclk
       cycles, expected one beat per cycle".
   * - 11, 95
     - pending[1] of entry 38 stuck at 0
     - Reason. Entry 38 is never allocated.
   * - 11, 99
     - Incremented pending count of entry 34, bit 1 inverted
     - Reason. Entry 34 is never allocated.
   * - 11, 102
     - FLITS bit 23 stuck at 0
     - Reason. It shows after 2^23 flits, 31.6 ms of simulated time, about
       400 times what all 12 runs simulate together.
   * - 11, 105
     - queue_blocks1 stuck at 1 in the second request's stall
     - Caught by mrst: "counter STALLS is 1, expected 0".
   * - 23, 10
     - Clock of entry 36's line-address gate stuck at 0
     - Reason. Entry 36 is never allocated, so its line is never compared.
   * - 23, 14
     - entry_closed[34] inverted
     - Reason. Entry 34 is never open, and its line-ready bit is read only
       for a line write of entry 34.
   * - 23, 15
     - Pending test of line_ready stuck at 0 (entry 35)
     - Reason. Entry 35 is never allocated.
   * - 23, 19
     - stall_step stuck at 1
     - Caught by hrst: "counter STALLS is 769, expected 501".
   * - 23, 28
     - STALLS reset value 64
     - Caught by rmw: "counter STALLS is 64, expected 0".
   * - 23, 96
     - Free-entry count bit 1 stuck at 1 in the drain increment
     - Reason. It only raises the count, which matters only with the table
       full, and no more than 32 of 40 entries are ever in use.
   * - 23, 98
     - pending_base[1] of entry 2 stuck at 0
     - Reason. That value is never 2 or 3, because a count of 2 is taken
       down in the next cycle by the staging of the earlier write's last
       data slot, and a monitor in a copy of the RTL never saw it otherwise.
   * - 23, 106
     - Free-entry count bit 0 inverted when nothing is allocated
     - Reason. As for 23, 96, it matters only near a full table.

The reasons that rest on the 32-entry bound and on the pending count come
from an argument on the clock periods and from a monitor in a scratch copy of
the RTL, which is not part of the testbench. No formal proof covers them.

The crossing's edge count
-------------------------

The testbench infers the lclk cycle in which a flit's first command was
written into the command FIFO by counting mclk edges back from the first
mc_cmd_valid of an idle crossing. The count now comes from +crossing_edges,
which the bench's design description passes to every run (3 for release
2.0) and the interface specification states beside the bound at mc\_
(section Latency and throughput). A run without it fails. The latency probe,
which sees the write itself, confirms the inferred cycle for every measured
flit, and ``make bench-probe`` runs it with the count one edge off each way.

.. list-table:: make bench-probe
   :header-rows: 1

   * - Run
     - mclk 1.25 ns
     - mclk 1.0 ns
   * - dense
     - 21 flits measured, 0 disagreements, pass
     - 21 flits, 0 disagreements, pass
   * - workload
     - 29 flits, 0 disagreements, pass
     - 29 flits, 0 disagreements, pass
   * - +probe_skew=1 (bad input)
     - fails, 34 disagreements
     - fails, 41 disagreements
   * - +crossing_edges=4 (bad input)
     - fails, "no single write cycle fits"
     - fails, "no single write cycle fits"
   * - +crossing_edges=2 (bad input)
     - fails, "no single write cycle fits"
     - fails, "no single write cycle fits"

A scratch copy of the RTL with one more mclk stage in the write pointer's
synchronizer passed all 12 runs with +crossing_edges=4, with the probe at 0
disagreements, and failed with 3.

Other figures that followed the RTL's pipeline depth were handled as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Now
   * - Idle edges before a flit counts as sent from an idle crossing (8)
     - Derived from the bound at mc\_ (6 mclk cycles) plus two
   * - first_command_port_mclk_cycles, printed and never judged
     - Every measured flit's first command must reach mc\_ within 8 lclk and
       6 mclk cycles of its last beat
   * - Two commands held in the burst builder behind the one at mc\_ in the
       rmw run, assumed to keep the old kind
     - Only the command held at mc\_ must keep its kind. The two behind it
       are judged by the 8-mclk window of a CTRL write, which is weaker
   * - A fixed 40 mclk cycles before the CTRL write in the rmw run
     - Waits for mc_cmd_valid
   * - ahb_hresetn a fixed 200 lclk cycles into traffic
     - Once 20 of the 40 flits have started
   * - Register checks a fixed 16 lclk or 12 mclk cycles into a long reset
     - Poll STATUS until both paths show reset, and fail if the pin rises
       first
   * - Drain limit and watchdog in ns
     - In cycles of the slower request clock (watchdog 100,000 cycles,
       125 us at mclk 1.25 ns and 100 us at 1.0 ns)
   * - Reset release gap (3.3 ns) and three pulse offsets
     - Fractions of the clock periods, within 7 ps of the old values

Kept as they are, because they come from the specification or only space
stimulus: the reset bounds of the interface specification's Resets table,
the 8 mclk cycles for a CTRL write plus 4, the quiet wait in the drain, the
stimulus delays and phase sweeps, and the liveness bounds of the link and
register waits.

Both memory clocks
------------------

All 12 runs passed on release 2.0's RTL at the mission's clocks and at the
DDR5-8000 grade's (``make bench`` and ``make bench-ddr5-8000``, which
replaces +mclk_ns=1.25 by 1.0 and leaves the design description at the
mission's grade).

.. list-table::
   :header-rows: 1

   * - FIGURE
     - lclk 0.941, mclk 1.25, hclk 4.0 ns
     - lclk 0.941, mclk 1.0, hclk 4.0 ns
   * - lclk_beats_per_mille
     - 1000
     - 1000
   * - mclk_lines_per_mille
     - 1000
     - 1000
   * - first_line_lclk_cycles
     - 4
     - 4
   * - dense_first_line_lclk_cycles
     - 4
     - 4
   * - first_command_port_mclk_cycles
     - 7
     - 8
   * - mclk_window_commands
     - 129
     - 117
   * - workload_start_ns / workload_end_ns
     - 2786 / 3976
     - 2378 / 3556

Each run took at most 1 s of wall time in Verilator at either grade, about
1.2 s for all 12 together. The merge run is the longest, at 27 us of
simulated time.

Not checked
-----------

* Gate-level runs of the new tests are not part of this record. The sign-off
  run of the head (s19) ran every run on both netlists from four starts, and
  all passed.
* The four draws were run once each. Mutant 21 of the default draw and
  mutant 5 of seed 7 depend on the sign-off command's proof time.
* Mutants 5 (default) and 8 (seed 7) could be caught only with a rule for
  what the counter registers read while BUSY is high, which the interface
  specification does not give.
* Most counter checks hold STALLS within bounds, not exactly.
* The backlog test at the drain pointers' wrap was aimed with the help of
  the RTL's structure (three line writes leave the command FIFO while
  mc_cmd_ready is low). Its check, one command per mclk cycle while lines
  are queued, is the interface specification's.
