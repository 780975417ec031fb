Valbonne-CDE design review
==========================

Before any RTL was written, the plan was checked against the requirements by
working concrete cases through it: areas and pin counts against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
design's hazards. Only faults that could be shown with a failing case were
kept. R1 to R9 came from the first pass, R10 to R15 from a second reading of
the revised plan, and R16 and R17 from the review of a read ingress change that
the top's sign-off asked for. Each fix below is now part of the
specification or the interface specification, and the last two columns give
what covers each case and its latest result. Any later change to the
architecture goes through the same review.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 18 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - With a grant every second cycle, two heads waiting on one bank put the
       second read into the cycle of the first write-back, so the single-port
       2048 x 39 loses either the stored signature or the second verdict.
     - high
     - A bank grants at most once every 3 cycles (read at n, write-back at n+2,
       next read at n+3).
     - ``+test=table``, and the unit test ``tests/unit/table`` through ``make
       check-lookup-latency``
     - Both pass. An uncontended lookup takes 7 cycles, against 8.
   * - R2
     - After encoder stalls fill both slots, a write-behind-read rule writes
       beat 0 of tile N+2 into ``u_tile0`` in the cycle in which beat 1 of tile
       N is read from it, which one port cannot do.
     - high
     - A half-slot is written only after the stream has read its last beat, or
       once its tile was found unchanged.
     - ``+test=stalls``
     - Passes.
   * - R3
     - On a still desktop no tile is sent, and a single changed cursor tile can
       be followed by thousands of unchanged ones, so the encoder never sees an
       epoch end and a commit across two monitors cannot be shown to land in
       one epoch.
     - high
     - After the last verdict of a scan, each head sends a one-beat
       end-of-epoch transfer.
     - ``+test=static``
     - Passes.
   * - R4
     - At 4 lanes without a read buffer, a head takes a beat every second cycle
       and holds ``m_axi_rready`` low in between, so the port carries 4 pixels
       per cycle instead of 8.
     - high
     - Each head has a 4-beat read FIFO that takes a whole burst at the port
       rate. Its area is counted before ``PIXEL_LANES`` is chosen.
     - ``+test=workload`` at ``PIXEL_LANES`` = 4, the design's value, and the
       unit test ``tests/unit/tile_pipe`` at 4 and 8 lanes
     - All pass. The workload gives 8,000 pixels per 1,000 cycles, against
       7,800, and the unit test 256 and 128 cycles per tile.
   * - R5
     - A combinational path from ``m_axi_rid`` to ``m_axi_rready`` gets 888.9 -
       400 - 400 - 27 = 62 ps, while two port buffers and a 4:1 select need
       about 110 ps at SS.
     - high
     - ``m_axi_rready`` is high when the ingress register is empty or the head
       named by its ID is ready, and each head's ready comes from a flop.
     - ``signoff`` checks ``sdc`` and ``slack`` on the north ports. No script of
       the flow looks for a path from an input port to an output port.
     - ``sdc`` passes. ``slack`` fails at the north inputs, whose hold misses by
       132.3 ps at SS, while output setup to ``m_axi_rready`` passes by 2.2 ps
       (run top-route-first-pass).
   * - R6
     - The 285 ``m_axis`` pins do not fit on the 12 um east end of the band,
       and two streams beside the merge cells need about 560 horizontal wires
       against about 437 tracks on M4 and M6.
     - high
     - Pairwise merges in the band, the final merge at the center, and the
       output stage with the ``m_axis`` pins at the east end of the 60 um south
       band.
     - ``make check-floorplan-top`` for pin sides and pitch, and the top's
       global route without overflow
     - The floorplan check passes all nine items (run top-placement). The
       global route fails with 24,214 overflowing edges where the heads' stream
       pins meet the band (run top-route-first-pass).
   * - R7
     - A lock loss or a register reset resets the core but not the interconnect
       or the encoder, so a head with 12 beats outstanding takes them after
       relock as data of its first new burst, the encoder keeps half a tile
       without ``tlast``, and at power-up the interconnect leaves reset before
       the core.
     - high
     - ``m_axi_aclk`` and ``m_axis_aclk`` are forwarded from the core tree at
       the port flops' arrival. ``m_axi_aresetn`` and ``m_axis_aresetn`` are
       registered copies of the core reset. Valid and ready outputs are low in
       reset, also before the first clock edge.
     - ``+test=reset_core``, ``+test=reset_reg``, ``+test=reset_both``, and
       ``signoff`` checks ``slack`` and ``clocks`` on the north and east budgets
       from the forwarded clocks
     - The reset runs pass. The core clock's port registers spread by 150 ps
       against 44.4 ps at SS, and hold at the north inputs misses by 132.3 ps
       (run top-route-first-pass).
   * - R8
     - In shift mode the register-clock tree, rooted at the mux near the PLL,
       clocks about 350 ps before the core flops, so a location-stitched link
       from a register-clock flop to a core flop misses hold by about 360 ps.
     - medium
     - The register-clock flops form a separate chain (``scan_in[19]``), and a
       lockup latch is placed wherever a chain changes trees.
     - ``signoff`` check ``slack`` for hold in shift mode at SS and FF, and
       ``make scan-shift-sim``
     - The scan shift simulation passes all 20 chains on both final netlists.
       Hold in shift mode fails at the top by 127.2 ps at SS and 103.7 ps at
       FF, and the register chain misses by 111.7 ps at its input
       ``scan_in[19]`` (run top-route-first-pass). In the head it misses by up
       to 18.4 ps on ``scan_enable`` (run head-route-b78b114).
   * - R9
     - With a 60 um south band, ``u_head2`` stands over the north side of the
       PLL ring, so nets to pins on the PLL's north edge would have to cross
       the head on M7.
     - medium
     - All PLL signal pins are on the macro's east edge, facing the south band.
     - The keep-out check of ``make check-layout`` on the routed top
     - Fails. Four of the PLL's 14 nets jog on M3 inside the ring next to
       their pins, while cells, other wires and supplies keep out (run
       top-route-first-pass).
   * - R10
     - After a change of monitor size, old signatures stay under tile indices
       that now name other screen positions, so a changed tile whose new CRC
       matches the old entry under its index is dropped.
     - high
     - A ``HEAD_SIZE`` write that changes the size makes the table clear that
       head's entries (512 rows in all eight banks) before its next scan.
       ``TABLE_CMD`` operation 2 offers the same clear to software.
     - ``+test=registers``
     - Passes.
   * - R11
     - With nothing defined to start a scan, heads that rescan by themselves
       can split a window that spans two monitors across two epochs.
     - high
     - Only the epoch sequencer starts scans, with one new epoch number for
       every head of a commit. A commit without new descriptors keeps the live
       bank and rescans it.
     - ``+test=commit``, ``+test=static``
     - Both pass.
   * - R12
     - Descriptor writes made after a commit land in the bank that is about to
       be swapped in, so the next epoch shows a half-written stack.
     - high
     - While a head's commit is pending, its descriptor writes are refused with
       ``reg_err`` and have no effect. ``EPOCH_STATUS`` shows the pending
       commit.
     - ``+test=registers``
     - Passes.
   * - R13
     - A register reset reached the core only through the PLL lock, which need
       not fall, because the requirements give the PLL no enable pin and a
       ``PLL_CTRL`` already at its reset values does not disturb it.
     - high
     - ``rst_reg_n`` and ``PLL_CTRL.enable`` = 0 reset the core domain
       directly, and the core leaves reset only with lock high. The enable is a
       register state, not a PLL pin. Whether the PLL gets an enable pin is
       open with the PLL's owners.
     - ``+test=reset_reg``, and ``+test=registers``, which clears
       ``PLL_CTRL.enable``
     - Both pass.
   * - R14
     - In scan capture the bypassed PLL held the core in reset through lock,
       and the shift-mode constraints fixed ``scan_enable`` high, so capture
       paths between the register-clock tree and the core tree went untimed.
     - high
     - In test mode the lock is no reset source, the PLL's divider inputs are
       forced to their reset values and its bypass is forced on. The shift-mode
       constraints leave ``scan_enable`` free, so capture paths on ``clk_test``
       are timed for setup and hold.
     - ``signoff`` check ``slack`` in shift mode, ``make scan-shift-sim``,
       whose clock passes the forced bypass, and ``make check-lock-fanout``,
       which shows that with ``test_mode`` high lock reaches only its
       synchronizer. No test looks at the forced divider inputs.
     - Setup in shift mode passes at every corner. Hold in shift mode fails as
       under R8. The scan shift simulation passes, and so does the lock
       fan-out check on the final netlist.
   * - R15
     - The plan let the fetch generator run "several rows ahead" without naming
       a read latency to cover, and a head with fewer than 64 beats in flight
       at 64 cycles of latency gets less than one beat per cycle when it reads
       alone.
     - medium
     - The system read latency is taken as 64 cycles, and one head keeps at
       least 64 beats in flight.
     - ``+test=one_head`` with ``FIGURE one_head_pixels_per_kcycle``
     - Passes with 4,000 pixels per 1,000 cycles, against 3,900.

   * - R16
     - ``m_axi_rready`` came from the heads' ready flops through the ID
       select. From ``u_head3``, 250 to 300 um from the north port, that path
       took 735 ps from the head's clock pin at SS, where the 400 ps output
       budget leaves 462 ps after the forwarded clock's edge. Sign-off missed
       setup on ``m_axi_rready`` by 175.4 ps (release run 1.0).
     - high
     - The ingress register gets a spare entry behind it, and
       ``m_axi_rready`` is the inverse of the spare's valid flop. A beat that
       arrives while the register is held waits in the spare. Stalls cost the
       port as many cycles as before.
     - ``signoff`` checks ``bench``, ``mutants`` and ``slack`` on the north
       ports (record top-read-ingress)
     - ``bench`` passes its 17 items with 8,000 pixels per 1,000 cycles and
       ``mutants`` passes with the same 3 survivors. The first three layouts
       stopped in the global router's repair (GRT-0228 and GRT-0229); with the
       flow of record top-forwarded-corners the fourth reached the end of
       global route, and ``m_axi_rready`` is no longer among its failing
       endpoints. Sign-off waits for the next full run.
   * - R17
     - With the spare entry of R16, the port can take a beat with an error
       response while the register still holds an earlier beat of the same
       head, so the head's ``READ_ERROR`` bit can be set a few cycles before
       the beats ahead of the errored one reach the head.
     - low
     - None needed. The bit only sets the sticky status register, which
       software reads through the register crossing, so no order against the
       beats can be seen.
     - None, since no port shows the order
     - Not tested

Found sound
-----------

The review recomputed and accepted the table's address map, the 7-cycle lookup
without contention and the length of each of its stages, the depth of the CRC
loop, read ordering with one AXI ID per head, the AXI4 defaults for ARSIZE and
ARBURST, the head's utilization (52.8 % with 4,000 um2 of cells in 120 x 167
um), the width of the spine, the aspect ratio of the outline, the length of the
top clock trunk against its budget, the table clock pins next to the band, the
split of the IR-drop limit between the levels, and the PLL dividers.
