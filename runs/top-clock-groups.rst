Top clock tree by clock groups
==============================

Analysis and trials of the top's core clock tree on the databases of record
top-route-d1f94b3 (commit d1f94b3, head views of the same run), at SS, 2 to 3
threads, scratch build. The tree stage's trials ran on that record's placed
database; the ECO trial ran the func ECO on its routed database without the
detailed route (a test copy of the ECO script that stops before the route).
The change went in as commit 0858dac, the gate branches (below) after it.

Cause
-----

On the extracted wires of that record's final database the core tree reached
its 4,490 flops at 487.8 to 682.4 ps from the PLL (the heads' flops at about
650 ps), against a limit of 595 ps for insertion and 100 ps for skew. The
groups behind each clock gate were tight (a few ps), but their means lay at
520 to 648 ps. Traced from the PLL, the late flops pass 11 delay buffers of
the tree builder right after the center root::

    clkbuf_registers                  BUFx16f (214.0, 236.2)  257.9 ps
    delaybuf_33_clk_core ... _43      BUFx16f (215-220, 236)  275.0 ... 442.0 ps
    clkbuf_regs_1_clk_core            BUFx16f (220.6, 235.7)  460.0 ps
    ...
    clkbuf_leaf_25_clknet_registers   BUFx8   (182.4,  81.5)  662.5 ps
    g_bank[7].u_channel.command_done/CLK                     682.5 ps

The tree builder balances each gate's subtree against the free flops by its
own latency model (``CTS-0033 Balancing latency for clock clk_core``,
``CTS-0036 inserted 44 delay buffers`` and 9 more at the south root). Taking
the delay of those buffers off each group's mean gives what the tree reaches
without them: 422 to 592 ps, so they added up to 202 ps ahead of a group and
left the groups 128 ps apart, where static timing would have called for at
most 170 ps on the earliest. ``-delay_buffer_derate 0`` does not turn that
balance off (still 56 delay buffers); ``-no_insertion_delay`` does.

Trials at the tree stage (placement estimate)
---------------------------------------------

Figures of a balanced tree are taken after its legalization.

.. list-table::
   :header-rows: 1

   * - tree
     - group means
     - all sinks
     - delay buffers
   * - flow at d1f94b3 (builder's balance, then roots and heads)
     - 435.0 to 651.1 ps
     - 435.0 to 657.1 ps
     - 91
   * - builder without its balance, before any delay
     - 231.3 to 600.2 ps
     - 230.9 to 602.8 ps
     - 0
   * - the same with the gates placed as ICGx3
     - 231.3 to 590.2 ps
     - 230.8 to 593.1 ps
     - 0
   * - clock groups (gates as drawn), delay ahead of each group only
     - 592.3 to 619.9 ps
     - 573.6 to 639.0 ps
     - 538
   * - the same, shared delay first, ahead of common buffers
     - 590.5 to 629.8 ps
     - 573.7 to 629.8 ps
     - 420
   * - the same with the gates placed as ICGx3
     - 580.7 to 616.0 ps
     - 562.2 to 643.0 ps
     - 399
   * - and a leaf-sized first buffer at a free leaf's sinks (commit
       0858dac), after the balance
     - 580.6 to 604.9 ps
     - 562.2 to 626.5 ps
     - 405
   * - the same, end of the tree stage (after repair and hold repair)
     - 588.8 to 613.2 ps
     - 570.1 to 635.7 ps
     - 429

The heads' flops (pin arrival plus the middle of the head view's insertion)
stood at 599.5 to 601.5 ps in the flow at d1f94b3 and at 609.5 to 612.7 ps at
the end of the new tree stage. That stage inserted 1,101 hold buffers
(1,619 endpoints at -64.5 ps before the repair) and met setup in its own
timing (+10.0 ps).

Gate branches
-------------

With the builder's balance off, the latest groups before any delay were the
gates at the east end of the stream band and at the north edge (the read
merge): the builder reaches the gates through an H-tree of their own over the
spine, centred at (178, 238) west of the center root, and from the root at
254.7 ps to the east stream stage's gate (327, 231) it took 200 ps and a
detour west; the gate and its subtree took 130 ps more. Each gate now hangs
on a branch of its own from its root's input (a driver beside the root,
buffers every 100 um, the last beside the gate):

.. list-table::
   :header-rows: 1

   * - tree
     - latest group before any delay
     - group means after the balance
     - all sinks after the balance
     - delay buffers
   * - clock groups (commit 0858dac)
     - 590.2 ps (read merge)
     - 580.6 to 604.9 ps
     - 562.2 to 626.5 ps
     - 405
   * - gates on branches of their own
     - 540.2 ps (read merge), heads 533.1 to 534.9 ps
     - 530.5 to 557.5 ps
     - 520.1 to 565.2 ps
     - 396
   * - the same, the branches fed through one hub buffer a root
     - 550.3 ps
     - 541.0 to 572.0 ps
     - 514.3 to 585.9 ps
     - 332

The hub was meant to keep the trunk's last net from taking one load a gate
(the heads' flops came from 494 to 534 ps before any delay with the branches
on that net), but it added a stage ahead of the gates and drove 30 loads
itself, and was dropped. The whole tree stage with the branches ended with
the sinks at 529.3 to 574.1 ps and the heads' flops at 558.4 to 561.3 ps on
the placement estimate, 1,172 hold buffers (2,485 endpoints at -60.6 ps
before the repair), and setup at -13.5 ps after the hold repair in its own
timing (+12.7 ps after the setup repair), where the tree of commit 0858dac
ended at +10.0 ps.

The global-route stage on that tree (same placement, 3 threads) ended with
no overflow and 916,519 um of wire (906,937 um in the run of commit 0858dac
on its own placement), the roots, the gates' branches and the heads at 560.4
to 592.0 ps on the router's parasitics (heads 571.3 ps), setup at -53.1 ps
before and +10.3 ps after its repair, and 99 hold buffers.

A trial that moved each gate one buffer up the tree, to take the gate's own
delay off its flops, made the latest group later (600.2 to 637.9 ps), since
the gate then hangs on a longer and more loaded net, and was dropped. The
first form of the group balance put its delay buffers ahead of a free leaf's
buffer, which also delayed the gates on that leaf, and overshot to 861 ps; a
group's delay now goes ahead of its own sinks when its leaf also clocks a
gate.

ECO trial on the extracted wires
--------------------------------

The func ECO with the group balance before its port-register balance, on the
routed top of that record (old tree), without the detailed route::

    clock groups before: 84 groups, 4502 sinks at 441.0 to 688.7 ps
    clock groups: 147 delay buffers, target 676.8 ps
    clock groups after: 84 groups, 4502 sinks at 626.3 to 690.0 ps
    port registers after: all 872 ..., earliest -5.2 ps, latest +16.3 ps from the mean

Setup -7.2 ps (1 endpoint), hold +5.8 ps, no slew or capacitance violation in
the flow's timing, where the same ECO without the group balance gave -0.2 ps,
+3.1 ps and port registers at -45.8 / +20.9 ps (record top-eco-balance). On
the old tree the target is the builder's late groups, so insertion stays at
about 690 ps there; the new tree starts about 50 ps earlier.

Open
----

- The tree of commit 0858dac is in the run of that commit (record to
  follow); the gate branches have been through global route only. The extracted wires moved the groups by
  up to 100 ps against the placement estimate on the old tree (the south
  root's long branches early); the ECO's pass is there for that remainder.
- Insertion: with the gate branches the read merge's gates at the north
  edge and the heads set the target at about 540 ps on the placement
  estimate; the extracted wires and the ECO's balance decide the final
  figure against the 595 ps limit.

.. image:: images/top-clock-groups.png
   :width: 600

Clock sinks of the top at SS on the placement estimate, coloured by arrival
from 430 ps (blue) through green to 660 ps (red), at the end of the tree
stage on the same placement: the flow at d1f94b3 (left), commit 0858dac
(middle) and the gates on branches of their own (right); heads as squares. Drawn by ``flow/lib/clock_map.py`` from ``flow/cde_top/clock_map.tcl``.
