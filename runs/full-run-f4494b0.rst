Clean run at f4494b0 (gate branches)
====================================

``make NUM_THREADS=12 signoff`` on a clean clone of commit f4494b0 with the
shared folder beside it and an empty ``build/``, started 21:39. Beside it ran
only scratch runs at 3 threads (records top-epoch-place and
top-head-pin-slew, ECO tests without route) and CI. The commit has the gate
branches of commit 4fce437; it has none of the changes of this session
(9a4786b and later).

Head: ``SIGNOFF PASS cde_head`` (28 passed; setup +5.7 ps, hold +7.4 ps).

Stages of the top
-----------------

- placement 22:56, tree 23:06: clock groups 514.2 to 578.3 ps at SS on the
  placement estimate after the group balance (433 delay buffers, target
  548.6 ps), 1,547 hold buffers (2,530 endpoints);
- global route 23:11: no overflow, 917,555 um, setup +1.8 ps after repair,
  123 hold buffers; the roots and gate branches at 578.1 to 597.0 ps on the
  router's parasitics (latest the branch of
  ``u_core_regs.g_background[1].u_background_gate``), the heads at 565.7 ps;
- detailed route 00:55: 22 markers, 1 h 43 min, peak 22.5 GB;
- func ECO (55 min): on the extracted wires the clock groups stood at 514.7
  to 617.4 ps; the latest, ``g_background[1]``'s gate (614.9 ps), set the
  target, and the balance took the groups to 563.6 to 653.0 ps with 129
  delay buffers; ``m_axis_aclk`` then needed 6 delay buffers (537.3 to
  612.1 ps) to meet its port registers. Flow's timing: setup -76.1 ->
  -190.6 ps, hold -24.8 -> -39.1 ps, slew 75 -> 9, markers 22 -> 0;
- shift pass (20 min): shift hold -117.3 -> +1.0 ps, 0 markers.

What went wrong in the ECO
--------------------------

- Its hold buffer ``hold20929`` was inserted at x = 377.84 um, across the
  edge between the center merge's and the output stage's fences (377.96 um).
  Legalization took only cells wholly inside a fence into it, so this one
  joined neither, failed at 60 um (DPL-0036) and was carried 137 um west, out
  of the south band, to (241.2, 61.0) um. Its 31 fF of wire took
  ``center_data[204]`` to ``m_axis_tdata[204]`` to -190.6 ps and left the 9
  slew and 1 capacitance pins of sign-off. Fixed in commit e068e95 (a cell
  joins the fence that covers half of it at least).
- Its useful-skew buffers on the bank channels' gated clocks were named after
  the escaped clock net names (``skew_clknet_2_1_0_g_bank\[4\]...``), which
  the extracted SPEF could not match, so sign-off found 8 clock nets without
  parasitics and could not run its power and IR drop checks. Fixed in commit
  d2d64c9.
- The balance target came from one gate branch 50 ps later on the extracted
  wires than on the router's parasitics (597.0 ps at global route), which
  pushed every group and the output clock later. Hanging the register band's
  gates on the nearer (south) root was tried on the placement of record
  top-epoch-place and made those branches later on the router's parasitics
  (581.4 to 586.3 ps against 570.2 to 578.6 ps), so it is not in the flow.

Sign-off of the top
-------------------

SIGNOFF FAIL (not open): besides the pending items, parasitics failed and
power and IR drop could not run, all from the skew buffers' names above.
Passed: placement, size, structure, crossings, design, equivalence, corners,
grid, RTL, bench, constrained, exceptions, SDC, macros, coverage, routing,
gate simulation and LVS.

- setup -191.0 ps at SS in func (25 of 11,347 endpoints,
  ``center_data[204]`` to ``m_axis_tdata[204]``, the misplaced hold buffer);
- output hold on ``m_axis_tdata`` -15.1 ps at SS, -31.1 ps at TT, -40.2 ps at
  FF (154, 266 and 280 of 390 endpoints), after the 6 delay buffers on
  ``m_axis_aclk``;
- clock-pin slew at TT 95.9 ps at ``u_stream_center.first_data[2]`` (3 pins);
- slew: 9 pins at SS (worst ``hold19118/A`` 621.5 ps), capacitance 1 pin
  (``hold20929/Y`` 31.3 fF).

Beside those: ``u_bank3.u_mem/ce_in`` -33.9 ps, the lookup crossbar's
ingress 1 to ``g_bank[4]``'s signature -19.9 ps (20 endpoints),
``u_head2/read_arready`` -17.0 ps, and the epoch path from
``u_head0/epoch_busy`` to ``bank_epoch[23]`` -11.6 ps (-32.8 ps in
full-run-0858dac; the sequencer is still fenced in this run, commit 9a4786b
unfences it).

Flat timing (project check, heads flattened)
--------------------------------------------

- setup -191.0 ps at SS in func (252 endpoints; the misplaced hold buffer),
  TT and FF met; the held bits from ``access_wdata`` to ``u_head1``'s
  descriptor SRAM at -153.2 ps (record top-head-pin-slew);
- hold -15.1 ps at SS, -31.1 ps at TT, -40.2 ps at FF in func (the output
  hold of ``m_axis_tdata``), shift -3.0 ps at FF (19 endpoints);
- insertion 674.4 ps at SS (``epoch_swap[3]``), 549.0 ps at TT, 482.3 ps at
  FF (limit 595 ps; 672.4 ps at SS in full-run-0858dac);
- skew 111.9 ps at SS, 109.0 ps at TT, 108.5 ps at FF, between
  ``epoch_swap[3]`` and ``center_data[32]`` (limit 100 ps; it passed at
  85.7 ps in full-run-0858dac): the ECO's balance pushed the groups to
  563.6 to 653.0 ps;
- clock slew 154.2 ps at SS at ``wire16860/A``, 34 pins over 80 ps.

make ended at 03:07 with exit 2 (the top's sign-off fails and flat timing
fails). The project's other checks passed on this run's layouts: the layout
check (utilization 52.34%, SLVT shares 1.4%, 4.8% and 1.9%, aspect 1.014,
channels 11.992 um at most, PLL keep-out in full, VDDA 0.43% and VSSA 0.41%
drop), the scan shift (21 of 21), the reset X check (17 of 17), the lookup
latency (7 cycles) and the lock fan-out; each rejected its broken input.

ECO again, with the fixes
-------------------------

The func ECO was run again on this run's routed top (its ``5_route``
database), without its detailed route, with the flow of commit 6fc41ea
(leaf anchor cb5b192, fence rule e068e95, skew names d2d64c9; scratch, 4
threads). In the ECO's own timing on the extracted wires plus estimates for
the changed nets: setup -13.9 ps (3 endpoints), hold +5.2 ps, 0 slew and 0
capacitance violations, legalization in its first pass; group means after the
balance 596.0 to 618.6 ps against the target of 614.9 ps (the run's own ECO:
up to 633.6 ps). ``m_axis_aclk`` still takes 7 delay buffers to meet its port
registers at 615.4 ps, the cause of the output hold misses, which remains.

.. image:: images/top-route-f4494b0.png
   :width: 300
