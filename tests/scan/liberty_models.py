#!/usr/bin/env python3
"""Generates functional Verilog models of standard cells from their Liberty.

Usage: liberty_models.py [--two-state] OUT.v OUT.json LIBERTY...

Every cell of the given Liberty files becomes a zero-delay module built from
its pin functions and its ff, latch or statetable group. The models are
four-state and pessimistic: a flop that sees an unknown clock edge, or a latch
with an unknown enable, keeps its state only where the new value equals it,
and an unknown clear or preset makes the state unknown unless it already holds
that value. With --two-state the flops and latches are plain edge and level
processes, for Verilator. The JSON file gives the pin directions and a kind
(buffer, inverter, scan flop, flop with an asynchronous clear or preset,
latch, clock gate) of every cell for the scan chain tracer. The output is
written at run time and never committed.
"""

import gzip
import json
import re
import sys


# Liberty reading
# Only the groups and attributes that a functional model needs are kept. The
# brace depth is counted on every line, so the large tables are skipped cheaply.
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*?)\s*;?\s*$')
GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*\{')
KEPT_ATTRIBUTES = {
    'direction', 'function', 'state_function', 'internal_node', 'clocked_on', 'next_state', 'clear',
    'preset', 'clear_preset_var1', 'clear_preset_var2', 'enable', 'data_in', 'table',
    'clock_gating_integrated_cell',
}


def logical_lines(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        pending = ''
        for line in handle:
            line = line.rstrip('\n')
            if line.endswith('\\'):
                pending += line[:-1] + ' '
                continue
            yield pending + line
            pending = ''
        if pending:
            yield pending


def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    for line in logical_lines(path):
        match = GROUP.match(line)
        if match:
            kind, arguments = match.group(1), match.group(2).strip().strip('"')
            if kind == 'cell' and depth == 1:
                cell = {'pins': {}, 'groups': [], 'attributes': {}}
                cells[arguments] = cell
                group = None
            elif cell is not None and depth == 2 and kind in ('pin', 'ff', 'latch', 'statetable', 'bus'):
                if kind == 'bus':
                    raise ValueError(f'{path}: bus pins are not handled')
                group = {'kind': kind, 'arguments': [a.strip().strip('"') for a in arguments.split(',')],
                         'attributes': {}}
                group_depth = depth + 1
                if kind == 'pin':
                    cell['pins'][group['arguments'][0]] = group
                else:
                    cell['groups'].append(group)
                # A short group may hold its attributes on its own line.
                rest = ATTRIBUTE.match(line[match.end():].strip().rstrip('}').strip())
                if rest and rest.group(1) in KEPT_ATTRIBUTES:
                    group['attributes'][rest.group(1)] = rest.group(2).strip().rstrip(';').strip().strip('"')
            depth += line.count('{') - line.count('}')
            if group is not None and depth < group_depth:
                group = None
            continue
        opened = line.count('{') - line.count('}')
        if opened == 0 and cell is not None:
            match = ATTRIBUTE.match(line)
            if match and match.group(1) in KEPT_ATTRIBUTES:
                value = match.group(2).strip().rstrip(';').strip().strip('"')
                if group is not None and depth == group_depth:
                    group['attributes'][match.group(1)] = value
                elif depth == 2:
                    cell['attributes'][match.group(1)] = value
        depth += opened
        if group is not None and depth < group_depth:
            group = None
        if depth <= 1:
            cell = None
    if depth != 0:
        raise ValueError(f'{path}: unbalanced braces')
    return cells


# Boolean functions
# A function is rewritten as the sum of all its prime implicants. That sum is
# exact in four-state simulation (an input at X gives X only where the output
# really depends on it), which a Liberty formula that reads one input twice is
# not. Liberty binds inversion first, then XOR, then AND, then OR.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f'cannot read function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def parse(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token in ('!', '(', '0', '1') or re.match(r'[A-Za-z_]', token))

    def primary():
        token = peek()
        if token == '!':
            take()
            return ('not', primary())
        if token == '(':
            take()
            value = disjunction()
            if take() != ')':
                raise ValueError(f'unbalanced function "{text}"')
        elif token in ('0', '1'):
            take()
            value = ('const', int(token))
        elif starts_operand(token):
            take()
            value = ('var', token)
        else:
            raise ValueError(f'unexpected "{token}" in "{text}"')
        while peek() == "'":
            take()
            value = ('not', value)
        return value

    def exclusive():
        value = primary()
        while peek() == '^':
            take()
            value = ('xor', value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            value = ('and', value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = ('or', value, conjunction())
        return value

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f'trailing tokens in "{text}"')
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == 'var':
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != 'const':
        for operand in tree[1:]:
            variables(operand, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {'and': left & right, 'or': left | right, 'xor': left ^ right}[kind]


def prime_implicants(names, ones):
    # Quine-McCluskey on cubes (care mask, value); the inputs are few.
    cubes = {((1 << len(names)) - 1, minterm) for minterm in ones}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for first in cubes:
            for second in cubes:
                if first[0] != second[0]:
                    continue
                difference = first[1] ^ second[1]
                if difference and not difference & (difference - 1):
                    merged.add((first[0] & ~difference, first[1] & ~difference))
                    used.add(first)
                    used.add(second)
        primes |= cubes - used
        cubes = merged
    return sorted(primes, key=lambda cube: (-bin(cube[0]).count('1'), cube))


def table_to_verilog(names, ones, signals):
    count = len(names)
    if not ones:
        return "1'b0"
    if len(ones) == 1 << count:
        return "1'b1"
    terms = []
    for mask, value in prime_implicants(names, ones):
        literals = []
        for index, name in enumerate(names):
            bit = 1 << (count - 1 - index)
            if mask & bit:
                signal = signals.get(name, name)
                literals.append(signal if value & bit else f'~{signal}')
        terms.append(' & '.join(literals) if len(literals) > 1 or len(terms) > 0 else literals[0])
    return ' | '.join(f'({term})' if '&' in term else term for term in terms)


def truth_table(tree, names):
    ones = []
    for minterm in range(1 << len(names)):
        values = {name: (minterm >> (len(names) - 1 - index)) & 1 for index, name in enumerate(names)}
        if evaluate(tree, values):
            ones.append(minterm)
    return ones


def to_verilog(text, signals):
    tree = parse(text)
    names = variables(tree)
    if len(names) > 12:
        raise ValueError(f'function "{text}" has too many inputs')
    return table_to_verilog(names, truth_table(tree, names), signals)


# Model writing
def state_names(group):
    first, second = group['arguments'][:2]
    return {first: 'state', second: '(~state)'}


def flop_lines(group, names):
    attributes = group['attributes']
    clock = to_verilog(attributes['clocked_on'], names)
    next_state = to_verilog(attributes['next_state'], names)
    clear = to_verilog(attributes['clear'], names) if 'clear' in attributes else "1'b0"
    preset = to_verilog(attributes['preset'], names) if 'preset' in attributes else "1'b0"
    both = {'L': "1'b0", 'H': "1'b1", 'N': 'state', 'T': '(~state)', 'X': "1'bx"}[attributes.get('clear_preset_var1', 'X')]
    if TWO_STATE:
        lines = [f'  wire clock = {clock};', f'  wire next_state = {next_state};', '  reg state;']
        if 'clear' not in attributes and 'preset' not in attributes:
            return lines + ['  always @(posedge clock)', '    state <= next_state;']
        return lines + [
            f'  wire clear = {clear};',
            f'  wire preset = {preset};',
            '  always @(posedge clock or posedge clear or posedge preset) begin',
            '    if (clear && preset)',
            f'      state <= {both};',
            '    else if (clear)',
            '      state <= 1\'b0;',
            '    else if (preset)',
            '      state <= 1\'b1;',
            '    else',
            '      state <= next_state;',
            '  end',
        ]
    return [
        f'  wire clock = {clock};',
        f'  wire next_state = {next_state};',
        f'  wire clear = {clear};',
        f'  wire preset = {preset};',
        '  reg state;',
        '  reg last_clock;',
        '  initial last_clock = 1\'bx;',
        '  always @(clock or clear or preset) begin',
        '    if (clear === 1\'b1 && preset === 1\'b1)',
        f'      state = {both};',
        '    else if (clear === 1\'b1)',
        '      state = 1\'b0;',
        '    else if (preset === 1\'b1)',
        '      state = 1\'b1;',
        '    else if (clear !== 1\'b0 || preset !== 1\'b0)',
        '      state = (clear !== 1\'b0 && state === 1\'b0) || (preset !== 1\'b0 && state === 1\'b1) ? state : 1\'bx;',
        '    else if (last_clock === 1\'b0 && clock === 1\'b1)',
        '      state <= next_state;',
        '    else if ((last_clock === 1\'b0 && clock !== 1\'b0) || (last_clock !== 1\'b1 && clock === 1\'b1))',
        '      state <= (state === next_state) ? state : 1\'bx;',
        '    last_clock = clock;',
        '  end',
    ]


def latch_lines(enable, data):
    if TWO_STATE:
        return [
            f'  wire enable = {enable};',
            f'  wire data = {data};',
            '  reg state;',
            '  always_latch begin',
            '    if (enable)',
            '      state = data;',
            '  end',
        ]
    return [
        f'  wire enable = {enable};',
        f'  wire data = {data};',
        '  reg state;',
        '  always @* begin',
        '    if (enable === 1\'b1)',
        '      state = data;',
        '    else if (enable !== 1\'b0 && state !== data)',
        '      state = 1\'bx;',
        '  end',
    ]


def statetable_lines(group, names):
    # The rows that give L or H load the state, and a row that gives N holds it.
    inputs = group['arguments'][0].split()
    count = len(inputs)
    load = set()
    high = set()
    for row in group['attributes']['table'].split(','):
        row = row.strip()
        if not row:
            continue
        fields = [part.split() for part in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != count or fields[1] != ['-'] or fields[2][0] not in 'LHN':
            raise ValueError(f'statetable row "{row}" is not handled')
        for minterm in range(1 << count):
            levels = [(minterm >> (count - 1 - index)) & 1 for index in range(count)]
            if all(want == '-' or (want == 'H') == bool(level) for want, level in zip(fields[0], levels)):
                if fields[2][0] != 'N':
                    load.add(minterm)
                if fields[2][0] == 'H':
                    high.add(minterm)
    return latch_lines(table_to_verilog(inputs, sorted(load), names), table_to_verilog(inputs, sorted(high), names))


def cell_module(name, cell):
    pins = cell['pins']
    directions = {}
    for pin, group in pins.items():
        direction = group['attributes'].get('direction')
        if direction in ('input', 'output', 'inout'):
            directions[pin] = direction
    names = {}
    body = []
    sequential = [group for group in cell['groups'] if group['kind'] in ('ff', 'latch', 'statetable')]
    if len(sequential) > 1:
        raise ValueError(f'{name}: more than one state group')
    if sequential:
        group = sequential[0]
        if group['kind'] == 'ff':
            names = state_names(group)
            body = flop_lines(group, names)
        elif group['kind'] == 'latch':
            names = state_names(group)
            attributes = group['attributes']
            body = latch_lines(to_verilog(attributes['enable'], names), to_verilog(attributes['data_in'], names))
        else:
            internal = [pin for pin, group in pins.items() if group['attributes'].get('direction') == 'internal']
            names = {pin: 'state' for pin in internal}
            body = statetable_lines(group, names)
    lines = [f'module {name} ({", ".join(directions)});']
    for pin, direction in directions.items():
        lines.append(f'  {direction} {pin};')
    lines.extend(body)
    for pin, direction in directions.items():
        if direction != 'output':
            continue
        attributes = pins[pin]['attributes']
        function = attributes.get('function', attributes.get('state_function'))
        if function is None:
            raise ValueError(f'{name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {to_verilog(function, names)};')
    lines.append('endmodule')
    kind = cell_kind(cell, directions)
    summary = {'pins': directions, 'kind': kind}
    if kind == 'scan_flop':
        summary['inverts'] = scan_inverts(cell, directions)
    return '\n'.join(lines) + '\n', summary


def scan_inverts(cell, directions):
    # Output level after shifting a 0 in with SE high
    group = [group for group in cell['groups'] if group['kind'] == 'ff'][0]
    state, inverse = group['arguments'][:2]
    values = {pin: 0 for pin in directions}
    values['SE'] = 1
    values['SI'] = 0
    stored = evaluate(parse(group['attributes']['next_state']), values)
    output = [pin for pin, direction in directions.items() if direction == 'output'][0]
    values.update({state: stored, inverse: 1 - stored})
    return evaluate(parse(cell['pins'][output]['attributes']['function']), values) == 1


def cell_kind(cell, directions):
    # kinds that the scan chain tracer needs
    groups = [group for group in cell['groups'] if group['kind'] in ('ff', 'latch', 'statetable')]
    inputs = [pin for pin, direction in directions.items() if direction == 'input']
    outputs = [pin for pin, direction in directions.items() if direction == 'output']
    if groups and groups[0]['kind'] == 'ff':
        attributes = groups[0]['attributes']
        if 'clear' in attributes or 'preset' in attributes:
            return 'async_flop'
        return 'scan_flop' if {'SI', 'SE'} <= set(inputs) and len(outputs) == 1 else 'flop'
    if groups and groups[0]['kind'] == 'latch':
        return 'latch'
    if groups:
        return 'clock_gate' if cell['attributes'].get('clock_gating_integrated_cell') else 'state'
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell['pins'][outputs[0]]['attributes'].get('function', '')
        tree = parse(function) if function else None
        if tree == ('var', inputs[0]):
            return 'buffer'
        if tree == ('not', ('var', inputs[0])):
            return 'inverter'
    if not inputs and len(outputs) == 1:
        return 'tie'
    return 'logic'


TWO_STATE = False


def main():
    global TWO_STATE
    arguments = sys.argv[1:]
    if arguments and arguments[0] == '--two-state':
        TWO_STATE = True
        arguments = arguments[1:]
    if len(arguments) < 3:
        sys.exit('usage: liberty_models.py [--two-state] OUT.v OUT.json LIBERTY...')
    models = {}
    directions = {}
    for path in arguments[2:]:
        for name, cell in read_liberty(path).items():
            if name in models:
                continue
            models[name], directions[name] = cell_module(name, cell)
    if not models:
        sys.exit('no cells read')
    with open(arguments[0], 'w') as out:
        out.write('// Generated from the Liberty pin functions by tests/scan/liberty_models.py\n')
        out.write('`timescale 1ns / 1ps\n')
        for name in sorted(models):
            out.write(models[name])
    with open(arguments[1], 'w') as out:
        json.dump(directions, out, indent=0, sort_keys=True)
    print(f'{len(models)} cell models from {len(arguments) - 2} Liberty files')


if __name__ == '__main__':
    main()
