The compact die
===============

The compact die holds each lane's coefficients in two single-port 256x32
banks and stands in a 2,840 x 2,510 um outline (plan: the section "Compact
die" of the specification). These runs took it from its first synthesis to
a routed layout at 140 MHz. The first die's final DEF kept its SHA-256
(4e71c3a2...): ``make layout`` gave it after the die split of the flow,
after the lane guides and the scan stitch change, after the spare groups'
patterns, and in the clean run of 4c34419. The first die's floorplan DEF
was also compared byte for byte after the SRAM placement moved into a
script of its own. Not every commit was rebuilt on its own.

Synthesis and outline
---------------------

``make synth DIE=ammanford_bpc_compact`` gave 38,015 cells of 660,643 um2
and 13 SRAMs of 1,270,039 um2 (first die: 37,735 cells of 657,379 um2, 10
SRAMs of 1,425,058 um2). At 52% starting utilization that is a core of
2,099.04 x 1,769.04 um and a die of 2,840 x 2,510 um.

First placement and its classes
-------------------------------

The first placement held each lane's cells in a region over its band for
the whole flow. The scan swap makes new flops, which left the regions, so
only 50,000 um2 a lane stayed in them, and the rest of the lanes' logic
was kept out of the bands and crowded into the columns: setup -3.06 ns in
the core, and the trial global route overflowed. The regions are now made
after the swap and held only for global placement. The placement then read:

::

  flow: setup WNS -3.635 ns, TNS -105.238 ns (goal WNS -0.36 ns)
  core            -1.466      330  u_core.g_lane[1].u_lane.u_coder.plane[2]$_DFFE_PN0P_/D
  flow: global route trial: routes
  flow: utilization 56.6% (cells 832185 um2, macros 1270039 um2, core 3713286 um2)

The -3.6 ns paths are the output bytes against an ideal ``out_clk``. The
first die's placement read -1.661 ns in the core and -2.032 ns in the
interleaver at the same stage. ``make timing-classes`` (ideal clocks, slow
corner, 7.143 ns):

================  ========  ===========  =========  ==========
class             below 0   below 0.3    worst ns   median um
================  ========  ===========  =========  ==========
memory read       266       285          -0.361     354
memory input      0         0            -          -
long wire         62        154          -1.466     2,042
logic depth       11        37           -3.635     851
clock tree        0         0            -          -
================  ========  ===========  =========  ==========

::

  memory read from RM_IHPSG13_2P_512x32_c2_bm_bist: 66 endpoints, worst -0.361 ns
  memory read from RM_IHPSG13_1P_512x64_c2_bm_bist: 192 endpoints, worst -0.209 ns
  memory read from RM_IHPSG13_1P_256x32_c2_bm_bist: 27 endpoints, worst -0.141 ns

The banks therefore get an early clock of 0.5 ns. A trial that widened the
lane regions over the east column moved the in_clk flops into two scan
chains, which the stitcher refused, and then the allocator's registers
576 um from their spare clusters; the stitcher now puts every in_clk flop
in the first chain, and the regions stay between the columns.

Clock skew
----------

Slack by class was taken on the first placement and on the final layout
only. For the attempts between, the table of runs gives the worst slack
of the flow's own report, and the skew is the flow's clock report.

Each attempt was routed and extracted; skew is the flow's clock report of
the registers, the SRAM offsets apart.

========================================  ===========  ===========  ===========  ============================================
attempt                                   built slow   routed slow  routed fast  other
========================================  ===========  ===========  ===========  ============================================
1. first die's tree                       0.196        0.327        0.113        setup +0.015 ns routed, offsets within 0.20
2. attempt 1 evened out after routing     0.196        0.327        0.113        the repair read the SRAM offsets as 1.27 ns
3. estimates scaled by corner             0.148        0.313        0.128        setup -0.429 ns routed, lane 2's list memory
                                                                                 1.231 ns ahead (aim 1.00)
========================================  ===========  ===========  ===========  ============================================

The spread at the slow corner lies inside each region: by band and column
the mean latencies were 3.750 to 3.809 ns, and the latest registers were a
group in lane 1's coder at the end of 12 buffers, the earliest another
group in the same lane. The target of 0.30 ns is listed open with 0.313 ns,
and the layout keeps attempt 1's tree.

A further run put the core's own flags in spare groups (the status flags
lay 416 um from the nearest cluster while in no group). It moved the
placement enough that the tree read 0.332 ns, the reset's recovery path to
the input FIFO missed by 0.374 ns in the functional ECO, and lane 0's list
memory ran 1.224 ns ahead of its registers. It was taken back.

Final layout
------------

Attempt 1's layout passed every sign-off check at both grades but the
record, which had no row for the compact die yet (setup +0.157 ns at
7.143 ns and +1.517 ns at 8.503 ns, hold +0.070 ns, 30.49 mW and
25.86 mW). The project's spare check then failed it: the status flags lay
416 um from a cluster. Run 21 gives the flags a cluster of their own
(commit 8ea6b8a), and that layout is the compact die's. Built twice at 8
threads, in its own folder and in ``build/compact/pnr``, it gave the same
final DEF, SHA-256 9148b5c8...55f2. The flow's last reports:

::

  flow: 8_eco: setup WNS 0.083 ns TNS 0.000 ns (slow), hold WNS 0.101 ns (fast) 0.270 ns (slow)
  flow: clk at slow: insertion 3.654 to 3.998 ns, skew 0.345 ns over 7923 registers
  flow: clk at fast: insertion 1.410 to 1.543 ns, skew 0.133 ns over 7923 registers
  flow: spares: 714 cells in 42 clusters, 210 tie cells, 10973 um2

The SRAM offsets lie within -0.08 to +0.10 ns of their aims at the slow
corner. The spare check gives 714 of 50,689 placed cells (1.41%) and every
register within 352 um by route. On sign-off's extraction at 7.143 ns
(``make timing-classes CLASS_STAGE=10_eco_capture`` with the run's slow
SPEF) no SRAM read lies within 0.3 ns of failing; 14 long wires (worst
+0.057 ns, lane 2's coder from ``plane[0]`` to ``sig_level2[12]``, cells
1,251 um apart in sum) and 6 logic-depth paths in lane 1 (worst
+0.118 ns) do.

Sign-off
--------

``make signoff-both DIE=ammanford_bpc_compact`` in the work tree at commit
4c34419, on run 21's layout, after ``--record`` had written the die's rows
into ``runs/signoff.csv``:

::

  SIGNOFF PASS ammanford_bpc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  mutants  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
  ir       drop/VDD: 0.16625 % (at most 3), 1.99 mV at u_core.g_lane[1].u_lane.u_packer.word[53]$_DFF_P_
  drc      ran 863 KLayout rules, density; 0 violations

=================  ===============  ===============  ===============
figure             release 3.0      compact, 117.6   compact, 140
=================  ===============  ===============  ===============
die area           7,580,200 um2    7,128,400 um2    7,128,400 um2
SRAM area          1,425,058 um2    1,270,039 um2    1,270,039 um2
cells, synthesis   37,735           38,059           38,059
cells, placed      49,570           50,689           50,689
setup, slow        +1.464 / +0.104  +1.418           +0.058
hold, fast         +0.099           +0.046           +0.046
power, typical     26.41 / 31.14    25.79 mW         30.41 mW
IR drop, worst     0.143 / 0.169 %  0.141 %          0.166 %
register skew      0.380 ns slow    0.345 ns slow    the same layout
spare reach        324 um           352 um           352 um
highest clock      142.1 MHz        141.1 MHz        141.1 MHz
=================  ===============  ===============  ===============

Release 3.0's two figures are those of its 117.6 and 140 MHz runs.

Clean run and release
---------------------

``make signoff`` from a clean checkout of 4c34419 beside the locked
limits, with an empty build folder, rebuilt both dies and ran all four
configurations, two at a time, in 133 minutes (while CI ran beside it for
20 of them):

::

  SIGNOFF PASS ammanford_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first die's final DEF came out with SHA-256
4e71c3a2169e58a1ec46d47bafa512720d44e941cdcd9236220210bc233cfacd, as in
release 3.0, and its figures are release 3.0's. The compact die's came out
with 9148b5c859affb9268575277f5f668f474d4479c3db2c55152a10287650f55f2, as in
run 21, with run 21's figures; its record check passed 18 of 18 at 140 MHz.

On that checkout, brought up to 17f9f39 (``make layout`` did nothing, and
the DEF kept its digest), ``make release DIE=ammanford_bpc_compact`` ran
both configurations with the release bars and then the hand-off, in 36
minutes:

::

  SIGNOFF PASS ammanford_bpc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ammanford_bpc_compact_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       18 of 18 items passed, 0 s
  manifest: 38 files in build/compact/handoff, sign-off verdicts func PASS, func_140 PASS, work tree clean
  model: func_140: largest difference -0.246 ns (out_data[5] hold at slow)

The hand-off holds the GDS with seal ring and fill, the LEF, the routed
netlist, a Liberty model of each grade at each corner, each corner's SPEF,
the SDC of the four modes, the pad list with its package bonding, the bus
plan, the timing reports of every mode and corner, the exceptions, and the
IR report with its map, all named ``ammanford_bpc_compact``. ``make
test-handoff DIE=ammanford_bpc_compact`` failed all 19 of its bad inputs.
The Liberty models read out_data's hold up to 0.246 ns pessimistic against
flat timing at the slow corner, as on the first die (0.273 ns). Then
``--record`` for each grade, on the same checkout, rewrote
``runs/signoff.csv`` with the figures already committed in 7613d57,
unchanged.

