Timing constraints
==================

Both levels are timed in two modes. In ``func`` the core runs at 1.125 GHz
from the PLL and the register port at 200 MHz. In ``shift`` the PLL is
bypassed and the 100 MHz test clock drives every register, for the shift and
for the capture cycles. Each level has one SDC file per mode under
``flow/cde_head`` and ``flow/cde_top``. The files are in ps and fF, as the
ASAP7 libraries are.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - mode
     - source
     - period (ps)
   * - ``clk_core``
     - top
     - func
     - ``u_pll/clk_out``
     - 888.9
   * - ``clk_core``
     - head
     - func
     - port ``clk``
     - 888.9
   * - ``m_axi_aclk``, ``m_axis_aclk``
     - top
     - func, shift
     - generated on the output ports, divide by 1 from ``u_pll/clk_out``
     - as the master
   * - ``clk_reg``
     - top
     - func
     - port ``clk_reg``
     - 5000
   * - ``clk_ref``
     - top
     - func
     - port ``clk_ref``
     - 10000
   * - ``clk_test``
     - top
     - shift
     - port ``clk_test``
     - 10000
   * - ``clk_test``
     - head
     - shift
     - port ``clk``
     - 10000

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM models (``fakeram7_*``) come at a
single typical corner, so their cells get 10% instead. The top applies that
derate to the head SRAMs only when they are present, which is the case in a
flat netlist.

Every clock path is limited to 80 ps of slew (``set_max_transition
-clock_path``). The trees are built to meet it at SS, which leaves the typical
corner under the 60 ps that sign-off asks at clock pins. The project's flat
timing reads the limit from the SDC and checks every pin of every clock tree
against it, at each corner and in each mode.

In shift mode ``clk_test`` reaches the core tree through the bypass arc of the
PLL view and the register-clock tree through the test-mode clock mux. The
forwarded clocks still exist in shift mode, so that their ports are clock
outputs, but no port is timed against them there.

Each file works before and after clock tree synthesis. Before the tree the
clocks are ideal. After it the flow sets ``clock_tree_built`` and reads the
file again, the clocks are propagated, and the port delays count from the
register whose clock arrives nearest the mean (``at_mean_arrival`` of the
sign-off tool's ``sdc.tcl``). The ports of ``m_axi_*`` and ``m_axis_*`` count
from the edge of their forwarded clock at the port, which is the edge that the
interconnect and the encoder see.

The flow's clock-tree, global-route and ECO stages load SS and FF in one
session. There OpenSTA gives a generated clock the fastest corner's latency
where a check needs the early edge and the slowest corner's where it needs the
late one, which made every north and east port path about 120 ps worse than it
is. A session that loads several corners therefore sets
``forwarded_port_reference``, and the file then counts those budgets from
``clk_core`` as it arrives at the forwarded clock's pin (``-reference_pin``).
That is within 55 ps of one corner's figure, inputs pessimistic and outputs
optimistic (record top-forwarded-corners). Sign-off and every session of one
corner use the generated clocks.

The func constraints take the paths between the register tree and the core
tree for asynchronous crossings, so the flow's hold repair, which loads them,
leaves those paths alone. In shift mode both trees run on ``clk_test``, and
on the top of record top-route-2e360d2 the register block's held write data
(``access_wdata``) reached the core's background and commit registers 64.8 ps
too early at FF. The top's ECO therefore has a second pass that loads the
shift constraints and repairs only hold. The same paths are crossings in func
mode, bounded by one core period with clock latency ignored, and the first
form of that pass broke those bounds with its hold cells (setup -173.8 ps at
SS on 117 endpoints, record top-route-d1f94b3). The pass now first brings the
register tree's mean arrival in shift mode within 20 ps of that of its
partners in the core tree, with delay buffers ahead of the test mux's core
input, and then sets the func bounds between the register flops and the cells
at the core side of their paths for its hold repair. On the same top it took
shift hold from -108.5 to -13.9 ps at FF with func setup at -28.5 ps (-26.4 ps
before it) and routed clean (record top-eco-balance), and ``make signoff``
takes it.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``test_mode`` (top)
     - 0
     - 1
   * - ``scan_enable``
     - 0
     - free
   * - ``clk_test`` (top)
     - 0
     - clock

``scan_enable`` stays free in shift mode, so the shift paths and the capture
paths are both timed at 10 ns. That includes the paths between the
register-clock tree and the core tree, which are about 350 ps apart in that
mode. ``clk_test`` is held low in func mode, because otherwise it would reach
the core tree through the bypass arc.

Head port budgets
-----------------

Every port of ``cde_head`` has a register behind it on both sides, the head's
own and the top's next to the head. A boundary path therefore has one period
to share between the two sides, less the setup uncertainty and the clock skew
between the two registers. The top balances the head's clock pin against its
own registers, and we keep 40 ps for the skew that remains. The rest is split
evenly.

With the period T, the uncertainty u and the skew reserve s, each side gets
(T - u - s) / 2, and the port delay seen by the head is the outside share
plus the skew reserve, (T - u + s) / 2.

.. list-table::
   :header-rows: 1

   * - mode
     - T (ps)
     - share per side (ps)
     - input and output delay (ps)
     - left inside the head (ps)
   * - func
     - 888.9
     - 411
     - 450
     - 412
   * - shift
     - 10000
     - 4967
     - 5000
     - 4973

The same budget holds for every head port in all four placements, the scan
ports and ``scan_enable`` included. For example, ``lookup_valid`` leaves a
head flop, and the top must bring it to its crossbar ingress register within
410 ps of the mean clock arrival in func mode.

``rst_n`` is the exception. Inside the head it is no register input but the
synchronous reset of every flop, and its buffer tree alone takes most of
412 ps. The top drives it from a reset flop of its own beside each head, so we
give it an input delay of 200 ps in func mode. The top must then bring it to
the pin within 160 ps of the mean clock arrival, and the head has 662 ps. In
shift mode it keeps the common 5000 ps.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - input delay, min and max (ps)
     - output delay, min and max (ps)
   * - ``rst_n``
     - func
     - 0, 200
     -
   * - every other port
     - func
     - 0, 450
     - 0, 450
   * - every port
     - shift
     - 0, 5000
     - 0, 5000

The valid and ready outputs (``read_arvalid``, ``read_rready``,
``lookup_valid``, ``csr_ack``, ``stream_tvalid``) come straight from flops with
a synchronous reset, so no path runs from an input port of the head to an
output port and the head needs no timing exception. The top holds its own ports
low before the first clock edge.

The minimum delays are 0 on both sides, so each side holds its own hold time.
Across the boundary the launching register's clock-to-output delay adds about
30 ps at FF, which covers the residual skew in flat timing.

Top port budgets
----------------

The budgets of the north, east and south edges are the customer's figures.
Inside the block a north port has 888.9 - 27 - 400 = 462 ps and an east port
552 ps. A path from a north input straight to a north output would have only
62 ps, which is why the design has none.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, min and max (ps)
     - output delay, min and max (ps)
   * - ``m_axi_*``
     - func
     - ``m_axi_aclk``
     - 0, 400
     - 0, 400
   * - ``m_axis_*``
     - func
     - ``m_axis_aclk``
     - 0, 310
     - 0, 310
   * - ``reg_*``
     - func
     - ``clk_reg``
     - 0, 2500
     - 0, 2500
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - func
     - ``clk_core``
     - 0, 89
     - 0, 89
   * - ``scan_in[19]``, ``scan_out[19]``
     - func
     - ``clk_reg``
     - 0, 89
     - 0, 89
   * - every data and scan port
     - shift
     - ``clk_test``
     - 0, 5000
     - 0, 5000

No tester uses the scan ports at the core rate. They still get a delay in
func mode because the scan input pin of an ASAP7 scan flop is timed whatever
its enable holds. We give them a nominal 10% of the core period. Chain 19
holds the register-clock flops, so its ports count from ``clk_reg``. In shift mode the
tester drives and samples every port, with half the period outside.

Every input is driven by ``BUFx4_ASAP7_75t_R``, clock ports included, and
every output drives 10 fF.

Crossings and asynchronous inputs
---------------------------------

``clk_reg`` and ``clk_core`` are asynchronous, so the paths between them are
bounded instead of timed. Each bound is a ``set_max_delay
-ignore_clock_latency`` together with a hold false path, in both directions,
named by clock. There is no clock group and no full false path between them.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (ps)
     - modes
   * - ``clk_reg``
     - ``clk_core``
     - 888.9
     - func
   * - ``clk_core``
     - ``clk_reg``
     - 888.9
     - func
   * - ports ``rst_core_n``, ``rst_reg_n``
     - reset synchronizers
     - 888.9
     - func, shift
   * - ``u_pll/lock``
     - lock and reset synchronizers
     - 888.9
     - func, shift

The register handshake shows why one core period is enough. The register side
launches the request and the held address and data on the same ``clk_reg``
edge. Even when the first synchronizer stage takes the request at the next core
edge, the core side reads the held bits two core edges later. A bound of one
period lets the slowest held bit settle with a period to spare. The bound
leaves out the insertion delays of the two trees, which differ by a few
hundred ps, and the spare period covers that too. The acknowledge and the read
data go back the same way into a clock that is more than five times slower.

The releases of ``rst_core_n``, ``rst_reg_n`` and the lock are synchronized,
so their exact arrival does not matter to the function. The bound keeps each
of these nets short enough that all flops of a synchronizer, and both
synchronizers that ``rst_reg_n`` reaches, see it in the same core cycle. The
lock pin has no arc in the PLL view, so its bound starts at the macro pin.

In shift mode every register runs on ``clk_test``, so the paths between the
two trees are timed normally and need no bound.

The divider and bypass pins of the PLL have no arcs in its view and are not
timed. They change only while the PLL is disabled, and in shift mode the
bypass pin is constant.

PLL timing view
---------------

The PLL views give ``ref_clk`` and ``test_clk`` as clock inputs, a
positive-unate bypass arc from ``test_clk`` to ``clk_out``, and ``lock`` as an
output with no arc. The static inputs have no arcs. The PLL draws 4 mA from
VDDA at core voltage, which the views carry as leakage.

.. list-table::
   :header-rows: 1

   * - corner
     - supply (V)
     - bypass delay at 40 ps slew and 5.76 fF (ps)
     - power (mW)
   * - SS, 100 C
     - 0.63
     - 40
     - 2.52
   * - TT, 25 C
     - 0.70
     - 30
     - 2.80
   * - FF, 0 C
     - 0.77
     - 25
     - 3.08

The abstract is 40 x 40 um. It obstructs M1 to M7 over the whole macro and
has VDDA and VSSA as four 1.6 um stripes each on M8. The signal pins lie on
M4 at the east edge, with the static controls and ``lock`` from 12.0 to
19.7 um and the three clocks at 22.0, 25.0 and 28.0 um, spaced to keep the
clock wires apart. The pin centres sit at 0.012 um plus a multiple of
0.048 um, so they fall on the M4 tracks when the macro's origin lies on a
multiple of 0.048 um in y (10.032 um, for example).
