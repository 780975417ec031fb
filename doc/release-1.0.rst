Valbonne-CDE release 1.0 (draft)
================================

Valbonne-CDE is the display composition and tile-delta engine of a
multi-monitor zero-client host chip. It composes the desktops of up to four
monitors into 32 x 32 pixel tiles, signs each tile with a CRC-32 and sends to
the encoder only the tiles whose signature changed. It is one hard block,
``cde_top``, in ASAP7 at 1.125 GHz, with four copies of the head partition
``cde_head``, a tile-state table of eight SRAM banks and a PLL in its southwest
corner. How it connects to the chip is described in the integration notes.

This page is a draft. The release run is a full ``make signoff`` from a clean
checkout of the release commit, followed by ``make handoff``. The commit and
the verdicts below are left blank until that run has been made, and nothing on
this page reports a result of it.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - where it comes from
   * - commit
     - *blank, from the release run*
     - the checkout of the release run
   * - verdict of ``cde_head``
     - *blank, from the release run*
     - last line of ``signoff run signoff/cde_head.toml``, report in
       ``build/signoff/cde_head/``
   * - verdict of ``cde_top``
     - *blank, from the release run*
     - last line of ``signoff run signoff/cde_top.toml``, report in
       ``build/signoff/cde_top/``
   * - flat timing
     - *blank, from the release run*
     - ``make flat-timing``, summary in ``build/flat/summary.txt``
   * - layout targets
     - *blank, from the release run*
     - ``make check-layout``
   * - scan shift simulation
     - *blank, from the release run*
     - ``make scan-shift-sim``
   * - four-state reset simulation
     - *blank, from the release run*
     - ``make reset-x-sim``
   * - lookup latency
     - *blank, from the release run*
     - ``make check-lookup-latency``

``make signoff`` runs all of these in turn. Only SIGNOFF PASS on both levels,
with the project's own checks passing, means that the block is signed off. The
figures of the run that signs off are recorded in ``runs/signoff.csv`` (the
``--record`` option of ``signoff run``), and the release run gets a record in
``runs/`` like every other run.

Views
-----

``make handoff`` puts the views in ``build/handoff/`` of the checkout: the top
GDS with its four heads, the head's GDS, LEF and Liberty, the PLL views, the
final netlists of both levels, the parasitics of both levels at SS, TT and FF
from the sign-off runs (``spef/``), and the constraints of both modes
(``sdc/``). The integration notes (section Hand-off views) list every file.
No abstract or timing model of ``cde_top`` itself is among them, and the flat
timing reports stay in ``build/flat/``.

Open items
----------

At the time of writing the block is not signed off. The head partition is: the
head of the second full run gives SIGNOFF PASS (run head-route-415003c). The
top level is not, and its open items, with the figure and the run that gave
each, are listed in the integration notes (section Open items), copied from
``signoff/pending``. The main ones are the top's static IR drop (VDD 13.99%
and VSS 15.04% against its 2%), its register clock tree, whose flops spread
over about 195 ps, setup on the read port's ``m_axi_rready`` (-175.4 ps) and
hold in shift mode (-293.1 ps), all from run top-route-415003c.

Two attempts at the release run have been made. The first (commit c9a6853)
stopped in the head's ECO stage on GRT-0116, and the second (commit cd8ddc7)
on DRT-1231, also in the head's ECO stage. Both stops are fixed, and the second
run was resumed from the ECO stage, so neither counts as the release run.
