Head with spread stream pins, second full pass
==============================================

``make final-head abstract-head`` at commit 7bc2945 (8 threads), then
``signoff run signoff/cde_head.toml`` (4 threads). The run changed the head's
floorplan for the top's stream band and mended the misses of run
head-route-b78b114.

What changed
------------

The 281 stream pins stand evenly along the whole stream edge, from 2.03 to
148.76 um, on M5 tracks clear of the grid's straps, data bits in order with
the handshake, last and user bits in the middle. In the previous head they
took 29 to 115 um in the order that the pin placer chose. The stream output
region now spans the whole strip under the tile block. The stacked tile SRAMs
stand 2.16 um apart, and the M5 straps 3.6 um instead of 5.4 um.

The path from ``read_arready`` to ``read_arlen`` had 17 cells behind the 450 ps
input budget. The fetch generator now works out the next burst for both
outcomes of the handshake from flops, and ``read_arready`` only selects between
them. The top's measured paths to that pin (209 to 490 ps from the read merge's
grant flops, run top-route-first-pass) give no room to cut the budget instead.

``scan_enable`` is freed from its case analysis around ``buffer_ports`` and
every hold repair, so it gets a port buffer and its shift paths get hold
buffers. A first global route of this run left 5 SE pins at up to 327 ps of
slew, because the hold buffers loaded the enable tree after the last slew
repair::

    u_crc.state[18]$_DFF_P_/SE            320.00  326.87   -6.87 (VIOLATED)

That run was stopped in detailed routing, and slew is now repaired once more
after hold, with the enable free.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - b78b114
   * - clock tree (placement parasitics)
     - +2.2
     - -15.8
   * - global route, after repair
     - +10.1
     - -31.4
   * - final, sign-off, SS
     - +3.5
     - -17.4

Detailed routing went from 15,010 violations to 0 in nine iterations.

Sign-off
--------

SIGNOFF FAIL, and every failure but two is a row of the open items whose
check now passes (routing, IR, slack, clocks): those rows go.

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - b78b114
   * - setup, SS
     - +3.5 ps
     - -17.4 ps
   * - hold, worst (FF)
     - +3.6 ps
     - -6.1 ps func, -18.4 ps shift
   * - port-register skew
     - 26.8 ps (limit 44.4)
     - 56 ps
   * - clock-pin slew, TT
     - 46.7 ps (limit 60)
     - 41.5 ps
   * - static IR drop, VDD / VSS
     - 0.48% / 0.56% (share 1%)
     - 1.08% / 1.26%
   * - routing markers
     - 0
     - 2
   * - slew, SS
     - 71 pins over 320 ps, worst 370 ps
     - 29 pins, worst 345 ps
   * - port buffers
     - ``scan_out[0]`` has none
     - ``scan_enable`` had none
   * - cell area, power
     - 6,106.9 um2, 39.6 mW
     - 6,158.9 um2, 39.8 mW

The 71 slew misses are the loads of one net: ``place5846`` (BUFx24) drives 153
OA21 gates in the tile channel. The global-route estimate had passed it, and
the extracted wires give 370 ps. Slew and capacitance are now repaired with a
20% margin. ``scan_out[0]`` has no buffer because the scan stitching connects
each ``scan_out`` port to its chain's last flop after ``buffer_ports`` has run,
and that flop also drives logic. The stitching now puts a buffer of its own
before each ``scan_out`` port. Both fixes are in the next head run.

Bench, coverage, mutants, gate-level simulation, equivalence, LVS (traced to
the cells' pins), DRC, crossings and the power grid pass.

.. image:: images/head-final-7bc2945.png
   :width: 300
