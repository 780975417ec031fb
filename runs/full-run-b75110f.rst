Full run at b75110f
===================

``make NUM_THREADS=12 signoff`` from an empty ``build/`` on a clean clone of
commit b75110f: the flow of record top-route-2e360d2 (gate enables of commit
4274f29, two-cut via stacks, chained port hold buffers) with the top's final
stage taking the ECO's database. It started at 18:20. The clone had no
``../shared`` beside it, so sign-off's lock check found nothing to compare
(``N/A lock``); the lock passes in CI, where the folder is there.

The head
--------

The head signed off: ``SIGNOFF PASS cde_head: 27 passed``, with setup
+3.1 ps, hold +7.3 ps, port-register skew 22.9 ps and IR drop 0.55%, the
figures of release run 1.0. Every figure that the head's stages print matches
that run's too (record head-route-415003c):
10.1 ps of setup after global route's repair, 0 markers after detailed route,
setup +0.2 -> +10.1 ps and hold +1.0 -> +6.4 ps in the ECO (after one
DRT-1231 retry, as in the full run at d43a41e), and 118,031 cells after it.
The 97 router markers of the full run at d43a41e did not come back.

.. list-table::
   :header-rows: 1

   * - head stage
     - ended
     - figures
   * - synthesis to global route
     - 18:28
     - 38,216 cells after synthesis, setup +10.1 ps after repair
   * - detailed route
     - 18:51
     - 0 markers
   * - ECO
     - 19:15
     - 24 minutes, setup +10.1 ps, hold +6.4 ps, 0 markers
   * - views and sign-off
     - 19:29
     - SIGNOFF PASS

The top
-------

.. list-table::
   :header-rows: 1

   * - top stage
     - ended
     - figures (flow's timing)
   * - synthesis, floorplan
     - 19:18
     -
   * - placement
     - 19:42
     -
   * - tree
     - 19:59
     - 3,791 hold buffers, setup +0.7 ps after repair
   * - global route
     - 20:14
     - no overflow (M3 the fullest), 912,520 um; setup -20.8 -> +10.1 ps
       after repair, 129 hold buffers
   * - detailed route
     - 22:44
     - 34 markers after 20 iterations, 2.5 hours

The top's detailed route converged more slowly than that of record
top-route-2e360d2 on the same flow (3 markers after 20 iterations in 63
minutes there)::

    iteration     0      1     2     3    4    5    6    7    8    9   10   11   12   13   14   15   16    17   18   19   20
    this run  17794   4464  3958  1304  896  795  761  700  598  576  518  459  420  409  369  276  268  1112  145   52   34
    2e360d2   16260   3584  2980   420  188  153  143  143  130  123  111   46   31   26   26   25   19    18   13    3    3

``flow/lib/marker_columns.py`` on the last 34: 21 lie in the 42 um square at
the register band's corner beside ``u_head2`` and ``u_bank4`` (x = 126 to
168 um, y = 42 to 84 um), where the markers of both layouts of record
top-route-1154c2c and record top-route-2e360d2 gathered too, and 8 in the read
ingress at the north edge. 17 lie within 0.3 um of an M7 strap column, which
covers 22.5% of the width, so the via stacks are no longer the main cause.
The markers are 12 end-of-line keep-outs, 10 metal spacings, 6 end-of-line
spacings and 6 shorts, on M2 (16), M4 (8), M6 (5) and M1, M3, M5.

That square is where the 2.84 um channel between ``u_head2`` (x up to
151.85 um) and ``u_bank4`` (from x = 154.69 um) opens into the south band at
y = 60 um, and where the register band's fence (x up to 154.69 um) meets the
center merge's. The channel carries ``u_head2``'s read-edge wires, 48 of the
head's pins lie within 12 um of the corner, and both fences pack their cells
up to the shared boundary below the channel's mouth. A placement keep-out or
a density limit under the mouth of that channel is the next thing to try.

The ECO (``flow/lib/eco.tcl`` of commit b75110f, func pass only) started
from the routed database at 22:44. In the flow's extracted timing the routed
top stood at setup -73.2 ps (81 endpoints, TNS -1,265.5 ps), hold -26.6 ps
(34 endpoints), 114 slew violations and 34 markers. The repair inserted 58
buffers on 66 nets for slew and 62 hold buffers (278 endpoints), 488 cells
changed, and 15 repair buffers over ``u_head3`` needed the legalizer's longer
pass. 616 nets were rerouted. The detailed router stopped once on a pin
without access (DRT-1231 at ``background[36]``'s scan enable), the stage
unrouted that net, and the second route gave 18,870, 5,139, 4,464, 1,504,
956, 776, 752, 661, 630 and 587 markers after its first ten iterations (at
23:49). It was converging, as slowly as the detailed route before it, when
this record was written, and the session's end stopped it.

.. image:: images/top-route-b75110f.png
   :width: 600

The top after detailed route (heads and strips as blocks, the PLL at the
southwest corner).

What was not reached
--------------------

The top's final stage, its sign-off, the flat timing and the project's own
checks of the layout did not run in this session, so this run gives no top
sign-off figure.

The ECO's detailed route started with many more markers than the ECO of
record top-route-2e360d2 (3,686 after its first iteration), as did the two
ECO trials of that record, which diverged. Of the top's ECO routes so far,
exactly those that stopped once on a pin without access and ran the router a
second time in the same session went wrong:

.. list-table::
   :header-rows: 1

   * - ECO route
     - DRT-1231 retry
     - markers after the first iterations
   * - record top-route-2e360d2, func pass, 12 threads
     - no
     - 3,686, 227, 134, ... 0
   * - trial with the port-register balance, 3 threads
     - yes
     - 5,583, 401, 18,772
   * - trial of the shift pass, 3 threads
     - yes
     - 1,268, 116, 16,959
   * - this run, func pass, 12 threads
     - yes
     - 18,870, 5,139, 4,464, 1,504, ... 587 after ten

The head's ECO of this run also retried and ended with 0 markers, so the
retry does not always fail, but a second ``detailed_route`` in a session
whose first one stopped is the likeliest cause. The retry should run in a
session of its own, on a saved database, as the extraction already does.

