Interface
=========

ammanford-bpc takes 16-bit wavelet coefficients from the transform FPGA on its
west edge and sends compressed segments to the downlink formatter on its east
edge. This chapter gives everything that can be seen at the ports, which is
enough to write a testbench from. The coded stream itself is defined in
:doc:`coding`.

Ports
-----

=================  =====  ===========  ============================================================================================
port               dir    clock        function
=================  =====  ===========  ============================================================================================
``clk``            in     ``clk``      core clock, 117.6 MHz (8.503 ns) or 140 MHz (7.143 ns), by speed grade; 25 MHz in scan shift
``rst_n``          in     async        chip reset, active low
``in_clk``         in     ``in_clk``   25 MHz clock forwarded by the FPGA, asynchronous to ``clk``
``in_data[15:0]``  in     ``in_clk``   input word
``in_valid``       in     ``in_clk``   ``in_data`` holds a word
``in_ready``       out    ``in_clk``   the chip accepts a word at this edge
``out_clk``        out    ``clk``/5    forwarded output clock
``out_data[7:0]``  out    ``out_clk``  output byte
``out_valid``      out    ``out_clk``  ``out_data`` holds a byte
``out_ready``      in     async        the formatter can take bytes
``status_busy``    out    async        a block or segment is in flight
``status_error``   out    async        sticky error flag
``test_mode``      in     static       1 selects the test configuration
``scan_en``        in     ``clk``      1 shifts the scan chains
``scan_in[3:0]``   in     ``clk``      scan chain inputs
``scan_out[3:0]``  out    ``clk``      scan chain outputs
=================  =====  ===========  ============================================================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. With
``test_mode`` 1 the input side is clocked by ``clk`` instead of ``in_clk``,
and ``rst_n`` reaches every register without its synchronizers, except the
output stage, whose own reset is described under `Resets`_. ``scan_en``
drives the test enable of every clock gate. With ``scan_en`` 1 every gate is
open and the four scan chains shift from ``scan_in`` to ``scan_out`` on
``clk``. With ``scan_en`` 0 each gate follows its functional enable, so in a
capture cycle (``test_mode`` 1, ``scan_en`` 0) a register behind a closed
gate keeps its value and one behind an open gate loads, as in operation.
``scan_out`` is 0 whenever ``test_mode`` is 0, whatever the chains hold.

``scan_en`` may change only between 2.0 ns and 16.0 ns after a rising edge
of ``clk``, both at the pads. It is therefore stable from 24 ns before each
capture edge until 2.0 ns after it, and the same holds at the shift edges
on either side. At the slow corner the net takes at most 8.2 ns from the
pad to every scan flop and clock gate. Changed at the edge itself, it would
reach the nearest flops 1.2 ns too soon for their hold, which sets the
2.0 ns.

Input port
----------

A word is transferred at a rising edge of ``in_clk`` at which ``in_valid`` and
``in_ready`` are both 1. The FPGA launches ``in_data`` and ``in_valid`` from
the previous rising edge, and they settle between 2 ns (input delay minimum)
and 16 ns (input delay maximum) after it. ``in_ready`` is driven from a register
on ``in_clk``, and the FPGA may hold ``in_valid`` high for any number of
cycles. ``in_valid`` may fall between any two words. ``in_clk`` must run
continuously, because a word reaches the core only after two more rising
edges of ``in_clk``: it is written into the FIFO at the edge after the one
that accepts it, and shown to the ``clk`` side one edge after that.

``in_ready`` is 0 while ``rst_n`` is low and until both clock domains have left
reset: it rises at the fifth or sixth rising edge of ``in_clk`` after
``rst_n`` rises. After that it falls only while the dispatcher holds the first
coefficient word of a block whose lane has no free coefficient bank. The chip
then accepts the block header and at least 18 of its coefficients before
``in_ready`` falls: two wait in the framer, one at the FIFO's read port and 15
or 16 in the 16-entry FIFO. Each lane has two banks, so ``in_ready`` stays 1
at least until the seventh block header after reset has been accepted.

Packets
-------

The input is a sequence of packets. The first word of a packet is its header,
whose bits 15:12 give its type.

==========  ===============  ================================================
type        packet           words after the header
==========  ===============  ================================================
1           configuration    1: the segment byte budget, in bytes, header included
2           block            512 coefficients, two's complement
4           error clear      none
others      framing error    none
==========  ===============  ================================================

In a configuration header, bits 3:0 give the bit-plane count and bits 11:4
are ignored. In a block header and in an error clear, bits 11:0 are ignored.
A word is a header only where the framer expects one. The word after a
configuration header is its budget and the 512 words after a block header
are its coefficients, whatever their bits 15:12 hold.

A configuration with a bit-plane count of 0, or with a budget below 12 (the
segment header), is dropped whole. The configuration in force stays, and
``status_error`` is set when the framer takes the configuration's budget
word. A valid configuration takes effect at the next segment boundary: a
segment uses the configuration in force when its first block header is
accepted, and keeps it for all three of its blocks even if another
configuration arrives in between.

A segment is sent only after its third block has arrived. To send the last
one or two blocks of a frame, follow them with all-zero blocks, which are
sent with first plane 15, no passes and no bytes.

A header of type 0, 3 or 5 to 15 is a framing error. ``status_error`` is set,
and every later word is accepted and discarded, with ``in_ready`` high, until
``rst_n``. Segments whose three blocks are complete at the error are still
coded and sent. The blocks of an incomplete segment are never sent and stay
held, so ``status_busy`` stays 1 until ``rst_n``. No resynchronization is
attempted, because coefficient words can take any value.

==========================  ===========
configuration               reset value
==========================  ===========
bit-plane count              12
segment byte budget          2,400
==========================  ===========

Budgets above 3,010 bytes, the 12-byte header included, cannot sustain
12 Msamples/s, because the output port carries one byte every five
``clk`` cycles.

Output port
-----------

``out_clk`` is ``clk`` divided by 5. It is high for two ``clk`` cycles and low
for three. ``out_data`` and ``out_valid`` change only at the ``clk`` edge that
is two cycles after a rising edge of ``out_clk``, so they are stable from
17.0 ns (14.3 ns at 140 MHz) after one rising edge of ``out_clk`` until the
next rising edge, 25.5 ns (21.4 ns) later. A byte is transferred at every
rising edge of ``out_clk`` at which ``out_valid`` is 1. The formatter must
sample there.

``out_ready`` is asynchronous and passes through a two-stage synchronizer.
After it falls, at most two more bytes are transferred, and the formatter must
take them. No byte is sent while the synchronized ``out_ready`` is 0. After
``out_ready`` rises, the next byte of a segment is transferred within 10
``clk`` cycles.

The output is a sequence of segments in the format of :doc:`coding`, with no
gap inside a segment other than those that ``out_ready`` causes. Segments are
sent in the order of their blocks.

Status flags
------------

``status_busy`` rises after the acceptance of a block header and stays 1
until the last byte of that block's segment has been sent, and it is 1
whenever any block or segment is held anywhere in the chip. It rises at most
2 ``in_clk`` cycles plus 5 ``clk`` cycles after the ``in_clk`` edge that
accepts a block header. With nothing else held, it falls at most 3 ``clk`` cycles after the rising edge of
``out_clk`` that transfers the segment's last byte. Both flags are registered
on ``clk`` and may change at any ``clk`` edge, so the board must synchronize
them.

``status_error`` is set by a framing error or a dropped configuration.
Because a reset discards every block and segment in flight, you can
acknowledge a dropped configuration with an error clear instead. The flag
falls when the framer takes the error clear as a header, in order with the
words before it, so a configuration dropped before the clear is covered by it
and one dropped after it sets the flag again. Words can wait in the input
FIFO behind a block, so the flag may fall some time after the error clear
was accepted at the input port. An error clear with the flag
already 0 has no effect. Apart from the flag, an error clear changes
nothing: the configuration in force, the blocks and segments in flight,
``status_busy`` and the timing of every other output stay as they are.

A framing error cannot be cleared. Every word after it is discarded, error
clears included, so ``status_error`` stays 1 until ``rst_n``.

Resets
------

``rst_n`` is the only reset. Its assertion is asynchronous in every domain.
Its release is synchronized separately in the ``clk`` and ``in_clk`` domains,
by two stages each, so each domain leaves reset on its own clock.

============================  ====================================================
domain                        in reset
============================  ====================================================
``in_clk``                    input register and FIFO write side cleared; ``in_ready`` 0
``clk``                       FIFO read side, framer, dispatcher, lanes, allocator and interleaver cleared; configuration back to its reset values; ``status_error`` cleared
output stage (on ``clk``)     ``out_clk``, ``out_valid`` and ``out_data`` 0
============================  ====================================================

A reset discards every word, block and segment in flight. The segment number
restarts at 0.

While the ``in_clk`` domain is in reset alone (``rst_n`` has risen, and the
``clk`` domain has left reset, but ``in_clk`` has not yet given two edges),
``in_ready`` stays 0 and no word can enter. While the ``clk`` domain is in
reset alone, ``in_ready`` also stays 0, because the ``in_clk`` domain sees the
core's reset through a synchronized flag.

The output stage takes a reset of its own, which follows the core reset
through two stages without asynchronous clear. Its assertion acts only at a
``clk`` edge at which ``out_clk`` is low, so ``out_clk`` never gives a short
pulse, and it never rises at an edge at which ``out_data`` or ``out_valid``
changes. After reset the first rising edge of ``out_clk`` starts phase 0, and
``out_valid`` stays 0 until a byte is driven at a later phase-2 edge. Because
that reset lags the core's, the byte already in the output register can still
be transferred at a rising edge of ``out_clk`` after ``rst_n`` falls. No
other byte is.

The minimum length of a ``rst_n`` pulse is 8 ``in_clk`` cycles (320 ns). This
covers two ``in_clk`` edges to clear the synchronizers of the ``in_clk``
domain, two ``clk`` edges for the core, two more for the output stage's own
reset, and up to three for ``out_clk`` to be low. In test mode the minimum is
5 ``clk`` periods: the synchronizers are bypassed, but the output stage's own
reset is not, so ``out_clk``, ``out_valid`` and ``out_data`` clear at the
third to fifth rising edge of ``clk`` in the pulse. The first word can be
accepted at the first ``in_clk`` edge at which ``in_ready`` is 1 after reset.

Flow control and ordering
-------------------------

Inside the chip, the following resources can be wanted by two requests at
once. The outcome of each is fixed.

=========================================  ================================================
resource                                   outcome
=========================================  ================================================
a lane's list memory, read and write of    the read waits one cycle; the write goes first
one word in one cycle
a lane's stream memory, the lane's write   the interleaver's read goes first; the lane's
and the interleaver's read in one cycle    packed word waits in a two-word buffer
the allocator's table, pass records from   lanes are served in round-robin order, one
several lanes in one cycle                 record a cycle; records go ahead of the
                                           allocator's own reads
a coefficient bank, the dispatcher and     a bank is written only when the lane has
the lane                                   released it, so the two never meet
a stream bank, the lane and the            a lane codes only into a bank that the
interleaver                                interleaver has released, so the two never meet
=========================================  ================================================

Fixed latencies
---------------

=======================================  ========  ===========
path                                     cycles    bound
=======================================  ========  ===========
dispatcher output register to the write  3         4
port of every coefficient memory
interleaver read request to the          5         6
returned word, without contention
=======================================  ========  ===========

A lane starts to read a loaded block 4 cycles after its ``block loaded``
marker arrives, which is after every word of the block has been written.
