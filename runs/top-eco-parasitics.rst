ECO parasitics of changed nets, and the forwarded clocks' lead
==============================================================

Func ECO pass, with route, on the routed top of full-run-f4494b0 (its
``5_route`` database and head views), flow of commit d67df7a with this
change, 4 threads, scratch run e1. Its figures stand beside that run's own
func ECO (same input, flow of commit f4494b0) and sign-off.

Cause
-----

The ECO times its changes on the routed wires: it reads the extraction of
the routed database back after each round of edits, and the resizer
estimates the new nets from their placement. read_spef annotates a net by the
pin names of its extraction. Once a delay buffer stands ahead of a load, the
extraction still holds the whole wire to that load, but names a pin that the
net no longer has, and the buffer's input, which took the load's place, has
no node in it. The timer then took the wire's delay as nearly nothing:

- ``m_axis_aclk``: the ECO of full-run-f4494b0 found the port at 537.3 ps with
  no delay buffer, 504.1 ps with one, and 612.1 ps after six, against its
  registers' mean of 615.5 ps; sign-off found the port at 667.8 ps at SS. The
  first delay buffer stands beside the port buffer at (415.0, 5.7) and is
  driven over 240 um from ``clkbuf_1_1_0_clknet_south`` at (219.4, 52.1); the
  extraction gives that wire 44.7 ps and 135.6 ps of slew at SS.
- Two register leaves that got a second delay buffer: 611.6 and 612.8 ps in
  the ECO, 669.5 and 657.7 ps on the extracted wires.

The late port cost the stream port both ways (sign-off of full-run-f4494b0):
output hold on ``m_axis_tdata`` -15.1 ps at SS and -40.2 ps at FF, and setup
from ``m_axis_tready`` to the output stage's skid gate +2.3 ps at SS, while
the outputs' setup had +288 ps.

Fix
---

- ``flow/lib/eco.tcl``: before each read of the extraction, the nets whose
  pins changed since it are listed. A new pin within 10 um of a pin that left
  the net takes that pin's node (the ECO's buffers go in beside the loads that
  they take over, so the wire is the same); any other changed net, and one
  whose driver changed, is left out, so that it keeps its placement estimate.
  ``flow/lib/spef_remap.py`` writes the edited copy, ``make test-spef-remap``
  tests it and sees it reject a node that the extraction lacks.
- The ECO estimates clock nets with M5's wire as the tree stage does (the
  platform's clock wire is 51 ohm/um, M5 19).
- ``flow/cde_top/balance.tcl``: a forwarded clock is aimed 40 ps ahead of its
  port registers' mean (``forwarded_clock_lead``), since everything but the
  outputs' setup wants it early; at a lead of 0 the outputs' hold at FF keeps
  only the registers' clock-to-output against the 10% derate spread.

Figures
-------

ECO timing against the extraction of its own result (clock group means at
SS, as ``flow/cde_top/balance.tcl`` reports them; 86 and 90 groups found in
both):

.. list-table::
   :header-rows: 1

   * - figure
     - full-run-f4494b0 ECO
     - e1
   * - group mean, extracted less ECO: mean, deviation
     - +1.3 ps, 11.3 ps
     - +3.2 ps, 7.6 ps
   * - largest differences
     - +57.9, +44.9 ps (leaves with a second delay buffer)
     - +29.1, +28.2 ps (``g_bank[4]``, ``g_bank[7]`` grant gates), +27.9 ps
       (the split leaf left to the estimate)
   * - group means on the extracted wires
     - 587.0 to 669.5 ps
     - 587.0 to 655.7 ps (the latest four are leaves delayed on purpose for
       setup; the latest other group 639.0 ps)
   * - ``m_axis_aclk`` delay buffers; port in the ECO, extracted
     - 6; 612.1 ps, 667.8 ps
     - 2; 555.0 ps, 564.1 ps
   * - ``m_axi_aclk`` delay buffers; port extracted
     - 3; 612.0 ps
     - 2; 587.9 ps

Port timing at SS and FF (before: sign-off of full-run-f4494b0; e1: OpenSTA,
one corner at a time, func SDC with its derates, on the ECO's extraction of
its result; this is not sign-off):

.. list-table::
   :header-rows: 1

   * - check
     - full-run-f4494b0 sign-off
     - e1
   * - ``m_axis_tdata`` output hold, SS / FF
     - -15.1 / -40.2 ps
     - +91.8 / +26.9 ps
   * - ``m_axi_*`` output hold, SS / FF
     - +59.3 / +15.8 ps
     - +78.3 / +27.1 ps
   * - setup from the ports' inputs to the skid gates, SS
     - +1.7 ps (``m_axi_arready``), +2.3 ps (``m_axis_tready``)
     - +32.2 ps (worst of ``m_axis_tready``, ``m_axi_arready``,
       ``m_axi_rvalid``)
   * - outputs' setup, SS: ``m_axi``, ``m_axis``
     - +228.8, +288.3 ps
     - +212.5, +191.8 ps

ECO figures (the ECO's own timing at SS and FF after its route and
extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - full-run-f4494b0 ECO
     - e1
   * - setup worst, failing endpoints
     - -190.6 ps, 24 (a hold buffer legalized 137 um out of its fence, fixed
       in commit e068e95)
     - -36.9 ps, 28
   * - hold worst, failing endpoints
     - -39.1 ps, 21
     - -3.6 ps, 6
   * - slew, capacitance pins
     - 9, 1
     - 12, 0
   * - router markers
     - 0
     - 0

.. image:: images/top-eco-parasitics.png

Clock arrival at SS of the core tree's sinks on the extracted wires, blue at
560 ps to red at 680 ps: left the sign-off database of full-run-f4494b0,
right e1. The red sinks on the left in the register band are the two leaves
with a second delay buffer. Drawn with flow/lib/clock_map.py.

Open
----

- Setup -36.9 ps at ``u_bank3.u_mem/ce_in``: the launching flop
  (``g_bank[3].u_channel.signature[25]``, 617.0 ps) drives its path through a
  hold buffer (HB4xp67, 223.6 ps with 302.6 ps of slew at its output), and
  the SRAM's clock stands 76 ps earlier. -17.8 ps at ``u_head2/read_arready``.
- 12 slew pins (worst 376.8 ps at the input of a slew buffer that the pass
  put ahead of ``head_araddr[82]``'s loads; the others 3.9 to 8.5 ps over);
  the shift pass mends data nets.
- Hold at FF in one-corner timing: -11.5 ps at ``epoch_swap[2]`` (scan input),
  for the shift pass.
- The group balance's target is still the latest group on the extracted wires
  (614.9 ps here), above the 595 ps of insertion that the flat check allows.
- Shift pass, final stage and sign-off of this change: the next full run.
