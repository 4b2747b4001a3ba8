#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNT = 8
TOP = "agadez_sdm"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT", "RVT")
MACROS = ("fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
FOLLOWER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
GATE = re.compile(r"^(AND2|OR2|NAND2|NOR2)x\w*_ASAP7_75t_")
INVERTING = re.compile(r"^(INV|NAND|NOR)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X | re.S)


class CheckError(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def run(command, log_path, what):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{what} failed (exit {result.returncode}), log in {log_path}")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.cells = []
        self.assigns = []

    def bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{index}]"]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return None
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base in "bB":
        value = digits
    elif base in "hH" and not re.search(r"[xz?]", digits):
        value = bin(int(digits, 16))[2:]
    elif base in "dD" and digits.isdigit():
        value = bin(int(digits))[2:]
    else:
        return None
    width = int(width_text) if width_text else len(value)
    return ["1'b" + bit for bit in value.rjust(width, "0")[-width:]]


def parse_netlist(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    offsets = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append(match.group())
        offsets.append(match.start())

    netlist = Netlist()
    position = 0
    modules = 0

    def where():
        offset = offsets[min(position, len(offsets) - 1)] if offsets else 0
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"{where()}: expected '{expected}' but found '{token}'")
        position += 1
        return token

    def take_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def take_term():
        token = take()
        if token == "{":
            bits = take_term()
            while peek() == ",":
                take(",")
                bits += take_term()
            take("}")
            return bits
        constant = constant_bits(token)
        if constant is not None:
            return constant
        if not (token[0].isalpha() or token[0] in "_\\"):
            raise CheckError(f"{where()}: unexpected '{token}' in a connection")
        if peek() == "[":
            take("[")
            index = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if index >= low else 1
                return [f"{token}[{i}]" for i in range(index, low + step, step)]
            take("]")
            return netlist.bits(token, index)
        return netlist.bits(token)

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise CheckError(f"{path}: more than one module, a flat netlist is expected")
            name = take()
            if name != TOP:
                raise CheckError(f"{path}: top module is {name}, not {TOP}")
            take("(")
            while peek() != ")":
                take()
            take(")")
            take(";")
        elif token in ("input", "output", "inout", "wire"):
            span = take_range() if peek() == "[" else None
            while True:
                name = take()
                if span:
                    netlist.ranges[name] = span
                if token != "wire":
                    netlist.ports[name] = token
                    netlist.port_order.append(name)
                if take() == ";":
                    break
        elif token == "assign":
            left = take_term()
            take("=")
            right = take_term()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{where()}: assign widths differ ({len(left)} and {len(right)})")
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            continue
        else:
            master = token
            instance = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = take_term() if peek() != ")" else []
                take(")")
                if peek() != ")":
                    take(",")
            take(")")
            take(";")
            netlist.cells.append((master, instance, pins))
    if modules == 0:
        raise CheckError(f"{path}: no module found")
    return netlist


def parse_ports(path):
    directions = {}
    module = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\S+)\s*\(", line)
            if match:
                module = match.group(1).lstrip("\\")
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match and module:
                directions[module][match.group(3)] = match.group(1)
    return directions


def make_models(work):
    library_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    cell_libraries = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {threshold} SS Liberty file in {library_dir}")
            cell_libraries.append(found[0])
    macro_libraries = []
    for macro in MACROS:
        found = os.path.join(library_dir, f"{macro}.lib")
        if not os.path.exists(found):
            raise CheckError(f"Liberty file {found} is missing")
        macro_libraries.append(found)

    models = os.path.join(work, "cell_models.v")
    ports = os.path.join(work, "cell_ports.v")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in cell_libraries)
    script += f" write_verilog -noattr {models}; design -reset;"
    script += " ".join(f" read_liberty -lib {lib};" for lib in cell_libraries + macro_libraries)
    script += f" write_verilog -noattr -blackboxes {ports}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cell_models.log"), "yosys cell models")
    return models, parse_ports(models), parse_ports(ports)


def build_drivers(netlist, directions):
    drivers = {}

    def add(net, source):
        if net.startswith("1'b"):
            return
        if net in drivers:
            raise CheckError(f"net {net} has two drivers ({drivers[net][1]} and {source[1]})")
        drivers[net] = source

    for name, direction in netlist.ports.items():
        if direction == "input":
            for net in netlist.bits(name):
                add(net, ("port", name))
    for index, (master, instance, pins) in enumerate(netlist.cells):
        if master not in directions:
            if pins:
                raise CheckError(f"cell {master} ({instance}) is in no Liberty file")
            continue
        for pin, nets in pins.items():
            if pin not in directions[master]:
                raise CheckError(f"cell {master} has no pin {pin} ({instance})")
            if directions[master][pin] == "output":
                for net in nets:
                    add(net, ("cell", instance, index, pin))
    for left, right in netlist.assigns:
        add(left, ("assign", right))
    return drivers


def pin_net(pins, pin):
    nets = pins.get(pin)
    return nets[0] if nets else None


def input_nets(netlist, directions, index):
    master, _, pins = netlist.cells[index]
    for pin, nets in pins.items():
        if directions[master].get(pin) == "input":
            yield pin, nets


def static_source(net, drivers, netlist):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith("1'b"):
            return net
        source = drivers.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return source[1] if source[1] in ("scan_mode", "scan_en") else None
        if source[0] == "assign":
            net = source[1]
            continue
        master, _, pins = netlist.cells[source[2]]
        if master.startswith("TIE"):
            return master
        if FOLLOWER.match(master) and pin_net(pins, "A"):
            net = pin_net(pins, "A")
            continue
        return None
    return None


def trace_chain(chain, netlist, drivers, directions):
    """Walk back from scan_out to scan_in and list the flops met on the way."""
    flops = []
    latches = 0
    polarity = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            return flops, latches, polarity, f"loop at net {net}"
        seen.add(net)
        if net == f"scan_in[{chain}]":
            return flops, latches, polarity, None
        source = drivers.get(net)
        if source is None:
            return flops, latches, polarity, f"net {net} has no driver"
        if source[0] == "port":
            return flops, latches, polarity, f"reaches port {net}"
        if source[0] == "assign":
            net = source[1]
            continue
        master, instance, pins = netlist.cells[source[2]]
        if SCAN_FLOP.match(master):
            flops.append(instance)
            polarity ^= 1
            net = pin_net(pins, "SI")
        elif LATCH.match(master):
            latches += 1
            net = pin_net(pins, "D")
        elif FOLLOWER.match(master):
            polarity ^= bool(INVERTING.match(master))
            net = pin_net(pins, "A")
        elif GATE.match(master):
            moving = [nets[0] for _, nets in input_nets(netlist, directions, source[2])
                      if nets and static_source(nets[0], drivers, netlist) is None]
            if len(moving) != 1:
                return flops, latches, polarity, f"gate {instance} has no single scan input"
            polarity ^= bool(INVERTING.match(master))
            net = moving[0]
        else:
            return flops, latches, polarity, f"unexpected {master} ({instance}) on the path"
        if net is None:
            return flops, latches, polarity, f"{instance} has its scan input unconnected"


def scan_cone(netlist, drivers, directions):
    kept = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAIN_COUNT)]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        source = drivers.get(net)
        if source is None or source[0] == "port":
            continue
        if source[0] == "assign":
            pending.append(source[1])
            continue
        index = source[2]
        if index in kept:
            continue
        kept.add(index)
        # Follow every input except a scan flop's data pin. A flop that does not
        # select SI then reads an undriven D and shows up as a stuck chain.
        scan_flop = SCAN_FLOP.match(netlist.cells[index][0])
        for pin, nets in input_nets(netlist, directions, index):
            if not (scan_flop and pin == "D"):
                pending.extend(nets)
    return kept, visited


def write_cone(netlist, kept, visited, path):
    port_bits = {net for name in netlist.ports for net in netlist.bits(name)}
    names = {}

    def local(net):
        if net.startswith("1'b") or net in port_bits:
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    body = []
    for index in sorted(kept):
        master, instance, pins = netlist.cells[index]
        connections = []
        for pin, nets in pins.items():
            text = ", ".join(local(net) for net in nets)
            connections.append(f".{pin}({{{text}}})" if len(nets) > 1 else f".{pin}({text})")
        name = instance + " " if instance.startswith("\\") else instance
        body.append(f"  {master} {name} ({', '.join(connections)});")
    for left, right in netlist.assigns:
        if left in visited:
            body.append(f"  assign {local(left)} = {local(right)};")

    with open(path, "w") as stream:
        stream.write(f"module {TOP} ({', '.join(netlist.port_order)});\n")
        for name in netlist.port_order:
            span = netlist.ranges.get(name)
            width = f" [{span[0]}:{span[1]}]" if span else ""
            stream.write(f"  {netlist.ports[name]}{width} {name};\n")
        for net, name in names.items():
            stream.write(f"  wire {name};\n")
        stream.write("\n".join(body) + "\nendmodule\n")


def measure(inputs, outputs, margin):
    """Find the shift depth and polarity that explain every strobed bit, or None."""
    count = len(inputs)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for depth in range(1, count - margin + 1):
        seen = outputs[depth - 1:]
        if seen == inputs[:count - depth + 1]:
            return depth, 0
        if seen == flipped[:count - depth + 1]:
            return depth, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="Verilog netlist or OpenROAD database of the layout")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--bench", default=os.path.join(ROOT, "tb/scan_shift_tb.sv"))
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond a full load and unload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    start = time.time()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Write the netlist out of a database
    source = arguments.netlist
    if not os.path.exists(source):
        raise CheckError(f"{source} does not exist")
    if source.endswith(".odb"):
        say(f"writing the netlist of {source}")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(source)}}}\n")
            stream.write(f"write_verilog {{{os.path.abspath(os.path.join(work, 'netlist.v'))}}}\n")
        run(["openroad", "-no_splash", "-threads", "1", "-exit", script],
            os.path.join(work, "write_netlist.log"), "openroad write_verilog")
        source = os.path.join(work, "netlist.v")

    # Build the cell models
    say("building cell models from the kit's Liberty files")
    models, functions, directions = make_models(work)
    bench_text = open(arguments.bench).read()
    bench_cells = set(re.findall(r"^module\s+(\w+)", bench_text, re.M)) - {"scan_shift_tb"}

    # Read the netlist
    say(f"reading {source}")
    netlist = parse_netlist(source)
    for name in ("scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in netlist.ports:
            raise CheckError(f"port {name} is missing")
    drivers = build_drivers(netlist, directions)
    scan_flops = {instance for master, instance, _ in netlist.cells if SCAN_FLOP.match(master)}
    say(f"{len(netlist.cells)} cells, {len(scan_flops)} scan flops")
    if not scan_flops:
        raise CheckError("the netlist has no scan flops")

    # Trace the chains
    traces = [trace_chain(chain, netlist, drivers, directions) for chain in range(CHAIN_COUNT)]
    for chain, (flops, latches, polarity, problem) in enumerate(traces):
        state = f"broken, {problem}" if problem else f"{len(flops)} flops, {latches} lockup latches"
        say(f"chain {chain} traced: {state}")

    # Cut the netlist down to what drives the scan outputs
    kept, visited = scan_cone(netlist, drivers, directions)
    masters = collections.Counter(netlist.cells[index][0] for index in kept)
    missing = [master for master in masters
               if master not in functions and master not in bench_cells and master not in MACROS]
    if missing:
        raise CheckError(f"no simulation model for {', '.join(sorted(missing))}")
    cone = os.path.join(work, "scan_cone.v")
    write_cone(netlist, kept, visited, cone)
    say(f"{len(kept)} cells drive the scan outputs, written to {cone}")

    # Build the bench
    sources = [arguments.bench, models, cone]
    sources += [os.path.join(ROOT, "macros", f"{macro}.sv") for macro in MACROS if macro in masters]
    simulation = os.path.abspath(os.path.join(work, "scan_shift_sim"))
    say(f"building the bench with verilator on {arguments.threads} threads")
    compile_start = time.time()

    # The C++ is compiled without optimization because the build takes far longer than the run.
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--Mdir", os.path.join(work, "obj"), "-o", simulation] + sources,
        os.path.join(work, "build.log"), "verilator")
    say(f"bench built in {time.time() - compile_start:.0f} s")

    # Shift long enough to load and unload the longest chain in full
    longest = max([len(flops) for flops, _, _, problem in traces if not problem]
                  + [-(-len(scan_flops) // CHAIN_COUNT)])
    cycles = 2 * longest + arguments.margin
    trace_path = os.path.join(work, "scan_shift_trace.txt")
    say(f"simulating {cycles} shift cycles")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    run([simulation, f"+cycles={cycles}", f"+trace={trace_path}", f"+seed={arguments.seed}"],
        os.path.join(work, "simulation.log"), "simulation")
    with open(trace_path) as stream:
        rows = [line.split() for line in stream]
    if len(rows) != cycles or any(len(row) != 2 or len(row[1]) != CHAIN_COUNT for row in rows):
        raise CheckError(f"trace {trace_path} is incomplete ({len(rows)} of {cycles} cycles)")

    # Compare each chain's output with its input
    say("chain  traced  shifted  polarity  result")
    failures = 0
    total = 0
    members = collections.Counter()
    for chain, (flops, latches, polarity, problem) in enumerate(traces):
        bit = CHAIN_COUNT - 1 - chain
        inputs = "".join(row[0][bit] for row in rows)
        outputs = "".join(row[1][bit] for row in rows)
        found = measure(inputs, outputs, arguments.margin)
        passed = found is not None and problem is None and found == (len(flops), polarity)
        traced = "-" if problem else str(len(flops))
        shifted = "-" if found is None else str(found[0])
        sense = "-" if found is None else ("inverted" if found[1] else "true")
        note = ""
        if found is None:
            tail = set(outputs[-arguments.margin:])
            note = f"  (output stuck at {tail.pop()})" if len(tail) == 1 else "  (no shift depth fits)"
        elif found != (len(flops), polarity) and problem is None:
            note = "  (differs from the traced chain)"
        say(f"{chain:>5}  {traced:>6}  {shifted:>7}  {sense:>8}  {'PASS' if passed else 'FAIL'}{note}")
        if passed:
            total += len(flops)
            members.update(flops)
        else:
            failures += 1

    # Account for every scan flop once
    shared = sum(1 for count in members.values() if count > 1)
    say(f"chains hold {total} flops of {len(scan_flops)} scan flops")
    if failures == 0 and (total != len(scan_flops) or shared):
        say(f"FAIL {len(scan_flops) - len(members)} scan flops in no chain, {shared} in two")
        failures += 1
    elapsed = time.time() - start
    if failures:
        say(f"FAIL after {elapsed:.0f} s")
        return 1
    say(f"PASS after {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
