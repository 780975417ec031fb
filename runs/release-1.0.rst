Release run 1.0, commit c8cba32
===============================

``make NUM_THREADS=12 signoff`` from an empty ``build/`` on commit c8cba32,
started at 20:53 and run to its end without a stop or a restart. It rebuilt
both levels from the committed files, the head's ECO stage included, ran
``signoff`` on both levels and then every project check with its deliberate
failure. Scratch runs of up to six threads ran beside it, which changes its
wall time but none of its figures.

The head signs off. The top does not: ``signoff`` gives SIGNOFF OPEN with the
same seven open checks and the same figures as run top-route-415003c, whose
flow and RTL content it shares (the commits between changed documents,
records and ``signoff/pending`` only), and the layout picture is the same
file, byte for byte.

.. image:: images/top-final-release-1.0.png
   :width: 300

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - head synthesis to global route
     - 21:05
     - 38,216 cells, 6,932 flops; 52.3% after the tree
   * - head detailed route
     - 21:43
     - 0 markers
   * - head ECO stage
     - 22:19
     - setup +10.1 ps, hold +6.4 ps on extracted wires
   * - head final, views
     - 22:24
     - GDS, LEF and Liberty at SS, TT and FF
   * - head sign-off (beside the top's build)
     - 22:39
     - SIGNOFF PASS
   * - top synthesis to clock tree
     - 22:48
     - 16,750 cells, 4,413 flops
   * - top global route and repair
     - 23:09
     - no overflow, setup -311.0 ps after repair (flow's estimate)
   * - top detailed route, 20 iterations
     - 01:49
     - 63 markers, 158 minutes, peak 26.9 GB
   * - top final, GDS
     - 01:50
     -
   * - top sign-off
     - 02:31
     - SIGNOFF OPEN
   * - project checks and their faults
     - 03:18
     - see below

Verdicts
--------

::

    SIGNOFF PASS cde_head: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN cde_top (not signed off): 23 passed; open: routing, ir, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The top's open checks, each against the row of ``signoff/pending`` that names
it::

    fail setup/func/SS: -0.049752 ns (at least 0), u_head1/epoch_busy to u_core_regs.u_descriptor_gate.u_icg/ENA; 101 of 10826 endpoints miss
    fail output_setup/func/SS: -0.17544 ns (at least 0), u_head3/read_rready to m_axi_rready
    fail hold/func/FF: -0.023524 ns (at least 0), u_epoch_seq.dirty[0]$_DFF_P_/QN to epoch_swap[0]$_DFF_P_/D; 22 of 10638 endpoints miss
    fail hold/shift/SS: -0.29306 ns (at least 0), scan_enable to access_wdata[10]$_DFF_P_/SE; 264 of 15256 endpoints miss
    fail port_skew/func/SS/clk_core: 0.094862 ns (at most 0.044445), u_stream_output.skid_valid$_DFF_P_/CLK at 0.6283, mean 0.5335
    fail slew/func/TT: 183 ps (at most 60), u_stream_output.skid_valid$_DFF_P_/CLK; 29 of 4413 pins over
    fail slew/func/SS: 137 pins over; worst place12758/A 0.4213 ns (at most 0.32)
    fail shorts: 3 shorts: VDD to _02018_ to _02183_ to _03335_, VSS to _00307_ to _00675_ to _02562_, _04590_ to _10745_
    fail drop/VDD: 13.987 % (at most 2), 88.1 mV at u_head1 (342.264, 321.585)
    fail drop/VSS: 15.04 % (at most 2), 94.7 mV at u_head2 (76.464, 144.039)
    fail rules/Short/M3: 41 in routing/violations.txt
    error run: runs/signoff.csv has no row for cde_top: run once with --record, and commit it

The head's figures, as recorded in ``runs/signoff.csv``::

    setup_slack_ns=0.003058 hold_slack_ns=0.0073 power_mw=39.617 cell_area_um2=6113 synth_cells=38216

Project checks
--------------

``make signoff`` ended at 03:18 with exit status 2, after 6 hours and 25
minutes, because the top does not sign off and flat timing fails.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - its fault input
   * - ``flat-timing``
     - fails 17 of 36 items: setup -200.8 ps at SS, hold -23.5 ps at FF and
       -311.1 ps in shift at SS, insertion 666.7 ps and skew 163.8 ps at SS,
       clock slew 192.7 ps at the ``m_axis_aclk`` pin
     - rejected (period, slew, weak head clock buffer)
   * - ``check-layout``
     - passes all 14 items, the PLL keep-out in full, VDDA 0.43%, VSSA 0.41%
     - rejected every damaged copy
   * - ``scan-shift-sim``
     - 21 passed, 0 failed (all 20 chains and the asynchronous pins)
     - rejected, 21 items failed
   * - ``reset-x-sim``
     - 17 passed, 0 failed
     - rejected, 2 items failed
   * - ``check-lookup-latency``
     - 7 cycles against 8, and the table bench
     - rejected, 9 cycles
   * - ``check-lock-fanout``
     - passes
     - rejected, 4 items failed

Every figure above equals run top-route-415003c's.

Not done
--------

``runs/signoff.csv`` has no row for the top, since the top does not sign off.
The top's ECO stage did not run (its final stage takes the routed database),
so its hold and slew misses were not repaired on the routed database.
