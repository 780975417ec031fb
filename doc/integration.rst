Valbonne-CDE integration notes
==============================

Valbonne-CDE is delivered as one hard block, ``cde_top``, of 419.04 x
413.37 um. The outline was fixed at RTL freeze. The four head instances and the
eight table SRAMs are inside, and the PLL sits in the southwest corner. The
block reads surfaces through an AXI4 read port on its north edge, sends changed
tiles to the encoder on its east edge, and takes the register port, clocks,
resets and test pins on its south edge. Ports and registers are defined in the
interface specification, and the floorplan, clocking and power plan in the
specification.

The block is not signed off yet. The items that are still open are listed at
the end of this page with the run that measured them.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff/`` of the checkout. It
copies the extracted parasitics from the sign-off runs in ``build/signoff/``,
so it follows a full ``make signoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - notes
   * - GDS
     - ``cde_top.gds``, ``cde_head.gds``
     - the top with the four heads merged in, and the head alone. The kit has
       no layout for the SRAMs, and the PLL has none yet, so these stay empty
       cells to be replaced by the real macros
   * - head abstract and timing
     - ``cde_head.lef``, ``cde_head_ss.lib``, ``cde_head_tt.lib``,
       ``cde_head_ff.lib``
     - the views with which the top was built and signed off
   * - PLL views
     - ``cde_pll.lef``, ``cde_pll_ss.lib``, ``cde_pll_tt.lib``,
       ``cde_pll_ff.lib``
     - written from the requirements' figures (see PLL views below)
   * - netlists
     - ``cde_top.v``, ``cde_head.v``
     - final netlists of both levels
   * - parasitics
     - ``spef/cde_top_SS.spef``, ``spef/cde_head_SS.spef`` and the same for
       TT and FF
     - from sign-off's extraction at each corner. The head's files apply to
       each of the four instances
   * - constraints
     - ``sdc/cde_top_func.sdc``, ``sdc/cde_top_shift.sdc``,
       ``sdc/cde_head_func.sdc``, ``sdc/cde_head_shift.sdc``
     - the two modes of each level, with the port budgets below
   * - top abstract
     - ``cde_top.lef``
     - pins by edge, and the M8 and M9 straps of each supply as its pins
   * - flat timing
     - ``flat/summary.txt``, ``flat/head_budgets.txt``, and for each mode and
       corner ``flat/func_SS_setup.rpt``, ``_hold.rpt``, ``_clock_latency.rpt``
       (func only) and ``_clock_slew.rpt``
     - the whole design with the heads flattened, from ``make flat-timing``
   * - manifest
     - ``MANIFEST``
     - each file with the make target and commit that built it and its sha256

``make handoff`` writes no timing model (Liberty) of ``cde_top`` itself. The
chip can time the block flat from the two netlists, their parasitics and the
top's constraints, as ``make flat-timing`` does.

PLL views
~~~~~~~~~

The PLL views are kept in the repository (``views/``, with the stub
``rtl/cde_pll.sv``). They are written from the figures in the requirements and
stand in for the views of the PLL's owners, with the PLL as a black box. The
LEF is a 40 x 40 um block with all signal pins on its east edge, M1 to M7
obstructed over the whole macro, and VDDA and VSSA as M8 stripes. The Liberty
exists at SS, TT and FF. ``ref_clk`` and ``test_clk`` are clock pins, and the
only timing arc is the combinational bypass path from ``test_clk`` to
``clk_out``, which carries the scan clock into the core tree. ``lock`` is an
asynchronous output without an arc, and the divider and bypass inputs are
static, also without arcs. Power is set to the 4 mA that the requirements give.
When the real views arrive, timing, the keep-out check and the VDDA IR drop
must be run again.

Pins
----

The pins of each interface sit on the edge that faces its partner. Within its
span the pin placer sets the order, so the position of a single pin can change
from one run to the next and is read from the released GDS. The spans below
are those of the floorplan, with the pins of the first full pass (run
top-route-first-pass) for comparison.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span in the floorplan (um)
     - pins in the first pass (um)
   * - north
     - ``m_axi_*``, with ``m_axi_aclk`` and ``m_axi_aresetn``
     - 317
     - M5
     - x = 79.3 to 339.4, over the read ingress band
     - x = 164.2 to 339.3
   * - east
     - ``m_axis_*``, with ``m_axis_aclk`` and ``m_axis_aresetn``
     - 285
     - M4
     - y = 0 to 60, the east end of the south band, four M4 tracks (0.192 um)
       a pin
     - y = 1.0 to 55.6
   * - south
     - ``reg_*``, ``clk_reg``, ``clk_ref``, ``clk_test``, ``rst_core_n``,
       ``rst_reg_n``, ``test_mode``, ``scan_enable``, ``scan_in``,
       ``scan_out``
     - 126
     - M5
     - x = 62 to 154.7, between the PLL ring and the spine
     - x = 62.1 to 154.6

The west edge has no pins. ``clk_ref`` and ``clk_test`` stood at x = 62.3 and
62.1 um in the first pass, next to the PLL ring, where the package puts the
reference-clock bump.

Bumps, supplies and keep-out
----------------------------

The block takes its supplies from bumps directly above it, and its IR analysis
places them as in the bump map of the flow (``flow/cde_top/bumps.toml``).
Coordinates are bump centres in um from the block's lower left corner, and
every pad is 16 um.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - centres
     - landing
   * - VDD
     - 63
     - x = 25 to 375 and y = 75 to 375, every 50 um, and x = 75 to 375 at
       y = 25
     - M9 strap under each bump column
   * - VSS
     - 63
     - x = 50 to 400 and y = 100 to 400, every 50 um, and x = 100 to 400 at
       y = 50
     - M9 strap under each bump column
   * - VDDA
     - 1
     - (20, 30), over the PLL
     - one M9 strap onto the PLL's M8 pins
   * - VSSA
     - 1
     - (40, 30), over the PLL
     - one M9 strap onto the PLL's M8 pins

Each rail repeats every 50 um, and the two rails are offset by 25 um in x and
in y. The VDD bump at (25, 25) and the VSS bump at (50, 50) are left out,
because they would stand over the PLL ring. The IR analysis feeds each bump as
five points, 3.5 um apart, along the strap under its pad. The package must put
its bumps at these positions, or feed the M9 mesh at least as densely, for the
block's IR results to hold.

The core mesh has 1.6 um straps of each rail every 50 um on M8 and M9, over the
whole die except the PLL ring. VDDA and VSSA are separate nets at core voltage.
They must not be joined to VDD and VSS anywhere in the block or above it, and
no core strap crosses the keep-out. The PLL draws 4 mA from them.

The block uses every metal layer of the kit. Its signals run on M1 to M7 (the
heads on M1 to M6), and its supply mesh takes M8 and M9 across the whole die.
The chip must therefore route no signal over the block. In the southwest
corner this is also the PLL keep-out. The PLL macro stands at (10, 10) to
(50, 50), and its 10 um ring covers (0, 0) to (60, 60). No cell is placed in
the ring, no signal runs on M1 to M7 over the macro or the ring except the
PLL's own nets, and M8 and M9 there carry VDDA and VSSA.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - frequency
     - connect to
     - notes
   * - ``clk_ref``
     - in
     - 100 MHz
     - the package's reference-clock bump at the southwest corner
     - PLL reference only. The PLL makes the 1.125 GHz core clock from it
   * - ``clk_reg``
     - in
     - 200 MHz
     - the register master's clock
     - asynchronous to the core clock
   * - ``clk_test``
     - in
     - 100 MHz in shift mode
     - the tester's shift clock
     - reaches the core tree through the PLL bypass. Held low in functional
       use
   * - ``m_axi_aclk``
     - out
     - 1.125 GHz
     - clock of the interconnect port that serves this master
     - forwarded core clock
   * - ``m_axis_aclk``
     - out
     - 1.125 GHz
     - clock of the encoder's input
     - forwarded core clock

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_enable``
     - ``clk_test``
     - core clock
   * - ``func``
     - 0
     - 0
     - low
     - PLL output
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - 100 MHz
     - ``clk_test`` through the PLL bypass, which ``test_mode`` forces. The
       register-clock tree is switched to the core clock root

In shift mode the lock is no reset source and the PLL's divider inputs are held
at their reset values, so the scan flops of the PLL control cannot reach the
PLL. The core clock leaves the block only on the two forwarded clock pins.

Forwarded clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_axi_aclk`` and ``m_axis_aclk`` are the core clock, tapped from the block's
tree at the same arrival as the port flops. The interconnect and the encoder
must take their clock from these pins and from no other copy of a chip clock,
because the port budgets are counted from them. Any insertion delay inside the
receiving logic, from our pin to its flops, is part of its side of the budget.
``m_axi_aresetn`` and ``m_axis_aresetn`` are registered copies of the core
reset. They are low whenever the core domain is in reset, including a reset
caused by ``rst_reg_n``, a disabled PLL or a loss of lock. The interconnect and
the encoder must drop any transfer in progress when they see it, because the
block will not finish it.

Scan
~~~~

The scan ports are ``scan_in[19:0]`` and ``scan_out[19:0]`` on the south edge
with ``scan_enable`` and ``test_mode``. The lengths and polarities below were
traced by ``make scan-shift-sim`` in the final netlists of run
top-route-first-pass, where all 20 chains shifted correctly. Each chain
inverts when it has an odd number of flops, because the ASAP7 scan flop has
only a QN output. No chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - chains
     - bits
     - flops
     - length
     - polarity
   * - 4 in each head ``h``
     - ``[4h+3:4h]``
     - all flops of the head
     - 1,733 each
     - inverting
   * - 2 in the top
     - ``[16]``, ``[17]``
     - core-clock flops of the top
     - 1,403 each
     - inverting
   * - 1 in the top
     - ``[18]``
     - core-clock flops of the top
     - 1,404
     - non-inverting
   * - 1 in the top
     - ``[19]``
     - register-clock flops of the top
     - 181
     - inverting

A load of the longest chain takes 1,733 cycles, 17.3 us at 100 MHz. The 22
flops of the reset synchronizers have an asynchronous clear and are on no
chain. Their clear and preset pins stayed inactive through the whole shift
simulation. The lengths follow the netlist and are taken again from the
release run.

Resets
------

Both reset pins are active low and asserted asynchronously, and each is
released through a synchronizer in its own domain. The table gives what each
reset does alone and together, with the minimum lengths of the interface
specification (section Clocks and resets). The minimum is 4 ``clk_reg``
cycles, so it assumes that ``clk_reg`` runs during the reset.

.. list-table::
   :header-rows: 1

   * - event
     - register domain
     - core domain and ports
     - minimum length
   * - ``rst_core_n`` low
     - keeps running. A core-side access that the core had completed when
       the reset fell is answered normally by the fourth ``clk_reg`` edge
       after the fall, and every other one with ``reg_err`` and no effect
     - reset. ``m_axi_aresetn`` and ``m_axis_aresetn`` low, every valid and
       ready output low
     - 20 ns (4 ``clk_reg`` cycles)
   * - ``rst_reg_n`` low
     - reset, ``PLL_CTRL`` back to its reset value, ``reg_ack`` low
     - reset while ``rst_reg_n`` is low and until the PLL reports lock again,
       ports as for ``rst_core_n``
     - 20 ns (4 ``clk_reg`` cycles)
   * - both low
     - reset
     - reset, ports as above
     - 20 ns each, released in either order
   * - ``PLL_CTRL.enable`` = 0
     - running
     - held in reset, ports as above
     - as long as the bit is 0
   * - PLL lock low, ``test_mode`` = 0
     - running
     - held in reset, ports as above
     - until lock returns

The core domain leaves reset 8 ``clk_core`` cycles after the last of its reset
sources is released. At 1.125 GHz the 20 ns minimum is 22 core cycles, which
covers that pipeline. The table then clears its valid bits for 2,048 cycles
(1.8 us). Every valid and ready output is low while the logic behind it is in
reset, also before the first clock edge, and the first transfer may be made in
the first cycle after a reset ends. After power-up, software should wait for
``PLL_STATUS.core_ready`` before it touches a core-side register, because
earlier accesses are refused with ``reg_err``.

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
   * - south
     - ``scan_in``, ``scan_out``, in shift mode
     - ``clk_test``
     - 5,000 ps
     - 4,973 ps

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

The block's power comes from the release run, which runs the sustained
workload on the final netlists at SS. Where a figure exists already, the table
names the run that measured it, and no other figure is filled in.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - one head, sustained workload, SS
     - 39.8 mW (estimate)
     - sign-off, run head-route-b78b114
   * - top's own logic and table, sustained workload, SS
     - from the release run
     -
   * - whole block, sustained workload, SS
     - from the release run
     -
   * - leakage of the whole block, SS
     - from the release run
     -
   * - PLL, from VDDA
     - 4 mA (2.52 mW at 0.63 V)
     - the requirements' figure, carried in the PLL views
   * - each SRAM at one access per cycle, added in the IR analysis
     - 2048 x 39 at 4 mW, 64 x 256 at 3 mW, 128 x 64 at 1.5 mW
     - the requirements' figures

Static IR drop is analysed at SS at that power. The limit on VDD and VSS is
3 %, shared out as 2 % for the top and 1 % for a head, and VDDA and VSSA have
2 %.

.. list-table::
   :header-rows: 1

   * - net
     - level
     - limit
     - drop
     - from
   * - VDD
     - head
     - 1 %
     - 1.08 % (estimate)
     - run head-route-b78b114
   * - VSS
     - head
     - 1 %
     - 1.26 % (estimate)
     - run head-route-b78b114
   * - VDD, VSS
     - top
     - 2 %
     - from the release run. Not computed in the first pass, because the
       table SRAMs reached no grid
     - run top-route-first-pass
   * - VDDA
     - top
     - 2 %
     - 0.43 %
     - run top-route-first-pass
   * - VSSA
     - top
     - 2 %
     - 0.41 %
     - run top-route-first-pass

Estimates
---------

The SRAM views of the kit have one typical corner, and the top is built and
signed off with the head as an abstract (its LEF and its Liberty from the head's
own run). Every figure that rests on either is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - rests on
   * - setup and hold of the head at every corner, on any path through an
       SRAM (timed with a 10 % derate)
     - typical-only SRAM views
   * - flat timing, clock insertion and skew of the whole design
     - typical-only SRAM views
   * - setup, hold, port-register skew and clock figures of the top from
       sign-off
     - the head abstract, and the typical-only table SRAM views
   * - power of a head and its static IR drop
     - typical-only SRAM views for the SRAMs' own power
   * - power of the whole block and the top's VDD and VSS drop
     - the head abstract, which brings the power of the head's own run to each
       instance
   * - VDDA and VSSA drop, PLL timing
     - the PLL views written from the requirements' figures

Open items
----------

These are the open items of sign-off as ``signoff/pending`` lists them, each
with its figure, its cause and the run that gave it. Items named by level are
checks of the ``signoff`` command, and the others are the project's own checks
and open points. The head signs off (release run 1.0), so no item of
the head remains. The table is generated from ``signoff/pending`` by
``doc/open_items.py``.

.. list-table::
   :header-rows: 1

   * - item
     - figure, cause and run
   * - ``cde_top:slack:*``
     - In full-run-2936244 (commit 2936244): setup -62.9 ps at SS in
       func (13 endpoints, -200.7 ps in all;
       g_bank[3].u_channel.signature[19] to u_bank3.u_mem/ce_in through
       a hold buffer on the flop's output, with the SRAM's clock 81 ps
       ahead of the flop's under the derates; then the core reset flop
       to the bank channels' clear_all and verdict_valid, -29.1 ps),
       hold -2.8 ps at FF in func and shift (1 endpoint, bank_row[9] to
       g_bank[3].u_channel.signature[31]/SI) and -3.9 ps at SS in shift
       (scan_enable to access_wdata[9]/SE); the stream port's output
       hold passes (m_axis_aclk 3 delay buffers, aimed 40 ps ahead of
       its registers); full-run-f4494b0 had setup -191.0 ps and output
       hold -40.2 ps at FF, full-run-0858dac setup -32.8 ps and hold
       -2.9 ps
   * - ``cde_top:ir:*``
     - In full-run-2936244: static drop VDD 2.94% and VSS 3.63% against
       the top's 2% share, at the clock hub in the stream band between
       the head rows (x 150-240 um, y 210-240 um), where the roots, the
       gate branches and the balance's delay buffers (78 BUFx16f, 44
       BUFx8, 216 BUFx4) draw about 2.0 mW of the top's 11.8 mW of cells
       in 60 x 30 um, 14-19 mV of drop there against at most 9 mV
       elsewhere (record full-run-2936244); it passed in
       full-run-0858dac (1.32% and 1.71% in record top-route-d1f94b3),
       before the gate branches of commit 4fce437, which start every
       gate's branch at the root, and it failed in the first run after
       them that reached it (full-run-d67df7a, 2.96% and 3.42%)
   * - ``cde_top:record:run``
     - Runs/signoff.csv is written by the first run that signs off
   * - ``insertion_delay``
     - 678.1 ps at SS flat (tiles_x[3]), 545.2 ps at TT, 482.9 ps at FF,
       against 595 ps (make flat-timing, full-run-2936244; 672.4 ps at
       SS in full-run-0858dac, 674.4 ps in full-run-f4494b0, 851.1 ps in
       the first pass); the ECO balances every group to the latest one
       on the extracted wires (622.5 ps at u_read_merge's free leaf in
       this run), so the deepest group sets the insertion of all; the
       clock hub that this depth gathers between the head rows is also
       where the top's IR drop fails
   * - ``clock_slew``
     - 38 of 39,654 limited pins over the SDCs' 80 ps at SS, worst 121.8
       ps at clkbuf_u_head3/A (16 pins at TT and FF; make flat-timing,
       full-run-2936244; 129.4 ps on 9 pins in full-run-0858dac);
       sign-off's own clock check, with its 60 ps at TT at the top's
       clock pins, passes in that run
   * - ``flat_timing``
     - Setup -99.6 ps at SS in func (122 endpoints, access_wdata[13] to
       u_head1's descriptor SRAM), hold -2.8 ps at FF in func (1
       endpoint) and -6.1 ps at FF in shift (28 endpoints); TT and FF
       setup, SS and TT hold, all of shift setup and the clock skew
       (96.8 ps at SS, 98.2 ps at FF) pass (make flat-timing,
       full-run-2936244; full-run-0858dac: -83.0 ps and -2.9 ps); the
       flat misses sit at the heads' inputs, which the top drives at up
       to 226 ps of slew, while the head views' scalar arcs hold for the
       BUFx4 of the head's own constraints, whose delay the views also
       count into their input arcs (up to 38.6 ps of hold too good at
       SS, record head-view-inputs), so sign-off's view of the top is
       optimistic there (record top-head-pin-slew; a 60 ps limit on the
       views' inputs cost 80 ps of setup at placement)
   * - ``mutant_survivors``
     - 3 of 50 survive at the top: cde_stream_merge.sv:38 and
       cde_slot_queue.sv:39 cannot change behaviour there (a unit test
       kills the first, an assertion covers the second),
       cde_head_ctrl.sv:173 shows only above 4 lanes (the head unit test
       kills it). 3 of 50 survive at the head. cde_desc_store.sv:85 (the
       descriptor SRAM enabled in every cycle) changes only the SRAM's
       own pins and the read register in cycles in which it holds no
       valid word, and every user takes that register only with its
       valid. cde_fetch.sv:312 (windows_done ignoring product_valid)
       lets the walk leave its wait state up to 3 cycles early, but the
       window table is still written 2 edges before the first run can
       read it (3 edges from product_valid to the write, at least 5 from
       windows_done to the read), so no burst and no data change; the
       specification fixes no cycle for the walk. Applied by hand, each
       passes all 12 runs, and with cde_fetch.sv:312 no AR handshake or
       stream transfer moves by a cycle in workload, one_head, formats
       and static, while a walk that leaves before the last descriptor
       word returns fails +test=formats. cde_clock_gate.sv:8 (the clock
       of u_desc_store.u_rect_gate inverted) shifts each live rectangle
       in half a cycle early from the same read word, and nothing reads
       those flops before the load ends; applied by hand it passes all
       12 runs with no AR handshake or stream transfer moved
   * - ``pll_enable_pin``
     - The requirements' PLL pin list has no enable, so PLL_CTRL.enable
       is a register state that holds the core in reset; whether the PLL
       itself has an enable and how soon lock falls are for the PLL's
       owners to confirm
   * - ``top_table_region``
     - The table logic is not fenced into the spine channel, because
       exclusive regions there left the crossbar no free rows
   * - ``eco_stage``
     - Flow/lib/eco.tcl runs through on the routed database of both
       levels, and both final stages take it; its detailed route runs in
       an OpenROAD session of its own (flow/lib/eco_route.tcl), and
       after a stop on a pin without access (DRT-1231) in a new one: on
       the full run's databases at b75110f that took the top's ECO route
       to 0 markers in 37 minutes where the in-session retry stood at
       587 after ten iterations, and the head's to 0 (record
       eco-route-1548ac6); on the top of record top-route-d1f94b3 it
       took setup from -88.6 to -26.4 ps, hold from -38.5 to +0.2 ps and
       104 slew violations to 13 in the flow's timing, with 0 markers,
       and sign-off's routing and LVS pass on it; the shift pass routed
       clean on that top in its own session and, with the func
       crossings' maximum delays loaded, keeps them within 2.1 ps of the
       func pass's setup, and the top's final stage takes it (record
       top-eco-balance); the func pass's balance before its timing
       repair, its moves of the repair's buffers off the heads with a
       second setup repair (setup -25.7 to -0.2 ps without route on that
       top) and its slew buffers have not been through a full run
   * - ``head_eco_markers``
     - In the full run at d43a41e the head's ECO route ended with 97
       router markers (83 metal spacing, 10 shorts, 4 end-of-line) after
       a DRT-1231 retry, where release run 1.0's ended with none; the
       two runs parted at the head's global route with the same inputs
       at 12 threads (record full-run-d43a41e); in the full run at
       b75110f the head repeated release run 1.0's stage and sign-off
       figures, with 0 markers after the same kind of retry, so the
       markers follow the global route's nondeterminism, whose cause was
       not traced

Points for the PLL's owners
---------------------------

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
