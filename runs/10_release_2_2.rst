Error clear and release 2.2
===========================

The payload software must be able to acknowledge a dropped configuration
without a reset, which would discard every block and segment in flight.
Release 2.2 adds packet type 4, the error clear, which clears
``status_error`` when the framer takes it as a header. It is made as a
metal-only ECO on release 2.1: the same transistors and placement, with new
wiring on the spare cells that release 2.1 carries.

Function
--------

Only ``rtl/bpc_framer.sv`` changes: a taken type-4 header loads 0 into
``error_flag`` and keeps the framer in ``STATE_HEADER``, where it was a
framing error before. The interface chapter, the model and the case
generator learned type 4; the 24 case files of the 12 locked runs come out
byte-identical. The top-level bench learned type 4 in its header scan, and
five new runs stand under ``[[extra_bench]]``:

==============================================================  =========================================================
run                                                             what it shows
==============================================================  =========================================================
``+test=clear_drop +seed=13 +next=clear_idle``                  a clear after two dropped configurations, flag 0 at the end; clears with no error, the first word among them
``+test=clear_between +gaps +seed=14 +next=clear_again``        drop, clear, drop (flag 1), then a second clear
``+test=clear_segment +toggle +seed=15``                        a drop and a clear between blocks of one segment
``+test=clear_values +seed=16 +next=clear_framing``             type-4 values as budgets and coefficients clear nothing; a type-5 framing error, then clears that change nothing
``+test=reset_clear +case=clear_drop +seed=17``                 12 resets swept across the first clear
==============================================================  =========================================================

All five pass on the 2.2 RTL and fail on release 2.0's framer. The framer's
unit bench sends a type-4 word in every sequencer state and fails on two
wrong framers (``tests/unit/front/run_front.sh bad``). ``make compare``
against release 2.0's RTL is equal on the 12 locked runs.

The ECO
-------

``make eco-base`` rebuilt release 2.1 from a0c793b into ``build/pnr`` and
found the final DEF's SHA-256 equal to release 2.1's record.
``eco/error_clear.tcl`` takes nine spares of cluster ``front_0``, about
150 um from the framer's state registers:

===========================  ========  ==========================================================  ========
spare                        cell      inputs joined                                               RTL line
===========================  ========  ==========================================================  ========
``spare_front_0_nand2_0``    NAND2     ``_05496_``, ``_03449_`` (bits 13 and 12, inverted)         137
``spare_front_0_nor2_0``     NOR2      that, ``word_data[15]``                                     137
``spare_front_0_nand2_1``    NAND2     ``word_data[14]``, that                                     137
``spare_front_0_a21oi_0``    AOI21     ``_03446_`` (header state), ``_03440_`` (``word_take``)     130, 131
``spare_front_0_or2_0``      OR2       the two, giving ``keep``                                    137
``spare_front_0_mux2_0``     MUX2      old ``error_flag`` input, ``keep``                          138
``spare_front_0_and2_0``     AND2      old ``state[2]`` input, ``keep``                            137
``spare_front_0_o21ai_0``    OAI21     old ``state[1]`` input on A1 and A2, ``keep``               137
``spare_front_0_inv_0``      inverter  the OAI21's output                                          137
===========================  ========  ==========================================================  ========

The D inputs of ``error_flag``, ``state[2]`` and ``state[1]`` move to the new
nets. The change report (``build/pnr/reports/11_eco_clear_changes.rpt``)
lists every cut and join.

The first routing left one short, on Metal2 between the tie net
``spare_front_0_low_2`` and the clock net ``clknet_leaf_0__00690_``::

  violation type: Short
  	srcs: net:clknet_leaf_0__00690_ net:spare_front_0_low_2
  	bbox = (458.7800, 1226.2550) - (458.9800, 1226.9650) on Layer Metal2

With A1 and B1 of the OAI21 taken, the tie wire could reach its A2 only
under that clock wire, which the ECO may not move. A2 joined A1 on the old
``state[1]`` input net, which keeps the function, and the next route was
clean. The ECO needed nothing that the plan lacks.

Results
-------

The ECO stage reads, on the paths into the three changed inputs::

  flow: ECO end u_core.u_framer.error_flag$_DFFE_PN0P_/D: setup 4.510 ns (slow), hold 0.433 ns (fast)
  flow: ECO end u_core.u_framer.state[2]$_DFFE_PN0P_/D: setup 2.264 ns (slow), hold 0.432 ns (fast)
  flow: ECO end u_core.u_framer.state[1]$_DFFE_PN0P_/D: setup 2.099 ns (slow), hold 0.444 ns (fast)

Sign-off's ``frozen`` check against the rebuilt base passed, with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
and ``nets_rerouted`` at 22: the six nets that ``keep`` reads, the three old
register inputs, the nine new nets and the four tie nets of ``front_0``.
``make eco-masks`` compared the GDS with the base's, finished the same way:

==================================  =======================================
layers                              after the ECO
==================================  =======================================
Metal1, Metal2, Metal3, Metal4      changed (Metal2 to Metal4 fill redrawn)
Via1, Via2, Via3                    changed
Activ, GatPoly, Cont, nSD, pSD,     same, with the cells and their places
NWell and every other base layer
Via4, Metal5 and its fill           same
TopVia1, TopMetal1, TopVia2,        same
TopMetal2 and their fill
==================================  =======================================

Metal4 and Via3 change because two touched nets, ``word_data[14]`` and the
old input of ``state[1]``, ran partly on Metal4 and are routed again whole.
No other net needed Metal4, and nothing reached Metal5.

Sign-off figures, ``func`` mode unless named:

=====================================  ============  ============
figure                                 release 2.1   release 2.2
=====================================  ============  ============
setup slack, slow corner               +0.883 ns     +0.883 ns
hold slack, fast corner                +0.076 ns     +0.076 ns
hold slack, slow corner                +0.256 ns     +0.256 ns
hold slack, shift and capture, fast    +0.076 ns     +0.076 ns
power in the workload                  26.13 mW      26.13 mW
static IR drop, worst rail             0.148%        0.148%
placed cells                           48,993        48,993
=====================================  ============  ============

The function checks of the same run: sign-off's ``equiv`` proved the ECO'd
netlist equal to the resynthesized 2.2 RTL, and ``rtl`` to the RTL itself;
``make gatesim-extra`` passed the five clear runs on the ECO'd netlist, and
``make gatesim-extra-bad`` saw all five fail on the rebuilt base; ``make
compare`` against release 2.0 was equal on the 12 locked runs; mutants
caught 86.7% of 30 and 85% of 20 (the same seven survivors as release 2.0), and coverage reached 99.5% of lines and 94.8% of branches with the new runs (99.4% and 94.6% by the 12 locked runs, which bind at a release).

Release runs
------------

A first clean run of d1375cb stopped at the base check, which did not read
the digest from the line after its label in release 2.1's record; f7eb56c
mended that and added a bad record that must fail the check. Its clean run
recursed without end when it finished the base's GDS, under a rule with
the same target as the finishing rule it called; af13424 gave that rule a
name of its own. That run was stopped before sign-off to commit the bus
plan regenerated from the ECO'd layout, so that the hand-off would find a
clean work tree.

A clean clone of d22d42c is release 2.2's run (run 13):

- ``make signoff`` rebuilt release 2.1 from a0c793b to the recorded DEF,
  ran the ECO and every own check, and gave SIGNOFF PASS: 31 checks passed,
  ``frozen`` 12 of 12 items, the goals 10 of 10 and the record 18 of 18, in
  59 minutes.
- ``make release`` gave SIGNOFF PASS with the release bars, and its hand-off
  wrote 29 files with the verdict PASS and a clean work tree.
- ``signoff run ... --record``, on the checks that give the recorded
  figures, wrote ``runs/signoff.csv`` from that layout.

Release 2.2's final DEF, ``build/pnr/11_eco_clear.def``, has the SHA-256
``6610b533e7acd9aa8ad5d10dcaa4d4a0ae12b009362109535b07640a5164c5eb``;
the work tree's ECO gave the same DEF.

Not checked
-----------

The capture responses of a test program change for any pattern that loads
a taken type-4 header; the project has no ATPG, so that is left to the test
program (design review E8). The spare cells' reach is a Manhattan distance
that ignores the memories below Metal5 (E12), and a spare flop can only be
used with a changed clock tree (E14); neither touched this change.
