Clock sinks far from their leaf
===============================

Tree stage of the top on the placement of full-run-f4494b0 (its
``3_place`` database and head views), flow of commit 957d1bc with this
change, 3 threads, scratch run b1. Figures at SS on the placement estimate
(clock wires on M5, as the tree stage estimates them).

Cause
-----

Sign-off of full-run-f4494b0 failed the clock-pin slew at TT on 3 pins,
worst 95.9 ps at ``u_stream_center.first_data[2]``. That flop is clocked by
``u_stream_west``'s output gate, and the tree builder hung it on that gate's
``clknet_leaf_13``, whose buffer stands at (60.3, 230.3) among the other 20
flops of the leaf; the flop itself stands at (150.3, 233.3), 93 um away. The
leaf's long branch also slowed the leaf's other sinks (``u_stream_center.owner``
at 101.3 ps on the estimate). The split of free leaves (commit 6486501) does
not reach a leaf behind a clock gate.

Fix
---

``rehang_far_sinks`` (``flow/cde_top/balance.tcl``), called in the tree stage
before the balance: a flop behind a gate that stands more than
``clock_leaf_span`` (40 um, the builder's cluster diameter) from its leaf's
driver moves to the leaf of the same gate whose driver is nearest to it, if
that one is nearer. The leaves of one gate share its subtree's depth.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (tree stage, SS, estimate)
     - full-run-f4494b0
     - b1
   * - sinks moved
     - none
     - 4: ``u_stream_center.first_data[2]`` 93.0 -> 7.6 um from its leaf's
       driver, ``center_data[150]`` 52.3 -> 8.4 um,
       ``g_bank[5].u_channel.signature[20]`` 43.2 -> 11.6 um,
       ``command_entry[33]`` 67.0 -> 64.5 um (one more,
       ``command_entry[38]``, 49.8 um, has no nearer leaf)
   * - worst register clock-pin slew
     - 101.3 ps (``u_stream_center.owner``), 83.8 ps (``first_data[2]``)
     - 47.5 ps (``m_axis_tdata[211]``)
   * - clock pins over 60 ps
     - 3
     - 0
   * - ``first_data[2]`` clock arrival
     - 588.0 ps
     - 559.4 ps (the move alone, on the same tree)
   * - setup worst slack after the stage
     - +7.0 ps
     - +4.7 ps
   * - clock groups after the balance
     - 514.2 to 578.3 ps, target 548.6 ps
     - 514.2 to 565.5 ps, target 548.6 ps

.. image:: images/top-far-sinks.png

Clock arrival at SS of the core tree's sinks at the end of the tree stage, blue
at 500 ps to red at 600 ps: left full-run-f4494b0, right b1. Drawn with
flow/lib/clock_map.py.

Seen beside it
--------------

At the end of the stage the output stage's two gates stand later in b1
(``u_stream_output`` out gate 585.5 ps against 566.9 ps, the red corner on the
right): the balance left them at 550.7 ps in both runs, and the buffers of
their gate branch then legalized up to 10 um apart from full-run-f4494b0's
(the gate's clock pin 466.5 ps against 458.7 ps). This run also carries the
forwarded clocks' 40 ps lead of commit 4523699, so the two ports got no
delay buffers at this stage (full-run-f4494b0: 2 and 1). Global route
balances the groups again; the next full run shows whether the gap stays.

The read port's lead
--------------------

A third run, b3, repeated b1 with a lead of 0 on both forwarded clocks (flow
of commit c462bce, 3 threads). The read port ``m_axi`` has 270 inputs and
its port clock aimed 40 ps early shortens their hold margin, which the tree
stage's hold repair paid for (its RSZ-0032 lines):

.. list-table::
   :header-rows: 1

   * - tree stage, hold repair
     - b1 (lead 40 ps on both ports)
     - b3 (lead 0 on both)
   * - hold buffers inserted
     - 2,583
     - 1,528
   * - of them on port nets
     - 226
     - 157

The stream port has 280 outputs and one input, so its lead stays for the
outputs' hold at FF, and the read port's lead is 0 since commit 18ba126
(``forwarded_clock_lead`` is set per clock). The output stage's gate stood as
late in b3 as in b1, so the lead is not what displaced its branch. b3's
global route finished, and its setup and group figures were not read before
the scratch build was lost with the machine, so the per-clock lead is judged
by the next full run.
