The 140 MHz grade and release 3.0
==================================

Release 3.0 is a new base layout of release 2.2's RTL, built for a 140 MHz
grade (7.143 ns) and signed off on the same GDS and netlist at 140 MHz
(``signoff/ammanford_bpc_140.toml``) and at 117.6 MHz
(``signoff/ammanford_bpc.toml``). The plan is the section "Speed grades" of
the specification, and its review is rows G1 to G15 of the design review.

Starting point
--------------

Release 2.2's routed layout (run 13) was timed at the slow corner against
``constraints/func_140.sdc`` by ``flow/timing_classes.tcl``, on the
parasitics of a sign-off run (``signoff run signoff/ammanford_bpc_140.toml
--only slack -D layout_def=build/pnr/11_eco_clear.def``), which itself
read a setup slack of -0.477 ns with 26 endpoints failing, 4.167 ns in all.
The flow's own extraction, unscaled, read the same layout's worst path at
-0.263 ns, 0.21 ns better than sign-off. Scaled by 1.12, as sign-off
scales the slow corner, it read -0.551 ns.

================  ========  ===========  =========  ===============================================================
class             below 0   below 0.3    worst ns   worst path
================  ========  ===========  =========  ===============================================================
memory read       2         345          -0.114     lane 1 stream ``A_DOUT[61]`` to ``rd_data[61]``, 603 um, one buffer
memory input      0         0            -          none below 0.3 ns
long wire         6         30           -0.477     lane 2 ``u_records.count[0]`` to ``u_alloc.write_data[26]``, 1,250 um
logic depth       16        118          -0.339     ``u_alloc.u_compare.pipe[0]`` to ``partial_high[39]``, 32 stages
clock tree        2         6            -0.385     lane 2 ``u_ret_station.valid_out`` to the interleaver's pointer gate
================  ========  ===========  =========  ===============================================================

By unit, the failing endpoints were the allocator (14), lane 0 (8), lane 1
(2) and the interleaver (2). Excerpts of the worst long wire and the worst
read::

  1    0.166    1.563    1.306    8.703 v _48807_/Y (sg13g2_a22oi_1)
  1    0.020    0.483    0.676    9.379 ^ _48808_/Y (sg13g2_o21ai_1)
                                 -0.477   slack (VIOLATED)

  1    0.017    0.101    6.800    9.748 ^ u_core.g_lane[1].u_lane.u_stream.u_macro/A_DOUT[61]
  2    0.021    0.146    0.207    9.955 ^ max_cap50015/X (sg13g2_buf_1)
                                 -0.090   slack (VIOLATED)   (flow extraction)

The long-wire and clock-tree misses came from repair at 8.503 ns, which
left small cells on long wires with slews up to 1.56 ns. The read
misses had 0.58 ns of offset between the macro's clock and its register's.

Layout attempts
---------------

Every attempt below uses the 140 MHz constraints in synthesis and in every
stage. Figures are the flow's own (routed stages on the extraction scaled
by corner) unless marked sign-off.

=======  ==============================================================  ====================================================================================
attempt  change                                                          result
=======  ==============================================================  ====================================================================================
1        SRAM clocks 1.0 ns ahead (0.5 ns for the table), hung           tree: clk skew 0.438 ns over the 0.40 ns bar; the long wires to the macros loaded
         straight on early taps; read registers at the pins              high tree nets. Lane 0's coefficient memory reached 0.83 ns
2        a feed buffer at the tap and a buffer at the macro; lane 0's    tree: skew 0.169 ns, every offset within its tolerance; setup +0.107 ns at the tree,
         coefficient memory scheduled at 0.65 ns                         +0.081 ns on the global routes
3        the same, routed                                                routed: -1.373 ns (long wire): an ``a221oi_1`` drove 0.179 pF at 3.48 ns of slew,
                                                                         on a net that the global router took 920 um along Metal1 round the allocator's
                                                                         table, which the estimates read as 0.046 pF. The ECO changed 772 cells and 1,103
                                                                         nets, and their incremental route left 103 violations
4        Metal1 estimated at 0.14 fF/um; routed rounds on the            routed: -0.296 ns (16 endpoints); the ECO changed 764 cells and 1,137 nets and
         extraction scaled by corner, with 0.05 ns of margin             left 58 violations at the table's west end
5        0.4 ns of setup margin before routing                           global routes: 378 cells resized, then -0.312 ns and an overflow of 3
6        0.2 ns of margin                                                global routes: overflow of 2, in gcells of no capacity between the table and
                                                                         lane 1's stream memory, which had closed the east end of lane 1's channel
7        the table moved level with the middle band's upper row          routed: +0.046 ns with no violation, in 23 s; clock report: skew 0.403 ns and
                                                                         two offsets 0.15 and 0.18 ns off their aims
8        tree built to 0.15 ns of skew; offset tolerance 0.20 ns;         ECO round: +0.106 ns; sign-off +0.108 ns at 7.143 ns and +1.468 ns at 8.503 ns,
         an ECO round of over 300 nets routes every net again            hold +0.073 ns; spares as in release 2.1 (reach over the 380 um bar on this floorplan)
9        spares reserved at placement, spare clock gates, reach by       check-spares: a spare flop pushed 75 um from its cluster by legalization after the
         route (rows E12, E14)                                           tree
10       spares held in place after placement                            routed: -0.788 ns (long wire in lane 0's coder), clock report: skew 0.424 ns,
                                                                         lane 1's coefficient memory 0.79 ns ahead
11       no buf_2 inside the clock tree                                  routed: -0.445 ns, skew 0.380 ns; ECO round +0.085 ns; sign-off +0.104 ns at
                                                                         7.143 ns and +1.464 ns at 8.503 ns, hold +0.099 ns; check-spares passes
=======  ==============================================================  ====================================================================================

Attempt 10's clock report showed why: the routed extraction read the
nets of the tree's ``buf_2`` nodes up to 1.5 times their placement
estimate (``clkbuf_8_5__f``: 0.036 pF estimated, 0.058 pF extracted),
against 1.0 to 1.1 times on the larger buffers, so registers behind chains
of them arrived late.

Classes on attempt 11, at the slow corner on the sign-off run's
parasitics, with no endpoint below 0:

================  ===========  =========
class             below 0.3    worst ns
================  ===========  =========
memory read       32           +0.229
long wire         9            +0.103
logic depth       0            -
clock tree        0            -
================  ===========  =========

The allocator's compare, the worst logic-depth path of release 2.2, was
repaired at the right clock without an RTL change.

The highest clock
-----------------

The 140 MHz sign-off reads +0.104 ns of setup slack at the slow corner, so
the layout meets setup down to 7.039 ns, about 142.1 MHz. That path runs in
lane 0's coder, from ``plane[2]`` to ``u_reduce.term_3[25]``, through ten
cells that lie 2.6 mm apart in sum, and ends on an ``o21ai_1`` that drives
0.11 pF at 1.68 ns of slew, which raises the flop's setup time to 0.64 ns.
The next class is the SRAM reads, whose worst keeps +0.229 ns. The output
port's budgets and the scan modes have far more in hand.

Release runs
------------

``make signoff`` from a clean checkout of e4ef00b built the layout and ran
both configurations side by side, in 56 minutes:

::

  SIGNOFF PASS ammanford_bpc_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` read N/A there only because that checkout stood where the locked
files could not be found. The layout's own checks passed in the same run:
the spare cells (7 checks), the TopMetal2 spacing, the pad list, the bus
plan, the 29 bad inputs of the layout checks, the latencies, the four-state
reset check, the comparison with release 2.2 (17 of 17 runs equal), the
scan shift and capture and their bad inputs, and the extra bench at gate
level and its bad input.

CI then failed on that commit in the floorplan check: repair, which now
cuts data wires over 500 um, had put a buffer between chain 3's scan-out
gate and its pad, and the check wanted the gate to drive the pad itself.
5fe18b2 lets the check follow buffers there, as between flops, with a new
bad case. The release runs were made on the same checkout brought up to
a261332, whose changes touch no input of the layout (``make layout`` did
nothing)::

  SIGNOFF PASS ammanford_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off from those runs then stopped in its netlist check, which had
the same rule as the floorplan check. 349eed4 mends it the same way, with a
bad case that cuts chain 3's pad from its net, and the hand-off was built
on the checkout brought up to that commit.

From the hand-off's timing summary (``build/handoff/timing_summary.rpt``),
the core clock's path group at both grades::

  mode     corner group          check    WNS ns    TNS ns  failing  endpoints
  func     slow   clk            setup     1.463     0.000        0      16045
  func     fast   clk            hold      0.099     0.000        0      16045
  func_140 slow   clk            setup     0.103     0.000        0      16045
  func_140 slow   out_clk        setup     2.749     0.000        0          9
  func_140 fast   clk            hold      0.099     0.000        0      16045

The hand-off holds 38 files, with both runs' verdicts PASS and a clean
work tree in its manifest, and ``make test-handoff`` failed all 18 of its
bad inputs as it must.

``signoff run ... --record`` on the checks that give the recorded figures,
for each configuration on that checkout, wrote ``runs/signoff.csv`` with
the figures already committed in e4ef00b, unchanged.

The final DEF's SHA-256 is
4e71c3a2169e58a1ec46d47bafa512720d44e941cdcd9236220210bc233cfacd. The same
flow in the work tree gave the same digest before the clean run.

Before and after
----------------

===========================================  ==================  ==================  ==================
figure                                       release 2.2         3.0 at 117.6 MHz    3.0 at 140 MHz
===========================================  ==================  ==================  ==================
setup slack, slow corner                     +0.883 ns           +1.464 ns           +0.104 ns
hold slack, fast corner                      +0.076 ns           +0.099 ns           +0.099 ns
power in the workload, typical corner        26.13 mW            26.41 mW            31.14 mW
throughput of the workload                   16.62 Ms/s          16.62 Ms/s          20.40 Ms/s
static IR drop, worst rail                   0.148%              0.143%              0.169%
placed cells                                 48,993              49,570              49,570
cell area                                    869,012 um2         873,859 um2         873,859 um2
spare cells                                  592 in 37 clusters  663 in 39 clusters  663 in 39 clusters
worst spare reach                            351 um (Manhattan)  324 um (by route)   324 um (by route)
clk skew at the registers, slow, routed      0.35 ns             0.380 ns            0.380 ns
metal loops                                  1                   0                   0
===========================================  ==================  ==================  ==================

Not run: a timing simulation of the netlist, an ATPG, and any at-speed
scan capture.
