# Valbonne-CDE

Valbonne-CDE is the display composition and tile-delta engine of a
multi-monitor zero-client host chip. It composes the desktops of up to four
monitors into 32 x 32-pixel tiles, signs every tile with a CRC-32, and sends
to the encoder only the tiles whose signature changed since they were last
sent. It is built in ASAP7 for 1.125 GHz: four copies of the hardened head
partition `cde_head` around a tile-state table of eight SRAM banks in the top
level `cde_top`, with the PLL at the southwest corner.

![routed top, release run 1.0](runs/images/top-final-release-1.0.png)

Release 1.0 (tag `release-1.0`) was built and checked from commit c8cba32 by
one `make signoff` from an empty `build/` (record release-1.0, release notes
in `doc/release-1.0.rst`).
The design is **not signed off**: the head partition is, and the top level is
not. The latest clean run, full-run-2936244 (`make NUM_THREADS=12 signoff`
from an empty `build/` at commit 2936244), gives SIGNOFF PASS for the head
(setup +3.3 ps, hold +7.6 ps) and SIGNOFF FAIL for the top (OPEN against
the pending rows as they now stand, since its clocks and electrical checks
passed), whose routing,
LVS, DRC, clocks, electrical rules, power, crossings, bench, gate simulation
and mutants pass. The top misses setup by 62.9 ps (13 endpoints, a bank
SRAM's enable), hold by 3.9 ps (2 endpoints) and its 2% IR drop share (VDD
2.94%, VSS 3.63%, at the clock hub between the head rows). Release run 1.0
is the last top sign-off that ended OPEN rather than FAIL, with more misses
than today's. The table below gives the latest figures with earlier ones
beside them, `signoff/pending` lists every open item with its figure and
reason, and `runs/` has the records.

**RTL freeze.** The RTL was frozen at its content of commit 1e10ee4, with the
top outline fixed at 419.04 x 413.37 um (now a locked limit). Five changes were
made since. Four were for sign-off reports: the fetch generator works out its
next burst ahead of `read_arready` (a 17.4 ps setup miss), the pairwise stream
merges carry 280 bits, the low head bit being added at the center (registers
that synthesis removed), the read ingress has the spare entry above (the
175.4 ps miss on `m_axi_rready`), and the register block's clock-gate enables
name each write's own acceptance (the 49.8 ps miss at the descriptor gate, a
path from the heads' busy flags that cannot be sensitized there). The last
is proven equivalent to the RTL before it (`make equiv-core-regs`). The fifth
mends a refusal: `TABLE_CMD` operation 2 is refused while its head is
scanning or has a commit pending, as the interface specification asks (the
register run of the bench checks it; in full-run-2936244 the worst path
through the new term has +11.9 ps at SS).

## Targets and results

Figures at SS (0.63 V, 100 C) from `signoff` unless noted. The SRAM views have
one typical corner only (timed with a 10% derate), so every timing figure that
touches an SRAM is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| setup, head | 0 ps at 888.9 ps | +3.3 ps (SIGNOFF PASS; +5.7 ps in full-run-f4494b0) | run full-run-2936244 (clean) |
| hold, head | 0 ps at SS and FF, both modes | +7.6 ps | run full-run-2936244 (clean) |
| port-register skew, head | 44.4 ps | 22.9 ps | release run 1.0 |
| slew, head | 320 ps | none over | release run 1.0 |
| IR drop, head | 1% (its share of 3%) | 0.55% | release run 1.0 |
| routing and DRC, head | no markers, no DRC class beyond a stock block's | 0 router markers, DRC passes | release run 1.0 |
| global route, top | no overflow | 0 overflowing edges (24,214 in the first pass) | runs top-route-cf6f4bf, release run 1.0 |
| routing, LVS and DRC, top | no markers, LVS clean, no DRC class beyond a stock block's | 0 router markers after the detailed route and after the ECO; routing, LVS and DRC pass (230,773 markers in the first pass) | run full-run-2936244 |
| port-register skew, top | 44.4 ps | passes, with the clock-pin slew and the rest of sign-off's clock check (94.9 ps in release run 1.0) | run full-run-2936244 |
| setup, top (global route) | 0 ps | -311.0 ps (`m_axi_rready`), TNS -461.1 ps, flow's estimate after repair | release run 1.0 |
| setup and hold, top, signed off | 0 ps | setup -62.9 ps (func SS, 13 endpoints, `g_bank[3].u_channel.signature[19]` to `u_bank3.u_mem/ce_in`); hold -2.8 ps (func and shift FF, 1 endpoint) and -3.9 ps (shift SS, 1 endpoint); the stream port's output hold passes; full-run-0858dac: -32.8 ps and -2.9 ps; full-run-f4494b0: -191.0 ps and -40.2 ps (output hold, FF); first pass -484.7 and -132.3 ps | run full-run-2936244, run top-route-first-pass |
| setup and hold, flat | 0 ps | setup -99.6 ps (func SS, 122 endpoints, `access_wdata[13]` to `u_head1`'s descriptor SRAM), hold -2.8 ps (func FF, 1 endpoint) and -6.1 ps (shift FF, 28 endpoints); full-run-0858dac: -83.0 ps and -2.9 ps; first pass -490.1 and -132.3 ps | `make flat-timing`, run full-run-2936244 |
| sustained workload | at least 7,800 pixels per 1,000 cycles | 8,000 | bench `+test=workload` |
| one head alone | 97.5% of its 4,000 | 4,000 | bench `+test=one_head` |
| lookup latency | at most 8 cycles | 7 cycles | `make check-lookup-latency` |
| head size | 24,000 cells planned | 38,216 after synthesis, 6,113.0 um2 of cells routed | release run 1.0 |
| partition utilization | 53% | 52.3% routed | release run 1.0 |
| head outline | from the netlist | 150.768 x 166.6 um | release run 1.0 |
| top outline, aspect | at most 1.3, die area at most 173,219 um2 | 419.04 x 413.37 um, 1.014 | `make check-layout`, `signoff lock` |
| plain channels | at most 12 um | 11.992 um at most | `make check-layout`, release run 1.0 |
| SLVT share | at most 32% | head 1.4%, top 2.6%, whole design 1.6% | `make check-layout`, release run 1.0 |
| clock insertion, flat | at most 595 ps | 678.1 ps at SS, 545.2 ps at TT, 482.9 ps at FF (672.4 ps at SS in full-run-0858dac, 851.1 ps in the first pass) | `make flat-timing`, run full-run-2936244 |
| clock skew, flat | at most 100 ps | passes: 96.8 ps at SS, 91.5 ps at TT, 98.2 ps at FF (111.9 ps at SS in full-run-f4494b0, 374.5 ps in the first pass) | `make flat-timing`, run full-run-2936244 |
| clock slew | 80 ps in the SDCs; 60 ps at TT at the top's clock pins (sign-off) | flat: 121.8 ps at SS at `clkbuf_u_head3/A`, 38 pins over (129.4 ps on 9 pins in full-run-0858dac); sign-off: passes in full-run-2936244 (79.8 ps at TT on 4 pins in full-run-0858dac, 95.9 ps on 3 pins in full-run-f4494b0) | `make flat-timing` and `signoff`, run full-run-2936244 |
| IR drop, top | 2% | fails: VDD 2.94% and VSS 3.63%, at the clock hub between the head rows (full-run-d67df7a: 2.96% and 3.42%); passed at VDD 1.32% and VSS 1.71% before the gate branches (record top-route-d1f94b3); VDDA and VSSA pass | run full-run-2936244 |
| PLL keep-out | no cells, no other wires | passes in full: no cell in the ring, each of the 14 PLL nets straight across it | `make check-layout`, release run 1.0 |
| scan shift, reset X | every chain, no unknown control output | 20 chains pass; 17 of 17 items pass (first pass) | `make scan-shift-sim reset-x-sim` |
| mutants | 26 of 30, 14 of 20 in control | head 28 of 30, 19 of 20; top 29 of 30, 18 of 20 | `signoff --only mutants` |
| coverage | 90% lines and branches | 99.2% lines, 98.9% branches (head) | `signoff --only coverage` |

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
a stage is rebuilt when the content of its inputs changes. The routed
database of each level goes through a scripted ECO stage (`flow/lib/eco.tcl`:
repair on the extracted wires, legalization of the changed cells only, reroute
of the touched nets in an OpenROAD session of its own, `flow/lib/eco_route.tcl`)
before its final stage. At the top a second pass on the
shift constraints repairs hold between the register tree and the core tree,
after balancing the register tree in shift mode on the extracted wires and
with the func crossings' maximum delays loaded; the final stage takes it
(`TOP_FINAL_SOURCE=5_3_eco` leaves it out). On the top of record
top-route-d1f94b3 it took shift hold from -108.5 to -13.9 ps with func setup
at -28.5 ps and routed clean (record top-eco-balance). `make signoff` runs
`signoff` in full on both levels and then the project's own checks of the
targets that the command does not measure, each with its deliberate failure:

| target | checks |
|---|---|
| `flat-timing` | setup and hold of the whole design with the heads flattened, every corner and mode, with clock insertion, skew and slew at every clock pin |
| `check-layout` | outline aspect, partition utilization, plain channels, SLVT share, PLL keep-out, VDDA and VSSA drop |
| `scan-shift-sim` | a shift through every one of the 20 chains, lengths and polarity traced from the netlists |
| `reset-x-sim` | four-state simulation in Icarus: no control output unknown after reset |
| `check-lookup-latency` | the table's verdict latency against 8 cycles |

`make equiv-core-regs` proves the register block equivalent to its RTL before
its clock-gate enables were rewritten, with the later `TABLE_CMD` operation 2
refusal patched into that RTL (Yosys equivalence, needs the commit in the
clone), and `make equiv-core-regs-fault` sees that proof fail on a copy
with a changed enable.

`make handoff` collects the hand-off views from the built databases without
rebuilding them: the top GDS with its four heads, a top LEF abstract, the
head's GDS, LEF, Liberty and netlist, the PLL views, both netlists, the
extracted parasitics of the sign-off runs and the constraints by mode, with a
manifest of each view's target, commit and checksum. It fails when a database
is missing or out of date with the checkout.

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
