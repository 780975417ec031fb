Top to global and detailed route, first full pass
==================================================

``make final-top`` with the flow as committed with this record and the head of run
head-route-b78b114 (its routed database and views), 8 to 10 threads, at SS
with ``func.sdc``. The outline follows from the routed head: 419.04 x
413.37 um, aspect 1.014, 173,220 um2.

Clock tree
----------

Three of the tree builder's habits made us build the top's tree in parts (see
the specification's clock plan). It takes no macro pin as a root::

    [INFO CTS-0122] Clock net "net328" is skipped for CTS because it is not
    connected to any output instance pin or input block terminal.

With the heads as sinks it balanced them against the flops by their Liberty
insertion delays and put 24 delay buffers (about 420 ps) ahead of every top
flop, so the top's flops were clocked at 940 ps. With the forwarded clock
ports taken off their root net it crashed in the same balancing
(``odb::dbBTerm::getBBox`` in ``LatencyBalancer::balanceLatencies``), and
``insert_buffer`` without a buffer name crashed too. The trunk is therefore
built in the database, the core clock is defined at the register root while the
builder runs, and the heads get branch buffers of their own.

The balance loop then ran as follows (placement parasitics, mean arrivals)::

    balance: heads' flops at 485.3 ps, top flops at 621.4 ps
    balance: heads' flops at 503.0 ps, top flops at 575.4 ps
    ...
    balance: heads' flops at 570.5 ps, top flops at 575.4 ps

One delay buffer went ahead of the register root and five ahead of the head
branches. The means meet at about 573 ps, close to the 595 ps limit already,
and the spread of the top's flops is wide: the registers that capture
``m_axi_rvalid`` in the south band are clocked at 398 ps while the read port's
registers at the north edge, and with them ``m_axi_aclk``, are at 622 ps.
After the tree, setup is -172.6 ps (those registers) and hold repair at SS and
FF put in 2,864 buffers.

Global route
------------

The first global route ran for 45 minutes without finishing. A copy with
progress output showed the cause: the router took the tree's double-spacing
rule back one clock net at a time and restarted its congestion passes after
each (``GRT-0273 Disabled NDR (to reduce congestion)``). With the rule taken
off every clock net, 10 passes take 7 minutes, and leave 24,214 overflowing
edges:

.. list-table::
   :header-rows: 1

   * - layer
     - overflow
   * - M2
     - 9,364
   * - M3
     - 5,113
   * - M4
     - 5,541
   * - M5
     - 821
   * - M6
     - 3,366
   * - M7
     - 9

All of it lies between x = 120 and 160 um and between 260 and 300 um, from
y = 200 to 260 um: the inner ends of the stream band, where each pair of heads
brings its 2 x 280 stream pins into the 12 um band beside the spine and the
pairwise merge sits. The heads place their stream pins along the part of the
stream edge nearest the spine, so 560 wires meet one 30 um stretch of a band
whose horizontal tracks (M2, M4, M6) number about 680 in all. The plan assumed
the pins spread along the whole edge. This is the top's first problem, and its
fix (the head's stream pins spread along its whole stream edge, the band's
logic spread with them) needs a new head floorplan.

With global-route parasitics, setup was -346.7 ps and 28,762 nets had slew or
capacitance misses, up to 810 ps of slew. Repair on those detours ran for over
ten minutes without an end and was switched off for the top.

Detailed route
--------------

The first detailed pass took 25 minutes and left 339,324 markers::

    [INFO DRT-0199]   Number of violations = 339324.

The router counts its passes from zero, so it ran a second one (another 30
minutes), which left 230,773. The final stage and the GDS followed. The flow's
own extraction of that layout reads +81 ps of setup at SS, which means little
with that many shorts and opens in the wires.

Sign-off and flat timing
------------------------

``signoff run signoff/cde_top.toml`` (6 threads) and ``make flat-timing`` on
this layout ended in SIGNOFF FAIL. Lock, design, bench, coverage, mutants,
gate-level simulation, placement, size, structure, equivalence, the SDC checks
and the VDDA and VSSA drops pass; the checks that failed outright did so only
because rows of the old open list covered them. The layout
misses, by sign-off's items:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, func, SS
     - -484.7 ps, 324 endpoints (``u_stream_east.locked`` to its output gate)
   * - hold, func, SS / FF
     - -132.3 ps (``m_axi_rdata`` to ``head_rdata``) / -88.5 ps
   * - port-register skew, SS
     - 150 ps against 44.4 ps
   * - clock-pin slew, TT
     - 190.7 ps against 60 ps, 44 pins
   * - slew, SS
     - 1,616 pins over 320 ps, worst 773 ps
   * - supply of the table SRAMs
     - the VDD and VSS pins of all eight strips reach no grid (1,008 pins and
       shapes cut off), so the static drop of VDD and VSS cannot be computed
   * - LVS
     - the head's GDS cell differs from its LEF view, and the connections were
       not traced
   * - crossings
     - 3,467 register-to-core crossings in func and 131 in shift have no
       ``[[crossing]]`` entry
   * - DRC
     - 2,567 M4 spacing and 957 M4 bend faults, and more, around the band's
       inner ends

The project's flat timing, with both levels' sign-off parasitics and the heads
flattened:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold worst (ps)
     - insertion, min to max (ps)
     - skew (ps)
     - clock slew over 80 ps
   * - SS
     - -490.1
     - -132.3
     - 476.6 to 851.1
     - 374.5
     - 243 pins, worst 287 ps
   * - TT
     - -43.7
     - -100.4
     - 392.5 to 679.5
     - 286.9
     - 199 pins
   * - FF
     - +57.0
     - -83.5
     - 348.1 to 587.1
     - 239.0
     - 204 pins

The latest sink is ``csr_wdata[1]``, in the register band, and the earliest a
head's reset flop: the register tree reaches the south band last, through the
long wires of the congested layout. The scan shift simulation (20 chains) and
the four-state reset simulation pass on both final netlists. The layout checks
pass for aspect (1.014), channels (11.992 um at most), SLVT share (3.0% top,
1.9% whole design), the keep-out's cells, core supplies and analog supplies,
and the VDDA and VSSA drop (0.43% and 0.41%); they fail the PLL's own nets,
four of which jog on M3 inside the ring next to their pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells, no taps
   * - placement (ideal clocks)
     - -8.7
     - -8.7
     - 23,128
   * - clock tree
     - -172.6
     - -816.0
     - 26,580
   * - global route, no repair
     - -346.7
     - -5,706.6
     - 26,580

.. image:: images/top-final-first-pass.png
   :width: 300
