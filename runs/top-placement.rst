Top placement with the head abstract, commits fad3f17 to 901eacc
================================================================

``make place-head abstract-head place-top check-floorplan-top
check-floorplan-top-fault`` on a clean checkout of commit fad3f17, at SS with
``func.sdc``, ideal clocks, each head as its abstract from its own placed
database (143.856 x 166.6 um, SS Liberty written in a session of its own).

The floorplan follows the plan's cross. The outline is 405.216 x 413.370 um,
aspect 1.020. The stream band is 11.96 um high, the channels between the heads
and the table strips are 2.84 um, and the bank channels 14.0 um (they hold the
bank controllers, so they are not plain channels). The PLL is at (10.000,
9.984) with its ring emptied of rows and covered on M1 to M7 but for an M4
corridor to its east-edge pins. The floorplan check passes all nine items on
the placed top, and rejects a deliberately broken copy on six.

.. list-table::
   :header-rows: 1

   * - figure
     - trial on the working tree (head 143.856 um)
     - this run
   * - placed cells, no taps
     - 23,472
     - 22,818
   * - buffers
     - 6,827
     - 6,156
   * - WNS / TNS (ps)
     - -13.7 / -27.0
     - -37.6 / -109.3
   * - Vt mix (LVT, RVT, SLVT)
     - 93.2%, 6.5%, 0.3%
     - 94.7%, 5.1%, 0.1%
   * - utilization, macros and heads included
     - 77.5%
     - 77.4%

From ``build/cde_top/reports/3_place_timing.rpt``::

    wns max -37.58
    Startpoint: m_axi_aresetn$_DFF_PN0_
    Endpoint: u_head3 (rising edge-triggered flip-flop clocked by clk_core)
                   139.5   45.9  319.4 ^ u_head3/rst_n (cde_head)
                         -580.1  281.8   library setup time
                                 -37.6   slack (VIOLATED)

Every failing path ends at a head's ``rst_n``. The RTL gives each head and
each port its own reset flop, but all have the same inputs, and synthesis
merges them into the one that drives ``m_axi_aresetn``. That flop sits at
the north edge and its net crosses the die to all four heads, while the head's
abstract asks for ``rst_n`` 580 ps before the edge. The same merge leaves the
set pin of that flop on one tie cell shared by the whole design, which is why
its slew reads 1,592 ps against 320. A ``keep`` attribute on the stage
variables did not stop the merge, so the next run keeps the cells themselves
apart in synthesis and gives each tie its own cell. The trial run on the
working tree gave -13.7 ps on the same path, with a different placement of
that flop. The worst slack is within the 44 ps (5%) that the trial allows.

Two more runs followed. At commit cf44f08, with the reset flops kept apart by
synthesis and a tie cell per constant, the worst path still ended at a head's
``rst_n`` (-55.2 ps into ``u_head0``): head 0's reset flop had been fenced
into the south band with the other register logic, 116 ps of wire away. At
commit 901eacc the reset flops of each head and port stay out of that fence,
and the placer puts each beside the pin that it drives. ``make place-top``,
8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - fad3f17
     - cf44f08
     - 901eacc
   * - placed cells, no taps
     - 22,818
     - 23,739
     - 22,900
   * - WNS / TNS (ps)
     - -37.6 / -109.3
     - -55.2 / -55.2
     - +9.8 / 0
   * - worst endpoint
     - ``u_head3/rst_n``
     - ``u_head0/rst_n``
     - ``east_data[64]`` (stream merge)

From the last run's report::

    wns max 0.00
    worst slack max 9.78
    east_data[64]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  812.10  802.32    9.78 (MET)
    u_head3/read_rvalid (cde_head)        475.73  456.66   19.07 (MET)

The last run still has 13 slew misses on placement buffers (up to 366 ps
against 320), which repair leaves for the clock-tree stage. Vt mix 94.5% LVT,
5.5% RVT, 0.1% SLVT. The floorplan check passes all nine items.

Not run: clock tree, hold, global route, IR drop. The table logic is not
fenced into the spine channel, because exclusive regions there left the
crossbar no free rows.

.. image:: images/top-place-901eacc.png
   :width: 300
