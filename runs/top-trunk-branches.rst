Trial: clock gate branches from the nearest trunk buffer
========================================================

Tree stage and global route of the top on the placement of full-run-f4494b0
(its ``3_place`` database and head views), 3 threads each: b1 with the flow
of commit 2955d62 (far sinks, forwarded clocks' lead), b2 the same with the
change below. Figures at SS; the groups at global route are the roots and
gate branches on the router's parasitics as the global-route stage reports
them before it balances them again.

Idea
----

Each clock gate hangs on a branch of its own from its root. For the
center root that means from the end of the trunk: the branch of
``u_core_regs.g_background[1]``'s gate ran 200 um up the trunk and 130 um back
down to the gate at y = 105 um, which the trunk passes 56 um away, and its
group was the latest on the extracted wires of full-run-f4494b0 (614.9 ps,
the ECO's balance target, 597.0 ps at global route). On that branch the
placement estimate takes each 65 um hop 12 to 16 ps faster than the
extraction (``clkbuf_gate_..._0`` to ``_1``: 33.3 ps estimated, 49.2 ps
extracted). In b2 a branch starts at the trunk buffer nearest its gate,
and its delay goes in as delay buffers beside that start, whose short wires
the estimate gets right.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-run-f4494b0
     - b1
     - b2
   * - tree stage: delay buffers, target
     - 433, 548.6 ps
     - 437, 548.6 ps
     - 515, 545.8 ps
   * - global route: groups (42 roots and branches)
     - 560.3 to 597.1 ps, mean 583.4
     - 565.8 to 611.1 ps, mean 584.7
     - 559.9 to 602.5 ps, mean 578.5
   * - the four late center branches (``reg_cdc`` response, ``g_background[1]``,
       ``u_entry``, ``g_bank[4]`` read)
     - 597.1, 597.0, 593.6, 592.7 ps
     - 596.1, 592.4, 596.1, 590.4 ps
     - 570.8, 569.2, 568.8, 563.7 ps
   * - heads
     - 565.7 ps
     - 565.8 ps
     - 571.8 ps
   * - setup after the global route's repair
     - +1.8 ps
     - +10.6 ps
     - -11.1 ps (``command_entry[239]`` to ``u_bank6.u_mem/ce_in``)
   * - wire length, overflow
     - 917,555 um, none
     - 930,627 um, none
     - 929,346 um, none

.. image:: images/top-trunk-branches.png

Clock arrival at SS of the core tree's sinks after global route (placement
estimate of the saved database), blue at 520 ps to red at 620 ps: left b1,
right b2. Drawn with flow/lib/clock_map.py.

Result
------

The late center branches came 22 to 29 ps earlier, as meant, but the change
is not in the flow. Paths between a branch and the rest of the tree now
share less of the trunk, so the 5% derate on each side is no longer taken
back on that part: the worst path in b2, from a bank channel's command flop
to its SRAM's chip enable, got 19.7 ps of reconvergence credit where such
paths had about 31 ps, and setup fell from +10.6 to -11.1 ps. These paths
are already the top's worst at sign-off (``u_bank3.u_mem/ce_in``, -33.9 ps
in full-run-f4494b0).

Seen in both trial runs
-----------------------

The output stage's two gate branches came 17 to 22 ps later than in
full-run-f4494b0 at global route in b1 (611.1 and 609.1 ps) and 7 to 10 ps
later in b2, and set the target there. Their branch buffers and gate were
legalized up to 15 um from where the branch put them (record
top-far-sinks); the cause within the tree stage's repairs is not traced.
