Read ingress with a spare entry
===============================

Sign-off of release run 1.0 misses setup on ``m_axi_rready`` by 175.4 ps::

    fail output_setup/func/SS: -0.17544 ns (at least 0), u_head3/read_rready to m_axi_rready

The ready comes from the lower heads' ready flops. The path leaves
``u_head3``'s clock pin at 385.0 ps, the head's Liberty arc to ``read_rready``
takes 390.8 ps with 30.5 fF on the pin, three buffers carry it 250 um north in
171 ps, and the ID select and the port buffer add 154 ps. The 400 ps output
budget leaves 462 ps after the edge of ``m_axi_aclk``. Even at no load the arc
takes 327 ps, so neither a buffer at the head's pin nor a later forwarded clock
can close it (design review R16).

The change
----------

The ingress register got a spare entry behind it, and ``m_axi_rready``
became the inverse of the spare's valid flop. While the register is held, the
next beat waits in the spare, and the register loads from the spare when it
frees. Data, ID and last move with the entries, each entry behind its own
clock gate. A reviewer who had no part in the change worked the cases of the
plan through it (burst at the full rate, stalls of 1, 2 and 5 cycles,
interleaved heads, two 4-lane heads sharing the port, a core reset mid-burst,
the AXI4 rules) and found no loss, duplicate or reordering; the one fault
found is R17.

On the changed RTL, ``signoff run --only bench`` passed its 17 items with
8,000 pixels per 1,000 cycles, and ``--only mutants`` passed with the same 3
survivors as the release run. Synthesis gave 17,508 cells against 16,750.

Layouts
-------

Three top layouts were built with it in scratch runs at 3 threads, from the
floorplan to global route. Each stopped in the repair at global route, in the
first pass of setup repair, on a negative edge usage in the router near the
north ingress::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (415, 715) usage=65533 limit=3400
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (422, 706) usage=65534 limit=3300

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - forwarded clocks
     - setup before repair (flow's estimate)
     - end
   * - first
     - new
     - balanced to their registers
     - -168.1 ps
     - GRT-0229
   * - second
     - new
     - as in release run 1.0
     - -394.4 ps
     - GRT-0228
   * - third
     - as in release run 1.0
     - as in release run 1.0
     - -362.2 ps
     - GRT-0228

Runs with the released RTL passed the same stage on both grids (records
top-clock-forwarded and top-grid-analysis), so the change itself is what the
router trips over, at the north ingress where it adds 259 flops and their
select. Its setup before repair was dominated by hold buffers that the tree
stage put on the ``m_axi_rdata`` inputs (up to 20 on one bit). The cause of the
router fault was not traced then.

A fourth layout
---------------

Record top-forwarded-corners later found that the setup repair at global
route updates the routes as it goes and stops where an update fails, and
that with SS and FF loaded the flow saw every north and east port path about
120 ps worse than it is, which put the hold buffers on the ``m_axi_rdata``
inputs. With the flow of that record (reference pins in sessions of two
corners, forwarded clocks at their pins, guarded repair), the changed RTL was
synthesized again and taken from the floorplan to the end of global route in
a scratch run at 3 threads. The route had no overflow, the repair ran through,
and the endpoints that still failed in the flow's own timing were the output
stage's clock-gate enables behind ``m_axis_tready`` (-194.3 and -174.2 ps,
through four repair buffers between the port and its input buffer), the
descriptor gate (-15.5 ps) and ``output_valid`` (-8.2 ps). ``m_axi_rready``,
now driven from a flop beside the port, was not among them. The tree stage
put 3,089 hold buffers in and global route 1,160.

The change is adopted on that evidence. Its sign-off figures wait for the
next full run, and the ``m_axis_tready`` path, which passed at global route in
the layouts of the released RTL (+12.3 ps), is listed with them.
