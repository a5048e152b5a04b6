.. ===========================================================================
.. specification.rst   Moundridge-SCD block specification
.. ===========================================================================

=====================================
Moundridge-SCD decoder slice (scd)
=====================================

1. Design
=========

Moundridge-SCD is one slice of an 800G staircase FEC line decoder. Sixteen
slices decode the interleaved sub-streams of the line, and each slice takes
one 2,048-bit block every 32 cycles of ``core_clk`` (1.0625 GHz), which is
68 Gb/s of coded data. The code is a tiled-diagonal staircase code built on
an extended BCH(256,239) component code. Every new row is decoded once by a
soft-decision Chase pass as it arrives, and then sits in a window of 96
syndromes where a hard-decision engine keeps working on it. The slice sends
the oldest block's hard decisions seven blocks after it arrived.

The block is hardened flat as the level ``scd`` with the top module
``scd_top`` on ASAP7. It contains six units and eight
``fakeregfile_128x64`` register-file macros, as the following table lists.

=====  ======================  ==============================================
Unit   Module                  Function
=====  ======================  ==============================================
a      ``scd_row_assembler``   input registers, framing, 128-LLR rows
b      ``scd_tile_store``      eight SRAMs, address map, empty-slot masking
c      ``scd_chase_engine``    Chase pass with ``NUM_PATTERNS`` kernels
d      ``scd_hard_engine``     syndrome window, hard kernel, toggle table
e      ``scd_output_reader``   output beats of the oldest block
f      ``scd_apb_regs``        enable, counters, status, clock crossings
=====  ======================  ==============================================

The macro, the clock gate, the synchronizer and the AND gates of the
table decodes are used only through the wrappers ``scd_sram_1r1w``,
``scd_clock_gate``, ``scd_sync`` and ``scd_select_decode``.

The parameter ``NUM_PATTERNS`` (N) sets the number of Chase test patterns.
It is 4 in this design, and values from 4 to 16 are accepted. Throughput
does not depend on it. The planned value was 8, and trial synthesis at 4
and 8 put both well above the planned 50,000 cells, so 4 is used and the
planned size is corrected (section 7).

2. Code structure
=================

2.1 Blocks, tiles and codewords
-------------------------------

A block has 16 rows of 128 bits. Tile column c (0 to 7) holds columns 16c
to 16c+15 of every row, so one tile row is a 16-bit segment, and a block
has 8 tile columns of 16 tile rows. Blocks are numbered in arrival order
from 0, the first block after a core reset.

Codeword (B, r) joins row r of block B with one tile-row segment from every
tile column of the four blocks before it. Its 256 positions p are taken as
the following table gives. Degree is the exponent of the position in the
BCH code polynomial.

=================================  ===========================================================  =====================
Position p                         Bit                                                          Degree
=================================  ===========================================================  =====================
16c + j, c = 0..7, j = 0..15       block B-1-floor(c/2), tile column c, tile row (r+c) mod 16,  254 - p
                                   lane j (row column 16c+j)
128 + k, k = 0..126                block B, row r, column k                                     126 - k
255                                block B, row r, column 127                                   overall parity
=================================  ===========================================================  =====================

Positions 0 to 127 are the diagonal part and positions 128 to 255 the row
part of the codeword. Every bit lies in exactly two codewords: bit
(block X, row t, column 16c+j) is position 128+16c+j of its row codeword
(X, t), and position 16c+j of the diagonal codeword
(X+1+floor(c/2), (t-c) mod 16). Each of the two is the other's crossing
codeword for that bit.

2.2 Component code
------------------

The component code is BCH(255,239) with t = 2 over GF(2^8), extended by an
even overall parity bit. The field is built on the primitive polynomial
x^8+x^4+x^3+x^2+1 (0x11D), with alpha = 0x02, and a field element is held
with bit i as the coefficient of alpha^i. The generator is the product of
the minimal polynomials of alpha and alpha^3, of degree 16.

The encoder is systematic. Positions 0 to 238 carry information (the
diagonal part from earlier blocks and row columns 0 to 110), positions 239
to 254 (row columns 111 to 126) carry the BCH parity, and position 255 (row
column 127) makes the number of ones in the codeword even. Each row
therefore carries 111 information bits. An encoder starts a stream with
four all-zero blocks of history (blocks -4 to -1).

2.3 Syndromes
-------------

The syndrome of a 256-bit word h is three values::

    S1 = sum over p = 0..254 of h[p] * alpha^(254-p)
    S3 = sum over p = 0..254 of h[p] * alpha^(3*(254-p) mod 255)
    P  = xor over p = 0..255 of h[p]

A codeword has S1 = S3 = 0 and P = 0. The column of position p is its
contribution when h[p] = 1: (alpha^(254-p), alpha^(3(254-p)), 1) for p up
to 254 and (0, 0, 1) for p = 255. A syndrome is stored as 17 bits with S1
in bits 7:0, S3 in bits 15:8 and P in bit 16.

2.4 LLR format
--------------

An LLR is 4 bits in sign-magnitude form. Bit 3 is the sign and the hard
decision (1 means a decoded 1), and bits 2:0 are the magnitude, 0 being the
least reliable. In an input beat, the LLR of row column k (0 to 63 of the
beat) occupies ``llr_in_data[4k+3:4k]``. In a store word, lane j (0 to 15)
occupies bits 4j+3 to 4j.

3. Decoding
===========

3.1 Bounded-distance kernel
---------------------------

The kernel decodes one syndrome (S1, S3, P) by the usual extended-BCH rules
and returns either a failure or a set K of zero, one or two positions to
flip. The cases are given in the following table, where log is the
discrete logarithm to base alpha.

=========================================  ==========  ==================================
Syndrome                                   Parity P    Result K
=========================================  ==========  ==================================
S1 = 0, S3 = 0                             0           success, K empty
S1 = 0, S3 = 0                             1           success, K = {255}
S1 = 0, S3 != 0                            any         failure
S1 != 0, S3 = S1^3                         1           success, K = {q}
S1 != 0, S3 = S1^3                         0           success, K = {q, 255}
S1 != 0, S3 != S1^3, Tr(c) = 0             0           success, K = {q1, q2}
S1 != 0, S3 != S1^3, Tr(c) = 0             1           failure
S1 != 0, S3 != S1^3, Tr(c) = 1             any         failure
=========================================  ==========  ==================================

Here q = 254 - log(S1). For two errors, c = S3 * S1^-3 + 1, and y0 is
either root of y^2 + y + c = 0, which has two distinct nonzero roots y0 and
y0+1 exactly when the trace Tr(c) = c + c^2 + c^4 + ... + c^128 is zero.
The error locators are X1 = S1*y0 and X2 = S1*(y0+1), and the positions are
q1 = 254 - log(X1) and q2 = 254 - log(X2) taken mod 255. Note that both
locators are nonzero and distinct, so every two-error result names two
distinct positions below 255.

3.2 Chase pass
--------------

The Chase pass decodes each codeword of a decoded block (section 3.5) as
its row arrives. With N test patterns it uses M = ceil(log2 N) least
reliable positions. Its steps are:

1. Take the hard decisions h[p] and magnitudes m[p] of all 256 positions,
   with the toggle table merged into the diagonal part (section 3.7).
2. Compute the syndrome S of h.
3. Order the positions by magnitude, and by position where magnitudes are
   equal, lowest first. The first M are the least-reliable positions
   lambda_0 to lambda_(M-1).
4. For each pattern k from 0 to N-1, let E_k hold lambda_m for every bit m
   that is set in k. Run the kernel on S plus the columns of E_k. A
   successful kernel gives the final flip set F_k = E_k xor K_k (positions
   in both sets cancel) and the metric, the sum of m[p] over F_k.
5. The successful pattern with the least metric wins, and of equal metrics
   the lower k wins. Its flip set F is applied: the row part to the row
   written back, the diagonal part to the diagonal words written back, and
   each diagonal flip to the syndrome of its crossing codeword (section
   3.4).
6. If no pattern succeeds, the bits stand and the codeword is counted as
   uncorrectable.

A codeword of a block that is not decoded gets no Chase pass. Its row is
written as received, its merged toggles are written back, and its window
slot is written invalid.

3.3 Chase latency and schedule
------------------------------

The Chase engine has a fixed latency L = 14 cycles. Cycle numbers in this
specification count ``core_clk`` cycles. A beat is accepted in its accept
cycle A0, the cycle in which it stands in the input registers, one cycle
after the rising edge that sampled ``llr_in_data``. For codeword (B, r), T
is the read cycle, the cycle in which the diagonal read address stands at
the SRAM pins. Its events fall in the following cycles.

=========================  ===========  =========================================================
Event                      Cycle        Notes
=========================  ===========  =========================================================
beat 2r+1 of block B       T - 1        accept cycle, row r complete
diagonal read              T            toggle-table lookup and entry release in the same cycle
read data, toggle merge    T + 1        data captured at the end of the cycle
row write                  T + L - 1    corrected row, all eight SRAMs, full word
diagonal write             T + L        sign bits only, each tile column with a Chase flip or a
                                        toggle-table hit
handover                   T + L        slot rebuilt, crossing updates of even tile columns
handover complete          T + L + 1    crossing updates of odd tile columns
=========================  ===========  =========================================================

A codeword is in flight from cycle T to cycle T + L + 1, both included,
whether or not its block is decoded. A write "in cycle t" takes effect at
the end of t, so it is seen from cycle t + 1.

The hard engine's visits (section 3.6) limit L well before the tile store
does (section 4). Let T(n) be the read cycle of codeword n. The first
pass of release 1.0 reads the slot of n in cycle T(n+8), at least 16
cycles after T(n), so it finds the rebuild for L up to 15. The second pass
of n reads its slot no sooner than T(n+16) + 17, and the tile column 0
Chase crossing update of n+16, which targets n, lands in T(n+16) + L, so
the second pass finds it for L up to 16. At L = 17 and without input gaps
the update lands in the read cycle, and condition 3 skips the decode. The
late pass of release 1.1 reads the slot of n in cycle T(n+88), and the
last codeword that crosses n, at most n+74, was read no later than
T(n+88) - 28, so its handover is complete before that read for L up to 26.
L = 14 therefore leaves one cycle of margin at the first pass, two at the
second and twelve at the late pass, and a change of L needs the visit
offsets derived again.

3.4 Syndrome window
-------------------

The window holds the syndromes of the 96 most recently handed-over
codewords. Codeword (B, r) has the global index n = 16B + r and uses slot
n mod 96, that is 16 * (B mod 6) + r. A slot holds the syndrome (17 bits),
a valid bit and a tag, B mod 8. Core reset clears every valid bit.

The window accepts the following writes, each taking effect at the end of
its cycle.

=================  ==================================================  ========================================
Write              Cycle                                               Effect
=================  ==================================================  ========================================
rebuild            T + L of codeword n                                 slot n mod 96: syndrome of the codeword
                                                                       after its corrections (zero if the
                                                                       Chase pass succeeded, the received
                                                                       syndrome if it failed), tag B mod 8,
                                                                       valid = block decoded
Chase crossing     T + L (even c), T + L + 1 (odd c) of codeword n     syndrome of the crossing codeword xor
update                                                                 the columns of its flipped bits
hard own update    apply cycle of a hard decode (section 3.6)          syndrome xor the columns of the flips
hard crossing      one and two cycles after the apply cycle            syndrome xor the column of the flipped
update                                                                 bit in the crossing codeword
=================  ==================================================  ========================================

A Chase crossing update from tile column c of codeword (B, r) targets the
codeword (B-1-floor(c/2), (r+c) mod 16) and carries the columns of
positions 128+16c+j for every flipped lane j. A crossing update, from
either engine, carries the block of its target. It is applied only if, in
its own cycle, the target slot is valid, its tag equals that block mod 8,
and no rebuild writes the slot in that cycle. Otherwise it is dropped.
Updates that meet in one slot in one cycle are all applied.

3.5 Framing, decoded blocks and resets
--------------------------------------

A block is 32 consecutive accepted beats, the first of which carries
``llr_in_sob``. Beats 2r and 2r+1 carry columns 0 to 63 and 64 to 127 of
row r. A beat is presented when ``llr_in_valid`` is high at a rising edge
of ``core_clk``. Valid may be low between any two beats, which stalls the
row assembly, the reads and the hard engine's visits, but not the Chase
pipeline.

The assembler expects beat 0 after reset and after every beat 31. A
presented beat is handled as follows.

=========================  ==========================  ======================================================
Expected beat              ``llr_in_sob``              Outcome
=========================  ==========================  ======================================================
0                          1                           accepted as beat 0 of the next block
0                          0                           discarded, framing error set, eligibility count cleared
1 to 31                    0                           accepted as the expected beat
1 to 31                    1                           accepted as the expected beat, sob ignored, framing
                                                       error set, decoding of the block withdrawn from this
                                                       beat on and eligibility count cleared (release 1.1)
=========================  ==========================  ======================================================

From a misplaced sob on, the rows of the block hold beats of two blocks, so
in release 1.1 they are handled as rows of a block that is not decoded: no
Chase pass, the row is written as received with its merged toggles, and its
window slot is invalid. The diagonal parts of the next four blocks would
read the mixed rows, so the eligibility count is cleared as well. A
discarded beat would clear it too, but when two blocks in a row are cut
short after k and 32 - k beats, the block after them begins on expected
beat 0 and no beat is discarded. Release 1.0 keeps decoding the mixed block
and leaves the count as it is, so a Chase or hard pass on a mixed row can
flip bits of the four blocks before it, and without a discarded beat the
next four blocks are decoded against it.

A block is decoded when the eligibility count is at least 4 and the enable,
as seen in the core, is high in the accept cycle of its beat 0. The
eligibility count is cleared by core reset, by a discarded beat and by a sob
on beats 1 to 31 (release 1.1), and it counts the blocks begun since then,
up to 4. The first four blocks after a core reset, a discarded beat or a
misplaced sob are therefore never decoded, because their diagonal parts
would read blocks that do not belong to the stream. Their bits can still be
corrected later by the diagonal codewords of decoded blocks and by the hard
engine. A discarded beat does not change the block numbering, so the output
sequence carries on.

Beats sampled at the first two rising edges of ``core_clk`` after
``core_rst_n`` rises are ignored, because the core reset is released
through a two-stage synchronizer. The first beat that can be accepted is
the one sampled at the third rising edge.

The decoder cannot see where one stream ends and the next begins, and
without a core reset the first blocks of a new stream, encoded with their
own history, would be decoded against the last blocks of the old one and
change bits of them. A new stream must begin after a core reset, which
drops the last seven blocks of the old one.

3.6 Hard engine
---------------

The hard engine decodes one window slot per accepted beat with one kernel.
Its visit schedule is the one difference between release 1.0 and release
1.1 of the design. In the accept cycle A0 of beat k of block B, it starts a
visit of codeword

* n - 88 for odd k in release 1.1 (the late pass), and n - 8 in release
  1.0 (the first pass), where n = 16B + (k-1)/2, and
* n - 25 for even k, where n = 16B + k/2 (the second pass), in both.

A visit of a negative index does nothing. The slot is read in cycle V =
A0 + 1, and the decode applies or is skipped in cycle A = V + 5. The first
pass of release 1.0 comes right after the handover. When input arrives
without gaps, the second comes after codewords n+15 and n+16 have been
handed over and before n+29 is read. For a codeword of row 0 the crossing
codeword of tile column 1 is n+31, which is read only after the second pass
has applied. The late pass comes after every codeword that crosses the
visited codeword's row part has been handed over (rule 2 below), so it
decodes what the Chase passes of those codewords have left, and what
their second passes have left, except those of tile column 6 for rows 0
to 5 and tile column 7 for rows 0 to 6, which come later.

A decode of codeword (X, r), read from slot s in cycle V, is applied in
cycle A only if all of the following hold:

1. In cycle V the slot was valid with the tag X mod 8.
2. The kernel succeeded with at least one flip.
3. No rebuild, applied crossing update or applied hard update wrote slot s
   in cycles V to A-1, and no rebuild or applied Chase crossing update
   writes it in cycle A.
4. No hard crossing update is due in cycle A, whether or not it will be
   applied.
5. The toggle table can take every flip (section 3.7).
6. Release 1.1 only: every flipped bit lies in a block Y with
   Y >= Bprev - 6, where Bprev is the block of the latest beat accepted
   before cycle A, that is, in a block whose output had not begun by
   cycle A - 1.

Two further rules keep the window and the store consistent. First, every
flipped bit lies in a block Y >= 0 (written since the core reset) and in a
row that has not been read for output by the end of cycle A. Second, no
flipped bit of the row part (p >= 128) has its crossing codeword in flight
in cycle A.

At the first and second passes the visit schedule guarantees both rules,
which are therefore not checked in the apply cycle. There every flipped
bit lies in a block Y >= Bref - 6, where Bref is the block of the latest
beat accepted in or before cycle A, so its block's output has not begun,
and condition 6 always holds, since Bprev is at most Bref. A visit reaches
back at most 25 codewords, and the apply cycle comes at most three
codewords later, so Bref is at most X+2, while the diagonal
part reaches back to X-4, and only blocks from the fifth after a reset or
a discarded beat are decoded. The crossing codeword of a row-part bit is
n+15 or later. At a first pass it has not been read by cycle A, and at a
second pass n+15 and n+16 have completed their handover by cycle V, while
n+29 is read no sooner than four cycles after cycle A.

At the late pass of codeword m = (X, r), read when the row of codeword
n = m + 88 is complete, the first rule is condition 6 and the second is
guaranteed, as follows.

* Block age. Condition 6 judges the block of the beats before cycle A,
  which is enough for the first rule, though a late pass may then flip a
  bit of block Bref - 7. A beat accepted in cycle A can only be beat 0 of
  block Bprev + 1, and the output read of its row 0 comes in cycle A + 1,
  when the toggle table already holds the flips of cycle A. At most five
  beats are accepted after A0 and before A, and the fifth can be the first
  beat of n+3, so Bprev lies between the block of n and the block of n+3.
  Bprev - X is therefore 5 for rows 0 to 4, 6 for rows 8 to 15, and 5 or
  6 for rows 5 to 7, as input gaps decide. A row-part bit (Y = X) always meets condition 6. A bit
  of diagonal tile columns 0 and 1 (Y = X-1) meets it only while
  Bprev = X+5. A bit of tile columns 2 to 7 (Y <= X-2) never meets it, so
  such a decode is skipped. The limit is tight: with Y >= Bprev - 7, the
  reference model flips bits whose rows have already been read for output.
* No crossing in flight. The crossing codeword of row-part position
  128+16c+j is (X+1+floor(c/2), (r-c) mod 16), whose index is at most
  m + 74 (c = 6 and r = 0 to 5), that is n - 14. Codewords are read at least
  two cycles apart, so it was read no later than T(n) - 28 and completed
  its handover in T(n) - 13, before the late pass reads its slot in
  V = T(n). A late pass of n - K keeps this rule in its apply cycle for
  K >= 80, and finds every handover complete before its read for
  K >= 82; below 82 a Chase crossing update can land between V and A, and
  condition 3 skips the decode. 88 lies inside both with room (section
  3.3).
* Window. Slot m is rebuilt next by codeword m + 96, in T(m+96) + L, no
  sooner than T(n) + 30, long after A = T(n) + 5. A crossing update of a
  late pass targets codewords m+15 to m+74, all in the window with their
  own tags, or, for a flip of tile column 0 or 1, a row codeword of block
  X-1, m-31 to m-15. Its slot has by then been rebuilt for the codeword 96
  later, whose tag differs, so that update is dropped. With a latency of
  more than 14 cycles the slot could still hold the codeword itself, whose
  visits are all over, and the update would only keep its syndrome equal
  to the stored bits.
* Slot writes. The Chase crossing updates into slot m have all landed by
  V, and so have the hard crossing updates of every pass that crosses m
  but one. For m in rows 0 to 3, codeword m+60 crosses m in tile column 4,
  and its second pass starts seven beats before the late pass of m. When
  that pass flips two bits, m's being the higher, and no idle cycle falls
  between the two beats, the update lands in V itself, and condition 3
  skips the decode. A late pass and a second pass in flight together never
  share a slot, since their codewords lie 60 to 66 apart.

The reference model stops with an error if a flip reaches a row already
read for output, if a first or second pass flips a bit of a block below
Bref - 6, or if the second rule is broken at any pass.

A flipped position p maps to a stored bit as the table in section 2.1
gives. An applied decode toggles each flipped bit through the toggle table
in cycle A, XORs the columns of its flips into slot s in cycle A, and
schedules one crossing update for each flip. The update of a single flip
is sent in cycle A+1. Of two flips, the lower position's update is sent in
cycle A+1 and the higher one's in cycle A+2. A crossing update for
position p >= 128 targets codeword (X+1+floor(c/2), (r-c) mod 16) at position 16c+j, with c
= floor((p-128)/16) and j = (p-128) mod 16. One for position p < 128
targets codeword (X-1-floor(c/2), (r+c) mod 16) at position 128+p, with c
= floor(p/16). The hard engine's crossing updates obey the same apply rule
as the Chase engine's (section 3.4).

With these rules every valid slot holds the syndrome of the stored bits,
with pending toggles taken as stored.

3.7 Toggle table
----------------

Every read slot of every SRAM is booked, so a hard flip cannot read its
word and write it back. Each tile column has a table of 8 entries, each
with a valid bit, a word address (7 bits) and a 16-bit toggle mask.

In the read cycle of every read (diagonal or output), the table of each
tile column is searched for the read address. A matching entry's mask is
XORed into the sign bits of the word read, in the cycle after, and the
entry is freed at the end of the read cycle. The codeword's diagonal write
then stores the merged signs of every tile column in which an entry was
found, even one whose mask has become zero, whether or not the Chase pass
flips a bit of that word. An output read sends the merged signs.

An applied hard decode inserts its flips at the end of its apply cycle. A
flip whose word address matches a valid entry XORs its lane into that
entry's mask, and the entry stays valid even if the mask becomes zero. A
flip to any other word takes the free entry with the lowest index, and two
flips to one word share one entry. The table can take the decode when, in
every tile column, the entries it needs are no more than the entries that
are free at the start of the apply cycle. Core reset frees every entry.

In release 1.1 the late pass flips bits of the row part after every
diagonal read of them, so its entries are freed only by the output read
of the block, about 42 cycles later without input gaps. The table keeps 8
entries a tile column. On the reference model's streams at raw bit error
rates of 4e-3 to 1e-2, condition 5 skips fewer decodes with release 1.1
than with 1.0 when input arrives without gaps, and up to a third more
with two idle cycles after each beat, but 12 entries change the errors
left by less than 1% (model document, section 10).

3.8 Output
----------

When beat k of block B is accepted and B >= 7, beat k of block B-7 is sent:
beat 2t carries columns 0 to 63 and beat 2t+1 columns 64 to 127 of row t,
one sign a bit, with column c of the beat in ``dec_out_data[c]``. Row t of
block B-7 is read from all eight SRAMs in the cycle after the accept cycle
of beat 2t, with the toggle table merged. The output beat leaves the
output registers exactly four cycles after the accept cycle of its input
beat, that is, the beat sampled at ``llr_in_*`` on rising edge e appears
on ``dec_out_*`` after rising edge e+4. ``dec_out_sob`` is high with beat
0. The first seven blocks after a core reset produce no output, and input
that stops leaves the last seven blocks inside until more blocks arrive.

3.9 Counters
------------

The corrected-bit counter adds the size of every applied flip set: the size of F for
each successful Chase pass and the number of flips of each applied hard
decode. A flip that a later decode undoes is counted twice, so the count
exceeds the number of bits changed, and with release 1.1 by more than with
1.0, because the late pass also undoes earlier miscorrections. The uncorrectable counter counts the codewords of decoded blocks
whose Chase pass found no successful pattern. Both are 32 bits and wrap.
The framing-error bit is sticky. All three live in the core domain, and a
core reset clears them.

4. Tile store
=============

SRAM c holds tile column c of the last eight blocks. The tile row t of
block B is at word address 16 * (B mod 8) + t, with lane j in bits 4j+3 to
4j. Each SRAM serves one read and one write a cycle, booked as the
following table gives.

==========  ====================================================  ================================
Port        Use                                                   Cycle
==========  ====================================================  ================================
read        diagonal read of codeword (B, r), SRAM c at block     T, after beat 2r+1
            B-1-floor(c/2), tile row (r+c) mod 16
read        output read of block B-7, tile row t                  cycle after the accept of beat 2t
write       row write, block B, tile row r, full word             T + L - 1
write       diagonal write, sign bits of the diagonal word        T + L
==========  ====================================================  ================================

A read of a block slot that has not been written since the last core reset
returns zero. A row of block B-1 is written at T + L - 1 after its own read
and read again by block B no sooner than 30 cycles after that read. The
write is seen by that read for L up to 30, which leaves 16 cycles of margin
at L = 14, far more than the hard engine's schedule leaves (section 3.3).
The Chase pass of block B writes diagonal flips into blocks B-1 to B-4,
which nothing reads again until output, and no address is read and
written in the same cycle.

5. Registers and ports
======================

The ports and the APB register map are specified in the interface
document (Moundridge-SCD interface, sections 1 and 2).

6. Clocks, resets and modes
===========================

=================  ===========  =========================  =====================
Clock (SDC name)   Source port  Mode func                  Mode shift
=================  ===========  =========================  =====================
``core_clk``       core_clk     0.941 ns                   10 ns
``apb_clk``        apb_pclk     10 ns, asynchronous        10 ns
=================  ===========  =========================  =====================

Both resets are asserted asynchronously and released through a
two-stage ``scd_sync`` in their own domain. Every other register has a
synchronous reset or none. A core reset alone clears the decoding state
(window valid bits, toggle entries, framing, eligibility count, block
numbering, counters and the output beat), drops the codewords in the
Chase pipeline, the hard engine's visits and its pending crossing
updates, and leaves the APB registers as they were. An APB reset alone clears the APB registers, so the enable falls
and blocks begun after the core sees it are not decoded; the core keeps
decoding and counting. Clock gates are held open while their domain's reset
is asserted, so every synchronous reset sees a clock edge.

Clock gating uses the ICG cell with its test enable on ``scan_en``. Every
flip-flop is a scan flop on a chain, but the synchronizer stages, which
keep an asynchronous clear that no scan flop of the kit has. In the shift
mode every scan flop shifts through one of 16 chains at 10 ns.

The core clock tree takes the clock gates as ordinary sinks. Each gate's
group of flops, and each leaf of ungated flops, is then brought to the mean
latency of the latest group on the built tree by a chain of buffers ahead
of its gate or leaf,
and the register files' clock pins hang on the nearest leaf of the register
tree. A gate's enable therefore meets a clock that runs ahead of its flops
by the latency of the gate's own subtree. Clock nets are routed at the
default width and spacing, because the double-spacing rule of the upper
nets of the gated Chase stage trees does not fit through the middle of the
core.

7. Size and area
================

The planned size was about 50,000 placed cells with eight patterns. Trial
synthesis of the complete RTL at four and eight patterns (run record Trial
synthesis at four and eight patterns, section 5) put both well above the
plan, so the design uses four patterns and its planned size is corrected to
about 100,000 synthesized cells. The frozen RTL, which followed the Chase
stage rework, was synthesized at four patterns in run chase-c (run record
Chase stage names, kernel fanout and stage balance, section 3), and its
figures set the floorplan (section 8.1). The counts are given in the
following table. Scan, the clock tree and repair add to them at placement
(section 8 and the placement run records).

=========================  ============  ============  =============
Figure                     Trial, N = 4  Trial, N = 8  Frozen, N = 4
=========================  ============  ============  =============
Cells                      101,510       137,220       98,247
Flip-flops                 18,483        20,403        19,115
Area with macros (um2)     15,609.5      19,671.8      15,453.0
=========================  ============  ============  =============

ASAP7's flip-flops have only an inverted output, and 15,186 of the 98,247
cells of the frozen RTL are inverters, most of them on flip-flop outputs
(``make synth`` at four patterns on the frozen RTL, which gives the cells,
flip-flops and area of run chase-c). The largest units are the Chase
engine (about 60% of the cells at N = 4: the least-reliable-position
search, four kernels, the kernel-flip magnitude lookups and the ten-stage
carry of signs and magnitudes), and the hard engine (the 96-slot window
with its four write sources per bit and the 64-entry toggle table). The
four patterns decode no worse than eight on the reference model's cases
(Moundridge-SCD reference model, section 8).

8. Floorplan
============

8.1 Outline
-----------

The die is exactly 1.6 times as tall as it is wide. At 54% starting
utilization the synthesis of the frozen RTL (section 7), with its 15,453.0
um2 of cells and macros and 0.0729 um2 more for each of its 19,115
flip-flops as it becomes a scan flip-flop, needs a core of 31,197 um2, or
a die 143.15 um wide with a core margin of 2.16 um (eight rows) on every
side. The outline was fixed at
RTL freeze with a die 143.640 um wide, which an earlier floorplan with the
register files in rows along the width needed. The cells and macros then
fill 53.6% of the core, and 54.3% with the well taps and end caps. The
outline is given in the following table.

==================  ====================
Figure              Value
==================  ====================
Die                 143.640 x 229.824 um
Core                139.320 x 225.504 um
Core area           31,417 um2
==================  ====================

8.2 Placement of units and macros
---------------------------------

Data flows from west to east. The LLR input registers stand at the west
edge and the output registers at the east edge, and the Chase engine fills
the middle. The register files of tile columns 0 to 3 stand along the north
edge of the core and those of columns 4 to 7 along the south edge. The
first two of a band stand at its west end and the last two at its east end,
so that the middle 77 um of each band is free for the Chase engine and no
macro stands across the engine's east-west traffic. With one macro in the
middle of each quarter, global routing overflowed on M6 over the second
macro of each band, where only M6 runs east to west.

The macros are not turned, because the router reaches no access point on
the first read-data pin of a macro turned by 90 degrees, and a turn would
also cross the memory's gates with those of the rows. The pins lie on the
macro's west edge, so the western pair of each band is mirrored (MY) and
every pin edge faces the middle of the core. A channel of 6.48 um along
every pin edge is kept free of logic during global placement for the
escape and hold buffers of the 146 input pins of each macro, and the next
macro stands one row halo (1.08 um) beyond it. The LLR and output pins keep
36 um clear of the north and south ends of the core, so that they face the
logic between the bands. The hard engine and the toggle table sit east of
centre, between the Chase engine and the output reader, and the APB
registers and synchronizers use the south band.

The macro corners are given in the following table, for a core from 2.160
to 141.480 um across and from 2.160 to 227.664 um upright.

=======  ========  ==========  ===========  ========
Columns  x (um)    North y     South y      Orient
=======  ========  ==========  ===========  ========
0, 4     2.322     194.064     2.160        MY
1, 5     18.306    194.064     2.160        MY
2, 6     117.072   194.064     2.160        R0
3, 7     133.056   194.064     2.160        R0
=======  ========  ==========  ===========  ========

Corners lie on the 0.054 um site grid with every pin on an M4 track, and
rows stop 1.08 um short of every macro.

8.3 Pins
--------

The pins are placed by interface, as the following table gives.

==========================================  ======  =======
Ports                                       Edge    Layer
==========================================  ======  =======
``llr_in_*``                                west    M4
``dec_out_*``                               east    M4
``apb_*``, ``scan_*``, resets, clocks       south   M5
==========================================  ======  =======

The core clock enters at the middle of the south edge.

8.4 Power grid
--------------

The grid runs from M1 and M2 rails on every row through M5 and M6 straps
to M7 straps, which are the block's supply pins. M8 and M9 are left to the
chip's grid. The register files' M4 rails run east to west, so the M5
straps cross them and meet them through V4 cuts. The straps are given in the following table.

======  ========  ==========  =========
Layer   Width     Pitch       Direction
======  ========  ==========  =========
M1, M2  0.018 um  0.540 um    rails
M5      0.120 um  5.400 um    vertical
M6      0.288 um  5.400 um    horizontal
M7      0.544 um  5.400 um    vertical
======  ========  ==========  =========

The IR check feeds each net where the chip's M8 straps cross its M7
straps. The integration notes assume M8 straps every 10.8 um alternating
between VDD and VSS, so each net is fed every 21.6 um along every M7 strap
of its own. A pair of M7 straps every 5.4 um keeps the register files in
the corners within the drop limit: at 10.8 um each drew its current
through a single M7 strap.

9. Timing budget
================

The LLR inputs arrive 612 ps after the clock, which leaves 329 ps inside
the block, or 301 ps after 28 ps of setup uncertainty, so every input goes
straight into a flip-flop beside its pin. The outputs must leave 424 ps before the next
edge, which leaves 517 ps, so every output comes straight from a flip-flop
beside its pin. The register file's read takes 218 ps in its typical view,
and the slow corner carries 10% on top of the 5% OCV, so a read is
captured in the cycle after its address with only the toggle merge in
front of the capture register, and every macro input comes straight from a
flip-flop beside the macro. At most 32% of the cells are SLVT.

The ten Chase stages are filled to within 20% of the period of the
slowest, and their registers carry the stage number in their names
(``stage<k>_`` in the engine, ``kstage<j>_`` in the kernels at stages 5 to
7), so that the stage report can group paths by stage. The engine's
outputs are its stage 10 registers. The logic in front of each stage's
registers is given in the following table.

=====  ====================================================================
Stage  Logic in front of the stage registers
=====  ====================================================================
1      syndrome, least-reliable-position tree levels 1 to 3
2      tree levels 4 to 6, order bits of level 7
3      tree levels 7 and 8, predecode of the least-reliable positions
4      position columns, pattern syndromes and weights, predecode of the
       pattern syndromes
5      kernel stage 1: S1 and S3 table reads, first prefix step of the
       root index
6      kernel stage 2: root index, root table read, bit terms of the
       position sums
7      kernel stage 3: position sums, result, predecode of the positions
8      magnitudes at the kernel flips as ORs of four quarters of the
       entries, predecode of the least-reliable positions
9      cancellations, metrics, winner, crossing columns
10     flip set, corrected signs, diagonal writes, crossing deltas
=====  ====================================================================

Every register that feeds the kernels is subject to the fanout limit of 16
loads. The least-reliable positions at stages 3 and 8 and the pattern
syndromes at stage 4 are therefore registered as two 16-way predecodes of
each byte, and every predecode line drives one row or one column of the
AND gates that decode a table entry.

Loads are counted through buffers and inverters, scan inputs included. A
flip-flop has only an inverted output, so a predecode line reaches its 16
AND gates through an inverter, and the next scan input makes 17. In release
1.1 the routing ECO clones every register over the limit. A clone is a
scan flop like its register, with the same data, clock and scan enable,
and is stitched into the register's chain right after it: the register's
output drives the clone's scan input, and the clone's output takes over
the register's scan output. The register and each clone therefore keep one
load for a scan input and at most 15 others. A load that moves to a clone
keeps the polarity of its path, through a copy of an inverter where the
path inverts; a predecode line keeps 15 AND gates and gives one to its
clone. The clones of one clock leaf hang on a copy of the leaf's buffer.
Release 1.0 has no clones.
