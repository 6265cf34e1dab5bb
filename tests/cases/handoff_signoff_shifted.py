#!/usr/bin/env python3
# Sign-off report with one slack figure moved

import json
import sys

if len(sys.argv) != 5:
    sys.exit("usage: handoff_signoff_shifted.py REPORT FIGURE PS OUT_REPORT")
report_path, figure, shift_ps, out_path = sys.argv[1:]

with open(report_path) as source:
    report = json.load(source)
figures = report.get("figures", {})
if not isinstance(figures.get(figure), (int, float)):
    sys.exit(f"{report_path} has no figure {figure}")

# Move the figure, in ns, by the given picoseconds
figures[figure] += float(shift_ps) / 1000
with open(out_path, "w") as out:
    json.dump(report, out, indent=1)
print(f"{figure} moved by {shift_ps} ps to {figures[figure]:.6f} ns in {out_path}")
