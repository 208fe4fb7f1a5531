Integration notes
=================

ammanford-bpc is handed over as a sealed die: the GDS with seal ring and fill,
and the views that a board or package designer needs. This chapter lists what
you receive and what the board must provide.

Hand-off views
--------------

``make handoff`` builds every view from the checkout into ``build/handoff/``.

=====================  ==========================================================
view                   content
=====================  ==========================================================
GDS                    the flat chip with seal ring and metal fill
LEF                    the die outline and the bond pads
Liberty                the chip's port timing at the slow, typical and fast corners
netlist                the routed Verilog netlist, with scan
SPEF                   the extracted parasitics at each corner
SDC                    the constraints of the ``func`` and ``shift`` modes, and the copy without board drivers that the Liberty models were built from
pad list               each pad with its edge, position, cell and bond pad
bus plan               every bus longer than 1 mm, with its stations and slack
timing and IR reports  excerpts of the sign-off runs, in ``runs/``
manifest               every file of the hand-off with its size and SHA-256
=====================  ==========================================================

The Liberty models and SPEF files use the platform's one extraction model at
every corner, because the kit ships nominal extraction rules only. The
sign-off timing scales that capacitance by 1.12 at the slow corner and 0.88 at
the fast one.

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
