Integration notes
=================

ammanford-bpc is handed over as a sealed die: the GDS with seal ring and fill,
and the views that a board or package designer needs. This chapter lists what
you receive and what the board must provide.

There are two dies of the same part: release 3.0's die, whose top cell is
``ammanford_bpc``, and the compact die, whose top cell is
``ammanford_bpc_compact``. They have the same pads, pad order, package
bonding, ports, budgets and function, and every section below holds for
both. Each die is built and handed off on its own, with ``DIE=ammanford_bpc``
(the default) or ``DIE=ammanford_bpc_compact`` on every make command, and its
views never share a cell name with the other's.

Hand-off views
--------------

``make handoff`` builds every view and report from the checkout into
``build/handoff/``. It takes the final layout of the router and the sign-off
runs of that layout at both grades, whose folders you can name with
``SIGNOFF_RUN`` (117.6 MHz, default ``build/signoff/DIE``) and
``SIGNOFF_RUN_140`` (140 MHz, default ``build/signoff/DIE_140``), where
``DIE`` is the die's top cell. The compact die's views go to
``build/compact/handoff/``. The build stops with an error when a view or
report is missing or empty, when a source report lacks a section that is
read, or when the sign-off run judged another layout.

==========================  ==========================================================
file                        content
==========================  ==========================================================
``ammanford_bpc.gds``       the flat chip with seal ring and metal fill
``ammanford_bpc.lef``       the die outline and the bond pads
``ammanford_bpc_*.lib``     the chip's port timing at the slow, typical and fast corners, for the 117.6 MHz grade, and as ``ammanford_bpc_140_*.lib`` for the 140 MHz grade
``ammanford_bpc.v``         the routed Verilog netlist, with scan
``ammanford_bpc_*.spef``    the extracted parasitics at each corner
``*.sdc``                   the constraints of the ``func`` (117.6 MHz), ``func_140``, ``shift`` and ``capture`` modes, and the copies without board drivers that the Liberty models were built from
``pads.rst``                each pad with its edge, position, cell and bond pad
``bus_plan.rst``            every bus longer than 1 mm, with its stations and slack
``timing_summary.rpt``      setup and hold WNS, TNS and failing endpoints of every path group, and the clock skew, in each mode and corner
``timing_MODE_CORNER.rpt``  the worst paths of each path group, every port against its board budget, electrical limits, and the clock report (insertion delay, skew and SRAM clock advance)
``exceptions.rpt``          every timing exception of each mode with the reason that its SDC gives
``ir_drop.rpt``             static IR drop of ``VDD`` and ``VSS`` at the workload's power, the worst instances, and the power by group
``ir_drop.png``             map of the worst drop on each 10 um square of the die
``port_models*.rpt``        port slack of each Liberty model against flat timing, each grade against its own sign-off run
``MANIFEST.txt``            every file with its size and SHA-256, the commit, the layout and the sign-off run with its verdict
==========================  ==========================================================

The timing reports are timed from the hand-off's own layout and SPEF, one
mode and corner to a session, as sign-off times them. Their limits section
lists the pad pins of the 17 outputs over the slew and capacitance limits of
the pads' Liberty views (1.2 ns, and 2.1 pF or 2.6 pF). Those limits lie below
the board's 10 pF, while the pads' delay tables reach 15 pF and 30 pF, so
sign-off holds these pins to their tables' range instead. No other pin is
over a limit. The IR and power figures
are those of the sign-off run, summarised from its tables.

Corner views
~~~~~~~~~~~~

Each corner's SPEF is OpenROAD's extraction of the final DEF with the kit's
rules, as sign-off extracts it. The kit ships nominal rules only, so every
capacitance, grounded and coupling, is scaled by 1.12 at the slow corner and
0.88 at the fast one. On the layout of release 2.0 this gives 532.5 pF,
475.4 pF and 418.4 pF of wire capacitance.
Resistance is nominal at every corner. Each Liberty model is written from its corner's SPEF.

The 44 port nets have no parasitics, because each bond pad sits on its pad's
pin and no wire joins them. Their pin capacitance is in the pad's Liberty view.

``port_models.rpt`` times each model on the board with ``func.sdc`` and
compares every port's slack with the sign-off run's flat timing, and
``port_models_140.rpt`` does the same with ``func_140.sdc`` and the 140 MHz
run. The two grades' models have the same arcs, because a model's arcs do
not depend on the core clock's period. Inputs agree
within 10 ps. On release 2.0, as on releases 1.0 and 1.1, the models are
pessimistic on ``out_data`` and ``out_valid``, by up to 0.206 ns at the slow
corner (``out_data[4]`` setup), 0.129 ns at the typical corner and 0.085 ns
at the fast corner, the largest difference of any port. On release 3.0 the
largest differences are 0.273 ns at the slow corner (``out_data[2]`` hold),
0.170 ns at the typical and 0.113 ns at the fast corner, the same in both
grades. Flat timing of the netlist with the SPEF gives the
exact figures.

Package and bonding
-------------------

The 60 pads stand in one ring, 23 on the west edge, 15 on the east edge and
11 on each of the north and south edges. :doc:`pads` gives every pad with its
port or supply net, its centre, its bond pad and the package pin that it is
bonded to (:doc:`compact/pads` for the compact die). Pins are numbered
counter-clockwise from the north end of the west edge, so pin 1 is
``in_data[0]``. The compact die is 180 um narrower, so its north and south
pads stand closer together and every bond wire changes its length and
angle: check them against the package's bond rules before you use the
compact die in the first die's package. Bond every pad, the 16 supply pads too, and
keep the coefficient input on the west edge and the compressed output on the
east edge, as on the previous generation.

Clocks
------

=============  =====================  =======================================================================================================================
clock          frequency              source
=============  =====================  =======================================================================================================================
``clk``        117.6 MHz or 140 MHz   board oscillator, on the south edge, by speed grade
``in_clk``     25 MHz                 forwarded by the transform FPGA with ``in_data`` and ``in_valid``; must run continuously (:doc:`interface`, Input port)
``out_clk``    23.52 MHz or 28 MHz    ``clk`` divided by 5 on the chip, forwarded with ``out_data`` and ``out_valid``
=============  =====================  =======================================================================================================================

The part comes in two speed grades on one die. The 140 MHz part takes a
higher-rate imager on the same board and package. Everything else in these
notes holds for both grades, and the hand-off carries the timing models
and reports of each (``ammanford_bpc_140_*.lib``, ``timing_func_140_*.rpt``).

``clk`` and ``in_clk`` are asynchronous to each other, and the chip crosses
between them in its input FIFO. The constraints give ``clk`` 0.25 ns of setup
uncertainty and 50 ps of hold uncertainty. In test, ``clk`` shifts the scan
chains at 25 MHz and also clocks the input side.

Port budgets
------------

The timing assumes that a board driver with the drive of the kit's
``sg13g2_buf_8`` cell feeds every input pad, the clocks too, and that every
output drives 10 pF. Delays are at the pads.

=================================  ======================  ================  =====================================
ports                              reference               budget            meaning
=================================  ======================  ================  =====================================
``in_data[15:0]``, ``in_valid``    ``in_clk`` at its pad   2 ns to 16 ns     input delay after the rising edge
``in_ready``                       ``in_clk``              16 ns, hold 2 ns  output delay
``out_data[7:0]``, ``out_valid``   ``out_clk`` at its pad  19 ns, hold 2 ns  output delay that the formatter needs
``out_ready``                      none                    asynchronous      synchronized on ``clk``
``status_busy``, ``status_error``  none                    asynchronous      change at any ``clk`` edge
``rst_n``                          none                    asynchronous      released through synchronizers
``test_mode``, ``scan_en``         none                    static            tied low in operation
=================================  ======================  ================  =====================================

The budgets in test are given under `Test modes`_.

The output stage changes ``out_data`` and ``out_valid`` only at the ``clk``
edge two cycles after a rising edge of ``out_clk``, so they are stable from
17.0 ns (14.3 ns at 140 MHz) after one rising edge of ``out_clk`` until the
next rising edge, 25.5 ns (21.4 ns) later. Against the 19 ns of setup and
2 ns of hold above, this leaves 6.5 ns and 15 ns (2.4 ns and 12.3 ns at
140 MHz). Capture them on the rising edge of ``out_clk``. After
``out_ready`` falls, accept up to two more bytes. Synchronize
``status_busy`` and ``status_error`` before use.

Reset sequence
--------------

1. Start ``clk`` and ``in_clk`` and hold ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 320 ns (8 ``in_clk`` cycles) with both
   clocks running. Every output is then at its reset value, ``out_clk`` is low
   and ``in_ready`` is 0.
3. Release ``rst_n``. Each clock domain leaves reset after two of its own
   edges, and ``in_ready`` rises once both have, at the fifth or sixth
   rising edge of ``in_clk`` after ``rst_n`` rises.
4. Send the first word at the first rising edge of ``in_clk`` at which
   ``in_ready`` is 1. The coding configuration is at its reset values until a
   configuration packet changes it.

A reset discards every word, block and segment in flight, and
:doc:`interface` describes a reset of each domain alone.

Test modes
----------

The chip has full scan on four chains and is tested at 25 MHz on the
``clk`` pad. With ``test_mode`` 1 the test clock mux clocks the input side
from ``clk``, so every register is on one clock, and ``rst_n`` reaches every
register's clear without the synchronizers, except the output stage's (see
the reset below). ``in_clk`` is not used.

=======  =============  ===========  ==================================================================
mode     ``test_mode``  ``scan_en``  use
=======  =============  ===========  ==================================================================
shift    1              1            load and unload the chains, one bit a chain per edge
capture  1              0            one ``clk`` edge at which every register takes its functional input
=======  =============  ===========  ==================================================================

In capture each clock gate follows its functional enable, so a register
behind a closed gate keeps its value. ``scan_out`` leaves each chain through
an AND gate with ``test_mode``, so it is 0 whenever ``test_mode`` is 0. Scan
cannot find that gate's ``test_mode`` input stuck at 1, because
``test_mode`` is 1 throughout scan, so add one vector with ``test_mode`` and
``scan_en`` low that shifts and checks that every ``scan_out`` stays 0.

Release 2.2 changes the logic in front of three framer registers
(``error_flag``, ``state[2]`` and ``state[1]``). A capture pattern of release
2.1 that loads the framer in ``STATE_HEADER`` with a type-4 word taken
expects the old next state and flag, so regenerate the capture responses
for release 2.2 before you test its dies. Its ECO leaves a few stuck-at
faults untestable: two inputs of one spare gate share a net, and the unused
inputs of the taken spares stay tied low.

The tester's budgets are the same in both modes, at the pads and against
the rising edge of ``clk`` at its pad. ``scan_en`` has its own window, given
in :doc:`interface`.

=====================================================  ============  =========================================
ports                                                  budget        meaning
=====================================================  ============  =========================================
``clk``                                                40 ns         period, uncertainty 0.25 ns setup and 50 ps hold
``scan_in[3:0]``                                       0 to 16 ns    input delay after the rising edge
``in_data[15:0]``, ``in_valid``, ``out_ready``         0 to 16 ns    input delay after the rising edge, sampled at the capture edge only
every output                                           0 to 16 ns    the tester strobes 16 ns before the next edge and needs no hold
``rst_n``                                              40 ns         bound from the pad to every clear
``test_mode``                                          static        1 throughout the test
=====================================================  ============  =========================================

To reset in test, hold ``test_mode`` at 1 and ``rst_n`` low for at least
5 ``clk`` periods, then release ``rst_n`` at least one period before the
first shift edge. With the synchronizers bypassed a low ``rst_n`` clears
every register at once except the output stage, whose own reset is not
bypassed: ``out_clk``, ``out_valid`` and ``out_data`` clear at the third to
fifth rising edge of ``clk`` in the pulse. Keep ``rst_n`` high while
shifting and capturing.

The flow pads the hold of the paths from ``in_data``, ``in_valid`` and
``out_ready`` to their first registers, which the tester drives from the
clock edge on, in a repair round of its own under the capture constraints.

Sorting the speed grades
------------------------

Scan runs at 25 MHz and has no at-speed capture, so it finds stuck-at
faults but says nothing about speed, and the SRAMs' BIST pins are tied
off. The grade is therefore set by a functional test at speed:

#. Run the scan patterns of `Test modes`_ at 25 MHz. A die that fails is
   scrap.
#. At the slow supply (1.08 V) and the hot test temperature, reset the part
   and run the workload of the top-level testbench (``+test=workload``) with
   ``clk`` at 7.143 ns and ``in_clk`` at 25 MHz. Drive the coefficient stream
   and compare every byte that ``out_valid`` qualifies, captured on
   ``out_clk``, with the expected stream. Then do the same with the
   error-clear runs. A die that passes is a 140 MHz part.
#. Repeat the workload at 8.503 ns on the dies that failed step 2. A die
   that passes is a 117.6 MHz part.

The expected byte stream depends only on the coefficients and the
configuration, so it does not change with the clock. Only the spacing of
the bytes does, and that depends on when ``out_ready`` is given.

This leaves unscreened:

* Paths that the workload does not exercise at speed. The slowest paths of
  the layout are the SRAM reads, the allocator's slope compare and the lane
  records into the allocator, and the workload runs all three, but no
  figure of path coverage exists.
* Transition faults, since there is no at-speed scan capture. This is open.
* Hold and crossings at the fast corner, which only the sign-off analysis
  covers.
* The SRAM arrays beyond the words that the workload touches.

Supplies
--------

The core runs at 1.2 V (``VDD``, ``VSS``) and the pads at 3.3 V (``IOVDD``,
``IOVSS``). Each edge has one core and one I/O supply pair, and every supply
pad must be bonded, because the static IR-drop budget of 3% on each core rail
assumes current from all four edges.
