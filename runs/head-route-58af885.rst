Head with scan_out buffers and slew margin
==========================================

``make BUILD=<own folder> final-head abstract-head`` with the head flow of
commit 58af885 (6 threads, from placement on, since ``flow/scan.tcl`` changed),
then ``signoff run signoff/cde_head.toml`` (4 threads) from a copy of the
checkout whose ``build`` pointed at that folder. The run was made beside the
top's detailed route, which kept the head of run head-route-7bc2945 in
``build/``. It checks the two fixes that run head-route-7bc2945 called for: a
buffer before each ``scan_out`` port, and slew and capacitance repaired with a
20% margin after global route.

Figures
-------

Detailed routing went from 14,584 violations to 0 in seven iterations. The
sign-off run read the open items as they stood before run head-route-7bc2945's
rows were removed, so its FAIL comes from those rows. The checks themselves:

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - head-route-7bc2945
   * - setup, SS
     - -12.1 ps, 11 endpoints (``read_rvalid`` to the read FIFO)
     - +3.5 ps
   * - hold, worst
     - +0.7 ps
     - +3.6 ps
   * - port-register skew, SS
     - 54.0 ps, 181 of 2,948 late (``tile_write_data[53]`` at 245 ps, mean
       191 ps)
     - 26.8 ps
   * - slew, SS
     - 0 pins over, worst 259 ps
     - 71 pins over, worst 370 ps
   * - port buffers
     - every port
     - ``scan_out[0]`` had none
   * - static IR drop, VDD / VSS
     - 0.48% / 0.57%
     - 0.48% / 0.56%
   * - routing markers
     - 0
     - 0
   * - cell area, power
     - 6,140.6 um2, 39.7 mW
     - 6,106.9 um2, 39.6 mW

Both fixes work. What moved is what the two runs do not share: the placement
(new scan_out buffers shift the pin placer's read-edge pins and the placer's
start) and with it the clock tree. The port-register spread went from 26.8 ps
to 54.0 ps, and ``read_rvalid``, whose 450 ps budget leaves 412 ps to reach the
enables of the 1,024 read FIFO entries, lost 15 ps.

The port registers stand at both edges of the head and in the tile channel,
so the tree builder's spread between its leaf clusters decides their skew. On
the clock-tree database of this run, with placement parasitics, all 6,932 flop
clock pins lie between 208.7 and 266.6 ps. Leaf clusters of 12 sinks within
25 um, and of 30 within 50 um, in place of 20 within 40, gave 188 to 251 ps and
208 to 261 ps, and ``-balance_levels`` gave the same tree, so the clustering is
not what sets the spread. The fix that remains is to balance the port
registers after the tree, with delay buffers on their early leaves, and to
keep a setup margin on the ``read_rvalid`` fan-out.

.. image:: images/head-final-58af885.png
   :width: 300
