Valbonne-CDE specification
==========================

Valbonne-CDE builds the picture of up to four monitors tile by tile, takes a
CRC-32 of each 32 x 32 pixel tile and passes to the encoder only the tiles
whose CRC differs from the one stored for that screen position. It runs at
1.125 GHz in ASAP7. Four copies of one hardened head partition do the
per-monitor work. The top holds the tile-state table that remembers the CRC of
each tile, the epoch sequencer that starts the scans, the merges onto the one
AXI4 read port and the one AXI4-Stream port, the registers, and the PLL with
its control. Ports, registers and everything else seen from outside are defined
in the interface specification.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - memories
     - cells at synthesis
   * - top
     - ``cde_top``
     - one
     - ``u_bank0`` to ``u_bank7`` (``fakeram7_2048x39``), PLL ``u_pll``
       (``cde_pll``)
     - 16,664 of its own
   * - head
     - ``cde_head``
     - ``u_head0`` to ``u_head3``
     - ``u_desc`` (``fakeram7_128x64``), ``u_tile0`` to ``u_tile3``
       (``fakeram7_64x256``)
     - 38,208 each

The four heads are identical netlists. A head learns its index from the tied
input ``head_id`` and takes no parameter. The pixel lane count is the package
constant ``PIXEL_LANES`` in ``cde_pkg``, which may lie between 4 and 8. It is 4.
At the first synthesis a head had 43,286 cells with 8 lanes and 38,208 with 4
(run head-placement-5a87341), so 4 lanes came nearest the plan's estimate of
24,000. A head then composes 4 pixels per cycle and a tile in 256 cycles, and
the read port still carries 8 pixels per cycle when two or more heads are busy.
The sizes that follow from synthesis are given under Size.
Memories, clock gates, clock muxes and synchronizers are only used through the
``cde_sram_*``, ``cde_clock_gate``, ``cde_clock_mux``, ``cde_sync`` and
``cde_reset_sync`` wrappers.

Operation
---------

Heads
~~~~~

A head walks its monitor in tile index order, left to right and top to bottom.
The descriptor SRAM holds two banks of 16 windows, four 64-bit words each,
which fills the 128 x 64 macro. Software fills the shadow bank, and at the
start of a scan that swaps banks the head loads the 16 live rectangles into
flops.

For each tile the visibility resolver clips the 16 rectangles to the tile once
and then picks the top-most visible window for ``PIXEL_LANES`` pixels per
cycle. The fetch generator reads the base, stride and format of each window
that shows in the tile, turns each run of one window's pixels within a row into
INCR bursts of at most four 32-byte beats (cut at 4 KB boundaries), and queues
the runs in issue order so that compose can match the returned beats. It runs
several rows ahead, across tile boundaries, to hide the read latency. Returned
beats pass a 4-beat read FIFO whose state drives ``read_rready``. Compose
shifts the bytes onto the tile grid, widens RGB565 to ARGB8888, fills uncovered
pixels with the background color and emits one 256-bit beat (8 pixels) every
8/``PIXEL_LANES`` cycles.

The CRC-32 unit takes one beat per cycle. Only the feedback term sits in the
one-cycle loop, and the data term is computed a stage earlier. The composed
beats go into one of two tile slots of 128 beats each. Slot ``s`` uses
``u_tile(2s)`` for beats 0 to 63 and ``u_tile(2s+1)`` for beats 64 to 127, so
the four 64 x 256 macros hold two tiles. Each macro has one port, so a
half-slot is refilled only after the stream has read its last beat, or at once
when its tile turned out unchanged. With one head at full rate and every tile
changed, the refill reaches a half-slot just after the stream has left it, and
no cycle is lost.

When the 128th beat is in, the head sends the tile index and CRC to the table.
A changed tile is then streamed from its slot, and an unchanged one frees its
slot. Only one lookup per head is in flight. After the last verdict of the scan
and the last changed tile, the head sends its one-beat end-of-epoch transfer.
We need that beat because the tail of a scan is usually unchanged and a still
desktop sends nothing else.

Tile-state table
~~~~~~~~~~~~~~~~

An entry is ``{state[6:0], signature[31:0]}``, 39 bits, one SRAM word. Tile
``t`` of head ``h`` lives in bank ``t[2:0]``, row ``{h, t[11:3]}``. A head owns
512 rows of each bank, 4,096 entries in all, which covers the 80 x 50 = 4,000
tiles of a 2560 x 1600 monitor. Consecutive tiles of one head fall into
consecutive banks.

A lookup crosses the 4 x 8 crossbar with a register at each end. The stages,
counted in core clock edges from the head's request flop, are:

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - what happens
   * - 0
     - head
     - request launched from the head's output flop
   * - 1
     - top, at the head's pins
     - crossbar ingress register
   * - 2
     - bank channel
     - round-robin grant, row address registered into the SRAM
   * - 3
     - bank
     - SRAM read
   * - 4
     - bank
     - read word registered
   * - 5
     - bank
     - CRC compare, write-back issued, verdict registered
   * - 6
     - top, at the head's pins
     - verdict return register
   * - 7
     - head
     - verdict in the head's input flop

That is 7 cycles without contention, one under the limit of 8. Edge 5 holds the
32-bit compare, the new entry and the write-back request in one cycle, and the
requirements fix it there.

The single-port SRAM sets the bank's rate. It reads at edge 3 and takes the
write-back at edge 5, so the next read of that bank can come at edge 6 at the
earliest. In general a bank reads at ``n``, writes back at ``n+2`` and reads
again at ``n+3``, which is one request every 3 cycles. When all four heads hit
the same bank in one cycle, the last one is granted 9 cycles after the first
and sees its verdict after 16 cycles. A ``TABLE_CMD`` joins the round-robin as
a fifth requester and can add 3 more. This costs no throughput, because a head
asks at most once per tile (256 cycles at 4 lanes) and the second slot keeps
compose busy while it waits.

After a core reset the banks clear the valid bit of all 2,048 rows in parallel,
which takes 2,048 cycles (1.8 us), and only then take lookups. A per-head clear
walks that head's 512 rows in all eight banks at once (512 cycles). It is
started by ``TABLE_CMD`` operation 2, and automatically by a ``HEAD_SIZE``
write that changes the size. The second case matters because a new row length
gives each tile index a new screen position, and an old CRC stored under an
index could match a changed tile by chance and drop it. The epoch sequencer
does not start a head while its clear is pending.

Epochs
~~~~~~

Scans are started only by the epoch sequencer. Heads do not rescan by
themselves, since a head that ran ahead could put half of a window that spans
two monitors into one epoch and the other half into the next. Software writes a
head mask to ``EPOCH_COMMIT``. The sequencer waits until no head of the mask is
scanning or waiting for a table clear, then starts them all in one cycle with
the same new epoch number. A head whose shadow bank was written since its last
swap swaps first. A head without new descriptors keeps its live bank and simply
scans it again, which is how software asks for a refresh. While a commit is
pending, descriptor writes to its heads are refused with ``reg_err`` and change
nothing, because they would land in the bank that is about to go live.
``EPOCH_STATUS`` shows the pending mask.

Read and stream merges
~~~~~~~~~~~~~~~~~~~~~~

The read merge grants the AR channel to one head per burst, round-robin, and
sends the head index as ``m_axi_arid``. Returned beats are caught in a single
register at the north edge and offered from there to all four heads, each of
which takes only the beats with its ID. A spare entry stands behind the
register, and ``m_axi_rready`` is high while the spare is empty. When the head
named by the register's ID is not ready, the next beat waits in the spare and
the port is held. ``m_axi_rready`` therefore comes from a flop. Taken from the
heads' readies through the ID select, it crossed the die from the lower heads
and missed its budget by 175.4 ps (run top-route-415003c). No path runs
combinationally from an input pin to an output pin. A 400 ps input budget and a 400 ps output budget leave 888.9 -
400 - 400 - 27 = 62 ps, less than two port buffers and a 4:1 select need at SS.

The stream merge passes whole transfers round-robin. The two west heads and the
two east heads are merged pairwise in the stream band, the pairs are merged at
the center, and a last stage at the east end of the south band drives the
``m_axis`` pins. Each merge stage is registered both ways. ``m_axis_tid`` names
the head, and ``m_axis_tuser`` carries the tile position, the end-of-epoch mark
and the epoch number.

Registers and PLL control
~~~~~~~~~~~~~~~~~~~~~~~~~

The register port runs in ``clk_reg``. PLL control and status live in that
domain. Core-side registers are reached through a four-phase handshake with
two-flop synchronizers both ways and data held stable while a request is open.
The PLL gives ``clk_ref x fb_div / 2^post_div``, which is 100 MHz x 45 / 4 =
1.125 GHz with the reset values. The divider fields may only change while
``PLL_CTRL.enable`` is 0.

Throughput and read latency
---------------------------

One 256-bit beat carries 8 ARGB8888 pixels (16 in RGB565), and the read port
takes one beat per cycle. The port therefore limits the whole block to 8
ARGB8888 pixels per cycle, 8,000 per 1,000 cycles. A tile of 1,024 pixels is
128 beats, so a head with 8 lanes would compose a tile in 128 cycles while it
held the port, and one with the 4 lanes that the design uses takes 256. With four heads busy the port is shared and each head gets a quarter
of it. For scale, four full 2560 x 1600 monitors are 16,000 tiles, or 2.05
million cycles (1.8 ms) per epoch.

The sustained workload must reach 7,800 pixels per 1,000 cycles, which leaves
2.5 % (about 3 cycles per tile) for bubbles at burst and tile boundaries. At 4
lanes a head takes a beat every second cycle. Its 4-beat FIFO lets it accept a
whole burst at the port rate, so ``m_axi_rready`` stays high and two busy heads
fill the port when bursts return in the order in which they were accepted.

The interface specification takes the system read latency as at most 64 cycles
from the AR handshake at the pins to the first beat. For one head alone to
receive a beat every cycle, it must keep 64 beats in flight at the pins, which
is 16 bursts of 4 beats. Bursts cut at a 4 KB boundary or a window edge are
shorter, so the count that matters is beats, not bursts. The AR merge register,
the R ingress register and the FIFO input add about 4 cycles to the round trip
seen from the head, so a head should allow about 68 beats and not fewer than
64. At 4 lanes half of that would do, but the limit does not depend on the lane
count. Because the port carries one beat per cycle, 64 beats in flight at the
pins keep it busy however many heads are reading. With several heads busy the
block may issue more, and the interconnect can hold ``m_axi_arready`` low when
it has no room.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk_core``
     - ``u_pll/clk_out``
     - 888.9 ps
     - heads, table, merges, epoch sequencer, core-side registers
   * - ``clk_reg``
     - pin
     - 5 ns
     - register port, its side of the handshake, PLL control
   * - ``clk_ref``
     - pin
     - 10 ns
     - PLL reference only
   * - ``clk_test``
     - pin
     - 10 ns
     - every scan flop in shift mode, through the PLL bypass
   * - ``m_axi_aclk``, ``m_axis_aclk``
     - generated on the output pins
     - as ``clk_core``
     - the interconnect and the encoder

``clk_reg`` and ``clk_core`` are asynchronous. Timing uses 27 ps of setup
uncertainty (including the PLL's 15 ps of jitter), 8 ps for hold and 5 % OCV.
Setup is closed at SS (0.63 V, 100 C), hold at SS and FF. There are two modes,
``func`` and ``shift``.

The forwarded clocks are tapped from the core tree at the same arrival as the
port flops, so the north and east budgets count from the ``m_axi_aclk`` and
``m_axis_aclk`` pins.

Reset structure
~~~~~~~~~~~~~~~

Both reset pins are active low, asserted asynchronously and released through a
``cde_reset_sync`` in their domain. All other flops have a synchronous reset,
because ASAP7 has no scan flop with an asynchronous one.

The register domain has one reset source, ``rst_reg_n``, which also returns
``PLL_CTRL`` to its reset value. The core reset synchronizer is asserted by any
of these:

.. list-table::
   :header-rows: 1

   * - source
     - active
   * - ``rst_core_n`` low
     - always
   * - ``rst_reg_n`` low
     - always
   * - ``PLL_CTRL.enable`` = 0
     - always
   * - PLL lock low
     - only with ``test_mode`` = 0

The core leaves reset only after the last source is gone, which outside test
mode includes lock going high. ``rst_reg_n`` drives the core reset directly
rather than through lock. With ``PLL_CTRL`` already at its reset values a
register reset does not disturb the PLL at all, lock stays high, and the core
would otherwise keep a half-finished register handshake whose other side had
just been reset. The requirements give the PLL no enable pin, so
``PLL_CTRL.enable`` is a register state. It holds the core in reset and allows
divider changes, while the PLL itself keeps running.

``m_axi_aresetn`` and ``m_axis_aresetn`` are registered copies of the core
reset, asserted asynchronously, so the interconnect and the encoder are reset
whenever the core is, and no stale read beat or half tile survives. Valid and
ready outputs are gated with the asynchronously asserted reset and are low
before the first clock edge. The minimum length of each reset is given in the
interface specification.

Test mode
~~~~~~~~~

``test_mode`` forces the PLL bypass, so ``clk_out`` follows ``clk_test``
through the combinational ``test_clk`` to ``clk_out`` arc of the PLL Liberty
and the core tree carries the test clock. A ``cde_clock_mux`` at the root of
the register-clock tree switches it to the core clock root, so one clock shifts
every chain. In test mode the lock is not a core reset source, the PLL's bypass
input is forced on, and its divider inputs are driven with their reset values
(45 and 2). We do this because the ``PLL_CTRL`` flops sit in a scan chain and
hold shifted values, which must not reach the PLL. ``scan_enable`` drives the
test enable of all clock gates.

The shift-mode constraints leave ``scan_enable`` free. Shift paths and capture
paths (``scan_enable`` low) on ``clk_test`` are then both timed for setup and
hold, including paths between the register-clock tree and the core tree.

Size
----

The plan estimated a head at 24,000 cells and the top's own logic at 16,000,
112,000 cells in all. The synthesized netlists are half as large again, and the
floorplan below is sized from them.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
   * - head
     - 38,208
     - 6,932
     - 10
     - 5,597.2
   * - top, own logic
     - 16,664
     - 4,413
     - 40
     - 2,743.2
   * - whole block, four heads
     - 169,496
     - 32,141
     - 80
     - 25,132.0

These are synthesis figures from the project's Yosys synthesis of each level
(mapped to LVT cells at SS, with the scan flops in place) on the frozen RTL,
that of commit 1e10ee4. Macros are not counted, and the top's figures leave out
the PLL and the four heads (the synthesis summary of the top counts the PLL as
a cell and prints 16,665). They hold no clock tree, hold buffers or repair. The
routed head has 43,415 cells and 6,158.9 um2 (run head-route-b78b114), which is
14% more cells and 10% more area than its netlist.

Cells by unit
~~~~~~~~~~~~~

To show where the cells go, the same synthesis was run once more with the
hierarchy kept, so that every unit is mapped on its own. A unit's figures
include the modules below it, such as the fetch generator's compressors. Logic
is then not optimized across unit boundaries, so the units of a head add up to
40,668 cells (6.4% more than the flat netlist) and those of the top to 18,015
(8.1% more). The shares are a guide, and the sizes remain those of the flat
synthesis above.

.. list-table::
   :header-rows: 1

   * - head unit
     - instance
     - cells
     - flops
     - cell area (um2)
     - share of cells
   * - ``cde_desc_store``
     - ``u_desc_store``
     - 1,893
     - 878
     - 370.7
     - 4.7 %
   * - ``cde_visibility``
     - ``u_pipe.u_visibility``
     - 7,404
     - 746
     - 898.2
     - 18.2 %
   * - ``cde_fetch``
     - ``u_pipe.u_fetch``
     - 10,919
     - 2,304
     - 1,723.2
     - 26.8 %
   * - ``cde_read_fifo``
     - ``u_pipe.u_read_fifo``
     - 4,403
     - 1,032
     - 667.7
     - 10.8 %
   * - ``cde_compose``
     - ``u_pipe.u_compose``
     - 5,248
     - 468
     - 595.8
     - 12.9 %
   * - ``cde_tile_pipe``, own logic
     - ``u_pipe``
     - 21
     - 3
     - 3.1
     - 0.1 %
   * - ``cde_crc32``
     - ``u_crc``
     - 2,898
     - 68
     - 465.3
     - 7.1 %
   * - ``cde_tile_buffer``
     - ``u_tile_buffer``
     - 1,458
     - 279
     - 190.0
     - 3.6 %
   * - ``cde_head_ctrl``
     - ``u_ctrl``
     - 1,043
     - 225
     - 154.1
     - 2.6 %
   * - ``cde_lookup``
     - ``u_lookup``
     - 190
     - 48
     - 29.2
     - 0.5 %
   * - ``cde_stream_out``
     - ``u_stream``
     - 5,182
     - 902
     - 735.1
     - 12.7 %
   * - ``cde_head``, own logic
     -
     - 9
     - 2
     - 1.1
     - 0.0 %
   * - units together
     -
     - 40,668
     - 6,955
     - 5,833.6
     - 100 %

The tile pipeline (visibility resolver, fetch generator, read FIFO and compose)
holds 69 % of a head's cells and 4,553 of its flops. The fetch generator is the
largest unit, because it keeps the base address and stride of all 16 windows
and a span queue of 24 entries. ASAP7 has no flop with an enable, so a flop
that holds its value without a clock gate has a multiplexer in front of it.
That is why the read FIFO, four 256-bit beats with two read ports, takes 4,403
cells for its 1,032 flops. The CRC-32 unit is almost entirely XOR gates for the
256-bit data term. The stream output holds three 280-bit entries (data, last,
user and the end-of-epoch mark) in its output register and a two-entry skid
buffer.

.. list-table::
   :header-rows: 1

   * - top unit
     - instances
     - cells
     - flops
     - cell area (um2)
     - share of cells
   * - ``cde_read_merge``
     - ``u_read_merge``
     - 1,021
     - 372
     - 184.2
     - 5.7 %
   * - ``cde_lookup_xbar``
     - ``u_lookup_xbar``
     - 585
     - 188
     - 94.7
     - 3.2 %
   * - ``cde_table_bank``
     - ``g_bank[0]`` to ``g_bank[7]`` (``u_channel``)
     - 6,632
     - 992
     - 935.7
     - 36.8 %
   * - ``cde_epoch_seq``
     - ``u_epoch_seq``
     - 275
     - 60
     - 40.9
     - 1.5 %
   * - ``cde_stream_merge``
     - ``u_stream_west``, ``u_stream_east``, ``u_stream_center``
     - 5,997
     - 1,698
     - 960.1
     - 33.3 %
   * - ``cde_stream_stage``
     - ``u_stream_output``
     - 1,416
     - 564
     - 268.3
     - 7.9 %
   * - ``cde_reg_port``
     - ``u_reg_port``
     - 254
     - 84
     - 43.9
     - 1.4 %
   * - ``cde_reg_cdc``
     - ``u_reg_cdc``
     - 280
     - 125
     - 55.7
     - 1.6 %
   * - ``cde_core_regs``
     - ``u_core_regs``
     - 1,381
     - 301
     - 218.0
     - 7.7 %
   * - ``cde_pll_ctrl``
     - ``u_pll_ctrl``
     - 78
     - 11
     - 10.5
     - 0.4 %
   * - ``cde_reset_ctrl``
     - ``u_reset_ctrl``
     - 70
     - 22
     - 10.5
     - 0.4 %
   * - ``cde_clock_mux``
     - ``u_reg_clock_mux``
     - 3
     - 0
     - 0.2
     - 0.0 %
   * - ``cde_top``, own logic
     -
     - 23
     - 0
     - 1.1
     - 0.1 %
   * - units together
     -
     - 18,015
     - 4,417
     - 2,824.0
     - 100 %

In the top, the stream path takes 41 % of the cells. Each of the three merges
and the output stage is a two-entry buffer of the 281-bit transfer (data, last,
ID and user), registered both ways, and each merge adds a 2:1 select in front
of its buffer. The eight bank controllers take 37 %, about 830 cells each. The
22 flops of ``cde_reset_ctrl`` are the asynchronously cleared reset
synchronizers, and every other flop of both levels is a scan flop.

Floorplan
---------

The heads sit in the four quadrants around a vertical spine that holds the
table. A horizontal stream band separates the upper and lower heads, and a 60
um band along the south edge holds the PLL, the registers and the stream output
stage. The heads are placed as mirrored copies of one abstract, so that the
read edges face the spine and the stream edges face the band.

::

             north: m_axi pins, AR and R ingress (8 um)
    +--------------+--------------------------+--------------+
    | u_head0 (MY) | banks 0-1, 2-3 (MX row)  | u_head1 (R0) |  166.6
    +--------------+------ stream band -------+--------------+   12
    | u_head2      | banks 4-5, 6-7           | u_head3 (MX) |  166.6
    | (R180)       |                          |              |
    +-----+--------+--------------------------+--------------+
    | PLL | registers, CDC, PLL control,                    |   60
    |     | stream output stage           --> east: m_axis   |
    +-----+--------------------------------------------------+
             south: register port, clk_ref, clk_test, scan
        150.8              115                    150.8   (um)

``u_head1`` (northeast) is in R0 with its read edge west and its stream edge
south. ``u_head0`` is MY, ``u_head3`` is MX and ``u_head2`` is R180.

Head
~~~~

The macros of one head, from the kit's LEF views, are:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 4
     - 6,224
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1
     - 361
   * - total
     -
     -
     - 6,586

The plan took the 24,000 estimated cells as 4,000 um2 (0.17 um2 a cell), which
at 53 % utilization made the head (4,000 + 6,586) / 0.53 / 166.6 = 120 um wide.
The head is now sized from its netlist. Its height is fixed at 166.6 um to match
a table strip (snapped to the 0.27 um rows), and its width is ``W = (g x
A_cells + A_taps + 6,586) / (0.53 x 166.6)``, which adds 11.3 um per 1,000 um2
of cells. The factor ``g`` is the growth of the cell area from synthesis to the
routed head (clock tree, hold buffers and repair), measured at 1.11 in the
first full pass, so that the routed partition rather than the netlist stands at
53%. The synthesized head has 5,597.2 um2 of cells (38,208 cells, 0.146 um2 a
cell), which makes it 150.768 x 166.6 um (50.2% at floorplan, 52.5% routed, run
head-route-b78b114). Without the factor it was 143.856 um wide and stood at
55% after its clock tree.

Inside a head the data flow from the read edge to the stream edge. The four
tile-buffer macros form a 2 x 2 block at the stream edge, mirrored so that
their pin edges face a shared channel 30 um wide, and a 14 um strip under the
block holds the stream's output registers. The channel carries the read data
of four SRAMs down to the stream registers and the write data up to them,
about 2,000 wires beside 2,080 SRAM pins. At 20 um, with a 10 um strip, the
first global route overflowed 553 times there. The descriptor macro sits at the read
edge. The head's clock pin is at the middle of the read edge.

Spine and bands
~~~~~~~~~~~~~~~

A ``fakeram7_2048x39`` is 20.33 x 166.6 um with its pins on one long edge and
its clock pin near one end. Strips stand in mirrored pairs (MY, then R0) with
their pin edges facing a 14 um channel that holds the two bank controllers. Two
pairs per row give 4 x 20.33 + 2 x 14 = 109.3 um, and with the halos on the
head sides the spine is 115 um wide. The upper row is also flipped about x,
which puts all eight SRAM clock pins next to the center of the cross. The
macros block M1 to M4 only, so top wires cross the spine over them on M5 to M7.

The stream band is 12 um high, the limit for a plain channel. On M4 (0.048 um
pitch) and M6 (0.064 um) it has about 250 + 187 = 437 horizontal tracks. A head
stream is about 280 wires, so the band carries one stream at a time, and the
pairwise merges sit in it so that no stretch has to carry two. The merged
stream runs down the spine and east along the south band. Its 285 ``m_axis``
pins take the east end of the south band at about 0.2 um pitch (four M4
tracks), which uses 55 of its 60 um.

Each lower head's inner edge faces its strips across a 2.84 um channel that
carries only the head's read-edge wires; 124 to 141 of them run down the
channel into the south band. The rows under each channel's mouth are removed,
10 um deep and 6 um beside the channel on either side, so that those wires fan
out over free rows: every detailed route of the top up to the full run at
b75110f left its last markers there, where the register band and the center
merge had packed their cells up to the mouth.

The epoch sequencer stands in no region. Fenced into the register band with
the other registers, its eight flops there (``launched`` and ``dirty``) pulled
the start term, which joins the four heads' busy flags, down to about y = 70
um, while ``u_head0``'s busy pin is at y = 273 um and the epoch flops that the
term enables stand near y = 200 um. That path was the top's worst at every
stage of the full run at commit 0858dac: -18.2 ps at placement and -32.8 ps at
sign-off (u_head0/epoch_busy to head_epoch[22]). Unfenced, the flops move to
the heads' busy pins and the start term to the spine's center, and on the same
netlist the worst path through u_head0/epoch_busy is +14.9 ps at placement
(record top-epoch-place).

The south band is 60 um high because the PLL and its ring need 60 um. The read
merge with its AR and R ingress registers (372 flops at synthesis) fits in the
8 um north band that remains.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - direction
     - sum
     - die
   * - width
     - 150.768 + 115 + 150.768 = 416.536, plus 1.08 um of core margin on
       each side, rounded up to the 0.432 um grid
     - 419.04 um
   * - height
     - 60 + 166.6 + 12 + 166.6 + 8 = 413.2, rounded up to the 0.27 um rows
     - 413.37 um

The aspect ratio is 419.04 / 413.37 = 1.014 against the limit of 1.3, and the
die is 173,220 um2. The plan's outline of 360 x 410 um assumed 120 um heads.
The outline was fixed at RTL freeze from the measured head width, so a head can
no longer grow wider. One more step of its 0.432 um width grid (151.2 um) would
need a die 419.904 um wide.

PLL corner
~~~~~~~~~~

The PLL macro (40 x 40 um) is placed at (10, 10) to (50, 50), and its 10 um
keep-out ring covers (0, 0) to (60, 60). No cell is placed in the ring, and no
wire on M1 to M7 crosses the macro or the ring except the PLL's own nets, which
cross the ring once on a straight line to their pins. All PLL signal pins are
on the macro's east edge, facing the south band, because ``u_head2`` stands
over the north side of the ring. The PLL abstract blocks M1 to M7 and brings
VDDA and VSSA as M8 stripes.

Clock tree
----------

The tree is built in three parts, because the tree builder takes no macro pin
as its root and, left to balance the heads against the flops by their Liberty
insertion delays, put about 420 ps of delay buffers ahead of the top's flops in
a trial.

The trunk is our own. It starts with a buffer just outside the PLL ring on the
east side, runs east along the south band to the bank channel nearest the
spine's center, north up that channel, and west along the stream band to the
center of the cross, with a ``BUFx16f`` at each corner and at least every
100 um. At the trunk's end each head has a branch driver of its own, which
feeds a buffer at the head's clock pin in the middle of its read edge. One
driver for all four put 600 um of wire on one net, with 208 ps of slew at the
heads' buffers.

The top's own flops and clock gates hang on roots fed from the trunk. The
center root stands at the trunk's end. The clock pins in the south band get a
south root, fed where the trunk turns north, since the register tree reached
them last from the center. Before the tree is built, each clock gate that
stands more than 20 um from the centroid of its flops moves there. The placer
keeps a gate beside its enable logic, up to 93 um from its flops, and the
gated tree then starts that far away. The gates are placed as ``ICGx3``
(drawn as ``ICGx1``), which took about 40 ps at SS to drive its subtree's
root buffer. The tree builder then builds each root's tree with the core
clock defined at the roots and buffers long wires as it goes. Its own balance
of the gated branches against the free ones is off (``-no_insertion_delay``):
on the placement of record top-route-d1f94b3 it put 53 delay buffers into the
core tree, up to 11 (185 ps) ahead of one branch, by a latency model that
static timing did not bear out, and the flops came 520 to 648 ps from the PLL
on the extracted wires (record top-clock-groups). Afterwards each of its buffers
that stands more than 20 um from the centroid of its loads moves there and is
legalized, because the builder legalizes a buffer that falls on an SRAM to the
nearest free site, which can be on the SRAM's far side. The head's tree is
built the same way, without the trunk.

The builder reaches the top's clock gates through an H-tree of their own over
the whole spine, centred west of the center root, which took about 200 ps from
the root to the gates at the east end of the stream band. Each gate of the
top's core tree therefore hangs on a branch of its own: a driver beside its
root, fed from the root's input, and buffers every 100 um along the band's
row and then along the gate's column, the last beside the gate. The builder's
buffers left without loads go. On the placement of record top-route-d1f94b3
this took the latest group before any delay from 590 to 540 ps, and the
balanced sinks from 562-627 to 520-565 ps on the placement estimate (record
top-clock-groups).

The flow then balances the tree by static timing, in clock groups: the flops
and SRAMs behind one clock gate, those on one free leaf, and each head, whose
flops are clocked at its pin's arrival plus its own insertion delay, which the
clock script takes as the middle of the range that the head's Liberty view
gives (``min_clock_tree_path`` and ``max_clock_tree_path``). The target is the
latest group's mean arrival before any delay. Delay that several groups share
goes first ahead of their common buffers, from the roots down, as many delay
buffers (about 22 ps each at SS) as the least shortfall below holds; then
each group still more than 10 ps early gets its own, ahead of its gate, its
head's branch driver, or a free leaf's sinks (a leaf-sized buffer first, then
delay buffers ahead of it). The ECO balances the groups again on the extracted
wires, with 20 ps of tolerance and delay buffers only, before its port-register
balance. On the placement of record top-route-d1f94b3 the groups' means stood
at 231 to 600 ps before the balance and at 581 to 605 ps after it, with 405
delay buffers, all sinks at 562 to 627 ps on the placement estimate (record
top-clock-groups).

SRAM clock pins of both levels are taken off the clock before the tree is
built. Each then gets a copy of the nearest ungated leaf buffer of its root,
driven from that leaf's parent net and placed at the SRAM's pin. Hung directly
on a flop leaf, an SRAM pin and its wire made that leaf up to 100 ps late in the
first head tree.

The forwarded clocks ``m_axi_aclk`` and ``m_axis_aclk`` are driven the same
way, by a copy of the ungated leaf buffer nearest to their port, placed 3 um
inside the core beside the port so that it joins the fence there. Their port
registers sit behind clock gates and deeper branches, so the copies would run
ahead of them (by 70 and 64 ps at sign-off of release run 1.0). Delay buffers
therefore go ahead of each copy until the port is within 10 ps of its port
registers' mean arrival, on placement parasitics after the tree and again on
the global router's. At global route this took ``m_axi_rready`` from -123.5
to -53.0 ps in the flow's own timing (record top-forwarded-corners).

The port registers are those of sign-off's port-register skew: every register
of the core tree on a path from or to a port, leaving out the clock inputs, the
asynchronous resets and the test controls (``port_register_aside`` in the top's
setup). On the top of record top-route-d1f94b3 these are 872 registers: the
867 of the forwarded clocks' ports, behind four clock gates (the output
stage's and the read merge's three) and on free leaves, and the first and last
flops of scan chains 16 to 18. Sign-off wants each within 44.4 ps of their
mean. A gate whose flops are mostly port registers is balanced as a whole: at
global route, on the router's parasitics, and again in the ECO, on the
extracted wires, such a gate gets delay buffers ahead of its clock pin while
its port registers stand more than the tolerance (10 ps, 20 ps in the ECO)
before the mean of all port registers. The output stage's group lies at the
end of the south root's long branch east, which the placement estimate values
late and the extracted wires early: in the full run at b75110f it came 90 ps
before the read merge's on the extracted wires, and 52 ps before it at global
route.

A port register that stands off its target moves to another clock net: in the
tree stage, on placement parasitics, and in the ECO after the gates' delays,
on the extracted wires. The target is its group's mean behind a gate of
mostly port registers, and the mean of all port registers for one on a free
leaf or behind a gate that clocks mostly other flops, since such a gate keeps
its clock. The register moves to the nearest net within 40 um that the same
gate clocks (a free leaf's register to any free clock net) and whose flops
stand within the tolerance of the target; a free or few-of-a-gate register may
also hang on a net up to three buffers before its gate's leaves, whose driver
reaches the target. In the tree stage of the top of record top-route-d1f94b3
the 19 port registers on free leaves stood 50 ps after the mean, and no such
net lay within 170 um of them (record top-eco-balance).

In shift mode the register tree runs on the core clock through the test-mode
mux at its root. The mux's core input is taken off before the tree is built,
since the builder took it for a sink and put 200 ps of delay ahead of it, so
that the register flops came 350 ps after the core's and shift-mode hold
missed by 293 ps (release run 1.0). It is then hung on the trunk where
the trunk turns north, beside the register band, with delay buffers ahead of
it until, with ``test_mode`` set, the register flops reach the balance target.
The ECO's shift pass weighs that balance again on the extracted wires: it
adds delay buffers ahead of the mux's core input until the register flops'
mean arrival is within 20 ps of that of their partners, the core tree's flops
at which the register flops' paths start or end.

.. list-table::
   :header-rows: 1

   * - part
     - insertion budget
   * - inside a head
     - 230 ps
   * - top trunk and branches
     - 270 ps
   * - margin
     - 95 ps
   * - total, against the 595 ps limit
     - 595 ps

Skew is held to 100 ps over all flops and SRAM clock pins of both levels,
measured flat. The SDCs limit the slew on every clock path to 80 ps, which
leaves the typical corner under the 60 ps that sign-off asks at clock pins.
The measured figures are in the runs.

Power grid and IR drop
----------------------

VDD and VSS come from a bump array with 50 um between bumps of one rail (16 um
pads) onto an M9 and M8 mesh that covers the die outside the PLL keep-out. The
heads use M1 to M6, with M5 and M6 straps and supply pins on M6, and the top
drops onto those pins through M7. VDDA and VSSA come from a separate bump pair
over the PLL and stay on M9 straps inside the keep-out. No core strap crosses
the keep-out.

Static analysis feeds each bump through the M9 strap under it only as far as
the next M8 crossing, and M9 is thin (0.401 ohm a square), so the upper mesh
is sized for that. Each bump column has one M9 strap of 2 um, the widest
allowed, and M8 has seven 2 um straps of each rail every 50 um, so that a strap
of the pad's rail passes under the bottom, middle and top of every pad. M7
has a 0.544 um strap of each rail every 10.8 um, with extra straps beside each
head's centre line and at the ends of the bank channels' rows, where the heads'
supply pins and the channel rails otherwise hang up to 9.7 um from a strap. On
the routed database of run top-route-415003c this grid drops 1.31 % on VDD and
1.35 % on VSS, where the first grid, with one 1.6 um strap of each rail every
50 um on M8 and M9, dropped 13.99 % and 15.04 % (record top-grid-analysis).

The M7 straps join the rows' M2 rails through stacked vias at every crossing.
With the via arrays as wide as the strap, each stack put a 0.49 um pad across
the M3 and M5 tracks every 0.54 um under the strap, so no vertical track
passed a strap column on those layers, and 55 of the 63 router markers of
release run 1.0 lay within 0.3 um of a strap column, which covers 21 % of the
width. The stacks now have two cuts a layer (pads of 0.10 um on M3 and M5).
With its single V5 cut unchanged, a stack's resistance about doubles if every
cut has the same resistance. On the layout of record top-route-2e360d2 the
grid dropped 1.56 % on VDD and 1.36 % on VSS at sign-off, against 1.14 % and
1.35 % with the full stacks in record top-route-1154c2c, and that layout's detailed route ended
with 3 markers, where the layout with the full stacks had 85.

Drops of the two levels add, so the 3 % limit on VDD and VSS is split. The top
gets 2 % on each net, which also meets the 2 % limit on VDDA and VSSA, and a
head gets 1 %.

.. list-table::
   :header-rows: 1

   * - net
     - level
     - limit
     - at 0.63 V
   * - VDD, VSS
     - top
     - 2 %
     - 12.6 mV
   * - VDD, VSS
     - head
     - 1 %
     - 6.3 mV
   * - VDD, VSS
     - sum
     - 3 %
     - 18.9 mV
   * - VDDA, VSSA
     - top
     - 2 %
     - 12.6 mV

Static IR is analysed at SS with each SRAM at one access per cycle (2048 x 39
at 4 mW, 64 x 256 at 3 mW, 128 x 64 at 1.5 mW), which is 13.5 mW of SRAM per
head and 32 mW in the spine, and with the logic at the activity of the
sustained workload. The PLL draws 4 mA (2.52 mW at 0.63 V), so the VDDA path
from its bump to the PLL pins must stay under 12.6 mV / 4 mA = 3.2 ohm.

Test and scan
-------------

Scan flops are ASAP7 SDFH cells, which have only a QN output. Chains are
stitched by location after placement, and no chain ends on the first stage of a
synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops
   * - 4 per head
     - ``[4h+3:4h]`` for head ``h``
     - all flops of the head
   * - 3 in the top
     - ``[18:16]``
     - core-clock flops of the top
   * - 1 in the top
     - ``[19]``
     - register-clock flops of the top

The register-clock flops have a separate chain because in shift mode their tree
starts at the mux near the PLL and clocks about 350 ps before the core tree. A
link from one tree to the other would miss hold by about as much. Where a chain
still has to change trees, a lockup latch (DLLx1) is placed at the change.
Shift runs at 100 MHz, and the chain lengths are still to be measured.

Verification plan
-----------------

The top-level testbench drives ``cde_top`` only through its pins and checks
each AR burst, streamed transfer and register answer against the reference
model (the package ``cde_model``). The memory model returns each byte as a hash
of its address after a fixed latency (64 cycles unless a run says otherwise).
Small monitor sizes keep the runs short. Each run is selected by a plusarg:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``+test=workload``
     - four full-screen ARGB8888 windows with every tile changed, memory at one
       beat per cycle and the encoder always ready. Prints ``FIGURE
       pixels_per_kcycle N``, which must be at least 7,800
   * - ``+test=table``
     - two, three and four heads hitting one bank in the same cycle, with every
       verdict and stored signature checked
   * - ``+test=stalls``
     - ``tready`` stalls of varying length while every tile changes
   * - ``+test=static``
     - an epoch with no changed tile, one with a single changed tile, and a
       window across two monitors committed in one epoch on both. One
       end-of-epoch mark per head per epoch
   * - ``+test=reset_core``
     - ``rst_core_n`` alone in mid-traffic at the minimum length, then an
       access in the first cycle after it
   * - ``+test=reset_reg``
     - the same for ``rst_reg_n``, including a reset inside a register
       handshake
   * - ``+test=reset_both``
     - both resets together
   * - ``+test=registers``
     - the register map, reset values and all refusals, the table clear on a
       ``HEAD_SIZE`` change, and ``TABLE_CMD`` invalidation
   * - ``+test=formats``
     - RGB565, misaligned bases, up to 16 overlapping windows, partial, empty
       and invisible windows, background, a run across a 4 KB boundary, and the
       AR bursts against the model
   * - ``+test=one_head``
     - one head alone at 64 cycles of read latency. Prints ``FIGURE
       one_head_pixels_per_kcycle N``, which must reach 97.5% of the head's
       own rate, 3,900 at 4 lanes
   * - ``+test=commit``
     - no scan without a commit, a commit without new descriptors keeps the
       live bank, a commit with new ones swaps, one epoch number for all heads
       of a commit

Each reset run starts its reset at a random point, also inside a register
handshake. It checks that no valid or ready output is high and no transfer
happens while the logic behind it is in reset, and that no stale beat or half
tile appears after it.

Unit tests sit under ``tests/unit/``. ``tile_pipe`` checks the visibility
resolver, fetch generator, read FIFO and compose against an address-hash memory
at 4 and 8 lanes. ``head`` checks a whole head, with the CRC against known
values. ``table`` checks the crossbar and the eight banks, including the
collisions above, and prints ``FIGURE lookup_latency_cycles N``. The limit is 8
and the pipeline above gives 7.

Scripts of the project cover what the ``signoff`` command does not measure:
flat timing across both levels, a scan shift simulation through all chains, a
four-state reset simulation (Icarus) in which no control output is unknown
after reset, a check that no path runs from an input pin to an output pin,
utilization, channel widths, aspect ratio, SLVT share (at most 32 % of cells),
clock skew and insertion, clock slew, and the PLL keep-out.

Planned and measured figures
----------------------------

Measured figures name their run in ``runs/``. Placed timing uses ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - planned
     - measured
   * - head cells
     - about 24,000, an estimate
     - 24,000
     - 38,208 after synthesis (head-placement-5a87341), 43,415 routed
       (head-route-b78b114)
   * - top cells, own logic
     - about 16,000, an estimate
     - 16,000
     - 16,664 after synthesis, 26,580 routed (top-route-first-pass)
   * - head size
     - 53 % utilization
     - 120 x 166.6 um
     - 150.768 x 166.6 um, 50.2 % at floorplan, 52.5 % routed
       (head-route-b78b114)
   * - outline
     - aspect at most 1.3
     - 360 x 410 um (1.14)
     - 419.04 x 413.37 um (1.014), run top-route-first-pass
   * - lookup latency
     - at most 8 cycles
     - 7 cycles
     - 7 cycles (``tests/unit/table``)
   * - workload
     - at least 7,800 pixels per 1,000 cycles
     - 8,000 less boundary bubbles
     - 8,000 (``+test=workload``)
   * - one head alone
     - at least 97.5% of ``PIXEL_LANES`` x 1,000 pixels per 1,000 cycles
     - 4,000 less boundary bubbles
     - 4,000 (``+test=one_head``)
   * - clock insertion
     - at most 595 ps
     - 230 + 270 ps
     - head alone 211 ps mean at SS (head-route-b78b114); the whole design
       not yet measured flat, placement estimates put the mean at about
       573 ps (top-route-first-pass)
   * - clock skew
     - at most 100 ps
     - not estimated
     - head alone 110 ps (head-route-b78b114); not yet measured flat
   * - static IR, VDD and VSS
     - at most 3 %
     - 2 % top, 1 % head
     - head 1.08 % (VDD) and 1.26 % (VSS), head-route-b78b114; top not
       yet measured
   * - static IR, VDDA and VSSA
     - at most 2 %
     - 2 %
     - to be measured
