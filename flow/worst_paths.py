"""Worst paths of a sign-off run"""

import re
import sys
from pathlib import Path


def read_paths(report, check, mode, corner):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
            continue
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
            continue
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start and end:
            paths.append((float(match.group(1)), check, mode, corner, start, end))
            start = end = None
    return paths


def main():
    run = Path(sys.argv[1])
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    timing = run / "timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        print(f"worst_paths: FAIL {timing} holds no mode")
        sys.exit(1)
    for mode in modes:
        for check in ("setup", "hold"):
            paths = []
            for corner in ("SS", "TT", "FF"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    print(f"worst_paths: FAIL {report} is missing")
                    sys.exit(1)
                found = read_paths(report, check, mode, corner)
                if not found:
                    print(f"worst_paths: FAIL no path read from {report}")
                    sys.exit(1)
                paths += found
            paths.sort()
            for slack, check_name, mode_name, corner, start, end in paths[:count]:
                print(f"{mode_name}\t{check_name}\t{corner}\t{slack * 1000:.1f} ps\t{start}\t{end}")


main()
