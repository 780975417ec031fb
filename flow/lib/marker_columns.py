# Router markers against the M7 straps of a level: how many markers lie within
# 0.3 um of a strap column, the share of the width that the columns cover, the
# markers by placement region and layer, and a 10 x 10 map of their count.
# Usage: python3 flow/lib/marker_columns.py DRC_REPORT DEF
import re, sys, collections
rpt, deff = sys.argv[1], sys.argv[2]
text = open(deff).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
# M7 straps: + ROUTED/NEW M7 width ( x y ) ( x y ) in SPECIALNETS
sp = text[text.index('SPECIALNETS'):text.index('END SPECIALNETS')]
straps = []
for m in re.finditer(r'(?:ROUTED|NEW) M7 (\d+)[^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', sp):
    w, x, y0, x2, y1 = m.groups()
    if x2 == '*' or x2 == x:
        straps.append((int(x)/units, int(w)/units))
straps = sorted(set(straps))
regions = {}
for m in re.finditer(r'- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text[text.index('REGIONS'):text.index('END REGIONS')] if 'REGIONS' in text else ''):
    n, a, b, c, d = m.groups(); regions[n] = tuple(int(v)/units for v in (a, b, c, d))
comps = {}
for m in re.finditer(r'- (\S+) (cde_head|fakeram7_2048x39|cde_pll) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)', text):
    comps[m.group(1)] = (int(m.group(3))/units, int(m.group(4))/units)
markers = []
for m in re.finditer(r'violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)', open(rpt).read()):
    t, srcs, x0, y0, x1, y1, layer = m.groups()
    markers.append((t, srcs, (float(x0)+float(x1))/2, (float(y0)+float(y1))/2, layer))
print(f"{len(markers)} markers, {len(straps)} M7 strap positions")
def region_of(x, y):
    for n, (a, b, c, d) in regions.items():
        if a <= x <= c and b <= y <= d: return n
    return 'none'
def near_strap(x):
    return any(abs(x - s) <= w/2 + 0.3 for s, w in straps)
by = collections.Counter(); supply = 0; instrap = 0
for t, srcs, x, y, layer in markers:
    by[(region_of(x, y), layer)] += 1
    if 'VDD' in srcs or 'VSS' in srcs: supply += 1
    if near_strap(x): instrap += 1
print(f"with VDD or VSS: {supply}; within 0.3 um of an M7 strap column: {instrap}")
types = collections.Counter(t for t, *_ in markers); print(dict(types))
for (r, l), n in sorted(by.items(), key=lambda kv: -kv[1])[:15]: print(f"  {r:16s} {l:4s} {n}")
# coarse map: 10 x 10 bins over the die
bins = collections.Counter((int(x // 42), int(y // 42)) for _, _, x, y, _ in markers)
for j in range(9, -1, -1):
    print(' '.join(f"{bins[(i, j)]:4d}" for i in range(10)))
width = 419.04
step = 0.01
covered = sum(1 for i in range(int(width / step)) if near_strap(i * step))
print(f"strap columns (strap +- 0.3 um) cover {100.0 * covered / int(width / step):.1f}% of the width")
