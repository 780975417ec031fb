Top with the stream merges along the data flow
==============================================

The top flow of commit cf6f4bf, with the head of run head-route-7bc2945
(its LEF, Liberty and GDS), 8 threads. Floorplan, placement and clock tree ran
with ``flow/scan.tcl`` as it stood before commit 58af885 (no buffer before the
top's ``scan_out`` ports); global route and detailed route ran with the flow of
58af885. The head's later run (head-route-58af885) moved its read-edge pins,
so this top was not rebuilt on it.

What changed
------------

The first pass overflowed 24,214 times in global route, at the two inner ends
of the stream band, and left 230,773 markers after detailed routing. The
heads' stream pins then stood in a 86 um stretch of their edge in the pin
placer's order, and the pairwise merges were placed next to the spine with
all 560 of their input wires converging there. The redesign follows the data:

* each head places its 281 stream pins evenly along its whole stream edge, in
  a fixed order, so bit k of an upper head and of the mirrored head below it
  stand at the same x, across the 12 um band;
* each pairwise merge and its output registers are fenced in the band between
  its two heads, so every bit's multiplexer and registers sit between its two
  pins (the placement picture shows the band filled from edge to edge);
* the final merge is fenced in the south band east of the spine, where the
  two pair streams arrive over the lower heads on M7, which the heads leave
  free, and the output stage keeps the east end beside the ``m_axis`` pins;
* the ``read_error`` flops, which capture ``m_axi_rresp``, move to the read
  ingress at the north edge.

Two faults of the first pass were mended in the same floorplan. The table
SRAMs' M4 supply bars are stacked straight up to the M7 straps that cross
them (the old M5 straps ran parallel to M7 and met nothing), and six PLL pins
moved off tracks that run into rail via pads east of the ring, which had made
the router jog on M3 inside the ring.

.. image:: images/top-place-cf6f4bf.png
   :width: 300

Clock tree
----------

The trunk takes 7 buffers from the PLL to the center of the cross. The balance
loop then brought the heads' flops to the top's::

    balance: heads' flops at 468.3 ps, top flops at 640.4 ps
    balance: heads' flops at 488.2 ps, top flops at 589.7 ps
    ...
    balance: heads' flops at 589.4 ps, top flops at 589.7 ps

So the top's own register tree sets the insertion delay. With placement
parasitics its latest flops, ``csr_wdata`` in the register band of the south
band, are clocked at 723.8 ps, and a head's clock pin at 405.8 ps. The
register tree starts at the center of the cross and reaches the south band
last, 350 um away, while the trunk passes that band on its way from the PLL.
A root of its own for the south band's flops, fed from the trunk there, is the
next change to the tree. Hold repair after the tree put in only 19 buffers
(``RSZ-0064``), and the global-route stage did the rest.

Global route
------------

No overflow, from 24,214 in the first pass::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1286900        153533           11.93%             0 /  0 /  0
    M3             1672176        356232           21.30%             0 /  0 /  0
    M4             1562521        195456           12.51%             0 /  0 /  0
    M5             1880824        384043           20.42%             0 /  0 /  0
    M6             1894344        301984           15.94%             0 /  0 /  0
    M7             1710715        108080            6.32%             0 /  0 /  0
    Total         10007480       1499328           14.98%             0 /  0 /  0

The router's overflow map is therefore empty, and the placement picture above
stands for the congestion map. Repair on global-route parasitics ran again
(it had been switched off for the first pass) and took setup from -370.6 ps to
-218.7 ps, with 18 pins left over the slew limit (worst 366 ps, 773 ps before).
The worst paths that remain:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_head2/read_rready`` to ``m_axi_rready``
     - -218.7
     - 252 ps from the head's clock pin to its ready pin, then 300 um to the
       north port through the ready merge, against the 400 ps output budget
   * - ``m_axis_tready`` to the output stage's clock gates
     - -100.9
     - a hold buffer on the port's input net, legalized far from the port
   * - ``m_axis_tvalid``, ``m_axi_araddr[24]``
     - -19.4, -11.0
     - output stage and read ingress registers

Detailed route
--------------

Detailed routing went 19,694, 5,917, 1,550, 781, 407, 379, 209, 135, 92 and 78
violations in its first iterations (the first pass: 339,324 and 230,773 in
two). From there each iteration spent its time in one window: the 13th sat at
30% with 78 violations for over 25 minutes on one thread while the router's
memory grew from 20 to 38 GB, and the run was stopped there, without a routed
database. The router writes its marker report only at the end, so where the
78 lie is not known. The next top run routes on the new head views and ends
the router at a fixed iteration count that the ECO stage can follow.

Head views
----------

After this run we found that ``extract_parasitics`` annotates no
timing by itself: on the routed head of run head-route-7bc2945 a 153-load net
read 0 fF of wire after it, and 26.6 fF once its SPEF was read back. The head's
Liberty views that this top was built and repaired with were written that way,
so they leave out the wires inside the head, and the top's figures above are
optimistic wherever a path crosses a head's pin (``read_rready`` among them).
The views are now written from the read-back SPEF (commit 21b513f), and the
next top must be built on them.
