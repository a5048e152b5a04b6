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
C2     A block one beat short misframed every later block, or      S     At beat 0, beats without sob are discarded and the            bench ``+test=framing``
       decoded four blocks against a wrong history                       eligibility count restarts (3.5)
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

Three later changes alter the architecture and have not yet had an
independent review of their own. The Chase latency grew from 12 to 14
cycles, with a three-cycle kernel, because the first engine's stages were
far over the period. The visits moved to n-8 and n-25 to keep the
schedule's guarantees at that latency. The number of test patterns is 4
instead of the planned 8, because trial synthesis put both counts well
above the planned size. The reference model then showed that the first
pass at n-8 can never apply, since nothing changes a codeword's syndrome
between its handover and that visit, so each codeword gets one useful hard
pass and not the two that the plan intended. This stays open.
