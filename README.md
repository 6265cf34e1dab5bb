# Damavand-FUP

Damavand-FUP is the flit-to-line request unpacker of a CXL memory-expander
controller. It takes 256-byte request flits from the link layer on lclk
(1.0625 GHz), pulls the reads and writes out of their slots in slot order,
merges writes to one line and holds reads behind earlier writes, and sends one
DDR5 command per cycle to the memory controller on mclk (800 MHz). A 544-bit
read-return bus passes through on mclk, and AHB-Lite on hclk (250 MHz) carries
configuration and counters. The block is one flat level, `fup`, in ASAP7, with
17 register-file macros and about 50,000 standard cells.

![Placed layout, run p06](doc/images/fup_placed.png)

*Placed layout of run p06: the flit store is the row of eight macros under
the north edge, the line and enable staging the row of nine above the south
edge.*

## Status

The RTL is complete at full size with PENDING_LINES = 40, and the testbench
passes on it. The block is placed on its floorplan with every clock's slack at
SS within the placement targets. Clock trees with the scheduled offsets and
global routing are built. Detailed routing still leaves 18 router violations,
and hold misses after extraction, so the block is **not signed off**: no whole
sign-off run has been made yet. The open items stand in `signoff/pending` and
`tb/pending`.

Figures come from commit 6320ba1 and the runs named in the table. The runs
are listed in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Placed standard cells | about 50,000 | 50,445 (PENDING_LINES 40) | p06 | met |
| Macros | 17 | 17 | p06 | met |
| Utilization, cells and macros over the core | 52% | 53.3% | p06 | open (window 51.5 to 56%) |
| Aspect ratio, east-west to north-south | 1.4 | 1.398 | p03 | met |
| lclk setup slack at placement, SS | at least -47 ps | +27.9 ps | p06 | met |
| mclk setup slack at placement, SS | at least -62 ps | +242.5 ps | p06 | met |
| hclk setup slack at placement, SS | at least -200 ps | +886.7 ps | p06 | met |
| Setup and hold at SS and FF, both modes, routed | 0 ps or better | hold -30.1 ps (SS), -22.1 ps (FF), func mode, flow's own timer | r02 | open |
| Router violations | 0 | 18 | r02 | open |
| Clock insertion delay | at most 350 ps | about 223 ps | c01 | estimate before routing |
| Clock skew, offset groups aside | at most 80 ps | 27.5 / 14.5 / 2.1 ps (lclk / mclk / hclk) | r02 | met, flow's own timer |
| Scheduled offsets within 15 ps of target | 80 / 50 / 0 / 20 ps | 37.6 / 31.8 / -25.3 / 6.2 ps | r02 | open |
| Hold-buffer area | under 10% of cell area | 3.5% | g01 | met before routing |
| SLVT share of cells | at most 25% | 15.3% | p06 | met |
| Static IR drop per rail | at most 3% | not measured | none | open |
| lclk beats per cycle, sustained writes | 1000 per mille | 1000 | testbench workload | met |
| mclk lines per cycle while lines are queued | 1000 per mille | 1000 | testbench workload | met |
| First line after the last beat | at most 8 lclk cycles | 0 (workload), 1 (dense run) | testbench | met |

Scan is stitched into 16 chains (11 on lclk, 4 on mclk, 1 on hclk), and the
placed netlist is proved equal to the RTL with scan_en held at 0.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design, bench and mutant checks, the flow through detailed placement, an
equivalence proof of the placed netlist against the RTL, the floorplan and
scan check (and its bad-input case), and the sign-off command's early checks
on the placed DEF. It takes about 15 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all testbench runs in Verilator |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | both protocol models (Rumur, outside CI, about 4 minutes) |
| `make place` | synthesis through detailed placement |
| `make route` | through detailed routing |
| `make layout` | through the merged GDS |
| `make views` | the hand-off views |
| `make signoff` | the block from a clean checkout through the whole sign-off and the project's own target scripts |

The layout runs keep their checkpoints in `build/`, which may be a link to a
folder outside the checkout. A stage runs again when the content of its inputs
changes.

## What you need

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, four-state simulation and equivalence tools
  listed with their versions in [tools/README.rst](tools/README.rst).
- Verilator, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`), and Rumur (Debian package `rumur`) for
  the protocol models.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan, with floorplan, clocking and
  the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, flit format, commands,
  registers and resets
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each
- [doc/model.rst](doc/model.rst): the protocol models and their results
- [doc/integration.rst](doc/integration.rst): notes for chip integration
