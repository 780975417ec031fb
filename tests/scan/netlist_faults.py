#!/usr/bin/env python3
"""Writes netlist copies with deliberate faults for the -fault targets.

Usage: netlist_faults.py shift|reset CELLS.json HEAD.v TOP.v OUT_HEAD.v OUT_TOP.v

shift: the SI of the 100th flop of head chain 1 is tied low, the SE of the
200th flop of head chain 2 is tied low, and the SI pins of the 300th and 301st
flops of top chain 17 are swapped.
reset: the scan flop nearest to m_axi_arvalid takes its own output as D, so it
never leaves its power-up state.
"""

import json
import re
import sys

sys.path.insert(0, sys.path[0])
import scan_chains  # noqa: E402


def statement_span(text, instance):
    # the instance statement, from its name to the closing ");"
    pattern = re.escape('\\' + instance) + r' \s*\(' if not re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', instance) \
        else r'(?<![\w$\\])' + re.escape(instance) + r'\s*\('
    match = re.search(pattern, text)
    if not match:
        raise SystemExit(f'instance {instance} not found in the netlist text')
    end = text.index(');', match.end())
    return match.start(), end


def set_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r'\.' + pin + r'\((?:[^()]*)\)', f'.{pin}({value})', statement, count=1)
    if count != 1:
        raise SystemExit(f'pin {pin} of {instance} not found')
    return text[:start] + changed + text[end:]


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', text[start:end])
    if not match:
        raise SystemExit(f'pin {pin} of {instance} not found')
    return match.group(1).strip()


def chain_flops(graph, start):
    found, error = scan_chains.trace(graph, start, lambda instance, pin: None)
    if found is None:
        raise SystemExit(f'chain from {start} {error}')
    return found['flops']


def nearest_scan_flop(graph, port):
    # breadth-first from the port back through the cells that drive it
    frontier = [graph.module.find(port)]
    seen = set(frontier)
    while frontier:
        following = []
        for net in frontier:
            for instance, _ in graph.drivers.get(net, []):
                if graph.kind(instance) == 'scan_flop':
                    return instance
                master, connections = graph.module.instances[instance]
                for pin, direction in graph.cells.get(master, {}).get('pins', {}).items():
                    if direction == 'input' and pin in connections and connections[pin]:
                        source = graph.module.find(connections[pin][0])
                        if source not in seen:
                            seen.add(source)
                            following.append(source)
        frontier = following
    raise SystemExit(f'no scan flop drives {port}')


def main():
    if len(sys.argv) != 7 or sys.argv[1] not in ('shift', 'reset'):
        sys.exit(__doc__)
    mode, cells_path, head_path, top_path, head_out, top_out = sys.argv[1:]
    with open(cells_path) as handle:
        cells = json.load(handle)
    head_modules = scan_chains.read_netlist(head_path)
    top_modules = scan_chains.read_netlist(top_path)
    modules = dict(head_modules)
    modules.update(top_modules)
    head = scan_chains.Graph(modules['cde_head'], cells, modules)
    top = scan_chains.Graph(modules['cde_top'], cells, modules)
    with open(head_path) as handle:
        head_text = handle.read()
    with open(top_path) as handle:
        top_text = handle.read()

    if mode == 'shift':
        cut = chain_flops(head, 'scan_in[1]')[99]
        head_text = set_pin(head_text, cut, 'SI', "1'b0")
        print(f'head chain 1: SI of {cut} tied low')
        held = chain_flops(head, 'scan_in[2]')[199]
        head_text = set_pin(head_text, held, 'SE', "1'b0")
        print(f'head chain 2: SE of {held} tied low')
        first, second = chain_flops(top, 'scan_in[17]')[299:301]
        first_si = pin_text(top_text, first, 'SI')
        second_si = pin_text(top_text, second, 'SI')
        top_text = set_pin(top_text, first, 'SI', second_si)
        top_text = set_pin(top_text, second, 'SI', first_si)
        print(f'top chain 17: SI of {first} and {second} swapped')
    else:
        flop = nearest_scan_flop(top, 'm_axi_arvalid')
        output = [pin for pin, direction in cells[top.module.instances[flop][0]]['pins'].items() if direction == 'output'][0]
        top_text = set_pin(top_text, flop, 'D', pin_text(top_text, flop, output))
        print(f'top: {flop} holds its power-up state (D from its own {output})')

    with open(head_out, 'w') as out:
        out.write(head_text)
    with open(top_out, 'w') as out:
        out.write(top_text)


if __name__ == '__main__':
    main()
