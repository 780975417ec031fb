Top clock tree: gated branches, trials at the clock-tree stage
==============================================================

The top's clock-tree stage, cut after the balance loop, on one placement of the
top built from the head views of run head-route-58af885 (written again with
the routed head's parasitics). SS, placement parasitics, 2 threads a trial.
The arrival of each top flop is sign-off's, midway between early and late, and
each flop is classed by its root (center of the cross or south band) and by
whether a clock gate stands between it and the root.

Cause
-----

In the flow of commit c9a6853 (with the builder's buffers already moved to
their loads and one branch driver for each head), the gated flops are much
later than the free ones on both roots:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - mean (ps)
     - range (ps)
   * - center root, free
     - 493
     - 396.7
     - 341.1 to 487.0
   * - center root, gated
     - 2,343
     - 512.2
     - 419.5 to 584.0
   * - south root, free
     - 38
     - 343.9
     - 331.5 to 422.2
   * - south root, gated
     - 1,356
     - 540.4
     - 412.6 to 622.2

Two things make a gated branch late. The placer keeps each clock gate beside
its enable logic, and 24 of the top's 40 gates stood 21 to 93 um from the
centroid of their flops (``u_core_regs.u_descriptor_gate`` 93 um, the stream
stage gates 42 to 87 um, the bank read gates up to 83 um), so every gated tree
started far from its flops. And the flow built the tree with
``-no_insertion_delay``, so the builder did not balance gated against free
branches. That option had been chosen when the far gates made the builder's
balancing cost 180 ps of delay ahead of the whole tree.

Two smaller faults showed on the way. The balance loop followed the latest
group after each delay, and since one delay step (about 20 ps) exceeds twice
the 10 ps tolerance, the groups took turns at being latest and climbed to
582 ps. And the heads' delay buffer drove all four head branches, 600 um of
wire on one net, with 208 ps of slew at the heads' buffers at global route.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - spread of all top flops
     - mean
     - center gated / free
     - south gated / free
     - heads' flops, balance loop
   * - as above (builder's balancing off)
     - 290.8 ps
     - 506.3 ps
     - 512.2 / 396.7 ps
     - 540.4 / 343.9 ps
     - 539.6 ps
   * - builder's balancing on
     - 276.8 ps
     - 566.8 ps
     - 540.3 / 543.7 ps
     - 618.8 / 637.6 ps
     - 583.0 ps
   * - gates moved to their flops
     - 275.0 ps
     - 548.4 ps
     - 548.8 / 435.4 ps
     - 599.6 / 377.4 ps
     - 582.2 ps
   * - both
     - 186.7 ps
     - 529.3 ps
     - 507.1 / 521.3 ps
     - 577.1 / 588.7 ps
     - 560.5 ps
   * - both, and an east root
     - 147.1 ps
     - 523.8 ps
     - 519.4 / 533.6 ps
     - 539.4 / 537.8 ps (east root 527.8 / 595.4 ps)
     - 573.5 ps
   * - both, an east root, and fences joined by a cell's center
     - 113.8 ps
     - 526.7 ps
     - 519.4 / 533.6 ps
     - 539.4 / 537.8 ps (east root 539.0 / 530.2 ps)
     - 573.5 ps

A trial with ``-balance_levels`` reached the same balance loop figures as the
first row and was not measured further. Commit cd8ddc7 takes the fourth row into
the flow: gates moved to their flops before the tree is built
(``recenter_clock_gates``), the builder's balancing on, the balance target
fixed at the latest group before any delay, and one driver for each head
branch at the center.

What remains
------------

In the fourth trial the latest flops were the free flops of the output stage
at the east end of the south band (``output_valid``,
``u_stream_output.skid_valid`` and ``m_axis_aresetn``, 651.1 ps) and the
center merge's stage (609.5 ps). The south root has only 38 free flops, spread
over 240 um of the band, and the builder hung those at the east end on a
repeater 132 um away, behind six delay buffers of its own that balance them
against the gated branches and twelve of the balance loop's. The earliest were
the read ingress's gated ``head_rdata`` flops at the north edge (464.4 ps).

The last trial gives the clock pins of the south band more than 60 um east of
the trunk's corner (the final merge's and the output stage's gates and free
flops, 7 pins) a root of their own at their centroid, fed from the corner like
the south root, and balances the three roots and the heads. The spread falls to
147.1 ps. The output stage's free flops are still the latest (623.8 ps),
because the builder's buffer that drives them was put on the boundary between
the final merge's fence and the output stage's, joined neither (a cell joins a
fence only when it lies wholly inside), and was legalized to the first free
site outside the band, 138 um west at (240.4, 60.2). With a cell joining the
fence that holds its center, the spread falls to 113.8 ps and the latest flop
to 590.5 ps (``epoch_start[3]``, a free flop of the center root beside the
lower heads), and the earliest are the ``head_rdata`` flops at 476.7 ps.

Against the limits, 113.8 ps is still over the 100 ps of skew, over the top's
flops alone and at placement parasitics, and the heads' flops come on top. The
forwarded clocks leave at about 467 ps (``m_axi_aclk``) and 483 ps
(``m_axis_aclk``), earlier than the port registers beside them.

The east root and the fence rule were then tried on a whole top to global
route, placed afresh with the heads of run head-route-415003c and with one more
change: a buffer at each head output whose net reaches more than 30 um (305
buffers), for ``m_axi_rready`` (below). On that placement the center root
started 94 ps later than in the second full run (648.4 against 554.4 ps before
any delay), so the balance loop brought every group to about 650 ps, and setup
at global route was worse (-551.1 ps on the center merge's ``center_data``,
-274.0 ps on ``m_axi_rready``, against -312.3 ps in the full run). None of the
three changes went into the flow, and the cause of the late center root was not
traced.

One scratch stage failed while a flow file was being edited in the checkout
that it ran from: OpenROAD reads its script while it runs it, and the stage
stopped on a line mixed from the old and the new file
(``invalid command name "repobal_connect"``). Stages now run only from a
checkout in which no file is being edited.
