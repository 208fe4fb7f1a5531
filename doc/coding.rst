Block coding and rate allocation
================================

This chapter defines the coded bit stream exactly. The reference model, the
RTL and the decoder follow it bit for bit, and any change here changes all
three.

Blocks and octree
-----------------

A block holds 512 coefficients ``x[b][r][c]`` with band ``b``, row ``r`` and
column ``c`` in 0 to 7. They arrive band major, then row, then column, so the
word that follows the block header at position ``i`` (0 to 511) is
``x[i >> 6][(i >> 3) & 7][i & 7]``. Coefficient ``i`` is stored under its
arrival index ``i``.

Each coefficient is converted to a sign bit ``s`` (1 for negative) and a 15-bit
magnitude ``m``. The value -32768 is saturated to -32767, so ``m`` is at most
32767.

The block is split into an octree. A cube of edge ``2e`` at origin
``(b0, r0, c0)`` has eight children of edge ``e``, in octant order ``k = 0`` to
7, each at origin ``(b0 + e*((k >> 2) & 1), r0 + e*((k >> 1) & 1), c0 + e*(k & 1))``.
The nodes are numbered as follows.

============  ==================  ===========================================
level          edge                numbers
============  ==================  ===========================================
root           8                   node 0
1              4                   node ``1 + k`` for octant ``k`` of the root
2              2                   node ``9 + 8*k + j`` for octant ``j`` of node ``1 + k``
leaf           1                   coefficient, octant ``q`` of a level-2 node
============  ==================  ===========================================

The node code of a node is 0 if every magnitude in its cube is 0, and
otherwise one plus the index of the highest set bit of the OR of its
magnitudes. It therefore lies in 0 to 15. A set node ``n`` is significant at
plane ``p`` when ``code[n] > p``. A coefficient is significant at plane ``p``
when ``m >> p`` is not 0.

Planes coded
------------

Let ``T = code[0] - 1`` be the top plane and ``P`` the bit-plane count of the
block's segment (1 to 15). The planes ``T, T-1, ..., L`` are coded, with
``L = max(0, T - P + 1)``. An all-zero block (``code[0] = 0``) codes nothing,
has no pass records, and is sent with first plane 15 and no bytes.

Lists
-----

The coder keeps two lists.

* The insignificant list is a first-in, first-out queue of entries, each a set
  node or a coefficient. At the start of a block it is empty.
* The significant list is an array of coefficients, in the order in which they
  became significant. At the start of a block it is empty.

A child stack holds entries that must be tested before the next list entry.
At the start of a block the stack holds the root alone.

Sorting pass
------------

The sorting pass at plane ``p`` takes ``N``, the length of the insignificant
list at the start of the pass, and ``K``, the length of the significant list
at the start of the pass. It then tests entries in this order until ``N``
list entries have been taken and the stack is empty: the top of the stack if
the stack is not empty, else the next list entry (removed from the head of
the list).

Testing an entry emits bits as follows.

* A set node ``n``: emit ``1`` if it is significant at ``p``, else ``0``. A
  significant set is split: its eight children are pushed onto the stack so
  that octant 0 is tested first, then octant 1, and so on. An insignificant
  set is appended to the tail of the insignificant list.
* A coefficient: emit ``1`` if it is significant at ``p``, else ``0``. A
  coefficient that is significant is followed by its sign bit and is appended
  to the significant list. An insignificant coefficient is appended to the
  tail of the insignificant list.

Entries appended during the pass are not tested again in that pass. The
children of a level-2 node are its eight coefficients.

Refinement pass
---------------

The refinement pass at plane ``p`` follows the sorting pass of the same plane.
For each of the first ``K`` entries of the significant list, in list order, it
emits bit ``p`` of the magnitude. Coefficients that became significant in this
plane's sorting pass are not refined at this plane. At the top plane ``K`` is
0, so that pass emits no bits.

Every coded plane has both passes, so a block with ``T - L + 1`` coded planes
has ``2*(T - L + 1)`` passes, at most 30. Pass ``j`` counts from 1.

Bit packing
-----------

Bits are packed most significant first into 64-bit words: the first bit of a
block is bit 63 of its word 0. The last word is padded with zeros. Byte ``k``
of a block's stream is bits ``63 - 8*(k mod 8)`` down to ``56 - 8*(k mod 8)``
of word ``k div 8``. A block never exceeds 9,400 bits (at most 16 bits for
each coefficient and 15 for each of the 73 sets), which fits the 256 words of
a stream bank.

Distortion
----------

Distortion is the squared error in quarter units, so that every value is an
integer. A coefficient that is not yet significant is reconstructed as 0 and
contributes ``4*m*m``. A significant coefficient is reconstructed at
``r = (m >> p << p) + 2^p / 2``, where ``p`` is the lowest plane whose bit it
has received (the plane at which it became significant, or its latest
refinement), and contributes ``(2*m - 2*r)^2``. The reconstruction point of a
coefficient that has just become significant is 1.5 times ``2^p``. At plane 0
the point is ``m + 1/2``, so a decoder works with ``2*r``, which is always an
integer.

The reduction of a pass is the sum, over the coefficients that it touches, of
the contribution before the pass less the contribution after it.

* Sorting pass, new coefficient ``m`` at plane ``p``:
  ``4*m*m - (2*m - 3*2^p)^2``, which equals ``3 * 2^p * (4*m - 3*2^p)``.
* Refinement pass at plane ``p``, with ``d = m mod 2^(p+1)`` and
  ``q = bit p of m``: ``e1 = 2*d - 2^(p+1)`` before and
  ``e2 = 2*d - (2*q + 1)*2^p`` after, and the reduction is
  ``e1*e1 - e2*e2``, which equals ``(2*q - 1) * 2^p * (4*d - (2*q + 3)*2^p)``.
  It can be negative.

The coder keeps the cumulative reduction ``C`` since the start of the block
exactly, in 42 bits. ``C`` never falls below 0 and stays below
``2^(2*T + 13)``.

Pass records
------------

At the end of pass ``j`` the coder records its cumulative bit count ``R_j``
(bits emitted since the block's start) and its scaled cumulative reduction
``D_j = C >> S``, where ``S = max(0, 2*T - 18)`` is the block's shift. ``D_j``
is below ``2^31`` for every block. The record is 48 bits:

=========  =======  ==============================================
bits        width    field
=========  =======  ==============================================
47:33       15       ``R_j``
32:0        33       ``D_j``, two's complement
=========  =======  ==============================================

Rate allocation
---------------

A segment is three consecutive blocks, numbered 0 to 2 within the segment. It
carries one byte budget ``B`` and one bit-plane count, those in force when its
first block header was accepted.

**Hull.** For each block, with ``(R_0, D_0) = (0, 0)`` and its passes
``j = 1`` to ``J``, the hull is built with a stack ``H = [0]``. For each ``j``
in order:

#. skip ``j`` if ``D_j <= D_top``, where ``top`` is the last entry of ``H``;
#. while ``H`` has two or more entries, with ``a`` and ``b`` its last two,
   remove ``b`` if ``(D_b - D_a) * (R_j - R_b) <= (D_j - D_b) * (R_b - R_a)``;
#. append ``j``.

Consecutive hull points ``h[i-1], h[i]`` form hull segments with strictly
falling slopes ``(D_h[i] - D_h[i-1]) / (R_h[i] - R_h[i-1])``, each with a
positive rate and reduction.

**Slopes across blocks.** The segment of block ``a`` with ``(dR_a, dD_a)`` is
steeper than that of block ``b`` when
``(dD_a * dR_b) << S_a > (dD_b * dR_a) << S_b``.

**Selection.** Each block starts at hull point 0 (no passes). Repeat: among the
blocks that have a next hull segment, take the steepest, the lowest block
number winning a tie. Compute the segment's bytes with that block moved to the
segment's end point,

``bytes = 12 + sum over blocks of ceil(R_t / 8)``,

where ``R_t`` is each block's rate at its current truncation point. If
``bytes <= B``, move the block there and repeat. Otherwise stop. Also stop when
no block has a segment left.

Each block is then sent with passes kept ``j_t`` (its truncation point) and
``ceil(R_t / 8)`` bytes. A block that keeps no passes is sent with its first
plane ``T``, 0 passes and 0 bytes. The last byte is sent as stored, so its bits past
``R_t`` belong to later passes (or are padding) and the decoder ignores them.

Segment format
--------------

======================  ====================================================
bytes                   content
======================  ====================================================
0, 1                     sync bytes ``0x1A``, ``0xCF``
2                        segment number, counted from 0 after reset, modulo 256
3 to 11                  three block fields of 3 bytes, block 0 first
then                     block 0's bytes, block 1's bytes, block 2's bytes
======================  ====================================================

A block field is 24 bits, sent most significant byte first:

=========  =======  ==============================================
bits        width    field
=========  =======  ==============================================
23:20       4        first plane ``T``, or 15 for an all-zero block
19:15       5        passes kept ``j_t`` (0 to 30)
14:0        15       byte count ``ceil(R_t / 8)``
=========  =======  ==============================================

Decoding
--------

A decoder reads the segment header, then for each block replays the sorting
and refinement passes from plane ``T`` for ``j_t`` passes, taking bits instead
of emitting them, with the same lists and stack. Set bits stand in for the
node codes. After the last pass it reconstructs every coefficient at the
reconstruction point above, with the sign applied, and 0 for coefficients
that are not significant. The reduction it measures against the original
block equals ``C`` at the truncation point.
