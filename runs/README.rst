Murcia-LBS runs
===============

One row per run that decided something. Setup slack is at SS (0.63 V, 100 C) with 5% OCV on
cells and nets, the macro's delays scaled by 1.5 and 30 ps of setup uncertainty. Up to placement
the clocks are ideal and hold is the same timer's worst hold slack at SS before any repair. From
the clock tree on, clocks are propagated, and from routing on the parasitics are extracted; hold
is given at the corners named. Overflow is the global router's. The DRC count is the router
checker's markers (bare checker, tile edges included) for the flow's runs, and the kit's deck's
markers outside the stock classes for the sign-off runs S1 and TS1.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - P1
     - lbs_port
     - 0ccf731, FIFO_DEPTH 8
     - placement
     - +4.7
     - 0.0
     - +20
     - 0 (trial route)
     - not run
     - not recorded
     - 17,218
   * - P2
     - lbs_port
     - a8fb5bd, FIFO_DEPTH 12
     - placement
     - +5.5
     - 0.0
     - not recorded
     - not run
     - not run
     - 5,070
     - 19,381
   * - P3
     - lbs_port
     - 62d1dcf
     - placement
     - +0.1
     - 0.0
     - not recorded
     - not run
     - not run
     - 5,081
     - 19,442
   * - T1
     - murcia_lbs
     - 62d1dcf
     - bus-only global route
     - 
     - 
     - 
     - 2 edges at 80 um, 432 at 70 um
     - not run
     - 
     - 
   * - T2
     - murcia_lbs
     - 62d1dcf
     - placement
     - -31.2
     - -44.8
     - not recorded
     - 0 (trial route)
     - not run
     - 40,429 (with blocks)
     - 19,074

   * - R1
     - lbs_port
     - f214482 placement
     - routed, fill and GDS
     - +20.4
     - 0.0
     - -3.4 SS, -3.6 FF, -1.3 TT
     - 0
     - 266 router markers
     - 4,492.5 (cells only)
     - 24,378

   * - R2
     - lbs_port
     - 62d1dcf placement, d3b002c scripts
     - routed
     - -1.4
     - -2.3
     - -4.7 SS, -4.9 FF
     - 0
     - 0 router violations
     - 4,529.8 (cells only)
     - 24,889
   * - E1
     - lbs_port
     - working tree of f036508
     - routed ECO, stopped
     - 
     - 
     - 195 hold buffers added
     - 
     - DRT-1231, no database
     - 
     - 
   * - F1
     - lbs_port
     - f036508
     - fill, netlist, SPEF, GDS
     - -1.4
     - -2.3
     - -4.7 SS, -4.9 FF, -2.5 TT
     - 0
     - 350 bare checker markers
     - 4,529.8 (cells only)
     - 24,889
   * - S1
     - lbs_port
     - 6631ab6, on F1
     - sign-off
     - -6.9
     - -24.4
     - -7.5 func SS, -70.2 shift SS
     - 
     - 0 (routing, drc)
     - 4,541.0
     - 25,145 placed
   * - F2
     - lbs_port
     - 5a861fd (R3, E3)
     - routed, ECO both modes, fill, GDS
     - +14.2
     - 0.0
     - +8.9 SS, +3.8 FF, +9.0 TT
     - 0
     - 0 router violations
     - 4,542.0 (cells only)
     - 25,050
   * - S2
     - lbs_port
     - 5a861fd, on F2
     - sign-off
     - +15.8
     - 0.0
     - +1.8 func FF, -71.0 shift SS (12)
     - 
     - 0 (routing, drc)
     - 4,553.2
     - 25,306 placed
   * - S3
     - lbs_port
     - d538583, on F2
     - sign-off
     - +15.8
     - 0.0
     - +1.8 func FF, -71.0 shift SS (12)
     - 
     - 0 (routing, drc)
     - 4,553.2
     - 25,306 placed
   * - F3
     - lbs_port
     - a8c1358 (from global placement)
     - routed, ECO both modes and a second functional round, fill, GDS
     - -2.2
     - -6.4
     - +21.3 SS, +4.7 FF, +12.8 TT
     - 0
     - 0 router violations
     - 4,583.4 (cells only)
     - 25,602
   * - S4
     - lbs_port
     - a8c1358, on F3
     - sign-off
     - -2.6
     - -8.5
     - +3.9 func FF, +4.7 shift FF
     - 
     - 0 (routing, drc)
     - 4,594.6
     - 25,858 placed
   * - S5
     - lbs_port
     - on F3, pending rows of S4
     - sign-off (OPEN)
     - -2.6
     - -8.5
     - +3.9 func FF, +4.7 shift FF
     - 
     - 0 (routing, drc)
     - 4,594.6
     - 25,858 placed

   * - F4
     - lbs_port
     - 1f9953b (from synthesis)
     - routed, ECO both modes and a second functional round with slew repair, fill, GDS
     - +15.0
     - 0.0
     - +21.3 SS, +4.7 FF, +12.8 TT
     - 0
     - 0 router violations
     - 4,584.2 (cells only)
     - 25,607
   * - S6
     - lbs_port
     - 1f9953b, on F4, pending rows of S5
     - sign-off (FAIL on two stale pending rows)
     - +14.3
     - 0.0
     - +3.9 func FF, +4.7 shift FF
     - 
     - 0 (routing, drc)
     - 4,595.4
     - 25,863 placed
   * - S7
     - lbs_port
     - cec7eb7, on F4
     - sign-off (PASS)
     - +14.3
     - 0.0
     - +3.9 func FF, +4.7 shift FF
     - 
     - 0 (routing, drc)
     - 4,595.4
     - 25,863 placed
   * - F5
     - lbs_port
     - b765f33 (on F4's ECO database)
     - register above the leaves moved to a leaf net, ECO both modes, fill, GDS
     - +15.0
     - 0.0
     - +22.6 SS, +4.9 FF, +12.4 TT
     - 0
     - 0 router violations
     - 4,586.6 (cells only)
     - 25,640
   * - S8
     - lbs_port
     - b765f33, on F5
     - sign-off (PASS)
     - +14.6
     - 0.0
     - +4.9 func FF, +4.9 shift FF
     - 
     - 0 (routing, drc)
     - 4,597.8
     - 25,896 placed
   * - C1
     - murcia_lbs
     - f036508
     - clock tree, stopped in the shift ECO
     - +36.9
     - 0.0
     - 3,059 hold buffers
     - 
     - 
     - 
     - 
   * - C2
     - murcia_lbs
     - 6631ab6
     - clock tree
     - +36.9
     - 0.0
     - +6.5 SS, +4.9 FF
     - 
     - 
     - 
     - 
   * - TR1
     - murcia_lbs
     - 6631ab6
     - routed, fill, GDS (TF1)
     - +40.6
     - 0.0
     - +3.1 SS, -5.7 FF, +0.1 TT
     - 0
     - 0 router violations
     - 3,606.1 (cells only)
     - 21,711
   * - TS1
     - murcia_lbs
     - 6631ab6, on TF1
     - sign-off
     - +54.1
     - 0.0
     - -5.7 FF (66 endpoints)
     - 
     - 17 (V7.M7.EN.1)
     - 3,628.5
     - 22,223 placed

   * - TR2
     - murcia_lbs
     - 71fdf88 (C3 with the views' latency)
     - routed, fill, GDS (TF2)
     - +3.3
     - 0.0
     - +0.1 SS, -7.8 FF, -2.6 TT
     - 0
     - 0 router violations
     - 3,592.3 (cells only)
     - 21,524
   * - TS2
     - murcia_lbs
     - 71fdf88, on TF2
     - sign-off
     - +4.9
     - 0.0
     - -7.8 FF (16), -2.6 TT (1)
     - 
     - 17 (V7.M7.EN.1)
     - 3,614.7
     - 22,036 placed
   * - TR3
     - murcia_lbs
     - ee734b7 (C4 on F2's views)
     - routed
     - -18.4
     - -50.1
     - +0.7 SS, -10.7 FF
     - 0
     - 0 router violations
     - 3,826.8 (cells only)
     - 23,390
   * - TF3
     - murcia_lbs
     - 4c6e16c (ECO 8_eco, 8_2_eco)
     - ECO both modes, fill, GDS
     - -1.8
     - -1.8
     - +8.4 SS, -0.7 FF, +6.6 TT
     - 0
     - 0 router violations
     - 3,843.5 (cells only)
     - 23,613
   * - TS3
     - murcia_lbs
     - 4c6e16c, on TF3
     - sign-off
     - +20.2
     - 0.0
     - -0.7 FF (2)
     - 
     - 0 (outside stock classes)
     - 3,865.9
     - 24,125 placed
   * - TR4
     - murcia_lbs
     - 1f9953b (C5 on F4's views)
     - routed
     - +5.3
     - 0.0
     - +3.2 SS, -9.1 FF
     - 0
     - 0 router violations
     - 3,763.4 (cells only)
     - 22,504
   * - TF4
     - murcia_lbs
     - 1f9953b
     - ECO both modes and a second functional round with slew repair, fill, GDS
     - +17.5
     - 0.0
     - +10.6 SS, +5.1 FF, +9.5 TT
     - 0
     - 0 router violations
     - 3,781.2 (cells only)
     - 22,748
   * - TS4
     - murcia_lbs
     - 85ae780, on TF4
     - sign-off (OPEN: ir, the command's row)
     - +1.0
     - 0.0
     - +5.1 FF
     - 
     - 0 (outside stock classes)
     - 3,803.6
     - 23,260 placed
   * - C6 / TR5 / TF5
     - murcia_lbs
     - b765f33 (on F5's views, ECO-only boundary margins)
     - ECO both modes and a second functional round, fill, GDS
     - +22.9
     - 0.0
     - +17.8 SS, +5.0 FF, +11.1 TT
     - 0
     - 0 router violations
     - 3,768.6 (cells only)
     - 22,532
   * - TS5
     - murcia_lbs
     - d53a68f, on TF5
     - sign-off (OPEN: ir, the command's row); flat setup -27.65 ps at tx_data_q
     - +9.7
     - 0.0
     - +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,791.0
     - 23,044 placed
   * - TF6
     - murcia_lbs
     - 8a38d00 (8_3_eco on TF5)
     - 66 hold buffers out of the MAC inputs, fill, GDS
     - +22.8
     - 0.0
     - +17.7 SS, +5.0 FF, +11.1 TT
     - 0
     - 0 router violations
     - 3,763.8 (cells only)
     - 22,466
   * - TS6
     - murcia_lbs
     - 8a38d00, on TF6
     - sign-off (OPEN: ir, the command's row)
     - +10.5
     - 0.0
     - +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,786.2
     - 22,978 placed

   * - F6
     - lbs_port
     - 4c78321 to cbae344
     - 8_2_eco, stopped
     - -35.8
     - -460.0
     - +20.6 SS, +4.5 FF
     - 0
     - 0 router violations
     - 4,579.7 (cells only, route)
     - 25,533 (route)
   * - TF7
     - murcia_lbs
     - 4c78321 to b857238, on F5's views, earlier grid
     - fill, netlist, SPEF, GDS
     - +20.6
     - 0.0
     - +17.4 SS, +5.0 FF, +10.9 TT
     - 0
     - 0 router violations
     - 3,764.0 (cells only)
     - 22,469
   * - TS7
     - murcia_lbs
     - 625bf83 and 77ada28, on TF7
     - sign-off (OPEN: ir, earlier grid)
     - +7.7
     - 0.0
     - +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,786.4
     - 
   * - F7
     - lbs_port
     - 77ada28
     - 8_eco, stopped with the session; CR1 runs the same flow from synthesis
     - +5.4 (route)
     - 0.0
     - +1.2 SS, -1.8 FF (route)
     - 0
     - 0 router violations
     - 4,491.5 (cells only)
     - 24,344
   * - CR1
     - lbs_port
     - 8f35daa, clean checkout
     - GDS in one ``make signoff``, ECO both modes twice
     - +13.9
     - 0.0
     - +20.9 SS, +11.2 TT, +5.0 FF
     - 0
     - 0 router violations
     - 4,512.2 (cells only)
     - 24,624
   * - CR1
     - lbs_port
     - 8f35daa, on CR1
     - sign-off in ``make signoff`` (FAIL: record alone, the figures moved from S8's)
     - +14.6
     - 0.0
     - +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - CS1
     - lbs_port
     - fb9bcc9, on CR1
     - sign-off with ``--record`` (PASS)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - RL1
     - lbs_port
     - 39a1067, on CR1
     - sign-off with ``--release`` (PASS)
     - +14.6
     - 0.0
     - +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - CR1
     - murcia_lbs
     - 8f35daa, clean checkout, on CR1's partition
     - 8_3_eco, stopped: 1,063 hold buffers over the MAC inputs' 40 ps
     - +9.8
     - 0.0
     - +9.5 SS, +4.8 FF
     - 0
     - 0 router violations
     - 3,822.3 at route (cells only)
     - 23,280 at route
   * - TF8
     - murcia_lbs
     - be68336, on CR1's partition
     - 8_eco, stopped with the session after routing
     - +17.9 (route)
     - 0.0
     - +3.8 SS, -7.1 FF (route)
     - 0
     - 0 router violations
     - 3,764.1 at route (cells only)
     - 22,481 at route
   * - CR2
     - lbs_port
     - a3232f3, clean checkout
     - GDS in one ``make signoff SIGNOFF_RECORD=1``, CR1's figures
     - +13.9
     - 0.0
     - +20.9 SS, +11.2 TT, +5.0 FF
     - 0
     - 0 router violations
     - 4,512.2 (cells only)
     - 24,624
   * - CR2
     - lbs_port
     - a3232f3, on CR2
     - sign-off with ``--record`` in ``make signoff`` (PASS)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - CR2
     - murcia_lbs
     - a3232f3, clean checkout, on CR2's partition
     - GDS and hand-off in the same ``make signoff``
     - +17.9
     - 0.0
     - +8.6 SS, +10.2 TT, +5.0 FF
     - 0
     - 0 router violations
     - 3,780.2 (cells only)
     - 22,698
   * - CR2
     - murcia_lbs
     - a3232f3, on CR2
     - sign-off with ``--record`` in ``make signoff`` (FAIL: constrained, ir pending row, drc
       V7.AUX.1)
     - +16.7
     - 0.0
     - +8.6 SS, +10.2 TT, +5.0 FF
     - 
     - 91 V7.AUX.1 in the sampled windows
     - 3,802.6
     - 
   * - TS8
     - murcia_lbs
     - 0802dcc, on CR2
     - sign-off, stopped after its timing classes (FAIL: sdc, the bound over its limit)
     - +16.7
     - 0.0
     - 
     - 
     - 
     - 
     - 
   * - TS9
     - murcia_lbs
     - fe6f273, on CR2
     - ``--only constrained,sdc,slack,exceptions,clocks,corners`` (all six pass)
     - +16.7
     - 0.0
     - +5.0 FF
     - 
     - 
     - 
     - 
   * - CR3
     - lbs_port
     - e463429, clean checkout
     - GDS in one ``make signoff SIGNOFF_RELEASE=1``, CR2's figures
     - +13.9
     - 0.0
     - +20.9 SS, +11.2 TT, +5.0 FF
     - 0
     - 0 router violations
     - 4,512.2 (cells only)
     - 24,624
   * - CR3
     - lbs_port
     - e463429, on CR3
     - release sign-off in ``make signoff`` (PASS)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - CR3
     - murcia_lbs
     - e463429, clean checkout, on CR3's partition
     - GDS and hand-off in the same ``make signoff``
     - +17.9
     - 0.0
     - +8.6 SS, +10.2 TT, +5.0 FF
     - 0
     - 0 router violations
     - 3,780.2 (cells only)
     - 22,698
   * - CR3
     - murcia_lbs
     - e463429, on CR3
     - release sign-off in ``make signoff`` (PASS)
     - +16.7
     - 0.0
     - +8.6 SS, +10.2 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,802.6
     - 
   * - CR4
     - lbs_port
     - 7aedd4b, fresh build folder
     - GDS in one ``make signoff``, CR3's figures
     - +13.9
     - 0.0
     - +20.9 SS, +11.2 TT, +5.0 FF
     - 0
     - 0 router violations (281 checker markers)
     - 4,512.2 (cells only)
     - 24,624
   * - CR4
     - lbs_port
     - 7aedd4b, on CR4
     - sign-off in ``make signoff`` (PASS, 29 passed)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 17,576 logic
   * - CR4
     - murcia_lbs
     - 7aedd4b, fresh build folder, on CR4's partition
     - routing, CR3's figures; stopped in the first ECO round
     - +17.9
     - 0.0
     - +3.8 SS, -7.1 FF
     - 0
     - 0 router violations
     - 3,764.1 (cells only)
     - 22,481
   * - ET1
     - murcia_lbs
     - ECO atomic_read on CR4's ``7_route.odb``
     - edit, scratch route, splice, two rounds; corner spacing unmet
     - 
     - 
     - 
     - 
     - 75 corner-spacing markers (checker)
     - 
     - +147, -167
   * - EA1
     - lbs_port
     - 58 nets of CR4's ``7_route.odb`` routed again alone
     - scratch route and splice; sign-off ``routing`` fails (6 corner spacing)
     - 
     - 
     - 
     - 
     - 6 (routing check)
     - 
     - 
   * - CR5
     - both
     - f38c995, fresh build folder
     - partition finished (CR3's figures); top routed, first ECO round killed for lack of memory
     - +13.9 (partition)
     - 0.0
     - +20.9 SS, +5.0 FF (partition)
     - 0
     - 281 (partition, checker)
     - 4,512.2 (partition)
     - 24,624 (partition)
   * - CR6
     - lbs_port
     - 2826612, fresh build folder (release 1.0.1's RTL)
     - GDS and hand-off, CR3's figures
     - +13.9
     - 0.0
     - +20.9 SS, +11.2 TT, +5.0 FF
     - 0
     - 0 router violations, 281 checker markers
     - 4,512.2 (cells only)
     - 24,624
   * - CR6
     - lbs_port
     - 049273f, on CR6
     - sign-off, plain run (PASS)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 
     - 
   * - CR6
     - murcia_lbs
     - 2826612's stage inputs, on CR6's partition
     - GDS and hand-off (finish report -16.0 ps, see the record)
     - -16.0
     - -20.4
     - +0.8 SS, +3.9 TT, +2.7 FF
     - 0
     - 0 router violations, 213 checker markers
     - 3,804.9 (cells only)
     - 23,004
   * - CR6
     - murcia_lbs
     - 7743a98, on CR6
     - sign-off with ``--record`` (PASS)
     - +8.1
     - 0.0
     - +12.8 SS, +10.0 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,827.3
     - 
   * - CR6
     - lbs_port
     - 8929c19, on CR6
     - release sign-off (PASS)
     - +14.6
     - 0.0
     - +15.4 SS, +9.1 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 4,523.4
     - 
   * - CR6
     - murcia_lbs
     - 56ef12d, on CR6
     - release sign-off (first FAIL beside the partition's run, then PASS)
     - +8.1
     - 0.0
     - +12.8 SS, +10.0 TT, +5.0 FF
     - 
     - 0 (outside stock classes)
     - 3,827.3
     - 
   * - EA3
     - lbs_port
     - 58 nets of CR5's ``7_route.odb`` routed again alone, be0a127
     - scratch route with exact held wiring, two rounds; sign-off ``routing`` passes
     - 
     - 
     - 
     - 
     - 0 corner spacing on changed nets
     - 
     - 
   * - ET2
     - murcia_lbs
     - ECO atomic_read on CR5's ``7_route.odb``, be0a127 and 59ec43f
     - edit, route rounds; corner spacing cleared in three rounds, end-of-line markers open
     - 
     - 
     - 
     - 
     - 4 end-of-line markers of one net (checker) after round 5
     - 
     - +147, -167
   * - EA2
     - murcia_lbs
     - a top placed from the partition's placed views
     - ECO netlist edit and legalization (324 cells added, 332 removed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Records
-------

- ``lbs_port_place.rst``: the partition's flow through placement (P1 to P3), scan flops
  rebuilt, the clock mux arc, the scan-enable buffering and the placement density.
- ``murcia_lbs_place.rst``: the top's flow through placement (T1, T2), the bank cut, the
  abstract's clock-tree arcs and the placement density.
- ``lbs_port_route.rst``: the partition's clock trees, routing, ECO, GDS and sign-off (R1, R2,
  E1, E2, F1, S1, the rebuilt partition R3, E3, F2, S2, S3, F3 with S4 and S5, F4 with S6
  and S7, F5 with S8, F6 stopped in its ECO, and F7).
- ``murcia_lbs_route.rst``: the top's clock tree, routing, GDS, sign-off and the project's own
  checks (C1, C2, TR1, TS1, C3, TR2, TS2, the top on the rebuilt partition C4, TR3, TF3,
  TS3, on the signed-off partition C5, TR4, TF4, TS4, flat timing with one joined SPEF, and on
  F5 C6, TR5, TF5, TS5, TF6, TS6, TF7 and TS7).
- ``clean_run.rst``: CR6, release 1.0.1's layouts, sign-off runs and own checks; CR3, the release run of 1.0 in one ``make signoff SIGNOFF_RELEASE=1`` at
  e463429, with both levels' release sign-off runs, own checks and hold-buffer account; NU1, the README's test command from a fresh checkout as a new reader runs it;
  CR2, the closure run of both levels in one ``make signoff`` at a3232f3, with
  its sign-off runs, own checks, hold-buffer account and the fixes of its top's three sign-off
  failures; CR1, the first clean run, the partition's sign-off CS1 and release run RL1, and the
  top's stop at its budget stage with the shift-mode cut that followed.
- ``eco_atomic_read.rst``: ECO atomic_read, the changed registers and their cones, the
  scratch route on a routed partition (EA1, and EA3 with exact held wiring on the rebuild CR5),
  the ECO on CR4's routed top (ET1) and on CR5's (ET2), and the netlist edit on a placed top
  (EA2).
- ``murcia_lbs_ir.rst``: the top's grid under the sign-off command's IR charge, three attempts
  judged on the placed top.
- ``bench.rst``: the bench's throughput miss in ``test=mix`` and the room limit that cured it.
