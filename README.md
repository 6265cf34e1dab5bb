# Damavand-FUP

Damavand-FUP is the flit-to-line request unpacker of a CXL memory-expander
controller. It takes 256-byte request flits from the link layer on lclk
(1.0625 GHz), pulls the reads and writes out of their slots in slot order,
merges writes to one line and holds reads behind earlier writes, and sends one
DDR5 command per cycle to the memory controller on mclk (800 MHz). A 544-bit
read-return bus passes through on mclk, and AHB-Lite on hclk (250 MHz) carries
configuration and counters. The block is one flat level, `fup`, in ASAP7, with
17 register-file macros and about 50,000 standard cells.

![Routed layout, run r03](doc/images/fup_routed.png)

*Routed layout of run r03: the flit store is the row of eight macros under
the north edge, the line and enable staging the row of nine above the south
edge, and the read-return pass-through takes the east part of both edges.*

## Status

The RTL is frozen at commit 6a44e11: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
testbench passes on it, with coverage at 99.3% of lines and 98.8% of
branches. The block is routed with no router violation. The second whole
sign-off run (s02, recorded in runs/signoff.csv) passed 27 checks, among them
setup and hold in both modes at SS and FF, static IR drop, DRC and LVS. Its
one failure, on exceptions, came from a comment edit in the functional SDC
while the run was going (the first run, s01, passed that check with the same
exceptions). The project's own checks fail on the scheduled offsets at TT and
FF and on utilization after routing. The block is therefore **not signed
off**. The open items stand in `signoff/pending` with their figures.

Figures come from commit 6a44e11 and the runs named in the table, which are
listed in the [runs table](runs/runs.rst).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Placed standard cells | about 50,000 | 50,445 at placement, 56,866 routed (PENDING_LINES 40) | p06, r03 | met |
| Macros | 17 | 17 | r03 | met |
| Utilization, cells and macros over the core | 52% | 53.3% placed, 56.56% routed | p06, k01 | open: routed figure above the check's 56% |
| Aspect ratio, east-west to north-south | 1.4 | 1.399 (187.0 x 133.65 um die) | r03 | met |
| lclk setup slack at placement, SS | at least -47 ps | +27.9 ps | p06 | met |
| mclk setup slack at placement, SS | at least -62 ps | +242.5 ps | p06 | met |
| hclk setup slack at placement, SS | at least -200 ps | +886.7 ps | p06 | met |
| Setup and hold at SS and FF, func and shift, extracted, 5% OCV | 0 ps or better | setup +34.3 ps, hold +12.1 ps | s02 | met |
| Router violations, DRC, LVS | none | 0, pass, pass | s02 | met |
| Clock insertion delay, SS | at most 350 ps | 225 / 206 / 93 ps (lclk / mclk / hclk, latest sink) | k01 | met |
| Clock skew, offset groups aside, at SS, TT and FF | at most 80 ps | at most 17.0 / 7.0 / 3.0 ps | k01 | met |
| Scheduled offsets within 15 ps of target | 80 / 50 / 0 / 20 ps | SS 75.7 / 49.9 / -6.1 / 14.7 ps, FF 42.5 / 27.7 / -0.3 / 10.9 ps | k01 | open at TT and FF |
| Hold-buffer area | under 10% of cell area | 4.23% | k01 | met |
| SLVT share of cells | at most 25% | 1.56% | k01 | met |
| Static IR drop per rail | at most 3% | 2.24% on VDD and VSS, fed at every M7 strap crossing with M8 | s02 | met |
| Scan shift through all 16 chains | every bit out as shifted in | 12,706 flip-flops, pass | k01 | met |
| No control output unknown after reset, four states | none | none | k01 | met |
| lclk beats per cycle, sustained writes | 1000 per mille | 1000 | testbench workload | met |
| mclk lines per cycle while lines are queued | 1000 per mille | 1000 | testbench workload | met |
| First line after the last beat | at most 8 lclk cycles | 0 (workload), 1 (dense run) | testbench | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | s02 | met |

Scan is stitched into 16 chains (11 on lclk, 4 on mclk, 1 on hclk), and the
placed netlist is proved equal to the RTL with scan_en held at 0.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design, bench and mutant checks, the flow through detailed placement, an
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check (and its bad-input case), and the sign-off command's early checks
on the placed DEF. It takes about 15 minutes. Coverage joined these checks at
the RTL freeze.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | both protocol models (Rumur, outside CI, about 4 minutes) |
| `make place` | synthesis through detailed placement |
| `make route` | through detailed routing |
| `make layout` | through the merged GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views/` |
| `make checks` | the project's own target checks: utilization, hold-buffer area, SLVT share, clock insertion, skew and offsets at every corner, scan shift through every chain, four-state reset check |
| `make checks-bad` | each own check on its bad input, which it must fail |
| `make signoff` | the block from a clean checkout through the whole sign-off and the project's own target scripts |

The layout runs keep their checkpoints in `build/`, which may be a link to a
folder outside the checkout. A stage runs again when the content of its inputs
changes.

## What you need

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, four-state simulation and equivalence tools
  listed with their versions in the [tool notes](tools/README.rst).
- Verilator, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`), and Rumur (Debian package `rumur`) for
  the protocol models.

## Documents

- [Design plan](doc/plan.rst), with floorplan, clocking and the derived
  sizes and margins
- [Interface specification](doc/interface.rst): ports, flit format,
  commands, registers and resets
- [Design review](doc/design_review.rst): the review findings and the test
  or run that covers each
- [Hazard protocol models](doc/model.rst) and their results
- [Integration notes](doc/integration.rst) for chip integration
