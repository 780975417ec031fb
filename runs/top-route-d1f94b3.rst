Top: channel-mouth keep-out, port-register balance and HB hold cells (commit d1f94b3)
=====================================================================================

This top takes the flow of commit d1f94b3: the rows under the mouths of the
head-to-strip channels removed, port registers moved off branch buffers in
the tree stage and balanced by clock gate at global route and in the ECO, hold
repair with the resizer's whole buffer list, and the ECO's route in a session
of its own (commit 1548ac6). It was built in a scratch build from the top's
synthesis of the full run at b75110f, with that run's head views; the stages
ran at 6 threads (floorplan, placement), 8 (tree, global route), 10 (detailed
route) and 12 (ECO onwards), so it does not repeat at one thread count, and
flat timing and the project's own checks were not run on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - this top
     - full run at b75110f
   * - floorplan
     - 29 rows cut under each channel mouth, (145.848, 50) to (160.688, 60)
       and (258.008, 50) to (272.848, 60) um
     - none
   * - placement
     - 22,926 cells, setup -0.3 ps
     - 22,912 cells, setup +5.6 ps
   * - tree
     - ``m_axis_tdata[173]``'s register moved from a branch net (560.7 ps)
       to a leaf of its group (592.1 ps); hold repair 1,498 endpoints with
       HB4xp67; 25,696 cells, setup +1.4 ps
     - 3,791 hold buffers (all BUFx2), 28,522 cells, setup +0.7 ps
   * - global route
     - no overflow, 907,506 um; setup -28.2 ps before repair and +7.7 ps
       after; 72 hold insertions (519 endpoints); 2,253 hold cells in all,
       2,251 of them HB4xp67
     - no overflow, 912,520 um; -20.8 -> +10.1 ps; 129 hold buffers;
       5,979 hold cells, all BUFx2
   * - detailed route
     - 1 marker after 20 iterations, 1 h 41 min at 10 threads (peak
       28.4 GB), 135,977 cells with fill
     - 34 markers, 2 h 28 min at 12 threads, 140,004 cells

The router's markers per iteration::

    iteration     0      1     2     3    4    5    6    7    8    9   10   11   12   13   14   15   16    17   18   19   20
    this run  16191   3921  3449   946  648  521  489  448  334  258  171  104  104   86   43   14    9     9    9    1    1
    b75110f   17794   4464  3958  1304  896  795  761  700  598  576  518  459  420  409  369  276  268  1112  145   52   34

The last marker is an M3 short between ``u_core_regs.u_entry_gate.enable``
and VDD at (143.46, 52.09) um, 2.4 um west of the keep-out under
``u_head2``'s channel mouth: the register band's corner is still the last
place to route, but the 21 markers that the full run left in the 42 um square
around the mouth are gone.

Port registers at global route
------------------------------

On the global router's parasitics, after the tree stage's move of
``m_axis_tdata[173]``::

    port registers before: u_read_merge.u_out_gate.u_icg        50 at 600.5 ps (599.7 to 601.1)
    port registers before: (free leaves)                        18 at 657.7 ps (645.8 to 660.4)
    port registers before: u_read_merge.u_beat_gate.u_icg      259 at 596.0 ps (592.7 to 599.5)
    port registers before: u_read_merge.u_spare_gate.u_icg     259 at 620.5 ps (617.0 to 625.2)
    port registers before: u_stream_output.u_out_gate.u_icg    281 at 596.5 ps (592.8 to 599.7)
    port registers before: all 867 at 605.0 ps, earliest -12.3 ps, latest +55.4 ps from the mean

No gate stood more than 10 ps before the mean, so global route added no delay;
the 18 registers on free leaves (the read merge's valid and grant flops, the
``read_error`` flops and ``output_valid``) stand 55 ps after the mean there.
In the full run the output stage's group stood 52 ps before the read merge's
at global route and 90 ps before it on the extracted wires, so the ECO's
balance on the extracted wires is the one that counts.

Hold cells
----------

With the whole buffer list, the hold repair takes HB4xp67 (0.378 x 0.27 um,
a delay cell) where it took BUFx2 (0.27 x 0.27 um) before, and the tree stage's 1,498 hold endpoints
cost 2,251 cells in place of the full run's 5,979 for 1,775. The top has
2,826 fewer cells after the tree (25,696 against 28,522). With the whole list
for the whole session, the tree stage's setup repair stopped on a signal 11
(in ``setupMoveSequence``), so the list is pruned again after each hold repair
(``repair_hold`` in flow/lib/setup.tcl).

Cells under ``u_head2``'s channel mouth
---------------------------------------

Cell area over bin area in 4 um bins of the placed top (per cent; the
channel runs from x = 151.85 to 154.69 um, the mouth is at y = 60 um, and
the keep-out covers x = 145.8 to 160.7 um, y = 50 to 60 um)::

    this top (keep-out)
    y \ x  120 124 128 132 136 140 144 148 152 156 160 164 168 172 176 180 184
    56       0   0   0  10  47  45  21   0   0   0   0   2   1   0   1   0   0
    52       0   0   0   0  30  89  43   0   0   0   0   0   0   0   0   0   0
    48       0   0   0   0   0  34  66  49  32   0   0   0   0   0   1   0   0
    44       0   0   0   0   0   2  21  73  67   0   0   0   0   0   0   0   0
    40       0   0   0   0   0   3   3   6  20   0   0   0   0   0   1   0   0

    full run at b75110f
    y \ x  120 124 128 132 136 140 144 148 152 156 160 164 168 172 176 180 184
    56       0   0   0   9  40  36  42  48  29   0   0   0   0   0   2   0   0
    52       0   0   0   0   8  49  48  61  57   0   0   2   0   3   1   0   0
    48       0   0   0   0   0  21  54  60  43   0   0   0   0   0   0   0   0
    44       0   0   0   0   0   0   9  27  16   0   0   2   0   0   0   0   0
    40       0   0   0   0   0   0   0   3  12   0   0   0   0   0   0   0   0

The register band's cells left the window but piled up against its west and
south edges, to 89% in the bin at x = 140 to 144 um, y = 52 to 56 um, and
the one marker left after detailed route lies in that bin. The keep-out
cleared the mouth; the pile at its edge is the next thing to spread, for
example with a density limit over a wider area in place of a hard window.

ECO
---

``flow/lib/eco.tcl`` (func pass) on the routed top, at 12 threads, 55
minutes. In the flow's extracted timing:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup (SS)
     - -88.6 ps, 123 endpoints, TNS -1,901.6 ps
     - -26.4 ps, 16 endpoints, TNS -160.8 ps
   * - hold (FF), scan enable free
     - -38.5 ps, 70 endpoints
     - +0.2 ps
   * - slew violations
     - 104
     - 13
   * - router markers
     - 1
     - 0

The slew repair inserted 83 buffers on 90 nets (no margin), the setup repair
resized 92 cells and added 6 buffers, and 74 cells moved off the macros. The
route did not stop on a pin without access; in its own session it went 5,450,
290, 143, 32, 20, 10, 10, 1, 1, 0 markers (47 minutes, peak 20.7 GB).

On the extracted wires the output stage's port registers stood 80 ps before
the read merge's beat registers, where global route had put them level::

    port registers before: u_read_merge.u_out_gate.u_icg        50 at 616.3 ps (615.6 to 617.0)
    port registers before: (free leaves)                        18 at 638.9 ps (585.4 to 650.0)
    port registers before: u_read_merge.u_beat_gate.u_icg      259 at 598.1 ps (594.4 to 601.1)
    port registers before: u_read_merge.u_spare_gate.u_icg     259 at 611.5 ps (608.0 to 615.2)
    port registers before: u_stream_output.u_out_gate.u_icg    281 at 517.9 ps (513.7 to 521.2)
    port registers before: all 867 at 578.0 ps, earliest -64.4 ps, latest +71.9 ps from the mean
    port registers after: u_stream_output.u_out_gate.u_icg    281 at 578.0 ps (573.8 to 581.3)
    port registers after: all 867 at 597.5 ps, earliest -23.8 ps, latest +53.4 ps from the mean

Three delay buffers ahead of the output stage's gate brought its registers to
within 19.5 ps of the mean. The 18 registers on free leaves are now the
latest, at up to +53.4 ps, and the hold repair that followed had 583
endpoints to mend (489 insertions), most of them into the delayed output
registers. Both the global router's parasitics and the tree stage's estimate
put the long branch of the south root east far later than the extracted wires
do (78 ps at global route on this top); the estimate's wire model is where
the spread comes from, and where it should be fixed.

Sign-off of the ECO's database
------------------------------

The final stage took the ECO's database (``TOP_FINAL_SOURCE=5_3_eco``), the
GDS was streamed by the Makefile's rule, and ``signoff run --only``
checked placement, macros, grid, routing, antenna, power, IR drop,
parasitics, corners, slack, clocks, the electrical rules and LVS (12 threads,
15 minutes)::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    OPEN  electrical   7 of 13 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  grid         11 of 11 items passed, 118 s
    PASS  corners      11 of 11 items passed, 119 s
    OPEN  slack        38 of 42 items passed, 119 s
    PASS  macros       15 of 15 items passed, 126 s
    OPEN  clocks       8 of 13 items passed, 389 s
    PASS  power        5 of 5 items passed, 453 s
    FAIL  lvs          7 of 8 items passed, 573 s
            fail pending/*: nothing fails under the pending row cde_top:lvs:*: remove the row
    FAIL  routing      6 of 7 items passed, 588 s
            fail pending/*: nothing fails under the pending row cde_top:routing:*: remove the row
    PASS  ir           4 of 4 items passed, 662 s

Routing and LVS pass in full: no marker, no short, no open; their pending rows
are removed. IR drop: VDD 1.32% (8.33 mV at a delay buffer of the register
tree), VSS 1.71% (10.8 mV at ``u_head3``'s clock buffer), VDDA 1.01%, VSSA
0.94%, against 2%. The open items::

    fail setup/func/SS: -0.026399 ns (at least 0), access_valid$_DFF_P_/QN to u_core_regs.g_background[1].u_background_gate.u_icg/ENA; 16 of 11347 endpoints miss, by 0.1608 ns in all
    fail hold/shift/SS: -0.079936 ns (at least 0), access_wdata[3]$_DFF_P_/QN to commit_mask[3]$_DFF_P_/D; 36 of 16038 endpoints miss, by 0.7673 ns in all
    fail hold/shift/TT: -0.096518 ns (at least 0), access_wdata[3]$_DFF_P_/QN to commit_mask[3]$_DFF_P_/D; 238 of 16038 endpoints miss, by 3.91 ns in all
    fail hold/shift/FF: -0.10847 ns (at least 0), access_wdata[3]$_DFF_P_/QN to commit_mask[3]$_DFF_P_/D; 429 of 16038 endpoints miss, by 10.24 ns in all
    fail port_skew/func/SS/clk_core: 0.072744 ns (at most 0.044445), epoch_swap[2]$_DFF_P_/CLK at 0.62, mean 0.5473; 16 of 872 port registers over
    fail slew/func/TT: 66.841 ps (at most 60), g_bank[7].u_channel.command_done$_DFF_P_/CLK; 2 of 4673 pins over
    fail slew/func/SS: 6 pins over; worst place16712/A 0.3691 ns (at most 0.32), place12395/Y 0.3553 ns (at most 0.32)
    fail slew/func/FF: 8 pins over; worst place16712/A 0.3699 ns (at most 0.32), u_stream_center.first_data[53]$_DFF_P_/SE 0.3247 ns (at most 0.32)

Hold passes in func at every corner. Against the ECO database of record
top-route-2e360d2: setup -9.0 -> -26.4 ps (a clock-gate enable of the
register block's background gates, fed from the register CDC's
``access_valid``), port-register skew 86.0 -> 72.7 ps with 16 registers over
in place of 282, clock-pin slew at TT 128.6 ps on 7 pins -> 66.8 ps on 2,
signal slew 13 -> 6 pins at SS, and hold in shift mode -64.8 -> -108.5 ps at
FF (429 endpoints), which the func pass does not see.

The 16 port registers over the limit are not all among those that the flow
balances: sign-off counts every register on a path from or to a port, 872
here, and the latest of them, ``epoch_swap[2]`` at 620.0 ps against a mean of
547.3 ps, is there because ``scan_in[17]`` reaches its scan input, which is
timed in func mode too. The flow's balance covers only the 867 registers at
the ports of the two forwarded clocks. Giving the balance sign-off's set of
registers is the next step for this item.

ECO shift pass
--------------

``ECO_MODE=shift`` (``make eco-top-shift``) on the ECO's database, at 6
threads, 49 minutes: with the shift constraints alone it found hold at
-108.5 ps at FF (300 endpoints in the flow's timing), repaired 362 endpoints
with 284 HB4xp67 cells (211 insertions, 68 of them moved beside their port
buffers), and rerouted 52 nets. Its route, in a session of its own, went
1,432, 69, 57, 2, 2, 0 markers in 42 minutes (peak 19.0 GB), where the trial
of record top-route-2e360d2 (BUFx2 cells, one session) diverged. In the
flow's timing hold then passed (+0.7 ps) with setup in shift mode at
+402.9 ps.

Sign-off of the final stage on that database (``FINAL_SOURCE=5_4_eco_shift``,
``--only routing,slack,clocks,electrical``)::

    fail setup/func/SS: -0.17379 ns (at least 0), access_address[9]$_DFF_P_/QN to u_reg_cdc.core_rdata[4]$_DFF_P_/D; 117 of 11347 endpoints miss, by 9.575 ns in all
    fail hold/func/FF: -0.009982 ns (at least 0), scan_in[17] to epoch_swap[2]$_DFF_P_/SI; 1 of 11159 endpoints miss, by 0.009982 ns in all
    fail hold/shift/FF: -0.015171 ns (at least 0), scan_in[17] to epoch_swap[2]$_DFF_P_/SI; 19 of 16038 endpoints miss, by 0.1594 ns in all

Hold in shift mode went from -108.5 to -15.2 ps (19 endpoints, all behind
``scan_in[17]``), and routing still passes (its pending row was still in the
scratch checkout, hence the request to remove it), but setup in func went
from -26.4 to -173.8 ps on 117 endpoints: the paths between the register
block and the core that miss hold in shift mode are crossings in func mode,
bounded there by a maximum delay, and the hold cells that the shift pass put
on them, in a session that loads only the shift constraints, break those
bounds. The shift pass therefore stays out of ``make signoff``. A pass that
sees both, for example the shift constraints plus the func crossings'
maximum delays loaded for the repair alone, is the next attempt.
