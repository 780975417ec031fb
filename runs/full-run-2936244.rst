Clean run at 2936244 (TABLE_CMD mend, per-clock lead)
====================================================

``make NUM_THREADS=12 signoff`` on a clean clone of commit 2936244 with an
empty ``build/``, started 22:09 on 2026-12-29. Beside it ran CI (3 threads)
and scratch runs at 2 to 3 threads (records head-view-inputs). The clone had
no shared folder beside it, so sign-off's lock check was not applicable in
this run; ``signoff lock`` passes on the checkout. The commit carries the
register block's ``TABLE_CMD`` operation 2 refusal (a top RTL change, timed
here) and the forwarded clocks' lead set per clock (0 ps on the read port,
40 ps on the stream port), on top of the flow of full-run-d67df7a.

Head: ``SIGNOFF PASS cde_head`` (27 passed; setup +3.3 ps, hold +7.6 ps);
its ECO figures (+9.7 ps, +7.6 ps, 0 markers) repeat full-run-d67df7a's.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage (ended)
     - figures
   * - placement (23:41)
     - setup +5.2 ps after repair
   * - tree (23:56)
     - 9 far sinks moved to a nearer leaf of their gate; groups 249.0 to
       545.1 ps before the balance, 510.8 to 563.0 ps after it (425 delay
       buffers, target 545.1 ps); ``m_axi_aclk`` 2 delay buffers,
       ``m_axis_aclk`` 1; 2,474 hold buffers (2,624 endpoints); setup +8.5 ps
   * - global route (00:03)
     - no overflow, 926,950 um; roots and gate branches at 568.9 to
       600.2 ps on the router's parasitics (latest the output stage's out
       gate), heads 568.7 ps; ``m_axi_aclk`` 568.8 ps (its registers
       574.9 ps), ``m_axis_aclk`` 559.0 ps (registers 599.9 ps, target
       559.9 ps); setup -25.7 ps before repair, +3.1 ps after, 174 hold
       buffers
   * - detailed route (01:24)
     - 0 markers, 1 h 18 min, peak 22.7 GB
   * - func ECO (02:02)
     - groups on the extracted wires 513.6 to 622.5 ps, balanced to 578.1 to
       630.6 ps (106 delay buffers, target 622.5 ps);
       ``m_axi_aclk`` 595.1 ps (registers 615.0 ps), ``m_axis_aclk``
       573.7 ps after 3 delay buffers (target 572.1 ps); flow's timing:
       setup -37.1 -> -62.9 ps, hold -20.0 -> -5.2 ps, 2 slew pins, 139
       hold buffers, 0 markers
   * - shift pass
     - shift hold -133.1 -> -9.0 ps (178 -> 2 endpoints), 0 slew pins,
       0 markers

Sign-off of the top
-------------------

``SIGNOFF FAIL cde_top``: 24 passed; failed: IR drop, and clocks and
electrical only because their pending rows no longer had a failure under
them; open: slack, record. Passed: size, placement, structure, crossings,
design, parasitics, corners, equivalence, grid, RTL, bench, constrained,
exceptions, SDC, coverage, macros, routing, power, LVS, gate simulation,
mutants (the 3 known survivors), DRC, levels and goals. Clocks (clock-pin
slew, port-register skew, insertion) and electrical (slew, capacitance) pass
for the first time at the top, and the stream port's output hold passes.

- setup -62.9 ps at SS in func (13 endpoints, -200.7 ps in all):
  ``g_bank[3].u_channel.signature[19]`` to ``u_bank3.u_mem/ce_in``. The
  flop's output drives an HB4xp67 hold buffer (191.8 ps with 11.2 fF of
  wire and load) ahead of the fork to the SRAM's data and enable logic, and
  the SRAM's clock stands 81 ps ahead of the flop's under the derates
  (626.6 ps launch, 545.1 ps capture, 31.3 ps of reconvergence credit).
  Next the core reset flop to the bank channels' ``clear_all`` and
  ``verdict_valid``, -29.1 ps;
- hold -2.8 ps at FF in func and shift (``bank_row[9]`` to
  ``g_bank[3].u_channel.signature[31]/SI``), -3.9 ps at SS in shift
  (``scan_enable`` to ``access_wdata[9]/SE``), 1 endpoint each;
- IR drop VDD 2.94% (18.5 mV at a gate branch buffer of ``g_bank[5]``,
  (213.7, 235.7) um), VSS 3.63% (22.9 mV at (177.8, 238.7) um), against 2%.

The new ``TABLE_CMD`` term is timed: the worst path through the heads'
``epoch_busy`` pins runs from ``u_head0`` through the register decode to
``g_bank[0].u_channel.command_request`` at +11.9 ps (OpenSTA on the final
database with sign-off's SS parasitics, func constraints).

IR drop
-------

The drop gathers at the clock hub in the stream band between the head rows.
Worst VDD drop in 30 um bins (mV, rows by y from the top of the die; bins
without rail taps shown as dots):

::

   y 390    1    2    3    2    3    5    6    6    5    4    5    5    4    3
   y 240    .    .    .    .    .    4    3    3    4    .    .    .    .    .
   y 210    1    1    3    3    4   14   16   19    6    5    4    5    3    1
   y 180    .    .    .    .    .    4    5    3    2    .    .    .    .    .
   y  30    .    .    5    1    4    3    3    4    7    4    4    4    5    4

In that band, x 150 to 240 um and y 205 to 245 um, stand 78 BUFx16f, 44 BUFx8
and 216 BUFx4 clock cells: the core roots, the gate branches that each start
at the root since commit 4fce437, and the balance's delay buffers ahead of
them. They draw about 2.0 mW of the top's 11.8 mW of standard cells (power
from sign-off's per-instance report, placed by the final database). The drop
passed in full-run-0858dac, before the gate branches, and failed in
full-run-d67df7a (2.96%, 3.42%). The fix belongs to the tree: delay buffers
placed at their groups rather than at the root, and the branches' first
buffers spread along the trunk.

Weakness seen in the ECO
------------------------

After the slew buffer that the func ECO put ahead of 13 loads of
``net16513`` (the scan enable), the next read of its remapped parasitics
named pins of that buffer on ``net16513`` and OpenSTA dropped those nodes
(STA-1651, 8 lines). The net is held constant in func, so the ECO's timing
did not change, but the parasitics of changed nets are not refreshed after
that repair; sign-off extracts its own.

Flat timing and the project's checks
------------------------------------

- setup -99.6 ps at SS in func (122 endpoints), ``access_wdata[13]`` to
  ``u_head1``'s descriptor SRAM (the heads' input slew, records
  top-head-pin-slew and head-view-inputs); TT and FF setup met;
- hold -2.8 ps at FF in func (1 endpoint), -6.1 ps at FF in shift (28
  endpoints); SS and TT hold met in both modes;
- insertion 678.1 ps at SS (``tiles_x[3]``), 545.2 ps at TT, 482.9 ps at FF
  (limit 595 ps);
- skew passes at every corner: 96.8 ps at SS, 91.5 ps at TT, 98.2 ps at FF
  (111.9 ps at SS in full-run-f4494b0);
- clock slew 121.8 ps at SS at ``clkbuf_u_head3/A``, 38 pins over 80 ps.

The project's other checks passed on this run's layouts: the layout check
(utilization 52.34%, SLVT shares 1.4%, 4.5% and 1.9%, aspect 1.014,
channels 11.992 um at most, PLL keep-out in full, VDDA 0.43% and VSSA 0.41%
drop), the scan shift (21 of 21), the reset X check (17 of 17), the lookup
latency (7 cycles) and the lock fan-out, and each rejected its broken input.
make ended at 03:31 with exit 2 (the top's sign-off and flat timing fail).

With the pending rows of commit 8327ac9, sign-off's clocks, electrical, IR
drop and slack checks run again on this run's top (``--only``, 3 threads)
give clocks and electrical PASS and IR drop and slack OPEN, so a whole run of
the top would now end SIGNOFF OPEN.

.. image:: images/top-route-2936244.png
   :width: 300

The routed top of this run (6_final), drawn by the flow.
