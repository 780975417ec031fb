Runs
====

Each row is one run that decided something. Figures are at SS with the
``func`` constraints. Until the clock tree is built the clocks are ideal,
so hold is not yet judged. From the first full pass on, WNS, TNS and hold are
sign-off's (worst over its modes and corners), and DRC counts sign-off's
routing markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - `head-placement-trials <head-placement-trials.rst>`_
     - ``cde_head``
     - working tree
     - placement
     - -307 to +2.5
     - see record
     - not run
     - not run
     - not run
     - 43,286 cells, 152.064 x 166.6 um
   * - `head-placement-5a87341 <head-placement-5a87341.rst>`_
     - ``cde_head``
     - 5a87341
     - placement
     - -24.5
     - -32.3
     - not run
     - not run
     - not run
     - 38,208 cells (5,597.6 um2), 143.856 x 166.6 um
   * - `top-placement <top-placement.rst>`_
     - ``cde_top``
     - fad3f17
     - placement
     - -37.6
     - -109.3
     - not run
     - not run
     - not run
     - 22,818 cells, 405.216 x 413.370 um
   * - `head-placement-1e10ee4 <head-placement-1e10ee4.rst>`_
     - ``cde_head``
     - 1e10ee4
     - placement
     - +6.7
     - 0
     - not run
     - not run
     - not run
     - 38,208 cells (5,597.6 um2), 143.856 x 166.6 um
   * - `top-placement <top-placement.rst>`_
     - ``cde_top``
     - cf44f08
     - placement
     - -55.2
     - -55.2
     - not run
     - not run
     - not run
     - 23,739 cells, 405.216 x 413.370 um
   * - `top-placement <top-placement.rst>`_
     - ``cde_top``
     - 901eacc
     - placement
     - +9.8
     - 0
     - not run
     - not run
     - not run
     - 22,900 cells, 405.216 x 413.370 um
   * - `head-route-b78b114 <head-route-b78b114.rst>`_
     - ``cde_head``
     - b78b114
     - GDS, sign-off
     - -17.4
     - -43.8
     - -18.4 (shift), -6.1 (func FF)
     - 0 (global route)
     - 2
     - 43,415 cells (6,158.9 um2), 150.768 x 166.6 um, 52.5%
   * - `head-route-7bc2945 <head-route-7bc2945.rst>`_
     - ``cde_head``
     - 7bc2945
     - GDS, sign-off
     - +3.5
     - 0
     - +3.6 (func FF)
     - 0 (global route)
     - 0
     - 6,106.9 um2 of cells, 150.768 x 166.6 um, 52.3%
   * - `head-route-58af885 <head-route-58af885.rst>`_
     - ``cde_head``
     - 58af885
     - GDS, sign-off
     - -12.1
     - -85.9
     - +0.7
     - 0 (global route)
     - 0
     - 6,140.6 um2 of cells, 150.768 x 166.6 um
   * - `top-route-first-pass <top-route-first-pass.rst>`_
     - ``cde_top``
     - this record's
     - GDS, sign-off, flat timing
     - -484.7 (flat -490.1)
     - see record
     - -132.3
     - 24,214
     - 230,773 (router)
     - 26,580 cells, 419.04 x 413.37 um
   * - `top-route-cf6f4bf <top-route-cf6f4bf.rst>`_
     - ``cde_top``
     - cf6f4bf
     - detailed route, stopped at 78 markers in its 13th iteration
     - -218.7 (global route, flow's estimate)
     - -576.3 (global route)
     - not measured
     - 0
     - 78 router markers
     - 419.04 x 413.37 um
   * - `top-clock-trial <top-clock-trial.rst>`_
     - ``cde_top``
     - working tree of this record's commit
     - clock tree
     - -365.4 (placement parasitics)
     - -2,745.0
     - not judged
     - not run
     - not run
     - latest top flop 694.9 ps, mean about 557 ps
   * - `release-attempt-c9a6853 <release-attempt-c9a6853.rst>`_
     - ``cde_head``
     - c9a6853
     - routed head, stopped in the ECO stage (GRT-0116)
     - +13.4 (extracted, before the ECO)
     - 0
     - -5.8 (4 endpoints)
     - 0 (global route)
     - 0 router markers
     - 6,110.7 um2 of cells, 52.3%
   * - `head-clock-recenter <head-clock-recenter.rst>`_
     - ``cde_head``
     - f723a6a
     - clock tree and global route, on the placement of run head-route-58af885
     - +4.5 (global route, flow's estimate)
     - 0
     - not judged
     - not measured
     - not run
     - worst port register 15.6 ps from the mean (40.2 before), placement parasitics
   * - `top-clock-gates <top-clock-gates.rst>`_
     - ``cde_top``
     - cd8ddc7, and the east root and fence rule of the working tree after it
     - clock tree, six trials
     - not measured
     - not measured
     - not judged
     - not run
     - not run
     - spread of the top's flops 290.8 -> 113.8 ps, placement parasitics
   * - `head-route-415003c <head-route-415003c.rst>`_
     - ``cde_head``
     - cd8ddc7, ECO from 415003c
     - GDS, SIGNOFF PASS
     - +3.1
     - 0
     - +7.3
     - 0 (global route)
     - 0
     - 6,113.0 um2 of cells, 150.768 x 166.6 um, 52.3%
   * - `top-route-415003c <top-route-415003c.rst>`_
     - ``cde_top``
     - cd8ddc7, ECO of the head from 415003c
     - GDS, sign-off, flat timing
     - -175.4 (flat -200.8)
     - -1,349 inside, -175.4 at the outputs
     - -293.1 (shift SS), -23.5 (func FF)
     - 0
     - 63 router markers
     - 27,977 cells (3,955.4 um2), 419.04 x 413.37 um
   * - `release-1.0 <release-1.0.rst>`_
     - both
     - c8cba32
     - GDS of both levels, sign-off, project checks; head SIGNOFF PASS, top
       SIGNOFF OPEN
     - head +3.1; top -175.4 (flat -200.8)
     - head 0; top -1,349 inside, -175.4 at the outputs
     - head +7.3; top -293.1 (shift SS), -23.5 (func FF)
     - 0
     - head 0, top 63 router markers
     - head 6,113.0 um2 of cells; top 27,977 cells (3,955.4 um2)
   * - `top-grid-analysis <top-grid-analysis.rst>`_
     - ``cde_top``
     - c8cba32, grid of the working tree
     - static IR drop of the routed top with its grid rebuilt
     - not measured
     - not measured
     - not judged
     - not run
     - not run
     - VDD 13.99 -> 1.31%, VSS 15.04 -> 1.35%
   * - `top-read-ingress <top-read-ingress.rst>`_
     - ``cde_top``
     - c8cba32 with a read ingress change of the working tree
     - global route, three layouts, each stopped in the router (GRT-0228 and
       GRT-0229)
     - -168.1 to -394.4 before repair
     - not measured
     - not judged
     - not measured
     - not run
     - 17,508 cells after synthesis
   * - `top-clock-forwarded <top-clock-forwarded.rst>`_
     - ``cde_top``
     - c8cba32 with the clock scripts of the working tree
     - global route, four runs
     - -306.2 (adopted flow, flow's estimate after repair)
     - -558.0
     - shift-mode hold -381.9 -> -13.5 after the tree
     - not measured
     - not run
     - 5,177 hold buffers at the tree stage
   * - `top-forwarded-corners <top-forwarded-corners.rst>`_
     - ``cde_top``
     - 11bf460 placement, clock and route scripts of this record's commit
     - global route: three runs at 3 threads passed, three at 12 threads
       stopped in the repair (RSZ-0074); ECO on the release top stopped in
       its detailed route (memory)
     - -53.0 (flow's own timing, reference pins, after repair)
     - -53.0
     - hold buffers 5,292 -> 3,779
     - 0
     - not run
     - 2,788 hold buffers at the tree stage
   * - `full-run-d43a41e <full-run-d43a41e.rst>`_
     - both
     - d43a41e
     - head signed off; top stopped in global route's repair (GRT-0116)
     - head +0.8; top not measured
     - head 0.0
     - head +6.8
     - 0 before the repair
     - head 97 router markers, sign-off routing and DRC pass
     - head 38,216 cells after synthesis
   * - `top-route-1154c2c <top-route-1154c2c.rst>`_
     - ``cde_top``
     - 1154c2c, the head of run full-run-d43a41e
     - sign-off (partial) of the routed top; detailed route 85 markers
       after 20 iterations, 71 of them at the M7 straps' via stacks
     - -86.7 (descriptor gate, removed by commit 4274f29)
     - see record
     - -170.4 in shift, -35.4 in func
     - 0
     - 85
     - 27,385 cells after the tree stage, 3,431 hold buffers there
   * - `top-route-2e360d2 <top-route-2e360d2.rst>`_
     - ``cde_top``
     - 2e360d2, the head of run full-run-d43a41e
     - sign-off (partial) of the routed top and of its ECO; detailed route
       in 63 minutes
     - -73.5 routed, -9.0 after the ECO
     - -657 routed, -78.6 after the ECO
     - -67.5 / -64.8 in shift; func passes after the ECO
     - 0
     - 3 routed, 0 after the ECO
     - 140,217 cells after the ECO (fill included, taps not), die 173,220 um2
   * - `full-run-b75110f <full-run-b75110f.rst>`_
     - both
     - b75110f
     - head signed off; top in its ECO's detailed route when recorded
     - head +3.1; top -73.2 before the ECO (flow's timing)
     - head 0.0; top -1,265.5 before the ECO (flow's timing)
     - head +7.3; top -26.6 before the ECO (flow's timing)
     - 0
     - head 0; top 34 after detailed route
     - top 140,004 cells routed (fill included)
   * - `eco-route-1548ac6 <eco-route-1548ac6.rst>`_
     - both
     - 1548ac6, the routed databases of run full-run-b75110f
     - ECO with its detailed route in a session of its own
     - head +13.2; top -1,768.1 with the 20% slew margin (taken out), see
       record (flow's timing)
     - see record
     - head +7.4; top +4.7 (flow's timing)
     - 0
     - head 0, top 0 after the ECO
     - not measured
   * - `top-route-d1f94b3 <top-route-d1f94b3.rst>`_
     - ``cde_top``
     - d1f94b3, the head of run full-run-b75110f
     - sign-off (partial) of the ECO's database: routing, LVS and IR drop
       pass
     - -88.6 routed (flow's timing), -26.4 after the ECO
     - -1,901.6 routed (flow's timing), -160.8 after the ECO
     - func passes after the ECO; -108.5 in shift (FF)
     - 0
     - 1 routed, 0 after the ECO
     - 136,525 cells after the ECO (fill included, taps not), 25,696 after
       the tree
   * - `top-eco-balance <top-eco-balance.rst>`_
     - ``cde_top``
     - 2b25b84, 6facf79, 9a57e3e, on the databases of record top-route-d1f94b3
     - sign-off (partial) of the shift pass with its route; func ECO without
       route
     - -28.5 after the shift pass; -0.2 in the func ECO without route (flow's
       timing)
     - -192.5 after the shift pass
     - shift -13.9 (FF), func -7.3 (FF) after the shift pass
     - not run
     - 0 after the shift pass
     - not measured
   * - `full-run-4f0e6a6 <full-run-4f0e6a6.rst>`_
     - both
     - 4f0e6a6
     - full sign-off: head PASS, top OPEN
     - head +5.7; top -60.2 (flat -105.0)
     - see record
     - top shift -87.9 (FF)
     - 0
     - top 9 routed, 0 after the ECO
     - see record
   * - `top-clock-groups <top-clock-groups.rst>`_
     - ``cde_top``
     - 0858dac and 4fce437, on the databases of record top-route-d1f94b3
     - clock-tree stage; func ECO without route
     - +10.0 after the tree stage (-13.5 with the gate branches, after the
       hold repair); -7.2 in the ECO without route (flow's timing)
     - see record
     - 1,101 hold buffers in the tree stage (1,172 with the gate branches);
       +5.8 in the ECO without route
     - not run
     - not run
     - 429 delay buffers in the tree
   * - `full-run-0858dac <full-run-0858dac.rst>`_
     - both
     - 0858dac (head and top placement from a clean run of 6da9d8f)
     - full sign-off: head PASS, top OPEN
     - head +3.3; top -32.8 (flat -83.0)
     - see record
     - top -2.9 (FF, func and shift)
     - 0
     - top 32 routed, 0 after the ECO
     - see record
   * - `top-epoch-place <top-epoch-place.rst>`_
     - ``cde_top``
     - f4494b0 with the epoch sequencer unfenced, on the netlist and head
       views of run full-run-0858dac
     - global route
     - +2.0 at placement (-18.2 fenced), +5.9 after the global route's
       repair
     - 0 at placement (-33.1 fenced)
     - 1,372 hold buffers in the tree stage
     - 0
     - not run
     - not measured
   * - `top-head-pin-slew <top-head-pin-slew.rst>`_
     - ``cde_top``
     - 9a4786b with a 60 ps slew limit on the head views' inputs, on the
       netlist and head views of run full-run-0858dac
     - placement
     - -78.5 at placement with the limit (+2.0 without)
     - -2,881.9 with the limit
     - not judged
     - not run
     - not run
     - 7,203 buffers with the limit (5,354 without)
   * - `full-run-f4494b0 <full-run-f4494b0.rst>`_
     - both
     - f4494b0, clean
     - full sign-off; top FAIL (parasitics, power and IR drop on the ECO's
       skew buffer names, fixed since)
     - top -191.0 (an ECO hold buffer legalized out of its fence, fixed
       since)
     - see record
     - top output hold -40.2 (FF, m_axis_tdata)
     - 0
     - top 22 routed, 0 after the ECO
     - see record
   * - `top-eco-parasitics <top-eco-parasitics.rst>`_
     - ``cde_top``
     - d67df7a with the ECO's parasitics of changed nets and the forwarded
       clocks' lead, on the routed top of run full-run-f4494b0
     - func ECO with route (ECO's own timing on its extraction)
     - -36.9
     - -173.9
     - -3.6 (ECO); output hold at FF +26.9 (one-corner STA, was -40.2)
     - not run
     - 0 after the ECO
     - not measured
   * - `top-far-sinks <top-far-sinks.rst>`_
     - ``cde_top``
     - 957d1bc with the far sinks' move, on the placement of run
       full-run-f4494b0
     - clock tree
     - +4.7 (+7.0 without)
     - see record
     - not judged
     - not run
     - not run
     - not measured
   * - `top-trunk-branches <top-trunk-branches.rst>`_
     - ``cde_top``
     - 2955d62, and with gate branches from the nearest trunk buffer, on the
       placement of run full-run-f4494b0
     - global route
     - +10.6 without, -11.1 with the change
     - see record
     - not judged
     - none
     - not run
     - not measured
   * - `full-run-d67df7a <full-run-d67df7a.rst>`_
     - both
     - d67df7a, clean
     - top sign-off started, build lost with the machine, no verdict
     - top -40.2 (ECO's timing)
     - see record
     - top -18.6 (ECO's timing)
     - not read
     - top 0 routed, 0 after the ECO
     - not measured
   * - `head-view-inputs <head-view-inputs.rst>`_
     - both
     - 45b18f1 with head views written without driving cells, on the head
       and netlist of run full-run-2936244
     - top global route, stopped in the legalization after its slew repair
     - -881.4 (after that legalization), -23.0 before it
     - see record
     - not judged
     - none
     - not run
     - not measured
   * - `full-run-2936244 <full-run-2936244.rst>`_
     - both
     - 2936244, clean
     - full sign-off; head PASS, top FAIL (IR drop; clocks and electrical
       pass, their pending rows removed since)
     - top -62.9 (``u_bank3.u_mem/ce_in``), flat -99.6
     - top -200.7
     - top -3.9 (shift SS), -2.8 (FF); flat -6.1 (shift FF)
     - 0
     - top 0 routed, 0 after the ECO
     - see record
