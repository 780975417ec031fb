Top: the second layout of record top-route-1154c2c, its sign-off and its ECO
===========================================================================

This layout takes the checkout at commit 2e360d2: the register block's gate
enables of commit 4274f29, the two-cut via stacks of commit d9b2bce and the
chained port hold buffers of commit 2e360d2. It is the first top since
release run 1.0 to finish detailed route in about an hour, and the first on
which the scripted ECO ran through. It was built in a scratch build at 12
threads, with the head of the full run at d43a41e kept by ``make -o`` as in
record top-route-1154c2c, so its flat timing was not run.

Tree, global route and detailed route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's timing at SS and FF)
   * - tree
     - 3,926 hold buffers, 77 hold buffers of port nets moved beside their
       port buffers, setup +7.8 ps after repair, about 18 minutes
   * - global route
     - no overflow on any layer (M3 the fullest at 20.9%), 898,809 um;
       slew repair 226 buffers, setup -36.8 ps before and +9.8 ps after
       repair, 199 hold buffers, about 10 minutes
   * - detailed route
     - 3 markers after 20 iterations, 63 minutes, peak 23.8 GB

The router's markers per iteration, against the first layout's::

    iteration     0      1     2     3     4     5     6    7    8    9   10   11   12   13   14   15   16    17   18   19   20
    this run  16260   3584  2980   420   188   153   143  143  130  123  111   46   31   26   26   25   19    18   13    3    3
    first     20698   7104  6479  2064  1390  1122  1044  917  802  798  689  655  616  395  380  357  349  1220  168  108   85

From iteration 3 on, this route has about a fifth of the first layout's
markers, and the two differ mainly in the via stacks under the M7 straps. The
three markers left are shorts on M2 and M4 at (154.0 to 154.3, 56.3 to
57.0) um, the corner of the register band's fence beside ``u_head2`` and
``u_bank4``, where 52 of the first layout's last 85 markers lay too.

Sign-off of the routed database
-------------------------------

The final stage took the routed database (``TOP_FINAL_SOURCE=5_route``), and
``signoff run --only`` checked placement, macros, grid, routing, power, IR
drop, parasitics, corners, slack, clocks and the electrical rules, and in a
second call LVS and antennas::

    FAIL  ir           4 of 5 items passed
            fail pending/drop/*: nothing fails under the pending row cde_top:ir:drop/*: remove the row
    OPEN  routing      4 of 7 items passed
            fail shorts: 3 shorts: net15257 to net16596 on M2 at 154.017 56.349 um, ...
    OPEN  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to net15257 to net16596, net16540 to net16587
    OPEN  slack        35 of 42 items passed
            fail setup/func/SS: -0.073489 ns (at least 0), east_valid$_DFF_P_/QN to u_stream_center.u_stage.u_skid_gate.u_icg/ENA; 52 of 11347 endpoints miss
    OPEN  clocks       8 of 13 items passed
            fail port_skew/func/SS/clk_core: 0.086991 ns (at most 0.044445), m_axis_tdata[174]$_DFF_P_/CLK at 0.4803, mean 0.5673; 282 of 873 port registers over

Placement, macros, grid, parasitics, corners and power passed, and the drop
passed the top's 2% (VDD 1.56% or 9.8 mV, VSS 1.36%, against 1.14% and
1.35% with the full via stacks of record top-route-1154c2c), so the pending row of the release's drop
was removed.
The descriptor gate's path of the first layout is gone, and the worst setup
path is now another clock gate's enable, from the center merge's
``east_valid`` to its skid gate (52 endpoints, TNS -657 ps). Hold missed by
37.0 ps at FF in func (``u_epoch_seq.dirty`` to ``epoch_swap``), by 67.5 ps
at FF in shift (``access_wdata`` to ``background``) and by 16.9 ps at the
``m_axis_tdata[174]`` output in shift. 64 pins were over the slew limit at
SS, and 7 clock pins over 60 ps at TT (128.6 ps at ``output_valid``).

ECO
---

``make eco-top`` ran ``flow/lib/eco.tcl`` on the routed database in 25
minutes at 12 threads. The first legalization stopped on 24 slew-repair
buffers over ``u_head3`` (DPL-0036). The second freed 31 neighbours, its pass
at 60 um still left one of the buffers, and its pass at 200 um placed it::

    [INFO RSZ-0034] Found 59 slew violations.
    [INFO RSZ-0038] Inserted 50 buffers in 57 nets.
    [INFO RSZ-0046] Found 146 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 66 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.
    eco: 31 neighbours freed for a second legalization
    eco: 396 nets to reroute

The final stage then took the ECO's database, and sign-off checked routing,
slack, clocks and the electrical rules on it.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup, ``func`` at SS
     - -73.5 ps, 52 endpoints
     - -9.0 ps, 24 endpoints (``u_lookup_xbar`` ingress to bank 7's
       signature register)
   * - hold, ``func`` at FF
     - -37.0 ps, 38 endpoints
     - passes
   * - hold, ``shift`` at FF
     - -67.5 ps, 326 endpoints
     - -64.8 ps, 279 endpoints (``access_wdata`` to ``background`` and
       ``commit_mask``)
   * - output hold, ``shift`` at FF
     - -16.9 ps, 19 endpoints
     - -15.7 ps, 5 endpoints (``m_axis_tdata``)
   * - port-register skew at SS
     - 87.0 ps
     - 86.0 ps (``m_axis_tdata[174]`` at 477.9 ps against a mean of
       563.9 ps)
   * - clock-pin slew at TT
     - 128.6 ps, 7 pins
     - 128.6 ps, 7 pins (``output_valid``)
   * - slew at SS
     - 64 pins
     - 13 pins, worst 361.4 ps at ``place13216/Y``
   * - routing markers
     - 3 shorts
     - none (sign-off's routing check passes all its items, so the pending
       routing row fails it and goes)

.. image:: images/top-eco-2e360d2.png
   :width: 600

The top after the ECO (heads and strips as blocks, the PLL at the southwest
corner).

What the misses have in common
------------------------------

The flow repairs hold with the func constraints only, where the paths from
the register tree to the core tree are asynchronous crossings. In shift mode
both trees run on ``clk_test``, and the register flops (``access_wdata``
behind ``u_reg_cdc.u_hold_gate``) are clocked at 330.8 ps at FF, the core's
background registers at 468.3 ps, so the 72 ps of logic between them is too
short.

The port registers fall into six groups by the clock gate or root that
drives them. In the flow's timing on the ECO's extracted parasitics (SS):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mean arrival (ps)
   * - ``u_read_merge.u_out_gate`` (AR outputs)
     - 50
     - 630.6
   * - ``clkbuf_registers``, ungated
     - 15
     - 629.0
   * - ``u_read_merge.u_beat_gate``
     - 259
     - 583.2
   * - ``u_read_merge.u_spare_gate``
     - 259
     - 583.1
   * - ``clkbuf_south``, ungated
     - 3
     - 632.7
   * - ``u_stream_output.u_out_gate`` (stream outputs)
     - 281
     - 541.4 (510.5 to 545.1)

The output stage's gated registers are early because the trees were
balanced on estimates that value its long clock wires high. With the
platform's clock-wire resistance the placement estimate puts
``m_axis_tdata[174]``'s clock pin at 638.1 ps and the extracted parasitics at
510.5 ps, and much of the difference lies on the 170 um from the south root
to the output stage: 103 ps against 61 ps from ``clkbuf_south`` to
``clkbuf_1_1_0_clknet_south``. The tree stage estimates its clock wires at
M5 instead, which is closer but still off by branch (table below). At global route the
forwarded-clock balance still put these registers at 618.7 ps, 20 ps after
the north ones. The tree builder's own latency balance also put 100 ps of
delay buffers ahead of the free flops of the south root
(``delaybuf_2_clk_core`` to ``delaybuf_7_clk_core``) and not ahead of the
clock gates, so the free flops such as ``output_valid`` are 90 ps later than
the gated ones. ``output_valid``'s clock pin hangs with six others on a
wire buffer whose net has 43 ps of wire delay, which gives its 131 ps of
slew.

Trials on the ECO's database
----------------------------

Three fixes were tried in scratch sessions at 3 threads on this layout.

Port registers balanced on the extracted wires. Before its repair, the ECO
moved the port registers of each leaf net that came more than 10 ps before
the latest group (634.1 ps) onto delay buffers, and the forwarded clocks
followed. In the flow's timing the port registers went from -63.7 / +59.1 ps
around their mean to -17.2 / +3.7 ps, with 41, 38, 15, 15, 1 and 1 leaf nets
delayed in six passes. The cost was on the paths into the delayed registers:
hold repair then found 839 endpoints and inserted 561 buffers (258 of them on
port nets, moved beside their port buffers), 2,382 cells changed and 1,703
nets were rerouted, and the ECO's detailed route diverged (5,583, 401 and
18,772 markers after its first three iterations). The trial was stopped, and
the balance is not in the flow. The port registers' spread has to be removed
where the trees are built.

Where the estimate goes wrong was measured on the same database, with the
clock wires estimated at one layer's RC against the extracted wires:

.. list-table::
   :header-rows: 1

   * - parasitics
     - AR outputs
     - read beats
     - stream outputs
     - all flops
   * - estimate at M4
     - 650
     - 602
     - 606
     - 607
   * - estimate at M5 (the tree stage's)
     - 619
     - 574
     - 590
     - 585
   * - estimate at M7
     - 544
     - 507
     - 549
     - 530
   * - extracted
     - 631
     - 583
     - 541
     - 586

No single layer fits every branch. Along the path to ``m_axis_tdata[174]``
the M5 estimate runs 23 ps late by the end of the trunk's second leg, 34 ps
at ``clkbuf_0_clknet_south`` and 50 ps at the register, while the branches
to the read port's registers come 9 ps early. The router put the trunk's
first three legs (86, 86 and 208 um) and the south branch's 200 um net
(``clknet_0_clknet_south``) on M4 and M5, so the layer alone does not explain
the difference, and a balance on a uniform estimate leaves some tens of
picoseconds between branches of 300 um.

Register tree in shift mode balanced on the extracted wires. With the shift
constraints, the register flops' mean arrival was 601.3 ps at SS against the
core flops' 654.0 ps, and two delay buffers ahead of the test mux's core
input brought it to 644.3 ps. Hold in shift mode then missed by 48.9 ps (301
endpoints) instead of 64.8 ps (358), now in both directions: the core's
response registers (``core_response_error``) failed, and ``background[63]``
still missed by 40.1 ps at FF. The flops behind the register block's hold
gate arrive 80 ps before the rest of the register tree, so a shift of the
whole tree cannot serve both directions, and the trial was dropped.

Hold repair on the shift constraints. A second ECO pass loads the shift
constraints alone and repairs only hold. On this layout it found 428
endpoints and fixed every one of them in the flow's timing (+8.0 ps at
``u_bank1.u_mem/wd_in[18]``). The resizer reported 40 hold buffers, yet the
pass added 706 cells, chains of ``BUFx2`` in the register band. Its detailed
route then diverged at 3 threads (1,268, 116 and 16,959 markers after the
first three iterations, 12,639 at 30% of the fourth) and was stopped. The
port-register trial above diverged the same way at its third iteration, while
the ECO of this record, at 12 threads with 316 changed cells, did not. The
pass is in the flow (``ECO_MODE=shift``, ``make eco-top-shift``) but not in
``make signoff``.

Clock buffers beside their loads, wire buffers included. The tree stage
moves each of the builder's buffers that stands more than 20 um from the
centroid of its loads, but only those named ``clkbuf_*``. The buffer before
``output_valid`` is a wire buffer of the builder's clock-net repair
(``wire16785``), 77 to 80 um from its seven loads. With wire buffers included
(``flow/lib/clock.tcl``), the tree stage was run again from this layout's
placement at 2 threads, against a control run of the unchanged flow at 2
threads:

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement parasitics)
     - control
     - wire buffers moved
   * - ``wire16785``
     - not moved
     - moved 79.5 um to its 7 loads
   * - slew at ``output_valid``'s clock pin, SS
     - 111.4 ps
     - 27.2 ps
   * - hold buffers
     - 4,292
     - 4,989
   * - setup after repair
     - +7.8 ps
     - +7.8 ps

The 12-thread tree stage of this layout inserted 3,926 hold buffers and moved
77 of them beside their port buffers, and both 2-thread runs moved 455 (411
of them on ``m_axi_rdata``), so the stage depends on its thread count; the
flow pins it at 12. The change is in the flow for its slew, at the cost of
about 700 hold buffers, whose cause was not traced.

What was not checked
--------------------

Flat timing, DRC, the bench on the netlist, and the project's own layout
checks did not run on this layout, since the scratch build had no head
sign-off outputs. The sign-off of the ECO's database ran only routing,
slack, clocks and the electrical rules.
