# Damavand-FUP

Damavand-FUP is the flit-to-line request unpacker of a CXL memory-expander
controller. It takes 256-byte request flits from the link layer on lclk
(1.0625 GHz), pulls the reads and writes out of their slots in slot order,
merges writes to one line and holds reads behind earlier writes, and sends one
DDR5 command per cycle to the memory controller on mclk (800 MHz). A 544-bit
read-return bus passes through on mclk, and AHB-Lite on hclk (250 MHz) carries
configuration and counters. The block is one flat level, `fup`, in ASAP7, with
17 register-file macros and about 50,000 standard cells.

![Routed layout, run r06](doc/images/fup_routed.png)

*Routed layout of run r06: the flit store is the row of eight macros under
the north edge, the line and enable staging the row of nine above the south
edge, and the read-return pass-through takes the east part of both edges.
The data lanes of the link layer and the memory controller sit over and under
the macros that hold them. The flow draws the picture from the routed DEF,
and `make pictures` copies it here.*

## Targets

The figures below come from release run s14, in which `make signoff` rebuilt
commit 96c9ceb (release 1.1) from a clean checkout through GDS and the
hand-off package, and the sign-off command gave SIGNOFF PASS at its release
bars, timing both modes at SS, TT and FF. Figures marked as estimates rest on
the register files' typical-only Liberty. The [runs table](runs/runs.rst)
lists every run.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Standard cells | about 50,000 | 46,187 synthesized, 58,162 routed with 644 spares (PENDING_LINES 40), taps aside | s14 | met |
| Macros | 17 | 17 | s14 | met |
| Die area (goal) | at most 25,000 um2 | 24,993 um2 (187.0 x 133.65 um, fixed) | s14 | met |
| Floorplan utilization, cells and macros over the core, spares counted | 52%, within a point | 52.34% (57.02% after routing, not a target) | s14 | met |
| Aspect ratio, east-west to north-south | 1.4 | 1.399 | s14 | met |
| Pins | every pin where the pin plan puts it | 2,372 pins, none moved (floorplan check); abstract equal to release 1.0's | r06, s14 | met |
| Setup slack at placement, SS, ideal clocks | lclk at least -47 ps, mclk -62 ps, hclk -200 ps | -23.6 / +303.8 / +864.1 ps | s14 | met |
| Setup and hold at SS, TT and FF, func and shift, extracted, 5% OCV | 0 ps or better | setup +25.6 ps, hold +9.1 ps | s14 | met |
| Router violations, DRC, LVS | none | 0, pass, pass | s14 | met |
| Clock insertion delay, latest register | at most 350 ps | 217 / 189 / 95 ps at SS (lclk / mclk / hclk) | s14 | met |
| Clock skew, offset groups aside, at SS, TT and FF | at most 80 ps | at most 22.9 / 10.7 / 2.6 ps | s14 | met |
| Scheduled offsets on the routed tree at SS, TT and FF | within 15 ps of each target (21 / 20 / 0 / 20 ps), at least 5 ps inside | worst miss 6.2 ps, least margin 8.8 ps | s14 | met |
| Gray pointer spread at the first synchronizer stage | under the 470 ps bound | at most 65.9 ps (SS) | s14 | met |
| Hold-buffer area | under 10% of cell area | 4.37% (spares are not hold buffers) | s14 | met |
| SLVT share of cells | at most 25% | 1.49% | s14 | met |
| Spare cells (plan) | about 1% of routed cells, every kind within 40 um of every logic cell | 644 (1.1%) in 46 clusters, at most 37.6 um | s14 | met |
| Static IR drop per rail (estimate) | at most 3% | 2.22% on VDD and VSS, fed at every M7 strap crossing with M8 | s14 | met |
| Scan shift through all 16 chains | every bit out as shifted in | 12,705 flip-flops, pass | s14 | met |
| No control output unknown after reset, four states | none | none | s14 | met |
| lclk beats per cycle, sustained writes | 1000 per mille | 1000 | s14 (workload run) | met |
| mclk lines per cycle while lines are queued | 1000 per mille | 1000 | s14 (workload run) | met |
| First line after the last beat, at the command FIFO write | at most 8 lclk cycles | 4 (workload and dense runs, and the probe) | s14 | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30 (27 in s13), 18 of 20 | s14 | met |
| Hand-off package read back | pins, constraints, views, offsets and manifest agree | 26 files, 7 of 7 parts pass, flat timing equal to sign-off's at 12 figures, five damaged inputs caught | s14 | met |
| Power in the workload, TT (estimate) | no limit | 144.2 mW, of which macros 119.9 mW | s14 | reported |

Scan is stitched into 16 chains (11 on lclk, 4 on mclk, 1 on hclk), and the
placed netlist is proved equal to the RTL with scan_en held at 0. The pin row
comes from the floorplan check of layout r06, which s13 and s14 rebuilt byte
for byte.

## Status

The block is **signed off**: in release run s14 the sign-off command gave
SIGNOFF PASS with 29 checks at its release bars, and every check of
`make checks` (the spare check among them), the pointer spread, the unit
testbenches, the latency probe and the hand-off package check with its
damaged inputs passed on the same layout. The floorplan check, the spare
check's bad inputs, the equivalence proof of the placed netlist and the
formal proofs run in CI, which passed on the same commit. No item is open, so there
is no `signoff/pending` file.

The RTL is frozen at commit 6a44e11: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. Two
such changes followed (review findings R19 and R25); release 1.1 changed no
RTL. The testbench passes, with coverage at 99.3% of lines and 98.8% of
branches.

## Releases

Each release is named by its commit, and rebuilt from a clean clone of that
commit with `git checkout COMMIT` and `make signoff`, which runs every stage
from the committed files and signs the result off. A tag, where one is made,
is only a convenience and is not part of the repository as delivered.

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

which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the unit testbenches, the latency
probe, the formal proofs, the flow through detailed placement, an
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check (and its bad inputs, a pin moved off its edge and one moved along
it), the spare check on the placed design (and its bad inputs, a spare
removed and a spare output connected), and the sign-off command's early
checks on the placed DEF. It takes about 15 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make bench-probe` | the dense and workload runs with a probe on the command FIFO's write enable, which must agree with the first-line figure, and a bad-input run that must fail |
| `make unit` | the unit testbenches of `tests/unit` in Verilator |
| `make model` | both protocol models (Rumur, outside CI, about 4 minutes) |
| `make formal` | the carry mask and command entry proofs (SymbiYosys, about 80 seconds), and their bad-input runs, which must fail |
| `make place` | synthesis through detailed placement |
| `make pin-plan` | writes the pin plan (`flow/pin_plan.tsv`) anew from the pins script, after a deliberate change of pins or macros |
| `make route` | through detailed routing |
| `make layout` | through the merged GDS |
| `make handoff` | the hand-off package in `build/handoff/`: GDS, LEF, netlists, routed DEF and database, SPEF per corner, Liberty and standalone SDC per mode and corner, measured offset and clock tables, scan chain map, spare positions, manifest (about 6 minutes) |
| `make check-handoff` | reads the package back: pins of LEF, netlist and Liberty, each SDC on the netlist with its corner's SPEF and its worst slacks against the sign-off report (within 1 ps), each Liberty view in a one-cell harness with the derate rule, the LEF against release 1.0's, offset and clock tables, manifest; `make check-handoff-bad` shows it failing on a missing pin, a moved pin, an SDC that names a missing port and a shifted sign-off report, and `make chain-map-bad` the chain map failing on a broken chain |
| `make rmw-handoff` | the hand-off package of release 1.2 in `build/rmw/handoff/`, built as that of `make handoff` from the changed layout (`build/rmw/fup_rmw.def`, `.gds` and `.odb`), with its own extraction, views, clock tables and chain map, and a README and manifest that name the release and the change (about 6 minutes) |
| `make check-rmw-handoff` | the package check on release 1.2's package, against the report of a sign-off run of `signoff/fup_rmw.toml` with slack, clocks, parasitics and corners (`RMW_SIGNOFF_REPORT`, by default `build/signoff-runs/rmw-full/report.json`); `make check-rmw-handoff-bad` shows it failing on the damaged inputs of `make check-handoff-bad` |
| `make release-1.0-lef` | rebuilds release 1.0 from its commit in a work tree of its own and writes its abstract, `releases/1.0/fup.lef`, which the package check compares with |
| `make pointer-spread` | the spread of each Gray pointer's bits at its first synchronizer stage on the routed layout, at SS, TT and FF, against the pointer's maximum delay; `make pointer-spread-bad` shows it failing on a bound below the spread |
| `make rr-band` | the routed length of the read-return nets by layer and a picture of the band |
| `make checks` | the project's own target checks: utilization, hold-buffer area (with the buffers by endpoint class), SLVT share, spare cells (places, ties, open outputs, off chains and clocks, distance to each kind), clock insertion, skew and offsets at every corner with a 5 ps margin, scan shift through every chain, four-state reset check |
| `make checks-bad` | each own check on its bad input, which it must fail |
| `make pictures` | the layout pictures of the documents, from the routed and placed DEF |
| `make signoff` | the unit testbenches and the latency probe, then the block from a clean checkout through the whole sign-off at its release bars (`--release`), the worst paths of each mode, the project's own target checks, the pointer spread, the rr\_ band, and the hand-off package with its check, about 65 minutes; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |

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
