Head clock tree: buffers beside their loads
===========================================

Run head-route-58af885 missed the port-register skew, 54.0 ps against 44.4,
with 181 of its 2,948 port registers late. Most of the head's flops are port
registers because the synchronous reset comes from the ``rst_n`` port. This
record traces the late ones and checks the fix at the clock-tree stage.

Cause
-----

Sign-off's clock arrivals of that run (``timing/func/SS/sta.tsv``) were joined
with the tree's structure in its database. The late flops hang on 14 leaf
buffers whose parent stands 60 to 100 um away:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - latest flop (ps)
     - parent
     - distance to parent
   * - ``clkbuf_leaf_99_clk_regs`` at (101.8, 90.2)
     - 245.4
     - ``clkbuf_4_6__f_clk_regs`` at (49.4, 42.9)
     - 99.7 um
   * - ``clkbuf_leaf_130_clk_regs`` at (93.2, 83.4)
     - 243.4
     - ``clkbuf_4_6__f_clk_regs``
     - 84.3 um
   * - ``clkbuf_leaf_152_clk_regs`` at (100.0, 13.5)
     - 223.0
     - ``clkbuf_4_5__f_clk_regs`` at (49.4, 52.4)
     - 89.5 um
   * - earliest leaves, for comparison
     - 178 to 179
     - 
     - 4 to 14 um

The mean over all 6,932 flops was 191.4 ps. The level-4 buffers
``clkbuf_4_4``, ``4_5`` and ``4_6`` and the level-3 buffers above them all
stand at x = 49.4 to 49.7 um, just west of ``u_tile0`` and ``u_tile1``
(x = 52.7 to 86.0 um), while their leaves fill the channel between the two
SRAM columns (x = 86 to 116 um). The tree builder placed them on the SRAMs and
legalized them to the nearest free site, on the far side.

Fix
---

After the tree is built, each of the builder's buffers that stands more than
20 um from the centroid of its loads moves there, from the leaves up, and
legalization follows (``recenter_clock_buffers`` in ``flow/lib/clock.tcl``,
commit f723a6a). Repeaters, with one load, stay. On this placement it moved
19 buffers, for example::

    clock buffer clkbuf_4_6__f_clk_regs moved 78.0 um to its 14 loads
    clock buffer clkbuf_4_5__f_clk_regs moved 85.7 um to its 17 loads
    clock buffer clkbuf_3_3_0_clk_regs moved 95.3 um to its 2 loads

Figures
-------

The head's clock-tree stage on the placed database of run head-route-58af885,
SS, placement parasitics, 2 to 3 threads. Port registers are the endpoints of
paths from the inputs and the start points of paths to the outputs, and their
distance is taken from the mean over all flops, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - buffers moved
   * - flop arrivals, min / mean / max
     - 194.5 / 207.9 / 248.2 ps
     - 198.8 / 207.9 / 239.6 ps
   * - 95th percentile
     - 241.3 ps
     - 219.7 ps
   * - worst port register from the mean
     - 40.2 ps (``tile_write_data[61]``)
     - 15.6 ps (``u_stream.skid0[19]``)
   * - setup at global route (flow's estimate)
     - -11.9 ps (run head-route-58af885)
     - +4.5 ps

The latest flops that remain are the compose stage's ``align_data``, behind
its own clock gate, whose tree is about 30 ps later than the mean but whose
flops are no port registers. The routed sign-off figure comes from the next
full run. Routing spread the arrivals by about 14 ps more than placement
parasitics in run head-route-58af885, which leaves about 15 ps of margin.
