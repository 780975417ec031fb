"""Extracted parasitics for a database that an ECO has changed since its
extraction.

usage: python3 spef_remap.py extracted.spef changes.txt out.spef

read_spef annotates a net by the pin names of its extraction. Once a buffer
stands ahead of a load, the extraction still holds the wire to that load,
but names a pin that the net no longer has, and the buffer's input, which
took the load's place, has no node: the timer then put the wire delay of a
240 um clock net at 0 ps and its slew at the driver's (the ECO of
full-run-f4494b0 timed m_axis_aclk 55 ps early).

Each line of changes.txt names a changed net:
  remap NET OLD_PIN NEW_PIN NEW_CELL   the new pin takes the old pin's node
  drop NET                             the net is left out, so that the
                                       timer keeps its placement estimate
Pins are INSTANCE/PIN. Every other net is copied as it was extracted. Names
are compared without SPEF escapes. Only the standard library is used.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_changes(path):
    remaps, drops = {}, set()
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "drop" and len(fields) == 2:
                drops.add(plain(fields[1]))
            elif fields[0] == "remap" and len(fields) == 5:
                remaps.setdefault(plain(fields[1]), []).append(fields[2:])
            else:
                raise SystemExit(f"{path}:{number}: cannot parse '{line.rstrip()}'")
    return remaps, drops


def main(spef_path, changes_path, out_path):
    remaps, drops = read_changes(changes_path)
    with open(spef_path) as f:
        lines = f.read().split("\n")

    # Name map: index to name and name to index
    start = lines.index("*NAME_MAP")
    end = start + 1
    index_of, name_of = {}, {}
    while end < len(lines) and lines[end].startswith("*") and " " in lines[end]:
        key, name = lines[end].split(" ", 1)
        index_of[plain(name)] = key
        name_of[key] = plain(name)
        end += 1
    next_index = max(int(key[1:]) for key in name_of) + 1 if name_of else 1
    added = []

    def token(pin):
        instance, port = pin.rsplit("/", 1)
        nonlocal next_index
        if plain(instance) not in index_of:
            key = f"*{next_index}"
            next_index += 1
            index_of[plain(instance)] = key
            name_of[key] = plain(instance)
            added.append(f"{key} {escaped(instance)}")
        return f"{index_of[plain(instance)]}:{port}"

    out = lines[:end]
    body = []
    seen_remap, seen_drop = set(), set()
    i = end
    while i < len(lines):
        line = lines[i]
        if not line.startswith("*D_NET "):
            body.append(line)
            i += 1
            continue
        j = i
        while lines[j] != "*END":
            j += 1
        section = lines[i:j + 1]
        key = line.split()[1]
        net = name_of.get(key, plain(key))
        i = j + 1
        if net in drops:
            seen_drop.add(net)
            # the blank line after *END goes too
            if i < len(lines) and lines[i] == "":
                i += 1
            continue
        if net in remaps:
            seen_remap.add(net)
            for old_pin, new_pin, new_cell in remaps[net]:
                old, new = token(old_pin), token(new_pin)
                pattern = re.compile(r"(?<=\s)" + re.escape(old) + r"(?=\s|$)")
                found = False
                for k, text in enumerate(section):
                    if pattern.search(text):
                        found = True
                        text = pattern.sub(new, text)
                        if text.startswith("*I ") and " *D " in text:
                            text = text.split(" *D ")[0] + " *D " + new_cell
                        section[k] = text
                if not found:
                    raise SystemExit(f"{net}: no node {old_pin} in the extraction")
        body.extend(section)
    missing = (set(remaps) - seen_remap) | (drops - seen_drop)
    if missing:
        raise SystemExit(f"{len(missing)} changed nets not in the extraction, first {sorted(missing)[0]}")
    with open(out_path, "w") as f:
        f.write("\n".join(out + added + body))
    print(f"spef_remap: {sum(len(v) for v in remaps.values())} pins moved on {len(remaps)} nets, "
          f"{len(drops)} nets left to the estimate, {len(added)} names added")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
