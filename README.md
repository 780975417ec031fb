# Valbonne-CDE

Valbonne-CDE is the display composition and tile-delta engine of a
multi-monitor zero-client host chip. It composes the desktops of up to four
monitors into 32 x 32-pixel tiles, signs every tile with a CRC-32, and sends
to the encoder only the tiles whose signature changed since they were last
sent. It is built in ASAP7 for 1.125 GHz: four copies of the hardened head
partition `cde_head` around a tile-state table of eight SRAM banks in the top
level `cde_top`, with the PLL at the southwest corner.

![placed top, commit 901eacc](runs/images/top-place-901eacc.png)

The design is **not signed off**. This is the trial netlist: both levels are
synthesized and placed, and nothing is routed yet. `signoff/pending` lists
every open item with its reason.

## Targets and results

Figures at SS (0.63 V, 100 C) unless noted. Placed timing uses ideal clocks.
The SRAM views have one typical corner only (timed with a 10% derate), and the
top is timed against the heads' abstract, so every timing figure here is an
estimate.

| target | limit | measured | from |
|---|---|---|---|
| clock, head | 888.9 ps | placed WNS +6.7 ps, TNS 0 | commit 1e10ee4, `runs/head-placement-1e10ee4.rst` |
| clock, top | 888.9 ps | placed WNS +9.8 ps, TNS 0 (heads as their abstract) | commit 901eacc, `runs/top-placement.rst` |
| sustained workload | at least 7,800 pixels per 1,000 cycles | 8,000 | bench `+test=workload`, commit 9339541 |
| one head alone | 97.5% of its 4,000 | 4,000 | bench `+test=one_head`, commit 9339541 |
| lookup latency | at most 8 cycles | 7 cycles | `tests/unit/table`, commit a25572a |
| head size | 24,000 cells planned | 38,208 cells, 5,597.2 um2 after synthesis, 143.856 x 166.6 um | commit 1e10ee4 |
| top's own logic | 16,000 cells planned | 16,665 cells after synthesis | commit 1e10ee4 |
| partition utilization | 53% | 52.7% at floorplan, 54.0% placed | commit 1e10ee4 |
| outline aspect | at most 1.3 | 1.020 (405.216 x 413.370 um) | commit 901eacc |
| plain channels | at most 12 um | stream band 11.96 um, head to strip 2.84 um | commit 901eacc |
| SLVT share | at most 32% | head 0.1%, top 0.1% placed | commits 1e10ee4, 901eacc |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (top) | commit 2bc9e9d; passed again in CI at 1e10ee4 |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches (top) | commit 9339541 |
| clock insertion, skew | 595 ps, 100 ps | not measured: no clock tree yet | |
| IR drop | VDD/VSS 3%, VDDA/VSSA 2% | not measured: not routed | |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator and KLayout, and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS from `signoff`
counts as signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the RTL lint, `signoff run --only lock,design,bench` on both levels
with mutants at the top, the head's flow through placement, the floorplan
check and its deliberate failure on a broken database, the top's synthesis,
and `signoff run --early` on both levels.

Other targets: `make place-head`, `make abstract-head`, `make place-top`,
`make check-floorplan-top`, `make check-floorplan-top-fault`. `make` builds
both levels through placement from the committed files into `build/`, and a
stage is rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | top-level testbench and reference model, SRAM and PLL models |
| `tests/` | unit tests of the tile pipeline, the head and the table, fault inputs |
| `flow/` | Tcl flow library, synthesis, constraints by mode, per-level scripts, checks |
| `views/` | PLL LEF and Liberty written from the requirements' figures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, constraints, review table, integration notes |
| `runs/` | run table and records |
