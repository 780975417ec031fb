Top of the second full run, commit 415003c
==========================================

The top of the second full ``make NUM_THREADS=12 signoff`` (commit cd8ddc7,
resumed at 415003c after the head's ECO fix, record head-route-415003c), built
from the views of the head that signed off there. It is the first top with the
clock gates moved to their flops, the builder's own balancing of gated against
free branches, the builder's buffers moved to their loads and one branch driver
per head.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis, floorplan
     - 1 min
     - 16,750 cells, 4,413 flops, 40 clock gates
   * - placement
     - 18 min
     - 22,720 cells, 3,460.1 um2
   * - clock tree and repair
     - 5 min
     - 27,977 cells, 3,955.4 um2 (11,138 buffers, hold buffers among them)
   * - global route and repair
     - 19 min
     - no overflow (14.7% of the tracks used), setup -312.3 ps, TNS -2,260.2 ps
       (flow's estimate)

Clock tree
----------

The balance loop, with the target held at the latest group before any delay,
stopped with the heads' flops at 547.2 ps, the center root's at 548.1 ps and
the south root's at 556.0 ps (means, placement parasitics). Over all the top's
flops, sign-off's midway arrivals on the stage's database (SS, placement
parasitics) spread from 565.7 to 727.8 ps, mean 610.6 ps:

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - mean (ps)
     - range (ps)
   * - center root, free
     - 492
     - 601.8
     - 565.7 to 683.3
   * - center root, gated
     - 2,503
     - 603.1
     - 566.1 to 643.8
   * - south root, free
     - 39
     - 634.5
     - 620.3 to 727.8
   * - south root, gated
     - 1,196
     - 629.2
     - 588.2 to 663.2

Gated and free flops are now level on each root (115 ps apart on the center
root before). The spread of 162 ps and the latest flops, the output stage's
free flops at the east end of the south band (``m_axis_aresetn`` 727.8 ps,
``output_valid`` 701.5 ps), are the causes that record top-clock-gates found.
The mean is already over the 595 ps insertion limit, before the heads' flops
are counted with it.

Setup at global route
---------------------

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ps)
   * - ``m_axi_aclk``
     - ``m_axi_rready``
     - -312.3
   * - ``m_axi_aclk``
     - ``m_axi_araddr[3]``
     - -118.5
   * - ``m_axis_aclk``
     - ``m_axis_tdata[125]``
     - -112.1
   * - ``clk_core``
     - ``u_stream_center.first_data[187]``
     - -97.0

``m_axi_rready`` is a head's FIFO flop through its ``read_rready`` pin, the
wire to the north edge and the ready merge. In the top of a scratch run at
global route (views of run head-route-58af885) ``u_head3/read_rready`` took
399.9 ps from the head's clock pin, because the net loaded the head's output
with 31.7 fF where its budget assumes 10 fF, and ``m_axi_aclk`` left the tree
earlier than the heads' flops. After repair the stage's report still lists
296 pins over the 320 ps slew limit, up to 873.7 ps at ``_18184_/B``.
