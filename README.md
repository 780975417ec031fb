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
not. The head gives SIGNOFF PASS, in release run 1.0 and again in the full
run at b75110f, which repeated its figures (setup +3.1 ps, hold +7.3 ps,
port-register skew 22.9 ps at release). The last complete sign-off of the top
is release run 1.0's (SIGNOFF OPEN), and the table below gives its figures
with the later ones beside them.

Since the release the top has a new power grid, with two-cut via stacks under
its M7 straps, a register tree balanced in shift mode, forwarded clocks
balanced to their port registers, a read ingress that takes `m_axi_rready`
from a flop, and register-block gate enables without the unsensitizable path
from the heads' busy flags. Since the full run at b75110f (record
full-run-b75110f, whose top ended detailed route with 34 markers) the flow
removes the rows under the mouths of the head-to-strip channels, balances the
port registers by clock gate at global route and on the extracted wires in
the ECO, repairs hold with the HB delay cells (2,253 hold cells in place of
5,979), and routes the ECO in an OpenROAD session of its own, which took the
full run's top ECO to 0 markers (record eco-route-1548ac6). A top built with
that flow in a scratch build (record top-route-d1f94b3) ended detailed route
with 1 marker and its ECO with none, and its partial sign-off passed routing,
LVS, IR drop (VDD 1.32%, VSS 1.71%), grid, power, placement and macros, and
left setup -26.4 ps, hold in shift mode -108.5 ps (FF), port-register skew
72.7 ps, 2 clock pins over the slew limit at TT and 6 signal pins at SS.
`signoff/pending` lists every open item with its figure
and reason, and `runs/` has the records.

**RTL freeze.** The RTL was frozen at its content of commit 1e10ee4, with the
top outline fixed at 419.04 x 413.37 um (now a locked limit). Four changes were
made since, each for a sign-off report: the fetch generator works out its
next burst ahead of `read_arready` (a 17.4 ps setup miss), the pairwise stream
merges carry 280 bits, the low head bit being added at the center (registers
that synthesis removed), the read ingress has the spare entry above (the
175.4 ps miss on `m_axi_rready`), and the register block's clock-gate enables
name each write's own acceptance (the 49.8 ps miss at the descriptor gate, a
path from the heads' busy flags that cannot be sensitized there). The last
is proven equivalent to the RTL before it (`make equiv-core-regs`).

## Targets and results

Figures at SS (0.63 V, 100 C) from `signoff` unless noted. The SRAM views have
one typical corner only (timed with a 10% derate), so every timing figure that
touches an SRAM is an estimate.

| target | limit | measured | from |
|---|---|---|---|
| setup, head | 0 ps at 888.9 ps | +5.7 ps (SIGNOFF PASS) | run full-run-f4494b0 (clean) |
| hold, head | 0 ps at SS and FF, both modes | +7.4 ps | run full-run-f4494b0 (clean) |
| port-register skew, head | 44.4 ps | 22.9 ps | release run 1.0 |
| slew, head | 320 ps | none over | release run 1.0 |
| IR drop, head | 1% (its share of 3%) | 0.55% | release run 1.0 |
| routing and DRC, head | no markers, no DRC class beyond a stock block's | 0 router markers, DRC passes | release run 1.0 |
| global route, top | no overflow | 0 overflowing edges (24,214 in the first pass) | runs top-route-cf6f4bf, release run 1.0 |
| routing, LVS and DRC, top | no markers, LVS clean, no DRC class beyond a stock block's | 32 router markers after the detailed route, 0 after the ECO; routing, LVS and DRC pass (230,773 markers in the first pass) | run full-run-0858dac |
| port-register skew, top | 44.4 ps | passes (872 registers, -8.4 / +10.6 ps from their mean in the ECO's timing); 94.9 ps in release run 1.0 | run full-run-0858dac |
| setup, top (global route) | 0 ps | -311.0 ps (`m_axi_rready`), TNS -461.1 ps, flow's estimate after repair | release run 1.0 |
| setup and hold, top, signed off | 0 ps | setup -32.8 ps (func SS, 35 endpoints, `u_head0/epoch_busy` to `head_epoch[22]`); hold -2.9 ps (func and shift FF, 1 endpoint); clean run full-run-f4494b0: setup -191.0 ps (an ECO hold buffer legalized out of its fence, fixed since) and output hold -40.2 ps at FF on `m_axis_tdata`, its sign-off FAIL on parasitics, power and IR drop from the ECO's skew buffer names (fixed since); full-run-4f0e6a6: -60.2 ps and -87.9 ps (shift FF); first pass -484.7 and -132.3 ps | run full-run-0858dac, run top-route-first-pass |
| setup and hold, flat | 0 ps | setup -83.0 ps (func SS), hold -2.9 ps (FF, func and shift, 1 endpoint); full-run-4f0e6a6: -105.0 ps and -87.9 ps (shift FF); first pass -490.1 and -132.3 ps | `make flat-timing`, run full-run-0858dac |
| sustained workload | at least 7,800 pixels per 1,000 cycles | 8,000 | bench `+test=workload` |
| one head alone | 97.5% of its 4,000 | 4,000 | bench `+test=one_head` |
| lookup latency | at most 8 cycles | 7 cycles | `make check-lookup-latency` |
| head size | 24,000 cells planned | 38,216 after synthesis, 6,113.0 um2 of cells routed | release run 1.0 |
| partition utilization | 53% | 52.3% routed | release run 1.0 |
| head outline | from the netlist | 150.768 x 166.6 um | release run 1.0 |
| top outline, aspect | at most 1.3, die area at most 173,219 um2 | 419.04 x 413.37 um, 1.014 | `make check-layout`, `signoff lock` |
| plain channels | at most 12 um | 11.992 um at most | `make check-layout`, release run 1.0 |
| SLVT share | at most 32% | head 1.4%, top 2.6%, whole design 1.6% | `make check-layout`, release run 1.0 |
| clock insertion, flat | at most 595 ps | 672.4 ps at SS, 549.2 ps at TT, 486.0 ps at FF (674.4 ps at SS in full-run-f4494b0; 660.8 ps at SS in full-run-4f0e6a6, 851.1 ps in the first pass) | `make flat-timing`, run full-run-0858dac |
| clock skew, flat | at most 100 ps | passes in full-run-0858dac: 85.7 ps at SS, 88.2 ps at TT, 93.2 ps at FF; fails in full-run-f4494b0: 111.9 ps at SS (226.3 ps at SS in full-run-4f0e6a6, 374.5 ps in the first pass) | `make flat-timing`, run full-run-0858dac |
| clock slew | 80 ps in the SDCs; 60 ps at TT at the top's clock pins (sign-off) | flat: 129.4 ps at SS at `clkbuf_u_head0/A`, 9 pins over (176.4 ps in full-run-4f0e6a6); sign-off: 79.8 ps at TT on 4 pins (95.9 ps on 3 pins in full-run-f4494b0) | `make flat-timing`, `signoff`, run full-run-0858dac |
| IR drop, top | 2% | VDD 1.32% and VSS 1.71% (VDD 1.56% and VSS 1.36% on the layout of record top-route-2e360d2, 1.14% and 1.35% with full stacks; release run 1.0: 13.99% and 15.04%); VDDA and VSSA pass | records top-route-d1f94b3, top-route-2e360d2 and top-route-1154c2c (partial sign-off), release run 1.0 |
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
