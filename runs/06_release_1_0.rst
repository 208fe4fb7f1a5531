Release 1.0
===========

Release 1.0 is commit 3d3d5d1, the closure at the frozen outline. It was
built from a clean checkout with an empty build folder: ``make signoff``
rebuilt synthesis, the layout to ``9_eco_shift``, the GDS and the project's
own checks, then ran the sign-off command. ``make release`` ran the sign-off
command with ``--release`` on the same layout as soon as the GDS was written,
beside the first run, and then built the hand-off from its results. The
layout's DEF was identical to the one of the candidate run that wrote
``runs/signoff.csv`` (SHA-256 ``8c776bdc...``), so the record check compared
like with like.

Times and verdicts
------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - synthesis to ``9_eco_shift``
     - 3 min
     - 49,026 cells, 0 router violations, setup +1.271 ns and hold +0.140 ns in the flow's own timing
   * - seal ring, fill and GDS
     - 2 min
     - ``build/pnr/final.gds``
   * - own checks and their bad inputs
     - 3 min
     - all passed (scan 1 and 5, latency 1 and 5, four-state 1 and 2, layout cases 21)
   * - sign-off command, ``make signoff``
     - 46 min, most of it in DRC, beside the release run
     - SIGNOFF PASS, 30 passed
   * - sign-off command, ``--release``
     - 23 min
     - SIGNOFF PASS, 30 passed
   * - hand-off
     - 2 min
     - 25 files, manifest with the release run's verdict

The release run's last lines:

::

  PASS  lvs          25 of 25 items passed, 1383 s
  PASS  drc          3 of 3 items passed, 1402 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_throughput_msps=16.62 bench_cycles=1.6216e+05 synth_cells=39588
    die_area_um2=7.5802e+06 core_area_um2=4.0309e+06 cell_area_um2=8.6337e+05
    wire_length_um=2.9804e+06 power_mw=51.022 period_ns=8.503 setup_slack_ns=1.2717
    hold_slack_ns=0.12361 timed_endpoints=35706 exceptions=30 excepted_endpoints=2980
    max_delays_ns=68.503 multicycles=7
  SIGNOFF PASS ammanford_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run of ``make signoff`` ended with the same figures and the same verdict:

::

  PASS  drc          3 of 3 items passed, 2741 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ammanford_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Continuous integration (``.ci/run``) passed on the same commit from a fresh
clone with an empty ``HOME`` and no kit variables: 14 passed, 0 failed, in
7 minutes. It passed again, in the same way, on commit b301600, which records
the release.

Hand-off excerpts
-----------------

``make test-handoff`` on the release hand-off passed its 12 bad inputs,
among them a hand-off with an empty ``exceptions.rpt``, which the manifest
rule refuses (``manifest: FAIL: missing or empty in
build/handoff/work/cases/manifest_empty: exceptions.rpt``).

These lines come from ``build/handoff/`` of the release run. The manifest
begins:

::

  # hand-off of ammanford_bpc
  # commit 3d3d5d1ce0ac689fac5f805902b1cd0748fab0c8, work tree clean
  # layout build/pnr/9_eco_shift.odb sha256 55c518c36fb85ce92acf78a6ab1026fe14aaf1e16df7649682943e5908616b2c
  # layout DEF build/pnr/9_eco_shift.def sha256 8c776bdc776ec4170b9ee5676acfa78ccb58a1f62f0ae807b8e30fd79212a4c4
  # source build/pnr/final.gds sha256 4cb41006108c42e8b51bf40b447c7143bb21c2274efc6271f6bf4119881a9f1b
  # sign-off run build/signoff/release: verdict PASS, release yes, judged build/pnr/9_eco_shift.def

Timing summary (``timing_summary.rpt``), some of the clock groups of each
mode. Setup of ``clk`` reads 1.266 ns here against sign-off's 1.272 ns on the
same SPEF. The hand-off's reports are timed by the router and sign-off by
OpenROAD, and the cause of the 6 ps was not looked into:

::

  mode   corner group          check    WNS ns    TNS ns  failing  endpoints
  func   slow   clk            setup     1.266     0.000        0      15826
  func   slow   clk            hold      0.391     0.000        0      15826
  func   slow   out_clk        setup     5.658     0.000        0          9
  func   fast   clk            hold      0.124     0.000        0      15826
  func   fast   in_clk         hold      0.157     0.000        0        591
  shift  slow   clk            setup    12.818     0.000        0      16431
  shift  fast   clk            hold      0.124     0.000        0      16431

  mode   corner clock     sinks   min ns   max ns  skew ns  SRAM ahead ns  faults
  func   slow   clk        7562    2.281    2.556    0.275   0.430..0.580       0
  func   fast   clk        7562    0.964    1.066    0.102   0.175..0.250       0

  0 failing endpoints in all

Ports against their budgets (``timing_func_slow.rpt``):

::

  -- coefficient input, against in_clk at its pin: setup input delay 16.000 ns, hold input delay 2.000 ns

  port               setup ns    hold ns  register
  in_data[0]           23.473      1.324  u_core.u_in.capture_data[0]$_DFF_P_/D
  in_data[15]          23.343      1.437  u_core.u_in.capture_data[15]$_DFF_P_/D
  in_valid             23.352      1.427  u_core.u_in.capture_valid$_DFF_PN0_/D

Exceptions (``exceptions.rpt``), the first of 30:

::

  reason: out_data and out_valid change only at the clk edge that starts phase 2, 17.0 ns after
          out_clk rises, which the output stage asserts (bpc_out_if, "port data moves only at the
          phase-2 edge"). ...
    line  49: set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_ports {out_data[*] out_valid}]

IR drop (``ir_drop.rpt``) at the workload's 51.02 mW:

::

  rail    supply V  power mW  worst mV   mean mV  worst %     pins
  VDD        1.200     39.30     3.364     2.570    0.280   160802
  VSS        0.000     39.30     2.924     2.108    0.244   160792

  group                            cells  internal mW  switching mW  leakage mW  total mW
  registers                         7861       22.175         0.501      0.0055    22.681
  pads                                60        3.371         8.400      0.0000    11.771
  clock tree and gates              1308        4.511         5.430      0.0007     9.941
  SRAM macros                         10        4.967         0.015      0.0033     4.985
  logic                            38744        0.489         1.150      0.0042     1.643

The worst drop lies in lane 1's coder beside the east column, at (2010,
1214) um. ``doc/images/ir_drop.png`` is the hand-off's drop map, drawn by
``flow/handoff/ir_report.py``.

Port models against flat timing (``port_models.rpt``):

::

  largest difference at slow: -0.187 ns (out_data[5] setup)
  largest difference at typ: -0.116 ns (out_data[5] hold)
  largest difference at fast: -0.076 ns (out_data[5] setup)
  largest difference over all corners: -0.187 ns (out_data[5] setup at slow)

Not run or not closed
---------------------

Mutants and coverage ran on the RTL of this commit inside both sign-off
runs. The capture cycle of the scan simulation exercises one clock gate of
23. The models' pessimism on the outputs was measured, and its cause was not
traced. Four sign-off checks read N/A, as in run 7.

After the release, commit a9436b0 narrowed the hand-off SPEF check's
exemption for nets without wire to port nets. The release hand-off was
checked with the wider exemption, which accepted exactly the 44 port nets,
and the narrowed check gives the same result on the same layout.
