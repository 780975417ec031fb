Top power grid: where the drop came from
========================================

Sign-off of run top-route-415003c put the top's static drop at 13.99% on VDD
(88.1 mV at ``u_head1``) and 15.04% on VSS (94.7 mV at ``u_head2``), against
the top's 2% share. This record splits that drop by layer, sizes a new grid
from the split, and checks the new grid on the same routed database. No new
layout has been built with it yet.

Method
------

The analysis used OpenROAD's ``analyze_power_grid`` on copies of that run's
final database, in scratch sessions, with the same inputs as the sign-off run:
its layer and via resistances (0.401 ohm a square on M7 to M9), its power for
each instance, and its feed points (five 1.6 um points on M9 under each bump,
from ``flow/cde_top/bumps.toml``). The copy first gave the sign-off figures
exactly, and so did a copy whose grid was removed and rebuilt with the
committed ``pdn.tcl``. Each layer's share was then found by setting its
resistance near zero and running again, and checked against sheet-resistance
arithmetic.

Cause
-----

.. list-table::
   :header-rows: 1

   * - path
     - share of the 88.1 mV at ``u_head1``
   * - bump, M9, V8, M8, V7
     - 69.6 mV (M9 alone 54.8, M8 alone 19.1, the vias 1.7)
   * - M7
     - 11.2 mV
   * - V6 and the head's M6 supply pins
     - 7.3 mV

M9 had one 1.6 um strap for each bump column and M8 one strap for each rail
every 50 um. The analysis joins the stretch of an M9 strap between two M8
crossings only to the crossing above it, so each bump reached the mesh through
about 31 um of a 1.6 um strap: 7.13 mA x 0.251 ohm/um x 30.8 um = 55 mV, which
is the 54.8 mV above. The metal itself is continuous, so this reading is
pessimistic, but the grid has to pass it as it stands.

The head's share comes from the way the analysis draws a hardened block's
current, at the middle of each of its 31 M6 supply pin shapes. The pins carry
it sideways to the nearest M7 strap of their rail, which stood 4.4 um from the
centre line of the east heads for VDD: (5.8 + 0.29) ohm in parallel with
(8.5 + 0.29) ohm, over 31 pins, at 62.9 mA, is 7.3 mV.

Fix
---

The new grid (``flow/cde_top/pdn.tcl``):

* M9 has one 2 um strap, the widest allowed, centred on each bump column.
* M8 has seven 2 um straps of each rail every 50 um, 1.57 um apart (wide metal
  needs 1 um), so that a strap of the pad's rail passes under the lowest,
  middle and highest point of every pad. M8 also carries the current sideways
  from the bump columns to the heads.
* M8 is blocked over the PLL ring, since the PLL grid's halo keeps M8 out only
  over the macro itself. A first version left five M8 straps in the ring, and
  ``flow/checks/top_floorplan_check.tcl`` rejected it.
* An extra M7 strap of each rail stands beside each head's centre line where
  none lies within 1.2 um, and an extra VDD strap at each end of a bank
  channel's rows that hangs more than 8 um from its strap (9 and 9.7 um before,
  with 11 mV at the spine's clock buffers).

The via arrays keep the kit's cut pitches: V7 26 x 7 at 0.078 um, V8 17 x 18 at
0.114 um. pdngen gives the same 434 PDN-0110 warnings as the old grid, and the
analysis reports every shape of both nets connected.

Figures
-------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst (mV, %), mean (mV)
     - VSS worst (mV, %), mean (mV)
   * - run top-route-415003c, as signed off
     - 88.1, 13.99%, 53.5
     - 94.7, 15.04%, 57.3
   * - same grid rebuilt (control)
     - 88.1, 13.99%, 53.5
     - 94.7, 15.04%, 57.3
   * - new M8 and M9 only
     - 12.7, 2.02%, 1.02
     - 12.4, 1.96%, 0.91
   * - new grid
     - 8.24, 1.31%, 0.87
     - 8.52, 1.35%, 0.95

Without the head straps VDD read 2.01%, without the channel straps 2.02%, with
M9 at 1.6 um 1.39%, and with three M8 pairs every 50 um 2.30%. What remains is
mostly M8 carrying current 17 to 33 um sideways from the bump columns to the
heads.

.. image:: images/top-grid-vdd-415003c.png
   :width: 45%

.. image:: images/top-grid-vdd-new.png
   :width: 45%

VDD drop of run top-route-415003c (left, 0 to 90 mV) and of the new grid on
the same database (right, 0 to 12.6 mV). The heads are drawn at their pins.

Not checked
-----------

These figures rest on the old placement and powers. No layout has been built
with the new grid, so its DRC, its cost to the routing and the sign-off's own
IR figure are open. M8, M9, V7 and V8 carry no top signal. The two channel
straps cover about 3,400 um of the previous route's M7 wiring (76 nets), about
5% of it, and add about 1,900 M2 to M7 via stacks.
