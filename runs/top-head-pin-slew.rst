Slew at the heads' input pins
=============================

Analysis of the gap between the top's sign-off and flat timing, and one
trial, on the synthesized netlist and head views of run full-run-0858dac, at
SS: the top's global route of record top-epoch-place (placement estimate on
its database) and a scratch placement with a slew limit on the head view's
inputs, 3 threads, flow of commit 9a4786b.

Cause
-----

Sign-off times the top with each head as its Liberty view, and flat timing
with the heads' own netlists and parasitics. On full-run-0858dac the two
disagree on the same path by up to 54.5 ps:

.. list-table::
   :header-rows: 1

   * - path (SS, func)
     - top sign-off
     - flat
   * - ``head_rdata[152]`` to ``u_head2/read_rdata[152]``
       (``u_head2/u_pipe.u_read_fifo.entry[408]`` inside)
     - +14.0 ps
     - -40.5 ps

The head view's setup and hold arcs at its input pins are scalars (one value
each, for instance a setup of -13.3 ps at ``read_rdata[152]``), characterized
with the head's own port environment, a BUFx4 driving each input (about 20
ps of slew). The top drives the heads' inputs over long wires: in the flat
path above the last top buffer (BUFx3) drives 50 fF with 226 ps of slew, and
the head's first cell then takes 213 ps with the wire. The first cell's delay
grows with its input slew, which the scalar arcs cannot see; for a BUFx2 at
SS with 1.44 fF of load the kit's table gives 29.9 ps at 20 ps of input slew,
46.9 ps at 80, 60.9 ps at 160 and 79.8 ps at 320. So the top's view is
optimistic by roughly 15 to 50 ps at most of the heads' inputs.

Slew at the 1,592 head input pins (clock pins aside) on the global route of
record top-epoch-place, placement estimate (8 pins carry no slew):

.. list-table::
   :header-rows: 1

   * - slew (ps)
     - up to 80
     - 80-160
     - 160-240
     - 240-320
     - over 320
   * - pins
     - 88
     - 633
     - 411
     - 256
     - 196

The head view sets no slew limit on its pins, so the top's repair keeps only
the cells' own limits, and 196 pins stand over 320 ps (worst 1,548 ps at
``u_head2/read_rlast``). The flat misses of full-run-0858dac follow the same
pattern: the held bits from ``access_wdata`` to the heads' descriptor SRAMs
(top 593 ps, of which 173 ps on the last BUFx2's net into ``u_head1``, plus
329 ps inside the head, against 838.9 ps), the read data to the lower heads'
FIFOs, and ``csr_wdata`` to ``u_head1``.

Trial: a 60 ps limit on the head view's inputs
----------------------------------------------

``max_transition : 60`` on each of the view's 398 input pins (a post-processed
copy of the SS, TT and FF views; clock pin aside), top floorplan and
placement as in the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - no limit (record top-epoch-place)
     - 60 ps limit
   * - slew violations found by the two repairs
     - 1,786, then 457
     - 1,974, then 1,359
   * - buffers after placement
     - 5,354
     - 7,203
   * - legalization
     - first pass
     - first pass failed (DPL-0036), second pass placed (total displacement
       15,891 um)
   * - WNS, TNS at placement
     - +2.0 ps, 0
     - -78.5 ps (``u_head2/read_rdata[72]``), -2,881.9 ps
   * - head input pins over 80 ps (estimate)
     - 1,496 of 1,584
     - 55

.. image:: images/top-head-pin-slew.png

Slew at the heads' input pins on the die, blue at 20 ps to red at 320 ps and
over: left the global route of record top-epoch-place, right the placement
with the 60 ps limit. Drawn with flow/lib/clock_map.py.

The limit meets its goal, but the repair's chains of small buffers on the
read edges cost 80 ps of setup, and the legalizer had to carry cells far. It
is not in the flow.

Next
----

Characterize the head's inputs at the slew that the top can hold (a maximum
input transition in the head's constraints for setup, the BUFx4 for hold, so
that each corner's view covers the top's range), close the head with it, and
give the view's inputs that same limit, so that the top's repair only mends
the tail; the read data's distribution to the lower heads then needs repeaters
sized for the 300 um run rather than the repair's small buffers. Until then
the flat figures, not the top's sign-off, are the measure of the head ports'
timing.
