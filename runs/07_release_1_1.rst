Capture mode and release 1.1
============================

Release 1.0 was timed in the ``func`` and ``shift`` modes only. The capture
cycle of a production test (``test_mode`` 1, ``scan_en`` 0) had no mode of
its own, ``scan_en`` was held by case analysis in both modes, and the scan
simulation's capture cycle exercised one of the 23 clock gates. Release 1.1
adds the ``capture`` mode (``constraints/capture.sdc``), times ``scan_en`` in
it, pads the hold of the functional inputs by an ECO on the 1.0 database, and
extends the capture cycles to every gate.

Capture on the 1.0 layout
-------------------------

The first run judged the 1.0 layout (``9_eco_shift``, the DEF of release
1.0) in all three modes, with ``signoff run signoff/ammanford_bpc.toml
--only timing,crossings --out build/signoff-capture1``. In that run
``scan_en`` was a timed input with the same budget as the scan inputs, 0 to
16 ns after the ``clk`` edge. Every check passed but hold in ``capture``:

::

  FAIL  slack        54 of 57 items passed, 117 s
    fail hold/capture/slow_1p08V_125C: -1.9556 ns (at least 0), in_data[7] to u_core.u_in.capture_data[7]$_DFF_P_/D; 687 of 24316 endpoints miss, by 230.9 ns in all
    fail hold/capture/typ_1p20V_25C: -1.2443 ns (at least 0), in_data[7] to u_core.u_in.capture_data[7]$_DFF_P_/D; 951 of 24316 endpoints miss, by 193.8 ns in all
    fail hold/capture/fast_1p32V_m40C: -0.84286 ns (at least 0), in_data[7] to u_core.u_in.capture_data[7]$_DFF_P_/D; 1325 of 24316 endpoints miss, by 215.4 ns in all

The failing endpoints fall into two groups, read from the run's endpoint
tables:

.. list-table::
   :header-rows: 1

   * - start
     - endpoints failing (slow, typical, fast)
     - worst hold, slow
     - worst hold, fast
   * - ``in_data[15:0]``, ``in_valid``, ``out_ready``
     - 18, 18, 18
     - -1.956 ns
     - -0.843 ns
   * - ``scan_en``
     - 669, 933, 1,307
     - -1.183 ns
     - -0.585 ns

The input FIFO's crossings, which become paths inside ``clk`` in this mode,
all met hold. The fast-corner tree balance was read first. The test clock
mux's branch reaches its 299 registers at 0.911 to 0.932 ns, the FIFO's read
side at 0.918 to 0.939 ns, and the rest of the core tree at 0.913 to
1.010 ns, so the two branches differ by less than any of these paths' delay.

.. list-table::
   :header-rows: 1

   * - path in capture
     - hold, slow
     - hold, fast
   * - ``write_gray`` into its synchronizers
     - +0.442 ns
     - +0.141 ns
   * - ``read_gray`` into its synchronizers
     - +0.490 ns
     - +0.172 ns
   * - ``core_up`` into its synchronizer
     - +0.434 ns
     - +0.149 ns
   * - into ``word_data`` (worst path of each bit, the FIFO words included)
     - +0.818 ns
     - +0.298 ns
   * - ``capture_valid`` hop of chain 0
     - +0.559 ns
     - +0.148 ns

Cause and fix
-------------

The inputs miss because the tester may drive them from the ``clk`` edge on,
while their first registers are clocked about 2.2 ns after the pad edge at
the slow corner and 0.93 ns at the fast one, and the path from each pad to
its register is a pad and a wire. Functional mode times the same paths
against ``in_clk``, with a 2 ns hold budget and a shorter tree, and shift
mode does not sample them. The budget is the tester's, as in shift, so the
paths were padded. ``make eco-capture`` runs the flow's ECO script on
``9_eco_shift`` under ``constraints/capture.sdc`` with hold repair only and
saves ``10_eco_capture``.

``scan_en`` misses because a change at the edge itself reaches the nearest
scan flops before their clock. The window is the tester's to set. The net
takes at most 8.2 ns from the pad at the slow corner against 24 ns of room,
so it was left as it is. The tester now changes
``scan_en`` between 2.0 and 16.0 ns after a ``clk`` edge, as the interface
chapter states, which leaves +0.817 ns of hold at the slow corner.

The ECO added 188 hold buffers and resized 6 cells. The frozen check of
``signoff/ammanford_bpc_eco.toml`` compares the result with ``9_eco_shift``
and passed all 7 items: no cell of the 1.0 database moved or was removed, the
clock tree, ports, pins and outline are unchanged, and the logic differs only
by buffers and sizes. The repair padded more than it needed (+2.66 ns at the
slow corner), because the router pads hold for coupling and variation beyond
its margin, and that cost ``out_ready``'s functional bound 5.5 ns of its
slack.

Before and after
----------------

Sign-off figures. Before, the timing is from ``build/signoff-capture1`` on
``9_eco_shift`` (``scan_en`` hold budget 0 ns), and the area, power and IR
drop from run 8, the release 1.0 run. After, all figures are from the
candidate run
``build/signoff-eco-cand1`` on ``10_eco_capture`` (2.0 ns), which gave
SIGNOFF PASS on all 30 checks and wrote the ``ammanford_bpc_eco`` rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 layout
     - capture ECO
   * - hold, capture, slow / fast
     - -1.956 / -0.843 ns
     - +0.391 / +0.124 ns
   * - setup, capture, slow
     - +12.816 ns
     - +12.825 ns
   * - input hold, capture, slow / fast (``in_data``)
     - -1.956 / -0.843 ns
     - +2.661 / +1.136 ns
   * - ``scan_en`` hold, slow / fast
     - -1.183 / -0.585 ns
     - +0.817 / +1.415 ns
   * - ``scan_en`` setup, slow
     - +17.256 ns
     - +17.256 ns
   * - setup, func, slow
     - +1.272 ns
     - +1.272 ns
   * - hold, func and shift, slow / fast
     - +0.391 / +0.124 ns
     - +0.391 / +0.124 ns
   * - ``out_ready`` bound, func, slow
     - +7.129 ns
     - +1.666 ns
   * - placed cells
     - 49,026
     - 49,214
   * - cell area
     - 863,366 um2
     - 866,138 um2
   * - power
     - 51.02 mW
     - 51.05 mW
   * - IR drop, worst rail
     - 0.280%
     - 0.280%

Capture cycles over every gate
------------------------------

The scan simulation now plans five capture patterns from the routed netlist,
with each cell's function read from the kit's Liberty. On ``10_eco_capture``
``make scan-shift`` passed, and ``make scan-shift-bad`` failed all six bad
netlists as it should (6 passed, 0 failed). 16 gates are exercised closed and
open. The six node-bank gates and the framer's gate are exercised open only:
with their enable low every register behind them has D equal to Q, which the
plan proves, so no scan load can show a closed gate. The run names each of
them with that reason. The new bad netlist ties one gate's enable high and
fails with 28 of 52 registers behind the closed gate loaded.

A trial that failed
-------------------

Every repair step of the router warns that neighbours could flip the
``rst_n`` pad's net, 320 um long, by almost the full supply. Its extraction
shows 0.1 fF of coupling in 24.8 fF. A buffer beside the pad was moved
267 um by legalization, and a second stage that routed the net again at three
times the spacing (``10_eco_spacing``) left the net on its track and the
warning in place. That stage was dropped, and the warning stands among the
README's weaknesses, and the tools' notes give the details.

Not checked
-----------

The capture mode has no test of its own beyond the scan simulation, which
runs without delays. ``scan_en``'s window is a tester setting, and nothing
here checks a tester program against it.

Release runs
------------

Release 1.1 is commit 7175696. A clean clone with an empty build folder ran
``make signoff``, which rebuilt synthesis, the 1.0 layout to ``9_eco_shift``
(DEF SHA-256 ``8c776bdc...``, that of release 1.0), the capture ECO
(``10_eco_capture``, ``46e1a1cb...``, that of the candidate run) and the GDS,
then the project's own checks and the sign-off command.
``make release`` ran beside it as soon as the GDS was written, and then built
the hand-off. An earlier attempt from commit 5c6abcb was stopped after its
layout checks rewrote ``doc/bus_plan.rst``, which still named the 1.0 DEF.
Commit 7175696 holds the plan of the ECO layout, and the clone's work tree
stayed clean through both runs.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis to ``10_eco_capture``
     - 8 min
     - 49,214 cells, 0 router violations
   * - seal ring, fill and GDS
     - 2 min
     - ``build/pnr/final.gds``
   * - own checks and their bad inputs
     - 6 min
     - all passed (scan 1 and 6, latency 1 and 5, four-state 1 and 2, layout cases 21)
   * - sign-off command, ``make signoff``
     - 47 min, most of it in DRC, beside the release run
     - SIGNOFF PASS, 31 passed
   * - sign-off command, ``--release``
     - 27 min
     - SIGNOFF PASS, 31 passed
   * - hand-off
     - 2 min
     - 29 files, manifest with the release run's verdict and a clean work tree

The release run's last lines:

::

  PASS  frozen       7 of 7 items passed, 289 s
  PASS  drc          3 of 3 items passed, 1517 s
  PASS  lvs          25 of 25 items passed, 1600 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_msps=16.62 bench_cycles=1.6216e+05 synth_cells=39588
    die_area_um2=7.5802e+06 core_area_um2=4.0309e+06 cell_area_um2=8.6614e+05
    wire_length_um=2.9833e+06 power_mw=51.045 period_ns=8.503 setup_slack_ns=1.2717
    hold_slack_ns=0.12361 timed_endpoints=61430 exceptions=33 excepted_endpoints=5764
    max_delays_ns=68.503 multicycles=7
  SIGNOFF PASS ammanford_bpc_eco: 31 passed; not applicable: rebuilt, levels, faults

The run of ``make signoff`` ended with the same figures and the same verdict.
The hand-off's capture reports, from its own extraction and timer:

::

  capture slow   clk            setup    12.828     0.000        0      24333
  capture slow   clk            hold      0.391     0.000        0      24333
  capture fast   clk            hold      0.124     0.000        0      24333
  -- scan enable, against clk at its pin: setup input delay 16.000 ns, hold input delay 2.000 ns
  scan_en              17.255      0.817  u_core.g_lane[0].u_lane.u_coder.u_reduce.term_2[15]$_DFF_P_/SCE

``.ci/run`` passed on commit 7175696 from a fresh clone with an empty HOME:
14 passed, 0 failed, in 8 minutes.
