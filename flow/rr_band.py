"""Read-return band on the routed layout"""

import os
import re
import statistics
import sys
from collections import defaultdict


# Read the macros' outlines from their LEF files
MACRO_SIZES = {}
for lef in os.environ.get("MACRO_LEF_FILES", "").split():
    with open(lef) as handle:
        name = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                MACRO_SIZES[name] = (float(words[1]), float(words[3]))


def read_def(path):
    units = 1000
    places = {}
    nets = {}
    die = (0.0, 0.0)
    macros = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2] / units, numbers[3] / units)
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = "nets" if text.startswith("NETS") else "special"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) \S+ .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
                    master = text.split()[2]
                    if master in MACRO_SIZES:
                        macros.append((*places[match.group(1)], *MACRO_SIZES[master]))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = {"pins": re.findall(r"\( (\S+) (\S+) \)", text), "wires": []}
                    nets[name] = current
                    last = None
                else:
                    current["pins"] += re.findall(r"\( (\S+) (\S+) \)", text) if "ROUTED" not in text and "NEW" not in text else []
                    match = re.search(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", text)
                    if match:
                        layer = match.group(1)
                        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
                        x0 = y0 = None
                        for x, y in points:
                            x = x0 if x == "*" else int(x)
                            y = y0 if y == "*" else int(y)
                            if x0 is not None:
                                current["wires"].append((layer, (abs(x - x0) + abs(y - y0)) / units,
                                                         (x0 / units, y0 / units, x / units, y / units)))
                            x0, y0 = x, y
    return places, nets, die, macros


# Draw the band's wires by layer
# The picture covers the east part of the die at 8 pixels a micron: macros in grey, pass-through
# registers in black, and wires coloured by layer (M3 green, M4 orange, M5 blue, M6 purple, M7
# red). It is written as a plain PPM for the image converter.
COLOURS = {"M1": (187, 187, 187), "M2": (153, 153, 153), "M3": (44, 160, 44), "M4": (255, 127, 14),
           "M5": (31, 119, 180), "M6": (148, 103, 189), "M7": (214, 39, 40)}


def draw(path, die, macros, drawn, registers):
    import numpy

    scale = 8
    west = min(x for x, _ in registers) - 10.0
    width = int((die[0] - west) * scale) + 1
    height = int(die[1] * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel(x, y):
        return int((x - west) * scale), height - 1 - int(y * scale)

    for x, y, macro_width, macro_height in macros:
        left, top = pixel(x, y + macro_height)
        right, bottom = pixel(x + macro_width, y)
        image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = (215, 215, 215)
    for layer in ("M2", "M3", "M4", "M6", "M5", "M7"):
        for found, (x0, y0, x1, y1) in drawn:
            if found != layer:
                continue
            left, top = pixel(min(x0, x1), max(y0, y1))
            right, bottom = pixel(max(x0, x1), min(y0, y1))
            image[max(top, 0):bottom + 1, max(left, 0):right + 1] = COLOURS[layer]
    for x, y in registers:
        column, row = pixel(x, y)
        image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (0, 0, 0)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        handle.write(image.tobytes())


def main():
    def_file = sys.argv[1]
    places, nets, die, macros = read_def(def_file)
    print(f"rr_band: reading {def_file}")

    # Sort the nets of the band by the stages they join
    stage_of = {}
    for name in places:
        match = re.match(r"u_passthru\.(stage[12])\\\[(\d+)\\\]", name)
        if match:
            stage_of[name] = match.group(1)
    if len(stage_of) != 2 * 544:
        print(f"rr_band: FAIL found {len(stage_of)} pass-through registers, not 1088")
        sys.exit(1)
    classes = {"rr_in_data to stage1": defaultdict(float), "stage1 to stage2": defaultdict(float),
               "stage2 to rr_out_data": defaultdict(float)}
    counts = defaultdict(int)
    drawn = []
    for name, net in nets.items():
        pins = net["pins"]
        ports = {pin for inst, pin in pins if inst == "PIN"}
        stages = {(stage_of[inst], pin) for inst, pin in pins if inst in stage_of}
        if any(p.startswith("rr_in_data") for p in ports) or ("stage1", "D") in stages:
            key = "rr_in_data to stage1"
        elif ("stage2", "D") in stages:
            key = "stage1 to stage2"
        elif any(p.startswith("rr_out_data") for p in ports):
            key = "stage2 to rr_out_data"
        else:
            continue
        counts[key] += 1
        for layer, length, segment in net["wires"]:
            classes[key][layer] += length
            drawn.append((layer, segment))

    # Report length by layer
    layers = [f"M{index}" for index in range(1, 8)]
    print("rr_band: " + f"{'nets':<24}{'count':>6}" + "".join(f"{layer:>9}" for layer in layers) + f"{'total':>10}")
    for key, lengths in classes.items():
        total = sum(lengths.values())
        row = "".join(f"{lengths[layer]:9.0f}" for layer in layers)
        print(f"rr_band: {key:<24}{counts[key]:6d}{row}{total:10.0f}")
    for stage in ("stage1", "stage2"):
        ys = [places[name][1] for name, found in stage_of.items() if found == stage]
        xs = [places[name][0] for name, found in stage_of.items() if found == stage]
        print(f"rr_band: {stage} registers at x {min(xs):.1f} to {max(xs):.1f} um, "
              f"y {min(ys):.1f} to {max(ys):.1f} um (median {statistics.median(ys):.1f})")
    if len(sys.argv) > 2:
        draw(sys.argv[2], die, macros, drawn, [places[name] for name in stage_of])
        print(f"rr_band: picture written to {sys.argv[2]}")
    for key in classes:
        if counts[key] < 544:
            print(f"rr_band: FAIL only {counts[key]} nets found for {key}")
            sys.exit(1)


main()
