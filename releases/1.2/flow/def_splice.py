"""Splice rerouted nets into a DEF"""

import os
import re
import sys


def fail(message):
    print(f"splice: FAILED: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def read_names(path):
    names = []
    for line in read_lines(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    if not names:
        fail(f"{path} names no net")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    return names


def section(lines, keyword, path):
    starts = []
    ends = []
    for i, line in enumerate(lines):
        if line[0] == " ":
            continue
        if line.startswith(keyword + " ") and re.match(rf"{keyword} \d+ ;$", line.rstrip()):
            starts.append(i)
        elif line.rstrip() == f"END {keyword}":
            ends.append(i)
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single {keyword} section")
    return starts[0], ends[0]


def net_entries(lines, path):
    """Map each net of the NETS section to the span of its entry."""
    start, end = section(lines, "NETS", path)
    entries = {}
    i = start + 1
    while i < end:
        if not lines[i].startswith("    - "):
            fail(f"{path} line {i + 1}: no net entry starts here")
        name = lines[i].split()[1]
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                fail(f"{path}: entry of {name} has no end")
        i += 1
        if name in entries:
            fail(f"{path} has net {name} twice")
        entries[name] = (first, i)
    return entries


WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def split_entry(lines, name, path):
    """Split an entry into its connection lines and its wiring lines."""
    head = []
    wiring = []
    for line in lines:
        text = line.strip()
        if wiring:
            if not text.startswith("NEW "):
                fail(f"{path}: net {name} has '{text[:40]}' after its wiring")
            wiring.append(line)
        elif text.startswith(WIRING):
            wiring.append(line)
        else:
            head.append(line)
    return head, wiring


def metal_order(tech_lef):
    """Routing layers in order, and the metal layers of each via."""
    layers = []
    vias = {}
    lines = read_lines(tech_lef)
    current = None
    via = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            current = words[1]
        elif words[0] == "TYPE" and current is not None:
            if words[1] == "ROUTING":
                layers.append(current)
            current = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via is not None:
            vias[via].add(words[1].rstrip(";"))
        elif words[0] == "END" and via is not None and len(words) == 2 and words[1] == via:
            via = None
    if not layers:
        fail(f"{tech_lef} has no routing layer")
    return layers, vias


def design_vias(lines, path):
    """Metal layers of the vias of the DEF's VIAS section."""
    vias = {}
    start, end = section(lines, "VIAS", path)
    text = " ".join(line.strip() for line in lines[start + 1:end])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        found = set()
        if "+ LAYERS" in entry:
            index = words.index("+LAYERS") if "+LAYERS" in words else words.index("LAYERS")
            found.update(words[index + 1:index + 4])
        found.update(words[i + 1] for i, word in enumerate(words) if word == "RECT")
        vias[words[1]] = found
    return vias


def wiring_use(wiring, name, layers, vias, dbu):
    """Length by layer in microns, and count by via, of one net's wiring."""
    lengths = {}
    counts = {}
    text = " ".join(line.strip() for line in wiring).rstrip(" ;")
    for statement in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        if layer not in layers:
            fail(f"net {name} has wiring on unknown layer {layer}")
        lengths.setdefault(layer, 0.0)
        previous = None
        i = 1
        while i < len(words):
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                x = previous[0] if values[0] == "*" and previous else values[0]
                y = previous[1] if values[1] == "*" and previous else values[1]
                point = (int(x), int(y))
                if previous is not None:
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
                previous = point
                i = close + 1
            elif word == "RECT":
                i = words.index(")", i) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif word in ("TAPER", "VIRTUAL"):
                i += 1
            elif word in vias:
                counts[word] = counts.get(word, 0) + 1
                i += 1
            else:
                fail(f"net {name}: can't read '{word}' in its wiring")
    return lengths, counts


def masked(lines, entries, names):
    """The DEF without the listed nets' entries."""
    spans = sorted(entries[name] for name in names if name in entries)
    out = []
    i = 0
    for first, last in spans:
        out.extend(lines[i:first])
        i = last
    out.extend(lines[i:])
    return out


def differing(before, after, names, before_path, after_path):
    """Count the lines that differ outside the listed nets' entries."""
    old = masked(before, net_entries(before, before_path), names)
    new = masked(after, net_entries(after, after_path), names)
    count = sum(1 for a, b in zip(old, new) if a != b) + abs(len(old) - len(new))
    return count


def unterminated(head):
    """Connection lines with the entry's closing semicolon taken off."""
    lines = [line.rstrip() for line in head]
    if lines and lines[-1].endswith(" ;"):
        lines[-1] = lines[-1][:-2]
    return lines


def main():
    source_path = os.environ["ECO_DEF"]
    names = read_names(os.environ["ECO_NETS"])

    # Compare only, against a second DEF
    if len(sys.argv) == 3 and sys.argv[1] == "--compare":
        count = differing(read_lines(source_path), read_lines(sys.argv[2]), names, source_path, sys.argv[2])
        print(f"splice: {count} lines differ outside the {len(names)} listed nets")
        sys.exit(1 if count else 0)
    if len(sys.argv) != 1:
        fail("takes no argument but --compare DEF")

    routed_path = os.environ["ECO_ROUTED_DEF"]
    output_path = os.environ["ECO_SPLICED_DEF"]
    top = os.environ["ECO_LAYERS"].split("-")[-1]
    layers, vias = metal_order(os.environ["TECH_LEF"])
    if top not in layers:
        fail(f"ECO_LAYERS names {top}, which is no routing layer")
    allowed = set(layers[:layers.index(top) + 1])

    source = read_lines(source_path)
    routed = read_lines(routed_path)
    print(f"splice: {len(names)} nets from {routed_path} into {source_path}")
    units = [line for line in source if line.startswith("UNITS DISTANCE MICRONS")]
    if len(units) != 1:
        fail(f"{source_path} has no single UNITS line")
    dbu = int(units[0].split()[3])

    # Refuse vias that the router made
    # New vias would have to go into the VIAS section, which must stay as it is.
    via_span = section(source, "VIAS", source_path)
    routed_span = section(routed, "VIAS", routed_path)
    if source[via_span[0]:via_span[1]] != routed[routed_span[0]:routed_span[1]]:
        fail(f"the VIAS section of {routed_path} differs from that of {source_path}")
    vias.update(design_vias(source, source_path))

    # Check each net and take its new wiring
    source_entries = net_entries(source, source_path)
    routed_entries = net_entries(routed, routed_path)
    replacement = {}
    length_rows = []
    via_rows = []
    totals = {}
    for name in names:
        if name not in source_entries:
            fail(f"net {name} is not in {source_path}")
        if name not in routed_entries:
            fail(f"net {name} is not in {routed_path}")
        first, last = source_entries[name]
        head, wiring = split_entry(source[first:last], name, source_path)
        if wiring:
            fail(f"net {name} still has wiring in {source_path}")
        first, last = routed_entries[name]
        new_head, new_wiring = split_entry(routed[first:last], name, routed_path)
        if unterminated(new_head) != unterminated(head):
            fail(f"net {name} has other connections or properties in {routed_path}")
        if not new_wiring:
            pins = len(re.findall(r"\( \S+ \S+ \)", "".join(head)))
            if pins > 1:
                fail(f"net {name} has {pins} pins and no wiring in {routed_path}")
            print(f"splice: {name} has {pins} pin and needs no wiring")
            replacement[name] = head
            continue
        lengths, counts = wiring_use(new_wiring, name, layers, vias, dbu)
        used = set(lengths) | set().union(*(vias[via] & set(layers) for via in counts))
        if used - allowed:
            fail(f"net {name} has wiring on {' '.join(sorted(used - allowed, key=layers.index))}, above {top}")
        for layer in sorted(lengths, key=layers.index):
            if lengths[layer] > 0:
                length_rows.append((name, layer, lengths[layer]))
                totals[layer] = totals.get(layer, 0.0) + lengths[layer]
        for via, count in sorted(counts.items()):
            via_rows.append((name, via, count))
            totals[via] = totals.get(via, 0) + count
        replacement[name] = [line + "\n" for line in unterminated(head)] + new_wiring

    # Report the new wiring by net and layer
    print("net\tlayer\tlength_um")
    for name, layer, length in length_rows:
        print(f"{name}\t{layer}\t{length:.3f}")
    for layer in sorted((key for key in totals if key in layers), key=layers.index):
        print(f"all\t{layer}\t{totals[layer]:.3f}")
    print("net\tvia\tcount")
    for name, via, count in via_rows:
        print(f"{name}\t{via}\t{count}")
    for via in sorted(key for key in totals if key not in layers):
        print(f"all\t{via}\t{totals[via]}")

    # Write the patched DEF
    spliced = []
    i = 0
    for name in sorted(names, key=lambda name: source_entries[name][0]):
        first, last = source_entries[name]
        spliced.extend(source[i:first])
        spliced.extend(replacement[name])
        i = last
    spliced.extend(source[i:])
    with open(output_path, "w") as handle:
        handle.writelines(spliced)

    # Read it back and compare every other line
    count = differing(source, read_lines(output_path), names, source_path, output_path)
    print(f"splice: {count} lines differ outside the {len(names)} listed nets")
    if count:
        fail(f"{output_path} differs from {source_path} outside the listed nets")
    print(f"splice: wrote {output_path}")


if __name__ == "__main__":
    main()
