# ammanford-bpc

ammanford-bpc is a three-lane embedded bit-plane coder for multispectral
satellite imagers, built on IHP SG13G2 as a sealed 3.02 x 2.51 mm die with 60
pads. Wavelet coefficients from the transform FPGA enter on the west edge in
8x8x8 blocks at 25 MHz, three coding lanes code them bit-plane by bit-plane at
117.6 MHz, a rate allocator truncates each segment of three blocks to its byte
budget, and the segments leave on the east edge at one byte every five core
cycles. The design holds about 49,000 placed cells and 10 SRAMs.

<img src="doc/images/layout.png" alt="routed layout" width="480">

## Targets

Figures from the release run of release 1.1, run 9 of
[runs/README.rst](runs/README.rst): `make signoff` and `make release` from a
clean checkout of commit 7175696, unless a row names another source.

| target | specification | measured | source |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), functional mode | slack at least 0 at 8.503 ns | +1.272 ns | sign-off slack |
| hold, slow and fast corners, functional mode | slack at least 0 | +0.391 ns slow, +0.124 ns fast | sign-off slack |
| setup and hold, scan shift at 25 MHz | slack at least 0 | +12.8 ns setup (slow), +0.124 ns hold (fast) | sign-off slack |
| setup and hold, scan capture at 25 MHz | slack at least 0 | +12.8 ns setup (slow), +0.124 ns hold (fast) | sign-off slack |
| `scan_en` window | stated budget | changes 2.0 to 16.0 ns after a `clk` edge, +0.82 ns hold and +17.3 ns setup (slow) | sign-off slack, [doc/interface.rst](doc/interface.rst) |
| sustained throughput | at least 12 Msamples/s | 16.62 Msamples/s | testbench run `workload` |
| coefficient dispatch latency | at most 4 cycles | 3 cycles | `make latency` |
| stream read round trip | at most 6 cycles | 5 cycles | `make latency` |
| static IR drop per rail | at most 3% | 0.28% worst rail (3.4 mV) at 51.0 mW | sign-off ir, power |
| lane block time | at most 15,000 cycles | 9,771 cycles worst (15 planes) | lane unit testbench on commit 9d50cc9 |
| bus plan | every bus over 1 mm | 1 bus over 1 mm (stream read, lane 2), worst stage slack +1.75 ns | [doc/bus_plan.rst](doc/bus_plan.rst) |
| die outline | 3,020 x 2,510 um, frozen at RTL freeze | 3,020 x 2,510 um (7,580,200 um2) | sign-off goals |
| DRC with seal ring and fill, LVS | clean | 0 markers, LVS clean | sign-off drc, lvs |
| standard cells | planned 31,000, ceiling 62,000 | 39,588 synthesized, 49,214 placed | sign-off size, placement |
| capture ECO | frozen against the 1.0 database | 188 cells added, 6 resized, 0 moved or removed | sign-off frozen, goals |
| mutants caught | 85% of 30, 70% of 20 | 90%, 90% | sign-off mutants |
| coverage | 90% of lines and branches | 99.6% lines, 98.5% branches | sign-off coverage |
| scan capture | every clock gate | 16 of 23 gates closed and open, 7 open only (see below) | `make scan-shift` |

## Release 1.1

Release 1.1 is commit 7175696. It adds the scan capture mode to sign-off,
times `scan_en` against a stated window, and pads the hold of the 18
functional inputs in capture by an ECO on the release 1.0 database. From a
clean checkout of it, `make signoff` gave SIGNOFF PASS on every check of
`signoff/ammanford_bpc_eco.toml`, in the `func`, `shift` and `capture`
modes, `make release` gave SIGNOFF PASS with the release bars, and `make
handoff` built every view and report, the capture mode's SDC and timing
reports among them. The project's own checks passed in the same run: scan
shift of all four chains and the capture cycles over every clock gate, the
four-state reset check, both latencies, the TopMetal2 spacing, the pad list
and the bus plan, each with its bad inputs. Nothing stands in
`signoff/pending`.

The layout is built in two parts. The scripts of release 1.0 build its
database unchanged (`make eco-shift` saves `build/pnr/9_eco_shift`), and
`make eco-capture` applies the ECO to it (`10_eco_capture`, the final
layout). `signoff/ammanford_bpc_eco.toml` signs off the ECO with the locked
limits, a `[frozen]` table against the 1.0 database and the ECO's own goals.
`signoff/ammanford_bpc.toml` judges the 1.0 layout with the same settings
and fails hold in capture, which is the reason for the ECO. Both include
`signoff/ammanford_bpc.common.toml`. The record of the change and its
figures is [runs/07_release_1_1.rst](runs/07_release_1_1.rst).

Release 1.0 is commit 3d3d5d1. To build it, check that commit out and run
`make signoff` there. Its record is
[runs/06_release_1_0.rst](runs/06_release_1_0.rst).

The hand-off (`build/handoff/`, listed with digests in its `MANIFEST.txt`)
holds the sealed and filled GDS, the LEF, the routed netlist, a Liberty model
and a SPEF for each of the slow, typical and fast corners, the SDC of the
three modes, the pad list with its package bonding, the bus plan, the timing
reports of each mode and corner with the exceptions, the IR report with its
drop map, and the comparison of the models with flat timing.
[doc/integration.rst](doc/integration.rst) tells the package, board and test
teams what they need, and runs/ keeps excerpts of the reports.

## Status

The chip is signed off at release 1.1, in all three modes. The RTL was
frozen at commit 83db72b and changed once after that, in commit 9d50cc9,
which moved the clock gates' test enable from `test_mode` to `scan_en`
(design review L2). Release 1.1 left the RTL as it was.

Closed: the function (testbench, gate-level simulation, coverage,
mutants), equivalence of the final netlist with the synthesized netlist and
the RTL, clock-domain crossings, timing of the three modes at all three
corners, `scan_en` against its window, slew, capacitance and fanout,
placement, grid, routing on Metal1 to Metal5, antennas, power and static IR
drop, DRC and LVS, both fixed latencies, the throughput, the frozen outline,
the ECO against the 1.0 database, the scan chains in shift and capture
(`make scan-shift`), the four-state reset check (`make xprop`) and the
TopMetal2 spacing rule (`make check-tm2`).

Open: nothing that the sign-off command or the specification's targets
judge. The layout figures rest on the kit's SRAM Liberty models as shipped.

Weaknesses that are known and not closed:

- The output stage's multicycle path to `out_clk` rests on the RTL assertion
  in `bpc_out_if` and the testbench's waveform checks, not on a proof.
- The allocator's compare products (67 registers) are matched to the RTL by
  20,000 random cycles, not by proof.
- Five mutants survive the testbench (three of the 30 drawn over all
  modules, two of the 20 in control logic), within the bars: two resets of
  registers that the first clock edge inside any reset clears anyway, a
  state bit that nothing reads after the block's last record, a node-bank
  write enable that the bank's own clock gate already holds off, and the
  test clock mux's clock input, which only a test-mode run could show.
- The return legs of the stream read buses keep 54 or 55 repeaters each,
  42 of them shared by the three lanes, for the fanout of the merged return
  bits into the five prefetch entries. A fence for the prefetch entries was
  not tried.
- The capture cycles show seven clock gates open only: the six node-bank
  gates and the framer's gate. With their enable low, every register behind
  them has D equal to Q, so no scan load can tell a closed gate from an open
  one, and a gate stuck open there shows only in the simulation's own look
  at the enable. The scan simulation runs without delays.
- The capture ECO padded the inputs' hold more than needed (+2.66 ns at the
  slow corner), which took `out_ready`'s functional bound of 8.5 ns from
  +7.13 to +1.67 ns of slack.
- Every repair step of the router warns that switching neighbours could
  flip the `rst_n` pad's net, which runs 320 um to its first buffer. The
  extraction gives the net 0.1 fF of coupling in 24.8 fF, a re-route at
  triple spacing did not clear the warning, and sign-off does not judge
  crosstalk, so the layout was left as it is
  ([tools/README.rst](tools/README.rst)).
- The Liberty models are pessimistic on `out_data` and `out_valid` against
  flat timing, by up to 0.187 ns at the slow corner (`port_models.rpt` of
  the release hand-off); the cause in the model writer was not traced.
- The flow's own clock-skew bar was raised from 0.35 to 0.40 ns after the
  routed tree read 0.355 ns at the slow corner in run 7; the record of the
  sign-off fixes gives the reason.
- Three sign-off checks had nothing to judge and read N/A: rebuilt (no
  committed view is compared), levels (no hardened block) and faults (no
  planted fault is listed).

## Building

You need the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts' platform
files at `$FLOW_HOME`, Python 3, Verilator, OpenROAD, KLayout, and the
sign-off command `signoff`, which judges every level and is required for
`make signoff`. The synthesis, layout, simulation and equivalence tools, with
their versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a roomy folder
if you like; every result is rebuilt from the checkout.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, function sign-off with coverage and mutants, unit testbenches, latency and four-state checks, synthesis and layout through placement with the floorplan check, equivalence, early sign-off |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make route`, `make eco`, `make eco-shift`, `make eco-capture` | the layout stages, each saved as a database and a DEF under `build/pnr/` |
| `make final-gds` | seal ring, fill and the GDS merge |
| `make layout-checks` | TopMetal2 spacing, pad list and bus plan |
| `make latency xprop scan-shift` | the project's own simulation checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the timing and IR reports in `build/handoff/`, from the sign-off run in `SIGNOFF_RUN` |
| `make signoff` | everything from a clean checkout to GDS, then the own checks and the sign-off command on `signoff/ammanford_bpc_eco.toml` |
| `make release` | the sign-off command with the release bars on that layout, then the hand-off |

## Documents

- [doc/specification.rst](doc/specification.rst): architecture, clocks, memories, floorplan and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, packets, resets, flow control
- [doc/coding.rst](doc/coding.rst): the coded stream and the rate allocation
- [doc/units.rst](doc/units.rst): units and internal buses
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst), [doc/pads.rst](doc/pads.rst), [doc/bus_plan.rst](doc/bus_plan.rst): hand-off notes
- [runs/README.rst](runs/README.rst): the runs and their records
