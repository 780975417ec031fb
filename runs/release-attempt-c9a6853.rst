Release attempt at c9a6853
==========================

``make NUM_THREADS=8 signoff`` from an empty ``build/`` on commit c9a6853, as
the release run of 1.0. It stopped after 47 minutes in the head's ECO stage,
so neither level reached sign-off, and the release was not made from it.

The head up to its detailed route
---------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - about 1 min
     - 38,216 cells, 6,932 flops, 10 clock gates
   * - floorplan, placement
     - 3 min
     -
   * - clock tree and repair
     - 2 min
     - 6,110.7 um2 of cells, 52.3%
   * - global route and repair
     - 5 min
     - setup -11.8 ps (``u_compose.align_data``, flow's estimate)
   * - detailed route
     - 34 min
     - 0 markers, peak 18.6 GB

The ECO stage first measures the routed head with extracted parasitics
(``reports/5_3_eco_before_figures.rpt``)::

    setup worst slack (ps)                     13.4
    hold worst slack (ps)                      -5.8
    hold failing endpoints                        4
    slew violations                               5
    router markers                                0

The ECO stop
------------

Repair inserted 10 hold buffers and resized 62 cells, and legalization moved
them by 2.4 um at most. The incremental global route then stopped::

    eco: 72 new or resized cells
    eco: 0 nets to reroute
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 237 GRT-0116

The incremental route counts the tracks that the detailed route already uses,
and on this head that is over the global router's capacity at some edges.
``global_route -end_incremental`` now takes ``-allow_congestion`` (commit
54ece19), and the detailed router resolves what remains. A scratch run of the
stage on this head's routed database went past the point of the stop. The line
``0 nets to reroute`` shows that repair had already unrouted the nets that it
changed, so the stage's own count of nets to unroute finds none.
