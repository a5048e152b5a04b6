.. ===========================================================================
.. model.rst   reference model and test cases of scd
.. ===========================================================================

==================================
Moundridge-SCD reference model
==================================

1. Design
=========

The reference model describes ``scd_top`` at its ports, one core cycle at a
time. For every cycle it takes ``core_rst_n``, the three ``llr_in_*`` inputs
and the enable as the core sees it, and it gives ``dec_out_*`` for that
cycle. After the last cycle it gives the values of ``CORRECTED``,
``UNCORRECT`` and ``FRAMING``. It follows the specification (Moundridge-SCD
decoder slice, sections 2 to 4) step by step, with L = 14, N = 4 and the
hard visits of release 1.0, codewords n - 8 (first pass) and n - 25 (second
pass), unless told otherwise. Section 10 gives the schedule of release 1.1.

The model holds the eight SRAMs as 128 words of 16 LLRs each and writes them
in the cycles that the specification books: the corrected row at T + L - 1,
and the sign bits of a diagonal word at T + L when a Chase flip or a merged
toggle changed them. The window, the toggle tables, the empty-slot flags and
the in-flight codewords are held the same way. A schedule fault in the
specification therefore shows as a wrong output, a window slot that
disagrees with the store, or a model hazard, rather than being hidden by a
shortcut. The model is written in Python 3.11 with the standard library
only, in the modules listed in the following table.

=================  ============================================================
Module             Contents
=================  ============================================================
``gf256.py``       GF(2^8) on 0x11D: exponent and log tables, trace, roots of
                   y^2 + y + c
``bch.py``         generator, syndrome columns, systematic encoder, kernel
                   ``kernel(syndrome)`` and Chase pass ``chase(llrs, patterns)``
``staircase.py``   position map, crossing codewords, staircase encoder
``channel.py``     BPSK over AWGN, quantisation, error injection
``scd_model.py``   decoder class ``Decoder`` with ``step()``, vector files,
                   self-checks, command line
``make_cases.py``  case builder and writer of the test vectors
=================  ============================================================

The kernel returns the flip set, or ``None`` for a failure, together with the
name of the kernel table row that decided it. The Chase pass returns the
syndrome, the least reliable positions, the winning pattern, its flip set and
metric, and the outcome of every pattern. Both can be called on their own for
unit checks of the kernels and the Chase engine.

2. Readings of the specification
================================

Where the specification leaves a point open, the model takes the reading in
the following table.

==================================  ==========================================================
Point                               Reading in the model
==================================  ==========================================================
core reset                          A line with ``core_rst_n`` low clears the core state at its
                                    rising edge and drops every codeword, visit, update and
                                    output beat in flight. SRAM writes of the cycle before
                                    still land, and the SRAM contents stay.
row write                           The received magnitudes are written back, and only the
                                    signs of the Chase flips change.
diagonal write                      Made for a tile column with a Chase flip or a matching
                                    toggle entry, even one whose mask is zero.
hard crossing updates               A single flip sends its update in cycle A + 1. An update
                                    counts as due for condition 4 even if it is dropped later.
new toggle entry                    The lowest entry that was free at the start of the apply
                                    cycle.
blind edges                         The two rising edges after release, whether or not a beat
                                    is presented on them.
counters                            A value captured in core cycle t includes every Chase
                                    pass handed over (T + L) in cycle t or before and every
                                    hard decode applied (A) in cycle t - 2 or before. The
                                    cases read the counters only once the core is idle.
NUM_PATTERNS not a power of two     M = ceil(log2 N), with patterns 0 to N - 1.
==================================  ==========================================================

3. Operation
============

The model and the cases are run with the commands in the following table,
from the repository root. Every command exits non-zero on a failure.

==================================================  =========================================
Command                                             Function
==================================================  =========================================
``python3 model/scd_model.py --selftest``           self-checks of the model, about 5 s
``python3 model/make_cases.py``                     writes all cases into ``tests/cases``,
                                                    about 20 s
``python3 model/scd_model.py CASE.in.hex --check``  reruns one case and compares its
                                                    ``.out.hex`` and ``.final.hex``
``python3 model/scd_model.py CASE.in.hex --trace``  prints the internal events of every cycle
``--patterns N``                                    runs the decoder with NUM_PATTERNS = N
``--schedule 1.1``                                  runs the visit schedule of release 1.1
``python3 model/schedule_gate.py``                  both schedules on noisy streams
                                                    (section 10), about 15 s
==================================================  =========================================

The self-checks cover the generator polynomial (0x16F63), zero syndromes of
random and staircase codewords, the kernel on every single and double error
position of random codewords, the kernel failure rows, a known three-error
Chase pattern with its LRP order, a clean stream that must come back
unchanged, a stream at a raw BER of 4e-3 whose decoded blocks must carry
at most a quarter of the raw errors, and schedule 1.1 on a stream at 1e-2
(section 10) with two faults that must show: condition 6 loosened by one
block, and a wrong syndrome planted in a slot six blocks old.

While it writes the cases, ``make_cases.py`` also checks the model. Every
fourth cycle, each valid window slot that no in-flight codeword or pending
hard update touches is compared with the syndrome of its bits as stored,
with pending toggles applied, and with the rows already read for output
taken as they were sent. Every applied hard decode is compared the same
way in its apply cycle. A flip into a row already read for output, a
read of a word that was not written since the core reset, two reads or two
writes of one SRAM in one cycle, a read and a write of one address, two hard
updates in one cycle, and a toggle insert that meets a release of the same
word all stop the run. The crafted codewords must decode as predicted, and no
beat 0 may be accepted within 120 cycles after an APB command. The figures of
sections 8 and 9 are printed at the end of the run.

4. Trace
========

With ``--trace`` every line starts with the cycle number, followed by one
event, so ``grep '^1234 '`` gives one cycle and ``grep ' decode '`` one kind
of event. Codewords are written as ``cw=B.r``. The events are listed in the
following table.

==================  ==========================================================
Event               Meaning
==================  ==========================================================
``reset``           first cycle with ``core_rst_n`` low
``blind``           beat presented on one of the two blind edges, ignored
``accept``          accepted beat, with its block, beat and decode flag
``discard``         beat at expected beat 0 without sob
``framing``         sob on an expected beat 1 to 31, with schedule 1.1 also
                    the withdrawn decode and the cleared eligibility count
``chase``           diagonal read of a codeword (T): syndrome, LRPs, winner,
                    flip set, metric and the kernel row of every pattern
``row-write``       corrected row written (T + L - 1)
``diag-write``      sign bits of a diagonal word written (T + L)
``rebuild``         window slot written at handover (T + L)
``xupd``            crossing update, Chase or hard, applied or dropped with
                    the reason (invalid slot, tag, rebuild)
``visit``           hard visit started, with its read and apply cycles
``vread``           window slot read by a visit (V), with the kernel row
``decode``          hard decode applied with its flips, or skipped with the
                    lowest failing condition and the list of all that failed
``toggle-insert``   flip merged into a toggle entry
``toggle-release``  entry freed by a diagonal or output read
``out-read``        row of block B - 7 read for output
``out``             output beat, with block, beat and data
==================  ==========================================================

5. Channel and quantisation
===========================

Every case starts from the staircase encoder with four all-zero history
blocks and random information bits from a seeded generator, so the vectors
are the same on every run. The encoder keeps its history through a core
reset of the decoder, as the line would.

The noisy cases send bit 0 as +1 and bit 1 as -1 and add white Gaussian
noise of deviation sigma to every bit. Sigma is set from the raw bit error
rate p of the hard decisions by sigma = 1 / Q^-1(p), and Eb/N0 = 1 / (2 R
sigma^2) with the code rate R = 111/128. A received sample y is quantised to
a sign of 1 for y < 0 and a magnitude of ``min(7, floor(4 * abs(y)))``, in
steps of a quarter of the noiseless amplitude.

The crafted cases use a channel without noise, in which every bit is right
and every magnitude is drawn evenly from a stated range. Errors are then
injected as a wrong sign with a chosen magnitude, and weak bits as a right
sign with a chosen low magnitude. The channels are given in the following
table.

=============  ===========================  ==================
Case           Channel                      Eb/N0
=============  ===========================  ==================
workload       AWGN, raw BER 4.0e-3         6.08 dB
gaps           AWGN, raw BER 4.0e-3         6.08 dB
dense          38 crafted blocks, then      4.94 dB
               AWGN at raw BER 1.0e-2
kernel         no noise, magnitudes 4 to 7  -
enable         AWGN, raw BER 3.0e-3, with   6.39 dB
               blocks 10, 11 and 20 to 25
               without noise
core_reset     AWGN, raw BER 3.0e-3, with   6.39 dB, 3.10 dB
               blocks 17 to 30 at 3.0e-2
blind          AWGN, raw BER 3.0e-3         6.39 dB
apb_reset      AWGN, raw BER 3.0e-3         6.39 dB
framing        AWGN, raw BER 3.0e-3         6.39 dB
toggle_full    no noise, magnitudes 5 to 7  -
flood          AWGN, raw BER 3.0e-2         3.10 dB
=============  ===========================  ==================

6. Test vectors
===============

Each case NAME has three files in ``tests/cases``, as the following table
gives. Line i of the first two files belongs to core cycle i, the cycle after
rising edge i of ``core_clk``.

===================  ==========================================================
File                 Contents
===================  ==========================================================
``NAME.in.hex``      66 hex digits a line: ``apb_cmd[3:0]``, 1'b0,
                     ``core_rst_n``, ``llr_in_valid``, ``llr_in_sob``,
                     ``llr_in_data[255:0]``, to be sampled at rising edge i
``NAME.out.hex``     17 hex digits a line: 2'b0, ``dec_out_valid``,
                     ``dec_out_sob``, ``dec_out_data[63:0]`` as driven after
                     rising edge i, all zero while ``dec_out_valid`` is low
``NAME.final.hex``   four lines of 8 hex digits: the number of cycles,
                     ``CORRECTED``, ``UNCORRECT`` and ``FRAMING``
===================  ==========================================================

The command codes of ``apb_cmd`` are listed in the following table. The
testbench starts the action on the APB side in the cycle of its line.

====  ==============================================================
Code  Action
====  ==============================================================
0     none
1     write ``CTRL`` = 1
2     write ``CTRL`` = 0
3     ``apb_presetn`` low for 5 APB cycles, then write ``CTRL`` = 1 in
      the first APB cycle after it rises
====  ==============================================================

The model takes the enable at a beat 0 sampled at edge e to be the value left
by the last command on a line at or before e - 120, and 0 before the first
command. No case places a beat 0 within 120 cycles after a command, so the
crossing delay of the enable never decides a result. Every case holds
``core_rst_n`` low on lines 0 to 3 and ends with 48 idle cycles, so the
registers have settled when the testbench reads them. In the idle cycles of
the gaps and dense cases, ``llr_in_data`` and ``llr_in_sob`` carry random
values with ``llr_in_valid`` low.

7. Cases
========

The eleven cases are listed in the following table. Together they take
20,276 cycles.

=============  ======  ======  ===============================================================
Case           Cycles  Blocks  Content
=============  ======  ======  ===============================================================
workload       3,692   110     sustained stream without gaps, enable written in cycle 0
gaps           3,525   50      1 to 5 idle cycles after a quarter of the beats, 20 to 80
                               between a fifth of the blocks
dense          3,148   72      three crafted late crossing updates, hard decodes in every
                               window slot in blocks 10 to 33, then raw BER 1e-2 with 1 or
                               2 idle cycles after 40% of the beats
kernel         684     16      every row of the kernel table on pattern 0, three-error words
                               decoded through an LRP, LRP ties, a metric tie
enable         1,954   30      enable changed at a block boundary, between two beats, one
                               cycle after a beat 0 and in gaps, block 16 alone disabled
                               between decoded blocks, and a short pulse that no block sees,
                               correctable errors in the disabled blocks
core_reset     1,507   41      core reset of 40 cycles inside block 16 with beats still
                               presented, first sob on the third edge after release, then
                               14 blocks at raw BER 3e-2
blind          1,135   28      sob on the second edge after release, at power-on and after a
                               mid-traffic reset, each followed by 31 discarded beats
apb_reset      1,223   27      APB reset inside block 12 and one cycle after beat 0 of
                               block 20
framing        1,119   27      sob on beat 9, a block one beat short, a block without sob
toggle_full    1,157   30      every toggle table filled to eight entries, core reset with
                               five entries pending, then full tables of SRAMs 6 and 7
flood          1,132   30      raw BER 3e-2 throughout
=============  ======  ======  ===============================================================

The kernel case places its codewords so that their diagonal parts are clean,
and the case builder predicts each Chase result before the run. Pattern 0 sees
each kernel row: K empty, {255}, {q}, {q, 255}, {q1, q2}, two roots with odd
parity, Tr(c) = 1 with three and four errors, and S1 = 0 with S3 != 0. Two
three-error codewords have one error at magnitude 1 and are decoded by
pattern 1. Two codewords have three weak bits of equal magnitude with the
error on the lowest or on the highest of them, so only the lower two are
least reliable. Their two further errors are drawn so that no pattern
miscorrects, because a wrong flip would reach the diagonal part of a kernel
row codeword. One codeword is at distance three from two codewords, reached
by patterns 1 and 2 at equal metric, and pattern 1 must win.

The crafted hard decodes use relayed targets. A target codeword gets two row
errors in tile column 0 or 1 and one or two further errors, all of magnitude
7, placed so that no Chase pattern decodes it. Its crossing codeword in the
next block, the relay, holds the two row errors in its diagonal part and
corrects them. The Chase crossing updates of the relay then leave only the
further errors in the slot of the target, and its second hard pass flips
them. The case builder predicts the Chase result of every target and relay,
and the run stops if a second pass is not applied as planned.

In a crossing chain, codeword (B, r) is a target whose further error j is a
row bit of tile column 0, and (B+1, r) is a target that holds j in its
diagonal part. The second pass of (B, r) flips j, and only its hard crossing
update clears j from the slot of (B+1, r), so a dropped update shows as a
second flip of j. The update lands one cycle after row r+4 of that bank is
handed over and one cycle before row r+5.

The dense case sweeps the window in blocks 10 to 33. Block B holds targets in
the four rows equal to (B + floor(B/6) + 3) mod 4, so that in 24 blocks every
window slot holds a target once. Each target flips one or two row bits of
tile columns 2 to 7, whose crossing codewords are read after the second pass.
Every such crossing codeword carries two errors of its own and fails its
Chase pass if the hard flip was not made, so a missing hard decode changes
the output and ``UNCORRECT``. One of the 96 targets, (22, 12), is left out
because every crossing codeword that it could use is taken.

In a late crossing update, the second pass of (B, r) flips two row bits of
tile column 0 that the failed codeword (B+1, r) holds in its diagonal part.
The first pass of (B+1, r) comes one beat before that second pass, so it is
skipped by condition 2, and the second pass of (B+1, r) then flips its
remaining error. For (5, 3) the first update lands two cycles after the
apply cycle of the first pass of (6, 3). For (4, 10) and (7, 5) it lands
later, behind 8 and 6 idle cycles after rows (6, 2) and (8, 13).

In the enable case, the disabled blocks 10, 11, 24 and 25 are sent without
noise. Blocks 10 and 24 carry an error in tile column 0 of every row and
another in tile column 1 of every even row. Only codewords of the disabled
blocks read these bits, so they are sent uncorrected, and every codeword of
blocks 11 and 25 holds one or two of them in an invalid window slot. Blocks
21 and 22 carry crossing chains in rows 2 and 8 into bank 4. When their hard
crossing updates arrive, rows 7 to 15 and 13 to 15 of that bank still hold
the disabled block 16.

In the toggle_full case, blocks 4 to 7 hold eight targets each, in alternate
rows, and their decodes flip bits of blocks 2 and 3, which are not decoded.
Block 4 fills SRAMs 0 and 1, block 5 SRAMs 2 and 3 with three flips into
SRAM 5, block 6 SRAMs 4 and 5, and block 7 SRAMs 6 and 7. Row flips of block
8 then bring SRAMs 3 and 4 to eight entries as well, and the tables stay full
until block 3 is sent during block 10. Four idle cycles are placed before
block 10 because the second pass of (8, 5) would otherwise apply after the
first output read of block 3. The third entry of SRAM 5 holds tile
row 10 of block 2, and the single flip of codeword (6, 5) goes to tile row 10
of block 3, a word address that differs from it only in bit 4. Five targets
of block 16, in rows 0, 2, 4, 5 and 6, have their second passes in block 17
and leave entries in SRAM 4, at word addresses of block slot 0, when a core
reset of five cycles follows block 17. After the reset, blocks 4 and 5
carry two crossing chains into bank 5, whose rows have not been written since
the reset, and blocks 6 and 7 send 28 flips into SRAMs 6 and 7, so that some
decodes find a table full.

8. Results
==========

The model gives the figures in the following table. A skipped decode is
counted under the lowest-numbered apply condition that failed, in the order
of section 3.6 of the specification. The register values are those after the
last cycle, so they count from the last core reset.

=============  =======  =====  ======  =======  ===============================  ====  =========  =========
Case           Decoded  Chase  Chase   Hard     Skipped, condition 1 to 5        Peak  CORRECTED  UNCORRECT
               blocks   ok     failed  applied
=============  =======  =====  ======  =======  ===============================  ====  =========  =========
workload       106      1690   6       32       128, 3327, 0, 0, 0               3     966        6
gaps           46       733    3       15       128, 1424, 0, 0, 0               3     451        3
dense          68       936    152     230      128, 1884, 0, 6, 23              8     1662       152
kernel         12       189    3       9        128, 342, 0, 0, 0                4     63         3
enable         21       332    4       2        288, 637, 0, 0, 0                2     144        4
core_reset     33       461    50      61       256, 875, 0, 8, 21               8     641        50
blind          20       307    0       2        256, 555, 0, 0, 0                1     81         0
apb_reset      23       367    1       3        128, 700, 0, 0, 0                1     161        1
framing        15       240    0       0        384, 447, 0, 0, 0                0     128        0
toggle_full    22       287    63      58       256, 577, 0, 0, 3                8     62         18
flood          26       309    107     93       128, 626, 0, 14, 66              8     1056       107
=============  =======  =====  ======  =======  ===============================  ====  =========  =========

``FRAMING`` ends at 1 in the blind and framing cases and at 0 in the others.
In the core_reset, blind and toggle_full cases the counts of blocks, Chase
passes and hard decodes include the blocks before the mid-traffic reset.

The output was compared with the encoder's data for every block that was
sent whole, as the following table gives. Decoded blocks are those whose own
rows got a Chase pass. The other blocks are the first four after a reset or
a discarded beat and the disabled ones, whose bits are corrected only through
the diagonal codewords of later blocks. Blocks sent without noise are left
out.

=============  =============  =======  ===========  ===========  =======  =========
Case           Blocks         Bits     Raw errors   Raw BER      After    After BER
=============  =============  =======  ===========  ===========  =======  =========
workload       decoded        202,752  776          3.8e-3       48       2.4e-4
workload       first four     8,192    27           3.3e-3       15       1.8e-3
gaps           decoded        79,872   329          4.1e-3       12       1.5e-4
gaps           first four     8,192    29           3.5e-3       10       1.2e-3
dense          decoded        55,296   573          1.0e-2       491      8.9e-3
core_reset     decoded        37,440   676          1.8e-2       841      2.2e-2
flood          decoded        38,912   1,198        3.1e-2       1,739    4.5e-2
=============  =============  =======  ===========  ===========  =======  =========

At a raw BER of 4e-3 the decoder cuts the errors of the decoded blocks by a
factor of 16 (workload) and 27 (gaps). Of the 63 errors left in the workload
output, 40 are bits that were received right and flipped by a miscorrection.
A test pattern with an odd number of flips turns a three-error word into one
of even parity, and the kernel decodes half of all even-parity syndromes
(0.50 measured on random four-error words), so a word whose errors miss the
LRPs is more often miscorrected than reported as uncorrectable. At 1e-2 the
decoder still gains a little, and at 3e-2 it sends more errors than it
received.

The streams of the noisy cases were also run with ``--patterns 8``, with the
same L and visit offsets, as the following table gives. The dense case is
left out because its crafted blocks are built for N = 4.

=============  =============  ===========  ==============  ==============  ==============  ==============
Case           Blocks         Raw errors   After, N = 8    After, N = 4    UNCORRECT,      UNCORRECT,
                                                                           N = 8           N = 4
=============  =============  ===========  ==============  ==============  ==============  ==============
workload       decoded        776          55              48              0               6
workload       first four     27           12              15              -               -
gaps           decoded        329          12              12              0               3
gaps           first four     29           8               10              -               -
core_reset     decoded        676          938             841             11              50
flood          decoded        1,198        1,844           1,739           24              107
=============  =============  ===========  ==============  ==============  ==============  ==============

With N = 4 the decoded blocks carry the same number of errors or fewer at
every raw BER, and more codewords are reported as uncorrectable. Fewer test
patterns give a word whose errors miss the LRPs fewer chances to reach a
wrong codeword, so some words that N = 8 miscorrects are now left as they
were received. In the workload case the bits received right and flipped by
a miscorrection fall from 48 to 40. The first four blocks, which are
corrected only through later diagonal codewords and the hard engine, gain
slightly less.

9. Hard engine coverage
=======================

The following table gives, for each apply condition of the hard engine,
where it decides a skip.

=========  =======================================  ==============================================
Condition  Deciding skips                           Note
=========  =======================================  ==============================================
1          every case                               visits of blocks that are not decoded
2          every case                               kernel failure or empty flip set, and every
                                                    first pass of a decoded block
3          none                                     cannot be reached, see below
4          dense, core_reset, flood                 a crossing update of an earlier decode is due
5          dense, core_reset, toggle_full, flood    full toggle table
=========  =======================================  ==============================================

With visits of n - 8 and n - 25, no write can reach a slot between the read
and apply cycles of its visits, so condition 3 never fails, and it is kept
in the model only because the specification lists it. The first pass of
codeword m is read one cycle after its handover is complete, and the first
later write to its slot is a hard crossing update from the second pass of
m - 16, which lands two cycles after the first-pass apply cycle. Nothing
changes the slot in between, so a first pass always finds the syndrome that
failed the Chase pass and never applies. The Chase crossing updates of
m + 15 and m + 16 land at least three cycles before the second-pass read,
and the next writes after them, from m + 29, m + 30 and the second passes
of m + 15 and m + 16, land after the second-pass apply cycle. Only a
first-pass decode of m + 15 or m + 16 could write the slot inside that
window.

The two rules that the visit schedule guarantees (the block age of every
flip, and no crossing codeword in flight) are asserted in every cycle in
which a decode of a valid slot has flips. No case breaks them.

The case builder also reports where the hard engine acts, as the following
table gives. A slot is counted when a decode of the codeword in it was
applied. An idle slot visit is a visit of a codeword that was not decoded
but whose bits as stored the kernel would correct, so that a valid bit set
in error there would lead to a decode. The peak is the largest number of
entries that the toggle table of each SRAM held at once. Every applied
decode is a second pass.

=============  =============  =============  =================  =============
Case           Slots with an  Idle slot      Peak entries,      Entries freed
               applied        visits, banks  SRAM 0 to 7        by core reset
               decode
=============  =============  =============  =================  =============
workload       27             0 to 3         3 3 0 1 0 0 0 1    0
gaps           14             0 to 3         3 2 0 1 0 0 0 0    0
dense          96             none           8 8 2 2 3 5 6 5    0
kernel         8              none           4 0 0 0 0 0 0 0    0
enable         2              0 to 5         2 0 0 0 0 0 0 0    0
core_reset     45             0 to 3         8 8 1 0 0 1 2 0    1
blind          2              0 to 3         1 0 0 0 0 0 0 0    0
apb_reset      3              0 to 3         1 0 0 0 1 0 0 0    0
framing        0              0 to 4         0 0 0 0 0 0 0 0    0
toggle_full    48             0 to 3         8 8 8 8 8 8 8 8    5
flood          57             0 to 3         8 8 1 1 3 1 1 1    0
=============  =============  =============  =================  =============

Over all cases every one of the 96 slots has an applied decode, and every
entry of every toggle table is taken at least once. The dense case alone
covers all 96 slots with every tag value from 0 to 7.

10. Visit schedule of release 1.1
=================================

The model takes the visit schedule as an option (``--schedule 1.0`` or
``1.1``, default 1.0). With 1.0 it gives the committed vectors unchanged.
With 1.1 the odd-beat visit goes to codeword n - 88 (the late pass) in place
of n - 8, and a decode applies only if every flipped bit lies in a block
whose output had not begun before the apply cycle (condition 6 of the
specification, section 3.6). A sob on an expected beat 1 to 31 withdraws the
decode of its block from that beat on and clears the eligibility count (same
document, section 3.5). The model stops with a hazard if a flip reaches a
row that has already been read for output. Its self-check runs a noisy
stream with condition 6 loosened by one block and expects that hazard.

The late pass was chosen over the two other uses of the odd-beat visit
that the design review names. A retry of second passes skipped by
condition 4 can win back at most those skips, 8 to 356 in 1,000 blocks in
the table below. A late pass reads a codeword after the Chase passes of
every codeword that crosses its row part, and those passes have by then
corrected most of the errors that made the codeword fail. Offsets of 80
to 95 keep the crossing codewords out of flight in the apply cycle and the
slot in the window, and from 82 the crossing codewords' handovers are
complete before the read. The following table gives the errors left with each offset that
was run, on the streams of the gate below (``schedule_gate.py --late``).
88 leaves the fewest at 4e-3 and 7e-3, and at 1e-2 it lies within 0.4% of
the best.

======  ========  ========  ========
Offset  4e-3      7e-3      1e-2
======  ========  ========  ========
80      154       2,452     13,840
84      166       2,447     13,884
88      110       2,264     13,845
92      113       2,417     13,800
95      170       2,505     13,918
======  ========  ========  ========

Both schedules were run on the same streams of 1,000 blocks at three raw
bit error rates around the working point (``make schedule-gate``, seeds
4004, 7007 and 10010, N = 4, no input gaps). The following table gives
the errors left in the decoded blocks that were sent, the uncorrectable
count, the applied hard decodes by pass and the skipped decodes of valid
slots by the first failing condition.

=======  ========  ==========  ======  =========  =========  =============  ===========  =======  =======  =======
Raw BER  Schedule  Raw errors  After   After BER  UNCORRECT  Second passes  Late passes  Cond. 4  Cond. 5  Cond. 6
=======  ========  ==========  ======  =========  =========  =============  ===========  =======  =======  =======
4e-3     1.0       8,058       503     2.5e-4     64         410            -            8        0        -
4e-3     1.1       8,058       110     5.4e-5     64         399            367          34       0        44
7e-3     1.0       14,206      4,065   2.0e-3     467        2,075          -            97       20       -
7e-3     1.1       14,206      2,264   1.1e-3     470        1,827          1,777        672      13       541
1e-2     1.0       20,377      15,707  7.8e-3     1,385      3,709          -            356      673      -
1e-2     1.1       20,377      13,845  6.8e-3     1,389      3,137          3,061        2,723    550      1,499
=======  ========  ==========  ======  =========  =========  =============  ===========  =======  =======  =======

Release 1.1 leaves 4.6 times fewer errors than 1.0 at 4e-3, 1.8 times
fewer at 7e-3 and 12% fewer at 1e-2, so it passes the gate of the change
(fewer errors at the two lower rates and no more at the highest). The
uncorrectable count, which counts failed Chase passes, is within 4 of
1.0's at every rate.

Condition 4 skips three to eight times as many decodes as in 1.0, because
every applied late pass sends crossing updates that the next visits meet.
This is review finding L1 grown larger, and it stays open: a second hard
crossing port or updates that may meet an own update would win some of
these decodes back. Condition 5 skips fewer decodes than in 1.0 at every
rate, although the late pass holds its entries until the output read,
because fewer errors are left for the second passes to flip, so the toggle
tables keep 8 entries. The peak stays at 8 entries at 7e-3 and 1e-2 with
either schedule.

The same streams with two idle cycles after every beat
(``schedule_gate.py --gaps 2``) give the following table, together with
schedule 1.1 at 12 toggle entries a tile column (``--entries 12``). With
gaps, condition 5 skips more decodes with 1.1 than with 1.0 at 1e-2, but
12 entries change the errors left by less than 1%, so the tables keep 8
entries.

=======  ========  =======  ======  =======
Raw BER  Schedule  Entries  After   Cond. 5
=======  ========  =======  ======  =======
4e-3     1.0       8        498     0
4e-3     1.1       8        98      0
4e-3     1.1       12       98      0
7e-3     1.0       8        4,030   33
7e-3     1.1       8        1,882   40
7e-3     1.1       12       1,868   0
1e-2     1.0       8        15,673  878
1e-2     1.1       8        12,813  1,175
1e-2     1.1       12       12,737  295
=======  ========  =======  ======  =======

The eleven cases of section 7 run with schedule 1.1 with every window slot
equal to the store in every fourth cycle and every applied decode equal to
the store in its apply cycle. With the late-pass targets that the dense
and toggle_full cases add for release 1.1 (``make_cases.py --schedule
1.1``, written to ``eco/cases``), the late pass applies in ten of them, all
but enable, and condition 6 skips 124 late passes, among them crafted ones
at rows 4, 5, 7, 12 and 14, while crafted ones at rows 0, 2 and 6 apply.
The following table gives, for each apply condition, the cases of
``eco/cases`` in which it decides a skip.

=========  ===============================================================
Condition  Deciding skips with schedule 1.1
=========  ===============================================================
1          every case
2          every case
3          dense, the crafted late pass of (5, 2) alone
4          workload, gaps, dense, kernel, core_reset, flood
5          dense, core_reset, toggle_full, flood
6          every case but enable, blind and apb_reset
=========  ===============================================================

With schedule 1.1 condition 3 can skip a late pass, and in one way only.
Beats are counted here over the stream, so that beat 2n + 1 completes the
row of codeword n. The late pass of codeword m then starts at beat b = 2m +
177, with V = A0(b) + 1 and A = A0(b) + 6, and a decode started at beat k
sends its crossing updates in cycles A0(k) + 7 and A0(k) + 8. An idle
cycle only moves a later beat further out. The writes that can reach slot
m land as the following table gives.

=================================================  ==========  ==============================
Write into slot m                                  Beat        Lands
=================================================  ==========  ==============================
Chase crossing updates of m + 15 to m + 74         up to b-28  by V - 13
hard updates of the late passes of the row         up to b-30  by V - 23
codewords that m's diagonal part crosses
hard updates of the second passes of m + 15 to     up to b-9   by V - 2
m + 59
hard updates of the second pass of m + 60          b - 7       V - 1 and V without idle
                                                               cycles, earlier with them
hard updates of the second passes of m + 73 and    from b+19   after A
m + 74 and of the late passes of m + 15 to m + 74
rebuild by m + 96                                  b + 16      after A
=================================================  ==========  ==============================

Codeword m + 60 crosses m only when m lies in row 0 to 3, in tile column
4 of its row. The update of a single flip, or of the lower of two, lands in V - 1 and is
read. The update of the higher of two flips lands in V when beats b - 7 to
b arrive without an idle cycle, and the read in V does not see it, so the
late pass decodes a syndrome that still holds that bit and condition 3
skips it. No other decode of slot m is in flight then, so no own update
reaches it. At the second pass no write reaches the slot with either
schedule. Section 9 gives the reason for 1.0, and with 1.1 the late passes
that cross m start at least seven beats after its second pass or 19 beats
before it.

The dense case reaches condition 3 in exactly this way. Codeword (5, 2)
fails with a pair of row errors in tile column 4 and a third in tile
column 6, which (9, 12) corrects after the second pass of (5, 2) has
failed on all three. Codeword (8, 14) reads the pair in its diagonal part
and fails with it and a row error of tile column 0, which (9, 14)
corrects. Its second pass at beat 14 of block 10 flips the pair, and the
update of the higher bit lands in the read cycle of the late pass of (5,
2) at beat 21. Without condition 3 that late pass would flip the bit back,
so one output beat and ``CORRECTED`` would differ. The streams of the
schedule gate reach condition 3 once, in the 1,000 blocks at 1e-2 without
gaps, and never with two idle cycles after every beat.

11. Framing cases of release 1.1
================================

The case ``framing_cut`` is written with schedule 1.1 only, into
``eco/cases``. It is an error-free stream of 33 blocks from encoder seed
1040, with magnitudes 1 to 7, ``llr_in_valid`` high in every cycle from
the first beat and the enable written in cycle 0. Three blocks are cut
short, and the block after each is sent whole, so its sob lands on
expected beat k of the cut block and its last k beats are discarded. Every
cut block is decoded, and the four blocks before it arrived whole. The
cuts are listed in the following table, with the bits of whole blocks that
the RTL before the framing mend (the schedule patch alone) sent wrong.

=============  ===========  =============  ===============================  ====
Encoder block  Beats sent   Decoder block  Whole blocks sent wrong (bits)   Bits
=============  ===========  =============  ===============================  ====
8              31           8              7 (3)                            3
14             13           13             10 (2), 11 (4), 12 (1), 13 (6)   13
21             22           19             18 (1)                           1
=============  ===========  =============  ===============================  ====

Blocks in the table are numbered as sent by the encoder except in the third
column. The model run with the decode kept after a misplaced sob flips the
same 17 bits in the same 14 output beats.

The case ``framing_double_cut`` is written in the same way, an error-free
stream of 56 blocks from encoder seed 1041. Four times, two blocks in a row
are cut short, the first after k beats and the second after 32 - k, so the
sob of the second lands on expected beat k and the block after them on
expected beat 0. No beat is discarded, so only the misplaced sob clears the
eligibility count. Eight whole blocks lie between the pairs, so each mixed
block is begun as a decoded block, and the four blocks after it are not
decoded. The pairs are listed in the following table, numbered as in the
table above, with the bits of whole blocks that the model sends wrong when a
misplaced sob leaves the eligibility count as it is.

==============  ==  =============  ===================================================  ====
Encoder blocks  k   Decoder block  Whole blocks sent wrong (bits)                       Bits
==============  ==  =============  ===================================================  ====
12 and 13       18  12             10 (7), 11 (6), 14 (32), 15 (25), 16 (17), 17 (4)    91
22 and 23       7   21             19 (2), 20 (6), 21 (4), 24 (24), 25 (33), 26 (15),   87
                                   27 (3)
32 and 33       25  30             30 (1), 31 (4), 34 (36), 35 (26), 36 (20), 37 (9)    96
42 and 43       12  39             39 (2), 40 (2), 41 (1), 44 (35), 45 (28), 46 (17),   91
                                   47 (6)
==============  ==  =============  ===================================================  ====

A copy of the release 1.1 RTL that leaves the count at a misplaced sob sends
the same 365 bits wrong, in 224 output beats of 26 whole blocks. With the
rule of section 10 the model sends every whole block as encoded, and 32 of
the 52 decoder blocks are decoded.

Besides the three files of section 6, each case has a file
``NAME.sent.hex``, written from the encoder's data and not from the model.
Line i belongs to core cycle i, as in ``NAME.out.hex``, and holds 23 hex
digits, as the following table gives. A line is all zero where no beat of a
whole block is sent. Of the 1,198 cycles of ``framing_cut``, 640 carry such
a beat (20 blocks), and of the 1,836 cycles of ``framing_double_cut``, 1,312
(41 blocks).

==========  ===========================================================
Bits        Contents
==========  ===========================================================
91:88       1 for an output beat of a block that arrived whole
87:72       encoder block
71:64       beat
63:0        the encoder's bits of that beat
==========  ===========================================================

``make_cases.py`` stops if the model's output differs from the encoder's
data on any marked beat. The testbench of release 1.1 compares every marked
beat of ``dec_out_data`` with the encoder's bits as well as with
``NAME.out.hex``, and fails on a missing file, a line count other than the
cycle count, a malformed line, a line that disagrees with the model's
vectors, or a file that marks no beat. The sign-off tool allows twelve bench
runs, so both cases run together with the framing case
(``+test=framing_cut,framing_double_cut,framing``). A later case of a run
starts from the state that the one before left, with ``CTRL`` = 1, and its
own lines begin with a core reset.
