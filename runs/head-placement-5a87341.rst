Head placement at 4 lanes, commit 5a87341
=========================================

``make place-head`` on a clean checkout of commit 5a87341, 4 threads, at SS
with ``func.sdc``, ideal clocks and no hold repair.

``PIXEL_LANES`` was chosen from two syntheses of the same RTL: 43,286 cells at
8 lanes and 38,208 at 4. Four lanes is nearest the planned 24,000 cells, and the
workload still reaches 8,000 pixels per 1,000 cycles because two heads fill
the read port. Both counts are well above the plan. Most of the cells are in
the tile pipeline (fetch generator, visibility resolver, compose and the read
FIFO), whose storage flops each need a hold mux, because ASAP7 has no flop
with an enable.

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes (trial)
     - 4 lanes (this run)
   * - cells after synthesis
     - 43,286
     - 38,208
   * - flops
     - 7,775
     - 6,932
   * - cell area after synthesis (um2)
     - 6,304.9
     - 5,597.6
   * - die (um)
     - 152.064 x 166.6
     - 143.856 x 166.6
   * - placed cells, no taps
     - 46,183
     - 40,888
   * - placed utilization
     - 54.1%
     - 54.0%
   * - WNS / TNS (ps)
     - +2.5 / 0
     - -24.5 / -32.3

From ``build/cde_head/reports/3_place_timing.rpt``::

    tns max -32.25
    wns max -24.53
    Startpoint: stream_tready (input port clocked by clk_core)
    Endpoint: u_stream.skid0[65]$_DFF_P_
      450.0  450.0 v input external delay
    102   62.7   72.1   46.3  663.5 v place4371/Y (BUFx10_ASAP7_75t_L)
                             -24.5   slack (VIOLATED)

The worst paths all start at ``stream_tready``, which arrives 450 ps into the
cycle and selects the hold of the 256-bit skid register through five levels
of logic and a fanout of 102. It is within the 44 ps (5%) that the trial
allows, so the RTL is left as it is for now. The fix, if the routed head needs
it, is to drive the skid register's hold from a clock gate whose enable is
``stream_tready``, so that the ready fans out to one pin. Vt mix: 98.4% LVT,
1.5% RVT, 0.1% SLVT.

Not run: clock tree, hold repair, global route (so no overflow figure),
detailed route and DRC.

.. image:: images/head-place-5a87341.png
   :width: 300
