Top of the second full run, commit 415003c
==========================================

The top of the second full ``make NUM_THREADS=12 signoff`` (commit cd8ddc7,
resumed at 415003c after the head's ECO fix, record head-route-415003c), built
from the views of the head that signed off there. It is the first top with the
clock gates moved to their flops, the builder's own balancing of gated against
free branches, the builder's buffers moved to their loads and one branch driver
per head.

.. image:: images/top-final-415003c.png
   :width: 300

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis, floorplan
     - 1 min
     - 16,750 cells, 4,413 flops, 40 clock gates
   * - placement
     - 18 min
     - 22,720 cells, 3,460.1 um2
   * - clock tree and repair
     - 5 min
     - 27,977 cells, 3,955.4 um2 (11,138 buffers, hold buffers among them)
   * - global route and repair
     - 19 min
     - no overflow (14.7% of the tracks used), setup -311.0 ps, TNS -461.1 ps
       after repair (flow's estimate)
   * - detailed route, 20 iterations
     - 140 min
     - 63 markers, peak 27.1 GB

Detailed route
--------------

The router's markers fell over its 20 iterations as follows, with a rise in
the 18th::

    18009 5789 6103 1746 862 650 544 460 319 299 200 162 140 129 114 112 101 261 93 65

It stopped at its limit with 63 markers (``reports/5_2_route_drc.rpt``): 42
shorts, 15 end-of-line keep-outs, 5 end-of-line spacings and one metal spacing,
42 of them against a VDD or VSS shape, all on M2 and M3. They sit in three
places: 26 in the register band at x = 140 to 160 um, y = 40 to 60 um, 18 in
the stream band beside the spine (y = 220 to 240 um), and 10 in the read
ingress at the north edge. The run of the previous pass (run top-route-cf6f4bf)
was stopped at 78 markers in its 13th iteration.

Clock tree
----------

The balance loop, with the target held at the latest group before any delay,
stopped with the heads' flops at 547.2 ps, the center root's at 548.1 ps and
the south root's at 556.0 ps (means, placement parasitics with the clock wires
on M5). On the global-route database, with the global router's parasitics,
sign-off's midway arrivals at SS spread over all the top's flops from 482.2 to
677.7 ps, mean 551.2 ps, and the heads' clock pins lie at 380.1 to 383.4 ps,
so the heads' flops at about 574 ps with the head's own 192.0 ps:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - mean (ps)
     - range (ps)
   * - center root, free
     - 492
     - 535.6
     - 508.7 to 579.2
   * - center root, gated
     - 2,503
     - 531.0
     - 482.2 to 565.1
   * - south root, free
     - 39
     - 598.8
     - 584.7 to 677.7
   * - south root, gated
     - 1,196
     - 598.3
     - 557.8 to 646.1

Gated and free flops are now level on each root (115 ps apart on the center
root in the trials before). The south root ends 67 ps later than the center
root, because the loop's placement parasitics undervalue its long wires, and
the latest flops are again the output stage's free flops at the east end of
the south band (``m_axis_aresetn``) and the center merge's ``center_data``.
The earliest are the ``csr_wdata`` flops beside the lower heads. The spread of
195.5 ps is twice the 100 ps limit, and the latest flop is 83 ps over the
595 ps insertion limit, before the heads' flops are counted with them.
``m_axi_aclk`` and ``m_axis_aclk`` leave the tree at 487.6 and 494.0 ps.

A scratch session on a copy of the global-route database took the south
root's delay buffers out one at a time and read the arrivals again with the
router's parasitics (late arrivals, with the 5% derate)::

    before: clkbuf_registers 568.6 clkbuf_south 638.3 heads' pins 382.1 all min 515.5 max 719.5 spread 203.9
    south delays left 11: clkbuf_registers 568.6 clkbuf_south 615.7 ... spread 181.3
    south delays left 9: clkbuf_registers 568.6 clkbuf_south 570.8 ... spread 136.5
    south delays left 8: clkbuf_registers 568.6 clkbuf_south 548.6 ... spread 124.5

The same balance was then tried as a step of the global-route stage, before
its repair, on a copy of this run's clock-tree database (scratch, 4 threads).
It took four of the south root's twelve delay buffers out and brought the
south root from 638.3 to 557.8 ps against the center root's 568.5 ps (late
arrivals). On the stage's result, with the router's parasitics and sign-off's
midway arrivals, the top's flops spread over 119.8 ps (481.7 to 601.6 ps,
mean 529.0 ps), against 195.5 ps (482.2 to 677.7 ps) without it. Setup after
repair got worse, TNS -735.6 against -461.1 ps: ``m_axis_aclk``, which hangs on
a leaf copy of the south root beside its port, now leaves the tree at 413.6 ps
while the output stage's flops are clocked at about 549 ps, and
``m_axis_tdata[120]`` misses by 295.7 ps through three hold buffers, one of
them displaced by the legalizer's second, 200 um pass (28 fF, 163 ps). The
step stays out of the flow until the forwarded clocks leave the tree at their
port registers' mean arrival, as the plan asks, rather than at the nearest
leaf's.

Setup at global route
---------------------

After the repair of that stage (``reports/5_1_route_timing.rpt``; the stage's
first report, before repair, read -312.3 ps and a TNS of -2,260.2 ps):

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ps)
   * - ``m_axi_aclk``
     - ``m_axi_rready``
     - -311.0
   * - ``m_axi_aclk``
     - ``m_axi_araddr[3]``
     - -56.4
   * - ``clk_core``
     - ``u_core_regs.u_descriptor_gate.u_icg/ENA``
     - -50.1
   * - ``m_axis_aclk``
     - ``m_axis_tdata[125]``
     - -21.2

The TNS is -461.1 ps, and three pins remain over the 320 ps slew limit, the
worst 479.2 ps at ``wire21981/A``.

``m_axi_rready`` is a head's FIFO flop through its ``read_rready`` pin, the
wire to the north edge and the ready merge. In the top of a scratch run at
global route (views of run head-route-58af885) ``u_head3/read_rready`` took
399.9 ps from the head's clock pin, because the net loaded the head's output
with 31.7 fF where its budget assumes 10 fF, and ``m_axi_aclk`` left the tree
earlier than the heads' flops. On the full run's global-route database the
same path reads -160.8 ps with the router's parasitics in a session of its own:
``u_head3/read_rready`` takes 394.3 ps from the head's clock pin at 28.1 fF, and
``m_axi_aclk`` reaches its port at 431.3 ps against the heads' clock pins at
about 383 ps and their flops at about 574 ps.

Sign-off
--------

``signoff run signoff/cde_top.toml`` on this top, inside ``make signoff``
(12 threads, 35 minutes)::

    SIGNOFF FAIL cde_top (not signed off): 17 passed; failed: rtl, crossings, macros, grid, drc, levels; open: routing, ir, lvs, slack, clocks, electrical, record; ...

It read the open items as they stood, so six checks fail only on rows whose
checks now pass: the crossings (every crossing listed), the bank grid (the table
SRAMs' supplies reach the grid), the stage registers, the SRAMs' supply pins,
DRC (no class beyond a stock block's) and the levels (the head's views and
sign-off). Those rows were removed afterwards. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - first pass
   * - setup, func SS
     - -49.8 ps, 101 endpoints (``u_head1/epoch_busy`` to the descriptor
       gate's enable)
     - -484.7 ps
   * - output setup, func SS / TT
     - -175.4 / -31.7 ps, ``u_head3/read_rready`` to ``m_axi_rready``
     -
   * - hold, func FF
     - -23.5 ps, 22 endpoints
     - -132.3 ps
   * - hold, shift SS
     - -293.1 ps, 264 endpoints (``scan_enable`` to SE pins,
       ``u_reg_cdc.core_rdata`` to ``core_response_rdata``)
     -
   * - slew
     - 137 pins over 320 ps at SS, worst 421.3 ps
     - 1,616 pins
   * - port-register skew, SS
     - 94.9 ps against 44.4, 16 of 612 registers, the latest
       ``u_stream_output.skid_valid``
     - 150 ps
   * - clock-pin slew, TT
     - 183 ps against 60, 29 pins, at the output stage
     - 190.7 ps on 44 pins
   * - routing
     - 63 markers (42 shorts, 20 end-of-line rules, 1 spacing)
     - 230,773 router markers
   * - LVS
     - 3 shorts, at the routing markers against the supply straps
     - 253 shorts, 2 opens
   * - static IR drop, VDD / VSS
     - 13.99% / 15.04% against 2%, worst in ``u_head1`` and ``u_head2``
     - not computed (grid cut off)

Every other check passed, DRC, the gate-level simulation, equivalence, the
bench, coverage and the mutants among them. Power at the workload's activity is
231.9 mW. The
IR drop is the new finding: with the grid now in one piece, the drop is seven
times the top's share. Even the top's own cells drop by 44 to 88 mV on VDD
(0.586 to 0.542 V, median 0.577 V, ``ir/VDD.voltage.csv``), so the floor lies in
the path from the bump points on M9 down to the rows, not only in the heads.
The grid's straps, via arrays and bump feed have not been analysed yet.

Flat timing and the project's checks
------------------------------------

``make flat-timing`` on both final netlists, with the sign-off runs'
parasitics, the heads flattened (201,517 leaf cells):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - first pass, SS
   * - setup, func
     - -200.8 ps, 237 endpoints
     - -60.1 ps, 1
     - +21.7 ps
     - -490.1 ps
   * - hold, func
     - +21.1 ps
     - -0.2 ps, 1
     - -23.5 ps, 22
     - -132.3 ps
   * - hold, shift
     - -311.1 ps, 264
     - -222.4 ps, 265
     - -192.6 ps, 286
     - -188.1 ps
   * - clock insertion, max (limit 595 ps)
     - 666.7 ps
     - 537.9 ps
     - 468.9 ps
     - 851.1 ps
   * - clock skew (limit 100 ps)
     - 163.8 ps
     - 131.4 ps
     - 122.8 ps
     - 374.5 ps
   * - clock slew over 80 ps
     - 25 pins, worst 192.7 ps at ``m_axis_aclk``
     - 15 pins
     - 12 pins
     - 243 pins, worst 287 ps

The latest clock pin at every corner is ``u_stream_output.skid_valid``, one of
the output stage's free flops, and the skew runs from it to a table SRAM's
clock pin. The earliest flop sits at 502.8 ps at SS, so the 28 SRAMs and 31,986
sinks of the core clock stay within 164 ps.

``make check-layout`` passes every item on this layout: utilization 52.34%,
aspect 1.014, the widest plain channel 11.992 um, SLVT 2.6% at the top and
1.6% over the design, the PLL keep-out in full (no cell in the ring, no other
wire over it, each of the 14 PLL nets straight across the ring), and VDDA and
VSSA at 0.43% and 0.41%. The scan shift simulation passes all 20 chains.

The resumed ``make signoff`` ended after 298 minutes with status 2, because
both sign-off runs inside it fail (the head's only on its three open rows that
had since passed, and signed off in its run with ``--record``) and flat timing
fails. The layout checks, the scan shift simulation, the four-state reset
simulation, the lookup latency (7 cycles against 8) and the lock fan-out check
pass, and each check's fault target rejected its bad input. The first command,
on commit cd8ddc7, had built the head to its detailed route in 47 minutes.
