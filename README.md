# Damavand-FUP

Damavand-FUP is the flit-to-line request unpacker of a CXL memory-expander
controller. It takes 256-byte request flits from the link layer on lclk
(1.0625 GHz), pulls the reads and writes out of their slots in slot order,
merges writes to one line and holds reads behind earlier writes, and sends one
DDR5 command per cycle to the memory controller on mclk (800 MHz). A 544-bit
read-return bus passes through on mclk, and AHB-Lite on hclk (250 MHz) carries
configuration and counters. The block is one flat level, `fup`, in ASAP7, with
17 register-file macros and about 50,000 standard cells.

![Routed layout, run r04](doc/images/fup_routed.png)

*Routed layout of run r04: the flit store is the row of eight macros under
the north edge, the line and enable staging the row of nine above the south
edge, and the read-return pass-through takes the east part of both edges.
The flow draws the picture from the routed DEF, and `make pictures` copies it
here.*

## Status

The block is **signed off**: `make signoff` rebuilt commit e2ed2be from a
clean checkout through GDS, the sign-off command gave SIGNOFF PASS with 29
checks, timing both modes at SS, TT and FF (run s08), and every one of the
project's own target checks passed on the same layout. No item is open, so
there is no `signoff/pending` file.

The RTL is frozen at commit 6a44e11: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
testbench passes on it, with coverage at 99.3% of lines and 98.8% of
branches. Five mutants of the sign-off draw survive the testbench, and the
design plan lists them with the reason for each (Verification). Two of them,
a carried byte-enable bit and a read's entry field, are proved equivalent by
the formal proofs of `make formal`.

Figures come from the runs named in the table, which are listed in the
[runs table](runs/runs.rst). Runs r04 and s05 to s08 are the same layout.
The first-line figure comes from the testbench on the present sources, and no
sign-off run has recorded it yet.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Standard cells | about 50,000 | 46,020 synthesized, 51,191 placed, 57,662 routed (PENDING_LINES 40), taps aside | s08 | met |
| Macros | 17 | 17 | s08 | met |
| Floorplan utilization, cells and macros over the core | 52% | 51.93% (56.56% after routing, not a target) | s08 | met |
| Aspect ratio, east-west to north-south | 1.4 | 1.399 (187.0 x 133.65 um die) | s08 | met |
| Setup slack at placement, SS, ideal clocks | lclk at least -47 ps, mclk -62 ps, hclk -200 ps | +44.4 / +324.8 / +840.3 ps | r04 | met |
| Setup and hold at SS, TT and FF, func and shift, extracted, 5% OCV | 0 ps or better | setup +48.1 ps, hold +11.3 ps | s08 | met |
| Router violations, DRC, LVS | none | 0, pass, pass | s08 | met |
| Clock insertion delay, latest register | at most 350 ps | 224 / 208 / 94 ps at SS (lclk / mclk / hclk) | s08 | met |
| Clock skew, offset groups aside, at SS, TT and FF | at most 80 ps | at most 15.4 / 10.3 / 3.1 ps | s08 | met |
| Scheduled offsets on the routed tree at SS, TT and FF | within 15 ps of each target (44 / 38 / 0 / 20 ps) | worst miss 12.7 ps (flit store and staging write at FF) | s08 | met |
| Hold-buffer area | under 10% of cell area | 4.52% | s08 | met |
| SLVT share of cells | at most 25% | 1.31% | s08 | met |
| Static IR drop per rail | at most 3% | 2.24% on VDD and VSS, fed at every M7 strap crossing with M8 | s08 | met |
| Scan shift through all 16 chains | every bit out as shifted in | 12,706 flip-flops, pass | s08 | met |
| No control output unknown after reset, four states | none | none | s08 | met |
| lclk beats per cycle, sustained writes | 1000 per mille | 1000 | s08 (workload run) | met |
| mclk lines per cycle while lines are queued | 1000 per mille | 1000 | s08 (workload run) | met |
| First command into the mclk crossing after the last beat | at most 8 lclk cycles | 4 (workload run, worst of spaced writes and header-dense shapes) | testbench | met |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | s08 | met |
| Power in the workload, TT | no limit | 145.8 mW, of which macros 120.0 mW | s08 | reported |

Scan is stitched into 16 chains (11 on lclk, 4 on mclk, 1 on hclk), and the
placed netlist is proved equal to the RTL with scan_en held at 0.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design, bench and mutant checks, the formal proofs, the flow through
detailed placement, an equivalence proof of the placed netlist against the
RTL, the floorplan and scan check (and its bad inputs, a pin moved off its
edge and one moved along it), and the sign-off
command's early checks on the placed DEF. It takes about 7 minutes. Coverage joined these checks at
the RTL freeze.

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
| `make views` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode) in `build/views/` |
| `make pointer-spread` | the spread of each Gray pointer's bits at its first synchronizer stage on the routed layout, at SS, TT and FF, against the pointer's maximum delay; `make pointer-spread-bad` shows it failing on a bound below the spread |
| `make checks` | the project's own target checks: utilization, hold-buffer area, SLVT share, clock insertion, skew and offsets at every corner, scan shift through every chain, four-state reset check |
| `make checks-bad` | each own check on its bad input, which it must fail |
| `make pictures` | the layout pictures of the documents, from the routed and placed DEF |
| `make signoff` | the block from a clean checkout through the whole sign-off and the project's own target scripts, about 55 minutes |

The layout runs keep their checkpoints in `build/`, which may be a link to a
folder outside the checkout. A stage runs again when the content of any of its
inputs changes, the kit's views included, and stops if one can't be read.

## What you need

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only SIGNOFF PASS counts as signed off.
- The synthesis, place-and-route, four-state simulation and equivalence tools
  listed with their versions in the [tool notes](tools/README.rst).
- SymbiYosys with Yices and ABC for the formal proofs.
- Verilator, OpenROAD with OpenSTA, KLayout, the ASAP7 platform of
  OpenROAD-flow-scripts (`$FLOW_HOME`), Rumur (Debian package `rumur`) for
  the protocol models, and ImageMagick's `convert` for `make pictures`.

## Documents

- [Design plan](doc/plan.rst), with floorplan, clocking and the derived
  sizes and margins
- [Interface specification](doc/interface.rst): ports, flit format,
  commands, registers and resets
- [Design review](doc/design_review.rst): the review findings and the test
  or run that covers each
- [Hazard protocol models](doc/model.rst) and their results
- [Integration notes](doc/integration.rst) for chip integration
