# ammanford-bpc

ammanford-bpc is a three-lane embedded bit-plane coder for multispectral
satellite imagers, built on IHP SG13G2 as a sealed die with 60 pads.
Wavelet coefficients from the transform FPGA enter on the west edge in
8x8x8 blocks at 25 MHz, three coding lanes code them bit-plane by
bit-plane, a rate allocator truncates each segment of three blocks to its
byte budget, and the segments leave on the east edge at one byte every
five core cycles.

The part comes as two dies with the same pads, package, pinout, function
and cycles. Each die is signed off in two speed grades, with the core clock
at 140 MHz and at 117.6 MHz, on one layout. You choose the die with
`DIE=ammanford_bpc` (the default) or `DIE=ammanford_bpc_compact` on any
make command.

| die | top cell | current release | outline | SRAMs | placed cells |
|---|---|---|---|---|---|
| release 3.0's die | `ammanford_bpc` | 3.0, commit 349eed4, run 14 | 3.02 x 2.51 mm (7.58 mm2) | 10, each lane's coefficients in a two-port 512x32 | 49,570 |
| compact die | `ammanford_bpc_compact` | 4.0, commit 17f9f39, run 22 | 2.84 x 2.51 mm (7.13 mm2, 6% less) | 13, each lane's coefficients in two single-port 256x32 banks | 50,689 |

<img src="doc/images/compact_layout.png" alt="routed layout of the compact die" width="480">

The picture is the compact die's routed layout, and release 3.0's die is in
[doc/images/layout.png](doc/images/layout.png).

## Targets of release 3.0's die

These figures come from release 3.0, run 14 of [runs/README.rst](runs/README.rst).
`make signoff` ran from a clean checkout of commit e4ef00b, then the release
runs at a261332 and the hand-off at 349eed4, which changed only checks and
documents (final DEF SHA-256 4e71c3a2…), with `signoff/ammanford_bpc_140.toml`
and `signoff/ammanford_bpc.toml`. A row that names another source comes from it.

| target | specification | measured | source |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 140 MHz | slack at least 0 at 7.143 ns | +0.104 ns | sign-off slack, 140 MHz |
| setup, slow corner, 117.6 MHz | slack at least 0 at 8.503 ns, and 0.43 ns kept | +1.464 ns | sign-off slack, goals |
| hold, both grades | slack at least 0 | +0.280 ns slow, +0.099 ns fast | sign-off slack |
| scan shift and capture at 25 MHz, `scan_en` window | slack at least 0, stated budget | +12.76 ns setup (slow), +0.099 ns hold (fast), `scan_en` 2.0 to 16.0 ns after `clk` passes | sign-off slack, [doc/interface.rst](doc/interface.rst) |
| power in the workload, typical corner | at most 40.0 mW at each grade | 26.41 mW at 117.6 MHz, 31.14 mW at 140 MHz | sign-off power, goals |
| sustained throughput, workload length | at least 12.0 Ms/s at 117.6 MHz, 14.3 Ms/s at 140 MHz, 162,160 cycles | 16.62 Ms/s, 20.40 Ms/s, 162,160 cycles at 117.6 MHz (163,770 at 140 MHz) | testbench run `workload`, sign-off bench, goals |
| SRAM clock offsets, slow corner | as scheduled, within 0.20 ns | within -0.15 to +0.04 ns of their aims | the flow's clock report |
| register clock skew | at most 0.40 ns at every corner | 0.380 ns slow, 0.147 ns fast | the flow's clock report |
| function against release 2.2, error clear (packet type 4) | every output equal in every cycle; the clear acts on `status_error` as a header, nothing else | 17 of 17 runs equal; 5 of 5 clear runs pass in RTL and at gate level | `make compare`, `make gatesim-extra`, `make gatesim-extra-bad` |
| spare cells | at least 1% of the placed cells, every register within 380 um by route | 663 cells in 39 clusters (1.34%), worst register 324 um | `make check-spares` |
| dispatch latency, stream read round trip | at most 4 and 6 cycles | 3 and 5 cycles | `make latency` |
| static IR drop per rail | at most 3% | 0.143% at 117.6 MHz, 0.169% at 140 MHz | sign-off ir |
| lane block time | at most 15,000 cycles | 9,771 cycles worst (15 planes) | lane unit testbench on commit 9d50cc9 |
| die outline, standard cells | 3,020 x 2,510 um; ceiling 62,000 | 3,020 x 2,510 um; 37,735 synthesized, 49,570 placed | sign-off goals, size, placement |
| DRC with seal ring and fill, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| mutants caught, coverage | 85% of 30, 70% of 20, 90% of lines and branches | 86.7%, 85%, 99.5% lines, 94.8% branches | sign-off mutants, coverage |
| scan capture | every clock gate | 76 of 136 gates closed and open, 60 open only | `make scan-shift` |

## Targets of the compact die

These figures come from release 4.0, run 22. `make signoff` ran from a
clean checkout of commit 4c34419, then the release runs and the hand-off at
17f9f39, which changes no layout input (final DEF SHA-256 9148b5c8…55f2).
Run 22 rebuilt run 21's layout with the same digest, so the clock report
figures are run 21's in [runs/12_compact_die.rst](runs/12_compact_die.rst).
A row that names another source comes from it.

| target | specification | measured | source |
|---|---|---|---|
| setup, slow corner, 140 MHz | slack at least 0 at 7.143 ns | +0.058 ns | sign-off slack, 140 MHz |
| setup, slow corner, 117.6 MHz | slack at least 0 at 8.503 ns, and 0.43 ns kept | +1.418 ns | sign-off slack, goals |
| hold, fast corner, both grades | slack at least 0 | +0.046 ns | sign-off slack |
| power in the workload, typical corner | at most 40.0 mW at each grade | 25.79 mW at 117.6 MHz, 30.41 mW at 140 MHz | sign-off power, goals |
| register clock skew | at most 0.30 ns at every corner | **missed**: 0.345 ns slow (best of release 4.0's three attempts 0.313 ns), 0.133 ns fast | the flow's clock report |
| register insertion from the clock pad, slow corner | recorded | 3.654 to 3.998 ns | the flow's clock report |
| SRAM clock offsets, slow corner | as scheduled (banks 0.5 ns), within 0.20 ns | within -0.08 to +0.10 ns of their aims | the flow's clock report |
| static IR drop per rail | at most 3% | 0.141% at 117.6 MHz, 0.166% at 140 MHz | sign-off ir |
| sustained throughput, workload length | at least 12.0 Ms/s, 162,160 cycles at 117.6 MHz | 16.62 Ms/s (20.40 Ms/s at 140 MHz), 162,160 cycles (163,770 at 140 MHz) | testbench run `workload`, sign-off bench, goals |
| die outline, standard cells | at most 7,200,000 um2; ceiling 62,000 | 2,840 x 2,510 um, 7,128,400 um2; 38,059 synthesized, 50,689 placed | sign-off goals, size, placement |
| spare cells | at least 1%, every register within 380 um by route | 714 cells in 42 clusters (1.41%), worst register 352 um | `make check-spares` |
| function against release 3.0 (349eed4), bank use | every output equal in every cycle, no bank read and written in one cycle | 17 of 17 runs equal, the assertion holds in every run and fires on a forced collision | `make compare DIE=ammanford_bpc_compact`, `tests/unit/coef/run.sh collision` |
| error clear at gate level | 5 runs at each period pass, and fail without the clear | 10 of 10 pass, 10 of 10 fail on release 2.1's netlist | `make gatesim-extra gatesim-extra-bad` |
| dispatch latency, stream read round trip | at most 4 and 6 cycles | 3 and 5 cycles | `make latency` |
| lane block time | at most 15,000 cycles | 9,771 cycles worst (15 planes), with the banks | lane unit testbench (`COEF_MEMORY`) |
| DRC with seal ring and fill, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| mutants caught, coverage | 85% of 30, 70% of 20, 90% of lines and branches | 90%, 85%, 99.5% lines, 94.8% branches | sign-off mutants, coverage |
| scan capture | every clock gate | 86 of 136 gates closed and open, 50 open only | `make scan-shift` |

## Clock distribution of the compact die

A designed clock distribution for the compact die, a trunk from the clock
pad to one branch per clock region with trees per region below it, was
planned in the subsection "Designed clock distribution" of
[doc/specification.rst](doc/specification.rst), reviewed (rows T1 to T25
of [doc/design_review.rst](doc/design_review.rst)) and tried in three
attempts, runs 23 to 25 of `make clock-attempt` at commit 2af664c. Each was
judged on its global routes with the capacitance scaled as sign-off scales
its extraction, and none met its goals there, so none was routed and
**release 4.0's layout stays the compact die's build**; no release 4.1 was
made. Run 26, `make signoff` from a clean checkout of efe85ae, rebuilt both
dies with release 4.0's and 3.0's DEF digests and gave SIGNOFF PASS on all
four configurations in 125 minutes. The best figure of each goal:

| goal | release 4.0, sign-off | best attempt, global routes | goal |
|---|---|---|---|
| register skew, slow corner | 0.345 ns | 0.303 ns (attempt 3) | 0.25 ns |
| register skew, fast corner | 0.133 ns | 0.126 ns (attempt 3) | 0.12 ns |
| latest register insertion, slow corner | 3.998 ns | 2.442 ns, about 3.35 ns routed (attempt 2) | 3.0 ns |
| setup, slow corner, 140 MHz | +0.058 ns | +0.413 ns (attempt 2; release 4.0 +0.050 ns there) | +0.15 ns |
| hold, fast corner | +0.046 ns | +0.059 ns (attempt 2; release 4.0 +0.037 ns there) | +0.05 ns |

The record, with every attempt's figures and what each changed, is
[runs/13_clock_trunk.rst](runs/13_clock_trunk.rst).

## Building

You need the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files at `$FLOW_HOME`, Python 3, Verilator, OpenROAD, KLayout, z3 (for the
scan simulation's capture planner) and the machine's sign-off command
`signoff`, which judges every level and is required for `make signoff`.
Only SIGNOFF PASS is signed off. [tools/README.rst](tools/README.rst) lists
the synthesis, layout, simulation and equivalence tools with their versions
and the step each one runs. Every result is rebuilt from the checkout, so
`build/` can be a link to a roomy folder. The commands build release 3.0's
die, and with `DIE=ammanford_bpc_compact` the compact die, whose results go
to `build/compact/` and generated documents to `doc/compact/`.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, function sign-off of the first die with coverage and mutants and of the compact die's bench at both grades, unit testbenches (the coefficient memory's with its collision and bad cases, and the lane's with either memory), latency, four-state and comparison checks, then the compact die's synthesis and layout through global routing with the floorplan and spare checks and their bad inputs, its equivalence and its early sign-off at both grades |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make route`, `make eco`, `make eco-shift`, `make eco-capture`, `make layout` | the layout stages, each saved as a database and a DEF under `build/pnr/`; the last three rounds repair the routed layout in functional mode and the hold of the shift and capture modes; `make layout` builds up to the final stage; spare cells join at placement |
| `make final-gds`, `make layout-checks`, `make latency xprop scan-shift` | seal ring, fill and the GDS merge; TopMetal2 spacing, pad list, bus plan and spare cells; the project's own simulation checks |
| `make compare`, `make gatesim-extra`, each with `-bad` | lockstep comparison with release 2.2 (the compact die with 349eed4) on the 17 bench runs, and the error clear on the routed netlist at each grade, each with a case that must fail ([tests/compare/README.rst](tests/compare/README.rst), [tests/gatesim/README.rst](tests/gatesim/README.rst)) |
| `bash tests/power/run.sh` | each clock gate's enable share in one bench run of the RTL |
| `make handoff` | the hand-off in `build/handoff/` (`build/compact/handoff/`), listed with digests in its `MANIFEST.txt`, from the sign-off runs in `SIGNOFF_RUN` and `SIGNOFF_RUN_140`: GDS, LEF, routed netlist, Liberty of each grade and SPEF at each corner, the SDC of the four modes, pads, bus plan, timing and IR reports ([doc/integration.rst](doc/integration.rst)) |
| `make signoff` | both dies in turn, each from a clean checkout to GDS, its own checks, then the sign-off command on its two configurations side by side (`signoff/DIE_140.toml` and `signoff/DIE.toml`), 125 minutes for both dies in run 26; `make signoff-die DIE=...` does one die |
| `make clock-sinks`, `make judge-clock`, `make clock-attempt ATTEMPT=N` | clock pins by region; a stage's clock judged on its global routes, scaled by corner (`CLOCK_STAGE`); one attempt at the compact die's designed clock distribution (`flow/compact/clock_attempt_N.tcl`) to its global routes in `build/compact/clock_attempt_N/` |
| `make timing-classes` | setup endpoints within 0.3 ns at the slow corner by cause, for one stage (`CLASS_STAGE`) |
| `make spare-picture`, `make readme-picture` | the spare and clock picture and the layout picture in `doc/images/` |
| `make release` | the sign-off command with the release bars at both grades on that layout, then the hand-off |

To build a release, check out its commit and run `make signoff`, then
`make release`. From release 4.0 on, `make signoff` builds both dies, and
`make release DIE=ammanford_bpc_compact` releases the compact die (`make
release` alone, release 3.0's die). The comparisons and release 2.2's
sign-off read older releases from their commits, so the checkout cannot be
a shallow clone. The releases are commits 17f9f39 (4.0, run 22),
349eed4 (3.0, run 14), d22d42c (2.2, run 13), a0c793b (2.1, run 12),
8d3fb26 (2.0, run 11), 7175696 (1.1, run 9) and 3d3d5d1 (1.0, run 8), and
[doc/releases.rst](doc/releases.rst) gives the history of each.

## Open items

Release 3.0's die has not moved since release 3.0. Open on the compact die,
each listed in [signoff/pending](signoff/pending), which the sign-off
command does not judge, while sign-off's own timing passes:

- Register clock skew misses the specification's 0.30 ns at the slow
  corner (0.345 ns) and the designed distribution's goals of 0.25 and
  0.12 ns. Latest insertion (3.998 ns against 3.0 ns), setup at 140 MHz
  (+0.058 ns against +0.15 ns) and hold (+0.046 ns against +0.05 ns) miss
  their goals too ([runs/13_clock_trunk.rst](runs/13_clock_trunk.rst)).
- Review row C7, the pockets beside the banks, stands as a medium finding.
  Row C8's bank read registers between their banks are carried in the clock
  attempts, not in the build ([doc/design_review.rst](doc/design_review.rst)).
- Bond wires on the shorter north and south edges are not checked against
  the package's rules ([doc/integration.rst](doc/integration.rst)).

On both dies, scan has no at-speed capture, so transition faults are not
screened and the grade is set by a functional test at speed
([doc/integration.rst](doc/integration.rst)). The layout figures rest on the
kit's SRAM Liberty models as shipped. [doc/releases.rst](doc/releases.rst)
gives each item in full and the known weaknesses of release 3.0's die.

## Documents

- [doc/specification.rst](doc/specification.rst): architecture, clocks, memories, floorplan and derived sizes
- [doc/interface.rst](doc/interface.rst), [doc/coding.rst](doc/coding.rst), [doc/units.rst](doc/units.rst): ports, packets, resets and flow control, the coded stream and the rate allocation, units and internal buses
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): what the package, board and test teams need from the hand-off
- [doc/pads.rst](doc/pads.rst), [doc/bus_plan.rst](doc/bus_plan.rst), [doc/compact/bus_plan.rst](doc/compact/bus_plan.rst): pad list and bus plans
- [doc/releases.rst](doc/releases.rst): the releases, their targets and the known weaknesses
- [runs/README.rst](runs/README.rst): the runs and their records, with excerpts of the reports
