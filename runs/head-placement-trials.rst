Head placement trials before the first RTL commit
=================================================

These runs placed ``cde_head`` on the working tree while the units were still
being written, at ``PIXEL_LANES`` = 8, with ``func.sdc`` at SS and ideal
clocks. They set the synthesis recipe and removed the head's only
input-to-output paths. The working tree of each run was not committed, so the
figures are kept only as the history of the decisions.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
   * - first placement
     - stock Yosys adders
     - -307
     - not kept
   * - adders
     - carry chains mapped as Kogge-Stone trees for ABC
     - -232
     - not kept
   * - newer RTL and SDC
     - valid and ready outputs no longer gated by ``rst_n``
     - -18
     - -4,600
   * - stream fence
     - ``u_stream`` registers fenced into the strip under the tile block
     - -22
     - -90
   * - last RTL at 8 lanes
     - shorter adds in the fetch generator
     - +2.5
     - 0

In the first two runs the worst path ran from ``rst_n`` through the AND gates that held
the valid and ready outputs low in reset, straight to the output ports. With
450 ps outside on each side it can never be met, and an exception for it
would need a proof, so the outputs now come straight from flops with a
synchronous reset, and the top holds its own ports low before the first edge.
Inside the head the worst path was a ripple carry of the fetch generator's
address adds, which the Kogge-Stone map cut from -232 ps to -87 ps.

The stream output registers sat 110 um from the stream pins until they were
fenced into the strip south of the tile SRAMs.

The last run at 8 lanes had 43,286 cells (6,304.9 um2), a die of
152.064 x 166.6 um and 54.1% utilization, which fed the choice of
``PIXEL_LANES`` in the next record.
