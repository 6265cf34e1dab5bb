#!/usr/bin/env python3
# Sign-off report of another layout: the digest of its routed DEF replaced

import json
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: handoff_signoff_other_layout.py REPORT OUT_REPORT [ROUTED_DEF]")
report_path, out_path = sys.argv[1:3]
layout_name = sys.argv[3] if len(sys.argv) == 4 else None

with open(report_path) as source:
    report = json.load(source)
inputs = report.get("inputs", {})
names = [name for name in inputs if (name == layout_name if layout_name else name.endswith(".def"))]
if len(names) != 1:
    sys.exit(f"{report_path} names {len(names)} DEF files among its inputs, not one")
inputs[names[0]] = "0" * 64
with open(out_path, "w") as out:
    json.dump(report, out, indent=1)
print(f"{names[0]} given another digest in {out_path}")
