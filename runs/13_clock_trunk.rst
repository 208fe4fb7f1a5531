The compact die's designed clock distribution
=============================================

These runs tried a designed clock distribution on the compact die, as the
subsection "Designed clock distribution" of the specification plans it:
a trunk from the clock pad to one branch per clock region, and region
trees below the branches. Three attempts were built from the floorplan to
the global routes and judged there. None met the goals on those
estimates, so none was routed in detail, and release 4.0's layout stays
the compact die's build (final DEF SHA-256 9148b5c8…55f2). The figures
below come from runs 23 to 25 of ``make clock-attempt ATTEMPT=N`` at
commit 2af664c, each in ``build/compact/clock_attempt_N``, and from
``make judge-clock CLOCK_STAGE=7_grt`` on release 4.0's layout with the
same judge. The attempts gave the same figures at 783b679 and at
4c26834, which gathers repeated code of the clock and placement scripts.

Before the plan was written, trial builds of the clock stage in scratch
folders, from the compact die's placed database, gave the figures that the
plan derives from: the pad's drive with the root 235 um up, the time behind
each gate, and how the tree builder behaves with a list of nets. Those
trials are not runs of this table.

How the attempts are judged
---------------------------

The placement estimates read release 4.0's tree at 0.188 ns of skew at the
slow corner, its global routes with the capacitance scaled by 1.12 at
0.373 ns, and sign-off's extraction at 0.345 ns. The judge on the global
routes (``flow/judge_clock.tcl``) is therefore the basis of every figure
here, one corner a session. The clock network's power is the timer's at
the typical corner with its default activity, which differs from the
workload's (release 4.0: 5.231 mW in the workload, 9.80 mW here), and only
compares trees with each other.

The attempts
------------

1. Own trees (``flow/compact/clock_attempt_1.tcl``). Below each branch,
   gates' registers and the region's sinks were split by halves into
   groups of at most 8, with ``buf_2`` leaves of at most 100 um and
   ``buf_8`` or ``buf_16`` nodes. The sinks were sorted into 26 classes by
   the time behind them, hung on chains of ``buf_4`` steps, and the early
   leaves got 1,812 pads in two rounds. On the placement estimates the
   skew was 0.262 ns, but the global routes read 0.554 ns at the slow
   corner, 83 clock pins over the slew limit at the typical corner, and
   setup -0.657 ns, and the pads took the clock network's power 45% over
   release 4.0's.
2. The tree builder below a held trunk
   (``flow/compact/clock_attempt_2.tcl``). One call of the builder from
   the pad, with the trunk's cells and wires held, built the region trees
   and balanced the gated branches, in 2 to 3 levels below each gate. The
   latest register came 0.66 ns earlier than release 4.0's on the global
   routes, and setup at 140 MHz gained 0.36 ns there, but the skew grew
   from 0.214 ns on the placement estimates to 0.364 ns on the global
   routes. Against the placement estimates the registers moved by -0.11
   to +0.11 ns (fifth percentile to most), and whole gate subtrees moved together: the means of the
   gates' registers spread 0.33 ns, while the registers behind one gate
   kept within 0.09 ns of each other for nine gates in ten. The banks of
   lane 0 ran 0.21 to 0.22 ns ahead of their aim.
3. Attempt 2, trimmed on a trial global route
   (``flow/compact/clock_attempt_3.tcl``). The builder could split the
   hub's loads and buffer the spine, and inside the clock stage a trial
   global route, with the capacitance scaled for the slow corner, gave
   each gate's subtree and each free leaf its time. The 418 pads that it
   put ahead of the early ones took the skew on the global routes to
   0.303 ns at the slow corner and 0.126 ns at the fast corner, both
   short of the goals, and the clock network's power rose by 20%.

Before and after
----------------

All figures on the global routes of 7_grt at 140 MHz, scaled by corner,
except the first row's.

===============================================  =============  ==========  ==========  ==========  ==============
figure                                           release 4.0    attempt 1   attempt 2   attempt 3   goal
===============================================  =============  ==========  ==========  ==========  ==============
register skew, slow, placement estimate          0.188          0.262       0.214       0.349       -
register skew, slow                              0.373          0.554       0.364       0.303       0.25
register skew, fast                              0.175          0.229       0.185       0.126       0.12
insertion, slow, earliest to latest (ns)         2.726-3.099    2.715-3.270 2.078-2.442 2.390-2.693 3.0 routed
SRAM offsets against aims, slow (ns)             -0.05/+0.13    -0.06/+0.10 -0.09/+0.22 -0.06/+0.19 within 0.15
setup WNS, slow, 140 MHz (ns)                    +0.050         -0.657      +0.413      +0.260      +0.15 routed
hold WNS, fast (ns)                              +0.037         +0.021      +0.059      +0.058      +0.05 routed
clock network power, typical, default activity   9.80 mW        14.19 mW    10.30 mW    11.72 mW    no more
clock faults of the flow's report                0              84          2           0           0
===============================================  =============  ==========  ==========  ==========  ==============

Attempt 3's judge at the slow corner
(``7_grt_judge_slow_clock.rpt``) reads, in part::

  clock        sinks    min ns   mean ns    max ns   skew ns
  clk           7624     2.390     2.554     2.693     0.303
  in_clk         299     1.335     1.350     1.366     0.031
  u_core.g_lane[0].u_lane.u_list.u_macro/A_CLK       1.436     2.510     1.074      1.00
  port regs      count   mean ns  worst ns  limit ns
  clk               10     2.556     0.049     0.300

and its worst tree slew is 0.316 ns at the input of band 2's SRAM tap,
with 0.116 ns at the clock pins at the typical corner (limit 0.150 ns).

Routed insertion adds about 0.9 ns to these figures: the extraction gives
the clock port's net the bond pad's 1.6 pF, which takes the pad's input
stage from 0.15 ns to 1.07 ns (release 4.0: 3.099 ns here, 3.998 ns
routed). The best insertion, attempt 2's 2.442 ns, therefore comes to
about 3.35 ns routed, against a goal of 3.0 ns. With a fanout limit of 8,
the shortest path from the pad's core pin to a register behind a large gate
has eight cells, and attempt 2's latest register sits nine cells down.

``make timing-classes CLASS_STAGE=7_grt`` on the unscaled global routes
found no setup endpoint within 0.3 ns in release 4.0, attempt 2 or
attempt 3, and 57 in attempt 1 (logic depth -2.523 ns, memory input
-0.270 ns, long wire -0.026 ns, clock tree +0.153 ns).

Under the shift mode's constraints, where the ``in_clk`` registers see
``clk`` through the test clock mux, attempt 3's 7,923 registers spread
0.356 ns at the slow corner and 0.172 ns at the fast corner, against
0.417 ns and 0.255 ns for release 4.0. The mux hangs on its branch like a
gate, by the time behind it. The 10 ``clk`` registers on the timed ports
lie within 0.049 ns of their mean (release 4.0: 0.078 ns).

The trunk's routes
------------------

The global router ran the trunk round the SRAMs, which block Metal1 to
Metal4 and carry the grid's Metal5 stripes. The guides of attempt 2 give
the spine about 1.7 mm (planned 885 um), the branches 0.9 to 1.1 mm and
each SRAM tap 1.8 to 1.9 mm, mostly on Metal4 and Metal5 (review row T9).
On the placement estimates the branches' far ends still arrived within
0.03 ns of each other, at 1.00 to 1.02 ns at the slow corner and 0.52 to
0.54 ns at the fast corner. The root stands fixed in the halo row of lane 2's stream memory;
placement checks passed in every attempt, but no attempt reached LVS or
the IR check.

Outcome
-------

Three attempts missed the goals on the global routes: attempt 3 came
closest in skew (0.303 and 0.126 ns against 0.25 and 0.12 ns), attempt 2
in insertion and setup. The insertion goal lies below what a tree with a
fanout limit of 8 reaches behind the pad's routed input stage. None was
routed, so no attempt has a routed or signed-off figure, and release 4.0's
layout stays the build. Each missed goal stands in ``signoff/pending``.
The attempts' databases are rebuilt by ``make clock-attempt ATTEMPT=N``.

Not done: detailed routing, extraction and sign-off of any attempt, the
IR check at the hub, a re-trim of the SRAM steps on the trial global route
(review row T18), and the workload power of any attempt.

Release 4.0's layouts after these changes
-----------------------------------------

The flow changes leave both dies' builds as they were. ``make layout`` in
the work tree rebuilt both final DEFs with release 4.0's SHA-256
(4e71c3a2…cfacd and 9148b5c8…55f2), and run 26, ``make signoff`` from a
clean checkout of efe85ae with an empty build folder, rebuilt them again
with the same digests and gave SIGNOFF PASS on all four configurations,
30 checks passed each, in 125 minutes, with the own checks of both dies
passing and each bad input failing. After 4c26834, ``make layout`` in the work
tree rebuilt both final DEFs with the same digests again.
