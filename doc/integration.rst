Integration notes
=================

ammanford-bpc is handed over as a sealed die: the GDS with seal ring and fill,
and the views that a board or package designer needs. This chapter lists what
you receive and what the board must provide.

Hand-off views
--------------

``make handoff`` builds every view and report from the checkout into
``build/handoff/``. It takes the final layout of the router and the sign-off
run of that layout, whose folder you can name with ``SIGNOFF_RUN`` (default
``build/signoff/ammanford_bpc``). The build stops with an error when a view or
report is missing or empty, when a source report lacks a section that is
read, or when the sign-off run judged another layout.

==========================  ==========================================================
file                        content
==========================  ==========================================================
``ammanford_bpc.gds``       the flat chip with seal ring and metal fill
``ammanford_bpc.lef``       the die outline and the bond pads
``ammanford_bpc_*.lib``     the chip's port timing at the slow, typical and fast corners
``ammanford_bpc.v``         the routed Verilog netlist, with scan
``ammanford_bpc_*.spef``    the extracted parasitics at each corner
``*.sdc``                   the constraints of the ``func`` and ``shift`` modes, and the copy without board drivers that the Liberty models were built from
``pads.rst``                each pad with its edge, position, cell and bond pad
``bus_plan.rst``            every bus longer than 1 mm, with its stations and slack
``timing_summary.rpt``      setup and hold WNS, TNS and failing endpoints of every path group, and the clock skew, in each mode and corner
``timing_MODE_CORNER.rpt``  the worst paths of each path group, every port against its board budget, electrical limits, and the clock report (insertion delay, skew and SRAM clock advance)
``exceptions.rpt``          every timing exception of each mode with the reason that its SDC gives
``ir_drop.rpt``             static IR drop of ``VDD`` and ``VSS`` at the workload's power, the worst instances, and the power by group
``ir_drop.png``             map of the worst drop on each 10 um square of the die
``port_models.rpt``         port slack of each Liberty model against flat timing
``MANIFEST.txt``            every file with its size and SHA-256, the commit, the layout and the sign-off run with its verdict
==========================  ==========================================================

The timing reports are timed from the hand-off's own layout and SPEF, one
mode and corner to a session, as sign-off times them. The IR and power figures
are those of the sign-off run, summarised from its tables.

Corner views
~~~~~~~~~~~~

Each corner's SPEF is OpenROAD's extraction of the final DEF with the kit's
rules, as sign-off extracts it. The kit ships nominal rules only, so every
capacitance, grounded and coupling, is scaled by 1.12 at the slow corner and
0.88 at the fast one. This gives 503.3 pF, 449.4 pF and 395.5 pF of wire
capacitance, which equals the sign-off run's. Resistance is nominal at every
corner. Each Liberty model is written from its corner's SPEF.

The 44 port nets have no parasitics, because each bond pad sits on its pad's
pin and no wire joins them. Their pin capacitance is in the pad's Liberty view.

``port_models.rpt`` times each model on the board with ``func.sdc`` and
compares every port's slack with the sign-off run's flat timing. Inputs agree
within 10 ps. The models are pessimistic on ``out_data`` and ``out_valid`` by
up to 0.21 ns at the slow corner (``out_data[4]`` setup), 0.14 ns at the
typical corner and 0.09 ns at the fast corner. Flat timing of the netlist with
the SPEF gives the exact figures.

Board requirements
------------------

* Drive ``clk`` at 117.6 MHz, and ``in_clk`` at 25 MHz from the transform FPGA
  together with ``in_data`` and ``in_valid``, which must settle between 2 ns
  and 16 ns after each rising edge of ``in_clk`` at the pads.
* Hold ``rst_n`` low for at least 320 ns (8 ``in_clk`` cycles) with both clocks
  running.
* Tie ``test_mode`` and ``scan_en`` low in operation.
* Capture ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``.
  The data is stable from 17.0 ns after one rising edge to the next.
* Accept up to two more bytes after dropping ``out_ready``.
* Synchronize ``status_busy`` and ``status_error`` before use. They may change
  at any ``clk`` edge.
* Every output is specified into 10 pF.

Supplies
--------

The core runs at 1.2 V (``VDD``, ``VSS``) and the pads at 3.3 V (``IOVDD``,
``IOVSS``). Each edge has one core and one I/O supply pair, and every supply
pad must be bonded, because the static IR-drop budget of 3% on each core rail
assumes current from all four edges.
