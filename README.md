# Damavand-FUP

Damavand-FUP is the flit-to-line request unpacker of a CXL memory-expander
controller. It takes 256-byte request flits from the link layer on lclk
(1.0625 GHz), pulls the reads and writes out of their slots in slot order,
merges writes to one line and holds reads behind earlier writes, and sends one
DDR5 command per cycle to the memory controller on mclk (800 MHz). A 544-bit
read-return bus passes through on mclk, and AHB-Lite on hclk (250 MHz) carries
configuration and counters. The block is one flat level, `fup`, in ASAP7, with
17 register-file macros and about 50,000 standard cells.

![Routed layout, run r11](doc/images/fup_routed.png)

*Routed layout of run r11, the head: the flit store is the row of eight
macros under the north edge, the line and enable staging the row of nine above
the south edge, and the read-return pass-through takes the east part of both
edges. The data lanes of the link layer and the memory controller sit over and
under the macros that hold them. The flow draws the picture from the routed
DEF, and `make pictures` copies it here.*

## Targets

The figures below come from run s23, in which `make signoff` rebuilt commit
d0aa763 from a clean checkout: layout r11 of the head's RTL byte for byte
(routed DEF MD5 e10a09ea...), the sign-off command's whole run at its release
bars with SIGNOFF PASS, every own check and its bad inputs, the bench against
the RTL of release 2.0, the table fill at 64 lines, and the package with its
check. The sign-off figures equal those of run k11 on r11, which
`runs/signoff.csv` records. Timing covers
both modes at SS, TT and FF. Where a figure moved from release 2.0 (run s18),
2.0's follows it in parentheses. Figures marked as estimates rest on the
register files' typical-only Liberty. The [runs table](runs/runs.rst) lists
every run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Standard cells | about 50,000 | 58,206 routed with 714 spares (PENDING_LINES 40), taps aside (58,662); 46,583 synthesized (46,327) | s23 | met |
| Macros | 17 | 17 | s23 | met |
| Die area (goal) | at most 25,000 um2 | 24,993 um2 (187.0 x 133.65 um, 1.0's outline) | s23 | met |
| Floorplan utilization, cells and macros over the core, spares counted | 52%, within a point | 52.37% (52.48%), 56.83% after routing, not a target | s23 | met |
| Aspect ratio, east-west to north-south | 1.4 | 1.399 | s23 | met |
| Pins | every pin where the pin plan puts it | 2,372 pins, none moved (floorplan check); abstract equal to release 1.0's (package check) | s23 | met |
| Revision byte | bits 7:0 from tie cells of their own | 8 TIEHI/TIELO pairs, each bit's net on exactly one cell, the cells of a pair 0.16 um apart, revision 0x03 (spare check) | s23 | met |
| Setup slack at placement, SS, ideal clocks | lclk at least -47 ps, mclk -62 ps, hclk -200 ps | -123.6 / +311.7 / +1102.2 ps (-21.0 / +269.2 / +1065.0), closed by the tree and ECO stages (r11) | s23 | missed on lclk |
| Setup and hold at SS, TT and FF, func and shift, extracted, 5% OCV | 0 ps or better | setup +27.8 ps (+44.3), hold +9.4 ps (+11.1) | s23 | met |
| Router violations, DRC, LVS | none | 0, pass, pass | s23 | met |
| Clock insertion delay, latest register | at most 350 ps | 212.7 / 194.3 / 86.7 ps at SS (224.2 / 196.8 / 87.2) | s23 | met |
| Clock skew, offset groups aside, at SS, TT and FF | at most 80 ps | at most 22.8 / 17.2 / 4.0 ps (19.8 / 13.0 / 4.4) | s23 | met |
| Scheduled offsets on the routed tree at SS, TT and FF | within 15 ps of each target (21 / 20 / 0 / 20 ps), at least 5 ps inside | worst miss 7.3 ps, least margin 7.7 ps (8.2 and 6.8), targets from r09's placement | s23 | met |
| Gray pointer spread at the first synchronizer stage | under each pointer's bound, half the shorter period of its pair (470.5 ps) | at most 67.6 ps at SS (63.4) | s23 | met |
| Hold-buffer area | under 10% of cell area | 4.43% (5.14%; spares are not hold buffers) | s23 | met |
| SLVT share of cells | at most 25% | 2.54% (3.52%) | s23 | met |
| Spare cells (plan) | about 1% of routed cells, every kind within 40 um of every logic cell, and with a fix at the register block or the classification | 714 (1.23%) in 51 clusters, at most 31.8 um (31.8); 32.8 um with the nearest cluster at either fix site counted as used (36.5) | s23 | met |
| Static IR drop per rail (estimate) | at most 3% | 2.21% on VDD and VSS, fed at every M7 strap crossing with M8 | s23 | met |
| Scan shift through all 16 chains | every bit out as shifted in | 12,457 flip-flops (12,707), pass | s23 | met |
| No control output unknown after reset, four states | none | none | s23 | met |
| lclk beats per cycle, sustained writes | 1000 per mille | 1000 | s23 (workload run) | met |
| mclk lines per cycle while lines are queued | 1000 per mille | 1000 | s23 (workload run) | met |
| First line after the last beat, at the command FIFO write | at most 8 lclk cycles | 4 (workload and dense runs, and the probe) | s23 | met |
| Pending-line count | 40 to 64 entries that serve | 40 entries, all in use before the lookup holds a write with mc_cmd_ready low (tablefill: WRITES 43), and 64 of 64 in a build with PENDING_LINES 64 (WRITES 67); release 2.0 holds at WRITES 34 | s23 | met |
| Mutants caught, default draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (27 of 30, 18 of 20 in s18), every mutant of the new issue-list records and address list caught; seeds 7, 11 and 23 catch 28, 30 and 30 of 30 and 19, 18 and 19 of 20 (k12) | s23 | met |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.9% of branches | s23 | met |
| Hand-off package read back | pins, constraints, views, offsets and manifest agree | 26 files in its manifest, 7 of 7 parts pass, flat timing equal to sign-off's at all 12 figures, LEF equal to 1.0's | s23 | met |
| Power in the workload, TT (estimate) | no limit | 143.1 mW (144.4 in s18, of which macros 119.9 mW) | s23 | reported |

Scan is stitched into 16 chains (11 on lclk, 4 on mclk, 1 on hclk), and the
placed netlist is proved equal to the RTL with scan_en held at 0. The pin row
comes from the floorplan check of layout r11, which keeps every pin of 1.0.

## Status

The head is **signed off** at commit d0aa763 (s23): `make signoff` from a
clean checkout rebuilt layout r11 and gave SIGNOFF PASS at the release bars
with every own check and its bad inputs. It holds the RTL of release 2.0 with
two fixes at the ports (R48, R50) and an issue list that lets the
pending-line table fill (R49), laid out again from synthesis, and the tests
that show the three faults on the RTL of 2.0. One target of the project's
own is missed and stands in `signoff/pending`, which the sign-off command
does not read as its checks: the lclk setup slack at placement, which the
later stages close. The commits that record s23 change documents only.
Release 2.0 stays commit d117475 with its package.

Release 2.0 is **signed off** (s18, commit d117475). The sign-off command gave
SIGNOFF PASS with 29 checks at its release bars, the record check among them
against the figures of k06, and every own check passed with its bad inputs,
with the unit testbenches, the latency probe, the RMW run on a revision below
2, the grade table's checks, the pointer spread and the package check with its
damaged inputs. No item stands in `signoff/pending`. The floorplan check, the
spare check's bad inputs, the equivalence proof of the placed netlist, the
formal proofs and the grade table's checks run in CI (`.ci/run`).

Releases 1.1 and 1.2 are **signed off** (s16, commit 2598072), and `make
past-release PAST_RELEASE=1.2` rebuilds both from that commit (run s17).

The RTL was frozen at commit 6a44e11: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
such changes followed in 1.0 (review findings R19 and R25). Release 2.0
changes it by the function of release 1.2 (R32, R34) and the revision tie
cells (R36, R37), and the head by the link port's reset, the MERGES count
and the issue list (R48, R50, R49), each with a test that fails without it.
The testbench passes on it, with coverage at 99.4% of lines and 98.9% of
branches.

## Releases

Each release is named by its commit, and rebuilt from a clean clone of that
commit with `git checkout COMMIT` and `make signoff`, which runs every stage
from the committed files and signs the result off. A tag, where one is made,
is only a convenience and is not part of the repository as delivered. The
head holds the newest release alone: `make past-release PAST_RELEASE=1.2`
rebuilds releases 1.1 and 1.2 from commit 2598072 in a work tree under
`build/releases/1.2`, with that commit's `make signoff`.

### Head after 2.0

The head changes the RTL of release 2.0 in three places and lays the block
out again (run r11), with the outline, pins, supply grid and offset targets
of 2.0.

- lk_flit_ready and lk_credit_return take the synchronized lrst_n into their
  next state, so both fall at the edge that takes an lrst_n fall (R48). The
  interface specification (section Credits) and the integration notes give
  the start-up window as built: the link layer ignores both outputs at the
  first two lclk edges after the fall, also when lk_flit_ready is already
  low. lk_flit_ready falls by the second lclk edge after lrst_n.
- MERGES counts from a step register one lclk cycle after the lookup, as
  READS and WRITES do, so a snapshot never holds a merged write that WRITES
  has not counted yet (R50).
- The pending-line table fills before the lookup holds a write back (R49).
  The issue list keeps a 24-bit record of kind, entry and tag in each of its
  PENDING_LINES - 15 places, and a line write takes its address from its
  table entry. Reads and CMPs keep their addresses in a 16-place list in the
  same order, so they keep the room they had in 2.0. A read of a pending
  line waits on the index of the newest entry of its line in place of a mask
  of the table, which pays for the records: the floorplan is at 52.37%
  (52.35% before the change, run r11). With mc_cmd_ready low the lookup now
  holds at 40 pending lines (WRITES 43), where 2.0 held at 31 (WRITES 34).
  The room rule of the interface specification (section Registers) gives
  the limits as built.
- The testbench checks all three at the ports. linkreset (with lrst) holds
  lk_flit_ready low and lk_credit_return quiet from the second lclk edge
  after every lrst_n fall, and works both cases at four phases of the fall.
  snapmerge (with merge) holds every snapshot's MERGES to its WRITES.
  tablefill (with merge and snapmerge) requires the table to fill with
  mc_cmd_ready low, at 40 lines in the listed runs and at 64 in a build of
  its own (`make bench-table-fill-64`). All three fail on the RTL of release
  2.0 (`make bench-release-2.0`, also in `make signoff`). The full run also
  works the top entries of a nearly full table (a merge, a line written
  twice and read, and a late merge with its line write at the head of the
  issue list), which the seeded mutant draws on the records asked for (run
  k12). The bench keeps 12 runs, and all pass at mclk 1.25 and 1.0 ns.
- The testbench keeps what run k08 added before the faster grade (a test or
  a written reason for every survivor of four mutant draws, STALLS in every
  counter check, the crossing's edge count from +crossing_edges), and the
  package check reads the kit's clock gates as sign-off does (run k09).
- The interface specification settles eleven more points and corrects one
  (when a line stops being pending): stopping clocks, credits after lrst_n,
  overlapping lrst_n and mrst_n, a credit train cut by a second mrst_n, the
  latest lclk edge of lk_flit_ready after mrst_n, FLITS after mrst_n, the
  commands behind the mc\_ registers, the CTRL bits, BC8_EN after
  ahb_hresetn, the names in the room rule, and a CMP against later commands.

Open items and weaknesses of the head:

- Setup at detailed placement with ideal clocks is -123.6 ps on lclk (the
  lookup loop from a table entry through the compares into lookup_room),
  beyond the plan's gate of -47 ps (-92.9 ps at r10). The flow runs through
  to GDS in one call, and the tree stage and the ECO stage closed the loop:
  setup at sign-off is +27.8 ps, on another path (run r11).
- The offset targets are those that r09's placement gave. On r11's placement
  the paths into the request registers read -51.9 ps and the paths out of
  them +19.7 ps with ideal clocks, so the 20 ps early clock of that group no
  longer follows from the placement, although every corner meets setup and
  hold with it. The offset table's reasons still quote r09.
- ID still reads 0x46555003, as release 2.0 does, so software can't tell the
  fixed block from 2.0 by its revision (interface specification, section
  Revisions).
- The tablefill run requires WRITES to reach the table size. It does not
  require the hold to come at exactly the size plus the three line writes
  that the burst builder has taken, although both builds stop there (43 and
  67). The 64-line build runs tablefill alone, compiled without C++
  optimization; the other runs see 64 entries only in the hazard unit
  testbench.
- The hazard protocol models cover neither the address list nor the
  newest-entry index of the wait queue (Hazard protocol models, section Open
  points). The order argument for the index (the newest entry of a line
  drains last) rests on the in-order issue list, command FIFO and drain
  queue, and on the testbenches, not on a proof.
- The testbench holds STALLS exact only while at most 14 requests lack a
  command, the bound of 2.0's issue list, which is stricter than the room
  rule now needs.
- On the RTL of release 2.0 the bench's link layer, which ignores the first
  two edges, sees neither the extra beat nor the 33rd credit. Only the port
  rule catches the fault.
- The snapmerge run cannot see in which cycle the copy lands. It requires a
  quarter of its snapshots to fall between two writes of one merge, which
  makes the catch likely but does not prove that the critical cycle was hit.
- 5 of the 29 counter checks compare STALLS exactly, and 24 hold it between
  the counted read-write pairs and the lclk cycles. Most runs reuse a small
  pool of lines, and a write's wait behind a read then depends on the
  crossing's timing, which the testbench must not assume.
- Two survivors of the register block (the lclk snapshot acknowledge and the
  mclk snapshot request synchronizer) could be caught only with a rule for
  what the counter registers read while BUSY is high, which the interface
  specification does not give.
- The FLITS bits 23 and 29 need 2^23 and 2^29 flits, far beyond the bench's
  time.
- The catch of an entry left ISSUED from reset relies on that entry holding
  the lowest or the highest line from its start state, as the bench's and
  sign-off's starts give.
- The rmw run holds only the command at mc\_ to its old kind. The two
  commands behind it are judged by the 8-mclk window of a CTRL write.
- The package check compares worst slacks alone, not the number of timed
  endpoints, so a reading that drops paths could pass it again.
- Mutant draws with seeds 7, 11 and 23 on the head's sources catch 28, 30
  and 30 of 30 and 19, 18 and 19 of 20 (run k12), once the full run works
  the top entries of a nearly full table. Each survivor has a proof or a
  written reason (design plan, section Verification). Two of those reasons
  (the pending count less its decrement, and the register block's snapshot
  synchronizer) rest on a monitor in a scratch copy of the RTL or on the
  clock periods, not on a proof.
- Carried from 2.0 below, except the package figure, which is traced.

The scripts and patches of the metal-only fix of release 1.2 are not needed
by this layout. They stand in commit 2598072, whose `make signoff` runs them
(`make past-release PAST_RELEASE=1.2`).

### 2.0

Release 2.0 is commit d117475ad1cde96f53524249efef89537093ff61, signed off by
run s18 (record `runs/s18-make-signoff.rst`): `make signoff` from a clean
checkout rebuilt layout r09 byte for byte (routed DEF MD5 4bdd81f1...), which
the sign-off command passed at its release bars, with every own check and its
bad inputs and the package read back, in 101 minutes. It is a new set of
base layers at the mission's grade (lclk 941 ps, mclk 1250 ps, hclk 4 ns,
shift 10 ns), in 1.0's outline with 1.0's pins, pin order and supply grid, so
that the chip takes it in place of 1.2. The commit that records s18 changes
documents only.

Changed from 1.2:

- The read-modify-write command is in the RTL, with the behaviour of 1.2 at
  every port and register but ID: CTRL.RMW_EN, code 7, CMD_WRM counting WRM
  and RMW, and RMW_EN's memory-side copy not cleared by a request-path reset
  (R32). The patch of 1.2 is gone from the head.
- ID reads 0x46555003. Each revision bit has a TIEHI and a TIELO of its own,
  side by side, kept by synthesis and every repair, so that a metal fix
  re-ties a bit with no spare (R36). RMW_EN exists from revision 0x02 on, and
  software tests for a revision of at least 2 (R37, interface specification,
  section Revisions).
- One grade table (`constraints/grade.tsv`) gives each clock's period,
  uncertainty and port budgets to the constraints, the flow and the project's
  checks, and the crossing, reset and Gray pointer bounds are derived from it
  (R38). The Gray bound is now exactly half of lclk, 470.5 ps.
- The testbench takes mclk's and hclk's periods and the expected ID from
  plusargs, which the bench's design description passes (R42). The rmw run
  checks a revision of at least 2, and fails on 0x01 (`make
  bench-revision-bad`).
- Spares keep 1.1's mix and bound, with two clusters at the register block
  and two at the classification (R40) and four fill clusters where the
  density filter had left the north-east corner 53.2 um from every spare
  (r08). The spare check reports the coverage with the nearest cluster at each
  fix site counted as used, and checks the revision pairs.
- The offset targets were derived again from r09's placement and stay at 21,
  20, 0 and 20 ps. The RMW_EN crossing's written reason states the real
  argument (R41).
- Setup at SS rose to +44.3 ps and hold at FF to +11.1 ps. The hold buffers
  (5.14%) and SLVT cells (3.52%) grew, and the least offset margin fell to
  6.8 ps.

Open items and weaknesses, added in 2.0:

- The flat reading of the package times shift setup at SS 0.594 ps above
  sign-off (300.201 against 299.607 ps). The package check allows 1 ps, and
  releases 1.1 and 1.2 agreed exactly. The cause was not traced at the
  release. Run k09 traced it at the head to the package check's reading of
  the kit's clock gates.
- The least offset margin is 6.8 ps (flit store at FF), against 8.8 ps in 1.1
  and 1.2, so a metal fix has less room before a group leaves its window.
- The fix sites are placed from the flip-flops of the register block and the
  classification. A fix elsewhere has only the lattice, with coverage of
  31.8 um.
- Utilization at the floorplan is 52.48%, 0.02 points under the check's upper
  edge, so more spare clusters would need cells or area to be found first.
- The five survivors of the default mutant draw are those of 1.1 (design
  plan, section Verification). The draw holds no mutant in the logic that 2.0
  adds: its one on the CMD_WRM counter is on the increment, which 1.1 had.
- A second draw of mutants (seed 7, run k07) caught 25 of 30 over all
  modules, under the bar of 26 that the default draw meets, and 18 of 20 in
  control logic. Its seven survivors lie in logic that 1.1 already had (the
  extractor's stall counter, the staging writer's carry select, a snapshot
  synchronizer, the hazard tracker's line-ready and release paths, the flit
  counter, a pending count) and had no better test at the release. Its one
  mutant in the new logic, RMW_EN's read path, was caught. The head answers
  each of them with a test or a written reason (run k08).
- Carried from 1.2 and earlier, below: macro timing, power and IR are
  estimates, capture at speed is not timed, the lane order is not agreed, no
  LVS deck, DRC on sample windows, no antenna rules in the kit's LEF.

### 1.2

The files and targets that this section names (`eco/`,
`signoff/fup_rmw.toml`, the `rmw-` targets) are those of commit 2598072, and
`make past-release PAST_RELEASE=1.2` rebuilds the release from it.

Release 1.2 is commit 2598072933561e6b1498df029cfee7bbae3a23c9, signed off
by run s16 (record `runs/s16-make-signoff.rst`): `make signoff` from a clean
checkout rebuilt the layout of release 1.1 byte for byte (routed DEF MD5
bfc905ae...) with its sign-off, checks and package, then made the change on
that database (changed DEF MD5 72ff793c...), which the sign-off command passed
at its release bars with its own configuration, every own check and its bad
inputs passing on the changed layout and its package read back. Run s15 of
commit d1a540e had given the same layouts and figures, but one bad-input case
of the change's checks could not write its log in a fresh build folder
(fixed in c3bb78f). The release commit still holds that miss as a project row
in `signoff/pending` and this README's account of s15; the commit that records
s16 removes the row, which the sign-off command does not read as one of its
own checks, and changes documents only.

![Release 1.2 change, run r07](doc/images/fup_rmw_change.png)

*The release 1.2 change (run r07): the 39 rerouted nets and the 17 spares they
join, over the macros. The register block's spares are at the west edge, the
repeaters run east, and the synchronizer and the code logic sit beside the
burst builder at the south-east.*

Changed from 1.1:

- CTRL bit 1, RMW_EN: a line write that would go out as WRM (code 5) goes out
  as RMW (code 7), CMD_WRM counts both, and ID reads 0x46555002
  (interface specification, sections Memory controller port and Registers).
  The memory side's copy of RMW_EN is not cleared by a request-path reset
  (R32), and the integration notes give the rule for ahb_hresetn on a channel
  without a data mask (R34).
- Made in metal only with 1.1's spares (design plan, section Metal-only fix of
  release 1.2): 17 spares rewired as `eco/rmw_connections.tsv` lists, 39 nets
  routed on M2 to M5 with every other net's wiring held (R33), no cell added,
  removed, moved or resized, and the base layers, pins, pin order, outline and
  V5 to M9 unchanged (the frozen check of `signoff/fup_rmw.toml`).
- The patched RTL, model and testbench are `eco/rmw.patch`. The sign-off of
  the change proves the changed layout equal to the patched RTL
  resynthesized, runs the patched testbench with its new run `rmw` on the RTL
  and both netlists, lists the new synchronizer among the crossings, and
  plants three faults of the change, each of which the testbench catches
  (run record k03).
- Hold at FF on the two clock leaves that the new flip-flops join fell by
  under 2 ps (19.1 and 20.0 ps in s15 and s16), hclk's insertion rose by 0.1 ps, and setup,
  hold, offsets and the other clocks did not move.
- The package of 1.2 (`make rmw-handoff`) has 1.0's abstract and flat timing
  equal to sign-off's at every mode and corner (integration notes, section
  Changes in release 1.2).
- The sign-off record is renewed at the release (R35).

Open items and weaknesses, added in 1.2:

- The revision is not metal-programmable (R36): ID is a constant folded into
  the AHB read multiplexer, so the change spent spare gates in the read path
  on it. The next base-layer release should give the revision byte tie cells
  of its own, which a metal fix only re-ties.
- The unused spares leave a cell at the west edge, near y = 67 um, 45.9 um
  from the nearest unused AO22 and 42 to 45 um from six other kinds, since the
  change used most of the one cluster within 40 um there. The placement
  itself still meets the bound (37.6 um).
- Three of the RMW_EN repeater hops (49 to 53 um) and the rerouted word-not-0
  net (48.8 um) are longer than the 40 um spare bound, which bounds a cell's
  distance to its spare, not a net.
- The sign-off command's default draw of mutants put none in the new logic.
  One of six further draws did, and it was caught; the change's faults are
  otherwise planted by hand (three in sign-off, eight in k03).
- R32 is caught through lrst_n only: after an mrst_n pulse the synchronizer
  is full again before the first line is classified. A register after the
  synchronizer cleared by the request-path reset could not be seen at the
  ports at all.
- The package's spare table is 1.1's and does not mark the 17 spares the
  change uses; the connection table lists them.
- The package's abstract is written from a database read back from DEF, which
  lists the supply pins first, and a text step puts them back in 1.0's order.
- The changed database is read from DEF, which moves every Gray pointer's
  measured spread by 0.5 to 0.8 ps against the flow's own database.
- Carried from 1.1 and 1.0, below, except the record, which is now renewed.

### 1.1

Release 1.1 is commit 96c9ceb8c4dc3c7d8a2cd7db006706cac41a48d9. Run s14
rebuilt it with `make signoff` from a clean checkout: the sign-off command
gave SIGNOFF PASS with 29 checks at its release bars, every check of
`make checks` passed, with the spare check, and the package was built and
read back with its damaged inputs caught (record s14). Run s13 had passed in
the same way on commit 32ec7b1, the same layout, before a reading of the
result hardened the package, spare and utilization checks. The RTL, outline,
pins and supply grid are those of 1.0.

Changed from 1.0:

- 644 spare cells in 46 clusters (design plan, section Spare cells), placed
  by a stage of their own after global placement, fixed and out of every
  repair, and checked by `make check-spares` in CI and in the release run
  (R28). Utilization at the floorplan 51.98% to 52.34%, routed cells 57,409
  to 58,162.
- Timing moved with the new placement: setup +33.8 to +25.6 ps (the worst
  path now inside the hazard tracker), hold +10.4 to +9.1 ps, hold buffers
  4.64% to 4.37%, SLVT 1.84% to 1.49%. The clock and offset figures now use
  the vias' resistance: insertion 214.8 to 217.3 ps (lclk, SS), worst offset
  miss 6.4 to 6.2 ps, least margin 8.6 to 8.8 ps.
- The package's flat timing equals sign-off's at every mode and corner (it
  read 2.6 ps optimistic in 1.0): the SPEF has the vias' resistance, and each
  mode and corner has its own SDC (R29). The package carries the spare
  positions, and its LEF is checked against 1.0's, which it equals.
- Releases are named by commit (R30). `make signoff` and CI run the unit
  testbenches and the latency probe, and the thread counts are part of the
  layout stages' digests (R31).

Open items and weaknesses: those of 1.0 below, except that the unit
testbenches and the probe now run in CI and in the release run, the thread
counts are in the digests, and the package's flat reading agrees with
sign-off. Added in 1.1:

- No metal-only fix has been made through the spares yet, and no ECO script
  for one exists. The farthest logic cell is 37.6 um from a spare of one kind,
  2.4 um inside the plan's 40 um.
- The worst setup path lies in the hazard tracker, where the spare clusters
  are densest; it keeps +25.6 ps.
- The pointer spread is still measured on the flow's own extraction, not on
  the package's parasitics.
- The package's copy of the kit's sequential views is checked only for
  having lost some clock-gate condition lines, not for every clock-gate cell.
- runs/signoff.csv holds the figures of s09. The record check allows each
  figure 2% (slack 2% of the lclk period, 18.8 ps), and s14's setup is 8.1 ps
  below the recorded one.
- The package check holds the flat reading to sign-off within the 1 ps
  asked. A budget counted from another reference register moved slack by
  0.7 ps once, which that tolerance would pass.
- The sign-off command counted mutant 21 (carry_if_part, which the project's
  own carry-mask proof shows equivalent) a survivor in s13 and proved it
  equivalent in s14, so the figure was 27 and 28 of 30 on the same RTL.

### 1.0

Release 1.0 is commit ad4619e14744df46886ef1b0b1c617eed795a231. Run s12
rebuilt it with `make signoff` from a clean checkout: the sign-off command
gave SIGNOFF PASS with 29 checks at its release bars (`--release`), every
check of `make checks` passed, and the hand-off package was built from the
routed database and read back (record s12). The package is described in the integration notes, section
Hand-off package.

Closed in 1.0: every target of the specification, review findings R1 to R27
(the design review gives the test or run for each), and the hand-off package
with its check. No item stands in `signoff/pending`.

Open items and weaknesses:

- Timing of the register-file paths, the power (144.2 mW, of which 119.9 mW
  in the macros, at their Liberty figures rather than the specified 2 and
  1.2 mW) and the IR drop are estimates, because the register files have a
  typical-only Liberty.
- Five mutants of the sign-off draw survive. Two are proved equivalent by
  `make formal`, and three are argued in the design plan (Verification).
- The block is signed off in func and shift modes only. A capture cycle at
  speed is not timed.
- The lane order of the pin plan has not been agreed with the link layer and
  the memory controller.
- ASAP7 has no LVS deck, so the sign-off LVS check traces metal and vias to
  the cells' pins without device extraction, and the package's LVS netlist
  has not been compared on its own. The sign-off DRC runs on 54 of the die's
  266 windows.
- The offsets move 1.4 to 1.7 ps when the ECO stage reroutes the nets of
  resized clock cells (r05), and the smaller offsets moved hold work onto the
  macro inputs (1,005 of 5,095 hold buffers).
- The worst setup path is the lk_flit_valid port path into the credit adder
  chain (+33.8 ps). The next are two counter increments (+37.1 and +37.2 ps).
- The placer puts both read-return stages mostly in the north third of their
  band, not along the two edges.
- `make unit` and `make bench-probe` are not in CI (about 3 minutes each).
  The pointer spread, the rr\_ band report and the package run in
  `make signoff` only, and thread counts are not part of the stage digests.
- The package check does not judge warnings raised while the netlist links,
  checks only rising-edge setup and clock-to-output arcs in its harness,
  reads Liberty with its own simple parser, and checks the manifest's commit
  for form only. Its flat reading of the package differs from the sign-off
  command's timing (setup +36.4 against +33.8 ps at SS), and the cause has not
  been traced.
- The func Liberty views time scan_out, whose false path the timer leaves out
  of a view.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean clone. It runs the grade table's checks (the
table read and held against the bench's design description, and the reader
on its bad tables), the sign-off command's lock, design, bench, coverage and
mutant checks, the unit testbenches, the latency probe, the RMW run on a
revision below 2, which must fail, the table fill at 64 lines, the formal
proofs, the flow through
detailed placement, an equivalence proof of the placed netlist against the
RTL, the floorplan and scan check (and its bad inputs, a pin moved off its
edge and one moved along it), the spare check on the placed design (and its
bad inputs, among them a revision bit joined to both of its tie cells), and
the sign-off command's early checks on the placed DEF. It took 27 minutes
in the last local run (commit fc96a68) and 24 minutes on commit d0aa763,
each from a clean clone with an empty home folder, over the 20 minutes it
aims at. Most of it goes to the Verilator
builds of the testbench and the probe.

Other targets:

| Target | What it does |
|---|---|
| `make check-grade`, `make check-grade-bad` | reads the grade table (`constraints/grade.tsv`) and holds the bench's design description to it, and shows the reader failing on a table with two rows, a missing column, a value that is not a number, a budget over its period, and a design description whose mclk differs from the table |
| `make bench` | all testbench runs in Verilator |
| `make bench-ddr5-8000` | the same runs with mclk at 1.0 ns, the DDR5-8000 grade's, with the design description left at the mission's grade (`BENCH_MCLK_NS=N` sets any mclk period) |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make bench-probe` | the dense and workload runs with a probe on the command FIFO's write enable, which must agree with the write cycle that the testbench infers from mc\_ and with the first-line figure, and three bad-input runs that must fail: the probe's cycles moved by one, and the crossing's edge count one too high and one too low |
| `make bench-revision-bad` | the RMW run with an expected ID of revision 0x01, which must fail on the revision |
| `make bench-release-2.0` | builds the bench against the RTL of release 2.0 (commit d117475, taken from git) and requires linkreset, snapmerge and tablefill to fail on it, each with its own message; `make bench-release-2.0-bad` shows the check failing when a run that passes there (slots) is listed |
| `make bench-table-fill` | the tablefill run alone, which requires the pending-line table to fill with mc_cmd_ready low (`TABLE_FILL_LINES`, 40 as built) |
| `make bench-table-fill-64` | tablefill at 64 lines, on a bench built in a folder of its own against a copy of the RTL whose PENDING_LINES default is 64, compiled without C++ optimization (about 80 seconds) |
| `make unit` | the unit testbenches of `tests/unit` in Verilator |
| `make model` | both protocol models (Rumur, outside CI, about 4 minutes) |
| `make formal` | the carry mask and command entry proofs (SymbiYosys, about 80 seconds), and their bad-input runs, which must fail |
| `make place` | synthesis through detailed placement |
| `make pin-plan` | writes the pin plan (`flow/pin_plan.tsv`) anew from the pins script, after a deliberate change of pins or macros |
| `make offset-basis` | the placed timing with ideal clocks behind each offset target: hold at FF on the macros' write inputs, the read address and row read of the staging macros, and setup out of and into the request registers |
| `make route` | through detailed routing |
| `make layout` | through the merged GDS |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, netlists, routed DEF and database, SPEF per corner, Liberty and standalone SDC per mode and corner, measured offset and clock tables, scan chain map, spare positions, manifest (about 6 minutes) |
| `make check-handoff` | reads the package back: pins of LEF, netlist and Liberty, each SDC on the netlist with its corner's SPEF and the kit's clock gates read as sign-off reads them, and its worst slacks against the sign-off report (within 1 ps), each Liberty view in a one-cell harness with the derate rule, the LEF against release 1.0's, offset and clock tables, manifest; `make check-handoff-bad` shows it failing on a missing pin, a moved pin, an SDC that names a missing port, a shifted sign-off report and a kit view whose clock gates carry another condition, and `make chain-map-bad` the chain map failing on a broken chain |
| `make release-1.0-lef` | rebuilds release 1.0 from its commit in a work tree of its own and writes its abstract, `releases/1.0/fup.lef`, which the package check compares with |
| `make pointer-spread` | the spread of each Gray pointer's bits at its first synchronizer stage on the routed layout, at SS, TT and FF, against the pointer's maximum delay; `make pointer-spread-bad` shows it failing on a bound below the spread |
| `make rr-band` | the routed length of the read-return nets by layer and a picture of the band |
| `make checks` | the project's own target checks: utilization, hold-buffer area (with the buffers by endpoint class), SLVT share, spare cells (places, ties, open outputs, off chains and clocks, distance to each kind), clock insertion, skew and offsets at every corner with a 5 ps margin, scan shift through every chain, four-state reset check |
| `make checks-bad` | each own check on its bad input, which it must fail |
| `make pictures` | the layout pictures of the documents, from the routed and placed DEF |
| `make signoff` | the unit testbenches, the latency probe, the RMW run on a revision below 2, the bench against the RTL of release 2.0 with its bad input, the table fill at 64 lines and the grade table's checks, then the block from a clean checkout through the whole sign-off at its release bars (`--release`), the worst paths of each mode, the project's own target checks and their bad inputs, the pointer spread and its bad input, the rr\_ band, and the hand-off package with its check and its damaged inputs; about 105 minutes |
| `make past-release PAST_RELEASE=1.2` | rebuilds a past release from its commit in a work tree of its own under `build/releases/`, with that commit's `make signoff` in a clean environment (releases 1.1 and 1.2 from commit 2598072, whose target rebuilds 1.1 and makes the change of 1.2 on it; about two hours), and keeps its log in `build/releases/RELEASE/signoff.log` |

The layout runs keep their checkpoints in `build/`, which may be a link to a
folder outside the checkout. A stage runs again when the content of any of its
inputs or the thread counts (`THREADS`, `ROUTE_THREADS`, 8 by default)
change, the kit's views included, and stops if an input can't be read.

## What you need

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, four-state simulation and equivalence tools
  listed with their versions in the [tool notes](tools/README.rst).
- SymbiYosys with Yices and ABC for the formal proofs.
- Verilator, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`), Rumur (Debian package `rumur`) for
  the protocol models, and ImageMagick's `convert` for `make pictures` and `make rr-band`.

## Documents

- [Design plan](doc/plan.rst), with floorplan, clocking and the derived
  sizes and margins
- [Interface specification](doc/interface.rst): ports, flit format,
  commands, registers and resets
- [Design review](doc/design_review.rst): the review findings and the test
  or run that covers each
- [Hazard protocol models](doc/model.rst) and their results
- [Integration notes](doc/integration.rst) for chip integration
