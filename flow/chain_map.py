#!/usr/bin/env python3
# Scan chain map

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"chain_map: {message}")
    print("chain_map: FAIL")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Read the netlist into drivers and loads
# write_verilog puts one statement per instance, with named connections, and an assign for each
# net joined to a port.
def read_netlist(path, directions):
    with open(path) as netlist_file:
        text = re.sub(r"//[^\n]*", "", netlist_file.read())
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    loads = defaultdict(list)
    drivers = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "inout", "endmodule")):
            continue
        assign = re.match(rf"assign\s+{token}\s*=\s*{token}$", statement)
        if assign:
            target, source = plain(assign[1]), plain(assign[2])
            loads[source].append(("assign", target))
            drivers[target] = ("assign", source)
            continue
        head = re.match(rf"(\w+)\s+{token}\s*\((.*)\)$", statement, re.S)
        if not head:
            fail(f"can't read the statement '{statement[:80]}'")
        cell, instance, body = head[1], plain(head[2]), head[3]
        if cell not in directions:
            fail(f"cell {cell} of {instance} is in no LEF")
        pins = {}
        for pin, net in re.findall(rf"\.(\w+)\s*\(\s*{token}?\s*\)", body):
            if not net:
                continue
            net = plain(net)
            pins[pin] = net
            if directions[cell].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
        cells[instance] = (cell, pins)
    return cells, loads, drivers


# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
def reach(net, cells, loads):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                pending.append((pin, inversions))
                continue
            cell, pins = cells[instance]
            if pin == "SI":
                found.append(("flop", instance, inversions))
            elif re.match(r"(BUF|HB|DLY)", cell) and "Y" in pins:
                pending.append((pins["Y"], inversions))
            elif cell.startswith("INV") and "Y" in pins:
                pending.append((pins["Y"], inversions + 1))
    return found


def read_stitched(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for line in chain_file:
            if not line.strip():
                continue
            header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
            if header:
                current = int(header[1])
                chains[current] = {"clock": header[2], "length": int(header[3]), "flops": []}
            elif current is not None and line.startswith(" "):
                chains[current]["flops"].append(line.strip().replace("\\", ""))
            else:
                fail(f"can't read the line '{line.rstrip()}' of {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="unknown")
    args = parser.parse_args()

    print(f"chain_map: reading {args.netlist}")
    directions = read_directions(args.lef)
    cells, loads, drivers = read_netlist(args.netlist, directions)
    stitched = read_stitched(args.chains)
    if not stitched:
        fail(f"{args.chains} lists no chain")

    # Trace each chain from its scan input
    summary = []
    steps = []
    for chain in sorted(stitched):
        net = f"scan_in[{chain}]"
        inversions = 0
        order = []
        while True:
            found = reach(net, cells, loads)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                fail(f"chain {chain} after {len(order)} flip-flops reaches {names}")
            kind, name, steps_inverted = found[0]
            inversions += steps_inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            order.append((name, inversions % 2))
            cell, pins = cells[name]
            output = "QN" if "QN" in pins else "Q"
            if output not in pins:
                fail(f"scan flip-flop {name} ({cell}) drives nothing")
            inversions += output == "QN"
            net = pins[output]
            if len(order) > len(cells):
                fail(f"chain {chain} loops")

        # Compare with the stitching list
        expected = stitched[chain]["flops"]
        if [name for name, _ in order] != expected or len(order) != stitched[chain]["length"]:
            fail(f"chain {chain} runs through {len(order)} flip-flops in the netlist, which differ from the "
                 f"{len(expected)} of the stitching list")
        polarity = "inverted" if inversions % 2 else "true"
        clock = stitched[chain]["clock"]
        print(f"chain_map: chain {chain:2d} {clock} {len(order)} flip-flops, scan_out {polarity}")
        summary.append([str(chain), clock, str(len(order)), f"scan_in[{chain}]", f"scan_out[{chain}]", polarity])
        for position, (name, parity) in enumerate(order, 1):
            steps.append([str(chain), str(position), "inverted" if parity else "true", name])

    # Write the map
    with open(args.out, "w") as out:
        out.write(f"# Scan chain map of fup, traced through {args.netlist.split('/')[-1]} by flow/chain_map.py "
                  f"at commit {args.commit}\n")
        out.write("# Position 1 is next to scan_in. Polarity is that of the bit held, or of the bit at scan_out, "
                  "against the bit shifted in at scan_in.\n")
        out.write("\t".join(["chain", "clock", "length", "scan_in", "scan_out", "scan_out_polarity"]) + "\n")
        for row in summary:
            out.write("\t".join(row) + "\n")
        out.write("\n")
        out.write("\t".join(["chain", "position", "polarity", "instance"]) + "\n")
        for row in steps:
            out.write("\t".join(row) + "\n")
    print(f"chain_map: {len(summary)} chains, {len(steps)} flip-flops written to {args.out}")


if __name__ == "__main__":
    main()
