Error clear: a metal-only ECO of release 2.1
============================================

Release 2.2 adds the error clear, packet type 4, to release 2.1 with new
wiring alone. The transistors, the placement and the upper layers of
release 2.1 stay as they are: the change takes nine of the spare cells that
release 2.1 carries in its base layers and rewires them.

The change
----------

The framer takes a type-4 word as an error clear when it is in
``STATE_HEADER`` and the word is taken. The clear keeps the state at
``STATE_HEADER`` and loads 0 into ``error_flag``. In release 2.1 the same
header was a framing error, which set ``error_flag`` and moved the state to
``STATE_DISCARD`` (110). In ``rtl/bpc_framer.sv`` this is one branch of the
header case (lines 137 and 138).

In the netlist this needs one new signal, ``keep``, which is low only for a
taken type-4 header, and three register inputs that become their old value
ANDed with ``keep``:

================  ==================================================  =========
register          new input                                           RTL line
================  ==================================================  =========
``error_flag``    old input when ``keep``, else 0                     138
``state[2]``      old input AND ``keep``                              137
``state[1]``      old input AND ``keep``                              137
================  ==================================================  =========

``state[0]`` is 0 in both ``STATE_HEADER`` and ``STATE_DISCARD``, so it needs
no change, and no other register of the framer reads the header type in
``STATE_HEADER``.

``keep`` is built from nets that release 2.1 already has next to the
framer: ``word_data[15]`` and ``word_data[14]``, the inverted ``word_data[13]``
and ``word_data[12]``, the decoded ``state == STATE_HEADER`` and
``word_take``:

#. NAND2 of the inverted bits 13 and 12: one of them is set.
#. NOR2 of that and bit 15: bits 15, 13 and 12 clear.
#. NAND2 of that and bit 14: the type is not 4.
#. AOI21 of the header state and ``word_take``, its third input left tied
   low: no header is taken.
#. OR2 of the two: ``keep``.

The register inputs take a MUX2 (its 0 input left tied low), an AND2, and an
OAI21 followed by an inverter. All nine cells come from spare cluster
``front_0``, whose centre lies about 150 um from the framer's state
registers. ``eco/error_clear.tcl`` lists every pin that the change takes,
cuts or joins, with the RTL line that it serves.

Only one fix was needed to the first choice of pins. The OAI21 was to keep
its A2 input on its tie net, but with A1 and B1 taken, the tie wire could
reach A2 only through the space under a clock wire that the ECO may not
move, and the router left a short there. A2 now joins A1 on the old
``state[1]`` input net, where one Metal1 wire serves both pins.

How the ECO is built
--------------------

``make eco-function`` runs it on the base:

#. ``make eco-base`` exports release 2.1's commit into ``build/base/src``,
   runs that commit's own flow into this checkout's layout folder and checks
   that the final DEF's SHA-256 is the one in release 2.1's record.
#. ``flow/eco_edit.tcl`` applies the change file to the base database. It
   refuses a new or removed cell, an output moved on a cell that is not a
   spare, and a touched net without exactly one driver. It writes the
   change report, the list of touched nets and the DEF with their wires
   removed.
#. ``flow/eco_route.tcl`` routes the touched nets alone, in a scratch
   session, on Metal1 to Metal4. Every other net's wiring is held as fixed
   shapes there, so that the router can neither move nor reroute it.
#. ``flow/eco_splice.py`` puts the touched nets' new wiring into the DEF.
#. ``flow/eco_finish.tcl`` checks the routed layout and times it at both
   corners, with the paths into the three changed register inputs.

``make eco-base-bad`` shows that a record whose digest differs in one digit
stops the ECO. ``make eco-masks`` finishes the base's GDS as the ECO's is
finished and compares the two layer by layer (``checks/mask_diff.py``). It
fails if a cell or its place differs, or if a front-end layer, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2 changed. On release 2.2 it
reports Metal1 to Metal4 and Via1 to Via3 changed, with the fill of Metal2
to Metal4 redrawn around the new wires, and every other layer the same.

The touched nets are the nets that gain or lose a pin: the six nets that
``keep`` reads, the three old register inputs, the nine new nets and the four
tie nets of the cluster whose pins were taken. A touched net is routed again
whole, so the nets ``word_data[14]`` and the old input of ``state[1]``, which
ran on Metal4 in release 2.1, change that layer too. Metal5, the top metals
and every via above Metal4 stay as they are.

Timing and test
---------------

The ECO's gates sit between registers of the framer, in the core clock
domain. Their paths have at least 2 ns of setup slack at the slow corner and
0.43 ns of hold at the fast corner, so no buffer is needed. If a path had
failed, the fix would have been another choice of spares, never a new cell.
The ECO stage times the whole chip too, and sign-off times every mode at
every corner.

The changed registers keep their scan connections, because the change
reaches only their functional D inputs. The capture responses of release
2.1's test patterns change for any pattern that loads a taken type-4
header, so the test program needs new responses for release 2.2.
