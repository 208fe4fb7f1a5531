Runs
====

Each row is a run that decided something, with the stage it reached and its
figures at that stage. Setup is the worst slack at the slow corner (1.08 V,
125 C) and hold the worst at the fast corner (1.32 V, -40 C), both from the
flow's own reports unless the row says sign-off. Area is the standard-cell
area without fill. A record of each run stands beside this table.

``signoff.csv`` is written by ``signoff run ... --record`` and holds the
figures that the sign-off command's record check compares, under
``ammanford_bpc`` (117.6 MHz) and ``ammanford_bpc_140`` (140 MHz): those of
release 3.0 (run 14), and under ``ammanford_bpc_compact`` and
``ammanford_bpc_compact_140`` those of the compact die (run 21). Release
3.0's were first recorded from the layout of the committed flow before the
release's clean run, since 3.0 is a new base whose figures lie far from
release 2.2's, and the release runs recorded them again. The compact die's
were recorded from run 21's layout before its clean run. Release 2.1's clean checkout of ad19d8e failed only that check,
on the setup slack that release 2.0 had set; its slack figures were
recorded again from that run's layout.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 0
     - first full RTL
     - synthesis
     - 0.16 (estimate)
     - -
     - -
     - -
     - -
     - 670,602
     - Synthesis and lane count
   * - 1
     - first full RTL
     - placement
     - -0.116
     - -0.153
     - -0.67 (no tree)
     - forecast routes
     - not run
     - about 825,000
     - First placement
   * - 2
     - RTL with the final units
     - placement
     - 0.685
     - 0
     - -0.67 (no tree)
     - forecast routes
     - not run
     - 824,915
     - First placement
   * - 3
     - as run 2
     - ECO
     - -1.83 (port constraints)
     - -3.54
     - -0.43 (port constraints)
     - 0
     - 0 (router)
     - about 870,000
     - First route
   * - 4
     - framer and reset fixes
     - GDS, sign-off
     - 0.514 (flow), sign-off passed setup
     - 0
     - 0.057 (flow), sign-off failed hold in shift mode
     - 0
     - 0 (router)
     - 870,781
     - First sign-off
   * - 5
     - as run 4
     - detailed route
     - 1.249
     - 0
     - 0.059
     - 0
     - 0 (router)
     - 857,184
     - Sign-off fixes
   * - 6
     - as run 4
     - GDS, sign-off
     - 1.249 (flow)
     - 0
     - 0.140 (flow)
     - 0
     - 0 (router)
     - 860,463
     - Sign-off fixes
   * - 7
     - as run 4
     - GDS, sign-off pass
     - +0.891 (sign-off)
     - 0
     - +0.118 (sign-off)
     - 0
     - 0
     - 861,472
     - Sign-off fixes
   * - 8
     - clock gates' test enable on ``scan_en``, frozen outline, stations moved
     - GDS, sign-off pass, release
     - +1.272 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 863,366
     - Closure at the frozen outline
   * - 9
     - as run 8, capture ECO on its database
     - GDS, sign-off pass in three modes, release
     - +1.272 (sign-off)
     - 0
     - +0.124 (sign-off)
     - 0
     - 0
     - 866,138
     - Capture mode and release 1.1
   * - 10
     - 136 clock gates, scan-out gates, skipped re-reads
     - GDS, sign-off fail (exceptions, record)
     - +1.343 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 858,322
     - Power recovery and release 2.0
   * - 11
     - as run 10, ``scan_out`` bounds dropped from the functional SDC, hand-off check of the constant scan outputs
     - GDS, sign-off pass in three modes, release
     - +1.343 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 858,322
     - Power recovery and release 2.0
   * - 12
     - release 2.0's RTL, 37 spare-cell clusters added after the clock tree
     - GDS, sign-off fail (record) from ad19d8e, then pass from a0c793b, release
     - +0.883 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 869,012
     - Spare cells and release 2.1
   * - 13
     - release 2.1's layout rebuilt from a0c793b, error-clear ECO on nine spares
     - GDS, sign-off pass in three modes, release
     - +0.883 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 0
     - 0
     - 869,012
     - Error clear and release 2.2
   * - 14
     - release 2.2's RTL, new base for 140 MHz: scheduled SRAM clocks, read registers at the pins, table beside the middle band's upper row, spares reserved at placement (eleven attempts)
     - GDS, sign-off pass at 140 and 117.6 MHz, release
     - +0.104 at 7.143 ns, +1.464 at 8.503 ns (sign-off)
     - 0
     - +0.099 (sign-off)
     - 0
     - 0
     - 873,859
     - The 140 MHz grade and release 3.0
   * - 15
     - compact die, first synthesis (38,015 cells), lane regions over the whole flow
     - placement
     - -3.062 in the core
     - -
     - -0.611 (no tree)
     - forecast overflows
     - not run
     - about 843,000
     - The compact die
   * - 16
     - compact die, lane regions for global placement only
     - placement, slack classes at 7.143 ns
     - -1.466 in the core (ideal clocks)
     - -
     - -0.487 (no tree)
     - forecast routes
     - not run
     - 832,185
     - The compact die
   * - 17
     - compact die, skew attempt 1 (the first die's tree), banks 0.5 ns early
     - GDS, sign-off pass at both grades but the record, which had no row yet
     - +0.157 at 7.143 ns, +1.517 at 8.503 ns (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - 0
     - 882,110
     - The compact die
   * - 18
     - as run 17, routed tree evened out by the router's clock repair (skew attempt 2)
     - detailed route
     - +0.015
     - 0
     - +0.058
     - 0
     - 0
     - as run 17
     - The compact die
   * - 19
     - as run 17, wire estimates scaled by corner (skew attempt 3)
     - detailed route, failed its clock report
     - -0.429
     - -1.252
     - +0.035
     - 0
     - 0
     - -
     - The compact die
   * - 20
     - as run 17, the core's own flags in the spare groups
     - functional ECO, failed its clock report
     - -0.374
     - -0.374
     - +0.071
     - 0
     - 0
     - -
     - The compact die
   * - 21
     - as run 17, a spare cluster for the status flags
     - GDS, sign-off
     - +0.058 at 7.143 ns, +1.418 at 8.503 ns (sign-off)
     - 0
     - +0.046 (sign-off)
     - 0
     - 0
     - 882,317
     - The compact die
   * - 22
     - run 21's RTL and flow, clean checkout of 4c34419, both dies
     - GDS, sign-off pass on all four configurations, release of the compact die
     - first die +1.464 / +0.104, compact die +1.418 / +0.058 (sign-off)
     - 0
     - first die +0.099, compact die +0.046 (sign-off)
     - 0
     - 0
     - 873,859 and 882,317
     - The compact die
   * - 23
     - run 21's RTL, clock attempt 1: trunk, own region trees, classes and pads
     - global route, judged there
     - -0.657 (global routes, scaled)
     - -
     - +0.021 (global routes, scaled)
     - 0
     - -
     - 901,748
     - The compact die's designed clock distribution
   * - 24
     - run 21's RTL, clock attempt 2: trunk held, the tree builder below the branches
     - global route, judged there
     - +0.413 (global routes, scaled)
     - -
     - +0.059 (global routes, scaled)
     - 0
     - -
     - 877,975
     - The compact die's designed clock distribution
   * - 25
     - run 21's RTL, clock attempt 3: attempt 2 trimmed on a trial global route
     - global route, judged there
     - +0.260 (global routes, scaled)
     - -
     - +0.058 (global routes, scaled)
     - 0
     - -
     - 879,391
     - The compact die's designed clock distribution
   * - 26
     - run 21's RTL and release 4.0's layouts, clean checkout of efe85ae with the clock attempts' flow, both dies
     - GDS, sign-off pass on all four configurations
     - first die +1.464 / +0.104, compact die +1.418 / +0.058 (sign-off)
     - 0
     - first die +0.099, compact die +0.046 (sign-off)
     - 0
     - 0
     - 873,859 and 882,317
     - The compact die's designed clock distribution
