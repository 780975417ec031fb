ECO route in a session of its own (commit 1548ac6)
==================================================

The routed databases of the full run at b75110f (record full-run-b75110f),
head and top, went through ``flow/lib/eco.tcl`` again in a scratch build,
with the detailed route moved into a session of its own
(``flow/lib/eco_route.tcl``, commit 1548ac6). The head ran at 4 threads,
the top at 8 (the routing session takes the thread count of the stage).

Why
---

In the full run at b75110f, and in two of the three top ECOs before it, the
router stopped once on a pin without an access point (DRT-1231), the stage
unrouted that net and routed again in the same OpenROAD session, and the
second route started far off: 18,870 markers after its first iteration on
the full run's top, 5,583 and 16,959 in the trials of record
top-route-2e360d2, where two of the three diverged. The one top ECO that
never stopped (record top-route-2e360d2, func pass) started at 3,686 and
ended with none.

Now the repair session saves the legalized database and starts a new
OpenROAD session that reads it and routes. A DRT-1231 stop comes back as exit
status 3 with the pins; the repair session, whose incremental global route
still stands, unroutes those nets, saves again and starts another routing
session.

Result
------

Both ECOs stopped once on DRT-1231, on the same pins as in the full run
(``live_rect[341]``'s scan enable at the head, ``background[36]``'s at the
top), and the second routing session converged:

.. list-table::
   :header-rows: 1

   * - level
     - markers per iteration, second routing session
     - time
   * - head
     - 524, 141, 111, 2, 0
     - 48 minutes for the whole stage
   * - top
     - 11,583, 472, 271, 21, 7, 2, 2, 1, 1, 1, 1, 0
     - 37 minutes of routing at 8 threads (peak 23.1 GB), 55 for the stage

against the full run's in-session retry on the same top: 18,870, 5,139,
4,464, 1,504, 956, 776, 752, 661, 630, 587 after ten iterations, when the
session ended.

The head's ECO took setup from +0.2 to +13.2 ps and hold from +1.0 to
+7.4 ps, with no slew violation and no marker (the full run's, in one
session: +10.1 and +6.4 ps).

The top's repair went wrong
---------------------------

In the flow's extracted timing the top started at setup -73.2 ps (81
endpoints), hold -26.6 ps, 114 slew violations and 34 markers, and ended at
0 markers but setup -1,768.1 ps (102 endpoints), 64 slew and 23 capacitance
violations. The cause is the ECO's slew repair with a 20% margin on slew and
capacitance, which record top-route-2e360d2 had proposed and which had not
been in a layout before::

    [INFO RSZ-0034] Found 411 slew violations.
    [INFO RSZ-0038] Inserted 371 buffers in 384 nets.
    moved 288 cells off the macros

The margin found 411 violations where there were 114, and 288 of its 371
buffers stood over the heads and strips, where the repair puts them along the
nets that cross them on M5 to M7. Moved beside the macros, many of them into
the 14 um bank channels, their nets took incremental global routes across
half the die: the input net of ``wire23900`` (a BUFx6f in the channel between
``u_bank6`` and ``u_bank7`` at (238.5, 199.3) um, driven from (284.5,
229.2) um) has guides and wires from x = 227 to 417 um and y = 48 to 230 um,
and 140 fF of extracted capacitance, and its buffer's input slew is 4.2 ns.

The ECO's slew repair is back to no margin, as in the full run at b75110f
(commit b75110f predates the margin), whose ECO inserted 58 buffers on 66
nets for slew on the same routed top (flow/lib/eco.tcl).
