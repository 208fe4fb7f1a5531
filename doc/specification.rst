ammanford-bpc specification
===========================

ammanford-bpc is an embedded bit-plane coder for multispectral satellite
imagers. It sits on the payload board between the transform FPGA and the
downlink formatter. Wavelet coefficients enter on the west edge in blocks of
8x8x8, three identical coding lanes code the blocks bit-plane by bit-plane, a
rate allocator truncates each segment of three blocks to its byte budget, and
an interleaver sends the segment out of the east edge. The chip is built on
IHP SG13G2 and runs its core at 117.6 MHz (8.503 ns).

The port behaviour is given in :doc:`interface`, the coded stream in
:doc:`coding` and the buses between units in :doc:`units`. This chapter gives
the architecture, the clocks, the memories and the floorplan, and derives the
sizes and margins.

Data flow
---------

==================  =====================================================================
unit                function
==================  =====================================================================
``bpc_in_if``       captures words on ``in_clk`` beside the west pads and writes a 16-entry asynchronous FIFO
``bpc_framer``      decodes packets, holds the configuration, converts to sign and magnitude, and computes the 73 node codes
``bpc_dispatch``    sends block ``n`` to lane ``n mod 3`` through one station per lane
``bpc_lane`` (x3)   codes a block into its stream memory and reports a record after every pass
``bpc_alloc``       keeps the pass records, builds each block's hull and picks the truncation points
``bpc_interleave``  reads the truncated streams across the die and adds the segment header
``bpc_out_if``      generates ``out_clk`` and drives the output byte
==================  =====================================================================

A segment is always three consecutive blocks. Each block carries its
segment's bit-plane count and byte budget with it from the framer to the lane
and, in the lane's block record, to the allocator. A configuration packet
therefore never reaches a segment that is already being coded or allocated.

Throughput
----------

The specification asks for 12 Msamples/s sustained, and allows each lane
15,000 cycles for a block of 12 bit-planes, which is 4 Msamples/s a lane.
Three lanes are therefore needed, and ``NUM_LANES`` is 3.

========================================  ============  =================================
item                                      cycles        basis
========================================  ============  =================================
one list entry                            1             the lane's loop sustains one a cycle
one bit-plane                             about 600     512 coefficients and up to 73 sets, with pass overheads
a block of 12 planes                      about 7,800   against the bound of 15,000
coefficient input of one block            2,413         513 words at 25 MHz
one segment at the reset budget           12,000        2,400 bytes at one byte every 5 cycles
one segment at 12 Msamples/s              15,053        1,536 samples
========================================  ============  =================================

In steady state the output port sets the rate, because a lane starts a block
only into a stream bank that the interleaver has released. At the reset budget
a segment leaves in 12,000 cycles, which is 15.0 Msamples/s. The port carries
3,010 bytes in 15,053 cycles, so a budget above 3,010 bytes (with the header)
cannot sustain 12 Msamples/s.

Clocks and modes
----------------

===========  ========================================  ==========  ========
clock        source                                    period      mode
===========  ========================================  ==========  ========
``clk``      pad ``clk``                               8.503 ns    func
``clk``      pad ``clk``, 140 MHz grade                7.143 ns    func
``in_clk``   pad ``in_clk``, asynchronous to ``clk``   40.0 ns     func
``out_clk``  port ``out_clk``, ``clk`` divided by 5    42.515 ns   func
``out_clk``  the same, 140 MHz grade                   35.715 ns   func
``clk``      pad ``clk``, from the tester              40.0 ns     shift
===========  ========================================  ==========  ========

Every clock has 0.25 ns of setup and 0.05 ns of hold uncertainty in every
mode, and cells and nets are derated by 5% early and late.

The output stage runs on ``clk``. A phase counter from 0 to 4 drives a
register that holds ``out_clk`` high in phases 0 and 1. ``out_data`` and
``out_valid`` change only at the edge that starts phase 2, 17.0 ns (14.3 ns
at 140 MHz) after a rising edge of ``out_clk``, and hold until the next rising
edge 25.5 ns (21.4 ns) later. Against the board's 19 ns of setup this leaves
6.5 ns (2.4 ns at 140 MHz), and against its 2 ns of hold 15 ns (12.3 ns).
The constraints state it as a multicycle path from ``clk`` to ``out_clk``,
and an assertion in the output stage checks that the output registers change
only at that edge.

In ``shift`` mode there is one clock. ``test_mode`` selects ``clk`` for the
``in_clk`` domain through ``bpc_clock_mux`` and bypasses the reset
synchronizers, and ``scan_en``, the test enable of every clock gate, holds
every gate open. Scan is full scan on four chains of equal
length (within one flop), shifted at 25 MHz. The chains are stitched by
placement, and none ends on the first stage of a synchronizer.

Resets
------

``rst_n`` asserts asynchronously everywhere. ``bpc_reset_sync`` releases it
after two edges in each of the ``clk`` and ``in_clk`` domains. ``in_ready``
stays low until the ``in_clk`` domain has left reset and has seen, through a
synchronizer, that the core has left reset too. The output stage takes its
own reset through two more stages without asynchronous clear and acts on it
only while ``out_clk`` is low, so that ``out_clk`` never gives a short pulse.
The minimum reset length, 8 ``in_clk`` cycles (320 ns) in operation and
5 ``clk`` periods in test mode, is derived in :doc:`interface`.

Memories
--------

================================  ====================================  ===================  ===================================================
instance                          macro                                 size (um)            use
================================  ====================================  ===================  ===================================================
``u_lane[i].u_coef``              ``RM_IHPSG13_2P_512x32_c2_bm_bist``   685.49 x 219.77      coefficients of two blocks, port A written by dispatch, port B read by the lane
``u_lane[i].u_list``              ``RM_IHPSG13_2P_512x32_c2_bm_bist``   685.49 x 219.77      insignificant queue (words 0 to 255) and significant array (words 256 to 511)
``u_lane[i].u_stream``            ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34      streams of two blocks, 256 words each
``u_alloc.u_table``               ``RM_IHPSG13_1P_256x48_c2_bm_bist``   596.48 x 118.78      pass records of two segments
================================  ====================================  ===================  ===================================================

The ten macros cover 1.425 mm2. At the slow corner a read takes 6.4 to 6.8 ns
from the clock to ``DOUT``, which leaves about 1 ns of the period after
uncertainty and derate. Every wrapper therefore captures ``DOUT`` in a
register with no logic in between, and the floorplan puts those registers at
the pins. The macros' inputs need up to 1.04 ns of hold at the slow corner and
0.40 ns at the fast corner, while their setup has several ns to spare, so each
macro's clock pin is fed ahead of the registers around it, by the offsets
that `Speed grades`_ derives. This covers most of the hold without hundreds
of delay buffers and adds the same margin to the read path. The BIST inputs are tied off, and ``A_DLY`` and
``B_DLY`` are tied to 1.

The list memory's two ports have no collision handling, so the lane never
reads a word in the cycle in which it writes it. At most 512 entries are live
in the two lists together, because a set that is not split stands for eight
or more coefficients, so each list fits its half of the memory.

Pads
----

There are 60 pads. Each edge has one core supply pair (``VDD``, ``VSS``) and
one I/O supply pair (``IOVDD``, ``IOVSS``).

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - cells
   * - west
     - ``in_clk``, ``in_data[15:0]`` and ``in_valid`` in, ``in_ready`` out
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut30mA``
   * - east
     - ``out_clk``, ``out_data[7:0]`` and ``out_valid`` out, ``out_ready`` in
     - ``sg13g2_IOPadOut30mA``, ``sg13g2_IOPadIn``
   * - north
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - ``sg13g2_IOPadIn``
   * - south
     - ``clk`` (centre), ``scan_out[3:0]``, ``status_busy``, ``status_error``
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``

No pad can meet a half-period output delay into 10 pF (the 16 mA pad alone
takes 4.2 ns at the slow corner), so the status flags are asynchronous to the
board, which synchronizes them, and their delay is bounded at 20 ns.

Floorplan
---------

The west edge holds 23 pads of 80 um, so with two 180 um corners and, on each
side, a 70 um bond pad and a 70 um seal-ring offset, the die is 2,480 um high.
Less the pad ring and the core ring, the core is about 1.76 mm high. The core
area is the standard-cell area at synthesis plus 1.425 mm2 of macros, divided
by the starting utilization of 52%. For 0.82 mm2 of cells that is about
4.3 mm2, so the core is about 2.4 mm wide and the die about 3.1 x 2.48 mm.

With the supply pads' fillers the west edge came to 2,510 um, and the netlist
at RTL freeze (0.671 mm2 of cells) gave a core of 2,278.56 x 1,769.04 um and a
die of 3,020 x 2,510 um. That outline is frozen: every later netlist is laid
out in it, and its utilization must stay within 2 points of 52%.

The lanes stand north to south in three bands of about 570 um, lane 0 to the
north, so that each lane's memories lie between the west dispatcher and the
east interleaver. In each band the coefficient memory (west) and the list
memory form the upper row with their pins facing down (R0), and the stream
memory lies at the east end of the lower row, mirrored (MX) so that its pins
face up. The upper row needs 1,431 um with halos. The lane's logic fills the
channel between the rows and the west part of the lower row.

The west column, about 250 um wide, holds the input capture, the FIFO, the
framer and the dispatcher, and the dispatch buses run north and south in it.
The east column, about 650 um wide, holds the interleaver, the output stage
and the allocator, whose table stands level with the middle band's upper
row, so that the middle band's channel opens into the column, and the three
stream-read buses run north and south in it. Wide buses therefore stay in
logic channels, and Metal5 over the memories is left to the grid straps and a
few control nets. Macros have a 20 um halo, and soft blockages keep the
mouths of the channels between memory rows free of cells.

Buses over 1 mm
---------------

The dispatch buses to lanes 0 and 2 and the stream-read buses from lanes 0
and 2 are longer than 1 mm. Each leg has one station, placed in its column at
the height of the lane band that it serves, and lane 1's legs have a station
too, so every lane sees the same depth. Placement moves each station register
halfway along its route. The worst leg is about 1.7 mm, about 0.5 ns
unrepeated, so one station is enough. The resulting latencies are
3 cycles from the dispatcher's output register to the coefficient memory
(bound 4) and 5 cycles for the stream-read round trip (bound 6). The bus plan
lists every such bus with its stations, repeaters, layer and worst slack. In
the routed layout the west column came out narrower than planned, so the
dispatch legs stay under 1 mm. In the layout of release 2.0 the stream-read
buses of lanes 0 and 2 exceed it.

Power
-----

The core ring is on TopMetal1 and TopMetal2 inside the pad ring and is fed by
the four ``VDD`` and four ``VSS`` pads. The core grid is TopMetal1 (vertical)
and TopMetal2 (horizontal) straps over Metal1 rails, with Metal5 stripes
across each memory to reach its Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). Static IR drop must stay within 3% of 1.2 V (36 mV) on each rail at
the workload's power. TopMetal2 lines wider than 5 um keep 5 um from any
parallel TopMetal2 line that runs beside them for over 50 um, in straps and
rings too.

Power budget and clock gating
-----------------------------

From release 2.0 the chip must draw at most 40.0 mW in the workload (the
testbench run ``workload``, ``func`` mode, typical corner, with the routed
parasitics), with its function unchanged to the cycle at every port.
Release 1.1 drew 51.05 mW there. Its power report, grouped by unit and cell
kind (``runs/power/groups_1_1.csv``), shows where the power went:

==========================================================  =========  ======
group                                                       instances  mW
==========================================================  =========  ======
``out_clk`` and ``out_data`` pads                           9          10.18
clock tree and its 23 gates                                 1,318      10.00
lane coders' registers                                      1,761      8.54
coefficient and list SRAMs                                  6          4.94
allocator, framer, interleaver, FIFO, dispatcher, output    2,236      3.85
lane packers' registers                                     717        3.79
lane top-level registers and bus stations                   693        3.10
lane records' registers                                     348        1.76
registers of the lanes' SRAM wrappers                       354        1.63
logic                                                                  1.60
``scan_out`` pads                                           4          1.56
other pads, stream and table SRAMs                                     0.09
node-bank registers, behind 6 gates                         1,752      0.02
==========================================================  =========  ======

About 22.7 mW is the registers' own, and almost all of it is the internal
power of their clock pins. A flop on the free clock takes about 4.9 uW at
117.6 MHz whatever its data does, and its share of the leaf buffers about
1.6 uW more. Behind a closed gate it takes about 0.14 uW. Release 1.1 had
only 23 gates for 7,861 registers, and about 5,000 of the rest were enable
flops, which synthesis builds from a plain flop and a hold mux.

Gating rules
~~~~~~~~~~~~

Every register group that is loaded in a small share of the cycles gets a
clock gate, an instance of ``bpc_clock_gate`` with its test enable on
``scan_en``. A gate takes about 2 uW while its clock runs, so a group of
``n`` bits whose enable is on in a share ``f`` of the cycles saves about
``6.5 n (1 - f) - 2`` uW. A group is gated when ``n (1 - f)`` is at least 4,
where it saves ten times the gate's own power or more. Registers of one
unit with the same enable share a gate.

* The enable is the OR of every condition that loads a register behind the
  gate, synchronous clears included. Where it equals the group's load
  condition, the hold mux is left out, except in the framer, whose unit
  testbench also codes with every gate held open.
* A gate whose registers have an asynchronous reset also opens while
  ``rst_n`` is low, as the framer's accumulator gate did in release 1.1.
  The reset does not need the clock, but a simulation that starts with the
  reset already low clears such registers only on a clock edge.
* A free-running register gets a gate only where the value that it would
  take in an unloaded cycle is never read: pipeline data beside its valid
  flag, read capture registers loaded in the cycle after a read, and the
  data of the dispatch, request and return stations beside their valid.
* No gate stands in front of a synchronizer, the reset synchronizers, the
  ``in_clk`` side of the input FIFO, the ``out_clk`` divider and the output
  stage, or the test clock mux.
* Each gate is placed at the middle of its registers and built into the
  clock tree as a node, so that the leaf buffers below a closed gate stop
  too. The leaves are ``sg13g2_buf_2``, sized for the clock pin slew limit
  of 0.150 ns at the typical corner and not beyond it.

Gated groups
~~~~~~~~~~~~

The table sums the gates by unit. The enable share is the mean of the
gates' enables over their bits in the workload, measured in RTL simulation
by ``tests/power/run.sh``. The power is release 1.1's for the same
registers, and the saving is that power times ``0.97 (1 - f)``, the share
of a free flop's power that its clock pin takes, less 2 uW for each gate.
The leaf buffers are left out of it. ``runs/power/plan_2_0.csv`` lists each
gate with its registers.

=========================  =====  =====  ======  =========  ==========
unit                       gates  bits   enable  1.1 mW     saving mW
=========================  =====  =====  ======  =========  ==========
lane coder (3 lanes)       30     1,110  16.4%   5.23       4.16
lane list reader           6      165    40.4%   0.74       0.42
lane distortion reduction  15     444    37.2%   2.25       1.34
lane packer                9      711    17.7%   3.76       2.94
lane records               3      342    0.4%    1.73       1.67
lane SRAM wrappers         9      354    14.2%   1.63       1.30
lane top level             9      171    0.01%   0.84       0.80
bus stations               9      348    1.2%    1.46       1.38
allocator                  18     849    1.3%    1.18       1.09
framer                     7      434    9.6%    0.80       0.70
dispatcher                 3      57     4.5%    0.25       0.23
input FIFO read side       1      26     11.4%   0.11       0.10
interleaver                11     491    1.6%    0.76       0.68
node banks                 6      1,752  0.04%   0.02       0.01
total                      136    7,254          20.76      16.83
=========================  =====  =====  ======  =========  ==========

The rows include the 23 gates of release 1.1 (node banks, allocator,
framer accumulator, interleaver entries), whose registers were gated
already, so their saving is close to 0. The registers left on the free
clock are
the state machines, valid flags, FIFO pointers and counters that change in
most cycles or drive gate enables, groups under the size rule (the 2-bit
release stations, ``read_delay``, ``config_planes``), the lanes' input
registers and bank flags, and everything that the rules above exclude.

Other savings
~~~~~~~~~~~~~

``scan_out[3]`` was driven by its chain's last flop, which toggles with the
function, into a 10 pF board load, and took 1.56 mW. Each ``scan_out`` now
leaves through an AND gate with ``test_mode`` (``bpc_scan_out``), so it
stays low outside test mode.

Each lane read the list memory once per entry, although a word holds two
entries, and read a coefficient word again for the second coefficient of a
pair. The reader now skips the read of an odd entry fetched right after its
even neighbour, and the coder skips a coefficient read whose word it holds
already. Both use the gated capture register of the wrapper, which keeps
the last word read. In the workload this halves the list reads (65,148 to
32,651 in lane 0) and cuts the coefficient reads by 16% (71,136 to 59,681),
about 0.4 and 0.15 mW a lane at 36 to 42 pJ an access. The allocator
re-reads pass records from its table, 4,251 of its 5,126 reads, but a cache
would shorten the allocation and move the output bytes, so it stays. No
memory holds its chip enable while idle.

``out_clk``, ``out_data`` and ``out_valid`` take 10.2 mW in their 30 mA pads
into 10 pF. Their waveforms are the interface's, so they stay.

Derived total
~~~~~~~~~~~~~

From 51.05 mW, the gates save about 16.8 mW in the registers, the leaf
buffers under closed gates and the smaller leaves about 3 mW, ``scan_out``
1.5 mW and the skipped reads about 1.6 mW, which gives about 28 mW against
the target of 40.0 mW. The new gate enables and the hold mux they remove
change the logic's power by less than 0.5 mW either way.

The routed layout of release 2.0 draws 26.12 mW in sign-off's power check.
The registers take 6.6 mW (22.7 mW in release 1.1), the clock tree 5.0 mW
(10.0) and the coefficient and list SRAMs 2.7 mW (4.9), so the skipped
reads saved 2.3 mW. The ``scan_out`` pads draw nothing. ``runs/power`` holds the tables of
both releases by group.

Routing
-------

Signals use Metal1 to Metal5. The memories block Metal1 to Metal4, so a net
that crosses one uses Metal5, which it shares with the grid stripes.
TopMetal1 and TopMetal2 carry only the grid and the ring.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a logic fix
found after tape-out can be made with new metal and vias alone. The plan
below is drawn from the fixes that blocks most often need after tape-out:
a condition of the wrong polarity, a term missing from an enable or a
next-state equation, a wrong select or a bypass, a compare bit that must be
inverted, a long or slow ECO wire, a hold miss, and a missing pipeline or
state bit.

Cluster
~~~~~~~

Each cluster holds 17 spare cells and 5 tie cells:

==============  ===================  =====  ==========================================
kind            cell                 count  typical use
==============  ===================  =====  ==========================================
inverter        ``sg13g2_inv_1``     2      fix a polarity, build a complement
NAND2           ``sg13g2_nand2_1``   2      gate or qualify a term
NOR2            ``sg13g2_nor2_1``    2      gate or qualify a term
AND2            ``sg13g2_and2_1``    1      add a term to an enable, kill a load
OR2             ``sg13g2_or2_1``     1      add a case to an enable or a flag
AOI21           ``sg13g2_a21oi_1``   1      and-or in one stage (a set with a hold)
OAI21           ``sg13g2_o21ai_1``   1      or-and in one stage (a clear with a hold)
XOR2            ``sg13g2_xor2_1``    1      invert a bit under a condition
XNOR2           ``sg13g2_xnor2_1``   1      equality of one bit
MUX2            ``sg13g2_mux2_1``    1      select, bypass, load or hold
buffer          ``sg13g2_buf_2``     1      drive a long ECO wire, add hold delay
flop            ``sg13g2_dfrbpq_1``  2      add a pipeline or state bit, with reset
clock gate      ``sg13g2_slgcp_1``   1      clock the two flops
tie             ``sg13g2_tielo``     5      hold the spares' inputs low
==============  ===================  =====  ==========================================

The flops are plain flops with an asynchronous reset, not scan flops, so
that no chain or scan check meets a flop that is not stitched. A register
that an ECO adds with one of them is therefore outside the scan chains,
and the capture check lists it. The clock gate is the design's own gate
cell, and it is a sink of the clock tree like every other gate, so a spare
flop can be used without a new clock sink.

Reach
~~~~~

A spare is only useful if an ECO can reach it without a new buffer. At the
slow corner (1.08 V, 125 C) the kit's Liberty limits every output to
2.507 ns of transition and 0.3 pF. The weakest output in the cluster is the
OAI21's, whose rising transition reaches 2.507 ns at 0.169 pF with a
0.097 ns input slew, so the capacitance limit does not bind. Less four
loads of up to 5 fF, 0.149 pF is left for wire. Sign-off extracts a signal
wire at 0.194 fF/um at the slow corner (0.173 fF/um nominal, times 1.12),
so a spare can drive about 760 um of new wire.

An ECO that puts a gate into a register's input adds two wires of about
the distance from the register to the cluster: the old driver's net is
extended to the spare, and the spare's output runs back. Each must stay
within half of the 760 um, so that the old driver keeps the other half for
its own wire. Every standard-cell register of the core therefore lies
within 380 um of the nearest cell of a cluster.

The distance is the length of a route that an ECO can take. ECO wires stay
below Metal5, and the memories block Metal1 to Metal4, so the route goes
around every macro and its halo. It is measured as the shortest
rectilinear path on a grid of 4 um squares over the core, where a square
whose centre lies on a macro or its halo is blocked, from the square of the
register's centre to the square of a spare cell's centre.

Placement
~~~~~~~~~

The clusters are added in the placement stage, after its global placement
and before repair and detailed placement, so that the legalizer places
them once, together with the logic, and nothing moves for them after the
clock tree is built. Each unit's registers are split among its clusters so
that the farthest register is as close by route as it can be: the first
centre is the register nearest the unit's median, each further centre is
the register farthest by route from all centres, and each centre then
moves, for up to ten rounds, to the register among its own that is the
closest by route to the farthest of them. A register that global placement
left on a halo or a placement blockage is taken at the nearest place where
a cell can stand. Because centres lie on registers, where the logic can be
dense, each centre then moves up to 24 um to the 40 x 24 um window with the
least cell area. The cells are laid in rows of about 24 um around it, clear
of any halo, and the legalizer settles them within 40 um of the cluster's
mean.

============================================  ========  =========  ==========
unit                                          clusters  registers  worst (um)
============================================  ========  =========  ==========
framer and input side                         4         786        200
dispatcher                                    2         60         120
lane 0, around its macros                     9         1,890      336
lane 1, around its macros                     6         1,890      292
lane 2, around its macros                     8         1,890      256
allocator                                     5         871        208
interleaver and output stage                  5         526        272
every register of the core                    39        7,920      336
============================================  ========  =========  ==========

The worst route lengths are those of the release 3.0 trial layout after
global routing. Seven registers (the reset synchronizers and the clock
mux's) belong to no unit, and the last row counts them too. Lane 0 takes
the most clusters because its channel is closed by the core's north edge
and its memories, so its registers are farther apart by route than by
distance. With eight clusters its farthest register lay 388 um away.

Share and cost
~~~~~~~~~~~~~~

The 39 clusters hold 663 spare cells, 1.36% of the 48,771 placed cells of
the release 3.0 trial layout after global routing, against a floor of 1%.
They take 10,190 um2 and their 195 tie cells 1,415 um2, together 1.34% of
the cell area. Their leakage is 136 nW at the typical corner and 571 nW at
the slow one. Every spare input but the gates' clock pins is held low and
no gate ever opens, so only the gates draw dynamic power. At the typical
corner and 140 MHz the timer gives them 0.17 mW together at its default
switching activity, 0.14 mW of it inside the cells.

Tie-offs and clock
~~~~~~~~~~~~~~~~~~

The clock pin of each cluster's gate joins the core clock net before the
tree is built, and both flops of the cluster take their clock from the
gate's output. Every other input of a spare, the gate's enable and test
enable and the flops' data and reset included, is tied low through a tie
cell of the same cluster, and no tie cell takes more than eight inputs.
The outputs other than the gate's are left open. The gate therefore never
opens, the flops see no clock edge, and their reset holds their outputs
at 0. The timer sees no clock past a gate whose enables are tied, so the
flow's setup check and clock report count these flops apart and leave them
out of the skew.

The gates and the tie cells are marked so that repair neither sizes nor
removes them. The flops and the clock gates are left free, because the
tree builder stops on a sink that it may not touch, and repair does not
remove a flop or a clock gate.

``make check-spares`` measures a layout against this plan: the count and
mix of every cluster, its place among its unit's registers, the reach by
route over every register, the tie-offs, each gate's clock from the clock
pad and each flop's clock from its own cluster's gate, and the share.

Taking a spare
~~~~~~~~~~~~~~

An ECO takes a spare in three steps:

#. Cut each input that it uses from the tie net. An unused input stays
   tied, and an input of a used cell that must be constant stays on its tie.
#. Connect those inputs to the functional nets, and the output to the load
   pins that the fix moves to it, which are cut from their old nets.
#. Route only the nets that gained or lost a pin, on Metal1 to Metal4, with
   every other net's wiring held as it is.

To use a spare flop, you also cut the enable of its cluster's gate from the
tie net and drive it high, from a spare inverter whose input stays tied or
from a functional enable. The test enable stays tied. The clock tree is
not changed, since the gate has been a sink of it since the layout was
built, and the flop's clock arrives through the gate as at any gated
register. Never take a clock for a spare flop from an SRAM's clock chain
(``sram_feed_*``, ``sram_clock_*``): those nets run up to 1.0 ns ahead of
the registers, and a flop on them would miss hold into its neighbours.

An SRAM input allows 0.595 ns of slew at the slow corner, which the
weakest spares (``o21ai_1``, ``a21oi_1``, ``nor2_1``, ``xor2_1``) meet over
only about 170 to 210 um of wire. Drive an SRAM pin from a cluster's AND2,
OR2, MUX2 or buffer, which reach at least 460 um. At 140 MHz an ECO at full
reach adds 1.2 to 2.1 ns to its path, so a fix on a path with less slack
than that closes only at 117.6 MHz, and each ECO is timed at both grades.

The change then touches the masks of Metal1 to Metal4 and the vias
between them at most. Metal5, which the buses and the grid share,
TopMetal1, TopMetal2 and their vias stay as they are, as do the
transistors and the placement. Fill on the changed layers is redrawn
around the new wires.

Speed grades
------------

One die is sold in two grades, signed off on the same GDS and netlist:

=====  ==========  ==========  ===============  ==================
grade  ``clk``     period      ``out_clk``      workload
=====  ==========  ==========  ===============  ==================
117.6  117.6 MHz   8.503 ns    42.515 ns        at least 12.0 Ms/s
140    140 MHz     7.143 ns    35.715 ns        at least 14.3 Ms/s
=====  ==========  ==========  ===============  ==================

``constraints/func.sdc`` and ``constraints/func_140.sdc`` differ only in the
clock period and the one-period bounds of the crossings and asynchronous
inputs. Synthesis and every layout stage work on the 140 MHz constraints,
which contain those of the slower grade. Shift and capture are the same
in both grades. The function and the cycle of every output are those of
release 2.2, so the 140 MHz part codes a block in the same 15,000 cycles
or fewer, and the output port carries a segment in the same number of
``clk`` cycles. The 14.3 Ms/s of the faster grade is the lanes' rate, three
blocks of 512 samples in 15,000 cycles at 140 MHz. The port carries it for
byte budgets up to 3,007 bytes. Larger budgets, up to the 3,010 bytes that
the slower grade sustains, end at 14.29 Ms/s.

Where the time goes
~~~~~~~~~~~~~~~~~~~

At 7.143 ns a cycle has 1.36 ns less than at 8.503 ns. Release 2.2's routed
layout, timed at the slow corner against ``func_140.sdc`` with the
sign-off extraction (``flow/timing_classes.tcl``), fails setup on 26
endpoints by up to 0.477 ns, and 499 endpoints lie within 0.3 ns:

================  ========  ===========  =========  ==========================================================
class             failing   under 0.3    worst ns   worst path
================  ========  ===========  =========  ==========================================================
memory read       2         345          -0.114     lane 1 stream ``DOUT`` to ``rd_data``, 600 um, one buffer
memory input      0         0            (over)     list and table inputs keep 1.0 ns or more
long wire         6         30           -0.477     lane 2 records to the allocator's ``write_data``, 1,250 um
logic depth       16        118          -0.339     the allocator's slope compare, 32 stages
clock tree        2         6            -0.385     a return station's valid to the interleaver's pointer gate
================  ========  ===========  =========  ==========================================================

A memory read is the floor. At the slow corner the kit's tables give 6.45 to
6.86 ns from clock to ``DOUT`` for the two-port 512x32, 6.31 to 6.73 ns for
the 512x64 and 5.15 to 5.57 ns for the 256x48, and the 5% derate comes on
top. The scan flop behind ``DOUT`` needs 0.35 ns of setup and the clock
0.25 ns of uncertainty, so a read into a register beside the macro, on a
clock that arrives with the register's, misses 7.143 ns. The macros'
address and data setup times are negative (about -0.7 ns and -0.9 ns), and
their inputs had 1.0 to 3.9 ns of slack in release 2.2 at the new period.

The long-wire and clock-tree misses were made by repair at the slower
clock. Their drivers were small cells with slews of 1.0 to 1.6 ns, which
repair at 8.503 ns had no reason to change (the worst is an ``a22oi_1``
driving 0.17 pF at 1.56 ns). The logic-depth misses lie mostly in the
allocator's slope compare, whose 32 stages took 6.4 ns.

Fixes by class
~~~~~~~~~~~~~~

Memory read: each macro's clock is scheduled early. The offset is set by
master: 1.0 ns for the two-port 512x32 and the 512x64, and 0.5 ns for the
256x48, whose reads end 1.2 ns sooner. Release 2.2's worst read met with
0.58 ns of offset less 0.11 ns, and 0.3 ns more keeps a margin for the
extraction. Lane 0's coefficient memory lies about 1,400 um north of the
tree's early taps, and the earliest tap in reach arrives at 1.41 ns, so it
gets 0.65 ns. The offset is taken from the tree after it is built. Each
macro's clock pins hang on a buffer beside the macro, fed by a buffer
beside the chosen tap, so that the long wire loads the feed and not the
tree. Hung straight on taps high in the tree, the wires to the macros had
slowed whole branches, and the register skew rose from 0.25 to 0.44 ns.
The flow's clock report gives each macro's offset against its schedule,
apart from the register skew, and fails an offset that misses it by more
than 0.20 ns. The taps are picked on placement estimates, and the routed
extraction moves the offsets by up to 0.18 ns.

The offset costs the macro inputs what it gives the reads. With 0.5 ns more
offset, the list memory's inputs keep about 0.5 ns, which is the worst,
because its read feeds its own next address. Hold out of a macro loses the
same 0.5 ns from at least 1.6 ns at the fast corner. Hold into a macro
gains it. In shift and capture the clock is 40 ns, so the offsets matter
only for hold, where they act as in functional mode.

Read registers: every register whose ``D`` an SRAM output drives is placed
in front of its pin, just outside the halo, before legalization. There is
no logic between, so the wire shrinks to the halo's width.

Long wires and slew: repair cuts every data wire longer than 500 um with a
repeater before routing, and works at 140 MHz with 0.2 ns of setup margin
before routing and 0.05 ns on the routed layout. The platform's wire
estimates give Metal1 no capacitance, so the flow estimates it at
0.14 fF/um, as the extraction gives it.
The routed stages time each corner on the extraction scaled as sign-off
scales it (1.12 at the slow corner, 0.88 at the fast one), because the
flow's nominal extraction read release 2.2's worst path 0.21 ns better than
sign-off.

Logic depth: the allocator's slope compare is left to repair at the right
clock first, without an RTL change. A path that cannot close without an
extra cycle gets no cycle. It is listed open for the 140 MHz grade, and
that grade is then not signed off: release 3.0 needs both configurations
to pass.

Clock tree: the tree is now built to 0.15 ns of skew, because a tree built
to 0.25 ns read 0.40 ns once routed at the slow corner, and with no
``buf_2`` inside it (the leaves stay ``buf_2``), because the routed nets of
``buf_2`` nodes read up to 1.5 times their estimate. The flow's report
holds the registers within 0.40 ns at every corner. The gate-enable miss of
the table had a ``buf_1`` driving 0.24 pF, which the slew repair removes.

Floorplan: the allocator's table stands level with the middle band's upper
row instead of centred on the band. Centred, it closed the east end of
that band's channel, and the router took nets round it along Metal1 for
up to 900 um.

Spare cells: the clusters are created in the placement stage, before
legalization, and held there, so that they no longer move placed cells
after the tree.

Result
~~~~~~

On release 3.0's layout the sign-off reads +0.104 ns of setup at 7.143 ns
and +1.464 ns at 8.503 ns, both at the slow corner, and +0.099 ns of hold
at the fast corner. No endpoint lies below 0, and 41 lie within 0.3 ns: 32
SRAM reads (worst +0.229 ns) and 9 long wires in lane 0 (worst +0.103 ns).
The layout meets setup up to about 142.1 MHz, set by a long wire in lane
0's coder. By the flow's timing on its extraction scaled for each corner,
the macro inputs keep at least 0.95 ns of setup (lane 0's list memory) and
0.10 ns of hold, hold out of the macros keeps at least 1.63 ns at the fast
corner, and the reads keep 0.22 to 1.40 ns of setup.

Compact die
-----------

The compact die is a second die of the same part, with the same package,
pads, pinout, board interfaces, function and cycles. Each lane keeps its
coefficients in two single-port banks instead of one two-port memory, and
the die is smaller. Its top cell is ``ammanford_bpc_compact``, so that the
views of the two dies never share a cell name. It is signed off at both
grades on one layout, as the first die is. You build it with
``DIE=ammanford_bpc_compact`` on any make target. Its settings change the
first die's from the files in ``flow/compact``, and the first die's layout
does not move.

Memories
~~~~~~~~

=========================================  ====================================  =================  ===========  =======================================
instance                                   macro                                 size (um)          area (um2)   use
=========================================  ====================================  =================  ===========  =======================================
``u_lane[i].u_coef.g_bank[0].u_sram``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78    49,488       coefficients of block bank 0
``u_lane[i].u_coef.g_bank[1].u_sram``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78    49,488       coefficients of block bank 1
``u_lane[i].u_list``                       ``RM_IHPSG13_2P_512x32_c2_bm_bist``   685.49 x 219.77    150,650      insignificant queue and significant array
``u_lane[i].u_stream``                     ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34    150,102      streams of two blocks
``u_alloc.u_table``                        ``RM_IHPSG13_1P_256x48_c2_bm_bist``   596.48 x 118.78    70,850       pass records of two segments
=========================================  ====================================  =================  ===========  =======================================

The 13 macros cover 1,270,039 um2, against 1,425,058 um2 on the first die.
The coefficient wrapper (``rtl/compact/bpc_coef_memory.sv``) keeps the first
die's ports and read rules. Address bit 8 selects the bank. A read takes one
cycle, and one read register after the bank select holds the last word read
until the next read. At the slow corner the kit's tables give a bank 5.02
to 5.44 ns from clock to ``DOUT``, against 6.45 to 6.86 ns for the two-port
512x32. The list memory stays
two-port, because its loop reads and appends in one cycle.

Bank protocol
~~~~~~~~~~~~~

The lane's bank handshake keeps the reads and writes of a bank apart. The
dispatcher writes bank ``b`` only while ``loaded[b]`` is clear, and the
lane sets ``loaded[b]`` with the block's last word. A block starts only
from a loaded bank, which becomes ``active_bank``, and the coder reads only
``active_bank`` and only while it is busy. ``loaded[active_bank]`` clears
when the coder is done, after its last read, and the release reaches the
dispatcher through the return station, so the first write to a released
bank comes at least one cycle after the coder's last read of it. A bank is
therefore never read and written in one cycle. The wrapper asserts this in
every run, and the lane already asserted that a write never hits
``active_bank`` while the coder is busy. The unit bench in
``tests/unit/coef`` shows the assertion firing on a forced collision.

Outline
~~~~~~~

The outline is derived as for the first die and then frozen for this die.
The compact netlist has 38,015 cells of 660,643 um2. With 1,270,039 um2 of
macros at 52% starting utilization the core is 3.713 mm2, and at the first
die's 468 rows (1,769.04 um) it is 2,099.04 um wide on the site grid. The
pad ring and core ring take 370 um on each side, so the die is 2,840 x
2,510 um, 7.128 mm2, 6.0% less than the first die's 7.580 mm2.

Floorplan
~~~~~~~~~

The bands and columns follow the first die. The lanes stand north to south
in bands of 589.7 um, lane 0 to the north. In each band the upper row
(R0) holds bank 0 at the west end and the list memory beside it, and the
lower row (MX) holds bank 1 at the west end and the stream memory at the
east end, so that every pin faces the 98.6 um channel between the rows.
The banks stand one above the other across the channel, flush with its
edges. Stacked in one row they would need 278 um of height with their
halo and leave a channel of about 40 um. Side by side they would make the
upper row 1,600 um long and leave the east column no room for the table.
Split across the rows, the upper row needs 1,182 um and the lower row
1,281 um with 20 um halos, and the band height stays that of the first
die. The read register and the bank select sit in the channel between the
two banks, and the dispatcher's write data reaches both from the west
column.

The 2,099 um core then holds a west column of 181.4 um, the SRAM rows of
1,281.1 um and an east column of 636.5 um, which is the table's width with
its halos. The table stands in the east column level with the middle
band's upper row, as on the first die. The dispatch buses run in the west
column, and the three 64-bit stream-read buses leave the stream memories at
the east end of each lower row straight into the east column, where they
run north and south to the interleaver. Soft blockages cover the gaps
between the macros of a row and the gap between one band's stream memory
and the next band's list memory, where no pin faces. The space between one
band's lower bank and the next band's upper bank, about 213 um high, is
left to logic.

Each lane's cells are held in a region over its band, between the columns,
for global placement only (``flow/place_guides_compact.tcl``). Cells that
synthesis named by number join the lane whose cells read their output. The
regions are released before repair, whose new buffers belong to no lane.

Timing plan
~~~~~~~~~~~

The first placement, timed at 7.143 ns with ideal clocks at the slow corner
(``make timing-classes``), gives these classes, recorded in
runs/12_compact_die.rst:

================  ========  ===========  =========  =============================================
class             failing   under 0.3    worst ns   note
================  ========  ===========  =========  =============================================
memory read       266       285          -0.361     list -0.361, stream -0.209, banks -0.141
memory input      0         0            (over)
long wire         62        154          -1.466     lane 1's coder, cells 2,042 um apart in sum
logic depth       11        37           -3.635     the output bytes, ideal ``out_clk``
clock tree        0         0            (ideal)    no tree yet
================  ========  ===========  =========  =============================================

The list and stream memories keep the first die's early clocks of 1.0 ns.
The banks' reads miss by 0.14 ns with ideal clocks, so the banks need an
early clock as well, and they get 0.5 ns, as the table does, which leaves
their inputs over 1 ns of setup. The long wires and the logic depth are
left to repair at 140 MHz, as on the first die. The output bytes' miss is
that of an ideal ``out_clk`` at placement and goes once the tree is built.

Hold into a bank gains its 0.5 ns of offset and hold out of it loses the
same from its clock-to-output time of about 1.6 ns at the fast corner, as
for the table.

Clock distribution
~~~~~~~~~~~~~~~~~~

The compact die keeps the first die's distribution: the builder's tree from
the ``clk`` pad at the south centre, built to 0.15 ns with ``buf_4`` to
``buf_16`` inside and ``buf_2`` leaves, and each SRAM's clock pins hung
through a buffer of their own beside the macro and a feed buffer on an
early tap. The narrower core brings the core's far corners about 90 um
closer to the pad, 2.82 mm away by Manhattan distance against 2.91 mm on
the first die. The target is a register skew of at most 0.30 ns at every
corner by the flow's clock report, with the SRAM offsets reported apart.

Three attempts were made on this floorplan, each routed and extracted:

.. list-table::
   :header-rows: 1

   * - attempt
     - built, slow
     - routed, slow
     - routed, fast, and remarks
   * - 1. the first die's tree on the compact floorplan
     - 0.196 ns
     - 0.327 ns
     - 0.113 ns
   * - 2. attempt 1, with the routed tree evened out to 0.25 ns by the
       router's clock repair
     - 0.196 ns
     - 0.327 ns
     - The repair reads the scheduled SRAM offsets as 1.27 ns of skew and
       keeps the tree as it is.
   * - 3. wire estimates scaled by corner as the extraction is, so that the
       builder sees the slow corner's capacitance
     - 0.148 ns
     - 0.313 ns
     - 0.128 ns, but lane 2's list memory runs 0.23 ns past its offset,
       over the tolerance

The register spread at the slow corner lies inside each region, not
between them: every band and column has a mean within 0.06 ns of the
others, and the latest registers sit on a few leaves of 12 to 13 levels.
The tree grows by about 0.15 ns of skew at the slow corner from its build to
the routed extraction, while at the fast corner it shrinks. The target is
therefore open at 0.313 ns, its best figure. The layout keeps attempt 1's
tree, whose offsets all meet their tolerance. With the status flags'
spare cluster added (below), its routed skew reads 0.345 ns at the slow
corner and 0.133 ns at the fast corner, within the flow's bar of 0.40 ns,
and the offsets lie within -0.08 to +0.10 ns of their aims. A trunk of
matched length to one tap a region (the router's net length matching on
Metal4 and Metal5) and trees built per region below the taps were not
tried.

Designed clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 leaves the register tree to the tree builder over the whole
core. Its leaves sit 12 to 13 levels below the pad, the latest register
sees the clock 3.998 ns after the port at the slow corner, and the
routed register skew is 0.345 ns. Sign-off derates cells and nets by 5%
early and late on clock paths as well, so a launch and capture pair loses
about a tenth of the insertion that it does not share. The designed
distribution below is tried in three attempts, each set by a file
``flow/compact/clock_attempt_N.tcl`` that ``make clock-attempt
ATTEMPT=N`` passes as ``FLOW_OVERRIDE``. Release 4.0's layout stays the
die's build until an attempt signs off.
The goals are the following, on the routed layout as sign-off extracts
it, both grades on one layout:

============================================  ==============  ===============
figure                                        release 4.0     goal
============================================  ==============  ===============
register skew, slow corner                    0.345 ns        0.25 ns
register skew, fast corner                    0.133 ns        0.12 ns
latest register insertion, slow corner        3.998 ns        3.0 ns
SRAM offsets against their aims, slow         -0.08/+0.10 ns  within 0.15 ns
setup, slow corner, 140 MHz                   +0.058 ns       +0.15 ns
hold, fast corner, every mode                 +0.046 ns       +0.05 ns
clock tree and gates, workload, typical       5.231/6.187 mW  no more
============================================  ==============  ===============

Sinks
^^^^^

``make clock-sinks`` counts the clock pins of the placed design by
region (``flow/clock_sinks.tcl``, with the regions of
``flow/clock_regions.tcl`` taken from the floorplan's own figures). The
counts below are those of the placement with the bank read registers in
the channel between the banks (below). The SRAM column counts clock pins,
16 of 13 macros:

=======  ====================  =====  ======  ======  =====  =====  ====
region   x, y (um)             free   gated   in_clk  spare  gates  SRAM
=======  ====================  =====  ======  ======  =====  =====  ====
band 0   551-1833, 1550-2139   82     1,682   0       14     36     5
band 1   551-1833, 960-1550    85     1,769   0       18     38     5
band 2   551-1833, 370-960     83     1,746   0       9      34     5
west     370-551, 370-2139     32     568     299     15     19     0
east     1833-2469, 370-2139   88     1,489   0       28     51     1
=======  ====================  =====  ======  ======  =====  =====  ====

Free registers hang on the core clock net itself, gated ones behind one of
the 136 functional clock gates, and the spare flops behind the 42 spare
gates. Only 370 registers are free. A gate drives a median of 33
registers and at most 292 (each lane's two ``u_nodes`` banks), and 13
gates drive 100 or more. The report also lists each gate's registers,
their span and their regions. The registers of the three return-station
gates follow the station along its route into two regions, and a few
other gates have one to three registers across a region's edge; the rest
lie in their gate's region. Placement already puts each gate at the
middle of its registers, so the gates are not moved again.

Trunk
^^^^^

The ``clk`` pad's core pin is at x = 1,420 um on the south edge, under
lane 2's stream memory. A root buffer in the first free row, 235 um
above the pad, left the pad driving 0.2 pF at a slew of 0.58 ns on the
placement estimates, and the root alone took 0.56 ns. The trunk is:

====================  ==========  ===========================  ====================================
cell                  master      place (um)                   drives
====================  ==========  ===========================  ====================================
``clk_trunk_root``    ``buf_16``  1,420, 370.4, fixed          the spine, 885 um up Metal4
``clk_trunk_hub``     ``buf_16``  1,420, 1,255 (band 1)        the five branch drivers
``clk_branch_R``      ``buf_16``  at the hub, one a region     one wire to the middle of region R
``clk_sram_tap_N``    ``buf_16``  at the hub, one a band       the SRAM clock buffers of band N
====================  ==========  ===========================  ====================================

The root stands in the halo row of the stream memory, on the core's
edge, so that the pad drives 60 um. The regions' middles lie 848 um from
the hub for band 0, 331 um for band 1, 819 um for band 2, 1,003 um for
the west column and 735 um for the east column. The spine and the
branches cross SRAMs, which block Metal1 to Metal4 and carry the grid's
Metal5 stripes, so the router takes them round: on attempt 2's global
routes the spine is about 1.7 mm, the branches 0.9 to 1.1 mm and each
SRAM tap 1.8 to 1.9 mm. Their lengths are not matched, since the hub
cannot stand at the same distance from all five, but with the
non-default rule below the branches' far ends arrive within 0.03 ns of
each other. On the placement estimates of attempt 2 the pad's core pin
sees the clock at 0.29 ns at the slow corner and 0.12 ns at the fast
corner, the hub's input at 0.59 and 0.32 ns, the hub's output at 0.83
and 0.44 ns, and the branches' far ends at 1.00 to 1.02 ns and 0.52 to
0.54 ns. The pad's own input
stage counts 0.15 ns of the first figure on these estimates, and 1.07 ns
once routed, since the extraction adds the bond pad's 1.6 pF.

Region trees
^^^^^^^^^^^^

Each region's sinks hang on its branch: free registers, gates, the test
clock mux in the west column, and the spare gates. Two ways are tried:

1. Own trees (attempt 1, ``flow/clock_regions_own.tcl``). Every gate's
   registers are split by halves along the longer side into groups of at
   most 8, the fanout limit, and each group gets a buffer at its middle:
   ``buf_2``, with groups split further until a leaf spans at most 100
   um. The buffers are grouped again the same way, with ``buf_8`` or
   ``buf_16`` by span, up to one ``buf_16`` beside the gate. A region's
   sinks are then sorted into classes by the time behind them, and each
   class hangs on its step of a chain of ``buf_4`` cells from the branch,
   so that a free register waits for the deepest gate. Leaves that still
   run early get pad cells (``buf_2``, about 0.1 ns each) ahead of them.
2. The tree builder (attempts 2 and 3,
   ``flow/clock_regions_builder.tcl``). One call of the builder from the
   pad, with the trunk's cells held, counts the trunk as the design's own
   buffers and balances the gated branches against the rest, as in
   release 4.0 (``buf_4`` to ``buf_16`` inside, ``buf_2`` leaves,
   clusters of 8, built to 0.15 ns). Attempt 3 also lets the builder split
   the hub's loads and buffer the spine, and trims the result on a trial
   global route (below).

On the placement estimates, own trees put the latest register at 2.63
ns (slow) and the builder at 2.17 to 2.29 ns, against 3.15 ns for release
4.0's tree. Below a gate the builder's trees are 2 to 3 levels deep, and
a register is 9 to 11 cells below the pad's core pin, against 12 to 13
in release 4.0's tree.

Wiring
^^^^^^

The trunk's nets (the spine, the hub's net, the branches and the SRAM
taps) take a non-default rule of twice the width and twice the spacing,
from ``create_ndr``, on every layer. The global router lays them on
Metal4 (upright) and Metal5 (across), and the tree builder's upper
levels get its own rule on half of them. All nets are routed in the same
runs: there is no separate order for the clock.

The growth of skew from the built tree to the routed one is measured
rather than assumed. Release 4.0's tree read 0.188 ns at the slow corner
on its placement estimates, 0.373 ns on its global routes with the
capacitance scaled by 1.12, as sign-off scales its extraction, and
0.345 ns once routed and extracted. The global routes therefore predict
the routed skew to within 0.03 ns, while the placement estimate reads
0.15 to 0.19 ns low: the routes run longer than the estimate's Steiner
trees, most round the macros. ``make judge-clock CLOCK_STAGE=7_grt``
(``flow/judge_clock.tcl``) judges each attempt that way, one corner a
session, and an attempt is routed in detail only when it meets the goals
there. Attempt 3 takes the growth out before the SRAMs hang on the tree:
it routes globally inside the clock stage, reads each gate's subtree and
each free leaf at the slow corner with the capacitance scaled, and puts
pad cells ahead of those that run early, towards the latest.

On attempt 2's global routes the trunk's nets take about 12 mm, about
6 mm of it on Metal5, each at three tracks of 0.48 um. Band 1's channel
has about 200 Metal5 tracks, and the hub's nets there (the spine's end,
the five branches and the three SRAM taps) take up to 27 of them where
they leave the hub. The global routes had no overflow in any attempt.
The TopMetal layers carry only the grid and are not used.

SRAM clocks
^^^^^^^^^^^

Each band's SRAM tap hangs on the spine at the hub. Each SRAM's clock
pins hang on its band's tap (the table on band 1's) through one ``buf_4``
beside the macro, clear of its halo. The tap then runs the pins earlier
than the aims, and ``buf_4`` steps, about 0.15 ns each at the slow
corner, are added at the head of each SRAM's chain until the pins run
ahead of the mean of their registers by the scheduled offset (1.0 ns for
the list and stream memories, 0.5 ns for the banks and the table),
checked within 0.075 ns on the placement estimates. This replaces release
4.0's search over the tree's taps. The offsets are then judged on the
global routes with the registers.

Budget
^^^^^^

The shares aimed at, at the slow corner, routed:

================================  ==============  =====================
share                             skew (ns)       insertion (ns)
================================  ==============  =====================
pad and input stage               0               1.30
trunk to the branch ends          0.04            0.70
region trees below the branches   0.15            1.0 to 1.4
routing, left after the trim      0.06            (in the above)
total                             0.25            3.0 to 3.4
================================  ==============  =====================

The insertion goal of 3.0 ns leaves the core 1.7 ns after the pad's 1.30
ns. With a fanout limit of 8, about 8,000 registers behind 136 gates
need at least eight cells from the pad's core pin to a register behind a
large gate (root, hub, branch, two levels to the gates, the gate, a
node and a leaf below it), about 1.6 ns at the slow corner with the
wires, so the goal can be reached only with every level at its shortest.
The insertion column of the table therefore runs past the goal, and the
setup figures below take 3.3 ns. At the fast corner the shares come to
about half: 0.54 ns at the branches' ends on the placement estimates.

The timer removes the common path's derate from each pair (release
4.0's clock report shows 0.232 ns of it on its worst setup pair). Two
registers in different regions share the path to the hub's output,
about 1.8 ns routed at the slow corner, and in one region the path to
the branch's far end. Release 4.0's tree split about 1.74 ns from the
port. With 5% derates on both sides, a pair loses 0.05 x (the two
unshared parts): about 0.21 ns in release 4.0 and 0.15 ns with the trunk
at an insertion of 3.3 ns, so the 140 MHz setup gains about 0.06 ns
from the insertion and up to 0.1 ns from the skew, from +0.058 ns
towards +0.15 ns. Hold at the fast corner gains the same share of a
smaller figure, about 0.02 ns, and the hold repair keeps its margin of
0.1 ns.

Test clocks
^^^^^^^^^^^

``in_clk`` keeps its own tree behind the test clock mux in the west
column, built by the same way as the region trees. In shift and capture
the mux passes ``clk`` from the west branch, and the in_clk registers sit
behind the mux as behind a gate, balanced with the rest of the west
region: the tree builder counts the time behind the mux as behind a
gate, and attempt 1 puts the mux in the class of that time. The scan
shift and capture modes at 25 MHz use the same tree, so
their hold checks see the same skew as functional mode, and the hold
repair of each mode's ECO round pads them as before. The 28 registers on
the ports with board budgets lie in the east column (``out_clk`` and the
output registers) and the west column (the input registers on
``in_clk``), each set on one branch. The flow's clock report holds each
set within 2% of its clock's period or 0.3 ns of its mean, whichever is
larger, as the port budgets of doc/interface.rst assume.

Read registers of the banks
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each bank's read register
stands behind the bank select, an and-or cell and an inverter fed by the
two banks' outputs. ``flow/place.tcl`` puts such a register, with its
select cells, at the middle between the two banks' pins, clear of both
halos, when the die's settings give ``read_select_depth``: that is in the
channel between the banks, which face each other across it. It moves the
96 read registers of the three lanes. The first die has no such select
and does not set it.

Attempts
^^^^^^^^

The three attempts are recorded in runs/13_clock_trunk.rst. None met the
goals on its global routes, so none was routed: attempt 3 came closest in
skew (0.303 ns slow, 0.126 ns fast) and attempt 2 in insertion (2.442 ns,
about 3.35 ns routed) and in setup at 140 MHz (+0.413 ns against +0.050
ns for release 4.0's tree, both on the global routes). Release 4.0's
layout therefore stays the compact die's build, without the bank read
registers' move, and the missed goals stand in ``signoff/pending``.

Spare cells
~~~~~~~~~~~

The first die's plan carries over: at least 1% of the placed cells, every
register within 380 um by route below Metal5 round the macros and their
halos, and each cluster's flops behind its own spare clock gate. The
clusters follow the units as on the first die, with eight for lane 1,
whose registers at the west end of its band lay 428 um from the nearest of
six. The status flags belong to no unit, and at the south end of the east
column they lay 416 um from the nearest cluster, so they get one of their
own. That makes 42 clusters, 714 cells, 1.41% of the placed cells, with
every register within 352 um.

Pad ring and bonding
~~~~~~~~~~~~~~~~~~~~

The pads, their order and the package bonding are the first die's. The
west and east edges keep the die height of 2,510 um that the west edge's
23 pads set. The north and south edges are 180 um shorter, 2,840 um, and
each still holds its 11 pads of 80 um with the supply pads' fillers in a
span of 2,200 um between the corners, so the spare length is spread over
the gaps as before. Every bond pad keeps its edge and order, so the
package's bond wires land on the same pads, on shorter north and south
edges. ``checks/pad_list.py`` writes the pad list with its package bonding
for this die as for the first.

Size
----

==========================================  ========  =======
unit                                        cells     flops
==========================================  ========  =======
``bpc_in_if`` with the FIFO                 1,000     350
``bpc_framer``                              3,000     1,200
``bpc_dispatch``                            1,500     500
``bpc_lane``, each of 3                     6,800     1,700
``bpc_alloc``                               3,000     700
``bpc_interleave`` and ``bpc_out_if``       2,500     900
clock, reset and test                       300       20
total                                       31,700    8,770
==========================================  ========  =======

These are the planned figures. The figures of each synthesis run are in the
run records.
