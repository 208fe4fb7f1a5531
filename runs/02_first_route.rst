First route
===========

The clock tree, routing and ECO stages were first run on the placed netlist
of the first placement record (final units). They decided three things.

Early clock to the memories
---------------------------

Each memory's clock pin is taken off the register tree before the tree is
built and fed from an early tap afterwards, so that the memory is clocked
about 0.5 ns ahead of its registers (review finding R13). With a search reach
of 400 um, lane 1's list memory came out only 0.27 ns early, and its stream
memory hung on another memory's buffer net, 0.04 ns early. Excluding nets that
drive macros and raising the reach to 700 um put all ten at 0.45 to 0.56 ns
after the tree. After routing, lane 2's list memory drifted to 0.683 ns, so a
second tuning after legalization was added; it then routed at 0.386 ns.

Global-route layer adjustments
------------------------------

The starting adjustments (Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) left 1,989 tracks over capacity on 722 gcell edges, all at the
ends of the allocator's table. Every non-zero setting tried still overflowed,
0.05 on the upper layers left 235 tracks, and 0 on every layer left none.
Detailed routing was clean in similar time either way, and the routed skew
fell from 0.345 to 0.321 ns, so every layer is set to 0.

ECO stage
---------

The scripted ECO on the routed database added 640 cells (578 for hold) and
rerouted 1,138 nets with no DRC marker left.

=========  =================  ==========  ========  ===  ==========
stage      clk setup (ns)     clk hold    overflow  DRC  hold cells
=========  =================  ==========  ========  ===  ==========
6_cts      +1.146             +0.100      -         -    282
7_grt      +0.975             +0.063      0         -    162
7_route    +0.686             +0.035      -         0    -
8_eco      +0.680             +0.143      -         0    578
=========  =================  ==========  ========  ===  ==========

The worst reported paths (-1.83 ns setup, -0.43 ns hold) came from the
constraints: ``scan_in[0]`` into the first in_clk flop of chain 0 was timed
as a clk to in_clk path, and ``out_clk`` carried a zero output delay from the
extra constraints file. Both were fixed in the constraints before the first
sign-off. Sign-off was not run on this layout.
