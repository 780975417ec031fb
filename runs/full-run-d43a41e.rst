Full run at d43a41e
===================

``make NUM_THREADS=12 signoff`` from an empty ``build/`` on commit d43a41e,
the flow of release run 1.0 with the new top grid, the shift-mode register tree
and the second balance at global route. It started at 04:09 and stopped at
07:16 in the top's global route, so the top reached neither its detailed route
nor sign-off. The project's own checks then failed for want of the top's final
netlist and database, as they must.

The head
--------

The head signed off: ``SIGNOFF PASS cde_head: 28 passed``, setup +0.8 ps,
hold +6.8 ps, IR drop 0.56%, 8,000 pixels per 1,000 cycles. Its inputs are
those of release run 1.0, yet the two runs part at the head's global route
(the first timing after the route differs by up to 0.8 ps, and the repair
then finds 21 setup and 961 hold endpoints against 7 and 913). The routed
head came with 30 slew misses where the release's had none. In the ECO the
detailed router stopped once on a pin without access (DRT-1231), the stage
unrouted that net as it should, and the second route ended with 97 markers
(83 metal spacing, 10 shorts, 3 end-of-line keep-outs, 1 end-of-line spacing),
where the release's ended with none. Sign-off still passed routing, LVS and
DRC, but its DRC deck ran on 55 of the head's 272 windows, so the markers are
an open weakness, not a pass. The global router is therefore not repeatable at
12 threads on this machine, and the cause was not traced.

.. list-table::
   :header-rows: 1

   * - head stage
     - ended
     - figures
   * - synthesis, floorplan, placement
     - 04:15
     - 38,216 cells
   * - clock tree, global route
     - 04:24
     - setup +10.1 ps after repair (flow's estimate)
   * - detailed route
     - 05:02
     - 0 markers, peak 19.5 GB
   * - ECO
     - 06:01
     - 59 minutes (3 threads of scratch work beside it), setup +8.9 ps,
       hold +4.9 ps, 97 router markers
   * - views and sign-off
     - 06:30
     - SIGNOFF PASS

The top's stop
--------------

The top's clock stage ended at 06:43 and its global route had no overflow.
The repair after it then ran into the two faults of record
top-forwarded-corners. With SS and FF loaded together, every stream output
seemed to miss hold by up to 156 ps, because the generated clock
``m_axis_aclk`` took the SS latency in the FF check and its copy stood far
from its pin. Hold repair put 374 buffers into the output stage without
reaching its target, and the incremental route that closes the repair then
stopped on congestion::

    [INFO RSZ-0046] Found 460 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -156.104 | -44664.008 | m_axis_tdata[220]
        final |       0 |     374 |            0 |    +0.0% | -143.136 | -41993.094 | m_axis_tdata[30]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 70 GRT-0116

The same flow had passed this stage from a placement made at 3 threads (record
top-clock-forwarded), where hold repair added 115 buffers. At 12 threads the
placement differs, and so did the size of the false misses.

What followed
-------------

The flow of record top-forwarded-corners removes both causes. From this run's
top placement, at 12 threads, its clock stage and global route were run again
in scratch (figures in that record). A new full run is the next step.
