Head placement with a tie cell per constant, commit 1e10ee4
===========================================================

``make place-head`` on a clean checkout of commit 1e10ee4, 6 threads, at SS
with ``func.sdc`` and ideal clocks. The RTL of the head is that of run
head-placement-5a87341. Synthesis now gives each constant pin its own tie cell
(15 in the head) instead of one shared cell, and otherwise maps the same
netlist of 38,208 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - 5a87341
     - 1e10ee4
   * - placed cells, no taps
     - 40,888
     - 40,861
   * - buffers
     - 2,694
     - 2,657
   * - WNS / TNS (ps)
     - -24.5 / -32.3
     - +6.7 / 0
   * - SLVT share
     - 0.1%
     - 0.1%

The worst paths still start at ``stream_tready`` and end at the stream skid
register, now with 6.7 ps to spare. The 31 ps between the two runs come from a
different placement of the same logic, so this path stays the first to watch
once the clock tree and the wires are in. The floorplan check passed in CI's
run of the same commit. Not run: clock tree, hold, global and detailed route.

.. image:: images/head-place-1e10ee4.png
   :width: 300
