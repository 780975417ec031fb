Valbonne-CDE integration notes
==============================

Valbonne-CDE is delivered as one hard block, ``cde_top``, with the four head
instances and the eight table SRAMs inside and the PLL in its southwest corner.
The planned outline is 360 x 410 um. It connects to the AXI4 interconnect on
its north edge, to the encoder on its east edge, and to the register master,
clocks, resets and test pins on its south edge. Ports and registers are defined
in the interface specification, and the floorplan, clocking and power plan in
the specification.

Hand-off views
--------------

``make handoff`` is to collect the views in ``build/handoff/`` from the
database of a full ``make signoff`` run. Neither has run yet, so each file
below is planned.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - notes
   * - GDS
     - ``cde_top.gds``
     - heads merged in. The kit has no layout for the SRAMs, and the PLL has
       none yet, so these stay empty cells to be replaced by the real macros
   * - LEF
     - ``cde_top.lef``
     - abstract with pins on the north, east and south edges, M1 to M7
       obstructed, supply pins on M9
   * - Liberty
     - ``cde_top_ss.lib``, ``cde_top_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, the corners at which the
       block is signed off. They are written from constraints without a driving
       cell on the clock pins, so the port driver is not counted into each arc
   * - netlist
     - ``cde_top.v``, ``cde_head.v``
     - final netlists of both levels
   * - SPEF
     - ``cde_top.spef``, ``cde_head.spef``
     - one RC corner (the kit has one set). The head's file applies to each of
       the four instances
   * - SDC
     - ``cde_top_func.sdc``, ``cde_top_shift.sdc``
     - constraints of the two modes, with the port budgets below
   * - timing reports
     - ``timing/``
     - flat timing of both levels with extracted parasitics, all modes and
       corners

PLL views
~~~~~~~~~

The PLL views are kept in the repository (``views/cde_pll.lef``,
``views/cde_pll_ss.lib``, ``views/cde_pll_tt.lib``, ``views/cde_pll_ff.lib``
and the stub ``rtl/cde_pll.sv``). They are written from the figures in the
requirements and stand in for the views of the PLL's owners, with the PLL as a
black box. The LEF is a 40 x 40 um block with all signal pins on its east edge,
M1 to M7 obstructed over the whole macro, and VDDA and VSSA as M8 stripes. The
Liberty exists at SS, TT and FF. ``ref_clk`` and ``test_clk`` are clock pins,
and the only timing arc is the combinational bypass path from ``test_clk`` to
``clk_out``, which carries the scan clock into the core tree. ``lock`` is an
asynchronous output without an arc, and the divider and bypass inputs are
static, also without arcs. Power is set to the 4 mA that the requirements give
(2.52 mW at 0.63 V). When the real views arrive, timing, the keep-out check and
the VDDA IR drop must be run again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - connect to
     - notes
   * - ``clk_ref``
     - the package's reference-clock bump at the southwest corner
     - 100 MHz, used only by the PLL
   * - ``clk_reg``
     - the register master's clock
     - 200 MHz, asynchronous to the core
   * - ``clk_test``
     - the tester's shift clock
     - 100 MHz in shift mode. Held low in functional use
   * - ``rst_core_n``, ``rst_reg_n``
     - the chip's reset controller
     - active low, asserted asynchronously. Minimum lengths are in the
       interface specification, and the order of release is free
   * - ``test_mode``, ``scan_enable``
     - the test controller
     - both 0 in functional use
   * - ``m_axi_aclk``, ``m_axi_aresetn``
     - clock and reset of the interconnect port that serves this master
     - outputs of the block
   * - ``m_axis_aclk``, ``m_axis_aresetn``
     - clock and reset of the encoder's input
     - outputs of the block

The core clock leaves the block only on the two forwarded clock pins. After
power-up, software should wait for ``PLL_STATUS.core_ready`` before it touches
a core-side register, because earlier accesses are refused with ``reg_err``.

Forwarded clocks
~~~~~~~~~~~~~~~~

``m_axi_aclk`` and ``m_axis_aclk`` are the core clock, tapped from the block's
tree at the same arrival as the port flops. The interconnect and the encoder
must take their clock from these pins and from no other copy of a chip clock,
because the port budgets are counted from them. Any insertion delay inside the
receiving logic, from our pin to its flops, is part of its side of the budget.
``m_axi_aresetn`` and ``m_axis_aresetn`` are low whenever the core domain is in
reset, including a reset caused by ``rst_reg_n``, a disabled PLL or a loss of
lock. The interconnect and the encoder must drop any transfer in progress when
they see it, because the block will not finish it.

Port budgets
------------

Each budget is the part of the clock period that the logic outside the block
may use. For an input it runs from the clock edge at the reference pin to the
data at our pin, and for an output from our pin to the next edge. The minimum
delay outside is taken as 0. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - reference
     - input and output delay
     - left inside the block
   * - north
     - ``m_axi_*``
     - ``m_axi_aclk``
     - 400 ps
     - 462 ps
   * - east
     - ``m_axis_*``
     - ``m_axis_aclk``
     - 310 ps
     - 552 ps
   * - south
     - ``reg_*``
     - ``clk_reg``
     - 2,500 ps
     - 2,473 ps

The inside figure is the period less the budget and 27 ps of setup uncertainty.
All ports are registered inside the block, and no path runs from an input pin
to an output pin.

The block drives ARSIZE and ARBURST through no pin. The interconnect must tie
them to their AXI4 defaults, 32 bytes and INCR. Bursts are at most 4 beats and
never cross a 4 KB boundary. Beats of one ID must come back in order. For one
head alone to run at full rate, the interconnect must accept at least 16
outstanding bursts (64 beats) on one ID and return the first beat within 64
cycles. With several heads busy the block can issue more than that, and the
interconnect may hold ``m_axi_arready`` low when it has no room. At that
latency, 64 beats in flight keep the port busy however many heads are reading.

Power
-----

The bumps over the block are its power sources, and its IR analysis places them
as follows.

.. list-table::
   :header-rows: 1

   * - nets
     - bumps
     - landing
     - static IR limit in the block
   * - VDD, VSS
     - array over the whole block, 50 um between bumps of one rail, 16 um pads
     - M9 and M8 mesh, outside the PLL keep-out
     - 3 % (2 % top, 1 % head)
   * - VDDA, VSSA
     - one pair over the PLL
     - M9 straps inside the keep-out, onto the PLL's M8 pins
     - 2 %

The package must put its bumps at these positions, or feed the M9 mesh at least
as densely, for the block's IR results to hold. VDDA and VSSA are separate nets
at core voltage and must not be joined to VDD and VSS anywhere in the block or
above it. The PLL draws 4 mA from them.

No chip-level signal may be routed over the PLL or its 10 um ring on M1 to M7,
and M8 and M9 there carry VDDA and VSSA. In practice nothing of the chip
crosses the block's southwest 60 x 60 um corner.

Open points
-----------

These must be confirmed with the PLL's owners:

* Enable pin. The requirements' pin list has none. ``PLL_CTRL.enable`` holds
  the core in reset and allows divider changes, but the PLL keeps running. If
  the PLL gets an enable or power-down pin, it can be driven from
  ``PLL_CTRL.enable`` without changing the register map.
* Lock time. The requirements give none. The core leaves reset only with lock
  high and software waits for ``core_ready``, so no logic depends on the
  figure, but the start-up time and the length of the reset tests do.
* Lock in bypass. Outside test mode, lock is a core reset source. If the PLL
  drops lock while ``PLL_CTRL.bypass`` is set, the core stays in reset in
  functional bypass.
* Views. LEF and Liberty are ours until the owners' views replace them, with
  the 15 ps of output jitter taken inside the 27 ps of setup uncertainty.
