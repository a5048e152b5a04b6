.. ===========================================================================
.. design_review.rst   review findings against the plan and their cover
.. ===========================================================================

===================================
Moundridge-SCD design review
===================================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a concrete failing case, and the plan was changed before
the specification was written. A second reading of the plan added cases
C1 and C2. The specification (Moundridge-SCD decoder slice) carries every
fix.

2. Findings
===========

The findings are listed in the following table. Severity is S for a
finding that corrupts decoded data, hangs a port or misses a target, and M
for the rest.

=====  ==========================================================  ====  ============================================================  =====================================================
Ref    Failing case                                                Sev   Fix                                                           Covered by
=====  ==========================================================  ====  ============================================================  =====================================================
R1     A hard decode of slot 86 read while it held (5, 6) applied  S     Valid bit and block tag per slot; a decode carries slot and   bench ``+test=dense`` against the model; hard-window
       after (11, 6) was rebuilt into the slot, and a Chase              tag and is cancelled by any write to its slot in flight       script's count of cancelled decodes
       crossing update landing in flight was undone                      (specification 3.4, 3.6 condition 3)
R2     Error pair {40, 200} of (12, 0) was allowed at neither      S     Toggles merged into every diagonal read and written back;     bench ``+test=dense``; hard-window script's pass
       visit, 35% of position pairs never reachable                      visits ordered by handover age (3.6, 3.7)                     coverage per tile column
R3     A single error at p = 255, or errors at 5 and 255, were     S     Usual extended-BCH rules in the kernel table (3.1)            bench ``+test=kernel``; model self-check
       rejected
R4     Block 20 with the enable low was not corrected by later     S     Enable low suppresses only the block's own Chase pass and     bench ``+test=enable``
       diagonal codewords or hard flips                                  handover (3.2, 3.5)
R5     A flip into block -1 was merged into block 7 at output      S     Flips only into blocks written since the reset; reset         bench ``+test=core_reset``; four-state reset run
                                                                         clears slot and entry valid bits (3.6 schedule rules, 3.7)
R6     After a mid-traffic reset, block 0 read a false all-zero    S     The first four blocks after a reset are not decoded (3.5)     bench ``+test=core_reset``
       history and was miscorrected
R7     An APB read during a core reset hung the bus; a write in    S     Core reset state synchronized into the APB domain; core       bench ``+test=apb``, ``+test=apb_reset``,
       the first cycle after the APB reset hit a register still          accesses complete with an error while it is asserted;         ``+test=core_reset``
       in reset                                                          pready low during the APB reset (interface 2.2)
R8     A sob in the first cycle after the core reset was dropped   S     Two blind edges stated; the first sob must follow them        bench ``+test=blind``, ``+test=core_reset``
       and the block numbering slipped                                   (3.5)
R9     Size and area were underestimated (nine window updates a    S     Capped window update ports, hold buffers counted, trial       first synthesis cell report in runs/; utilization
       cycle, 0.075 um2 per logic cell)                                  synthesis at N = 4 and 8, outline from scan synthesis         check script
R10    ``dec_out_valid`` stayed unknown behind a closed clock      M     Clock gates held open while their domain is in reset (6)      four-state reset run
       gate during reset
R11    A flip checked at the end of block X+6 merged into block    M     Checks made in the apply cycle against the latest accepted    model in ``+test=workload``, ``+test=gaps``
       X+8                                                               block, with the cycle order stated (3.6 schedule rules, 3.7)
R12    Magnitude registers drove 17 loads                          M     Every register feeding the kernels is under the cloning       cloned-register list script
                                                                         rule
R13    The 1.6 ratio was applied to the core, giving a 1.575 die   M     Die exactly 1.6 times as tall as wide                         floorplan rule script
R14    Block straps on M8 and M9 collided with the chip grid, and  M     Grid ends in M7 supply pins; the IR check is fed at the       ``signoff`` ir with ``power.sources``
       feeding every M9 pin hid the drop                                 chip's M8 crossings
R15    The SRAM read time at SS was given as a fact                M     SRAM figures marked as estimates; capture stage holds only    ``signoff`` timing
                                                                         the toggle merge
R16    Read buses were longer than stated                          M     Pin edges face the engine                                     floorplan rule script
R17    Hard corrections never reached the store                    M     Entries merge at the word's next diagonal read; a full        bench ``+test=toggle_full``
                                                                         table skips the decode (3.7)
C1     A hard crossing update landed one cycle after (B, 3) was    S     Each crossing update carries its target's tag and is          bench ``+test=dense``; model counts of dropped
       rebuilt into the slot of (B-6, 3), giving a clean codeword        applied only if the tag matches and no rebuild writes the     crossing updates
       a one-error syndrome                                              slot in that cycle (3.4)
C2     A block one beat short misframed every later block, or      S     At beat 0, beats without sob are discarded and the            bench ``+test=framing``; release 1.1: bench cases
       decoded four blocks against a wrong history; the rows             eligibility count restarts. Release 1.1 withdraws the         ``framing_cut`` and ``framing_double_cut`` (whole
       after a misplaced sob mix two blocks and were still               block's decode at a sob on beats 1 to 31 and restarts the     blocks against the encoder's data)
       decoded, flipping bits of the four whole blocks before            eligibility count there too (3.5); release 1.0 keeps the
       them; two blocks cut in a row after k and 32 - k beats            fault
       leave no discarded beat, and the next four blocks were
       decoded against the mixed block
=====  ==========================================================  ====  ============================================================  =====================================================

3. Changes after the review
===========================

The specification departs from the plan at one point that the review did
not see. The plan let the hard engine hold its round while its crossing
updates drained through the single hard update port. In the specification
the visits follow the accepted beats, so the engine cannot hold them, and a
decode that reaches its apply cycle while a crossing update is due is
skipped instead (section 3.6, condition 4). This keeps one hard update a
cycle and a fixed visit order, at the cost of a skipped pass after each
applied decode with crossing updates. The model counts these skips.

Three later changes alter the architecture, and section 4 gives their own
review. The Chase latency grew from 12 to 14 cycles, with a three-cycle
kernel, because the first engine's stages were far over the period. The
visits moved to n-8 and n-25 to keep the schedule's guarantees at that
latency. The number of test patterns is 4 instead of the planned 8,
because trial synthesis put both counts well above the planned size. The
reference model then showed that the first pass at n-8 can never apply,
since nothing changes a codeword's syndrome between its handover and that
visit, so each codeword gets one useful hard pass and not the two that the
plan intended. This stays open (L3 in section 4).

4. Review of the later changes
==============================

The three later changes had an independent review of their own, given
only the requirements and the specification. It worked its cases by hand
from the specification and checked them with cycle scripts of its own over
runs of up to 60 blocks, with and without input gaps. Its findings are
listed in the following table as L1 to L8, graded as in section 2. The
cycle numbers and codewords in the table come from the reference model's
own cases.

L1 to L4 change decoding behaviour. They are kept here, with their cases,
for a later functional change and do not reopen the frozen RTL. L5 to L8
are inconsistencies in the specification, which now carries their
corrections. L5 would corrupt data in an RTL built to the old wording, but
the RTL and the model store the merged signs, so it is graded M.

=====  ==========================================================  ====  ============================================================  =====================================================
Ref    Failing case                                                Sev   Fix                                                           Covered by
=====  ==========================================================  ====  ============================================================  =====================================================
L1     Second passes of neighbouring codewords meet at condition   M     None in the frozen RTL. For a functional change, send both    ``--trace`` of the flood case (``decode`` events in
       4. In the flood case the second pass of (5, 6) applies            crossing updates in A+1 through a second hard crossing port,  cycles 352 and 354); skip counts by condition
       flips {10, 29} in cycle 352, and the second pass of               or let a crossing update meet an own update as section 3.4    (reference model, section 8)
       (5, 7), whose kernel succeeds, is skipped in cycle 354            allows for updates that meet, or retry a skipped second pass
       because the update of flip 29 is due. No later visit of           in the odd-beat visit slot (L3). Section 3.6 must then state
       (5, 7) exists. Every condition 4 skip of the dense,               whether decoded data may depend on input gaps.
       core_reset and flood cases (6, 8 and 14) follows a
       two-flip decode two cycles earlier, and an input gap
       between the two visits would let the decode apply, so the
       output depends on the input timing.
L2     Only 17 of the 96 window slots (25 with input gaps) hold a  M     None in the frozen RTL. For a functional change, either a     reference model with 32 window slots on seven cases,
       codeword whose second pass is still to come. The others           window of 32 slots with the owner's acceptance against        same outputs as with 96
       are past their last visit, so the updates into them never         requirement 1d, or a late pass in the odd-beat visit slot
       change a decision. The reference model with the window cut        that applies only row-part flips into blocks whose output
       to 32 slots gives the same outputs and registers on the           has not begun, with rules 1 and 2 derived again. Section 3.4
       workload, gaps, dense, flood, core_reset, enable and              must then derive which slots can be read again.
       toggle_full cases. About 1,344 flip-flops (7% of 19,115)
       and their update logic do no work.
L3     The first pass at n-8 never applies (section 3 above). It   M     None in the frozen RTL. The visit slot is free to serve L1    applied decodes by pass (reference model, section 9)
       reads its slot right after the handover, and the first            or L2 in a functional change.
       later write to the slot lands after its apply cycle, so
       the slot holds zero after a successful Chase pass or the
       syndrome on which the Chase pass failed. No first pass
       applies in any case.
L4     The toggle entries of tile columns 0 and 1 wait for the     M     None in the frozen RTL. For a functional change, size each    ``--trace`` of the flood case (``toggle-insert`` and
       output read. In the flood case every entry of SRAMs 0 and         tile column's table from its hold time, for example 16 to 20  ``toggle-release``); peak entries (reference model,
       1 is held 169 cycles and freed by the output read, while          entries in columns 0 and 1 and 4 in columns 2 to 7, and       section 9)
       those of SRAMs 2 to 7 are freed after 4 to 111 cycles.            derive the sizes in section 3.7.
       SRAMs 0 and 1 reach eight entries and 66 decodes are
       skipped by condition 5, while SRAMs 2 to 7 never hold more
       than three.
L5     The table of section 3.3 gave the diagonal write for "a     M     Sections 3.3 and 3.7 now give the write for every tile        bench ``+test=dense``, ``workload``, ``gaps``,
       tile column whose signs changed". Read as changed by the          column with a Chase flip or a toggle-table hit, even one      ``toggle_full``, ``flood`` and ``core_reset``, which
       Chase pass, it loses a toggle merged into a column that           whose mask has become zero, which is what the RTL             merge 126, 2, 1, 12, 6 and 1 toggles into tile
       the Chase pass does not flip. In the flood case the second        (``stage9_toggled`` in the write enable) and the model do.    columns without a Chase flip. A copy of the RTL
       pass of (19, 14) flips position 218 (tile column 5) in                                                                          without the toggle hit in the write enable fails all
       cycle 816, (22, 9) merges it at its read in cycle 848 and                                                                       six.
       flips {1, 11, 26, 201}, and its diagonal write of cycle
       862 still stores the merged sign, so block 19 leaves with
       the bit corrected.
L6     Section 3.6 gave the cycles of the hard crossing updates    M     Section 3.6 now sends a single flip's update in A+1 and       bench ``+test=dense``, ``core_reset`` and ``flood``,
       only for two flips. Sent in A+2, the update of a single           counts an update as due for condition 4 whether or not it is  whose condition 4 skips match the model; the model
       flip would skip the next second pass by condition 4 about         applied, as the RTL's crossing queue and the model do.        with single-flip updates in A+2 on the same cases
       three times as often. The reference model read that way
       skips 28 second passes of the dense case against 6, and 38
       of the flood case against 14.
L7     Section 4 gave 17 cycles of latency margin for the row      M     Section 4 now gives 16 cycles, and section 3.3 derives the    reference model with L = 15, 16 and 17 on the
       write. By the write and read rules of section 3.3 the             limits of 15 and 16 from the visit schedule.                  workload, gaps, dense, flood and core_reset cases.
       margin is 16 (L up to 30), and the hard engine's visits                                                                         Outputs are unchanged to L = 16, where the first
       bind much sooner. The first pass finds its rebuild only                                                                         passes of the workload case fail condition 1 (1,816
       for L up to 15, and the second pass finds the tile column                                                                       skips against 128). At L = 17 the applied decodes
       0 Chase update of n+16 only for L up to 16. A later change                                                                      fall from 230 to 160 (dense) and 32 to 20 (workload).
       of L would lose second passes without any error.                                                                                At L = 31 the model stops on a read and a write of
                                                                                                                                       one address.
L8     Section 7 gave 18,483 flip-flops and 15,609 um2, and        M     The first pair is the trial synthesis of an earlier RTL (run  ``make synth`` at four patterns on the frozen RTL:
       section 8.1 gave 19,115 flip-flops and 15,453.0 um2 for a         record Trial synthesis at four and eight patterns, section    98,247 cells, 19,115 flip-flops and 15,453.0 um2 as
       "scan-inserted synthesis" without naming a run. Section 7         5), and the second is run chase-c of the frozen RTL (run      in run chase-c, and 15,186 inverters
       also put about 12,000 inverters beside about one flip-flop        record Chase stage names, kernel fanout and stage balance,
       each.                                                             section 3), whose netlist holds no scan flip-flops. Section
                                                                         7 now gives both in one table, section 8.1 refers to it, and
                                                                         the inverter count is that of the frozen RTL.
=====  ==========================================================  ====  ============================================================  =====================================================

The review found no fault in the following points:

* The kernel decoded 20,000 random patterns of up to two errors over all
  256 positions, position 255 included, to exactly the error set.
* Diagonal and output reads never share a cycle, row writes fall in T+13
  and diagonal writes in T+14, and no address is read and written in one
  cycle.
* At L = 14 the row write comes before the row's earliest reader, diagonal
  writes land before their blocks are sent, and every Chase crossing update
  reaches its own codeword after its handover and before its slot is taken
  by another.
* A slot's holder and any update target differ by a multiple of 96
  codewords, so the 3-bit tag cannot alias within the reach of 99
  codewords back and 49 ahead, and a hard update that meets a rebuild is
  dropped.
* Rules 1 and 2 of section 3.6 hold for every row and both beat parities,
  and no run flipped a bit after its output read or with its crossing
  codeword in flight.
* Every valid slot held the syndrome of the stored bits with pending
  toggles counted, also in a stress run with random first-pass flips that
  exercises conditions 3 and 4.
* L = 14 matches the ten Chase stages, one codeword is taken every two
  cycles, and input gaps do not stall the Chase pipeline.
* N = 4 meets requirements 1c and 2. A crafted codeword decodes at N = 8
  and not at N = 4, but over whole runs N = 4 left no more output errors
  than N = 8.

Resets, the APB side, the Chase engine's stage timing and fanout, the
floorplan beyond its area figures, and discarded beats beyond rule 1 were
outside the review.

5. Review of the release 1.1 schedule
=====================================

The visit schedule of release 1.1 (late pass of n-88 with condition 6)
had an independent review of its own, given only the requirements, the
specification and the change to the specification and the reference
model. It worked the rules by hand and checked them with cycle scripts of
its own, which keep a separate copy of every stored bit, over 66 scenario
runs and 60 random stress runs at raw bit error rates of 4e-3 to 3e-2,
with input gaps, core resets at eight beat positions, discarded beats,
long stalls and the enable switched. Its findings are listed in the
following table as M1 to M9, graded as in section 2 with L for wording.
None corrupts data. The specification and the model carry every fix.

=====  ==========================================================  ====  ============================================================  =====================================================
Ref    Failing case                                                Sev   Fix                                                           Covered by
=====  ==========================================================  ====  ============================================================  =====================================================
M1     The block-age table gave Bprev - X = 5 for row 5. Late      M     Section 3.6 now counts the fifth beat, which can be the       model condition 6 (computed, not taken from the
       pass of (48, 5) on a stream at 1e-2: beat 0 of block 54           first beat of n+3, and gives 5 for rows 0 to 4, 6 for rows    table); bench cases of release 1.1 listed in section
       is accepted in A - 1, so Bprev = X+6 and the flip of              8 to 15, and 5 or 6 for rows 5 to 7                           6 of the model document
       position 10 (block X-1) is skipped by condition 6, while
       the table let it apply
M2     A late pass applied a flip into block Bref - 7 (codeword    M     Rule 1 now reads "no flipped bit in a row already read for    model hazard on every insert into a row read for
       (37, 5), beat 0 of block 43 accepted in the apply cycle),         output by the end of cycle A"; Y >= Bref - 6 is the           output, and its self-check with condition 6 loosened
       against rule 1 as stated (Y >= Bref - 6), though no row           first and second passes' sufficient condition                 by one block
       of block 36 had been read
M3     Condition 5 skips more decodes with 1.1 than with 1.0 on    M     Section 3.7 gives the skips with and without gaps, and keeps  ``make schedule-gate`` with and without gaps; model
       streams with input gaps (923 against 863 at 1e-2 with one         8 entries because 12 change the errors left by less than 1%   document section 10 (``--entries 12``)
       idle cycle a beat, 1,098 against 878 with two), against           (model document, section 10)
       the sizing reason in section 3.7
M4     The model compared only slots of the newest three blocks,   M     The window check covers every valid slot, with rows already   model self-check with a wrong syndrome planted in a
       so no slot that a late pass reads; a late pass fed a              read for output taken as sent, and every applied decode is    slot six blocks old
       wrong syndrome applied 8 wrong decodes with no mismatch           compared with the stored bits in its apply cycle
M5     The late pass's crossing targets start at m+15, not m+16    L     Wording (3.6)                                                 none needed
M6     Flips of tile columns 0 and 1 were said to update either    L     At L = 14 the slot always holds the codeword 96 later, and    none needed
       the codeword itself or the one six blocks later; at L = 14        the update is dropped by its tag (3.6)
       all 86 such updates in three runs were dropped by the tag
M7     The late pass was said to follow the second passes of its   L     Section 3.6 names the crossing codewords of tile columns 6    none needed
       crossing codewords; those of m+73 and m+74 come later             and 7 whose second passes come later
M8     ``CORRECTED`` exceeds the bits changed by more with 1.1     L     Section 3.9 states that undone flips count twice, more often  none needed
       (6,979 against 4,131 at 1e-2; 1.0: 6,283 against 4,605)           with 1.1
M9     The list of what a core reset clears left out the Chase     L     Section 6 lists them; these existed in release 1.0 as well    bench ``+test=core_reset``
       pipeline, the visits and pending crossing updates
=====  ==========================================================  ====  ============================================================  =====================================================

The review found no fault in the following points:

* No flip landed after the output read of its row, no toggle entry was
  live when its address got a row write, no insert met a release, and
  every entry was freed by the output read of its block (late-pass entries
  held 42 cycles without gaps and at most 86 with random gaps).
* The crossing codewords of a late pass have completed their handover
  before its read for L up to 26, the slot is not rebuilt before T(n)+30,
  tags cannot alias, and a late pass and a second pass in flight together
  never share a slot.
* Conditions 3 and 4 skip every decode that a hard crossing update meets
  between V and A, and no applied decode used a stale syndrome.
* Throughput, the output timing and the Chase latency are unchanged.
* Over 300-block streams at 4e-3 to 3e-2, with and without gaps, release
  1.1 never left more output errors than 1.0.

The RTL of release 1.1, latencies other than 14, pattern counts other than
4, late offsets other than 88 under stress, an APB reset alone, streams
longer than 1,000 blocks, the interface document, timing and area were
outside the review.
