#!/usr/bin/env python3
# Hand-off package notes and manifest

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

# File, what it holds, the script that wrote it
CONTENTS = [
    ("fup.gds", "Layout for chip assembly, DRC and LVS; the register files are empty cells", "flow/gds.py"),
    ("fup.lef", "Abstract with the fixed pins and obstructions", "flow/handoff.tcl"),
    ("fup.v", "Gate-level netlist with scan, without taps, fill and decaps", "flow/handoff.tcl"),
    ("fup_lvs.v", "Gate-level netlist with every cell and the supply connections, for LVS", "flow/handoff.tcl"),
    ("fup.def", "Routed layout", "{def_script}"),
    ("fup.odb", "Routed layout database", "{odb_script}"),
    ("fup_ss.spef", "Parasitics, SS", "flow/handoff_extract.tcl"),
    ("fup_tt.spef", "Parasitics, TT", "flow/handoff_extract.tcl"),
    ("fup_ff.spef", "Parasitics, FF", "flow/handoff_extract.tcl"),
    ("fup_func_ss.lib", "Timing view, func mode, SS", "flow/handoff.tcl"),
    ("fup_func_tt.lib", "Timing view, func mode, TT", "flow/handoff.tcl"),
    ("fup_func_ff.lib", "Timing view, func mode, FF", "flow/handoff.tcl"),
    ("fup_shift_ss.lib", "Timing view, shift mode (scan_en at 1), SS", "flow/handoff.tcl"),
    ("fup_shift_tt.lib", "Timing view, shift mode (scan_en at 1), TT", "flow/handoff.tcl"),
    ("fup_shift_ff.lib", "Timing view, shift mode (scan_en at 1), FF", "flow/handoff.tcl"),
    ("fup_func_ss.sdc", "Constraints of the func mode, standalone, SS", "flow/handoff_sdc.tcl"),
    ("fup_func_tt.sdc", "Constraints of the func mode, standalone, TT", "flow/handoff_sdc.tcl"),
    ("fup_func_ff.sdc", "Constraints of the func mode, standalone, FF", "flow/handoff_sdc.tcl"),
    ("fup_shift_ss.sdc", "Constraints of the shift mode, standalone, SS", "flow/handoff_sdc.tcl"),
    ("fup_shift_tt.sdc", "Constraints of the shift mode, standalone, TT", "flow/handoff_sdc.tcl"),
    ("fup_shift_ff.sdc", "Constraints of the shift mode, standalone, FF", "flow/handoff_sdc.tcl"),
    ("fup_offsets.tsv", "Offset groups with arrivals and offsets measured at SS, TT and FF", "checks/clock_tree.tcl"),
    ("fup_clocks.tsv", "Clock arrivals, skew and insertion delay per clock at SS, TT and FF", "checks/clock_tree.tcl"),
    ("fup_scan_chains.txt", "Scan chain map: order, length and polarity of each chain", "flow/chain_map.py"),
    ("fup_spares.tsv", "Spare cells: cluster, kind, cell, place and orientation of each, for metal-only fixes",
     "flow/spares.tcl"),
]

COMMENT = {".lib": ("/* ", " */"), ".v": ("// ", ""), ".spef": ("// ", ""), ".lef": ("# ", ""),
           ".def": ("# ", ""), ".sdc": ("# ", ""), ".tsv": ("# ", "")}

README = """{title}
{rule}

This folder holds the views of one fup block, built by make {target} from the routed
database at commit {commit}. The integration notes of Damavand-FUP describe the block
and tell you how to use each view (section Hand-off package). MANIFEST.tsv gives the
checksum of every file.
{release}
Files
-----

{table}

Derates
-------

The Liberty views carry the block's own derates: 5% on-chip variation on every cell
and net delay inside the block, and 10% on the register files, whose Liberty is
typical only. You must not derate the block's arcs again. After your chip-wide
set_timing_derate, give the block's cell a derate of 1.0 (shown for the SS func
view):

    set_timing_derate -cell_delay -early 1.0 [get_lib_cells fup_func_ss/fup]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells fup_func_ss/fup]

Wires outside the block keep your own derate. With the netlist and SPEF in flat
timing, read the SDC of the mode and corner (fup_func_ss.sdc for func at SS), which
sets the same derates inside the block.

Corners and modes
-----------------

SS, TT and FF are the ASAP7 corners of the same names. The kit has one extraction
rule set, so the three SPEF files hold the same parasitics. The port budgets count
from a register near the mean clock arrival, which differs by corner, so each corner
has an SDC of its own. Read each corner's SPEF with its own SDC. In func mode scan_en
is held at 0 and the scan ports are not timed. In shift mode scan_en is held at 1,
every clock runs at 100 MHz and the scan ports are timed.

For flat timing in shift mode, take the condition (ENA) + (!ENA * SE) off the GCLK
timing arc of each clock-gate cell (ICG*) in a copy of the kit's sequential views,
and read that copy. With scan_en at 1 the condition always holds, and the open
timer then drops the gate's unconditional arc, which carries the rising edge. With
the views as shipped, every register behind a clock gate launches and captures
nothing. Sign-off reads the cells without the condition, and the SDC files were
written that way.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path, line):
    start, end = COMMENT[os.path.splitext(path)[1]]
    with open(path, "rb") as data:
        body = data.read()
    with open(path, "wb") as data:
        data.write(f"{start}{line}{end}\n".encode())
        data.write(body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("package")
    parser.add_argument("--target", default="handoff", help="make target that builds the package")
    parser.add_argument("--def-script", default="flow/eco.tcl", help="script that wrote the routed DEF")
    parser.add_argument("--odb-script", default="flow/eco.tcl", help="script that wrote the routed database")
    parser.add_argument("--release", help="release number of the package")
    parser.add_argument("--change", help="what the release changes")
    args = parser.parse_args()
    if args.release and not (args.change or "").strip():
        print(f"handoff: FAIL, release {args.release} is given without its change")
        sys.exit(1)
    contents = [(name, what, script.format(def_script=args.def_script, odb_script=args.odb_script))
                for name, what, script in CONTENTS]
    origin = f"Damavand-FUP release {args.release} hand-off" if args.release else "Damavand-FUP hand-off"

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.strip()
    if len(commit) != 40:
        print("handoff: FAIL, the commit can't be read")
        sys.exit(1)
    state = "with uncommitted changes" if changes else "clean"

    # Mark each text file with its origin
    missing = [name for name, _, _ in contents if not os.path.isfile(os.path.join(args.package, name))]
    if missing:
        print(f"handoff: FAIL, the package lacks {', '.join(missing)}")
        sys.exit(1)
    for name, what, script in contents:
        if os.path.splitext(name)[1] in COMMENT:
            stamp(os.path.join(args.package, name),
                  f"{origin}, {name}: {what}. Written by {script} (make {args.target}) "
                  f"at commit {commit}, work tree {state}.")

    # Write the notes
    width = max(len(name) for name, _, _ in contents)
    table = "\n".join(f"{name:<{width}}  {what}" for name, what, _ in contents)
    title = f"Damavand-FUP hand-off package, release {args.release}" if args.release \
        else "Damavand-FUP hand-off package"
    release = ""
    if args.release:
        release = "\n" + textwrap.fill(f"This is release {args.release}. {args.change.strip()}", width=84) + "\n"
    with open(os.path.join(args.package, "README.txt"), "w") as readme:
        readme.write(README.format(title=title, rule="=" * len(title), target=args.target, commit=commit,
                                   release=release, table=table))

    # Write the manifest
    rows = []
    for name, _, script in contents + [("README.txt", "", "flow/handoff.py")]:
        path = os.path.join(args.package, name)
        rows.append("\t".join([name, str(os.path.getsize(path)), sha256(path), script]))
    with open(os.path.join(args.package, "MANIFEST.tsv"), "w") as manifest:
        manifest.write(f"# Damavand-FUP hand-off package, written by flow/handoff.py (make {args.target})\n")
        if args.release:
            manifest.write(f"# release {args.release}: {' '.join(args.change.split())}\n")
        manifest.write(f"# commit {commit}\n")
        manifest.write(f"# work tree {state}\n")
        manifest.write("file\tbytes\tsha256\tgenerator\n")
        manifest.write("\n".join(rows) + "\n")
    release = f"release {args.release}, " if args.release else ""
    print(f"handoff: {len(rows)} files listed in {os.path.join(args.package, 'MANIFEST.tsv')}, {release}"
          f"commit {commit[:12]}, work tree {state}")


if __name__ == "__main__":
    main()
