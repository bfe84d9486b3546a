#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MEMORY_MODEL = os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.sv")
PARTITION = "tsu_port"
CONSTANT = "constant"


def say(text):
    print(f"scan_shift: {text}", flush=True)


class CheckFailed(Exception):
    pass


class RunFailed(Exception):
    pass


def plain_name(name):
    """Drop the escapes that odb puts in front of brackets and dots."""
    return re.sub(r"\\(.)", r"\1", name)


def hierarchical(path):
    """Write an instance path as a Verilog reference, escaping where needed."""
    parts = []
    for part in path:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}
        self.alias = {}

    def net(self, key):
        while key in self.alias:
            key = self.alias[key]
        return key


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    return TOKEN.findall(text)


def read_directions(paths):
    """Pin directions and ranges of every module defined in the given files."""
    directions = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for port in declaration.finditer(match.group(2)):
                direction, msb, lsb, name = port.groups()
                span = (int(msb), int(lsb)) if msb is not None else None
                pins[name.lstrip("\\")] = (direction, span)
            directions[match.group(1).lstrip("\\")] = pins
    return directions


def bits_of(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    """A sized literal as constant net keys, MSB first."""
    width, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise RunFailed(f"unknown bits in the literal {token}")
    bits = format(int(digits, base), f"0{int(width)}b")[-int(width):]
    return [(CONSTANT, bit) for bit in bits]


def parse_netlist(path):
    with open(path) as stream:
        tokens = tokens_of(stream.read())
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position]

    def expression(module):
        """One connection or right-hand side, as a list of net keys, MSB first."""
        if peek() == "{":
            take()
            keys = []
            while True:
                keys.extend(expression(module))
                token = take()
                if token == "}":
                    return keys
        token = take()
        if "'" in token:
            return constant_bits(token)
        name = token.lstrip("\\")
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                take()
                return [(name, bit) for bit in bits_of((msb, lsb))]
            take()
            return [(name, msb)]
        if name in module.vectors:
            return [(name, bit) for bit in bits_of(module.vectors[name])]
        return [(name, None)]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take().lstrip("\\"))
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                    span = (msb, lsb)
                while True:
                    name = take().lstrip("\\")
                    if span is not None:
                        module.vectors[name] = span
                    if token != "wire":
                        module.ports[name] = (token, span)
                        module.port_order.append(name)
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                for target, source in zip(left, right):
                    if target != source:
                        module.alias[target] = source
                continue
            master = token.lstrip("\\")
            if peek() == "#":
                raise RunFailed(f"{path}: parameterized instance of {master} is not supported")
            instance = take().lstrip("\\")
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take().lstrip("\\")
                take()
                keys = [] if peek() == ")" else expression(module)
                take()
                pins[pin] = keys
            take()
            module.instances.append((master, instance, pins))
        modules[module.name] = module
    return modules


def connect(module, directions):
    """Index the loads and drivers of every net by pin bit."""
    for index, (master, instance, pins) in enumerate(module.instances):
        if master not in directions:
            raise RunFailed(f"no model for {master} (instance {instance})")
        model = directions[master]
        for pin, keys in pins.items():
            if pin not in model:
                raise RunFailed(f"{master} has no pin {pin} (instance {instance})")
            direction, span = model[pin]
            names = [pin] if span is None else [f"{pin}[{bit}]" for bit in bits_of(span)]
            if len(keys) != len(names):
                raise RunFailed(f"{instance}: {len(keys)} bits on pin {pin} of {master}, which has {len(names)}")
            for pin_bit, key in zip(names, keys):
                key = module.net(key)
                if direction == "output":
                    module.drivers[key] = (index, pin_bit)
                else:
                    module.loads.setdefault(key, []).append((index, pin_bit))
    for name, (direction, span) in module.ports.items():
        keys = [(name, None)] if span is None else [(name, bit) for bit in bits_of(span)]
        for key in keys:
            net = module.net(key)
            if direction == "input":
                module.drivers[net] = ("port", key)
            else:
                module.loads.setdefault(net, []).append(("port", key))


def pin_net(module, index, pin):
    keys = module.instances[index][2].get(pin, [])
    return module.net(keys[0]) if keys else None


def bus_net(module, index, pin, bit, directions):
    master, instance, pins = module.instances[index]
    span = directions[master][pin][1]
    keys = pins.get(pin, [])
    if not keys:
        return None
    return module.net(keys[bits_of(span).index(bit)])


# Chain tracing

NONINVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^AND2x")


class Tracer:
    """Follows scan paths through buffers, inverters and the test_mode output gates."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.test_mode_nets = {}

    def is_test_mode(self, start):
        module = self.module
        if start not in self.test_mode_nets:
            result = False
            key = start
            for _ in range(64):
                driver = module.drivers.get(key)
                if driver is None:
                    break
                if driver[0] == "port":
                    result = driver[1] == ("test_mode", None)
                    break
                if not NONINVERTING.match(module.instances[driver[0]][0]):
                    break
                key = pin_net(module, driver[0], "A")
            self.test_mode_nets[start] = result
        return self.test_mode_nets[start]

    def endpoints(self, start, parity):
        """Scan inputs, partition scan pins and scan outputs reached from a net."""
        module = self.module
        found = []
        pending = [(module.net(start), parity, 0)]
        seen = set()
        while pending:
            key, parity, cells = pending.pop()
            if key in seen:
                continue
            seen.add(key)
            for load in module.loads.get(key, []):
                if load[0] == "port":
                    if load[1][0] == "scan_out":
                        found.append(("out", load[1][1], parity, cells))
                    continue
                index, pin = load
                master = module.instances[index][0]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", index, parity, cells))
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (index, int(pin[8:-1])), parity, cells))
                elif pin == "A" and NONINVERTING.match(master):
                    pending.append((pin_net(module, index, "Y"), parity, cells + 1))
                elif pin == "A" and INVERTING.match(master):
                    pending.append((pin_net(module, index, "Y"), parity ^ 1, cells + 1))
                elif pin in ("A", "B") and GATE.match(master):
                    other = pin_net(module, index, "B" if pin == "A" else "A")
                    if self.is_test_mode(other):
                        pending.append((pin_net(module, index, "Y"), parity, cells + 1))
        return found

    def describe(self, endpoint):
        kind, where = endpoint[:2]
        if kind == "out":
            return f"scan_out[{where}]"
        if kind == "partition":
            return f"{self.module.instances[where[0]][1]}/scan_in[{where[1]}]"
        return self.module.instances[where][1]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.parities = []
        self.out_parity = None
        self.cells = 0
        self.errors = []


def trace_module(module, directions, inner_chains=None, expected_partition_index=None):
    """Walk every chain of a module from its scan_in bits."""
    tracer = Tracer(module, directions)
    span = module.ports.get("scan_in", (None, None))[1]
    if span is None or module.ports.get("scan_out", (None, None))[1] is None:
        raise RunFailed(f"module {module.name} has no scan_in and scan_out buses")
    width = len(bits_of(span))
    owner = {}
    chains = []
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        key = ("scan_in", index)
        parity = 0
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                chain.errors.append("the path does not end")
                break
            ends = tracer.endpoints(key, parity)
            if not ends:
                where = chain.flops[-1][-1] if chain.flops else f"scan_in[{index}]"
                chain.errors.append(f"broken after {len(chain.flops)} flops, {where} drives no scan input")
                break
            if len(ends) > 1:
                names = ", ".join(tracer.describe(end) for end in ends)
                chain.errors.append(f"forks after {len(chain.flops)} flops into {names}")
                break
            kind, where, parity, cells = ends[0]
            chain.cells += cells
            if kind == "out":
                chain.out_parity = parity
                if where != index:
                    chain.errors.append(f"ends at scan_out[{where}]")
                break
            if kind == "flop":
                name = module.instances[where][1]
                if where in owner:
                    chain.errors.append(f"reaches {name} again, which is on chain {owner[where]}")
                    break
                owner[where] = index
                parity ^= 1
                chain.flops.append((name,))
                chain.parities.append(parity)
                key = pin_net(module, where, "QN")
                continue
            instance_index, bit = where
            instance = module.instances[instance_index][1]
            inner = inner_chains[instance] if inner_chains else None
            if inner is None:
                chain.errors.append(f"enters {instance}, whose netlist was not given")
                break
            expected = expected_partition_index(instance, bit)
            if expected != index:
                chain.errors.append(f"enters {instance} chain {bit}, which belongs on scan_in[{expected}]")
            part = inner[bit]
            if part.errors or part.out_parity is None:
                chain.errors.append(f"enters {instance} chain {bit}, which is broken inside the partition")
                break
            chain.cells += part.cells
            for flop, stage in zip(part.flops, part.parities):
                chain.flops.append((instance,) + flop)
                chain.parities.append(stage ^ parity)
            parity ^= part.out_parity
            key = bus_net(module, instance_index, "scan_out", bit, directions)
            if key is None:
                chain.errors.append(f"{instance}/scan_out[{bit}] is not connected")
                break
    orphans = [module.instances[index][1] for index, (master, _, _) in enumerate(module.instances)
               if master.startswith("SDF") and index not in owner]
    return chains, orphans


def read_chain_list(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
                raise RunFailed(f"{path} line {number} is not 'chain, domain, length, first, last'")
            first, last = (tuple(plain_name(field).split("/")) for field in fields[3:5])
            rows[int(fields[0])] = (fields[1], int(fields[2]), first, last)
    return rows


def compare_with_list(chain, row):
    domain, length, first, last = row
    traced = len(chain.flops)
    complete = not chain.errors and chain.out_parity is not None
    if complete and traced != length:
        chain.errors.append(f"holds {traced} flops, the list says {length}")
    if chain.flops and chain.flops[0] != first:
        chain.errors.append(f"starts at {'/'.join(chain.flops[0])}, the list says {'/'.join(first)}")
    if complete and chain.flops and chain.flops[-1] != last:
        chain.errors.append(f"ends at {'/'.join(chain.flops[-1])}, the list says {'/'.join(last)}")


# Bench generation

def drive(name, level):
    """Shift-mode value of each DUT input."""
    if name in ("scan_clk", "test_mode", "scan_en", "scan_in"):
        return name
    # The top's gated core_clk reaches the partition's core_clk pin from scan_clk in shift
    if name == "core_clk" and level == PARTITION:
        return "scan_clk"
    if "rst_n" in name:
        return "'1"
    return "'0"


def write_bench(work, module, level, chains, rows):
    lengths = []
    for chain in chains:
        row = rows.get(chain.index)
        lengths.append(row[1] if row else len(chain.flops))
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += len(chain.flops)
    with open(os.path.join(work, "scan_chains.svh"), "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write(f"localparam int PEEK_COUNT = {max(total, 1)};\n\n")
        out.write("int chain_length [CHAIN_COUNT];\nint peek_offset [CHAIN_COUNT];\nint peek_count [CHAIN_COUNT];\n")
        out.write("bit chain_parity [CHAIN_COUNT];\nstring chain_domain [CHAIN_COUNT];\n")
        out.write("bit peek_parity [PEEK_COUNT];\nlogic peek_state [PEEK_COUNT];\n\n")
        out.write("initial begin\n")
        for chain, length, offset in zip(chains, lengths, offsets):
            row = rows.get(chain.index)
            domain = row[0] if row else "unlisted"
            # A chain that could not be traced is modelled as the list records it, every stage inverting
            parity = chain.out_parity if chain.out_parity is not None and not chain.errors else length & 1
            out.write(f"    chain_length[{chain.index}] = {length};\n")
            out.write(f"    chain_parity[{chain.index}] = {parity};\n")
            out.write(f"    chain_domain[{chain.index}] = \"{domain}\";\n")
            out.write(f"    peek_offset[{chain.index}] = {offset};\n")
            out.write(f"    peek_count[{chain.index}] = {len(chain.flops)};\n")
        position = 0
        for chain in chains:
            for stage in chain.parities:
                out.write(f"    peek_parity[{position}] = {stage};\n")
                position += 1
        out.write("end\n")
    # Read the flops in a task, because Icarus elaborates continuous assignments of
    # many hierarchical references several times slower
    with open(os.path.join(work, "scan_dut.svh"), "w") as out:
        out.write("task automatic read_peeks;\n")
        position = 0
        for chain in chains:
            for flop in chain.flops:
                out.write(f"    peek_state[{position}] = {hierarchical(('dut',) + flop)}.QN;\n")
                position += 1
        out.write("endtask\n")
        out.write(f"\n{module.name} dut (\n")
        connections = []
        for name in module.port_order:
            direction = module.ports[name][0]
            if direction == "input":
                connections.append(f"    .{name}({drive(name, level)})")
            elif name == "scan_out":
                connections.append(f"    .{name}(scan_out)")
            else:
                connections.append(f"    .{name}()")
        out.write(",\n".join(connections) + "\n);\n")
    return lengths, offsets


def write_map(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                out.write(f"{chain.index}\t{position}\t{'/'.join(flop)}\n")


# Tool runs

def run(command, log, limit, what):
    start = time.time()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise RunFailed(f"{command[0]} is not installed")
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            # Stop the whole group, because iverilog leaves its compiler running otherwise
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunFailed(f"{what} did not finish within {limit} s (log in {log})")
    if status != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-20:]
        for line in tail:
            print(f"    {line}")
        raise RunFailed(f"{what} failed with status {status} (log in {log})")
    return time.time() - start


def write_netlist(database, netlist, work, limit):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-exit", script], netlist + ".log", limit, "openroad")


def build_cells(work, limit):
    """Behavioural models of the LVT and SLVT cells, from the typical Liberty."""
    libraries = []
    for flavour in ("LVT", "SLVT"):
        for name in sorted(os.listdir(LIBERTY)):
            if re.match(rf"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_{flavour}_TT_nldm_\d+\.lib(\.gz)?$", name):
                libraries.append(os.path.join(LIBERTY, name))
    if len(libraries) != 10:
        raise RunFailed(f"expected 10 typical LVT and SLVT libraries in {LIBERTY}, found {len(libraries)}")
    cells = os.path.join(work, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), limit, "yosys")
    return cells


def netlist_of(path, name, work, limit):
    if not os.path.isfile(path):
        raise RunFailed(f"{path} is missing")
    if path.endswith(".odb"):
        netlist = os.path.join(work, f"{name}.v")
        say(f"writing the netlist of {path}")
        write_netlist(os.path.abspath(path), netlist, work, limit)
        return netlist
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift every scan chain of a placed or routed level.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("chains", help="chain list of the level (3_scan_chains.txt)")
    parser.add_argument("--partition", nargs=2, metavar=("NETLIST", "CHAINS"),
                        help="netlist or database and chain list of tsu_port, for the top")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scanshift", "run"))
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for each tool run")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    limit = arguments.timeout
    started = time.time()

    # Collect the inputs
    for path in [arguments.chains] + (arguments.partition or []):
        if not os.path.isfile(path):
            raise RunFailed(f"{path} is missing")
    netlist = netlist_of(arguments.netlist, "level", work, limit)
    partition_netlist = None
    if arguments.partition:
        partition_netlist = netlist_of(arguments.partition[0], PARTITION, work, limit)
    say("building cell models from the ASAP7 Liberty")
    cells = build_cells(work, limit)
    models = [cells, os.path.join(BENCH, "asap7_icg.v"), os.path.join(BENCH, "asap7_physical.v"), MEMORY_MODEL]
    expanded = os.path.join(work, "models.v")
    run(["iverilog", "-g2012", "-E", "-o", expanded] + models, expanded + ".log", limit, "iverilog -E")
    directions = read_directions([expanded])

    # Read the netlists
    say(f"reading {netlist}")
    modules = parse_netlist(netlist)
    sources = [netlist]
    if partition_netlist:
        say(f"reading {partition_netlist}")
        partition_modules = parse_netlist(partition_netlist)
        if PARTITION not in partition_modules:
            raise RunFailed(f"{partition_netlist} holds no module {PARTITION}")
        modules[PARTITION] = partition_modules[PARTITION]
        directions[PARTITION] = dict(modules[PARTITION].ports)
        sources.append(partition_netlist)
    names = [name for name in modules if name != PARTITION or not partition_netlist]
    level_name = names[0] if names else PARTITION
    if len(names) != 1:
        raise RunFailed(f"{netlist} should hold exactly one module, it holds {', '.join(modules)}")
    module = modules[level_name]
    for each in modules.values():
        connect(each, directions)

    # Trace the partition chains first
    rows = read_chain_list(arguments.chains)
    failures = []
    inner_chains = None
    expected_index = None
    if any(master == PARTITION for master, _, _ in module.instances):
        if not arguments.partition:
            raise RunFailed(f"{level_name} holds {PARTITION} instances, give their netlist with --partition")
        partition_rows = read_chain_list(arguments.partition[1])
        partition_chains, orphans = trace_module(modules[PARTITION], directions)
        for chain in partition_chains:
            if chain.index in partition_rows:
                compare_with_list(chain, partition_rows[chain.index])
            else:
                chain.errors.append("is not in the partition's chain list")
        for chain in partition_chains:
            for error in chain.errors:
                failures.append(f"{PARTITION} chain {chain.index} {error}")
        if orphans:
            failures.append(f"{PARTITION}: {len(orphans)} scan flops are on no chain, {orphans[0]} first")
        instances = sorted(instance for master, instance, _ in module.instances if master == PARTITION)
        inner_chains = {instance: partition_chains for instance in instances}
        own = len(rows)
        width = len(partition_chains)

        def expected_index(instance, bit):
            column = int(re.search(r"\[(\d+)\]", instance).group(1)) if "[" in instance else instances.index(instance)
            return own + width * column + bit

        # A partition's chain may pass top flops ahead of the partition. The
        # level's list then gives that chain's whole length and its first
        # flop, and names the partition's last flop as INSTANCE/FLOP.
        for instance in instances:
            for chain in partition_chains:
                index = expected_index(instance, chain.index)
                row = partition_rows.get(chain.index, ("unlisted", len(chain.flops), ("",), ("",)))
                if index in rows:
                    if rows[index][3] != (instance,) + row[3]:
                        failures.append(f"chain {index} is listed for {level_name} but belongs to {instance}")
                    continue
                rows[index] = row[:2] + ((instance,) + row[2], (instance,) + row[3])
    say(f"tracing the chains of {level_name}")
    chains, orphans = trace_module(module, directions, inner_chains, expected_index)
    for chain in chains:
        row = rows.get(chain.index)
        if row is None:
            chain.errors.append("is not in the chain list")
            continue
        compare_with_list(chain, row)
    for index in sorted(rows):
        if index >= len(chains):
            failures.append(f"chain {index} is listed but {level_name} has only {len(chains)} scan ports")
    for chain in chains:
        for error in chain.errors:
            failures.append(f"chain {chain.index} {error}")
    if orphans:
        failures.append(f"{level_name}: {len(orphans)} scan flops are on no chain, {orphans[0]} first")
    traced = sum(len(chain.flops) for chain in chains)
    cells = sum(chain.cells for chain in chains)
    say(f"traced {len(chains)} chains with {traced} flops, passing {cells} buffers, inverters and output gates")
    for failure in failures:
        say(f"FAIL, {failure}")

    # Write and build the bench
    lengths, _ = write_bench(work, module, level_name, chains, rows)
    write_map(os.path.join(work, "chain_order.txt"), chains)
    say(f"compiling the bench (chain order in {os.path.join(work, 'chain_order.txt')})")
    simulation = os.path.join(work, "scan_shift.vvp")
    elapsed = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", "-I", work,
                   os.path.join(BENCH, "scan_shift_tb.sv")] + models + sources,
                  os.path.join(work, "compile.log"), limit, "iverilog")
    say(f"compiled in {elapsed:.0f} s")

    # Shift
    say(f"shifting {len(chains)} chains of up to {max(lengths)} flops")
    log = os.path.join(work, "simulation.log")
    elapsed = run(["vvp", "-n", simulation], log, limit, "vvp")
    say(f"simulated in {elapsed:.0f} s")
    verdict = None
    collisions = 0
    errors = []
    with open(log) as stream:
        for line in stream:
            if line.startswith(("chain ", "shift:")):
                print(f"    {line.rstrip()}")
            if line.startswith("SCAN "):
                verdict = line.strip()
            if line.startswith("ERROR"):
                if os.path.basename(MEMORY_MODEL) in line:
                    collisions += 1
                else:
                    errors.append(line.strip())

    # Count the macro model's collision messages apart
    # Random shift data can read and write one macro word in the same edge,
    # which the model reports and which has no bearing on the chains.
    if collisions:
        say(f"{collisions} read and write collisions reported by the macro model, not counted against the chains")
    if errors:
        failures.append(f"{len(errors)} other error messages in {log}, first: {errors[0]}")
    if verdict is None:
        raise RunFailed(f"the simulation ended without a verdict (log in {log})")
    if verdict != "SCAN PASS":
        failures.append(verdict.replace("SCAN FAIL", "simulation failed", 1))
    if failures:
        raise CheckFailed(f"{len(failures)} problems, first: {failures[0]}")
    say(f"{len(chains)} chains, {traced} flops, all shifted in {time.time() - started:.0f} s")
    print("SCAN PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckFailed as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)
    except RunFailed as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(2)
