# Valbonne-CDE

Valbonne-CDE is the display composition and tile-delta engine of a
multi-monitor zero-client host chip. It composes the desktops of up to four
monitors into 32 x 32-pixel tiles, signs every tile with a CRC-32, and sends
to the encoder only the tiles whose signature changed since they were last
sent. It is built in ASAP7 for 1.125 GHz: four copies of the hardened head
partition `cde_head` around a tile-state table of eight SRAM banks in the top
level `cde_top`, with the PLL at the southwest corner.

![routed top, first full pass](runs/images/top-final-first-pass.png)

The design is **not signed off**. The first full pass took both levels to GDS
and ran `signoff` on each. The head comes close (its misses are tens of
picoseconds, two routing markers and its IR share); the top does not, because
its stream band overflows where the heads' stream pins meet it. `signoff/pending`
lists every open item with its figure and reason, and `runs/` has the records.

**RTL freeze.** The RTL is frozen at its content of commit 1e10ee4, which no
later commit has changed, and the top outline is fixed with it at
419.04 x 413.37 um. From here an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures at SS (0.63 V, 100 C) from `signoff` unless noted. The SRAM views have
one typical corner only (timed with a 10% derate), so every timing figure that
touches an SRAM is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| setup, head | 0 ps at 888.9 ps | -17.4 ps (4 endpoints) | run head-route-b78b114 |
| hold, head | 0 ps at SS and FF | -6.1 ps func FF, -18.4 ps shift | run head-route-b78b114 |
| setup and hold, top | 0 ps | setup -484.7 ps, hold -132.3 ps | run top-route-first-pass |
| sustained workload | at least 7,800 pixels per 1,000 cycles | 8,000 | bench `+test=workload` |
| one head alone | 97.5% of its 4,000 | 4,000 | bench `+test=one_head` |
| lookup latency | at most 8 cycles | 7 cycles | `make check-lookup-latency` |
| head size | 24,000 cells planned | 38,208 after synthesis, 43,415 routed (6,158.9 um2) | run head-route-b78b114 |
| partition utilization | 53% | 52.5% routed | `make check-layout`, run head-route-b78b114 |
| head outline | from the netlist | 150.768 x 166.6 um | run head-route-b78b114 |
| top outline, aspect | at most 1.3 | 419.04 x 413.37 um, 1.014, 173,220 um2 | `make check-layout` |
| plain channels | at most 12 um | 11.992 um at most | `make check-layout` |
| SLVT share | at most 32% | head 1.7%, top 3.0%, whole design 1.9% | `make check-layout` |
| setup and hold, flat | 0 ps | setup -490.1 ps at SS, hold -132.3 ps | `make flat-timing`, run top-route-first-pass |
| clock insertion, flat | at most 595 ps | 476.6 to 851.1 ps at SS (348.1 to 587.1 at FF) | `make flat-timing`, run top-route-first-pass |
| clock skew, flat | at most 100 ps | 374.5 ps at SS | `make flat-timing`, run top-route-first-pass |
| clock slew | 80 ps in the SDCs | 243 pins over at SS, worst 287 ps | `make flat-timing`, run top-route-first-pass |
| IR drop, head | 1% (its share of 3%) | VDD 1.08%, VSS 1.26% | run head-route-b78b114 |
| IR drop, top | 2% | VDD and VSS not computed (the table SRAMs reach no grid); VDDA 0.43%, VSSA 0.41% | run top-route-first-pass, `make check-layout` |
| PLL keep-out | no cells, no other wires | cells and supplies clean; 4 PLL nets jog on M3 in the ring | `make check-layout` |
| scan shift, reset X | every chain, no unknown control output | 20 chains pass; 17 of 17 items pass | `make scan-shift-sim reset-x-sim` on the final netlists |
| mutants | 26 of 30, 14 of 20 in control | 47 of 50 (top) | `signoff --only mutants` in CI |
| coverage | 90% lines and branches | 99.5% lines, 98.8% branches (top) | `signoff --only coverage` in CI |

## Use

The project needs the installed `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS
from `signoff` counts as signed off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the RTL lint, `signoff run --only lock,design,bench` on both levels
with mutants and coverage at the top, the head's flow through placement, the
floorplan check and its deliberate failure on a broken database, the top's
synthesis, and `signoff run --early` on both levels. It takes about 22 minutes
on four threads.

`make` builds both levels to GDS from the committed files into `build/`, and
a stage is rebuilt when the content of its inputs changes. `make signoff` runs
`signoff` in full on both levels and then the project's own checks of the
targets that the command does not measure, each with its deliberate failure:

| target | checks |
|---|---|
| `flat-timing` | setup and hold of the whole design with the heads flattened, every corner and mode, with clock insertion, skew and slew at every clock pin |
| `check-layout` | outline aspect, partition utilization, plain channels, SLVT share, PLL keep-out, VDDA and VSSA drop |
| `scan-shift-sim` | a shift through every one of the 20 chains, lengths and polarity traced from the netlists |
| `reset-x-sim` | four-state simulation in Icarus: no control output unknown after reset |
| `check-lookup-latency` | the table's verdict latency against 8 cycles |

`make handoff` collects the hand-off views: the top GDS with its four heads,
the head's LEF and Liberty, the PLL views, both netlists, the extracted
parasitics and the constraints by mode.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | top-level testbench and reference model, SRAM and PLL models |
| `tests/` | unit tests, the scan and reset simulations, the lookup check, fault inputs |
| `flow/` | Tcl flow library, synthesis, constraints by mode, per-level scripts, checks |
| `views/` | PLL LEF and Liberty written from the requirements' figures |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, constraints, review table, integration notes |
| `runs/` | run table and records |
