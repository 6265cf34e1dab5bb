#!/usr/bin/env python3
# Hand-off package check

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
CLOCKS = ("lclk", "mclk", "hclk")
OFFSET_HEADER = ["group", "clock", "pins", "target_ps", "reason"] + \
    [f"{corner}_{figure}_ps" for corner in ("SS", "TT", "FF") for figure in ("arrival", "offset")]
CLOCK_HEADER = ["clock", "corner", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps", "insertion_ps"]
MANIFEST_HEADER = ["file", "bytes", "sha256", "generator"]

# Largest slack change allowed with the chip derate switched off on the block
DERATE_TOLERANCE_PS = 0.1

# Largest difference allowed between the flat reading's worst slack and sign-off's
SIGNOFF_TOLERANCE_PS = 1.0

# Differences listed before the rest are only counted
SHOWN = 60


def say(text):
    print(f"handoff: {text}", flush=True)


class Part:
    def __init__(self, name):
        self.name = name
        self.faults = []
        say(f"checking {name}")

    def fault(self, text):
        self.faults.append(text)
        say(f"FAIL {text}")

    def verdict(self):
        if self.faults:
            count = len(self.faults)
            say(f"{self.name}: FAIL, {count} fault{'' if count == 1 else 's'}")
        else:
            say(f"{self.name}: PASS")
        return not self.faults


def read_text(path):
    with open(path, errors="replace") as source:
        return source.read()


# Clock periods of each mode, in ps, from the grade table as the constraints read it
def read_periods():
    environment = dict(os.environ)
    if environment.get("FUP_GRADE_TABLE"):
        environment["FUP_GRADE_TABLE"] = os.path.abspath(environment["FUP_GRADE_TABLE"])
    command = ["tclsh", "constraints/grade.tcl"]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.SubprocessError) as problem:
        raise ValueError(f"{' '.join(command)} did not run: {problem}")
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        raise ValueError(f"{' '.join(command)} exited {result.returncode}: {message[0] if message else 'no message'}")
    grade = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{' '.join(command)} printed the line '{line}', not a name and a value")
        grade[fields[0]] = fields[1]
    periods = {}
    for mode in MODES:
        for clock in CLOCKS:
            name = f"{clock}_period" if mode == "func" else "shift_period"
            if name not in grade:
                raise ValueError(f"{' '.join(command)} gave no {name}")
            if not is_number(grade[name]) or float(grade[name]) <= 0:
                raise ValueError(f"{' '.join(command)} gave {name} {grade[name]}, not a positive number")
            periods.setdefault(mode, {})[clock] = grade[name]
    return grade.get("grade", "unnamed"), periods


# LEF abstract
def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macros != ["fup"]:
        raise ValueError(f"{os.path.basename(path)} holds macros {macros}, not exactly fup")
    pins, supplies = {}, set()
    blocks = list(re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S))
    headers = len(re.findall(r"^[ \t]*PIN[ \t]+\S+", text, re.M))
    if len(blocks) != headers:
        raise ValueError(f"{headers - len(blocks)} of {headers} PIN groups in {os.path.basename(path)} can't be read")
    for block in blocks:
        name = block[1].replace("\\", "")
        use = re.search(r"^\s*USE\s+(\w+)\s*;", block[2], re.M)
        if use and use[1].upper() in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", block[2], re.M)
        pins[name] = direction[1].lower() if direction else "none"
    return pins, supplies


# Verilog netlist ports
def expand(name, range_text):
    if not range_text:
        return [name]
    first, last = (int(bound) for bound in re.findall(r"-?\d+", range_text))
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def declared_ports(text):
    ports = {}
    direction, range_text = None, None
    undeclared = []
    for item in text.split(","):
        item = item.strip()
        declaration = re.match(r"(input|output|inout)\b\s*(?:(?:wire|reg|logic|signed)\b\s*)*(\[[^\]]*\])?\s*(.*)$",
                               item, re.S)
        if declaration:
            direction, range_text, item = declaration[1], declaration[2], declaration[3].strip()
        name = item.split()[0].lstrip("\\") if item.startswith("\\") else item.strip()
        if not name:
            continue
        if direction is None:
            undeclared.append(name)
            continue
        for bit in expand(name, range_text):
            ports[bit] = direction
    return ports, undeclared


def read_netlist(path):
    text = read_text(path)
    header = re.search(r"^\s*module\s+fup\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.M | re.S)
    if not header:
        raise ValueError(f"{os.path.basename(path)} holds no module fup")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, header.end())
    if not end:
        raise ValueError(f"module fup in {os.path.basename(path)} has no endmodule")
    body = text[header.end():end.start()]

    # Ports in the header, with directions where it is written in ANSI style
    ports, names = declared_ports(header[1])
    named = set(names) | {re.sub(r"\[\d+\]$", "", bit) for bit in ports}

    # Directions declared in the body
    for declaration in re.finditer(r"^\s*((?:input|output|inout)\b[^;]*);", body, re.M):
        ports.update(declared_ports(declaration[1])[0])
    faults = []
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    for name in sorted(named - declared):
        faults.append(f"port {name} of fup in {os.path.basename(path)} has no direction")
    for name in sorted(declared - named):
        faults.append(f"{name} is declared in fup in {os.path.basename(path)} but is not in its port list")
    return ports, faults


# Liberty view
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(\s*\"?([^\"(){};]*?)\"?\s*\)\s*\{"
    r"|(\})"
    r"|\b(direction|bus_type|bit_from|bit_to|related_pin|timing_type)\s*:\s*\"?([^\";\s]*)\"?\s*;")


class Liberty:
    def __init__(self, path):
        self.path = path
        self.library = None
        self.types = {}
        self.pins = {}
        self.arcs = {}
        self.buses = {}
        self.scalars = []
        self.supplies = set()
        self.cells = 0
        self.parse(LIBERTY_COMMENT.sub(" ", read_text(path)))
        if self.library is None:
            raise ValueError(f"{os.path.basename(path)} holds no library group")
        if self.cells != 1:
            raise ValueError(f"{os.path.basename(path)} holds {self.cells} cells named fup, not one")

    def parse(self, text):
        # Each open group is [kind, name, attributes]
        stack = []
        for token in LIBERTY_TOKEN.finditer(text):
            kind, name, close, attribute, value = token.groups()
            if kind:
                stack.append([kind, name.strip(), {}])
                if kind == "library" and len(stack) == 1:
                    self.library = name.strip()
                continue
            if attribute:
                if stack:
                    stack[-1][2].setdefault(attribute, value)
                continue
            if not stack:
                raise ValueError(f"{os.path.basename(self.path)} closes more groups than it opens")
            self.close(stack.pop(), stack)
        if stack:
            raise ValueError(f"{os.path.basename(self.path)} ends inside group {stack[-1][0]} {stack[-1][1]}")

    def close(self, group, stack):
        kind, name, attributes = group
        parent = stack[-1] if stack else None
        in_cell = len(stack) >= 2 and stack[1][0] == "cell" and stack[1][1] == "fup"
        if kind == "cell" and name == "fup" and len(stack) == 1:
            self.cells += 1
        elif kind == "type" and len(stack) == 1:
            self.types[name] = attributes
        elif kind == "timing" and parent and parent[0] in ("pin", "bus"):
            parent[2].setdefault("arcs", []).append((attributes.get("related_pin"), attributes.get("timing_type")))
        elif kind == "pg_pin" and in_cell and len(stack) == 2:
            self.supplies.add(name)
        elif kind == "pin" and in_cell and len(stack) == 2:
            self.scalars.append(name)
            self.add_pin(name, attributes)
        elif kind == "pin" and in_cell and parent[0] == "bus":
            parent[2].setdefault("members", []).append((name, attributes))
        elif kind == "bus" and in_cell and len(stack) == 2:
            self.add_bus(name, attributes)

    def add_pin(self, bit, attributes):
        self.pins[bit] = attributes.get("direction", "none")
        self.arcs.setdefault(bit, set()).update(attributes.get("arcs", []))

    def add_bus(self, name, attributes):
        bus_type = self.types.get(attributes.get("bus_type"))
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise ValueError(f"bus {name} in {os.path.basename(self.path)} has no usable bus_type")
        first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        self.buses[name] = (first, last)
        bits = expand(name, f"[{first}:{last}]")
        for bit in bits:
            self.add_pin(bit, attributes)

        # Bus members may narrow the direction or carry the arcs
        for member, member_attributes in attributes.get("members", []):
            found = re.fullmatch(r"(?:(\w+))?\[?(\d+)(?::(\d+))?\]?", member)
            if not found or (found[1] and found[1] != name):
                raise ValueError(f"bus {name} in {os.path.basename(self.path)} holds pin {member}")
            member_bits = expand(name, f"[{found[2]}:{found[3] or found[2]}]")
            for bit in member_bits:
                if bit not in self.pins:
                    raise ValueError(f"pin {member} lies outside bus {name} in {os.path.basename(self.path)}")
                if "direction" in member_attributes:
                    self.pins[bit] = member_attributes["direction"]
                self.arcs[bit].update(member_attributes.get("arcs", []))

    def clock_counts(self):
        # Pins with a setup check and outputs with a clock-to-output arc, by clock
        checked = {clock: 0 for clock in CLOCKS}
        launched = {clock: 0 for clock in CLOCKS}
        for bit, arcs in self.arcs.items():
            for clock in CLOCKS:
                if (clock, "setup_rising") in arcs:
                    checked[clock] += 1
                if self.pins[bit] == "output" and (clock, "rising_edge") in arcs:
                    launched[clock] += 1
        return checked, launched


# Timer sessions
def run_timer(timer, script, environment, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(timer) + [script], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - start


def message_lines(lines):
    return [line for line in lines if re.match(r"\[(WARNING|ERROR)|Error", line)]


def session_failure(label, status, seconds, lines, done_marker):
    if status is None:
        return f"{label}: the timer did not finish in {seconds:.0f} s"
    if status != 0 or done_marker not in lines:
        errors = message_lines(lines)[-3:] or lines[-3:]
        return f"{label}: the timer stopped (exit {status}): {' | '.join(errors)}"
    return None


# Harness of one cell
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_harness(liberty, work, stem):
    ports = []
    for name, (first, last) in liberty.buses.items():
        ports.append((name, liberty.pins[f"{name}[{first}]"], f"[{first}:{last}] "))
    for name in liberty.scalars:
        ports.append((name, liberty.pins[name], ""))
    verilog_path = os.path.join(work, f"{stem}_harness.v")
    with open(verilog_path, "w") as out:
        out.write("module fup_harness (\n  ")
        out.write(",\n  ".join(verilog_name(name) for name, _, _ in ports))
        out.write("\n);\n")
        for name, direction, range_text in ports:
            out.write(f"  {direction if direction in ('input', 'output', 'inout') else 'inout'} "
                      f"{range_text}{verilog_name(name)};\n")
        out.write("  fup u_fup (\n    ")
        out.write(",\n    ".join(f".{verilog_name(name)}({verilog_name(name)})" for name, _, _ in ports))
        out.write("\n  );\nendmodule\n")

    # Abstract with the view's pins only, for the timer to link the instance
    lef_path = os.path.join(work, f"{stem}_harness.lef")
    with open(lef_path, "w") as out:
        out.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n")
        out.write("MACRO fup\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\n")
        for bit, direction in liberty.pins.items():
            lef_direction = direction.upper() if direction in ("input", "output", "inout") else "INOUT"
            out.write(f"  PIN {bit}\n    DIRECTION {lef_direction} ;\n    USE SIGNAL ;\n  END {bit}\n")
        out.write("END fup\nEND LIBRARY\n")

    # Ports to budget, on the clock of their arcs
    budget_path = os.path.join(work, f"{stem}_budgets.txt")
    with open(budget_path, "w") as out:
        for bit, arcs in liberty.arcs.items():
            direction = liberty.pins[bit]
            for clock in CLOCKS:
                if direction == "input" and {(clock, "setup_rising"), (clock, "hold_rising")} & arcs:
                    out.write(f"{clock} input {bit}\n")
                elif direction == "output" and (clock, "rising_edge") in arcs:
                    out.write(f"{clock} output {bit}\n")
    return verilog_path, lef_path, budget_path


# Tables with comment lines
def read_table(path, header):
    rows = []
    found_header = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if found_header is None:
                found_header = fields
                if fields != header:
                    raise ValueError(f"{os.path.basename(path)} has the header '{' '.join(fields)}', "
                                     f"not '{' '.join(header)}'")
                continue
            if len(fields) != len(header):
                raise ValueError(f"{os.path.basename(path)} line {number} has {len(fields)} fields, "
                                 f"not {len(header)}")
            rows.append(dict(zip(header, fields)))
    if found_header is None:
        raise ValueError(f"{os.path.basename(path)} has no header")
    return rows


def is_number(text):
    try:
        return math.isfinite(float(text))
    except ValueError:
        return False


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


class Session:
    def __init__(self, pool, timer, script, environment, log_path, timeout):
        self.log_path = log_path
        self.future = pool.submit(run_timer, timer, script, environment, log_path, timeout)

    def result(self):
        status, seconds = self.future.result()
        with open(self.log_path, errors="replace") as log:
            lines = [line.rstrip("\n") for line in log]
        return status, seconds, lines


# Kit views with open clock gates
# The kit's clock gates give their falling GCLK arc the condition below. With scan_en at 1 it is
# always true, and the open timer then drops the unconditional arc beside it, which carries the
# rising edge, so every register behind a gate launches and captures nothing in shift mode.
# Sign-off reads the sequential views without this one condition, and so does the flat reading.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def open_gate_views(libs, folder):
    os.makedirs(folder, exist_ok=True)
    views = []
    for lib in libs:
        if "_SEQ_" not in os.path.basename(lib):
            views.append(lib)
            continue
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt", errors="replace") as source:
            lines = source.readlines()

        # Drop the condition from the combinational arcs alone
        kept = []
        group, arc_type, removed = "", "", 0
        for line in lines:
            text = line.strip()
            header = re.match(r"(\w+)\s*\(.*\)\s*\{", text)
            if header:
                group, arc_type = header[1], ""
            found = re.match(r"timing_type\s*:\s*(\w+)", text)
            if found:
                arc_type = found[1]
            if text == GATE_CONDITION and group == "timing" and arc_type.startswith("combinational"):
                removed += 1
                continue
            kept.append(line)
        gates = sum("clock_gating_integrated_cell" in line for line in lines)
        if gates == 0 or removed != gates:
            raise ValueError(f"{os.path.basename(lib)} has {gates} clock-gate cells and {removed} "
                             f"gate arcs under the condition, not one for each")
        path = os.path.join(folder, os.path.basename(lib).removesuffix(".gz"))
        with open(path, "w") as copy:
            copy.writelines(kept)
        views.append(path)
    return views


def start_sdc_sessions(args, package, pool, kit_libs):
    # Each mode's constraints are read with each corner's parasitics, one session each.
    environment = dict(os.environ, THREADS=str(args.threads))
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            inputs = [os.path.join(package, name)
                      for name in ("fup.v", f"fup_{mode}_{corner}.sdc", f"fup_{corner}.spef")]
            missing = [os.path.basename(path) for path in inputs if not os.path.isfile(path)]
            if missing:
                sessions[(mode, corner)] = missing
                continue
            session_environment = dict(environment, HANDOFF_NETLIST=inputs[0], HANDOFF_SDC=inputs[1],
                                       HANDOFF_SPEF=inputs[2], HANDOFF_LIBS=" ".join(kit_libs[corner]))
            sessions[(mode, corner)] = Session(pool, args.timer, os.path.join(HERE, "handoff_sdc.tcl"),
                                               session_environment,
                                               os.path.join(args.work, f"sdc_{mode}_{corner}.log"), args.timeout)
    started = sum(isinstance(session, Session) for session in sessions.values())
    say(f"started {started} constraint sessions, {args.sessions} at a time with {args.threads} threads each")
    return sessions


def check_pins(package):
    part = Part("pins")
    sources = {}
    libraries = {}
    lef_supplies = None
    try:
        lef_pins, lef_supplies = read_lef(os.path.join(package, "fup.lef"))
        sources["fup.lef"] = lef_pins
        say(f"fup.lef: {len(lef_pins)} signal pins, supplies {' '.join(sorted(lef_supplies))}")
    except (OSError, ValueError) as problem:
        part.fault(f"fup.lef can't be read: {problem}")
    try:
        netlist_ports, netlist_faults = read_netlist(os.path.join(package, "fup.v"))
        sources["fup.v"] = netlist_ports
        for text in netlist_faults:
            part.fault(text)
        say(f"fup.v: {len(netlist_ports)} port bits of module fup")
    except (OSError, ValueError) as problem:
        part.fault(f"fup.v can't be read: {problem}")

    # Read every Liberty view
    for mode in MODES:
        for corner in CORNERS:
            name = f"fup_{mode}_{corner}.lib"
            try:
                liberty = Liberty(os.path.join(package, name))
            except (OSError, ValueError) as problem:
                part.fault(f"{name} can't be read: {problem}")
                continue
            libraries[(mode, corner)] = liberty
            sources[name] = liberty.pins
            checked, launched = liberty.clock_counts()
            say(f"{name}: library {liberty.library}, {len(liberty.pins)} pins, setup checks "
                + ", ".join(f"{clock} {checked[clock]}" for clock in CLOCKS) + ", clock-to-output arcs "
                + ", ".join(f"{clock} {launched[clock]}" for clock in CLOCKS))
            if liberty.library != name[:-4]:
                part.fault(f"{name} names its library {liberty.library}, not {name[:-4]}")
            if lef_supplies is not None and liberty.supplies != lef_supplies:
                part.fault(f"{name} has supply pins {' '.join(sorted(liberty.supplies)) or 'none'}, "
                           f"fup.lef {' '.join(sorted(lef_supplies)) or 'none'}")

    # Compare bit by bit
    differences = []
    every_bit = set().union(*sources.values()) if sources else set()
    for bit in sorted(every_bit):
        directions = {}
        for source, pins in sources.items():
            if bit not in pins:
                differences.append(f"pin {bit} missing from {source}")
            else:
                directions.setdefault(pins[bit], []).append(source)
        if len(directions) > 1:
            differences.append(f"pin {bit} is " + ", ".join(
                f"{direction} in {' '.join(names)}" for direction, names in sorted(directions.items())))
    for text in differences[:SHOWN]:
        part.fault(text)
    if len(differences) > SHOWN:
        part.fault(f"{len(differences) - SHOWN} more pin differences")
    if len(sources) < 8:
        part.fault(f"{8 - len(sources)} of the 8 pin sources were not read")
    elif not differences:
        say(f"{len(every_bit)} pins agree in name and direction in {len(sources)} views")
    return part.verdict(), libraries


def start_harness_sessions(args, libraries, pool, periods):
    environment = dict(os.environ, THREADS=str(args.threads))
    sessions = {}
    for (mode, corner), liberty in libraries.items():
        stem = f"{mode}_{corner}"
        verilog_path, lef_path, budget_path = write_harness(liberty, args.work, stem)
        mode_periods = " ".join(f"{clock} {periods[mode][clock]}" for clock in CLOCKS)
        session_environment = dict(environment, HANDOFF_LIB=liberty.path, HANDOFF_LIB_NAME=liberty.library,
                                   HANDOFF_MODE=mode, HANDOFF_PERIODS=mode_periods, HANDOFF_HARNESS=verilog_path,
                                   HANDOFF_HARNESS_LEF=lef_path, HANDOFF_BUDGETS=budget_path)
        sessions[(mode, corner)] = Session(pool, args.timer, os.path.join(HERE, "handoff_harness.tcl"),
                                           session_environment, os.path.join(args.work, f"harness_{stem}.log"),
                                           args.timeout)
    return sessions


def check_constraints(sessions, slacks):
    part = Part("constraints")
    for (mode, corner), session in sessions.items():
        label = f"sdc {mode} {corner}"
        if not isinstance(session, Session):
            part.fault(f"{label}: missing {' '.join(session)}")
            continue
        status, seconds, lines = session.result()
        failure = session_failure(label, status, seconds, lines, "handoff_sdc: done")

        # Judge every message from the parasitics on
        # Messages before that come from reading the kit and linking the netlist, and are only counted.
        start_line = next((index for index, line in enumerate(lines)
                           if line.startswith("handoff_sdc: reading") and line.endswith(".spef")), None)
        if start_line is None:
            part.fault(failure or f"{label}: the log has no parasitics step")
            continue
        unjudged = {}
        for line in message_lines(lines[:start_line]):
            code = re.match(r"\[\w+ ([\w-]+)\]", line)
            key = code[1] if code else line[:40]
            unjudged[key] = unjudged.get(key, 0) + 1
        command = ""
        messages = 0
        for line in lines[start_line + 1:]:
            if message_lines([line]):
                messages += 1
                if messages <= SHOWN:
                    part.fault(f"{label}: {line}" + (f" (after: {command[:160]})" if command else ""))
            elif line.startswith("handoff_sdc: "):
                command = ""
            elif line.strip() and not line.startswith("["):
                command = line.strip()

                # A standalone file sources nothing, and a silenced message would pass unseen
                if re.match(r"(source|suppress_message|suppress_msg)\b", command):
                    part.fault(f"{label}: the constraints run '{command[:160]}'")
        if messages > SHOWN:
            part.fault(f"{label}: {messages - SHOWN} more messages")
        if failure:
            part.fault(failure)
            continue

        # Worst slack, kept for the comparison with sign-off
        slack = next((re.search(r"worst setup slack (\S+) ps, hold (\S+) ps", line) for line in lines
                      if line.startswith("handoff_sdc: worst setup")), None)
        if not slack or not (is_number(slack[1]) and is_number(slack[2])):
            part.fault(f"{label}: no worst slack in the log")
            continue
        slacks[(mode, corner)] = (float(slack[1]), float(slack[2]))
        say(f"{label}: read in {seconds:.0f} s, judged messages {messages}, worst setup slack {slack[1]} ps, "
            f"hold {slack[2]} ps")
        if unjudged:
            say(f"{label}: messages of the kit and netlist reads, not judged: "
                + ", ".join(f"{code} x{count}" for code, count in sorted(unjudged.items())))
    return part.verdict()


def read_signoff_figures(path):
    with open(path) as report:
        figures = json.load(report).get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{os.path.basename(path)} holds no figures")
    return figures


def check_signoff(slacks, report_path, package, layout_name=None):
    part = Part("sign-off agreement")
    try:
        figures = read_signoff_figures(report_path)
        say(f"sign-off figures from {report_path}")
    except (OSError, ValueError) as problem:
        part.fault(f"the sign-off report can't be read: {problem}")
        return part.verdict()

    # The report must be of the package's layout: its routed DEF against fup.def without the header line
    # A change on an earlier layout is signed off with that layout as its frozen start, so its report
    # lists two DEF files, and the routed one is then named.
    try:
        with open(report_path) as report:
            inputs = json.load(report).get("inputs") or {}
        if layout_name:
            digests = [digest for name, digest in inputs.items() if name == layout_name]
        else:
            digests = [digest for name, digest in inputs.items() if name.endswith(".def")]
        with open(os.path.join(package, "fup.def"), "rb") as layout:
            text = layout.read()
        body = text[text.index(b"\n") + 1:] if text.startswith(b"#") else text
        if layout_name and not digests:
            part.fault(f"the sign-off report does not name {layout_name} among its inputs")
        elif len(digests) != 1:
            part.fault(f"the sign-off report names {len(digests)} DEF files among its inputs, not one")
        elif hashlib.sha256(body).hexdigest() != digests[0]:
            part.fault("the sign-off report is of another layout: its DEF differs from fup.def")
        else:
            say("the sign-off report is of the package's layout")
    except (OSError, ValueError, AttributeError) as problem:
        part.fault(f"the layout of the sign-off report can't be compared: {problem}")

    # Worst setup and hold slack of each mode and corner, against the same figure of sign-off
    for mode in MODES:
        for corner in CORNERS:
            label = f"sdc {mode} {corner}"
            for index, side in enumerate(("setup", "hold")):
                key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                figure = figures.get(key)
                if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not math.isfinite(figure):
                    part.fault(f"{label}: the sign-off report has no figure {key}")
                    continue
                if (mode, corner) not in slacks:
                    part.fault(f"{label}: the flat reading gave no {side} slack to compare with {key}")
                    continue
                flat = slacks[(mode, corner)][index]
                signoff = figure * 1000
                difference = round(flat - signoff, 3) + 0.0
                text = (f"{label}: {side} slack {flat:.3f} ps, sign-off {signoff:.3f} ps, "
                        f"difference {difference:+.3f} ps")
                if abs(difference) > SIGNOFF_TOLERANCE_PS:
                    part.fault(f"{text}, more than {SIGNOFF_TOLERANCE_PS:g} ps")
                else:
                    say(text)
    return part.verdict()


def check_liberty(sessions, libraries):
    part = Part("liberty")
    for mode in MODES:
        for corner in CORNERS:
            label = f"fup_{mode}_{corner}.lib"
            if (mode, corner) not in sessions:
                part.fault(f"{label}: not timed, since it could not be read")
                continue
            status, seconds, lines = sessions[(mode, corner)].result()
            for line in message_lines(lines)[:SHOWN]:
                part.fault(f"{label}: {line}")
            failure = session_failure(label, status, seconds, lines, "handoff_harness: done")
            if failure:
                part.fault(failure)
                continue

            # Arcs the timer found, against those the view declares
            liberty = libraries[(mode, corner)]
            checked, launched = liberty.clock_counts()
            counts = {}
            for line in lines:
                found = re.match(r"handoff_harness: (\w+): (\d+) pins checked, (\d+) outputs launched$", line)
                if found:
                    counts[found[1]] = (int(found[2]), int(found[3]))
            for clock in CLOCKS:
                timed = counts.get(clock)
                if timed is None:
                    part.fault(f"{label}: the timer gave no count for {clock}")
                elif timed[0] == 0 or timed[1] == 0:
                    part.fault(f"{label}: the timer finds {timed[0]} checked pins and {timed[1]} launched "
                               f"outputs on {clock}")
                elif timed != (checked[clock], launched[clock]):
                    part.fault(f"{label}: the timer times {timed[0]} pins and {timed[1]} outputs on {clock}, "
                               f"the view declares {checked[clock]} and {launched[clock]}")
            if set(counts) != set(CLOCKS):
                continue

            # Derates
            derates = {}
            for line in lines:
                found = re.match(r"handoff_harness: derate (\S+): worst setup (\S+) ps, worst hold (\S+) ps, "
                                 r"at outputs (\S+) ps and (\S+) ps, largest change (\S+) ps$", line)
                if found and all(is_number(value) for value in found.groups()[1:]):
                    derates[found[1]] = [float(value) for value in found.groups()[1:]]
            if set(derates) != {"none", "chip", "lib_cell", "instance"}:
                part.fault(f"{label}: the log lacks derate results, found {sorted(derates)}")
                continue
            none, chip, lib_cell, instance = (derates[key] for key in ("none", "chip", "lib_cell", "instance"))
            say(f"{label}: in {seconds:.0f} s, worst setup slack {none[0]:.1f} ps, hold {none[1]:.1f} ps; "
                + ", ".join(f"{clock} {counts[clock][0]} checked and {counts[clock][1]} launched"
                            for clock in CLOCKS))
            say(f"{label}: worst setup and hold slack at the outputs {none[2]:.2f} ps and {none[3]:.2f} ps, "
                f"{chip[2]:.2f} ps and {chip[3]:.2f} ps with the chip derate, {lib_cell[2]:.2f} ps and "
                f"{lib_cell[3]:.2f} ps with it off on {liberty.library}/fup, {instance[2]:.2f} ps "
                f"and {instance[3]:.2f} ps with it off on u_fup")
            say(f"{label}: largest change of an endpoint's slack {chip[4]:.2f} ps with the chip derate, "
                f"{lib_cell[4]:.2f} ps with it off on the lib cell, {instance[4]:.2f} ps on the instance")
            if chip[4] <= DERATE_TOLERANCE_PS:
                part.fault(f"{label}: the chip derate moves no slack, so switching it off shows nothing")
            if lib_cell[4] > DERATE_TOLERANCE_PS:
                part.fault(f"{label}: with the chip derate off on the lib cell the slack moves by "
                           f"{lib_cell[4]:.2f} ps")
            if instance[4] > DERATE_TOLERANCE_PS:
                say(f"note: {label}: with the chip derate off on the instance the slack moves by "
                    f"{instance[4]:.2f} ps")
    return part.verdict()


def check_offsets(package, offsets_path):
    part = Part("offsets")
    offsets_name = os.path.basename(offsets_path)
    try:
        groups = {row["group"]: row for row in read_table(offsets_path, OFFSET_HEADER[:5])}
        rows = read_table(os.path.join(package, "fup_offsets.tsv"), OFFSET_HEADER)
        found = {}
        for row in rows:
            if row["group"] in found:
                part.fault(f"fup_offsets.tsv lists group {row['group']} twice")
            found[row["group"]] = row
            for column in OFFSET_HEADER[5:]:
                if not is_number(row[column]):
                    part.fault(f"fup_offsets.tsv group {row['group']} has {column} '{row[column]}'")
        for name, group in groups.items():
            if name not in found:
                part.fault(f"fup_offsets.tsv lacks group {name}")
            elif (found[name]["clock"], found[name]["target_ps"]) != (group["clock"], group["target_ps"]):
                part.fault(f"fup_offsets.tsv gives {name} {found[name]['clock']} {found[name]['target_ps']} ps, "
                           f"{offsets_name} {group['clock']} {group['target_ps']} ps")
        for name in sorted(set(found) - set(groups)):
            part.fault(f"fup_offsets.tsv lists group {name}, which {offsets_name} does not")
        say(f"fup_offsets.tsv: {len(rows)} groups, {len(groups)} in {offsets_name}")
    except (OSError, ValueError) as problem:
        part.fault(f"offsets can't be read: {problem}")

    # Clock trees
    clocks_path = os.path.join(package, "fup_clocks.tsv")
    try:
        found = {}
        for row in read_table(clocks_path, CLOCK_HEADER):
            key = (row["clock"], row["corner"])
            if key in found:
                part.fault(f"fup_clocks.tsv lists {row['clock']} at {row['corner']} twice")
            found[key] = row
            for column in CLOCK_HEADER[2:]:
                if not is_number(row[column]):
                    part.fault(f"fup_clocks.tsv {row['clock']} {row['corner']} has {column} '{row[column]}'")
        for clock in CLOCKS:
            for corner in ("SS", "TT", "FF"):
                if (clock, corner) not in found:
                    part.fault(f"fup_clocks.tsv lacks {clock} at {corner}")
        say(f"fup_clocks.tsv: {len(found)} rows")
    except (OSError, ValueError) as problem:
        part.fault(f"fup_clocks.tsv can't be read: {problem}")
    return part.verdict()


def lef_body(path):
    """Lines of a LEF without its comment lines, which name the commit and the tool"""
    with open(path, errors="replace") as source:
        return [line.rstrip("\n") for line in source if not line.startswith("#")]


def check_abstract(package, reference):
    part = Part("abstract")
    try:
        body = lef_body(os.path.join(package, "fup.lef"))
        expected = lef_body(reference)
    except OSError as problem:
        part.fault(f"the abstracts can't be read: {problem}")
        return part.verdict()
    if not expected:
        part.fault(f"{reference} holds no LEF")
        return part.verdict()
    say(f"fup.lef: {len(body)} lines against {len(expected)} of {reference}, comment lines aside")
    differing = [index for index in range(max(len(body), len(expected)))
                 if index >= len(body) or index >= len(expected) or body[index] != expected[index]]
    if differing:
        first = differing[0]
        found = body[first].strip() if first < len(body) else "the end of the file"
        wanted = expected[first].strip() if first < len(expected) else "the end of the file"
        lines = "line" if len(differing) == 1 else "lines"
        part.fault(f"fup.lef differs from {reference} on {len(differing)} {lines}, first at line {first + 1} of the "
                   f"body: '{found}' where the reference has '{wanted}'")
    return part.verdict()


def check_manifest(package):
    part = Part("manifest")
    manifest_path = os.path.join(package, "MANIFEST.tsv")
    try:
        with open(manifest_path) as manifest:
            comments = [line for line in manifest if line.startswith("#")]
        commits = re.findall(r"\b[0-9a-f]{40}\b", "".join(comments))
        if commits:
            say(f"MANIFEST.tsv: commit {commits[0]}")
        else:
            part.fault("MANIFEST.tsv names no 40-digit commit in its comment lines")
        listed = {}
        for row in read_table(manifest_path, MANIFEST_HEADER):
            if row["file"] in listed:
                part.fault(f"MANIFEST.tsv lists {row['file']} twice")
            listed[row["file"]] = row
        present = sorted(entry.name for entry in os.scandir(package) if entry.name != "MANIFEST.tsv")
        for name in present:
            if name not in listed:
                part.fault(f"{name} is in the package but not in MANIFEST.tsv")
        for name, row in listed.items():
            path = os.path.join(package, name)
            if not os.path.isfile(path):
                part.fault(f"{name} is listed in MANIFEST.tsv but missing")
                continue
            if row["bytes"] != str(os.path.getsize(path)):
                part.fault(f"{name} has {os.path.getsize(path)} bytes, MANIFEST.tsv gives {row['bytes']}")
            if row["sha256"] != sha256(path):
                part.fault(f"{name} does not match its sha256 in MANIFEST.tsv")
        say(f"MANIFEST.tsv: {len(listed)} files listed, {len(present)} in the package")
    except (OSError, ValueError) as problem:
        part.fault(f"MANIFEST.tsv can't be read: {problem}")
    return part.verdict()


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off package back and check that its views agree.")
    parser.add_argument("--package", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--offsets", required=True, help="the project's offset table")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--reference-lef", required=True, help="the abstract that every package must keep")
    parser.add_argument("--signoff-def", help="the routed DEF among the report's inputs, where it names several")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()
    package = os.path.abspath(args.package)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    say(f"package {package}, work in {args.work}")
    if not os.path.isdir(package):
        say(f"FAIL {package} is not a folder")
        say("FAIL")
        sys.exit(1)
    try:
        grade, periods = read_periods()
    except ValueError as problem:
        say(f"FAIL the grade table can't be read: {problem}")
        say("FAIL")
        sys.exit(1)
    say(f"grade {grade}: periods " + ", ".join(
        f"{mode} " + " ".join(f"{clock} {periods[mode][clock]}" for clock in CLOCKS) for mode in MODES) + " ps")

    # Copy the kit's sequential views with open clock gates
    try:
        kit_libs = {corner: open_gate_views(getattr(args, f"libs_{corner}").split(), os.path.join(args.work, "liberty"))
                    for corner in CORNERS}
    except (OSError, ValueError) as problem:
        say(f"FAIL the kit's sequential views can't be copied: {problem}")
        say("FAIL")
        sys.exit(1)
    copies = sum(path.startswith(args.work) for libs in kit_libs.values() for path in libs)
    say(f"{copies} sequential views of the kit copied without the clock-gate condition")

    # Run the timer beside the file checks
    # The constraint sessions take about a minute and start first. The harness sessions follow once
    # the views are read.
    results = []
    slacks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.sessions) as pool:
        try:
            sdc_sessions = start_sdc_sessions(args, package, pool, kit_libs)
            passed, libraries = check_pins(package)
            results.append(passed)
            harness_sessions = start_harness_sessions(args, libraries, pool, periods)
            results.append(check_constraints(sdc_sessions, slacks))
            results.append(check_liberty(harness_sessions, libraries))
        except Exception as problem:
            say(f"FAIL the check stopped: {type(problem).__name__}: {problem}")
            results.append(False)
    results.append(check_signoff(slacks, args.signoff_report, package, args.signoff_def))
    results.append(check_abstract(package, args.reference_lef))
    results.append(check_offsets(package, args.offsets))
    results.append(check_manifest(package))

    say(f"{sum(results)} of {len(results)} parts passed in {time.time() - start:.0f} s")
    if not all(results):
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
