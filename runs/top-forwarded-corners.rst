Top: port paths in sessions of two corners, and the forwarded clock copies
=========================================================================

The first ECO on the routed top of release run 1.0 started from figures that
sign-off had never shown: setup -324.9 ps at ``m_axi_rready`` (sign-off
-175.4 ps) and hold -124.8 ps at ``m_axis_tdata[108]`` (sign-off's worst hold
was -23.5 ps, inside the core). The ECO, like the flow's clock-tree and
global-route stages, loads the SS and FF corners in one session. This record
finds the cause, fixes it and checks the fix at the clock-tree stage and at
global route, in scratch runs at 3 threads from the placement of the run at
commit 11bf460 (the flow of run release 1.0 with the new power grid).

Cause
-----

With two corners loaded, OpenSTA times the generated clocks ``m_axi_aclk``
and ``m_axis_aclk`` with the latency of the fastest corner where the check
needs the early clock and of the slowest where it needs the late one. At SS
the capture edge of ``m_axi_rready`` came down the trunk with FF delays::

    888.9  888.9   clock m_axi_aclk (rise edge)
     11.9  900.8 ^ clkbuf_trunk_0/Y (BUFx16f_ASAP7_75t_SL)      (20.8 at SS)
     20.0  920.8 ^ clkbuf_trunk_1/Y (BUFx16f_ASAP7_75t_SL)      (30.4 at SS)
    ...
      2.3 1222.3 ^ m_axi_aclk (out)
    -324.9   slack (VIOLATED)

and at FF the capture edge of ``m_axis_tdata[108]`` came with SS delays
(``m_axis_aclk`` at 497.7 ps). With one corner loaded, the same database and
parasitics give sign-off's figures. Every north and east port path was
therefore about 120 ps worse in the flow than it is: outputs at SS setup and FF
hold, inputs at SS hold. The tree stage's hold repair put 13 hold buffers on
``m_axi_rdata[30]``, which then has 108.3 ps of hold slack at FF, and 6 on
``m_axi_araddr[3]`` (132.9 ps). The setup repairs spent their passes on
``m_axi_rready``.

Fix
---

A session that loads several corners sets ``forwarded_port_reference``
(``read_top_kit`` in ``flow/cde_top/setup.tcl``), and ``func.sdc`` then
counts the north and east budgets from ``clk_core`` as it arrives at the
forwarded clock's pin (``-reference_pin``) instead of from a generated clock.
Sign-off and every session of one corner keep the generated clocks. The
reference pin is not exact either, because OpenSTA credits the common clock
path differently. On the routed top of release run 1.0, with its own
extraction:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - one corner
     - SS and FF, generated clocks
     - SS and FF, reference pins
   * - ``m_axi_rready`` setup, SS
     - -175.4
     - -324.9
     - -142.8
   * - ``m_axis_tdata[108]`` hold, FF
     - 50.0
     - -124.8
     - 59.4
   * - ``m_axi_araddr[3]`` hold, FF
     - 132.9
     - not read
     - 136.2
   * - ``m_axi_rdata[30]`` hold, FF
     - 108.3
     - not read
     - 68.5
   * - ``m_axis_tready`` hold, FF
     - 24.7
     - not read
     - -3.2

The remaining error is a fixed offset per port, the same for setup and hold:
inputs 31 to 54 ps pessimistic, outputs 4 to 33 ps optimistic, the largest on
``m_axi_rready``, which misses structurally (design review R16). The setup and
hold margins of the repairs (10 and 8 ps) cover the stream outputs (11 ps at
SS, 9 ps at FF).

Two more changes were needed before global route ran through with the fix.
The setup repair's own route updates legalize with the stock reach, and
stopped on the slew repair's buffers over the heads::

    [INFO DPL-0034] Detailed placement failed on the following 288 instances:
    [INFO DPL-0035]  wire21461
    [ERROR DPL-0036] Detailed placement failed.
    [WARNING EST-0165] Exception during parasitic update: DPL-0036.

With those buffers legalized first, the next update stopped on congestion
(``[ERROR GRT-0232] Routing congestion too high``). In the runs of the tables
below the top legalized after the slew repair, started the repair's
incremental route with leave to end congested, and kept its buffers in the
setup repair, as the ECO does (``legalize_before_repair``). The route at the
end of the stage had no overflow. The section on 12 threads below changes
this once more.

The forwarded clock copies
--------------------------

With the phantom loss gone, the placement estimate showed the next cause on
the stream outputs: the copy that drives ``m_axis_aclk`` still stood 178 um
from its pin, and its wire alone took 237 ps at FF, so the port ran after its
registers and the stream outputs missed hold by up to 61 ps at SS with one
corner. The copy now stands 3 um inside the core beside its pin, where it
joins the output stage's fence, and delay buffers go ahead of it until the
port is within 10 ps of its port registers' mean arrival, on placement
parasitics after the tree and again on the router's after global route
(``balance_forwarded_clocks`` in ``flow/cde_top/balance.tcl``). An earlier
trial of the same balance (record top-clock-forwarded) was judged with the
phantom loss above and was not adopted then.

Figures
-------

Flow figures (SS with FF, each run in its own frame: generated clocks before
the fix, reference pins after):

.. list-table::
   :header-rows: 1

   * - figure
     - before (flow of 11bf460)
     - reference pins
     - reference pins and copies at their pins
   * - hold buffers at the tree stage
     - 5,177
     - 3,966
     - 2,788
   * - setup after the tree stage's repair (ps)
     - -361.3 (8 endpoints)
     - -180.8 (67)
     - -113.1 (10)
   * - setup after global route's repair (ps), TNS
     - -306.2, -558.0
     - -123.5, -148.1
     - -53.0, -53.0
   * - hold buffers at global route
     - 115
     - 85
     - 991
   * - global route overflow
     - 0
     - 0
     - 0

The worst setup path at global route is ``m_axi_rready`` in all three, which
the reference pin shows about 33 ps better than it is. With the copies at
their pins the repair after global route found 285 hold misses, led by
``m_axi_rdata[30]`` to ``head_rdata[30]`` (-70.8 ps), because the balanced
``m_axi_aclk`` no longer gives the inputs the margin that an early clock gave,
and the reference pin shows the inputs 31 to 54 ps worse than they are. Its
991 hold buffers bring the total to 3,779, against 4,051 with reference pins
alone and 5,292 before. The slew repair still leaves about 30 pins over the
limit, all on repair buffers that the legalizer moved off the heads
(``wire20349/A``, 405 ps).

.. image:: images/top-route-forwarded.png
   :width: 300

The picture is the placement at the end of global route with the copies at
their pins and the balance (scratch run, commit of this record).

What was not run: no detailed route or sign-off was run on these layouts, and
the one-corner figures in the first table come from the release run's routed
top, not from the new ones. The flow change was built on the placement of a
scratch run; the full run that started this session at commit d43a41e does
not contain it.

At 12 threads
-------------

The full run of record full-run-d43a41e stopped in the top's global route.
From its top placement (12 threads), the clock stage and global route of this
record's flow were run again at 12 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - full run d43a41e
     - this flow
   * - hold buffers at the tree stage
     - 5,600
     - 3,318
   * - setup after the tree stage's repair (ps)
     - -392.5
     - -135.1
   * - setup after global route's repair (ps), TNS
     - -363.1, -532.4
     - -87.2, -97.0 (6 endpoints, worst ``m_axi_rready``)
   * - hold repair at global route
     - 374 buffers, -143.1 ps left
     - 1,355 buffers, +8.0 ps
   * - end of the stage
     - GRT-0116, congestion
     - RSZ-0074 in the slew repair after hold repair

This time the setup repair's route updates could not restore the routes of
over a thousand nets from their guides, and the slew repair then stopped on
one of them::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _00003_. The following pins are not covered: _19859_/A _19883_/A _19534_/A .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16734_/Y' and net 'g_bank\[6\].u_channel.winner\[0\]' at grid (222015, 229425): found route to 26 pins, expected 27

The legalization before the setup repair had carried 106 repair buffers up to
178 um from the heads. They are now first moved to the nearest point beside
the head (``move_off_macros`` in ``flow/lib/placement.tcl``), after which the
60 um pass places them all, and the final route may end congested so that its
map can be judged. The same stop followed (GRT-0304, then the same RSZ-0074),
so the route warnings do not come from those moves.
A third trial routed the changed nets again between the hold repair and the
slew repair (``global_route -end_incremental`` and a new incremental
session). The router left over a thousand of them without a route to a pin
(EST-0026, ``Missing route to pin``) and the slew repair stopped at the same
net. The guide restores of the setup repair therefore leave the router's own
state broken on this placement, while the placements made at 3 threads passed.
Not yet tried: a full global route after the repair instead of the incremental
one, and a repair on placement parasitics. Until then the top's global route
at 12 threads stops here, and the flow in the repository is the second of
these trials (buffers moved off the heads, final route allowed to end
congested).

Top ECO
-------

The same session also ran ``flow/lib/eco.tcl`` on the routed top of release
run 1.0, with reference pins. Its legalization stopped, as on the first-pass
top, on eight slew-repair buffers over ``u_head3`` and a hold buffer::

    eco: wire22299 at 355124 218197 over {u_head3}
    [ERROR DPL-0036] Detailed placement failed.

A second pass now reaches further for cells that find no site, as the
placement stage's legalization does. With that, the repair took setup from
-142.8 ps (TNS -1,521.5 ps, 202 endpoints) to -128.3 ps with 3 endpoints
left, all on ``m_axi_rready``, and hold from -23.5 to +8.0 ps with 35 hold
buffers. The detailed route of the 319 changed nets went 5,702, 416, 337, 84,
63 and 63 markers over its first six iterations (the routed top had 63), at
19 GB, and it was stopped there, 100 minutes in at 3 threads, to leave the
memory to the full run's detailed route. Its final figures were not measured,
so the top's final stage still takes its routed database.
