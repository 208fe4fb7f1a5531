Spare cells and release 2.1
===========================

Release 2.0 had no spare cells, so a logic change after tape-out would have
needed a new mask set from the transistors up. Release 2.1 is release 2.0's
RTL and function, laid out again with spare cells in its base layers, so
that a later fix can be made with new metal alone. The plan is the section
"Spare cells" of the specification, written before any ECO was designed.

Changes
-------

The global routing stage adds 37 clusters of 16 spare cells, each with five
tie cells, among the registers of the unit that they serve (flow/spares.tcl,
settings in flow/settings/spares.tcl). Every spare input is tied low, the
gates and tie cells are kept from repair, and the spare flops' clock pins
are tied low, off the tree. ``check_setup`` in the flow accepts those tied
clock pins, and ``make check-spares`` (checks/spare_cells.py) measures the
layout against the plan. Its bad cases delete cluster 2 of lane 1 and float
one spare input, and both fail it. ``make compare`` now takes release 2.0
(8d3fb26) as its reference. The RTL is release 2.0's: ``git diff 8d3fb26 --
rtl/`` is empty, and ``make compare`` was equal on all 12 bench runs.

The first try added the clusters after global placement, before the clock
tree. The clusters shifted the registers around them, and the tree builder
made another tree, with a ``clk`` skew of 0.500 ns at the slow corner, over
the flow's own limit of 0.40 ns::

  == faults: 3
  clk skew 0.500 ns at slow, over 0.400
  u_core.g_lane[1].u_lane.u_list.u_macro/A_CLK runs ahead of its registers by 0.223 ns at slow, aim 0.50

Added after the tree, at the start of the global routing stage, the
clusters leave the placement and the tree of release 2.0 as they were up to
that stage, and the legalizer settles them among the placed cells. The tree
then reads 0.352 ns of skew at the slow corner and 0.145 ns at the fast one.
A first net name of the tie nets equalled the tie cells' names, which the
sign-off netlist reader refused, so the tie nets are named ``*_low_*``.

Spare cells
-----------

From ``make check-spares`` on the final layout:

=====================================  ===================================
figure                                 release 2.1
=====================================  ===================================
spare cells                            592 in 37 clusters, 16 a cluster
tie cells                              185, at most 8 inputs each
share of the placed cells              1.21% of 48,993
area                                   8,526 um2, ties 1,343 um2
leakage                                113 nW typical, 468 nW slow corner
reach, worst register                  351 um (lane 2), limit 380 um
=====================================  ===================================

=================  ========  =========  ==========
unit               clusters  registers  worst (um)
=================  ========  =========  ==========
front                     4        786         190
dispatch                  2         60         172
lane0                     7      1,890         335
lane1                     6      1,890         277
lane2                     8      1,890         351
alloc                     5        871         320
back                      5        526         224
=================  ========  =========  ==========

Against release 2.0
-------------------

Sign-off figures, ``func`` mode unless named:

=====================================  ============  ============
figure                                 release 2.0   release 2.1
=====================================  ============  ============
setup slack, slow corner               +1.343 ns     +0.883 ns
hold slack, fast corner                +0.067 ns     +0.076 ns
hold slack, slow corner                +0.241 ns     +0.256 ns
power in the workload                  26.12 mW      26.13 mW
static IR drop, worst rail             0.149%        0.148%
placed cells                           48,170        48,993
cell area                              858,322 um2   869,012 um2
wire length                            3.09 m        3.11 m
=====================================  ============  ============

Setup lost 0.46 ns, and still keeps the 0.43 ns goal with 0.45 ns to spare.
The worst path is no longer an SRAM read. It runs from lane 2's record
count to the allocator's write data, where an ``a22oi_1`` drives 166 fF
across about 850 um with a 1.56 ns slew::

     1  166.3705    1.5633    1.3057    8.7022 v _48807_/Y (sg13g2_a22oi_1)
     1   20.2292    0.4834    0.6759    9.3781 ^ _48808_/Y (sg13g2_o21ai_1)
                    0.4834    0.0016    9.3796 ^ u_core.u_alloc.write_data[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        0.8834   slack (MET)

The flow repairs setup only below 0 ns, and this path had 1.10 ns by the
flow's own estimate, so repair left it. The legalization around the
clusters moved its cells after the tree. The five worst paths all end in
the allocator or the interleaver (0.88 to 1.02 ns), and the next lie above
2.3 ns.

Metal loops
-----------

The flow's wiring check reported two loops on release 2.0's final layout,
on nets ``_00599_`` and ``_00707_``. Both close through the Metal1 of one
pin of their own net:

- ``_00599_`` (SRAM output ``A_DOUT[1]`` of the allocator's table): two
  Via1 land at (2188.32, 1162.14) and (2188.32, 1163.40) on the input pin of
  the buffer ``max_cap43666``, and a Metal2 segment joins them above it.
- ``_00707_`` (pad ``in_data[10]`` to a hold cell): a Metal1 wire runs from
  (389.76, 1316.28) to (389.76, 1317.12) over the vertical bar of the pin
  ``A`` of the antenna diode ``ANTENNA_2``, whose lower rectangle the same
  wire enters, so wire and pin run side by side.

Each loop is redundant metal on one net, within one cell's pin. It opens
nothing and shorts nothing, the router and sign-off's DRC find no fault on
it, and the extraction sees two parallel paths of a few microns. They stay.
Release 2.1's layout has the second loop only, at the same place; the first
went with the routing around the allocator's table.

Release runs
------------

From a clean clone of ad19d8e with an empty build folder, ``make signoff``
passed 29 checks and failed only ``record``, whose figures release 2.0's
layout had set::

  FAIL  record       17 of 18 items passed, 0 s
          fail setup_slack_ns: 0.88342, recorded as 1.3432 (within 0.17)
  SIGNOFF FAIL ammanford_bpc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The slack figures were recorded again from that run's layout (``signoff run
... --only slack --record``), and a0c793b commits them with two fixes found
by reading the checks, not by a failure: CI's check-layout cases now read
the spare cells where they first appear (the global routing stage), since
CI lays out only that far, and the floating-input case uses a cluster that
no ECO takes. A clean clone of a0c793b is release 2.1's run (run 12):

- ``make signoff`` gave SIGNOFF PASS, 30 checks passed, the record 18 of 18
  and the goals 6 of 6, in 52 minutes.
- ``make release`` gave SIGNOFF PASS with the release bars, and its hand-off
  wrote 29 files with the verdict PASS and a clean work tree.
- ``signoff run ... --record``, on the checks that give the recorded
  figures, wrote ``runs/signoff.csv`` from that layout.

Release 2.1's final DEF, ``build/pnr/10_eco_capture.def``, has the SHA-256
``41898889d0dfea65b96babbd997533bdf99fa3329df63f4b87a8dd5c0725518f``.
The clean checkouts of ad19d8e and of a0c793b and the work tree gave this
same DEF.
