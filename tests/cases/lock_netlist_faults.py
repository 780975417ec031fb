#!/usr/bin/env python3
"""Three faults of the lock synchronizer in a copy of a cde_top netlist, for the lock fan-out check."""

import re
import sys

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instance(statement):
    match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("wire", "input", "output", "assign", "module"):
        return None
    return match.group(1), match.group(2), dict(CONNECTION.findall(match.group(3)))


def reconnect(statement, pin, net):
    return re.sub(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, lambda m: m.group(1) + net + m.group(2), statement, count=1)


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    statements = text.split(";")
    cells = {}
    for index, statement in enumerate(statements):
        found = instance(statement)
        if found:
            cells[index] = found

    lock = next(pins["lock"] for cell, name, pins in cells.values() if name == "u_pll")
    first = next(i for i, (cell, name, pins) in cells.items() if name.startswith("\\u_reg_port.u_lock_sync.stage1"))
    first_output = next(net for pin, net in cells[first][2].items() if pin in ("Q", "QN"))
    stage_nets = {first_output}
    stage_nets |= {pins["Y"] for cell, name, pins in cells.values() if cell.startswith(("INV", "BUF")) and pins.get("A") == first_output}
    second = next(i for i, (cell, name, pins) in cells.items()
                  if i != first and is_flop(cell) and pins.get("D") in stage_nets)
    victim = next(i for i, (cell, name, pins) in cells.items()
                  if is_flop(cell) and name.startswith("\\u_epoch_seq.") and "D" in pins)

    statements[victim] = reconnect(statements[victim], "D", lock)
    statements[second] = reconnect(statements[second], "D", "1'b0")
    statements[first] = reconnect(statements[first], "D", "lock_fault_gated")
    statements[first] = ("\n wire lock_fault_gated;\n AND2x2_ASAP7_75t_R lock_fault_gate (.A(%s), .B(scan_enable), .Y(lock_fault_gated))"
                         % lock) + ";" + statements[first]

    with open(target, "w") as handle:
        handle.write(";".join(statements))
    print("lock now also drives the D pin of %s" % cells[victim][1])
    print("%s takes lock through an AND gate with scan_enable" % cells[first][1])
    print("the D pin of %s is tied low" % cells[second][1])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: lock_netlist_faults.py NETLIST FAULTY_NETLIST")
    main(sys.argv[1], sys.argv[2])
