#!/usr/bin/env python3
"""Functional ECO change list"""

# Compares the patched RTL's synthesized netlist with the routed netlist of the
# frozen design and writes the gate-level change between them as lines that
# the ECO script reads. Synthesis maps the whole flat design with ABC, so
# that a small RTL change moves the gate structure far from it; the nets are
# therefore matched by function. Every net is simulated on random patterns,
# with registers, macro outputs and input ports as the free inputs, and a net
# of the patched netlist whose signature equals a routed net's is taken from
# the routed design. The equivalence check of sign-off proves the result.

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL|ICG)')
MACRO = re.compile(r'^(fakeregfile|tsu_port)')
CONSTANT = re.compile(r"^1'[bh]([01])$")
NUMBERED = re.compile(r'^_\d+_$')
SCAN = re.compile(r'^scan_(in|out)')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def pattern(label):
    return random.Random(label).getrandbits(WIDTH)


# Read pin directions and output functions
def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {'direction': {}, 'function': {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin:
                    cell['direction'][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and pin:
                    cell['function'][pin] = compile_function(match.group(1))
    return cells


# Turn a Liberty function into a Python expression over pin patterns
def compile_function(text):
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r"value['\1']", text)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b0\b', '0', expression)
    expression = re.sub(r'(?<![\w\]])1(?![\w\[])', 'MASK', expression)
    if "'" in re.sub(r"value\['\w+'\]", '', expression):
        raise SystemExit(f'derive_change: unsupported function "{text}"')
    return eval(f'lambda value: ({expression}) & MASK', {'MASK': MASK})


# Read a flat netlist as written by Yosys or OpenROAD
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.wires = set()
        self.buses = {}
        self.escaped = set()
        with open(path) as stream:
            text = stream.read()
        body = re.search(r'\bmodule\s+\S+\s*\((.*?)\);(.*)\bendmodule', text, re.S)
        if not body:
            raise SystemExit(f'derive_change: no module in {path}')
        for statement in body.group(2).split(';'):
            statement = re.sub(r'\(\*.*?\*\)', '', ' '.join(statement.split())).strip()
            if not statement:
                continue
            head = statement.split(' ', 1)[0]
            if head in ('input', 'output', 'inout', 'wire'):
                self.declare(head, statement)
            elif head == 'assign':
                match = re.match(r'assign (\S+) = (\S+)$', statement)
                if not match:
                    raise SystemExit(f'derive_change: unparsed assign in {path}: {statement}')
                self.alias[self.bit(match.group(1))] = self.bit(match.group(2))
            else:
                self.instance(statement)
        self.index()

    def bit(self, name):
        name = name.strip()
        if name.startswith('\\'):
            self.escaped.add(name[1:])
            return name[1:]
        return name

    # Write a name as the database holds it: an escaped Verilog name keeps
    # its brackets escaped, a bus bit does not
    def odb(self, name):
        if name in self.escaped:
            return name.replace('[', '\\[').replace(']', '\\]')
        return name

    def declare(self, kind, statement):
        match = re.match(r'(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$', statement)
        for name in (self.bit(name) for name in match.group(5).split(',')):
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                self.buses[name] = (min(high, low), max(high, low))
                bits = [f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            for bit in bits:
                self.wires.add(bit)
                if kind != 'wire':
                    self.ports[bit] = kind

    def instance(self, statement):
        match = re.match(r'(\S+) (\\\S+ |\S+)\s*\((.*)\)$', statement)
        if not match:
            raise SystemExit(f'derive_change: unparsed statement in {self.path}: {statement[:120]}')
        master, name, pins = match.group(1), self.bit(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net.startswith('{'):
                bits = [self.bit(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif self.bit(net) in self.buses:
                low, high = self.buses[self.bit(net)]
                for index in range(high - low + 1):
                    connections[f'{pin}[{index}]'] = f'{self.bit(net)}[{low + index}]'
            elif net:
                connections[pin] = self.bit(net)
        self.cells[name] = (master, connections)

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise SystemExit(f'derive_change: assign loop at {net}')

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            if master not in self.library:
                if PHYSICAL.match(master) and not connections:
                    continue
                raise SystemExit(f'derive_change: no Liberty cell {master} ({name})')
            for pin, net in connections.items():
                net = self.resolve(net)
                if self.direction(master, pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        directions = self.library[master]['direction']
        return directions.get(pin) or directions.get(pin.split('[')[0])

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def inputs(self, name):
        master, connections = self.cells[name]
        return {pin: self.resolve(net) for pin, net in connections.items() if self.direction(master, pin) != 'output'}


# Simulate every net on the same patterns
class Simulation:
    def __init__(self, netlist, register_names):
        self.netlist = netlist
        self.register_names = register_names
        self.values = {}

    def source(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return MASK if constant.group(1) == '1' else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return pattern('port:' + net) if self.netlist.ports.get(net) == 'input' else 0
        name, pin = driver
        if self.netlist.is_boundary(name):
            label = self.register_names.get(name, name)
            return 0 if label is None else pattern(f'cell:{label}/{pin}')
        return None

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            known = self.source(current)
            if known is not None:
                self.values[current] = known
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs(name)
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.netlist.library[self.netlist.cells[name][0]]['function'].get(pin)
            if function is None:
                raise SystemExit(f'derive_change: no function for {name}/{pin}')
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


# Match registers whose names differ by their next-state function
# Synthesis leaves some registers numbered, and of two equal registers it
# keeps one, not always the same one in both runs. Each register of one
# netlist whose name the other lacks is matched by its input's signature,
# with every such register driving zeros. A register that matches nothing is
# new.
def registers(netlist):
    return {name for name, (master, connections) in netlist.cells.items()
            if SEQUENTIAL.match(master) and 'D' in connections}


def match_unnamed(patched, routed):
    patched_names = sorted(registers(patched) - registers(routed))
    routed_names = sorted(registers(routed) - registers(patched))
    patched_simulation = Simulation(patched, {name: None for name in patched_names})
    routed_simulation = Simulation(routed, {name: None for name in routed_names})
    by_value = {}
    for name in routed_names:
        value = routed_simulation.value(routed.inputs(name)['D'])
        if value in by_value:
            raise SystemExit(f'derive_change: numbered registers {name} and {by_value[value]} look alike')
        by_value[value] = name
    renamed = {}
    for name in patched_names:
        value = patched_simulation.value(patched.inputs(name)['D'])
        if value in by_value:
            renamed[name] = by_value.pop(value)
        elif NUMBERED.match(name):
            raise SystemExit(f'derive_change: numbered register {name} has no match in the routed design')
    return renamed


# Find one gate that turns a routed cone into the target function
# The candidates are the nets of the cone that feed only the next cell of it,
# each ANDed or ORed with one of the terms.
GATES = {'AND3x1_ASAP7_75t_L': (lambda a, b, c: a & b & c, ('read_low_n', 'read_high_n')),
         'OR3x1_ASAP7_75t_L': (lambda a, b, c: a | b | c, ('read_low', 'read_high'))}


def find_insertion(netlist, simulation, root, target, terms, sink):
    root = netlist.resolve(root)
    cone = []
    frontier = [root]
    for _ in range(8):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or netlist.is_boundary(driver[0]):
                continue
            for input_net in netlist.inputs(driver[0]).values():
                if len(netlist.loads[input_net]) == 1:
                    cone.append(input_net)
                    following.append(input_net)
        frontier = following
    for wire in [root] + cone:
        for gate, (operation, names) in GATES.items():
            replaced = operation(simulation.value(wire), *(terms[name] for name in names))
            if evaluate(netlist, simulation, root, {wire: replaced}) == target:
                load = netlist.loads[wire][0] if wire != root else sink
                return wire, load, gate, names
    return None


def evaluate(netlist, simulation, net, overrides, depth=10, memo=None):
    memo = {} if memo is None else memo
    if net in overrides:
        return overrides[net]
    if net in memo:
        return memo[net]
    driver = netlist.driver.get(net)
    if driver is None or netlist.is_boundary(driver[0]):
        return simulation.value(net)
    name, pin = driver
    inputs = netlist.inputs(name)
    if not any(depends(netlist, input_net, overrides, depth) for input_net in inputs.values()):
        return simulation.value(net)
    function = netlist.library[netlist.cells[name][0]]['function'][pin]
    memo[net] = function({p: evaluate(netlist, simulation, n, overrides, depth, memo) for p, n in inputs.items()})
    return memo[net]


def depends(netlist, net, overrides, depth):
    if net in overrides:
        return True
    driver = netlist.driver.get(net)
    if depth == 0 or driver is None or netlist.is_boundary(driver[0]):
        return False
    return any(depends(netlist, n, overrides, depth - 1) for n in netlist.inputs(driver[0]).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument('--routed', required=True, help="the routed frozen design's netlist")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--terms', help="the read terms' synthesized netlist")
    parser.add_argument('--terms-target', default='u_cfg.reply_data', help='the registers that take the read terms')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    print('derive_change: reading Liberty and netlists', flush=True)
    library = read_liberty(arguments.liberty)
    patched = Netlist(arguments.patched, library)
    routed = Netlist(arguments.routed, library)

    renamed = match_unnamed(patched, routed)
    for name in sorted(renamed):
        if not NUMBERED.match(name):
            print(f'derive_change: register {name} is {renamed[name]} in the routed design')
    print(f'derive_change: {len(renamed)} registers matched by function', flush=True)
    patched_simulation = Simulation(patched, renamed)
    routed_simulation = Simulation(routed, {})

    # Index the routed nets by their signature
    # Constant signatures are left out, so that a rare function never lands on
    # a tie net. Clock nets carry no data and are left out too.
    by_value = {}
    for net in sorted(routed.driver):
        if net.startswith('clknet') or net.startswith('clk'):
            continue
        value = routed_simulation.value(net)
        if value not in (0, MASK):
            by_value.setdefault(value, net)
    print(f'derive_change: {len(by_value)} routed signatures', flush=True)

    # Find the pins whose function changed
    # Pins of registers and macros, and output ports. Clock pins are left to
    # the ECO script, which clocks each new register from a leaf, and the scan
    # chains to its stitching.
    sinks = []
    new_registers = []
    for name in sorted(patched.cells):
        if not patched.is_boundary(name):
            continue
        routed_name = renamed.get(name, name)
        if routed_name not in routed.cells:
            new_registers.append(name)
            continue
        routed_inputs = routed.inputs(routed_name)
        for pin, net in sorted(patched.inputs(name).items()):
            if pin == 'CLK' or SCAN.match(pin):
                continue
            if pin not in routed_inputs:
                raise SystemExit(f'derive_change: {routed_name} has no pin {pin} in the routed design')
            if patched_simulation.value(net) != routed_simulation.value(routed_inputs[pin]):
                sinks.append((routed_name, pin, net))
    kept = {renamed.get(name, name) for name in patched.cells}
    removed = [name for name in routed.cells if routed.is_boundary(name)
               and not routed.cells[name][0].startswith('ICG') and name not in kept]
    # A register that the patched synthesis merged into its twin stays, since
    # its own function is unchanged
    for name in sorted(removed):
        print(f'derive_change: {name} is merged in the patched netlist and stays as it is')
    for port, kind in sorted(patched.ports.items()):
        if kind == 'output' and not SCAN.match(port) and patched_simulation.value(port) != routed_simulation.value(port):
            sinks.append(('', port, port))

    # Build each changed function from the routed nets of the same signature
    # Cells come from the patched netlist, or from the read terms' own netlist
    # under the prefix terms_.
    cells = {}
    source = {}
    contexts = {'': (patched, patched_simulation)}

    def reach(net, prefix=''):
        netlist, simulation = contexts[prefix]
        net = netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if prefix + current in source:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                source[prefix + current] = 'const' + constant.group(1)
                stack.pop()
                continue
            if prefix and current in terms_inputs:
                source[prefix + current] = reach(terms_inputs[current])
                stack.pop()
                continue
            value = simulation.value(current)
            if value in by_value:
                source[prefix + current] = 'old:' + routed.odb(by_value[value])
                stack.pop()
                continue
            if value in (0, MASK) and current not in netlist.driver:
                source[prefix + current] = 'const' + ('1' if value else '0')
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            if netlist.is_boundary(name):
                if prefix or name not in new_registers:
                    raise SystemExit(f'derive_change: {name}/{pin} has no routed net of its function')
                source[current] = 'new:' + current
                stack.pop()
                continue
            pending = [n for n in netlist.inputs(name).values() if prefix + n not in source]
            if pending:
                stack.extend(pending)
                continue
            cells[prefix + name] = (netlist.cells[name][0], prefix)
            source[prefix + current] = 'new:' + prefix + current
            stack.pop()
        return source[prefix + net]

    # Add the read terms to the routed read path
    # For each reply bit, one net of its routed cone that feeds nothing else
    # is ANDed or ORed with the bit's read term, in whichever polarity gives
    # the patched function on every pattern.
    insertions = []
    rewires = []
    terms_inputs = {}
    if arguments.terms:
        terms = Netlist(arguments.terms, library)
        labels = {}
        for port, kind in terms.ports.items():
            if kind != 'input':
                continue
            match = re.match(r'(\w+)_n\[(\d+)\]$', port)
            base, index = match.group(1), int(match.group(2))
            # Synthesis names each queue word's 35 bits with entry 0 on top
            if base == 'queue_code':
                word, entry, bit = index // 35, index % 35 // 7, index % 7
                register = f'u_cfg.queue_code[{word}][{7 * (4 - entry) + bit}]'
            else:
                register = f'u_cfg.{base}[{index}]'
            found = [name for name in patched.cells if name.startswith(register + '$')]
            if len(found) != 1:
                raise SystemExit(f'derive_change: read term input {port} matches {found}')
            terms_inputs[port] = patched.resolve(patched.cells[found[0]][1]['QN'])
            labels[found[0]] = renamed.get(found[0], found[0])
        terms_simulation = Simulation(terms, {})
        terms_simulation.source = lambda net: (
            patched_simulation.value(terms_inputs[net]) if net in terms_inputs else Simulation.source(terms_simulation, net))
        contexts['terms_'] = (terms, terms_simulation)
        kept_sinks = []
        for name, pin, net in sinks:
            match = re.match(re.escape(arguments.terms_target) + r'\[(\d+)\]', name)
            if not match:
                kept_sinks.append((name, pin, net))
                continue
            index = int(match.group(1))
            target = patched_simulation.value(net)
            old_net = routed.inputs(name)[pin]
            term_values = {term: terms_simulation.value(f'{term}[{index}]')
                           for term in ('read_low', 'read_high', 'read_low_n', 'read_high_n')}
            insertion = find_insertion(routed, routed_simulation, old_net, target, term_values, (name, pin))
            if insertion is None:
                raise SystemExit(f'derive_change: no single gate adds the read terms to {name}')
            wire, load, gate, names = insertion
            insertions.append((name, wire, load, gate, [reach(f'{term}[{index}]', 'terms_') for term in names]))
        sinks = kept_sinks
        print(f'derive_change: read terms added to {len(insertions)} routed reply bits', flush=True)

    # Copy column 0's routed latency adder for the other columns
    # The patched synthesis maps each column's latency_lane8 add as a ripple
    # chain, 540 ps too slow at SS once placed, while the routed design holds
    # one add of port 0's latency, placed and repaired by the flow. Column n
    # takes a copy of column 0's routed cone with port 0's latency registers
    # replaced by port n's, checked against the patched function on every
    # pattern. Each copy starts at its original's place.
    clones = {}
    near = {}

    def clone(net, column):
        net = routed.resolve(net)
        driver = routed.driver.get(net)
        if driver is None:
            return 'old:' + routed.odb(net)
        name, pin = driver
        if routed.is_boundary(name):
            match = re.match(r'u_cfg\.egress_latency\[(\d+)\]\$', name)
            if match and int(match.group(1)) < 32:
                register = patched_register(f'u_cfg.egress_latency[{32 * column + int(match.group(1))}]')
                return reach(patched.cells[register][1][pin])
            return 'old:' + routed.odb(net)
        copy = f'clone{column}_{name}'
        if copy not in clones:
            master, connections = routed.cells[name]
            clones[copy] = None
            pins = {}
            for cell_pin, cell_net in connections.items():
                if routed.direction(master, cell_pin) == 'output':
                    pins[cell_pin] = f'new:clone{column}_{routed.resolve(cell_net)}'
                else:
                    pins[cell_pin] = clone(cell_net, column)
            clones[copy] = (master, pins)
            near[copy] = routed.odb(name)
        return f'new:clone{column}_{net}'

    def patched_register(prefix):
        found = [name for name in patched.cells if name.startswith(prefix + '$')]
        if len(found) != 1:
            raise SystemExit(f'derive_change: {prefix} matches {found}')
        return found[0]

    kept_sinks = []
    for name, pin, net in sinks:
        match = re.match(r'g_column\[(\d)\]\.u_egress\.latency_lane8\[(\d+)\]\$', name)
        if not match or match.group(1) == '0':
            kept_sinks.append((name, pin, net))
            continue
        column, bit = int(match.group(1)), int(match.group(2))
        reference = [cell for cell in routed.cells if cell.startswith(f'g_column[0].u_egress.latency_lane8[{bit}]$')]
        if len(reference) != 1:
            raise SystemExit(f'derive_change: no column 0 register for {name}')
        overrides = {}
        for index in range(32):
            register = [cell for cell in routed.cells if cell.startswith(f'u_cfg.egress_latency[{index}]$')][0]
            new_register = patched_register(f'u_cfg.egress_latency[{32 * column + index}]')
            overrides[routed.resolve(routed.cells[register][1]['QN'])] = \
                patched_simulation.value(patched.cells[new_register][1]['QN'])
        root = routed.inputs(reference[0])[pin]
        if evaluate(routed, routed_simulation, root, overrides, depth=64) != patched_simulation.value(net):
            raise SystemExit(f'derive_change: column 0\'s cone does not give {name}')
        rewires.append((name, pin, clone(root, column)))
    sinks = kept_sinks
    print(f'derive_change: column 0\'s latency add copied for {len(rewires)} pins, {len(clones)} cells', flush=True)

    for name, pin, net in sinks:
        reach(net)
    for name in new_registers:
        for pin, net in patched.inputs(name).items():
            if pin != 'CLK':
                reach(net)

    def connection(name, pin, net):
        if pin == 'CLK':
            return 'clock:' + patched.resolve(net)
        return reach(net)

    # Write the change
    masters = defaultdict(int)
    for master, prefix in cells.values():
        masters[master] += 1
    for insertion in insertions:
        masters[insertion[3]] += 1
    for master, pins in clones.values():
        masters[master] += 1
    with open(arguments.out, 'w') as stream:
        stream.write('# Functional ECO change, generated by flow/tsu_eco/derive_change.py\n')
        stream.write(f'# {len(new_registers)} new registers, {len(cells)} new cells, {len(clones)} copied cells, '
                     f'{len(sinks) + len(rewires)} rewired pins, {len(insertions)} inserted gates\n')
        for name in new_registers:
            master, connections = patched.cells[name]
            pins = ' '.join(f'{{{pin} {connection(name, pin, net)}}}' for pin, net in sorted(connections.items()))
            stream.write(f'register {{{patched.odb(name)}}} {master} {{{pins}}}\n')
        for name, (master, prefix) in sorted(cells.items()):
            netlist = contexts[prefix][0]
            connections = netlist.cells[name[len(prefix):]][1]
            pins = ' '.join(f'{{{pin} {reach(net, prefix)}}}' for pin, net in sorted(connections.items()))
            stream.write(f'cell {{{name}}} {master} {{{pins}}}\n')
        for name, (master, pins) in sorted(clones.items()):
            text = ' '.join(f'{{{pin} {reference}}}' for pin, reference in sorted(pins.items()))
            stream.write(f'cell {{{name}}} {master} {{{text}}} {{{near[name]}}}\n')
        for name, pin, net in sinks:
            stream.write(f'rewire {{{routed.odb(name)}}} {pin} {reach(net)}\n')
        for name, pin, reference in rewires:
            stream.write(f'rewire {{{routed.odb(name)}}} {pin} {reference}\n')
        for name, wire, (load, load_pin), gate, terms in insertions:
            stream.write(f'insert {{{routed.odb(name)}}} {gate} {{{routed.odb(wire)}}} {{{routed.odb(load)}}} '
                         f'{load_pin} {{{" ".join(terms)}}}\n')
    print(f'derive_change: {len(new_registers)} new registers, {len(cells)} new cells, {len(clones)} copied cells, '
          f'{len(sinks) + len(rewires)} rewired pins, {len(insertions)} inserted gates, written to {arguments.out}')
    groups = defaultdict(int)
    for name, pin, net in sinks + rewires:
        groups[re.sub(r'\[\d+\].*', '', name) + '/' + pin] += 1
    for group, count in sorted(groups.items()):
        print(f'derive_change: rewired {count:4d} pins of {group}')
    print('derive_change: new cells by master: ' + ', '.join(f'{m} {c}' for m, c in sorted(masters.items())))


if __name__ == '__main__':
    sys.exit(main())
