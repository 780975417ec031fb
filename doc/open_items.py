#!/usr/bin/env python3
# Writes the open-items table of doc/integration.rst from signoff/pending.
# Usage: python3 doc/open_items.py [repository root]
import re, textwrap, sys
root = sys.argv[1] if len(sys.argv) > 1 else "."
rows = []
for line in open(f"{root}/signoff/pending"):
    line = line.rstrip("\n")
    if not line.strip() or line.startswith("#"):
        continue
    key, text = re.split(r"\s{2,}", line, maxsplit=1)
    rows.append((key, text.strip()))
out = [".. list-table::", "   :header-rows: 1", "", "   * - item", "     - figure, cause and run"]
for key, text in rows:
    text = text[0].upper() + text[1:]
    out.append(f"   * - ``{key}``")
    wrapped = textwrap.wrap(text, width=72 - 7, break_on_hyphens=False)
    out.append("     - " + wrapped[0])
    out += ["       " + w for w in wrapped[1:]]
p = f"{root}/doc/integration.rst"
s = open(p).read()
a = s.index("Open items\n----------")
b = s.index(".. list-table::", a)
c = s.index("Points for the PLL's owners", b)
s = s[:b] + "\n".join(out) + "\n\n" + s[c:]
open(p, "w").write(s)
