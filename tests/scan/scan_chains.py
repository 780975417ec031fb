#!/usr/bin/env python3
"""Traces the scan chains of the top and head netlists through their SI pins.

Usage: scan_chains.py --cells CELLS.json --head HEAD.v --top TOP.v --out DIR

A chain runs from scan_in[i] of the top through buffers, inverters, lockup
latches and the head instances to scan_out[i]. Its length and polarity go to
DIR/chains.svh, which the shift bench compares with what it measures, and
DIR/physical_cells.v gets an empty module for every pin-less cell.
"""

import argparse
import json
import re
import sys

TOP_CHAINS = 20
HEAD_CHAINS = 4
HEADS = 4

failures = 0


def report(passed, name, text):
    global failures
    if not passed:
        failures += 1
    print(f'{"PASS" if passed else "FAIL"} {name} {text}')


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.port_bits = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        root = net
        while self.aliases.get(root, root) != root:
            root = self.aliases[root]
        while self.aliases.get(net, net) != root:
            self.aliases[net], net = root, self.aliases[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # a port name stays the root, so that a chain ends on a port's own name
            if second in self.port_bits:
                first, second = second, first
            self.aliases[second] = first


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace('_', '')
    width = int(width)
    if base == 'b':
        text = digits.rjust(width, '0')
    elif base == 'h':
        text = ''.join(bin(int(digit, 16))[2:].rjust(4, '0') if digit not in 'xXzZ' else digit * 4 for digit in digits)
        text = text.rjust(width, '0')[-width:]
    else:
        text = bin(int(digits))[2:].rjust(width, '0')
    return [f"1'b{bit.lower()}" for bit in text[-width:]]


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(('//', '/*'))]
    modules = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith('\\') else token

    def expression(module):
        # bits of a net expression, most significant first
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while tokens[position] != '}':
                bits.extend(expression(module))
                if tokens[position] == ',':
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == '[':
            first = int(tokens[position + 1])
            if tokens[position + 2] == ':':
                second = int(tokens[position + 3])
                position += 5
                step = -1 if first >= second else 1
                return [f'{name}[{index}]' for index in range(first, second + step, step)]
            position += 3
            return [f'{name}[{first}]']
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == '(':
            while tokens[position] != ')':
                if tokens[position] not in ('(', ','):
                    module.ports.append(name_of(tokens[position]))
                position += 1
        while tokens[position] != ';':
            position += 1
        position += 1
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                position += 1
                declared = None
                if tokens[position] == '[':
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ';':
                    if tokens[position] != ',':
                        name = name_of(tokens[position])
                        if declared:
                            module.ranges[name] = declared
                        if keyword in ('input', 'output', 'inout'):
                            module.directions[name] = keyword
                            module.port_bits.update(module.bits(name))
                    position += 1
                position += 1
            elif keyword == 'assign':
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                if len(left) != len(right):
                    raise ValueError(f'{path}: assignment of unequal widths')
                for target, source in zip(left, right):
                    module.join(target, source)
                position += 1
            else:
                master = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 2
                if tokens[position] != '(':
                    raise ValueError(f'{path}: cannot read instance {instance} of {master}')
                position += 1
                connections = {}
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = name_of(tokens[position + 1])
                        position += 3
                        connections[pin] = [] if tokens[position] == ')' else expression(module)
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances[instance] = (master, connections)
        position += 1
    return modules


# Connectivity
class Graph:
    """Loads and drivers of every net of one module, at bit level."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.unknown = set()
        for instance, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    direction = self.direction(master, pin, modules)
                    net = module.find(bit)
                    if direction == 'input':
                        self.loads.setdefault(net, []).append((instance, pin_bit))
                    elif direction == 'output':
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.unknown.add(master)

    def direction(self, master, pin, modules):
        if master in self.cells:
            return self.cells[master]['pins'].get(pin)
        if master in modules:
            return modules[master].directions.get(pin)
        return None

    def kind(self, instance):
        master = self.module.instances[instance][0]
        return self.cells[master]['kind'] if master in self.cells else 'block'

    def pin_net(self, instance, pin):
        connections = self.module.instances[instance][1]
        match = re.match(r'^(.*)\[(\d+)\]$', pin)
        if pin in connections:
            bits = connections[pin]
        elif match and match.group(1) in connections:
            bits = connections[match.group(1)]
            bits = [bits[len(bits) - 1 - int(match.group(2))]]
        else:
            return None
        return self.module.find(bits[0]) if len(bits) == 1 else None


def follow(graph, net, inverted=False, depth=0):
    """Chain terminals reached from a net: (kind, instance, pin, inverted)."""
    if depth > 64:
        raise ValueError(f'buffer loop at {net}')
    found = []
    if net in graph.module.port_bits and re.match(r'^scan_out\[\d+\]$', net):
        found.append(('port', None, net, inverted))
    for instance, pin in graph.loads.get(net, []):
        kind = graph.kind(instance)
        if kind in ('buffer', 'inverter'):
            output = [name for name, direction in graph.cells[graph.module.instances[instance][0]]['pins'].items()
                      if direction == 'output'][0]
            found.extend(follow(graph, graph.pin_net(instance, output), inverted ^ (kind == 'inverter'), depth + 1))
        elif kind == 'scan_flop' and pin == 'SI':
            found.append(('flop', instance, pin, inverted))
        elif kind == 'latch' and pin == 'D':
            found.append(('latch', instance, pin, inverted))
        elif kind == 'block' and re.match(r'^scan_in\[\d+\]$', pin):
            found.append(('block', instance, pin, inverted))
    return found


def source(graph, net, depth=0):
    """Port or cell that drives a net through buffers and inverters, and the
    inversion on the way."""
    if net in graph.module.port_bits and graph.module.directions.get(re.sub(r'\[\d+\]$', '', net)) == 'input':
        return net, False
    drivers = graph.drivers.get(net, [])
    if len(drivers) != 1 or depth > 64:
        return None, False
    instance, pin = drivers[0]
    kind = graph.kind(instance)
    if kind not in ('buffer', 'inverter'):
        return instance, False
    master = graph.module.instances[instance][0]
    input_pin = [name for name, direction in graph.cells[master]['pins'].items() if direction == 'input'][0]
    port, inverted = source(graph, graph.pin_net(instance, input_pin), depth + 1)
    return port, inverted ^ (kind == 'inverter')


def trace(graph, start, blocks):
    """Walks one chain from an input port bit to an output port bit."""
    net = graph.module.find(start)
    inverted = False
    flops = []
    latches = 0
    while True:
        terminals = follow(graph, net)
        if len(terminals) != 1:
            where = 'ends nowhere' if not terminals else f'forks to {len(terminals)} loads'
            return None, f'{where} after {len(flops)} flops'
        kind, instance, pin, through = terminals[0]
        inverted ^= through
        if kind == 'port':
            return {'end': pin, 'flops': flops, 'latches': latches, 'inverted': inverted}, None
        if kind == 'flop':
            flops.append(instance)
            inverted ^= graph.cells[graph.module.instances[instance][0]]['inverts']
            output = [name for name, direction in graph.cells[graph.module.instances[instance][0]]['pins'].items()
                      if direction == 'output'][0]
            net = graph.pin_net(instance, output)
        elif kind == 'latch':
            latches += 1
            net = graph.pin_net(instance, 'Q')
        else:
            inner = blocks(instance, pin)
            if inner is None:
                return None, f'cannot be followed through {instance}'
            flops.extend(f'{instance}/{flop}' for flop in inner['flops'])
            latches += inner['latches']
            inverted ^= inner['inverted']
            out_pin = inner['end']
            net = graph.pin_net(instance, out_pin)
            if net is None:
                return None, f'{instance} pin {out_pin} is open'
        if net is None:
            return None, f'open output after {len(flops)} flops'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True)
    parser.add_argument('--head', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        cells = json.load(handle)
    modules = read_netlist(arguments.head)
    if 'cde_head' not in modules:
        report(False, 'netlists', f'{arguments.head} holds no module cde_head')
        return 1
    top_modules = read_netlist(arguments.top)
    if 'cde_top' not in top_modules:
        report(False, 'netlists', f'{arguments.top} holds no module cde_top')
        return 1
    modules.update(top_modules)
    head = Graph(modules['cde_head'], cells, modules)
    top = Graph(modules['cde_top'], cells, modules)

    # Masters without a model
    # A master with no pins in use (tap, filler) gets an empty module. Any other
    # missing master stops the run.
    physical = set()
    missing = set()
    for module in (modules['cde_head'], modules['cde_top']):
        for master, connections in module.instances.values():
            if master in cells or master in modules:
                continue
            if any(connections.values()):
                missing.add(master)
            else:
                physical.add(master)
    blocks = {'cde_pll', 'fakeram7_2048x39', 'fakeram7_128x64', 'fakeram7_64x256'}
    report(not (missing - blocks), 'models', f'{len(physical)} pin-less masters, '
           f'{len(missing - blocks)} masters without a model {" ".join(sorted(missing - blocks))}'.rstrip())
    with open(f'{arguments.out}/physical_cells.v', 'w') as out:
        out.write('// Pin-less physical cells, written by tests/scan/scan_chains.py\n')
        for master in sorted(physical):
            out.write(f'module {master} ();\nendmodule\n')

    # Head chains
    head_chains = {}
    for chain in range(HEAD_CHAINS):
        found, error = trace(head, f'scan_in[{chain}]', lambda instance, pin: None)
        if found and found['end'] != f'scan_out[{chain}]':
            found, error = None, f'ends on {found["end"]}'
        head_chains[chain] = found
        if found:
            report(True, f'head_chain_{chain}', f'{len(found["flops"])} flops, {found["latches"]} lockup latches, '
                   f'{"inverting" if found["inverted"] else "non-inverting"}')
        else:
            report(False, f'head_chain_{chain}', error)

    def through_head(instance, pin):
        if top.module.instances[instance][0] != 'cde_head':
            return None
        return head_chains.get(int(re.search(r'\[(\d+)\]', pin).group(1)))

    # Top chains, with the heads inside
    chains = {}
    for chain in range(TOP_CHAINS):
        found, error = trace(top, f'scan_in[{chain}]', through_head)
        if found and found['end'] != f'scan_out[{chain}]':
            found, error = None, f'ends on {found["end"]}'
        chains[chain] = found
        if found:
            report(True, f'netlist_chain_{chain}', f'{len(found["flops"])} flops, {found["latches"]} lockup latches, '
                   f'{"inverting" if found["inverted"] else "non-inverting"}')
        else:
            report(False, f'netlist_chain_{chain}', error)

    # Heads on their own bits
    for index in range(HEADS):
        instance = f'u_head{index}'
        wrong = []
        for chain in range(HEAD_CHAINS):
            bit = HEAD_CHAINS * index + chain
            if chains[bit] is None or not chains[bit]['flops'] or \
                    any(not flop.startswith(f'{instance}/') for flop in chains[bit]['flops']):
                wrong.append(str(bit))
        report(not wrong and instance in top.module.instances, f'head_{index}_bits',
               f'chains {HEAD_CHAINS * index} to {HEAD_CHAINS * index + HEAD_CHAINS - 1} run through {instance}'
               + (f', not chains {" ".join(wrong)}' if wrong else ''))

    # Every scan flop on exactly one chain
    for graph, label, traced in ((head, 'head', [c for c in head_chains.values() if c]),
                                 (top, 'top', [c for c in chains.values() if c])):
        scan_flops = {instance for instance in graph.module.instances if graph.kind(instance) == 'scan_flop'}
        on_chains = [flop for chain in traced for flop in chain['flops'] if '/' not in flop]
        repeated = len(on_chains) - len(set(on_chains))
        off_chain = scan_flops - set(on_chains)
        report(not off_chain and not repeated, f'{label}_coverage',
               f'{len(scan_flops)} scan flops, {len(set(on_chains))} on chains, {len(off_chain)} off, {repeated} twice')

    # Scan enables
    for graph, label in ((head, 'head'), (top, 'top')):
        wrong = []
        gates = 0
        flops = 0
        for instance in graph.module.instances:
            kind = graph.kind(instance)
            if kind not in ('scan_flop', 'clock_gate'):
                continue
            port, inverted = source(graph, graph.pin_net(instance, 'SE'))
            if port != 'scan_enable' or inverted:
                wrong.append(instance)
            gates += kind == 'clock_gate'
            flops += kind == 'scan_flop'
        report(not wrong, f'{label}_scan_enable', f'SE of {flops} scan flops and {gates} clock gates from scan_enable, '
               f'{len(wrong)} not' + (f' (first {wrong[0]})' if wrong else ''))
    head_enables = [source(top, top.pin_net(f'u_head{index}', 'scan_enable')) for index in range(HEADS)]
    report(all(enable == ('scan_enable', False) for enable in head_enables), 'head_scan_enable_pins',
           f'{sum(enable == ("scan_enable", False) for enable in head_enables)} of {HEADS} heads take scan_enable')

    # Asynchronous clear and preset
    # Only reset synchronizer stages may have them: a stage takes a constant or
    # the output of another stage, never functional data.
    probes = []
    for graph, label in ((head, 'head'), (top, 'top')):
        found = [instance for instance in graph.module.instances if graph.kind(instance) == 'async_flop']
        other = []
        for instance in found:
            driver, _ = source(graph, graph.pin_net(instance, 'D'))
            if driver is None or driver not in graph.module.instances or graph.kind(driver) not in ('tie', 'async_flop'):
                other.append(instance)
        report(not other, f'{label}_async_flops', f'{len(found)} flops with an asynchronous clear or preset, '
               f'{len(other)} outside a reset synchronizer' + (f' (first {other[0]})' if other else ''))
        if label == 'top':
            for instance in found:
                master = graph.module.instances[instance][0]
                for pin, direction in cells[master]['pins'].items():
                    if direction == 'input' and pin not in ('D', 'CLK'):
                        probes.append(f'\\{instance} .{pin}')

    # Bench parameters
    lengths = [len(chains[chain]['flops']) if chains[chain] else 0 for chain in range(TOP_CHAINS)]
    inverted = [int(chains[chain]['inverted']) if chains[chain] else 0 for chain in range(TOP_CHAINS)]
    with open(f'{arguments.out}/chains.svh', 'w') as out:
        out.write('// Written by tests/scan/scan_chains.py from the netlists\n')
        out.write(f'localparam integer CHAINS = {TOP_CHAINS};\n')
        out.write(f'localparam integer LONGEST = {max(lengths)};\n')
        out.write('localparam [32*CHAINS-1:0] NETLIST_LENGTH = {'
                  + ', '.join(f"32'd{length}" for length in reversed(lengths)) + '};\n')
        out.write('localparam [CHAINS-1:0] NETLIST_INVERTED = {'
                  + ', '.join(f"1'b{bit}" for bit in reversed(inverted)) + '};\n')
        out.write(f'localparam integer ASYNC_PINS = {len(probes)};\n')
        out.write(f'localparam integer ASYNC_WIDTH = {max(1, len(probes))};\n')
        out.write('`define ASYNC_PIN_LIST {' + (', '.join(f'dut.{probe}' for probe in probes) or "1'b1") + '}\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
