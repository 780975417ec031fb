Top clock balance on the extracted wires (commits 2b25b84, 6facf79)
==================================================================

Scratch runs of the top's tree stage and ECO passes on the databases of
record top-route-d1f94b3 (the head views of the full run at b75110f), at 2 to 3
threads beside a full run. The ECO runs marked "without route" stop after the
ECO's legalization and incremental global route and report the flow's timing
with the changed nets estimated from placement and every other net extracted;
they measure the repair, not the route.

Why the tree stage and global route misjudge the south branch
---------------------------------------------------------------

The output stage's port registers were reached at 596.5 ps at SS on the global
router's parasitics and at 517.9 ps on the extracted wires of the same
database, while the read merge's groups agreed within 8 ps (598.1 to 616.3 ps
extracted, 596.0 to 620.7 ps at global route). Clock path to
``m_axis_tdata[0]``, cumulative arrival at SS::

    pin                                   global route   extracted
    clkbuf_trunk_1/A                          40.4          28.8
    clkbuf_trunk_2/Y                         116.8          83.2
    clkbuf_south/A                           337.4         295.0
    clkbuf_1_1_0_clknet_south/A              417.6         354.6
    u_stream_output.u_out_gate.u_icg/CLK     465.2         395.5
    m_axis_tdata[0]$_DFF_P_/CLK              596.9         520.2

The global route's guides follow the detailed route's layers and lengths
(``clknet_trunk_0``: 86.6 um of M4 in the guides, 86.3 um routed), and the
extracted resistance per layer agrees with the layer values that the flow
uses (M4 18.0 against 20.3 ohm/um, M5 19.0 against 19.3). The capacitance does
not: ``clknet_trunk_0`` runs alone in the south band and extracts at 6.66 fF,
0.077 fF/um, all of it to ground, where the flow's M4 value is 0.189 fF/um.
Long clock nets in the register band extract at 0.20 to 0.23 fF/um. A value
per layer therefore cannot model both (a fit over all 27,111 routed nets gives
0.155 to 0.221 fF/um per layer), and the remaining balance is done where the
wires are known, in the ECO.

Port registers: sign-off's set and moves to nearer nets
---------------------------------------------------------

The flow's port registers were those of the forwarded clocks' ports (867);
sign-off counts every register on a port path (872), and the latest of them
at sign-off of record top-route-d1f94b3 was the first flop of scan chain 17
(``epoch_swap[2]``). With commit 2b25b84 the flow takes every port but the
clocks, resets and test controls, which gives 872 on the routed database, the
scan chains' first and last flops included.

The tree stage on that record's placed database (3 threads) moved three port
registers (``epoch_swap[2]``, ``m_axis_tdata[173]``, ``center_data[150]``)
and left 21: the 19 on free leaves stood about 50 ps after the mean of all
(640.6 to 646.6 ps against 591.4 ps), and no clock net whose flops or driver
stood within the tolerance lay within 170 um of them. Setup after the stage's
repair +9.4 ps (+1.4 ps in the record), 15 hold buffers as there.

ECO func pass on the routed database, without route (3 threads)::

    port registers, extracted, before     all 872 at 578.1 ps, -64.5 / +87.0 ps from the mean
    balance after the repair              -45.8 / +20.9 ps   setup -45.7 ps (43)  hold -18.7 ps (1)   25 hold buffers
    balance before the repair             -45.8 / +20.9 ps   setup -25.7 ps (32)  hold +8.0 ps        85 hold buffers

The output stage's gate took three delay buffers (517.9 to 578.0 ps). 15
port registers on a free leaf (the read merge's valid, grant and error bits,
the heads' ``arready`` registers and ``m_axi_aresetn``) moved from
``clknet_leaf_21`` (646 to 651 ps) onto its parent net
``clknet_2_3__leaf_clknet_registers_regs``, and ``epoch_swap[2]`` from
``clknet_leaf_26`` (665.1 ps) onto another; the free-leaf registers then stood
at 578.2 to 595.6 ps. Balanced after the timing repair, as before, those moves left
setup at -45.7 ps into ``u_read_merge.last_grant[0]``; balanced before it, the
repair times the moved clocks. The earliest port registers are then the two
first flops of scan chain 18 behind the west stream stage's skid gate, which
clocks 280 other flops and keeps its clock (550.6 ps, -45.8 ps, 1.4 ps over
sign-off's 44.4 ps). The record's own ECO (balance after the repair, 867
registers) had ended at -23.8 / +53.4 ps with 489 hold buffers.

The remaining setup miss, -25.7 ps into ``g_bank[0].u_channel.signature[7]``,
is clock skew inside the core tree: launched at 665.5 ps, captured at
566.4 ps. The core tree's 4,490 flops of that record's final database stand
at 487.8 to 682.4 ps at SS on the extracted wires (mean 584.6 ps).

Slew that repair_design does not see
--------------------------------------

``repair_design`` on that record's final database, with its extracted
parasitics loaded, found slew violations on 7 nets (13 pins, worst
``place16712/A`` at 369.9 ps at SS against 320 ps) and repaired none, because
its placement estimate of each of those nets is under the limit (the
placement estimate shows one other violation and none of these). The nets are
a head output driving 178 um of wire to one buffer, BUFx2 cells driving 200 to
227 um nets to two heads' ``csr_wdata`` pins, and scan enable pins of the
center stage. Commit 6facf79 puts a BUFx6f beside the driver of such a net, or
ahead of its loads that are over. ECO func pass without route, with a buffer
per violating pin (the committed form takes one per net): slew violations
13 -> 0, setup and hold as above.

Shift pass: the register tree in shift mode and the crossings' bounds
----------------------------------------------------------------------

On the ECO database of that record, the shift pass now compares the register
tree's 183 flops in shift mode with their 310 partners in the core tree (the
core flops that their paths start or end at) and adds delay buffers ahead of
the test mux's core input, then loads the func crossings' bounds (888.9 ps,
clock latency ignored, between the register flops and the 326 cells at the
core side of their paths) before the hold repair. Without route (3 threads)::

    register tree in shift mode: 183 flops at 582.8 ps, their 310 partners at 665.2 ps
    register tree in shift mode: 183 flops at 647.4 ps, their 310 partners at 665.2 ps   (3 delay buffers)
    hold in shift   -108.5 ps (300 endpoints) -> -71.4 ps before repair -> -24.9 ps (23) after, 176 hold buffers
    setup, shift constraints with the crossings' bounds   +10.7 ps

A first version traced the partners along the enabled timing arcs only and
found 22 (the commit and tile registers were missing); the fanout trace now
follows every arc. Names were compared in two spellings (the database's and
the timer's, which escapes brackets) in another first version, which found 11.

The same shift pass with its route (3 threads, 100 minutes; ECO route 1,099
markers after the first iteration, then 97, 58, 2, 1, 1 and 0), then the final stage
and ``signoff run --only routing,slack,clocks,electrical`` on the result.
This database carries the record's own func ECO, so setup, port-register skew
and slew are that ECO's; the shift pass moved hold in shift mode::

                           record top-route-d1f94b3      this shift pass
    hold, shift, SS        -79.9 ps                      -13.3 ps (44 endpoints)
    hold, shift, TT        -96.5 ps                      -5.3 ps (34)
    hold, shift, FF        -108.5 ps (429 endpoints)     -13.9 ps (45)
    setup, func, SS        -26.4 ps (16)                 -28.5 ps (22)
    hold, func, FF         passes                        -7.3 ps (1, scan_in[17] to epoch_swap[2]/SI)
    routing                passes                        passes

The shift pass of the record (without the balance and the bounds) had reached
-15.2 ps in shift hold with func setup at -173.8 ps. The shift holds left are
on input ports (``reg_wdata[28]`` to ``core_wdata[28]``, ``m_axi_rdata[64]``
to ``head_rdata[64]``); the worst func setup is the record's, from
``access_valid`` to a background gate's enable, and the flow's own timing
shows ``commit_mask[1]`` 10.2 ps over its crossing bound. With the commit that
lands this record, the final stage of ``make signoff`` takes this pass
(``TOP_FINAL_SOURCE``).

.. image:: images/top-eco-balance-shift.png
   :width: 300

Sign-off excerpt (partial run)::

    fail setup/func/SS: -0.028548 ns (at least 0), access_valid$_DFF_P_/QN to u_core_regs.g_background[0].u_background_gate.u_icg/ENA; 22 of 11347 endpoints miss
    fail hold/func/FF: -0.007303 ns (at least 0), scan_in[17] to epoch_swap[2]$_DFF_P_/SI; 1 of 11159 endpoints miss
    fail hold/shift/SS: -0.013296 ns (at least 0), reg_wdata[28] to core_wdata[28]$_DFF_P_/D; 44 of 16038 endpoints miss
    fail hold/shift/FF: -0.013904 ns (at least 0), m_axi_rdata[64] to head_rdata[64]$_DFF_P_/D; 45 of 16038 endpoints miss
    fail port_skew/func/SS/clk_core: 0.072928 ns (at most 0.044445), epoch_swap[2]$_DFF_P_/CLK at 0.6201, mean 0.5471; 16 of 872 port registers over

ECO setup after moving the repair's buffers off the heads (commit 9a57e3e)
---------------------------------------------------------------------------

The ECO func pass without route, with timing printed between its steps:
setup +10.5 ps after the repair, +0.9 ps after hold repair, -25.7 ps once
``move_off_macros`` had carried 74 repair buffers off the heads, and the same
after legalization. With the move right after the setup repair and a second
setup repair on the moved cells (2 buffers, 20 cells resized, none left over
a head): setup -0.2 ps (1 endpoint), hold +3.1 ps, slew 0, in the flow's
timing before the route.

None of these changes has been through a full run; the full run of this
session started from commit 4f0e6a6, before them.
