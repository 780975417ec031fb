Full run at 4f0e6a6
===================

``make NUM_THREADS=12 signoff`` from an empty ``build/`` on a clean clone of
commit 4f0e6a6 with the shared folder beside it, started 06:03, ended 12:49
(make exit 2: the project's flat timing check fails). Scratch runs beside it
slowed it (record top-eco-balance). It predates commits 2b25b84 to 141f9de.

- ``SIGNOFF PASS cde_head``: 28 passed (setup +5.7 ps), as release run 1.0.
- ``SIGNOFF OPEN cde_top``: 26 passed, open slack, clocks, electrical and
  record. Routing, LVS, DRC, IR drop, grid, power, macros pass.
- Top stages: placement 07:56, tree 08:23 (1,532 hold buffers, setup
  +10.4 ps), global route 08:37 (no overflow, 910,601 um, setup +10.2 ps after
  repair), detailed route 10:23 (9 markers after 20 iterations, 1 h 43 min,
  peak 22.5 GB; 8 of them at x = 144.6 to 144.8 um, y = 55.4 um, the west edge
  of the channel-mouth keep-out), ECO 11:35 (0 markers; setup -40.1 -> -97.6
  ps, hold -31.8 -> -3.3 ps, slew 62 -> 6 in the flow's timing).
- Sign-off of the top: setup -60.2 ps at SS (17 endpoints, ``m_axi_rdata[252]``
  to ``head_rdata[252]``), shift hold -87.9 ps at FF (275 endpoints), clock-pin
  slew 75.5 ps at TT on 4 pins (``g_bank[7].u_channel.command_done``), 6 slew
  pins at SS (worst ``place12418/Y`` 367.9 ps).
- Flat timing (project check): func setup -105.0 ps at SS (270 endpoints),
  TT and FF met; func hold met; shift hold -42.3 / -69.5 / -87.9 ps;
  insertion 660.8 ps at SS (limit 595), skew 226.3 ps at SS (limit 100),
  clock slew 176.4 ps at ``g_bank[7].u_channel.u_read_gate.u_icg/CLK``.

The ECO's setup loss (-40.1 to -97.6 ps) is the move of repair buffers off
the heads after the repair, which commit 9a57e3e addresses (record
top-eco-balance); the shift hold is what the shift pass, taken by the final
stage since commit 56c2088, addresses. Neither has been in a full run.

.. image:: images/top-route-4f0e6a6.png
   :width: 300
