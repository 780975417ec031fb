Valbonne-CDE interface
======================

Valbonne-CDE composes the desktops of up to four monitors into tiles of
32 x 32 pixels, signs each tile with a CRC-32 and sends to the encoder only the
tiles whose signature changed since they were last sent. This document gives
everything that is seen at the ports of ``cde_top`` and at its registers, and
the ports of the head partition ``cde_head``. The structure behind them is in
the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used for
   * - ``clk_core``
     - PLL output ``u_pll/clk_out``
     - 888.9 ps (1.125 GHz)
     - heads, tile-state table, merges, epoch sequencer, core-side registers
   * - ``clk_reg``
     - port ``clk_reg``
     - 5 ns
     - register port, PLL control
   * - ``clk_ref``
     - port ``clk_ref``
     - 10 ns
     - PLL reference only
   * - ``clk_test``
     - port ``clk_test``
     - 10 ns
     - scan shift (through the PLL bypass)
   * - ``m_axi_aclk``, ``m_axis_aclk``
     - output ports
     - as ``clk_core``
     - forwarded core clock for the interconnect and the encoder

``clk_reg`` and ``clk_core`` are asynchronous to each other. The PLL output is
``clk_ref x fb_div / 2^post_div``, 100 MHz x 45 / 4 = 1.125 GHz with the reset
values of the dividers.

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - event
     - register domain
     - core domain
     - ports
   * - ``rst_core_n`` low
     - keeps running. A core-side access that the core had already completed
       when ``rst_core_n`` fell may still be answered normally, with
       ``reg_ack`` no later than the fourth ``clk_reg`` rising edge after the
       fall. Every other core-side access in progress at the fall, or started
       during the reset, is answered with ``reg_err`` and has no effect
     - reset, table cleared afterwards
     - ``m_axi_aresetn`` and ``m_axis_aresetn`` low, every valid and ready
       output low
   * - ``rst_reg_n`` low
     - reset. ``PLL_CTRL`` returns to its reset value
     - reset directly, for as long as ``rst_reg_n`` is low and until the PLL
       reports lock again
     - as for ``rst_core_n``, and ``reg_ack`` low
   * - both low
     - reset
     - reset
     - as above
   * - ``PLL_CTRL.enable`` = 0
     - running
     - held in reset
     - as for ``rst_core_n``
   * - PLL lock low (``test_mode`` = 0)
     - running
     - held in reset
     - as for ``rst_core_n``

The core domain leaves reset 8 ``clk_core`` cycles after the last of its
reset sources is released, and the tile-state table then clears its valid bits
for 2,048 cycles. Epoch commits wait for the clear. In ``test_mode`` the lock is
not a reset source, and neither is ``PLL_CTRL.enable``, because the PLL is
bypassed and its control flops may hold shifted values. In ``test_mode`` the
PLL's divider inputs are also forced to their reset values (45 and 2).

Every valid and ready output (``m_axi_arvalid``, ``m_axi_rready``,
``m_axis_tvalid``, ``reg_ack``) is low while the logic behind it is in reset,
also before the first clock edge. No port accepts a transfer in reset. The
first access may be made in the first cycle after a reset ends. A register
access to the core side made before the core domain reports ready
(``PLL_STATUS.core_ready``) is answered with ``reg_err``.

Minimum reset lengths. ``rst_reg_n`` and ``rst_core_n`` must each be held low
for at least 20 ns (4 ``clk_reg`` cycles). This lets the two-flop synchronizers
of both domains see the reset and lets the register handshake drop its request.
With the PLL running, 20 ns are 22 core cycles, which covers the core reset
pipeline of 8 cycles. The order in which the two resets are released is free.

Ports of ``cde_top``
--------------------

North edge, AXI4 read master, 400 ps input and output delay from
``m_axi_aclk``. ARSIZE is 32 bytes and ARBURST is INCR, the AXI4 defaults.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axi_aclk``
     - out
     - 1
     - forwarded core clock
   * - ``m_axi_aresetn``
     - out
     - 1
     - registered core reset, low while the core domain is in reset
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - byte address, a multiple of 32
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, at most 3 (a burst never crosses a 4 KB boundary)
   * - ``m_axi_arid``
     - out
     - 2
     - index of the requesting head
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - byte ``k`` of the beat at address ``A`` is ``rdata[8k+7:8k]``, the
       byte at ``A+k``
   * - ``m_axi_rid``
     - in
     - 2
     - head that receives the beat
   * - ``m_axi_rresp``
     - in
     - 2
     - a value other than OKAY sets the head's bit in ``READ_ERROR`` in the
       cycle after the port accepts the beat; the data are used as returned
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of a burst

Beats of one ID must return in request order. Beats of different IDs may
interleave. Two busy heads fill the port when bursts return in the order in
which they were accepted. An order that gives one head several beats in a row
holds the port while that head's FIFO is full. The system read latency, from ``m_axi_arvalid`` and
``m_axi_arready`` to the first beat, is taken as at most 64 cycles. One head
keeps enough bursts outstanding to receive one beat per cycle at that latency
on its own, so the interconnect must accept at least 16 bursts (64 beats) in
flight on one ID. One head alone composes at its full rate at that latency,
at least 97.5% of ``PIXEL_LANES`` pixels per cycle (3,900 pixels per 1,000
cycles with the 4 lanes that the design uses).

East edge, AXI4-Stream to the encoder, 310 ps from ``m_axis_aclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``m_axis_aclk``
     - out
     - 1
     - forwarded core clock
   * - ``m_axis_aresetn``
     - out
     - 1
     - registered core reset
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - stream handshake
   * - ``m_axis_tdata``
     - out
     - 256
     - eight ARGB8888 pixels, pixel ``i`` at ``tdata[32i+31:32i]``
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a tile, and the single beat of an end-of-epoch transfer
   * - ``m_axis_tid``
     - out
     - 2
     - head index
   * - ``m_axis_tuser``
     - out
     - 22
     - ``[6:0]`` tile column, ``[12:7]`` tile row, ``[13]`` end-of-epoch
       mark, ``[21:14]`` epoch number. Constant over a transfer

South edge, beside the PLL. The register port is timed at 2.5 ns input and
output delay against ``clk_reg``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_reg``, ``clk_ref``, ``clk_test``
     - in
     - 1 each
     - clocks
   * - ``rst_core_n``, ``rst_reg_n``
     - in
     - 1 each
     - resets, active low, asynchronous
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 11
     - word address (32-bit words)
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``reg_err``
     - out
     - 1
     - valid with ``reg_ack``: the access was refused and had no effect
   * - ``test_mode``
     - in
     - 1
     - forces the PLL bypass and selects the scan clocking
   * - ``scan_enable``
     - in
     - 1
     - shift enable of every chain and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - chains ``[4h+3:4h]`` in head ``h``, ``[18:16]`` core flops of the
       top, ``[19]`` register-clock flops of the top

Register handshake
------------------

A master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The block raises ``reg_ack`` with ``reg_rdata`` and
``reg_err`` valid, and holds them until the master drops ``reg_req``. The block
then drops ``reg_ack``, and the master may raise ``reg_req`` again once it has
seen ``reg_ack`` low. Register-domain registers answer in 2 ``clk_reg`` cycles.
The register domain leaves reset on the second or third ``clk_reg`` edge after
``rst_reg_n`` rises, and a request raised earlier is answered 2 cycles after
that edge.
Core-side registers answer after the request has crossed to the core domain
and back, about 6 ``clk_reg`` cycles, and longer while the descriptor SRAM or a
table bank is busy. Reads of write-only registers, writes to read-only registers and accesses to
unmapped addresses return ``reg_err``.

Register map
------------

Addresses are word addresses on ``reg_addr``. Fields not listed read as 0 and
are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - fields (reset value)
   * - 0x001
     - ``PLL_CTRL``
     - register
     - RW
     - ``[0]`` enable (1), ``[1]`` bypass (0), ``[8:2]`` fb_div (45),
       ``[10:9]`` post_div (2)
   * - 0x002
     - ``PLL_STATUS``
     - register
     - RO
     - ``[0]`` lock, ``[1]`` core_ready (core domain out of reset and table
       cleared)
   * - 0x010
     - ``EPOCH_COMMIT``
     - core
     - RW
     - ``[3:0]`` head mask. A write starts a commit, a read returns the
       pending mask
   * - 0x011
     - ``EPOCH_STATUS``
     - core
     - RO
     - ``[3:0]`` commit pending, ``[7:4]`` head scanning, until its
       end-of-epoch beat has left the head, ``[11:8]`` table
       clear pending, ``[23:16]`` number of the last epoch started (0)
   * - 0x012
     - ``TABLE_CMD``
     - core
     - WO
     - ``[11:0]`` tile index, ``[13:12]`` head, ``[17:16]`` operation: 0 read
       entry, 1 invalidate entry, 2 clear all entries of the head
   * - 0x013
     - ``TABLE_SIGNATURE``
     - core
     - RO
     - signature of the entry last read by ``TABLE_CMD`` (undefined until the
       first read)
   * - 0x014
     - ``TABLE_STATE``
     - core
     - RO
     - ``[6:0]`` state of the entry last read (undefined until the first
       read), ``[31]`` busy: a command or a table clear is under way
   * - 0x015
     - ``READ_ERROR``
     - core
     - RW1C
     - ``[3:0]`` a read beat of that head returned an error response
   * - 0x400 + 0x100h
     - ``HEAD_SIZE``
     - core
     - RW
     - ``[6:0]`` tiles per row (80), ``[13:8]`` tile rows (50)
   * - 0x401 + 0x100h
     - ``BACKGROUND``
     - core
     - RW
     - ARGB8888 color of pixels that no window covers (0xFF000000)
   * - 0x480 + 0x100h + 8d + 2w + k
     - ``DESC``
     - core
     - WO
     - half ``k`` of word ``w`` of descriptor ``d`` of head ``h``, in the
       shadow bank

``PLL_CTRL``. With bypass set the PLL output follows ``clk_test`` and the PLL
reports lock. The divider fields may change only while the PLL is disabled. A
write that keeps enable at 1 while it is 1 and changes fb_div, post_div or
bypass is refused with ``reg_err``. While enable is 0 the core domain is held
in reset. fb_div must lie between 1 and 127, and a write with fb_div 0 is
refused.

``HEAD_SIZE``. A value of 0 tiles, more than 80 per row or more than 50 rows,
or a write while the head is scanning or has a commit pending, is refused.
A write that changes the size makes the table clear all entries of that head
before its next scan starts, because the old tile indices name other screen
positions once the row length changes.

``BACKGROUND`` is read by the head when a scan starts.

``EPOCH_COMMIT``. A write of mask 0 has no effect, and like any write it is
refused while a commit is pending.

``TABLE_CMD``. A read or invalidate written while the previous one is under
way waits for it. Commands are accepted while a table clear is pending, and
the clear goes first. Operation 2 is refused while that head is scanning or
has a commit pending, like a ``HEAD_SIZE`` write. Operation 3 is refused.

Tile-state table entries
------------------------

Each head has one entry per tile, ``{state[6:0], signature[31:0]}``, with
``state[0]`` valid and ``state[6:1]`` the low six bits of the epoch in which
the tile was last found changed. Operation 1 clears the valid bit alone. A
table clear writes the whole entry with zeros. Tile index ``t`` is
``row x tiles_per_row + column``. The entry lies in bank ``t[2:0]`` at row
``{head, t[11:3]}``.

A lookup compares the tile's new signature with the entry. The verdict is
*changed* when the entry is invalid or its signature differs. The entry is then
written with the new signature, valid set and the epoch number. An unchanged
entry is written back as it was. ``TABLE_CMD`` operation 1 clears the valid bit
of one entry, so that the tile is sent in the next scan. Operation 2 clears the
valid bits of every entry of one head, which takes 512 cycles.

Descriptors
-----------

Each head has two banks of 16 window descriptors. Software writes the shadow
bank, and a commit makes it live. Window 15 is on top. A descriptor has four
64-bit words.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - fields
   * - 0
     - rectangle
     - ``[11:0]`` x0, ``[27:16]`` y0, ``[43:32]`` x1, ``[59:48]`` y1, in monitor
       pixels. x1 and y1 are exclusive. A rectangle with x1 <= x0 or y1 <= y0 is
       empty
   * - 1
     - base
     - ``[39:0]`` byte address of the window's pixel (x0, y0), a multiple of
       the pixel size
   * - 2
     - stride
     - ``[15:0]`` bytes from one row of the surface to the next, a multiple
       of the pixel size
   * - 3
     - format
     - ``[0]`` visible, ``[1]`` 0 for ARGB8888, 1 for RGB565

Surface pixels are little-endian. An ARGB8888 pixel is a 32-bit word with A in
``[31:24]``, R in ``[23:16]``, G in ``[15:8]`` and B in ``[7:0]``. An RGB565
pixel is a 16-bit word with R in ``[15:11]``, G in ``[10:5]`` and B in
``[4:0]``, and it is widened as A = 0xFF, R8 = {R, R[4:2]},
G8 = {G, G[5:4]}, B8 = {B, B[4:2]}.

A descriptor word is written in two halves. Half 0 (bits 31:0) is held in one
register shared by all heads until a write of half 1 (bits 63:32) stores the
whole word, so the two halves of a word are written one after the other. Software writes
every descriptor of the stack that it wants shown, with the visible bit clear
for unused windows, because the shadow bank holds the stack of two epochs ago
after a swap.

Epochs and scans
----------------

A head scans only when the epoch sequencer starts it. A write of mask ``M`` to
``EPOCH_COMMIT`` makes a commit pending on the heads of ``M``. The sequencer
waits until none of them is scanning and no table clear for them is pending.
It then starts all of them in the same cycle with one new epoch number, one
more than the last. A head whose shadow bank was written since its last swap
swaps its banks first. A head with no new descriptors keeps its live bank and
rescans it. A write to ``EPOCH_COMMIT`` while a commit is pending is refused,
and so is a descriptor write to a head of a pending commit.

A scan visits the tiles in index order. For each tile the head composes 32
rows of 32 pixels, computes the CRC-32 and looks the tile up in the table. A
changed tile is sent as 128 beats, four beats per row from the left, with
``tlast`` on beat 127. An unchanged tile is not sent. After the verdict of the
last tile, and after its last changed tile, the head sends one end-of-epoch
transfer: one beat with ``tlast`` set, the mark set, tile row and column 0,
``tdata`` zero and the epoch number. Every scan ends with exactly one such
transfer from each head in the commit.

The heads share ``m_axis`` by whole transfers, and a transfer's beats are never
interleaved with another head's. Heads 0 and 2 take turns, heads 1 and 3 take
turns, and the two pairs take turns. A head with a transfer ready therefore
starts it after at most three transfers of other heads, and with three heads
waiting, the one whose partner is idle gets every second transfer (for
example, heads 0, 1 and 2 waiting give the order 0 1 2 1 0 1 2 1).

The composed pixel at monitor position (x, y) is the pixel of the highest
visible window whose rectangle holds (x, y), read from
``base + (y - y0) x stride + (x - x0) x size``, or ``BACKGROUND`` where no
window covers it. The signature is the CRC-32 of IEEE 802.3 (reflected
polynomial 0xEDB88320, initial value and final inversion 0xFFFFFFFF) over the
4,096 bytes of the tile in stream order, byte ``k`` of a beat being
``tdata[8k+7:8k]``. It equals ``zlib.crc32`` of the tile's bytes.

Reads. For each row of a tile, each run of pixels of one window is read as
INCR bursts of 32-byte beats that cover the run's bytes, split so that no burst
crosses a 4 KB boundary and none is longer than 4 beats. Pixels that no window
covers are not read.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two to four heads look up tiles in one bank in the same cycle
     - a round-robin arbiter in the bank serves them one every 3 cycles.
       Entries of different heads never share a row, so the order is free
   * - a lookup and a ``TABLE_CMD`` on one bank
     - the command joins the bank's round-robin as a fifth requester. On the
       same entry the order is free: if the invalidate comes second, the tile
       is sent in the next scan
   * - software write and fetch generator on the descriptor SRAM
     - the fetch generator and the bank loader have priority and software
       writes wait. Software writes the shadow bank and the fetch generator
       reads the live bank, so neither sees the other's data
   * - descriptor write and a pending commit on one head
     - the write is refused with ``reg_err``
   * - the two tile-buffer slots
     - a slot is refilled while the other streams. A half-slot (one SRAM) is
       written only after the stream has read its last beat, or once its tile
       was found unchanged
   * - ``HEAD_SIZE`` write and a scan of that head
     - refused while scanning or with a commit pending
   * - core reset and a register access in progress
     - answered normally if the core completed it before the reset fell (by the
       fourth ``clk_reg`` edge after the fall), otherwise answered with
       ``reg_err`` and without effect

Lookup latency
--------------

Without contention a verdict reaches the head's input register 7 cycles after
its request leaves the head's output register. Each head has at most one
lookup in flight.

Ports of ``cde_head``
---------------------

The head is instantiated four times with no parameter override. Its index
comes from the tied input ``head_id``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous reset (active low)
   * - ``head_id``
     - in
     - 2
     - head index
   * - ``read_arvalid``, ``read_arready``, ``read_araddr``, ``read_arlen``,
       ``read_arid``
     - out, in, out, out, out
     - 1, 1, 40, 8, 2
     - read address. ``read_arid`` is a registered copy of ``head_id``
   * - ``read_rvalid``, ``read_rready``, ``read_rdata``, ``read_rlast``
     - in, out, in, in
     - 1, 1, 256, 1
     - read data for this head. ``read_rready`` comes from a flop
   * - ``lookup_valid``, ``lookup_tile``, ``lookup_signature``
     - out
     - 1, 12, 32
     - lookup request, one cycle, from flops
   * - ``lookup_done``, ``lookup_changed``
     - in
     - 1, 1
     - verdict, one cycle
   * - ``csr_valid``, ``csr_addr``, ``csr_wdata``, ``csr_ack``
     - in, in, in, out
     - 1, 6, 64, 1
     - descriptor word write into the shadow bank, address
       ``{descriptor, word}``, held until ``csr_ack``, a one-cycle pulse in
       the cycle in which the word is written
   * - ``csr_tiles_x``, ``csr_tiles_y``, ``csr_background``
     - in
     - 7, 6, 32
     - head size and background color, sampled when a scan starts
   * - ``epoch_start``, ``epoch_swap``, ``epoch_number``
     - in
     - 1, 1, 8
     - start of a scan, with a bank swap first when ``epoch_swap`` is set
   * - ``epoch_busy``
     - out
     - 1
     - high from the cycle after ``epoch_start`` until the end-of-epoch beat
       is taken
   * - ``stream_tvalid``, ``stream_tready``, ``stream_tdata``,
       ``stream_tlast``, ``stream_tuser``
     - out, in, out, out, out
     - 1, 1, 256, 1, 22
     - tile stream, as ``m_axis`` without ``tid``
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains

The head's valid and ready outputs come from flops with a synchronous reset,
so they are low from the first clock edge with ``rst_n`` low. The top holds its
own ports low before that edge. An ``epoch_start`` while the head is busy is
ignored, because the sequencer never sends one.
