#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip():
                continue
            header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
            if header:
                index, clock, length = int(header[1]), header[2], int(header[3])
                if index in chains:
                    fail(f"{path}:{number} lists chain {index} twice")
                current = {"clock": clock, "length": length, "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None:
                current["flops"].append(line.strip().replace("\\", ""))
            else:
                fail(f"{path}:{number} can't be read: {line.rstrip()}")
    if not chains:
        fail(f"{path} lists no chains")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} gives {chain['length']} flip-flops and lists {len(chain['flops'])}")
    return chains


def read_netlist(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    module = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(f"{path} holds no module {top}")
    body = module[1]
    width = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", body)
    if not width:
        fail(f"{top} in {path} has no scan_in bus")
    masters = {}
    instances = set()
    for found in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        master, name = found[1], found[2]
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
        instances.add(name.lstrip("\\"))
    return int(width[1]) + 1, masters, instances


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", source.read(), re.M))
    return names


def run(command, log_path, echo):
    print("scan_shift: " + " ".join(command[:3]) + " ...")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        last = ""
        for line in process.stdout:
            log.write(line)
            if echo(line):
                print(line, end="", flush=True)
            # Skip the simulator's own closing report
            if line.strip() and not line.startswith("- "):
                last = line.strip()
        return process.wait(), last


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--top", default="fup")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for path in [args.netlist, args.chains] + args.liberty + args.models:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    # Read the chain list and the netlist
    chains = read_chains(args.chains)
    ports, masters, instances = read_netlist(args.netlist, args.top)
    if sorted(chains) != list(range(ports)):
        fail(f"the list gives chains {sorted(chains)}, the netlist has {ports} scan_in ports")
    missing = [flop for chain in chains.values() for flop in chain["flops"] if flop not in instances]
    if missing:
        fail(f"{len(missing)} listed flip-flops are not in the netlist, such as {missing[:3]}")
    print(f"scan_shift: {len(chains)} chains, {sum(c['length'] for c in chains.values())} flip-flops, "
          f"{sum(masters.values())} instances of {len(masters)} masters")

    # Model the cells from their Liberty functions
    cells = os.path.join(args.work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in args.liberty)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        fail(f"the cell models were not written: {result.stderr.strip()[-500:]}")

    # Add what Liberty leaves out
    # Yosys skips the clock gates, whose state table it can't read, and the taps and fillers have no
    # Liberty at all. The gates get a latch model and the physical cells an empty module.
    known = defined_modules([cells] + args.models)
    support = []
    unknown = []
    for master in sorted(masters):
        if master in known:
            continue
        if re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", master):
            support.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                           "  reg enable_latch;\n"
                           "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                           "  assign GCLK = CLK & enable_latch;\n"
                           "endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$", master):
            support.append(f"module {master} ();\nendmodule\n")
        else:
            unknown.append(master)
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    support_file = os.path.join(args.work, "support.v")
    with open(support_file, "w") as out:
        out.write("\n".join(support))
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as out:
        lengths = ", ".join(str(chains[index]["length"]) for index in range(ports))
        out.write(f"localparam int CHAIN_COUNT = {ports};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")

    # Build the simulation
    binary_dir = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-O1", "--build-jobs", str(args.threads),
               "--top-module", "fup_scan_shift_tb", "--Mdir", binary_dir, "-I" + args.work,
               "-o", "scan_shift", args.netlist, cells, support_file] + args.models + \
              [os.path.join(HERE, "scan_shift_tb.sv")]
    status, last = run(command, os.path.join(args.work, "build.log"), lambda line: "%Error" in line)
    if status != 0:
        fail(f"the simulation did not build (see {args.work}/build.log): {last}")
    print(f"scan_shift: built in {time.time() - start:.0f} s")

    # Shift
    status, last = run([os.path.join(binary_dir, "scan_shift")], os.path.join(args.work, "shift.log"),
                       lambda line: True)
    if status != 0 or last != "SCAN PASS":
        fail(f"the shift ended with '{last}' (exit {status})")
    print(f"scan_shift: PASS in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
