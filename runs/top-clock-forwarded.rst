Top clock: forwarded clocks and the shift-mode register tree
============================================================

Sign-off of run top-route-415003c found two clock faults behind its worst
misses. ``m_axi_aclk`` and ``m_axis_aclk`` left the tree 70 and 64 ps ahead of
their port registers' mean, which the north outputs lost from their 400 ps
budget (``m_axi_rready`` -175.4 ps). In shift mode the register flops were
clocked about 350 ps after the core's, so hold in shift mode missed by
293.1 ps (``scan_enable`` to the SE pins, and the register crossing's read
data). This record checks the fixes on the placement of that run, at the
clock-tree stage and at global route, in scratch runs at 3 threads.

Causes
------

The forwarded clocks hang on a copy of the ungated leaf nearest their port.
The port registers sit behind clock gates and deeper branches, so an ungated
leaf is early. The copy for ``m_axis_aclk`` was also placed at the pin itself,
partly outside the core. It joined no fence and was legalized 178 um west and
55 um north of the pin::

    [INFO DPL-0035]  clkbuf_m_axis_aclk
    [ERROR DPL-0036] Detailed placement failed.
    detailed placement at 60 um: DPL-0036

Its wire to the pin then had 193 ps of slew flat, and the placement estimate
put the port 114 ps after its registers while the routed layout put it 64 ps
before them.

The register clock mux is synthesized into an AND2 and an AO21. The tree
builder took the AND2's core clock input for a sink, hung it on a leaf of the
south root and put 11 delay buffers (200 ps) ahead of it::

    21.8  538.9 ^ delaybuf_0_clk_core17100/Y (BUFx16f_ASAP7_75t_SL)
    ...
    17.7  717.0 ^ delaybuf_10_clk_core17110/Y (BUFx16f_ASAP7_75t_SL)
    29.7  746.7 ^ _26210_/Y (AND2x2_ASAP7_75t_L)

Fixes
-----

* In the trials below, the forwarded clock's copy stood 3 um inside the core
  beside its pin, and delay buffers went ahead of it until the port was within
  10 ps of the mean arrival of its port registers, on placement parasitics
  after the tree and again on the global router's. Both were taken out again,
  see the last section.
* The mux's core input is taken off before the tree is built and hung on the
  trunk where it turns north, with delay buffers ahead of it until, with
  ``test_mode`` set, the register flops reach the balance target
  (``flow/cde_top/clock.tcl``).
* The flow also balances its roots again on the global router's parasitics
  (``rebalance_clock_roots`` in ``flow/cde_top/balance.tcl``): while the
  latest group is more than 10 ps after the earliest and has a delay buffer
  ahead of it, that buffer is taken out. It took one or two of the south
  root's delay buffers out in these runs.
* The resizer's ``insert_buffer``, which the trials used for the forwarded
  clocks' delay buffers, crashed in the detailed placer (signal 8 in
  ``dpl::Opendp::pointOffMacro``) when given a location, or when the placer
  had not run in the session.

Figures
-------

At the clock-tree stage, with placement parasitics at SS, from the placement
of run top-route-415003c, with all three fixes and the balance of the
forwarded clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - run top-route-415003c
     - trial
   * - ``m_axi_aclk`` port, its 323 port registers (ps)
     - 602.3, 666.3
     - 674.6, 672.9
   * - ``m_axis_aclk`` port, its 284 port registers (ps)
     - 775.5, 661.4
     - 629.6, 624.8
   * - register flops and core flops with ``test_mode`` set (ps)
     - 1068.2, 721.1
     - 687.1, 714.0
   * - shift-mode hold (ps)
     - -381.9
     - -13.6
   * - func setup (ps), worst endpoint ``m_axi_rready``
     - -203.4
     - -143.5
   * - hold buffers at the clock-tree stage
     - 4,560
     - 4,933

At global route, after the flow's repair, the worst setup was -270.2 ps with a
TNS of -483.0 ps, against -311.0 and -461.1 ps in run top-route-415003c, and
the worst ``m_axis`` output passed by 9.9 ps instead of failing by 21.2 ps.
``m_axi_rready`` stays the worst endpoint, because its path from the lower
heads is too long for the budget with either clock (design review R16, record
top-read-ingress).

Forwarded clocks at their registers' mean
-----------------------------------------

A full placement with the read ingress change of record top-read-ingress and
the new power grid was also built with the balance. The ports reached their
registers' mean (600.9 and 610.8 ps, 587.2 and 594.3 ps at global route), but
the inputs, with a minimum input delay of 0 from the clock pin, then needed
hold buffers on every bit. The clock-tree stage left 2,160 hold endpoints
(RSZ-0064), and its hold buffers went onto the ``m_axi_rvalid`` path, whose
setup fell to -168.1 ps. The balance is therefore left out, and the ports run
ahead of their registers as in release run 1.0. A trial with the copy moved
3 um inside the core, without the balance, put ``m_axis_aclk`` 310 ps ahead of
its registers at global route (90 ps at the placement estimate, a difference
that was not traced), so the copy stays at the pin.

The flow as adopted
-------------------

A full run from the floorplan to global route with the released RTL, the new
power grid, the shift-mode register tree and the balance on the router's
parasitics (at 3 threads, in scratch):

.. list-table::
   :header-rows: 1

   * - figure
     - release run 1.0
     - adopted flow
   * - shift-mode hold after the tree, placement parasitics (ps)
     - -381.9
     - -13.5
   * - register flops and core flops with ``test_mode`` set (ps)
     - 1068.2, 721.1
     - 687.1, 713.5
   * - hold buffers at the tree stage
     - 4,560
     - 5,177
   * - setup after the repair at global route (ps), worst endpoint
     - -311.0, ``m_axi_rready``
     - -306.2, ``m_axi_rready``
   * - TNS after the repair at global route (ps)
     - -461.1
     - -558.0
   * - worst core endpoint at global route (ps)
     - -49.8, descriptor gate's enable
     - -45.6, ``read_error[0]``
   * - worst ``m_axis`` output at global route (ps)
     - -21.2
     - +10.3

Not checked
-----------

These runs went to global route only, and the adopted flow's detailed route
and sign-off figures are open. The delay buffers ahead of the mux are sized on
the placement estimate and are not balanced again after global route. The
hold buffers did not fall, because they come from the spread of the top's
flops, not from these two faults. The slew of 193 ps at the ``m_axis_aclk``
pin, whose buffer the legalizer moves far from the pin, is not fixed.
