Units and internal buses
========================

This chapter gives each unit's ports and the buses between units. Every unit
is in ``rtl/``, one module per file. ``NUM_LANES`` is 3. All units run on
``clk`` with the active-low core reset ``rst_n`` (asynchronous assertion,
synchronized release), except the write side of ``bpc_in_if``.

Hierarchy
---------

================================  ==================================================
instance                          module
================================  ==================================================
``ammanford_bpc``                 chip top: 44 signal pads, 16 supply pads, ``u_core``
``u_core``                        ``bpc_core``
``u_core.u_in``                   ``bpc_in_if``
``u_core.u_framer``               ``bpc_framer``
``u_core.u_dispatch``             ``bpc_dispatch``
``u_core.u_disp_station[i]``      ``bpc_station``, dispatch bus to lane ``i``
``u_core.u_lane[i]``              ``bpc_lane``
``u_core.u_req_station[i]``       ``bpc_station``, stream read request to lane ``i``
``u_core.u_ret_station[i]``       ``bpc_station``, stream read return from lane ``i``
``u_core.u_alloc``                ``bpc_alloc``
``u_core.u_interleave``           ``bpc_interleave``
``u_core.u_out``                  ``bpc_out_if``
================================  ==================================================

Memories: ``u_lane[i].u_coef``, ``u_lane[i].u_list`` (``bpc_sram_2p512x32``),
``u_lane[i].u_stream`` (``bpc_sram_1p512x64``) and ``u_alloc.u_table``
(``bpc_sram_1p256x48``). Each wrapper holds one kit macro as ``u_macro`` and
a capture register on every read data bit. The capture register loads only
in the cycle after a read, behind a clock gate, so it holds the last word
read until the next read.

The dispatch, request and return stations load their data only with
``valid_in``, behind a clock gate, and every reader checks ``valid_out``.
The two release stations carry their data on the free clock.
``u_core.g_scan_out[i]`` (``bpc_scan_out``) passes the end of scan chain
``i`` to ``scan_out[i]`` only while ``test_mode`` is 1.

Input FIFO read side
--------------------

``bpc_in_if`` to ``bpc_framer``: ``word_data[15:0]``, ``word_valid``,
``word_ready``. A word moves when ``word_valid`` and ``word_ready`` are both 1.

Framer to dispatcher
--------------------

``fr_valid``, ``fr_ready``, ``fr_kind[1:0]``, ``fr_addr[7:0]``,
``fr_data[31:0]``. A word moves when ``fr_valid`` and ``fr_ready`` are both
1. Each block is sent as 256 coefficient words, 10 node words and one
``loaded`` word, in that order.

==========  ============  ==============  ===================================================
kind        name          ``fr_addr``     ``fr_data``
==========  ============  ==============  ===================================================
0           coefficient   word 0 to 255   bits 15:0 coefficient ``2w``, bits 31:16 coefficient ``2w+1``, each ``{sign, magnitude[14:0]}``
1           node codes    word 0 to 9     bits ``4k+3:4k`` hold the code of node ``8w+k``; nodes above 72 are 0
2           loaded        0               bits 19:16 bit-plane count, bits 15:0 byte budget, of the block's segment
==========  ============  ==============  ===================================================

The dispatcher holds ``fr_ready`` low on the first coefficient word of a
block until the target lane has a free bank.

Dispatch bus
------------

From ``bpc_dispatch`` through ``u_disp_station[i]`` to ``u_lane[i]``:
``dl_valid``, ``dl_kind[1:0]``, ``dl_bank``, ``dl_addr[7:0]``,
``dl_data[31:0]``. The fields are the framer's, with the target bank added.
In a ``loaded`` word the dispatcher adds the block tag in bits 22:20:
bit 22 is the segment's parity and bits 21:20 the block's number in its
segment (0 to 2).

Block ``n`` since reset goes to lane ``n mod NUM_LANES``. Each lane's banks
are filled alternately, starting with bank 0. The dispatcher counts bank
``b`` of lane ``i`` as full from its first coefficient word until the lane
pulses ``coef_release[b]``.

Each register stage on the path is one cycle: the dispatcher's output
register, the station, the lane's input register, then the memory's write
edge. A coefficient word therefore reaches its memory's write port three
cycles after it leaves the dispatcher's output register.

Pass records
------------

From ``u_lane[i]`` to ``bpc_alloc``: ``rec_valid``, ``rec_ready``,
``rec_last``, ``rec_tag[2:0]``, ``rec_pass[4:0]``, ``rec_data[47:0]``. A
record moves when ``rec_valid`` and ``rec_ready`` are both 1. A lane sends a
pass record (``rec_last`` 0, ``rec_pass`` from 1 to 30) at the end of every
pass, with the 48-bit layout of :doc:`coding`, then one block record
(``rec_last`` 1) when the block is done and its last stream word has been
written.

==========  =======  ============================================
bits        width    block record field
==========  =======  ============================================
43:40       4        first plane ``T``, 15 for an all-zero block
39:35       5        pass count ``J``
34          1        stream bank that holds the block
33:32       2        lane number
15:0        16       byte budget of the block's segment
others               0
==========  =======  ============================================

Segment descriptor
------------------

From ``bpc_alloc`` to ``bpc_interleave``: ``seg_valid``, ``seg_ready``, and
for each block ``k`` of the segment ``seg_first_plane[k][3:0]``,
``seg_passes[k][4:0]``, ``seg_bytes[k][14:0]``, ``seg_lane[k][1:0]`` and
``seg_bank[k]``. It moves when ``seg_valid`` and ``seg_ready`` are both 1.

Stream read
-----------

From ``bpc_interleave`` through ``u_req_station[i]`` to ``u_lane[i]``:
``sr_req`` and ``sr_addr[8:0]`` (bank in bit 8). The lane applies the request
to its stream memory in the cycle it arrives, ahead of its own write. The word
comes back from the capture register as ``sr_rdata[63:0]`` with ``sr_rvalid``,
through ``u_ret_station[i]``. The interleaver releases a stream bank with a
one-cycle pulse on ``stream_release[1:0]``, which takes the same station.

=====  ==========================================
cycle  held in
=====  ==========================================
0      interleaver request register
1      request station; the memory samples the address at the end of the cycle
2      memory output settling
3      wrapper capture register
4      return station
5      interleaver receive register
=====  ==========================================

The round trip is therefore 5 cycles, against the bound of 6.

Output bytes
------------

From ``bpc_interleave`` to ``bpc_out_if``: ``ob_valid``, ``ob_data[7:0]``,
``ob_ready``. ``ob_ready`` is a one-cycle pulse at the ``clk`` edge at which
the output stage takes the byte into its output register.

Busy flags
----------

Every unit has a ``busy`` output. ``status_busy`` is their registered OR.
