Closure at the frozen outline
=============================

The review of the first signed-off layout (run 7) gave four findings, rows L1
to L4 of the design review. Their fixes were made together, the chip was
rebuilt from synthesis, and the release candidate was signed off from a
clean checkout.

Changes
-------

Outline (L1). The floorplan used to derive the die width from each run's
synthesized cell area. The die and core boxes of RTL freeze are now figures
in the floorplan settings, so the die stays at 3,020 x 2,510 um whatever the
netlist. The floorplan check fails on any other outline (cases: a die 5 um
wider, another core box, a core that reaches into the ring's space).

Clock gates (L2). Every gate's test enable moved from ``test_mode`` to
``scan_en``, the one RTL change after freeze. Synthesis gave 39,544 cells
against 39,543, the testbench, the four unit testbenches and equivalence
passed, and the scan simulation gained a capture cycle: with a pattern that
closes ``u_alloc``'s ``u_first_gate``, all 52 registers behind it keep their
values, and with one that opens it all 52 load. The layout of run 7 fails
that check (52 of 52 registers behind the closed gate loaded).

Bus stations (L3). The request stations stood at the interleaver's end and
timing-driven placement had buffered the bus nets at overflows of 0.3 and
0.18. Placement now keeps none of those buffers and moves each station
register halfway along its route. The tree then had no tap early enough
near lane 0's list memory within 700 um (the memory clock ran 0.31 ns ahead
of its registers, against 0.50 +- 0.15 ns), so the tap search now looks
twice as far when the first search misses.

Bus plan timing (L4). The bus timing extracted the routed layout itself,
which left every wire without capacitance: lane 1's return leg read 6.32 ns
of slack where timing with the layout's SPEF at the slow corner gives 3.53
ns. It now reads the router's SPEF with the capacitance scaled by 1.12, as
sign-off scales the slow corner, and fails on a leg net without parasitics.

Bus plan before and after
-------------------------

Both columns come from the same bus timing, with the L4 fix, on the routed
layouts of run 7 (``9_eco_shift``) and of this run. Figures are the leg's
length in um, its repeaters on the worst paths and its worst slack in ns at
the slow corner.

.. list-table::
   :header-rows: 1

   * - leg
     - lane 0 before, after
     - lane 1 before, after
     - lane 2 before, after
   * - dispatch source
     - 626/29/5.82, 482/1/5.91
     - 257/11/6.37, 322/1/6.09
     - 687/15/6.35, 393/0/6.75
   * - dispatch load
     - 131/8/7.04, 498/0/6.54
     - 35/2/7.26, 124/4/7.09
     - 204/8/7.24, 431/0/6.35
   * - request source
     - 1135/8/5.40, 273/0/6.45
     - 543/8/5.67, 335/0/6.56
     - 581/4/5.87, 928/0/6.34
   * - request load
     - 1522/13/3.94, 554/14/5.21
     - 948/6/3.77, 445/12/4.52
     - 1139/14/4.90, 948/15/4.60
   * - return source
     - 898/13/5.59, 656/4/5.82
     - 656/2/6.10, 434/7/6.57
     - 449/4/6.74, 648/0/6.43
   * - return load
     - 1660/42/3.32, 780/54/1.75
     - 795/43/2.25, 922/55/2.26
     - 1096/43/1.92, 1211/55/2.14

The request legs to the stream memories are now 445 to 948 um, against up to
1,522 um, and the dispatch and request source legs lost their repeaters.
The return legs still carry 54 or 55 repeaters, 42 of them shared by the
three lanes. The plan sorts them by origin: 51 or 52 come from design
repair (slew, capacitance and fanout) and 3 from timing repair after the
tree. Each of the 64 merged return bits drives the five prefetch entries,
and each lane's valid drives the 64 merge gates, so these nets need their
buffers at the flow's 20% slew and capacitance margin. They were not
reduced: a fence that holds the prefetch entries where the three lanes meet
could remove most of the shared ones, and was not tried. Only the stream
read bus of lane 2 still exceeds 1 mm (its return leg, 1,211 um).

Sign-off
--------

Before and after, run 7 against the release run (run 8), from the figures of
the sign-off command:

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - setup, func, slow
     - +0.891 ns
     - +1.272 ns
   * - hold, func, slow and fast
     - +0.343 ns, +0.118 ns
     - +0.391 ns, +0.124 ns
   * - setup, shift, slow
     - +12.778 ns
     - +12.816 ns
   * - hold, shift, slow and fast
     - +0.343 ns, +0.118 ns
     - +0.391 ns, +0.124 ns
   * - clock skew, slow
     - 0.339 ns
     - 0.261 ns
   * - port register skew, slow
     - 0.206 ns
     - 0.114 ns
   * - static IR drop, worst rail
     - 0.292% (3.51 mV)
     - 0.280% (3.36 mV)
   * - power, workload
     - 50.65 mW
     - 51.02 mW
   * - cells synthesized and placed
     - 39,543 and 49,194
     - 39,588 and 49,026
   * - cell area
     - 861,472 um2
     - 863,366 um2
   * - die area
     - 7,580,200 um2
     - 7,580,200 um2
   * - throughput, workload
     - 16.62 Msamples/s
     - 16.62 Msamples/s

The README's layout picture (``doc/images/layout.png``) is drawn by ``make
readme-picture`` from this run's ``9_eco_shift`` database. The release
record gives the sign-off verdicts and the hand-off.
