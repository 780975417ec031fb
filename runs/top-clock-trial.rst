Top clock tree with a south root, trial at the clock-tree stage
================================================================

The clock-tree stage of the top flow, on the placed database of run
top-route-cf6f4bf, with the head views of run head-route-7bc2945, 6 to 8
threads, placement parasitics. In that run the register tree's only root
stood at the center of the cross and reached the south band last, so the
balance loop raised the heads to the top flops' mean of 589.7 ps.

The trial gives the flops and clock gates of the south band a root of their
own, fed by the trunk buffer where the trunk turns north, and balances each
root and the heads to the latest of them::

    balance: heads' flops at 442.9 ps, center root's at 567.8 ps, south root's at 408.0 ps
    ...
    balance: heads' flops at 556.6 ps, center root's at 554.2 ps, south root's at 560.9 ps

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - one root (run top-route-cf6f4bf)
     - two roots
   * - mean arrival after balancing
     - 589.7 ps
     - about 557 ps
   * - latest top flop
     - 723.8 ps (``csr_wdata[29]``)
     - 694.9 ps (``csr_wdata[29]``)
   * - a head's clock pin
     - 405.8 ps
     - 376.4 ps

Only 50 clock pins moved to the south root, most of them clock gates, and the
mean came down by about 33 ps. The latest flops are still the ``csr_wdata``
registers, which are not in the south band (the same 50 pins moved when the
south root took every clock pin below the band's top edge). Their clock path
was not traced in this trial. The first pass had its worst clock slew at the
root buffer of the register block's ``descriptor_clk`` gate, so a gated branch
that runs from the south band to all four heads is the likely cause, and a copy
of such a gate near each group of its flops the likely fix. The two-root tree
goes into the flow, and the whole top has not been routed with it yet.
