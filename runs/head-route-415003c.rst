Head signed off, commit 415003c
===============================

The head of the second full run: ``make NUM_THREADS=12 signoff`` from an empty
``build/`` on commit cd8ddc7, which stopped in the head's ECO stage, and the
same command again on commit 415003c, which changes only the ECO stage. The
second command kept every stage up to the detailed route, whose inputs had the
same content, and ran from the ECO on. The head's sign-off ran beside the top's
build, and a second run with ``--record`` followed once the three head rows of
the open items were removed.

.. image:: images/head-final-415003c.png
   :width: 300

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis to placement
     - 3 min
     - 38,216 cells, 6,932 flops
   * - clock tree and repair
     - 2 min
     - 6,079.0 um2 of cells, 52.2%, 19 tree buffers moved to their loads
   * - global route and repair
     - 5 min
     - setup +4.5 ps (flow's estimate), no overflow
   * - detailed route
     - 31 min
     - 0 markers
   * - ECO
     - 31 min
     - 18 hold buffers, 3 cells resized, one reroute for pin access
   * - final, GDS, three timing views
     - 3 min
     -

The ECO stage measured the routed head with extracted parasitics before and
after its repair (``reports/5_3_eco_before_figures.rpt``,
``reports/5_3_eco_figures.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup worst slack
     - +0.2 ps
     - +10.1 ps
   * - hold worst slack, scan_enable held and free
     - +1.0 / +0.9 ps
     - +6.4 / +6.4 ps
   * - slew, capacitance
     - 0 / 0
     - 0 / 0
   * - router markers
     - 0
     - 0

In its first try on commit cd8ddc7 the stage stopped as the detailed route
started::

    [ERROR DRT-1231] Pin live_rect\[341\]$_DFF_P_/SE does not have access point

That flop was not touched by the ECO. Commit 415003c unroutes the net of such a
pin and routes again, and the second try went through::

    eco: net6392 unrouted for the access to live_rect\[341\]$_DFF_P_/SE
    [INFO DRT-0199]   Number of violations = 0.
    eco: run time 31 min

Sign-off
--------

The run inside ``make signoff`` read the open items as they stood, with rows
for setup and for the port-register skew. Both checks passed, and sign-off
failed on those rows alone::

    FAIL  slack        36 of 37 items passed, 137 s
            fail pending/setup/func/SS: nothing fails under the pending row cde_head:slack:setup/func/SS: remove the row
    FAIL  clocks       10 of 11 items passed, 464 s
            fail pending/port_skew/*: nothing fails under the pending row cde_head:clocks:port_skew/*: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cde_head (not signed off): 25 passed; failed: slack, clocks; open: record; ...

Every other check passed, IR drop, DRC, LVS and the gate-level simulation
included. The three head rows were then removed and sign-off run again on the
same databases with ``--record`` (4 threads), which writes the head's row of
``runs/signoff.csv``.

The second run's verdict::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cde_head: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - limit
     - this run
     - run head-route-58af885
   * - setup, func SS
     - 0
     - +3.1 ps
     - -12.1 ps
   * - hold, worst (func and shift FF)
     - 0
     - +7.3 ps
     - +0.7 ps
   * - port-register skew, SS
     - 44.4 ps
     - 22.9 ps
     - 54.0 ps
   * - clock skew, insertion, clock-pin slew
     -
     - 36.0 ps, 192.0 ps, 35.3 ps
     -
   * - static IR drop
     - 1% (the head's share)
     - 0.55%
     - 0.57%
   * - DRC, router markers
     - none beyond a stock block's
     - 0, 0
     - 0, 0
   * - cell area, utilization
     - 53%
     - 6,113.0 um2, 52.3%
     - 6,140.6 um2
   * - power (workload activity)
     -
     - 39.6 mW
     - 39.7 mW

The port-register skew, which missed in run head-route-58af885 (54.0 ps), now
passes. The clock-tree stage moved the four level-4 buffers and the level-3
buffers that the builder had legalized to the far side of the tile SRAMs
(record head-clock-recenter).
