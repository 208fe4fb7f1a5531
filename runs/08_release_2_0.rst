Power recovery and release 2.0
==============================

Release 1.1 drew 51.05 mW in the workload (sign-off ``power``, typical
corner, ``func``). Its power report showed that almost half of it went into
clock pins and clock-tree leaves: 7,861 registers had 23 clock gates, and a
flop on the free clock took about 4.9 uW whatever its data did. Release 2.0
sets a power target of at most 40.0 mW, keeps the function to the cycle and
the speed margin, and rebuilds the layout from the scripts at the frozen
outline. The plan is the power section of the specification, and its review
is rows P1 to P12 of the design review.

Changes
-------

The RTL gains 113 gates, 136 in all, each through ``bpc_clock_gate`` with its
test enable on ``scan_en``. Every group's enable is the OR of its loads. The
lanes gate their block parameters, pass constants, pass state, stack,
pipeline stages 2 to 6, list reader, distortion reduction, packer word and
buffer slots and records; the SRAM wrappers gate their capture registers with
a registered read enable; the dispatch, request and return stations gate
their data with ``valid_in``; the allocator, framer, dispatcher, FIFO read
side and interleaver gate their registers loaded in under 20% of the cycles.
The lane reader skips the read of an odd list entry fetched after its even
neighbour, and the coder a coefficient word that it holds. ``scan_out``
leaves through an AND gate with ``test_mode``. The workload's gate enables
were measured in RTL simulation with ``tests/power/run.sh``, from 0.01% of
the cycles (interleaver descriptor) to 44.5% (coder stack and pipeline).

The flow places every gate at the middle of its registers after global
placement, drives the tree's sink clusters with ``sg13g2_buf_2`` in place of
the tree builder's own pick (mostly ``buf_4``), and splits ``scan_en`` nets
that repair left over the fanout limit. The functional, shift and capture
hold rounds are the flow's own stages, each padding only the ends that miss
the margin. The capture ECO of release 1.1 and its frozen configuration are
gone; ``signoff/ammanford_bpc.toml`` signs off the final layout with three new
goals: ``power_mw`` at most 40.0, ``bench_cycles`` exactly 162,160 and
``setup_slack_ns`` at least 0.43.

Trials on release 1.1's layout
------------------------------

Two settings were tried on release 1.1's databases before the new RTL was
laid out. The tree builder's own pick made 813 ``buf_4`` leaves from that
placement; a sink slew aim of 0.20 ns with ``buf_2`` or ``buf_4`` allowed made
1,108 ``buf_4`` leaves, and ``buf_2`` alone made 1,204 ``buf_2`` leaves with
clock pins at 0.168 ns (slow) and 7,800 um2 less cell area, so the flow takes
``buf_2``. The capture hold round on the 1.0 database added 188 cells and
left +1.18 ns at the fast corner by default, 88 cells and +0.18 ns when it
padded only the ends that missed the margin, and 72 cells and +0.061 ns with
a margin just under 0, so the hold rounds pad only the missing ends at the
0.1 ns margin. ``tools/README.rst`` gives the router options behind them.

Checks on the way
-----------------

``make compare`` runs release 1.1's RTL, taken from commit 7175696, beside the
2.0 RTL on all 12 bench runs and compares every output in every cycle: 12 of
12 passed, with 0 mismatches. With the framer's accumulate gate enable made a
cycle late, it fails on ``out_data`` at cycle 9,058. The lane lockstep check
does the same at the lane's ports and reports the skipped reads: in the lane
unit test the coefficient reads fall from 76,344 to 49,936 and the list
reads from 75,336 to 37,970.

The first layout stopped in placement on its own check: a buffer that repair
had added for capacitance left 12 ``scan_en`` loads on one net, over the
fanout limit of 8. The placement stage now splits such nets. The first full
sign-off on the routed layout (``build/signoff-cand1``) failed two checks:

::

  FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 33 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:88, set_false_path at constraints/func.sdc:89
  FAIL  record       12 of 18 items passed
        fail power_mw: 26.121, recorded as 51.022 (within 1.02)

``test_mode`` now holds ``scan_out`` at 0 in ``func``, so its bounds matched
no path and were dropped. The record held release 1.0's figures and was
renewed with ``--record`` on the next run. The scan simulation's capture
planner could not decide the lane reader's pointer gate, whose enable reads
46 scan flops, beyond its exhaustive limit of 16. It now asks z3 whether any
value gives the enable 0 with a D input unlike its register, and takes gates
whose registers load SRAM read data by their enable alone.

Before and after
----------------

Power by group, from sign-off's ``power/instances.tsv`` (typical corner, the
workload, routed parasitics). Release 1.1 is its release run; release 2.0 is
run 11.

===========================================================  ========  ========
group                                                        1.1 mW    2.0 mW
===========================================================  ========  ========
``out_clk`` and ``out_data`` pads                            10.18     10.18
clock tree and its gates                                     10.00     5.00
lane coders' registers                                       8.54      2.94
coefficient and list SRAMs                                   4.94      2.67
allocator, framer, interleaver, FIFO, dispatcher, output     3.85      1.20
lane packers' registers                                      3.79      1.06
lane top-level registers and stations                        3.10      0.90
lane records' registers                                      1.76      0.04
registers of the lanes' SRAM wrappers                        1.63      0.48
logic                                                        1.60      1.55
``scan_out`` pads                                            1.56      0.00
stream and table SRAMs, other pads                           0.09      0.09
node-bank registers                                          0.02      0.01
total                                                        51.05     26.12
===========================================================  ========  ========

===========================================  ====================  ====================
figure                                       release 1.1           release 2.0
===========================================  ====================  ====================
power (sign-off)                             51.05 mW              26.12 mW
clock power, sequential power                10.01, 22.68 mW       5.00, 6.63 mW
synthesized cells                            39,588                37,557
placed cells                                 49,214                48,170
cell area                                    866,138 um2           858,322 um2
clock gates                                  23                    136
clock tree buffers                           1,295                 2,062
leaf buffers (power)                         823 buf_4 (6.05 mW)   1,704 buf_2 (1.94 mW)
setup, slow corner, ``func``                 +1.272 ns             +1.343 ns
hold, fast corner (worst mode)               +0.124 ns             +0.067 ns
hold of the inputs in ``capture``            +2.661 / +1.136 ns    +0.482 / +0.179 ns (slow / fast)
``out_ready`` bound in ``func`` (slow)       +1.67 ns              +3.92 ns
capture hold cells                           188 (ECO)             90 (flow round)
IR drop, worst rail                          0.280%                0.149%
mutants caught, all and control              90%, 90%              86.7%, 85%
coverage, lines and branches                 99.6%, 98.5%          99.5%, 94.7%
===========================================  ====================  ====================

The tree has more buffers than before, since each gate has a subtree of its
own, but the 1,704 ``buf_2`` leaves take less than a third of the 823 ``buf_4``
leaves' power, and the leaves below a closed gate stop. The clock pins read
107 ps of slew at the typical corner, against sign-off's 150 ps.

The worst setup paths at the slow corner are still the SRAM reads into their
capture registers (lane 1's stream memory, +1.343 ns). The worst gate enable
is the allocator's ``u_point_a_gate``, +1.55 ns at the slow corner in the
flow's own timing of the routed layout, from ``block[1]`` through the pass
count compare, and the interleaver's pointer gate follows at +1.94 ns. Hold
is closest at the fast corner (+0.067 ns, the same in all three modes) into
lane 1's coefficient memory address from ``s2_payload``, which now sits
behind the coder's stage-2 gate. Release 1.1's worst was +0.124 ns.

Release runs
------------

The figures above were recorded with ``--record`` on the candidate layout
(``build/signoff-cand2``, SIGNOFF PASS, 29 checks, record not applicable)
and committed as 53bda3f. From a clean clone of that commit with an empty
build folder, ``make signoff`` rebuilt everything in 51 minutes, passed the
project's own checks (comparison 12 of 12 and its bad input, scan 1 and 7
of 7, four-state 1 and 2 of 2, latency 1 and 5 of 5, layout checks) and
gave SIGNOFF PASS with the same figures, and ``make release`` gave SIGNOFF
PASS with the release bars. Its hand-off then stopped on its own check of
the slow Liberty model:

::

  port scan_out[0] has no timing in the slow model
  ...
  CHECK FAIL: liberty ammanford_bpc_slow.lib: 4 faults

``test_mode`` holds ``scan_out`` at 0 in the functional mode that the models
are written for, so the check now requires those four ports in the model
and lists them as constant (3a269ef). The release was made again from a
clean clone of 8d3fb26 (run 11). ``make signoff`` gave, from
``build/signoff/ammanford_bpc/report.json``:

::

  PASS  goals        6 of 6 items passed
        power_mw | 26.121 (at most 40)
        bench_cycles/min | 1.6216e+05 (at least 1.6216e+05)
        bench_cycles/max | 1.6216e+05 (at most 1.6216e+05)
        setup_slack_ns | 1.3431 (at least 0.43)
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ammanford_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` then gave SIGNOFF PASS with the release bars (30 passed,
release yes), and its hand-off built 29 files; the manifest gives the
verdict PASS, a clean work tree, and the final DEF's SHA-256 7fc5a136. In
all, ``make signoff`` took 52 minutes and ``make release`` 21.
``runs/power/groups_2_0.csv`` is the release run's power by group.

Still open or weaker
--------------------

- 52 of the 136 gates are shown open only in the capture cycles, against 7
  of 23 in release 1.1, because their registers keep a hold mux or load SRAM
  data: with the enable low, D equals Q, or the data is not known to the
  tester. The scan simulation shows 84 gates both ways.
- Two more mutants survive than in release 1.1, within the bars: the
  scan-out gate's ``test_mode`` input inverted, which the RTL cannot show
  because the chain end is a tie until the layout stitches it (the scan
  simulation's bad netlist with that gate held open fails), and the
  distortion reduction's ``valid_4`` stuck at 1 in ``cumulative_high``'s
  load, which its gate already holds off, so no functional test can show
  it.
- Branch coverage fell from 98.5% to 94.7%: the ``else`` branches of load
  conditions kept inside gated blocks cannot be reached while the gate
  works.
- The routed layout has one or two metal loops on signal nets in the flow's
  wiring check, against none in release 1.1. Sign-off's routing check
  passes; the nets were not traced.
- The power figure comes from a simulation without cell delays, so glitch
  power is left out, as in release 1.1.
