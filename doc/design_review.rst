Damavand-FUP design review
==========================

The design plan was reviewed against the requirements alone, before design
work, by working concrete cases through it: flits and resets cycle by cycle,
area and pins against the floorplan, and timing budgets across boundaries,
modes and corners. Each row below is a fault that such a case showed, with the
change made to the plan and the test or run that covers it. R1 to R11 come from
that review and R12 to R14 from a second reading of the changed plan. R15
records a change of the architecture's free-entry rule that the hazard tracker
made as built, with the argument that it is safe. R16 to R27 come from a
reading of the signed-off block (runs s05 to s08, layout r04) as chip
integration would receive it. R28 to R31 come from a reading of release 1.0
(run s12) as a chip team would receive it for tape-out, with one rebuild of
its documents-only successor.

R32 to R34 come from a review of the release 1.2 change (CTRL bit RMW_EN,
command code 7 RMW and ID revision 0x02, made in metal only with the spare
cells of release 1.1) before it was built. The change was read against the
requirements, the interface specification, the spare-cell plan, the register
block and burst builder RTL, and the sign-off command's notes on frozen
layouts and ECOs. Nothing was run. The fix of R32 is in the RTL change of
release 1.2 and the interface specification (section Registers), that of R33
in the way the metal-only fix is routed, and that of R34 in the integration
notes (section Resets).

R35 and R36 come from a reading of release 1.1 (commit 96c9ceb, run s14) for
its spare-cell plan, spare stage and check, the package's agreement with
sign-off, and the run records. Commit 2210745, which differs from the release
in documents only, was rebuilt once by ``make signoff`` from a clean
checkout. The sign-off command gave SIGNOFF PASS with 29 checks at the
release bars, the routed DEF was that of s14 byte for byte (MD5 beginning
bfc905ae), and every own check, the spare check and the package check
passed. Mutants were 27 of 30 that time, a figure that moves between runs, as
the README (Damavand-FUP, section Releases) says.

R37 to R40 come from a review of the plan for release 2.0 before it was
built: the function of release 1.2 in the RTL, tie cells for the revision
byte, the outline and pins of release 1.0, a testbench and constraints that
take each clock's figures from one place, and a study of a faster grade. The
plan was read against the requirements, the change of release 1.2 with its
testbench, the unit testbenches, the common constraints, the pointer-spread
and spare checks and the record of run s16. Nothing was run. The fix of R37
is in the interface specification (section Revisions), the integration notes
(section Resets), the rmw run and the unit testbenches, that of R38 in the
grade table and the constraints and checks that read it, that of R39 in the
plan, and that of R40 in the spare stage and the spare check (the plan,
section Release 2.0).

R41 and R42 come from a reading of release 1.2 (commit 2598072, run s16) for
its fix design, connection table, metal-fix and held-route scripts, its
sign-off configuration with the frozen table and planted faults, the hold of
the clock leaves, the picture of the change and the run records. The
testbench of release 1.2 was also run with its clock periods edited in a
scratch copy, since it can't take them from outside. With lclk at 800 ps the
workload gave 976 beats per mille with mclk at 1250 ps, and 1000 with mclk
at 1000 ps. The fix of R41 is in the written reason for the RMW_EN crossing
in the sign-off configuration of release 2.0, and that of R42 in the
testbench and the bench's design description. Release 2.0 also makes the
fix that R36 left open, tie cells of its own for the revision byte (the plan,
section Release 2.0).

R43 and R44 come from a reading of release 2.0 (commit d117475, run s18) for
the RTL fold of the read-modify-write change, the revision tie cells, the
grade table and the constraints that read it, the spare and fill stages with
their checks, the offset basis, the past-release target, the sign-off
configuration and the run records r08, r09, k06, k07, s17 and s18. Commit
0e66b6a, which adds only records since the release, was rebuilt once by
``make signoff`` from a clean checkout. The fix of R43 is in the testbench and
its reference model, that of R44 in the package check and the integration
notes (section Hand-off package).

R45 to R47 come from a review of the plan for the testbench before a faster
grade and for release 2.1, the DDR5-8000 grade, read against the
requirements, the draft limits of that grade, the testbench, the burst
builder, the grade table and its reader, the constraints and the interface
specification. Nothing was run for the review. A further claim, that a locked
open-items list of the one row ``*`` would fail the lock check, was tried on a
scratch copy and did not hold. The fix of R45 is in the testbench, its design
description, the latency probe and the interface specification (section
Latency and throughput). R46 is fixed by the plan (section Release 2.1) and
built in that release, and R47 is a correction of the plan's figures.

R48 to R50 are faults of the RTL of release 2.0 that cases worked at the
ports showed in simulation: a second lrst_n at the end of a first one, an
lrst_n at the end of an mrst_n reset, writes to new lines with mc_cmd_ready
held low, and snapshots taken while merged writes are looked up. The fixes of
R48 and R50 are in the RTL, laid out as run r10, and in the interface
specification (sections Credits and Resets). The fix of R49 is in the hazard
tracker, laid out as run r11, and in the interface specification (section
Registers).

In the last column a lower-case name such as ``cases`` is a run of the
top-level testbench (``+test=cases``), and p01 to r11, g02, g03, k01 to k10
and s01 to s20 are layout, check and sign-off runs, of which s15 is the
first whole run of 1.2 (its sign-off passed, and its target failed on one
bad-input case of the project's checks) and s16 the release run of 1.2. s17
is the rebuild of release 1.2 by the past-release target, s18 the release
run of 2.0, s19 the sign-off of the head with the stronger testbench, and s20
the sign-off of the head with the fixes of R48 and R50. The message model and the cycle model are the Murphi models of the hazard rules, described in the document
Hazard protocol models. Every fix up to R31 is in the plan.
R12 did not hold: the first whole sign-off run times the registers in question.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The issue list was released only at the end of a flit, and the lookup
       takes two requests a cycle. A flit with a write in slots 1 to 5 and ten
       reads ended its lookups in cycle 6 and wrote the line write into the
       command FIFO in cycle 9. A flit of 15 reads wrote its first read in
       cycle 11. Both miss the 8-cycle limit.
     - Serious
     - Commands leave the issue list in slot order as soon as each is
       complete. An idle extractor takes the beat from the beat register. A
       lookup reaches the FIFO within two cycles.
     - dense, workload (first_line_lclk_cycles)
   * - R2
     - With mc_cmd_ready registered, the block learns one cycle late that a
       command was taken. It either sends the command twice or idles a cycle
       after each one, which gives 0.4 lines per ns against 0.797 arriving.
     - Serious
     - mc_cmd_ready drives the load enable of the mc\_ output registers
       directly, within a 712 ps budget.
     - ready, workload (mclk_lines_per_mille)
   * - R3
     - With ahb_hsel and ahb_htrans registered before the response,
       ahb_hreadyout either ends a read with stale data or adds a wait state
       to every IDLE transfer.
     - Serious
     - The address-phase inputs feed the response registers directly, within
       1,880 ps.
     - regs (back-to-back reads and writes, IDLE and BUSY)
   * - R4
     - Read-only flits with no pending line add two commands per lclk cycle,
       while mclk sends 0.8 per ns. Once the command FIFO was full nothing
       stopped the extractor, and the issue list overflowed.
     - Serious
     - The extractor stalls when the issue list cannot take two more
       commands.
     - full (read-only flits, mc_cmd_ready low for long stretches)
   * - R5
     - A write of flit N+1 to line A merged into flit N's OPEN entry for A.
       The link then paused, the entry was released and drained, and the late
       DATA slots of N+1 were staged into a row that had already been sent or
       given to another line.
     - Serious
     - Only writes of the flit that allocated an entry merge into it. A line
       write is released only after its data is staged.
     - cases (one line in consecutive flits, gaps in lk_flit_valid), cycle
       model
   * - R6
     - W1, R1 and W2 to line A in one flit. In the cycle in which W1's entry
       drained, W2 saw R1's mask empty, allocated and queued its line write
       ahead of R1, so R1 would have returned W2's data. A read put back into
       the issue list after its flit had ended was never released.
     - Serious
     - A read leaving the wait queue goes straight into the command FIFO,
       ahead of issue-list releases. A write stalled on it is looked up again
       only in the next cycle.
     - cases (W1 R1 W2 to one line), merge (reads waiting on a small pool),
       message model, cycle model
   * - R7
     - ahb_hresetn is released synchronously to hclk, and ahb_hreadyout is
       high during reset. A two-flop synchronizer kept the slave in reset for
       two more cycles, so a write in the first cycle after the release ended
       with OKAY and was lost.
     - Serious
     - ahb_hresetn is timed as an ahb\_ input and resets the slave directly.
       The lclk and mclk halves take a copy registered on hclk, because the
       pin's 2.0 ns budget does not fit the 941 ps bound on a crossing (run
       p01).
     - hrst (transfers in the first hclk cycle after the reset)
   * - R8
     - A one-cycle lrst_n pulse is missed by the mclk synchronizer in about a
       quarter of its phases. The lclk half of the command FIFO restarted
       with empty pointers while the mclk half sent stale commands.
     - Serious
     - Each domain stretches its synchronized reset to 8 cycles of its own
       clock before it crosses.
     - lrst, mrst (one-cycle pulses at five phases in mid-traffic)
   * - R9
     - OpenSTA passes no clock edge through a clock gate whose test enable is
       held at 1, so the flow repaired no shift hold behind clock gates. A
       chain step from an early offset group to an on-time flop is about
       125 ps short of hold at FF for a 150 ps offset, and the chain rule
       guarded only the opposite step.
     - Serious
     - The flow's constraints leave scan_en free, and sign-off's shift mode
       holds it at 1. A chain leaves an early group only where hold is
       repaired.
     - Sign-off shift mode at FF, the chain script's count of early-to-late
       steps, the scan shift simulation
   * - R10
     - About 9,600 flip-flops take 3,500 um2 as scan flip-flops, which left
       about 0.056 um2 for each other cell, less than the smallest gate. At a
       realistic 7,800 um2 of cells the planned core would have run at 61%
       utilization.
     - Serious
     - The outline is set from the first synthesis and placement. The plan
       derives the expected size from a flip-flop count by unit.
     - Runs p01 to p06 (cell count and area), the utilization script
   * - R11
     - The lookup loop starts and ends at table registers, so an offset on
       the request registers recovers only the request fan-out and cannot
       close the loop.
     - Minor
     - The loop closes by logic depth and Vt choice (estimated 850 ps with
       OCV against 913 ps). Offsets are credited only to paths that start or
       end in another group.
     - Placed timing at SS (lclk worst +27.9 ps, run p06)
   * - R12
     - Shift-mode timing with scan_en held at 1 by case analysis never times
       the scan flip-flops behind clock gates, because OpenSTA passes no edge
       through such a gate. A chain step from an early offset group into a
       gated register loses about 125 ps of hold at FF, and nothing reports
       it.
     - Serious
     - Sign-off's shift mode times the registers behind such gates, as the
       sign-off command's own help states for ASAP7 (topic closing). A
       project timing run is needed only if a sign-off run leaves them
       untimed.
     - Whole sign-off run s01, shift mode at SS and FF on the extracted
       layout: it times hold into the scan input of registers behind clock
       gates (for example u_hazard.entry[14].line[35], behind its line gate,
       +14.8 ps at FF), worst shift hold +12.1 ps. The case does not hold.
   * - R13
     - mrst_n alone, in the middle of a flit. The request-path reset cleared
       the beat position, so the next beat was decoded as a flit header, and
       the credits of the flits in the store were neither returned nor kept.
       The link layer lost them.
     - Serious
     - The beat position and the credit counts answer to lrst_n alone. The
       rest of a flit in transfer is dropped, and every held credit is
       returned.
     - mrst (mrst_n between beats 1 and 2 of a write flit)
   * - R14
     - W1 and W2 of one flit write line A, and W2 merges. The beats pause
       before W2's DATA slots. W2's lookup closes the entry, and W1's last
       DATA slot is already staged, so the line write was released without
       W2's bytes.
     - Serious
     - Each entry counts the writes whose last DATA slot is not staged yet. A
       line write is complete only when its entry is closed and that count
       is 0.
     - cases (two writes to one line, pause before the second write's
       data), cycle model
   * - R15
     - The architecture picks a first and a second FREE entry for each pair
       and stalls a pair with fewer than two. A write header is always the
       last header of its window, because its DATA slots fill the rest of its
       beat, so a pair never allocates twice. The second pick is logic that
       no well-formed flit uses, and a pair with one FREE entry stalled
       needlessly.
     - Minor
     - One free-entry pick, and a pair needs one FREE entry. A write that
       follows a read of its own line in one pair always waits one cycle, so
       take never depends on the table compares. Drains are registered, and
       a lookup in the cycle after the pop already treats the entry as free.
     - Unit testbench of fup_hazard (full table, lookups in the cycle of a
       drain, read and write to one line in one pair), cycle model (built
       rules: one FREE entry, registered drains), merge, cases, full
   * - R16
     - The die was sized again from each synthesis, and the order of
       lk_flit_data, mc_wdata, mc_wmask and the command fields was the pin
       placer's, picked before any cell was placed. Any netlist change moved
       pins, straps and feed points under a chip that has placed two copies.
     - Serious
     - The die is fixed at 187.0 x 133.65 um. Every pin is placed from the
       data flow by the pins script and kept in a pin plan, and the floorplan
       check compares every pin's coordinates with it and holds utilization
       within a point of 52%.
     - Floorplan check and its moved-pin cases (off its edge, and three
       tracks along it); g02 and g03 (global route against r04's pins);
       die_area_um2 goal in s09
   * - R17
     - Hand-off views incomplete: Liberty for func alone (scan ports false
       paths), no routed DEF or measured offset table, and the views were
       not rebuilt by the signing-off run.
     - Serious
     - make handoff builds one package from the routed database: GDS, LEF,
       both netlists, DEF and database, SPEF per corner, Liberty for func and
       shift at SS, TT and FF, standalone SDC, the measured offset and clock
       tables, the chain map traced through the netlist, and a manifest.
       make signoff builds it and reads it back.
     - make check-handoff and its damaged packages (a missing pin, an SDC
       naming a missing port); make chain-map-bad; s11 and s12 (release 1.0)
   * - R18
     - The first-line latency was measured at the mc\_ port less a fixed
       6-mclk crossing maximum, so it read less than the specified quantity
       (0) wherever the crossing was faster.
     - Serious
     - The testbench times the command FIFO write of each flit's first line
       against the registration of its last beat, in lclk cycles, worst case
       over the header-dense shapes and the workload (4 cycles).
     - dense and workload (first_line_lclk_cycles), bench-probe (write seen
       inside, 50 of 50 flits agree)
   * - R19
     - The first synchronizer stage of lrst_n and mrst_n sampled the reset as
       data. A pulse whose only edge fell in its setup and hold window, or one
       shorter than a period, was lost, and the link layer restarted with 32
       credits while flits were still held.
     - Serious
     - Each pin reset sets both stages of its synchronizer at once and is
       released through them, so any pulse of 100 ps or more takes full
       effect. The link logic takes the reset one register later, and the
       specification gives the new reset-to-port latencies.
     - lrst and mrst (twelve pulses each, one period or down to 100 ps wide,
       at random phases against both clocks, in mid-traffic); unit
       testbench of fup_reset
   * - R20
     - Figures without run records: r04's placement slack and an hclk skew of
       3.1 ps had none, an offset appeared as 56, 51 and 50.2 ps in three
       places, and figures resting on the register files' typical-only
       Liberty were not marked as estimates.
     - Serious
     - Every figure in the README and the documents names its run record.
       Macro paths, power and IR drop are marked as estimates, with the macro
       power that the IR analysis counted.
     - r05, s09
   * - R21
     - Buffer-built offsets shrink from SS to FF. The flit store and staging
       write (44 and 38 ps) missed by 12.7 ps at FF, 2.3 ps from the 15 ps
       window, so a metal ECO could push a group out.
     - Moderate
     - Targets of 21 and 20 ps, where the buffer-built groups keep more than
       5 ps to the window at every corner. The tree stage builds the mean of
       the SS and FF offsets to the target, and the ECO stage trims each group
       on the routed wires before hold repair.
     - Clock check at SS, TT and FF with a 5 ps margin (and its narrow-margin
       case); r05
   * - R22
     - The scan-stitch stage read the offset table but left it out of its
       digest, so a changed table could leave a stale list of chain steps out
       of an early group.
     - Minor
     - Every stage's input list holds the files its script reads, the kit's
       views included, and a stage stops when an input can't be read.
     - Rebuild after a changed offset table reruns scan stitching
   * - R23
     - Each Gray pointer bit was bounded only by one lclk period, which left
       the bit-to-bit spread free up to a period.
     - Minor
     - The plan derives a bound of 470 ps, half the shorter period, from the
       source and destination periods, and the constraints hold every pointer
       bit to it.
     - make pointer-spread at SS, TT and FF (and its tight-bound case); r05
   * - R24
     - Liberty views carry the block's derates, so a chip that derates the
       block's arcs counts 5% OCV and the 10% register-file derate twice.
     - Minor
     - The views keep the block's derates, and the integration notes and the
       package's README tell the chip to set the block's cell back to a
       derate of 1.0, with the two commands that the timer takes.
     - make check-handoff: in the one-cell harness a 5% chip derate moves
       slack by up to 21.7 ps, and the two commands restore every slack
       (0.00 ps); integration notes, Hand-off package
   * - R25
     - The hazard tracker indexed line_ready past entry 39 with a read's
       don't-care entry field (a synthesis warning).
     - Minor
     - The head entry is decoded once and the ready bit taken through the
       decode. Every remaining synthesis and lint warning is listed with its
       reason in the tool notes.
     - Synthesis log of r05; formal proof of the read entry field
   * - R26
     - The integration notes timed the ports against the clock pin in one
       paragraph and against the mean arrival at the port registers in the
       next, which overstated output budgets by the insertion delay.
     - Minor
     - One stated reference, the clock's mean arrival at the block's
       registers.
     - Integration notes, section Clocks
   * - R27
     - The plan said the rr\_ wires run on M7, the pins are on M5, and no run
       showed the routed band.
     - Minor
     - The run record gives the routed length of the rr\_ nets by layer and a
       picture of the band, and the plan states what the layout does.
     - make rr-band; r05
   * - R28
     - The block had no spare cells. The controller places two copies, so a
       functional fix found after tape-out would need new base layers for
       both.
     - Serious
     - A planned population of 644 spare cells in 46 clusters (two scan
       flip-flops, inverters and buffers of two drives, NAND2, NOR2, AOI21,
       OAI21, XOR2, AO22 and two ties), placed by a stage of its own after
       global placement, inputs tied, outputs open, flip-flops off the trees
       and chains, and kept out of every repair. The abstract stays that of
       release 1.0.
     - make check-spares (CI on the placed design, make signoff on the
       routed one) and check-spares-bad (CI); the package check's comparison
       with the release 1.0 abstract; r06, s13, s14
   * - R29
     - The package's flat reading gave func setup +36.4 ps at SS where
       sign-off gave +33.8 ps, with the cause untraced.
     - Moderate
     - Two causes: the package's SPEF had no via resistance (3.2 ps
       optimistic at func SS), and its SDC was written once, at SS, on those
       parasitics, so its budgets counted from the registers of the wrong
       arrivals (0.6 ps pessimistic at SS) and at TT and FF from those of SS
       (2.5 ps pessimistic at FF). The extraction now sets the kit's via
       resistance, and each mode and corner has its own SDC, written with
       the clock-gate cells read as sign-off reads them. The flat reading
       equals sign-off's worst setup and hold at every mode and corner.
     - make check-handoff (sign-off agreement within 1 ps at 12 figures, the
       report of the package's own layout) and its shifted-report and
       other-layout cases; k02; s13, s14
   * - R30
     - The README and records named release 1.0 by a tag that the
       repository as delivered does not hold.
     - Minor
     - Every release is named by its full commit, with the command that
       rebuilds it. A tag is a convenience only.
     - Damavand-FUP (the README), section Releases
   * - R31
     - Neither make signoff nor CI ran the unit testbenches or the latency
       probe, and thread counts were not part of the stage digests.
     - Moderate
     - make ci and make signoff run make unit and make bench-probe, and
       each layout stage's digest holds both thread counts.
     - CI; release runs s13 and s14
   * - R32
     - CTRL = 0x2, then an lrst_n pulse. The request-path reset cleared the
       mclk copy of RMW_EN, and the copy took CTRL back through two
       synchronizer stages one mclk edge after the burst builder classified
       the first line write of the next flit, an RWDP. mc_cmd_kind was 5 on
       a channel with no data mask.
     - Serious
     - A request-path reset does not clear the memory side's copy of
       RMW_EN, which follows the hclk bit through its two-stage
       synchronizer at all times. Only ahb_hresetn clears RMW_EN.
     - rmw (RMW_EN set, lrst_n and mrst_n pulses, the first partial write
       after each sent as RMW)
   * - R33
     - The planned metal-only fix removes and reroutes every net whose pins
       change. That takes in the leaf net that a spare clock pin joins and
       the tie nets, and the router also moves neighbouring wires and clock
       trunks. The offsets keep 8.8 ps of margin in their windows and FF
       hold +9.1 ps, and a metal-only fix can add or resize no buffer to
       repair them.
     - Serious
     - The fix routes only its own nets, with every other net's wiring
       held. A spare flip-flop's clock pin joins a leaf that drives no
       offset group and keeps hold margin. Offsets, skew and hold are
       measured on the fix at SS, TT and FF.
     - The fix's frozen table with the held metal layers; clock check, hold
       of the clock leaves and sign-off of the fix, r07, s15 and s16
   * - R34
     - With RMW_EN set and traffic running, ahb_hresetn alone cleared CTRL
       at one hclk edge. About two mclk cycles later every partial line went
       out as WRM, until software wrote CTRL again.
     - Moderate
     - On a channel without a data mask, the fabric asserts ahb_hresetn
       only while the request path is in reset or idle, and software writes
       CTRL before the first write.
     - Integration notes, section Resets; rmw (RMW_EN back at 0 after
       ahb_hresetn)
   * - R35
     - The sign-off record (runs/signoff.csv) still held s09's figures, so
       the record check held release 1.1 to a setup 8.1 ps better than its
       own. Within the check's 2% (18.8 ps of slack) a later change could
       lose most of the 25.6 ps margin unnoticed.
     - Minor
     - The record is renewed at each release from runs on the release's own
       layouts (a run at the release bars may not write it), and the README
       names the run that it holds.
     - k04, which recorded 1.1 and 1.2; record check of both in s15 and s16
   * - R36
     - ID_VALUE is a constant, which synthesis folds into the AHB read
       multiplexer. A revision change made in metal only therefore costs
       spare gates in the read path.
     - Minor
     - None in 1.2, where it was listed open. Release 2.0 gives each
       revision bit a TIEHI and a TIELO cell of its own, side by side, with
       the bit's net joined to one of them, kept through synthesis and every
       repair.
     - make check-spares on release 2.0 (the revision pairs, and a bit
       joined to both cells as its bad input), s18
   * - R37
     - The rmw run of release 1.2 failed unless ID bits 7:0 were 0x02, and
       the unit testbench of fup_regs expected 0x46555002, so with
       0x46555003 the testbench, the unit testbenches, CI and the release run
       would all fail. Firmware written to the documents of 1.2 that tests
       for revision 2 exactly would leave RMW_EN at 0 on 2.0, and on a
       channel without a data mask every partial line would then go out as
       WRM.
     - Serious
     - The interface specification and the integration notes state that
       RMW_EN exists from revision 0x02 on and that software tests for a
       revision of at least 2. The rmw run checks for at least 2 against the
       ID that it takes from a plusarg, and the unit testbenches take the ID
       from the bench's design description.
     - rmw and the unit testbench of fup_regs on release 2.0, s18
   * - R38
     - The common constraints typed 941 ps as the bound on every clock
       crossing and on the pin resets, and 470 ps on the Gray pointers, and
       the package check repeated the periods of 941, 1,250 and 4,000 ps. At
       an lclk period of 800 ps the pointer bound would exceed half the
       shorter period and the general bound one lclk period, and the reset
       bound would no longer keep both synchronizer releases inside one lclk
       period. A grade table that carried only periods and budgets would not
       show it.
     - Serious
     - One grade table, with one row for the mission's grade, gives every
       clock period, uncertainty and port budget to the constraints, the
       flow and the project's checks. The general crossing bound and the
       reset bound are derived as one lclk period, and each Gray pointer's
       bound as half the shorter period of its two clocks, never typed.
       max_delay_ns stays in each grade's locked limits.
     - make check-grade-bad (the grade reader on its bad tables); the
       constraints read back by the sign-off command's sdc and constrained
       checks in s18
   * - R39
     - The plan tried a second, faster grade inside release 2.0. The
       requirements keep the repository to one design, with no comparison
       study and no parameter sweep as a deliverable, and the trial's
       workload run would add nothing, because the behaviour depends only on
       the ratio of the clocks.
     - Serious
     - Dropped from 2.0. The faster grade is a job of its own, with its own
       targets and its own trial.
     - The plan, section Release 2.0
   * - R40
     - The fix of release 1.2 used 10 of the 14 cells of spare_01. After it,
       a cell at the west edge lay 45.9 um from the nearest unused AO22 and
       42 to 45 um from the nearest unused spare of six other kinds. Register
       changes are the likeliest next fix, and the lattices of release 1.1
       would build the same gap again.
     - Moderate
     - The cluster mix and the 40 um bound of release 1.1, with extra
       clusters over the register block and the burst builder's
       classification and utilization held at 52% within a point. The spare
       check also reports the coverage with the nearest cluster at each of
       those sites counted as used.
     - make check-spares on release 2.0, s18
   * - R41
     - The written reason for the RMW_EN crossing in the sign-off
       configuration of release 1.2 said that software writes RMW_EN before
       traffic. The interface specification lets CTRL be written at any
       time, with 8 mclk cycles to take effect, and the rmw run writes it
       while a WRM is held at the port. The synchronizer is right either
       way, but the reason was not.
     - Minor
     - The reason gives the real argument. RMW_EN is one bit and a level,
       the kind of each line is chosen once, when the burst builder
       classifies it, and either value is allowed inside the 8-mclk window.
     - The sign-off configuration of release 2.0, s18
   * - R42
     - The testbench fixed mclk at 1.25 ns, hclk at 4 ns and the expected
       ID, while the sign-off command's bench check needs the period of
       every clock applied by some run. No other grade or revision could be
       benched, and a locked testbench could not be edited to do so.
     - Moderate
     - The testbench takes the periods of mclk and hclk (+mclk_ns,
       +hclk_ns) and the expected ID (+id) from plusargs, and lclk's from
       +period_ns as before. The bench's design description passes the
       mission's grade and the ID of release 2.0 to every run.
     - The bench runs of release 2.0 through the sign-off command's bench
       check, s18
   * - R43
     - A second draw of mutants on release 2.0 (run k07, seed 7) caught 25 of
       30. Seven survivors passed all 12 runs, five of them in the core
       function: hazard-table entries 17, 33 and 36, pair 3 of the staging
       writer and the memory side's snapshot synchronizer. STALLS was never
       compared, so a stuck bit of its counter passed although it shows at
       the first read. The next grade locks this testbench while the RTL
       changes under it.
     - Serious
     - Every survivor of the default draw and of seeds 7, 11 and 23 has a
       test that catches it or a written reason why no test within the
       bench's time can. Every counter check compares STALLS with the
       testbench's own count, exactly where the rule of the interface
       specification (section Registers) fixes it and within bounds
       elsewhere.
     - Mutant draws default, 7, 11 and 23 with their survivor table, k08
   * - R44
     - The package's flat timing read shift setup at SS 0.594 ps above
       sign-off (300.201 against 299.607 ps), cause untraced. Releases 1.1
       and 1.2 had agreed exactly, so something in the reading of 2.0
       differed, and an unexplained difference hides the next one.
     - Minor
     - Traced to the package check, which read the kit's clock gates with
       the condition under which the timer passes no edge through an open
       gate in shift mode, so 5,168 gated registers were untimed. The check
       now reads them as sign-off does, and the two readings agree at all 12
       figures.
     - make check-handoff and its new bad input (a view whose gates carry
       another condition), k09
   * - R45
     - The testbench inferred the command FIFO's write cycle by counting
       three mclk edges back from the first mc_cmd_valid. A registered stage
       that the next grade may add into the burst builder would make the
       dense and workload runs fail with "no single write cycle fits", or
       read 5 cycles where the truth is 4. A run at mclk 1.0 ns on the RTL
       of 2.0 cannot show this.
     - Serious
     - The count comes from +crossing_edges, which the bench's design
       description passes to every run and the interface specification
       states beside the bound at mc\_. The latency probe confirms the
       inferred cycle for every measured flit, and fails with the count one
       edge off either way. The other figures of the bench that followed
       the pipeline depth are listed in k08 with what was done to each.
     - make bench-probe with +crossing_edges=2 and 4; the 12 runs at mclk
       1.25 and 1.0 ns, k08
   * - R46
     - The grade table could not feed two configurations. Its reader refuses
       a table without exactly one row, the grade check holds the one row to
       the design description, and both configurations read the same
       constraint files, so either configuration fails its sdc check with
       the other grade's row.
     - Moderate
     - Each configuration names its row, the reader selects the row by name
       and refuses a missing or repeated grade, the flow builds at
       ddr5_8000, and the grade check holds each design description to its
       own row (the plan, section Release 2.1).
     - Open: built and checked in release 2.1 (grade check with its bad
       tables, sdc check of both configurations)
   * - R47
     - The plan's figures for the faster grade were wrong in three places.
       The mclk floor of +19 ps was called a figure before OCV, which the
       placement figure already holds. mc_cmd_ready was said to feed the
       command FIFO's pop, which takes the registered ready, while it drives
       642 load enables with 562 ps. The command word was given 562 ps, and
       it has 962 ps.
     - Minor
     - Plan corrected.
     - The plan, section Release 2.1
   * - R48
     - lk_flit_ready and lk_credit_return were loaded from the registered link
       reset, so for one lclk cycle after the block took an lrst_n fall both
       acted on the old state. A second lrst_n in the last cycle of a first
       reset let a beat transfer into link logic in reset, and every later
       flit was framed from the wrong beats. An lrst_n at the end of an mrst_n
       reset let one credit of the mrst_n train through, and the link layer
       held 33 credits.
     - Serious
     - The synchronized lrst_n enters the next state of both port registers.
       The Credits section gives the window as built: both outputs can act on
       the old state only at the first two lclk edges after the fall, which
       the link layer ignores, also when lk_flit_ready is already low.
     - linkreset run (fails on the RTL of release 2.0), make
       bench-release-2.0, r10
   * - R49
     - The pending-line table never filled. Every line write waited in the
       issue list, which the room test held at 15 requests, or in the
       16-command FIFO, so with mc_cmd_ready low the lookup held every
       request after 34 writes to new lines, with 31 of the 40 entries in
       use.
     - Moderate
     - The issue list keeps a 24-bit record of kind, entry and tag in each
       of its PENDING_LINES - 15 places, and a line write takes its address
       from its table entry. Reads and CMPs keep their addresses in a
       16-place list in the same order. A waiting read keeps the index of
       the newest entry of its line in place of a mask, which pays for most
       of the records. The floorplan is at 52.37% (the plan, sections Hazard
       tracking and Table depth).
     - tablefill run at 40 entries in the listed runs (fails on the RTL of
       release 2.0, make bench-release-2.0) and at 64 in its own build
       (make bench-table-fill-64), p07, r11
   * - R50
     - MERGES counted a merged write at its lookup, one lclk cycle before
       WRITES, so a snapshot could hold it in MERGES and not in WRITES.
     - Minor
     - The merge passes through a step register, as reads and writes do.
     - snapmerge run (fails on the RTL of release 2.0), make
       bench-release-2.0, r10
