Top epoch sequencer out of the register band
============================================

Scratch runs of the top's floorplan, placement, tree stage and global route
on the synthesized netlist and head views of run full-run-0858dac, with the
flow of commit f4494b0 (gate branches of record top-clock-groups included)
and the change below, at SS, 3 threads.

Cause
-----

In full-run-0858dac the top's worst setup path at sign-off ran from
``u_head0/epoch_busy`` to ``head_epoch[22]`` (-32.8 ps at SS, 35 endpoints
on the same term), and it was already the worst at placement (-18.2 ps to
``epoch_start[0]``, ideal clocks). The start term of the epoch sequencer
joins the four heads' busy flags with the pending, launched and clear masks
and enables its 60 flops. The register region's pattern ``u_epoch_seq.*``
fenced the eight flops that keep those names after synthesis
(``u_epoch_seq.launched`` and ``u_epoch_seq.dirty``) into the register band
at the south edge, and the term followed them. On the final database of that
run the path went::

    u_head0/epoch_busy pin        (151.8, 273.0) um
    place16493  BUFx12f           (177.2, 175.8)
    _15746_     INVx4             (177.2,  67.0)
    _22329_ ... _22360_ (term)    (178-179, 66-74)
    place12225  BUFx10            (179.0,  74.0)
    slew_net12224_19573  BUFx6f   (179.0, 188.7)
    head_epoch[22]                (177.4, 202.5)

about 370 um of wire for a path between points 75 um apart, with 48, 42 and
111 ps of wire delay on three of its nets (ECO's input report).

Change
------

``u_epoch_seq.*`` leaves the register region (flow/cde_top/setup.tcl). The
sequencer's flops are free, and the placer puts them and the term between the
heads' busy pins and the flops that they feed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - full-run-0858dac (fenced)
     - this change (scratch)
   * - placement: WNS, TNS
     - -18.2 ps (``epoch_start[0]``), -33.1 ps
     - +2.0 ps, 0
   * - placement: worst path through u_head0/epoch_busy
     - -18.2 ps
     - +14.9 ps (to ``tiles_y[10]``); through the other heads' busy
       pins +2.0, +90.3 and +34.0 ps
   * - tree stage: clock groups
     - not comparable (no gate branches)
     - 87 groups, sinks 509.2 to 556.7 ps (means 528.6 to 550.1 ps), 392
       delay buffers, target 538.5 ps
   * - tree stage: hold repair
     - 993 buffers
     - 1,372 buffers (2,802 endpoints, worst -65.9 ps at
       ``u_read_merge.spare_data[178]``); setup -11.7 ps after it
       (``m_axis_tdata[198]``)
   * - global route
     - no overflow, 906,937 um, +3.3 ps after repair
     - no overflow, 913,202 um; -62.4 ps before repair (``m_axis_tdata[231]``,
       the output stage), +5.9 ps after it; roots and gate branches at
       560.5 to 592.6 ps and the heads at 557.7 ps on the router's
       parasitics, port registers within -11.4/+16.6 ps of their mean

The tree stage's and the global route's figures include the gate branches of
commit 4fce437, which full-run-0858dac did not have, so only the placement
compares the change alone; the hold buffers rose with the gate branches in
the trials of record top-clock-groups too (1,101 to 1,172).

The epoch paths no longer lead at any stage; the output stage's paths lead
before the global route's repair, which mends them.

.. image:: images/top-epoch-place.png

Epoch sequencer at placement, before (left, full-run-0858dac) and after
(right, this change): the heads' busy pins (blue squares), the logic in the
fan-in of the sequencer's flops (green) and its flops (red), on the 419.04 x
413.37 um die. Drawn with flow/lib/clock_map.py from a dump of the cell
positions.

Not yet run
-----------

Detailed route, ECO and sign-off of this change: the next full run.
