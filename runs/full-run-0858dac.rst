Run at 0858dac (top from the tree stage)
=========================================

``make NUM_THREADS=12 signoff`` on a clean clone of commit 0858dac with the
shared folder beside it, started 16:31. Its ``build/`` was copied from a clean
run of commit 6da9d8f started at 14:55, which was stopped by hand after the
top's placement: the two commits differ only in the top's clock stage, its
balance and the specification, so make's content stamps took the head (synth
to abstract), the top's synthesis, floorplan and placement as built and ran
the top from the tree stage on. Nothing else ran beside it but short
clock-stage trials at 3 threads (record top-clock-groups) and CI.

- ``SIGNOFF PASS cde_head``: 28 passed (setup +3.3 ps, hold +7.6 ps).
- ``SIGNOFF OPEN cde_top``: 26 passed, open slack, clocks, electrical and
  record. Routing, LVS, DRC, IR drop, grid, power, macros, crossings and the
  port-register skew pass.
- Top stages: tree 16:47 (sinks 548.5 to 617.0 ps at SS on the placement
  estimate after the group balance, 397 delay buffers, 993 hold buffers),
  global route 16:54 (no overflow, 906,937 um, setup +3.3 ps after repair,
  113 hold buffers), detailed route 19:02 (32 markers, 2 h 5 min, peak
  22.6 GB), func ECO 19:55 (on the extracted wires the clock groups stood at
  524.6 to 636.8 ps and the ECO's group balance took them to 577.6 to
  650.1 ps with 61 delay buffers; port registers -8.4 / +10.6 ps from their
  mean; setup -56.4 -> -32.9 ps, hold -28.6 -> -3.3 ps, slew 83 -> 3,
  markers 32 -> 0 in the flow's timing), shift pass 20:16 (0 markers).
- Sign-off of the top: setup -32.8 ps at SS in func (35 of 11,347 endpoints,
  ``u_head0/epoch_busy`` to ``head_epoch[22]``), hold -2.9 ps at FF in func
  and shift (1 endpoint, ``g_bank[3].u_channel.signature[26]`` to the bank's
  SRAM data pin), clock-pin slew 79.8 ps at TT on 4 pins
  (``u_stream_center.locked``), 3 slew pins at SS (worst ``place13124/Y``
  333.8 ps).

Against full-run-4f0e6a6 (the tree builder's balance, no shift pass): setup
-60.2 -> -32.8 ps, shift hold -87.9 -> -2.9 ps, hold in func passes ->
-2.9 ps, port-register skew passes, slew pins 6 -> 3, clock-pin slew 75.5 ->
79.8 ps at TT.

Flat timing (project check, heads flattened):

- clock skew 85.7 ps at SS, 88.2 ps at TT, 93.2 ps at FF: passes at every
  corner (limit 100 ps; 226.3 ps at SS in full-run-4f0e6a6);
- insertion 672.4 ps at SS (``tiles_y[3]``), 549.2 ps at TT, 486.0 ps at FF
  (limit 595 ps; 660.8 ps at SS in full-run-4f0e6a6);
- func setup -83.0 ps at SS (173 endpoints; -105.0 ps before), TT and FF met;
  hold -2.9 ps at FF in func and shift (1 endpoint; shift -87.9 ps before),
  SS and TT met;
- clock slew 129.4 ps at SS at ``clkbuf_u_head0/A``, 9 pins over 80 ps
  (176.4 ps before);
- the PLL keep-out passes in full.

make ended at 21:14 with exit 2 (the top's sign-off is open and flat timing
fails). The project's other checks passed on this run's layouts: the layout
check (utilization 52.34%, SLVT shares, aspect 1.014, channels, PLL keep-out,
VDDA and VSSA drop), the scan shift (21 of 21), the reset X check (17 of 17),
the lookup latency (7 cycles) and the lock fan-out; each rejected its broken
input.

Not in this run: the gate branches of commit 4fce437.

.. image:: images/top-route-0858dac.png
   :width: 300
