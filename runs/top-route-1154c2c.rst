Top: global route through its repair at 12 threads, and the hold buffers of port nets
=====================================================================================

The full run at commit d43a41e stopped in the top's global route, and with the
flow of record top-forwarded-corners the same stage, started from that run's
placement at 12 threads, still stopped in its repair (RSZ-0074 after over a
thousand GRT-0304 warnings). The layout of record top-read-ingress failed at
global route by 194.3 ps behind ``m_axis_tready``. This record finds both
causes and fixes them, and takes the top of the checkout through the tree and
global route at 12 threads.

The run
-------

A scratch build at 12 threads, driven by ``make`` from a worktree of this
record's commit:

* the top synthesized from the checkout's RTL (the read ingress of design
  review R16 included; 17,508 cells);
* the head taken from the build of the full run at d43a41e, whose head gave
  SIGNOFF PASS (record full-run-d43a41e). The head's RTL has not changed since,
  and no flow change since then alters what its stages do (the new procedures
  run only where the top calls them, and its ECO's first legalization did not
  fail, so the changed second pass never ran). Its files were therefore kept
  with ``make -o`` for each of them, so make did not build the head again;
* the top's placement was made with the flow of commit 014399a. The two later
  commits only change ``place_port_hold_buffers`` in
  ``flow/lib/placement.tcl``, which placement does not call, so it was kept
  with ``make -o`` too. The tree and global route ran with this commit's flow.

Cause 1: routes restored short of moved pins
--------------------------------------------

The guarded repair of the top (``legalize_before_repair``) legalizes the slew
repair's buffers inside the incremental route session, before the setup
repair. The legalizer moved 106 cells (up to 60 um), and their nets' routes
were still the old ones when the setup repair began. That repair saves each
net's route before a move and restores it when it takes the move back, and
the restored routes missed the moved pins::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _00003_. The following pins are not covered: _19859_/A _19883_/A _19534_/A .

The first warnings name the legalized repair and hold buffers (``place*``,
``hold*``, ``wire*``). One such net later stopped the slew repair after the
hold repair (RSZ-0074, 26 of 27 pins reached). The moved nets are now routed
(``global_route -end_incremental`` and a new ``-start_incremental``) between
that legalization and the setup repair.

From the full run's tree stage at 12 threads (the database of the trials of
record top-forwarded-corners), the stage then gave no GRT-0304, the same setup
repair as before (-87.2 ps, TNS -97.0 ps, old RTL) and 1,353 hold buffers, and
the slew repair after them ran through (30 violations, 4 buffers) where it had
stopped. That trial then stopped at the next line, which called a procedure
that its script's own copy of ``flow/lib/placement.tcl`` did not yet define
(the file had been edited while it ran). The stage as a whole ran through in
the run below.

Cause 2: hold buffers of port nets far from their ports
-------------------------------------------------------

In the layout of record top-read-ingress, five hold buffers of the tree stage
stood more than 60 um from their driver and from every load, all on port nets
(``m_axis_tready``, ``reg_wdata[2]``, ``reg_addr[9]``, ``reg_addr[10]``,
``reg_req``). The one between ``m_axis_tready`` and its input buffer stood
229 um from the port, at x = 241 um, and global route's slew repair then
strung four wire buffers out to it and back::

    310.0  897.0 v input external delay
     10.5  907.5 v m_axis_tready (in)
     25.7  933.2 v wire20452/Y (BUFx16f_ASAP7_75t_SL)      at x = 407 um
     41.8 1016.7 v wire20451/Y (BUFx16f_ASAP7_75t_SL)      at x = 307 um
     40.2 1107.5 v hold17601/Y (BUFx12f_ASAP7_75t_SL)      at x = 241 um
     ...
     30.7 1272.2 v input264/Y (BUFx12f_ASAP7_75t_SL)       at x = 417 um
    -194.3   slack (VIOLATED)

The resizer leaves such a buffer at the port, out of every fence. The port
stands inside the output stage's fence, so the legalizer's first pass (60 um)
found it no site, and the second (200 um) carried it to the nearest row
outside the fences. ``place_port_hold_buffers`` (``flow/lib/placement.tcl``)
now gives each hold buffer of a port net the place and the fence group of the
cell on its nets that stands nearest the port (the port buffer, as a rule),
after the hold repair of the top's tree stage, of global route and of the ECO.
A first version only moved buffers that stood more than 20 um from the port
into the port's place; it moved one, and the legalizer carried it back
(-502.8 ps at the tree stage, through ``hold17873`` at x = 241 um again). The
version that joins the group moved 47 buffers at the tree stage and 4 at
global route, and the path is -15.6 ps after the tree stage's repair.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - cells after the tree stage
     - 27,385 (4,673 flops, 9,783 buffers), 3,930.3 um2, utilization 77.8%
   * - hold buffers at the tree stage
     - 3,431 (3,318 in the trial of record top-forwarded-corners, old RTL)
   * - setup after the tree stage's repair (flow's timing)
     - -61.4 ps, ``u_head1/epoch_busy`` to ``u_core_regs.u_descriptor_gate``;
       -15.6 ps ``m_axis_tready`` to the skid gate; -1.0 ps at a background gate
   * - global route
     - no overflow on any layer, 913,436 um of wire, 29,408 nets
   * - forwarded clocks after the rebalance
     - ``m_axi_aclk`` 616.0 ps against its 583 port registers' 623.8 ps,
       ``m_axis_aclk`` 610.3 ps against 617.7 ps
   * - setup before and after global route's repair
     - -38.6 ps (TNS -1,878.3 ps, 177 endpoints) -> -30.8 ps, one endpoint:
       ``u_core_regs.u_descriptor_gate.u_icg/ENA``
   * - hold repair at global route
     - 164 buffers, +8.0 ps (from -76.6 ps at ``u_read_merge.spare_data[230]``)
   * - slew repair after it
     - 33 violations, 13 buffers; none left in the stage's report
   * - final legalization
     - all cells placed in the 60 um pass
   * - run time at 12 threads
     - tree stage about 24 minutes, global route about 25 minutes

The one setup miss left is the path from a head's ``epoch_busy`` through the
register block's write-accept logic (ten cells) to the descriptor clock
gate's enable. The gate is clocked at about 394 ps, ahead of its flops, and
the head's output comes 377 ps after its clock pin at 426 ps, so the path has
about 400 ps for a wire across the die and the logic. It is the same class as
release run 1.0's -49.8 ps (``signoff/pending``).

.. image:: images/top-gr-1154c2c.png
   :width: 600

The placement after global route's repair (heads and strips as blocks, the
output stage at the east end of the south band, the PLL at the southwest
corner).

Detailed route
--------------

The detailed route of this layout (20 iterations at most, 12 threads) took
about four hours and ended at its limit with 85 markers. Its markers after
each iteration, against release run 1.0's on its own layout::

    iteration     0      1     2     3     4     5     6    7    8    9   10   11   12   13   14   15   16    17   18   19   20
    this run  20698   7104  6479  2064  1390  1122  1044  917  802  798  689  655  616  395  380  357  349  1220  168  108   85
    release   18009   5789  6103  1746   862   650   544  460  319  299  200  162  140  129  114  112

After iteration 15, 158 of the 357 markers were shorts and 135 end-of-line
keep-outs, and 333 lay on M2, M3 and M4. The run converged about three times
more slowly than the release's, whose last 63 markers were mostly shorts and
spacings against VDD and VSS on M2 and M3. This layout has the new grid (record
top-grid-analysis), which adds M7 straps beside the heads' centre lines and at
both ends of every bank channel's rows.

The markers of the release run show the cause. ``flow/lib/marker_columns.py``
read the router's marker report and the M7 straps of that run's final DEF:
55 of the 63 markers lay within 0.3 um of an M7 strap column, which covers
21.1% of the die's width. Each strap joins the rows' M2 rails through stacked
vias at every crossing, and the arrays were as wide as the 0.544 um strap, so
each stack put a 0.486 um pad across the M3 tracks and a 0.492 um pad across
the M5 tracks every 0.54 um down the column: no vertical track passed a strap
column on M3 or M5. The stacks now have two cuts a layer
(``add_pdn_connect -max_columns 2`` in ``flow/cde_top/pdn.tcl``, commit
d9b2bce), which leaves pads of 0.096 um on M3 and 0.102 um on M5 at the
floorplan. Their single V5 cut is unchanged.

The same script on this run's last 85 markers: 71 lie within 0.3 um of an M7
strap column (22.5% of the width). 52 of them are in one 42 um square at the
corner of the register band's fence beside ``u_head2`` and ``u_bank4``
(x = 126 to 168 um, y = 42 to 84 um), and 14 in the north band near the top
of ``u_bank0``. The layout of record top-route-2e360d2, with the two-cut
stacks, ended its detailed route with 3 markers.

Sign-off of this layout
-----------------------

The final stage took the routed database, and ``signoff run --only``
checked placement, macros, grid, routing, power, IR drop, parasitics,
corners, slack, clocks and the electrical rules:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, parasitics, corners, power
     - pass
   * - IR drop
     - VDD 1.14%, VSS 1.35% (8.5 mV) against the top's 2%, so the pending row of the
       release's 13.99% has nothing left to cover and sign-off failed on it;
       the row is removed
   * - routing
     - 85 markers, 47 of them M3 shorts, most against VDD near (154, 55) um
   * - setup, ``func`` at SS
     - -86.7 ps, 100 endpoints, ``u_head1/epoch_busy`` to the descriptor
       gate's enable (the path that commit 4274f29 removes)
   * - hold, ``func`` at FF
     - -35.4 ps, 51 endpoints, ``u_epoch_seq.dirty[2]`` to ``epoch_swap[2]``
   * - hold, ``shift``
     - -144.1 ps at SS, -158.5 ps at TT, -170.4 ps at FF (631 endpoints),
       ``access_wdata[1]`` to ``commit_mask[1]``
   * - output hold, ``shift`` at FF
     - -5.8 ps at ``reg_rdata[8]``
   * - port-register skew
     - 121.3 ps at SS (``epoch_swap[2]`` at 681.6 ps against a mean of
       560.3 ps, 18 of 872 port registers over 44.4 ps)
   * - clock-pin slew at TT
     - 126.6 ps at ``output_valid`` (9 pins over 60 ps)
   * - slew at SS
     - 75 pins over 320 ps, worst 456.4 ps at ``place13068/A``

``make flat-timing`` and ``make check-layout`` were then run on this scratch
build. The flat run failed for want of the head's sign-off netlist, which
this build did not have (the head was taken from the full run's build without
its sign-off outputs), so it gave no figure. The layout check passed
utilization, SLVT share, aspect ratio, channel width and all five keep-out
items, and VDDA and VSSA drop 0.43% and 0.41%.

A second layout
---------------

A second scratch build takes the checkout at commit d9b2bce: the register
block's rewritten gate enables (commit 4274f29, 17,459 cells after synthesis)
and the grid above, with the same head. Its tree stage showed one more way for
a port's hold buffers to leave their fence: ``m_axis_tready`` had a chain of
two, neither of which had a non-hold cell on its own nets, so neither moved,
and both were carried 176 um from the port (-453.5 ps after the tree stage's
repair, 3,926 hold buffers). The chain is now followed to the cells beyond
its ends (commit 2e360d2); on that tree stage's database both buffers then
stood beside ``input264`` in the output stage's fence after legalization. With
the fix, the tree stage of that layout moved 77 hold buffers of port nets and
met setup after its repair (worst slack +7.8 ps, flow's timing, 3,926 hold
buffers). Its global route, detailed route, sign-off and ECO are in record
top-route-2e360d2.

The descriptor gate's enable
----------------------------

The register block enabled its descriptor gate with ``write_accepted &&
select_descriptor && !offset[0]``, and its background gates with
``write_accepted && select_background``. ``write_accepted`` also carries the
size write's check, which reads the heads' busy flags (``scanning``). Under
the descriptor or background select that term is off (the selects exclude
the size register), so the path from ``epoch_busy`` to these enables cannot
be sensitized, but synthesis kept it: it is the ten-cell path above, and
release run 1.0's -49.8 ps. The enables now name each write's own acceptance:
``access_valid && access_write && select_background`` for a background
colour, which is never refused, and the same with ``select_descriptor &&
!offset[0] && !commit_pending[head]`` for a descriptor's low half, which is
refused only while the head's commit is pending. Ports and registers are
unchanged.

``make equiv-core-regs`` proves the block equivalent to its RTL of commit
e955fcb with Yosys (``equiv_simple`` over two cycles, then ``equiv_status
-assert``; the clock-gate cell a black box whose inputs are compared): 639 of
639 equivalence points proven. ``make equiv-core-regs-fault`` runs the same
proof on a copy without the commit-pending term
(``tests/cases/core_regs_descriptor_enable.patch``) and must see it fail; it
fails on ``u_descriptor_gate.enable``. The bench passes 17 of 17 with the
change (8,000 pixels per 1,000 cycles). The first layout of this record was built
before the change, so its detailed route and sign-off still carry the path.
