Valbonne-CDE release 1.0
========================

Valbonne-CDE is the display composition and tile-delta engine of a
multi-monitor zero-client host chip. It composes the desktops of up to four
monitors into 32 x 32 pixel tiles, signs each tile with a CRC-32 and sends to
the encoder only the tiles whose signature changed. It is one hard block,
``cde_top``, in ASAP7 at 1.125 GHz, with four copies of the head partition
``cde_head``, a tile-state table of eight SRAM banks and a PLL in its southwest
corner. How it connects to the chip is described in the integration notes.

Release 1.0 is **not signed off**. The head partition signs off, and the top
level does not. It is released so that integration can start on the
floorplan, the pins, the clocks and the views, with the open items below.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - c8cba32, built by one ``make NUM_THREADS=12 signoff`` from an empty
       ``build/`` (record release-1.0), in 6 hours and 25 minutes. The tag
       ``release-1.0`` (89bb4f2) adds the run's records and the flat reports
       to ``make handoff``, and changes no flow or RTL file
   * - ``cde_head``
     - SIGNOFF PASS, 28 checks passed
   * - ``cde_top``
     - SIGNOFF OPEN, 23 checks passed, open: routing, ir, lvs, slack, clocks,
       electrical, record
   * - flat timing
     - fails: setup -200.8 ps at SS, hold -23.5 ps at FF and -311.1 ps in
       shift, insertion 666.7 ps and skew 163.8 ps at SS, clock slew 192.7 ps
   * - layout targets
     - pass, the PLL keep-out in full and VDDA 0.43%
   * - scan shift simulation
     - passes, all 20 chains
   * - four-state reset simulation
     - passes, 17 items
   * - lookup latency
     - passes, 7 cycles against 8

Only SIGNOFF PASS on both levels, with the project's own checks passing, means
that the block is signed off. The head's figures are in ``runs/signoff.csv``.

Views
-----

``make handoff`` collects the views of the release run in ``build/handoff/``
without rebuilding anything: the top GDS with its four heads and the top LEF,
the head's GDS, LEF and Liberty at SS, TT and FF, the PLL views, the final
netlists of both levels, the parasitics of both levels at SS, TT and FF from
the sign-off runs, the constraints of both modes, and the flat timing reports
of each mode and corner. ``MANIFEST`` gives each file's make target, commit
and sha256. The integration notes list every file.

Open items
----------

Each has its figure and cause in ``signoff/pending`` and in the integration
notes (section Open items):

* the top's static IR drop, VDD 13.99% and VSS 15.04% against its 2%;
* setup on ``m_axi_rready`` (-175.4 ps), whose path from the lower heads is
  too long for the 400 ps output budget;
* setup at the descriptor gate's enable (-49.8 ps), hold at FF (-23.5 ps) and
  hold in shift mode (-293.1 ps);
* the clock: port-register skew 94.9 ps, clock-pin slew 183 ps at TT, and flat
  skew 163.8 ps and insertion 666.7 ps;
* signal slew on 137 pins, 63 routing markers and 3 LVS shorts at them.

The timing views of the SRAMs have one typical corner only, so every timing
figure that touches an SRAM is an estimate.
