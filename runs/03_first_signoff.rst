First sign-off
==============

The netlist with the framer and reset-synchronizer fixes was taken from
synthesis to the ECO stage and the GDS in one make call (3 min 32 s for the
layout stages on 8 threads), and the sign-off command was run on every check.

=========  ==========  ==========  ========  ===  ==========  ========
stage      setup WNS   hold WNS    overflow  DRC  cells       time
           slow (ns)   fast (ns)                              (s)
=========  ==========  ==========  ========  ===  ==========  ========
6_cts      +1.207      +0.100      -         -    47,236      61
7_grt      +1.155      +0.060      0         -    49,675      20
7_route    +0.514      +0.057      -         0    49,675      90
8_eco      +0.515      +0.139      -         0    50,287      20
=========  ==========  ==========  ========  ===  ==========  ========

Sign-off passed lock, design, size, structure, bench, placement, antenna,
grid, equiv, parasitics, corners, coverage, clocks, sdc, constrained,
exceptions, macros, power, gatesim, ir (0.28% on VDD, 0.24% on VSS) and rtl,
and LVS (25 of 25). It failed these:

* crossings: a crossing entry for the scan inputs matched nothing. It was
  removed.
* electrical: three pins at 3.07 ns of slew against 2.51 ns::

    _49596_/B2   2.507400   3.068996   -0.561596 (VIOLATED)

  on a 207 fF net in lane 1's packer. The flow repaired slew with the
  platform's nominal capacitance, while sign-off extracts the slow corner
  at 1.12 times it. Design repair now keeps 20% margin.
* slack: 22 hold misses in shift mode, up to 2.32 ns at the slow corner,
  from ``in_data[7]`` to ``u_core.u_in.capture_data[7]``. The shift-mode
  constraints gave the functional inputs a tester budget, although scan_en
  keeps every flop from sampling them while shifting. They are now bounded
  as asynchronous inputs in that mode.
* routing: 44 signal nets above Metal5, the ports' pins on the bond pads'
  TopMetal2. The floorplan now puts each signal port's pin on the bond
  pad's Metal5.
* mutants: 23 of 30 caught against 26. The testbench gained the cases and
  checks of its next version.
* drc: the run was stopped once the layout had moved on. The finished part
  of the kit's deck found 14,128 Metal1 fill boxes off the 5 nm grid and 36
  Metal2 fill spaces under 0.42 um, besides the bond pads' Pad.fR markers
  that the command notes and does not count. The fill now snaps to the grid
  and keeps its space between passes.
