Head to GDS, first full pass, commit b78b114
=============================================

``make final-head`` at commit b78b114 (the stages were run in turn while the
flow was written, each from the database of the stage before, with 8 threads),
at SS with ``func.sdc``. The RTL and synthesis are those of run
head-placement-1e10ee4 (38,208 cells).

Floorplan and global route
--------------------------

The first routing attempt, with the 20 um tile channel and the 10 um stream
strip of the placed runs and global-route adjustments of 0.45, 0.35 and 0.15,
stopped after 50 congestion iterations::

    [ERROR GRT-0116] Global routing finished with congestion.

All 553 overflowing cells lay between x = 60 and 125 um and below y = 50 um,
that is in the channel between the two tile-buffer columns and in the stream
strip under them. The channel carries the read data of four SRAMs down to the
stream registers and the write data up to them, about 2,000 wires beside 2,080
SRAM pins. We widened the channel to 30 um and the strip to 14 um, and gave M4
to M6 back most of their tracks (adjustments 0.3, 0.2 and 0.05). Judged at
global route, 15 iterations each:

.. list-table::
   :header-rows: 1

   * - floorplan
     - adjustments (M2, M3, M4-M6)
     - overflow
   * - channel 20 um, strip 10 um
     - 0.25, 0.25, 0.25
     - 1,490
   * - channel 20 um, strip 10 um
     - 0.3, 0.2, 0.05
     - 84
   * - channel 30 um, strip 14 um
     - 0.3, 0.2, 0.05
     - 0

The head is now sized for 53% on the routed partition, with the synthesized
cell area grown by 1.11 (the growth measured from synthesis to the first clock
tree): 150.768 x 166.6 um, 50.2% at floorplan.

Clock tree
----------

The first tree hung each SRAM's clock pin on the nearest flop leaf, which made
those leaves up to 100 ps late (insertion 208 to 355 ps at SS, placement
estimate). Each SRAM now gets a copy of that leaf buffer, and the builder
buffers long wires (``-repair_clock_nets``), which took the stream strip's
leaves from 140 ps of unbuffered wire to a normal leaf: 200 to 260 ps, 59 ps of
spread, in a trial on the same placement. Hold repair at SS and FF added 1,720
buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells, no taps or fill
     - utilization
   * - placement (ideal clocks)
     - -2.0
     - -3.1
     - 40,974
     - 51.5%
   * - clock tree (placement parasitics)
     - -15.8
     - -25.3
     - 43,273
     - 52.5%
   * - global route, after repair
     - -31.4
     - -98.2
     - not counted
     - not counted
   * - final, flow's extraction
     - +30.2
     - 0
     - 43,415
     - 52.5%
   * - final, sign-off
     - -17.4
     - -43.8
     - 43,415
     - 52.5%

The global-route estimate is pessimistic here: with the extracted wires the
clock arrives about 75 ps earlier and the same worst path (``read_arready`` to
``read_arlen``, 17 cells after the 450 ps input budget) has 30 ps to spare.

Detailed routing went from 13,845 violations to 3 in eight iterations and kept
those 3 through the rest of its 64::

    violation type: Metal Spacing   u_tile0.u_mem  u_tile1.read_data[0]   M4
    violation type: Metal Spacing   clk  read_rdata[212]                   M4
    violation type: Metal Spacing   u_tile2.u_mem  u_tile3.read_data[0]   M4

Two are at the lowest read-data pin of an upper tile SRAM, which abuts the SRAM
below it, so the wire that leaves the pin runs at the lower macro's edge. The
third is the clock pin, placed by hand at the middle of the read edge, with the
pin placer's ``read_rdata[212]`` one track away. The fixes (a row-height gap
between the stacked SRAMs, and the clock pin placed before the others so that
the pin placer keeps its distance) need a new floorplan and are the next work.

Sign-off
--------

``signoff run signoff/cde_head.toml`` on this layout (4 threads) ended in
SIGNOFF FAIL. Most failing checks failed only because their rows in the open
items said the layout did not exist yet; those rows are gone. Two more came
from the configuration: the chains were declared as inserted at synthesis, so
equivalence compared the stitched SI pins (``stage`` is now ``layout``), and
the tied low address and length bits of the read port were not listed as
constant outputs. Both pass with the corrected configuration (``--only
structure,equiv``). What the layout itself misses:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - setup, func, SS
     - -17.4 ps, 4 endpoints (``read_arready`` to ``read_arlen[1]``)
     - 0
   * - hold, func, FF
     - -6.1 ps, 19 endpoints (``csr_background`` inputs)
     - 0
   * - hold, shift, SS / TT / FF
     - -16.5 / -18.4 / -17.8 ps (``scan_enable`` to SE pins)
     - 0
   * - port-register skew, SS
     - 56 ps
     - 44.4 ps
   * - slew, SS
     - 29 pins, worst 345 ps
     - 320 ps
   * - port buffers
     - ``scan_enable`` has none
     - a buffer on every port
   * - routing markers
     - 2 (the SRAM pins above)
     - 0
   * - static IR drop
     - VDD 1.08%, VSS 1.26%
     - 1% (the head's share)

The router's third marker, at the clock pin, is not among sign-off's markers.
Bench, coverage (99.2% of lines, 98.9% of branches), mutants (93.3%), gate-level
simulation of the synthesized and final netlists, crossings, DRC, LVS (traced
to the cells' pins, the kit has no LVS deck), equivalence to the RTL and the
power grid pass. Sign-off's figures: cell area 6,158.9 um2, die 25,118 um2,
328,830 um of signal wire, 39.8 mW in the sustained workload, a mean clock
arrival of 211 ps at SS with 110 ps between the earliest and the latest flop,
and at most 41.5 ps of slew at a clock pin.

The signed-off setup slack (-17.4 ps) is 47 ps worse than the flow's own
extraction (+30.2 ps). The ECO stage was written to repair these misses on the
routed database. Its first run stopped in legalization: with the unchanged
cells locked, a resized flop of the full stream region found no free site
(DPL-0017). It is not part of this layout.

.. image:: images/head-final-b78b114.png
   :width: 300
