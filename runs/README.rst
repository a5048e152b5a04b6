.. ===========================================================================
.. README.rst   table of the flow runs of scd
.. ===========================================================================

=======================
Moundridge-SCD runs
=======================

Every run that decided something is listed in the following table, with a
record beside it. Timing is setup at the slow corner and hold at the fast
corner, in ps, read with the committed constraints unless the record says
otherwise. A dash marks a figure that the stage reached does not have.

================  ==========  ================  ========  =======  =========  ========  =====  ==========  ========================
Run               Commit      Stage reached     WNS       TNS      Hold WNS   Overflow  DRC    Cell area   Record
================  ==========  ================  ========  =======  =========  ========  =====  ==========  ========================
trial-synth-1     (note 1)    synthesis         -         -        -          -         -      11,676 um2  ``trial_synthesis.rst``
                                                                                               (N = 4)
outline-n8        (note 1)    detailed place    (note 2)  -        -          -         -      -           ``outline.rst``
trial-synth-2     b904823     synthesis         -         -        -          -         -      13,408 um2  ``trial_synthesis.rst``
                                                                                               (N = 4)
placement-n4      e511de3     detailed place    +22.3     0        -7.8       -         -      14,760 um2  ``placement_n4.rst``
ci-b78f766        b78f766     global place      -         -        -          -         -      -           (note 3)
ci-3d4813c        3d4813c     global place      -         -        -          -         -      -           (note 3)
chase-base        e649db3     global place      -111.3    -7,001   -8.4       -         -      14,983 um2  ``chase_stages_n4.rst``
                              (note 4)
chase-a           01a4d6f     global place      -182.0    -22,827  -6.2       -         -      14,591 um2  ``chase_stages_n4.rst``
chase-b           5cee811     global place      -142.9    -3,296   -6.9       -         -      14,608 um2  ``chase_stages_n4.rst``
chase-c           ed14e76     global place      -125.7    -7,505   -6.4       -         -      14,672 um2  ``chase_stages_n4.rst``
ci-966d208        966d208     global place      -         -        -          -         -      -           (note 3)
ci-123833e        123833e     global place      -         -        -          -         -      -           (note 3)
full-pass-1       6d9c988     clock tree        -3.8      -3.8     -5.3       -         -      16,326 um2  ``first_full_pass.rst``
                  (note 5)    (global route
                              stopped)
ci-a8a1665        a8a1665     global place      -         -        -          -         -      -           (note 3)
full-pass-2       f4c6123     clock tree        -5.1      -        -8.3       221       -      16,150 um2  ``second_full_pass.rst``
                              (global route     (note 6)                      (note 6)
                              overflowed)
ci-6897cc3        6897cc3     global place      -         -        -          -         -      -           (note 3)
ci-fb99bde        fb99bde     global place      -         -        -          -         -      -           (note 3)
fp-ends           bf3240b     global route      +0.1      0        +4.0       1, then   -      -           ``second_full_pass.rst``
                                                                              0                            sections 4
                                                                              (note 7)                     and 5
full-pass-3       db84b17     global route      -0.2      -0.2     +3.3       0         -      16,686 um2  ``third_full_pass.rst``
                              (detailed route   (note 8)
                              stopped)
fp-ends           bf3240b     GDS, signoff      -54.6     -3,269   -90.2      0         0      16,534 um2  ``third_full_pass.rst``
(routed)          (note 7)    (no ECO)          (note 9)           (SS)                 (DRT)              sections 2 and 3
density-57        5bb9c60     detailed place    +3.2      0        -10.2      -         -      17,018 um2  ``third_full_pass.rst``
                  (note 10)                                                                                section 5
eco-1             45122e6     ECO stage (ended  -54.6     -3,269   -8.4       -         -      -           ``third_full_pass.rst``
                  (note 11)   by the kernel)    (before)           (before)                                section 4
ci-5bb9c60        5bb9c60     global place      -         -        -          -         -      -           (note 3)
ci-4d16abd        4d16abd     global place      -         -        -          -         -      -           (note 3)
ci-0af4146        0af4146     global place      -         -        -          -         -      -           (note 3)
pass-4            5a4762c     global route      +30.2     0        -          0         -      16,534 um2  ``fourth_pass.rst``
                  (note 12)   (detailed route                                                              section 2
                              stopped)
eco-2             45122e6     ECO stage         -54.6     -3,269   -8.4       -         -      -           ``fourth_pass.rst``
                  (note 13)   (stopped)         (before)           (before)                                section 3
eco-3             94951d6     ECO, GDS,         +2.0      0        -3.7       -         -      -           ``fourth_pass.rst``
                  (note 14)   signoff stopped                                                              section 3
eco-4             55f3ad0     ECO, GDS,         +2.0      0        -7.6       -         0      -           ``fourth_pass.rst``
                  (note 15)   signoff                              (FF)                                    section 3
ci-3cd6266        3cd6266     global place      -         -        -          -         -      -           (note 3)
ci-94951d6        94951d6     global place      -         -        -          -         -      -           (note 3)
ci-55f3ad0        55f3ad0     global place      -         -        -          -         -      -           (note 3)
grid-0            0760ec7     grid study        -         -        -          -         -      -           ``power_grid.rst``
                  (note 16)
grid-1            0760ec7     grid study        -         -        -          -         -      -           ``power_grid.rst``
                  (note 16)
pass-4            b003082     sign-off          +6.1      0        -4.15      0         0      16,356 um2  ``fourth_pass_signoff.rst``
(sign-off)        (note 17)                                          (FF)
ci-5b9e506        5b9e506     global place      -         -        -          -         -      -           (note 3)
pass-5            6a8d03b     global route      +30.0     0        -          0         -      -           (note 18)
                  (note 18)
ci-c0f0bea        c0f0bea     global place      -         -        -          -         -      -           (note 3)
pass-5b           b5580d7     global route      -         -        -          -         -      -           (note 19)
                  (note 19)   (ended)
ci-8aac178        8aac178     global place      -         -        -          -         -      -           (note 3)
pass-6            8aac178     global route      +24.2     0        +12.0      0         -      16,958 um2  ``sixth_pass.rst``
                  (note 20)                                                                                section 2
pass-6            8aac178     sign-off          +9.3      0        +3.0       0         0      16,780 um2  ``sixth_pass.rst``
(sign-off)        (note 21)                                          (FF)                                  section 5
ci-beb9c0a        beb9c0a     global place      -         -        -          -         -      -           (note 3)
ci-b765a0f        b765a0f     global place      -         -        -          -         -      -           (note 3)
clock-study-a     b765a0f     global route      +28.3     0        +8.2       0         -      18,967 um2  ``clock_study.rst``
                  (note 22)                                                                                (with the register files)
clock-study-b     b765a0f     global route      +30.1     0        +11.1      0         -      19,024 um2  ``clock_study.rst``
                  (note 22)                                                                                (with the register files)
pass-7            1e2bbab     global route      +19.6     0        +12.0      0         -      19,196 um2  ``seventh_pass.rst``
                  (note 23)                                                                                (with the register files)
pass-7            1e2bbab     sign-off          +8.3      0        +1.4       0         0      16,817 um2  ``seventh_pass.rst``
(sign-off)        (note 24)                                          (FF)                                  section 5
ci-c1bd49b        c1bd49b     global place      -         -        -          -         -      -           (note 3)
pass-8            79f7b4e     global route      +28.5     0        +12.0      0         -      18,916 um2  (note 26)
                  (note 26)                                                                                (with the register files)
pass-9            f5436f8     global route      +30.1     0        +10.8      0         -      18,917 um2  ``ninth_pass.rst``
                  (note 29)                                                                                (with the register files)
pass-9            f5436f8,    sign-off,         +16.7     0        +3.8       0         0      16,538 um2  ``ninth_pass.rst``
(sign-off)        7afca40     SIGNOFF PASS                         (FF)                                    sections 4 and 5
                  (note 30)
ci-da32354        da32354     global place      -         -        -          -         -      -           (note 3)
ci-a61a4ff        a61a4ff     global place      -         -        -          -         -      -           (note 3)
ci-481eb57        481eb57     global place      -         -        -          -         -      -           (note 3)
ci-7dcffd8        7dcffd8     global place      -         -        -          -         -      -           (note 39)
ci-398d586        398d586     global place      -         -        -          -         -      -           (note 39)
ci-3d4c4a8        3d4c4a8     global place      -         -        -          -         -      -           (note 42)
ci-d21c482        d21c482     global place      -         -        -          -         -      -           (note 42)
eco-route-1       f5436f8     routing ECO       +9.9      0        +1.4       -         0      -           (note 27)
                  (note 27)   (stopped in the   (before)           (before)
                              shape check)
eco-route-2       e898aeb     routing ECO       +16.7     0        +3.8       -         -      -           (note 28)
                  (note 28)   (stopped; no      (before)           (before)
                              net to route)
eco-route-3       aeb1f04     routing ECO       +9.9      0        +1.4       -         0      -           (note 31)
                  (note 31)   (shape check      (before)           (before)
                              killed, memory)
eco-check-1       1567ea7     routing ECO       +9.9      0        +3.1       -         0      -           (note 32)
                  (note 32)   shape check and   (after)            (after)
                              after-table only
rel-10            60eb348     (stopped as       -         -        -          -         -      -           (note 33)
                  (note 33)   detailed routing
                              began)
eco11             0c45b73     functional ECO    +16.7     0        +3.8       0         24     -           ``eco11.rst``
                  (note 34)   (stopped in       (before)           (before)             (DRT)
                              detailed route)
eco11b            324ad81     functional ECO,   +16.7     0        +3.8       0         0      -           ``eco11.rst``
                  (note 35)   routed (shape     (before)           (before)             (DRT)              section 5
                              check stopped)
pass-10           42d2cb8     sign-off,         +16.7     0        +3.8       0         0      16,538 um2  (note 36)
                  (note 36)   SIGNOFF PASS                         (FF)
check-tile-1      1af3bbe,    shape check and   -         -        -          -         -      -           (note 37)
                  de924fd     baseline only
                  (note 37)
eco12             de924fd,    functional ECO,   +14.8     0        +5.2       0         0      16,545 um2  ``eco12.rst``
                  a1e06ee     sign-off,                            (FF)
                  (note 38)   SIGNOFF FAIL
pass-11           258eb96     both releases,    +16.7     0        +3.8       0         0      16,538 um2  ``pass11.rst``
                              1.0 SIGNOFF                          (FF)
                              PASS; 1.1 FAIL
                              (record)
pass-12           9c78808,    1.1 with clones,  +16.0     0        +5.2       0         0      16,663 um2  ``pass12.rst``
                  3d4c4a8     SIGNOFF OPEN                         (FF)
                  (note 41)   (equiv tool
                              row); four scan
                              chains broken
pass-13           9c78808,    1.1, SIGNOFF      +15.6     0        +5.2       0         0      16,663 um2  ``pass13.rst``
                  e57bdf9     OPEN (equiv                          (FF)
                  (note 43)   tool row), own
                              checks pass
ci-b7929ea        b7929ea     global place      -         -        -          -         -      -           (note 44)
pass-14           9c78808,    1.1 with scan     +14.5     0        +4.8       0         0      16,702 um2  ``pass14.rst``
                  6cc546e,    clones,                              (FF)
                  5af56af,    SIGNOFF OPEN
                  6e65d13     (equiv tool row,
                  (note 45)   nets goal), own
                              checks pass
ci-6e65d13        6e65d13     global place      -         -        -          -         -      -           (note 46)
ci-f7d9a62        f7d9a62     global place      -         -        -          -         -      -           (note 47)
fence-1           ece4721     global place      -         -        -          -         -      -           ``output_fence.rst``
                  (note 25)   (diverged)
fence-2           ece4721     clock tree        -         -        -          -         -      -           ``output_fence.rst``
                  (note 25)
================  ==========  ================  ========  =======  =========  ========  =====  ==========  ========================

Notes:

1. The RTL was still being written while these runs read it, so they
   belong to no single commit; trial-synth-2 repeats the counts on one.
2. The flow's own reports of that run read a false blanket bound on the
   APB clock (``placement_n4.rst`` section 4 gives the cause), and its
   timing was not read again with the committed constraints.
3. ``make test`` on a clean clone, outside the working tree, with an
   empty home folder: model, vectors, bench, mutants, flow through global
   placement, its checks, the floorplan rules with their fault, and
   ``signoff run --early`` all passed (``ci: 7 passed, 0 failed``), in
   29 min 56 s on b78f766 and 30 min 56 s on 3d4813c. On 966d208 the
   same with coverage, the scan flush, the reset scenarios, the hard-window
   check and the bound check, each with its fault, passed (``ci: 10
   passed, 0 failed``) in 36 min 53 s, and on 123833e, with the register
   file's pin access by orientation added, in 35 min 59 s, and on a8a1665,
   with the unturned floorplan and beside run full-pass-2, in 34 min 20 s,
   and on 6897cc3, with the register files in pairs at the ends of the
   bands, in 32 min 4 s (utilization 54.2% at the floorplan), and on
   fb99bde, with the routing rules of ``flow/route.tcl``, in 28 min 41 s,
   and on 5bb9c60, with the strip order of the scan chains and a placement
   density of 0.57, in 33 min 24 s beside run eco-1 (shift wiring 80,778
   um at global placement, 253 shift nets over 50 um). On 4d16abd, with
   the floorplan check's breadth-first chain trace, it passed in 31 min
   19 s beside run pass-4, and on 0af4146, with the repair margins of
   5a4762c, in 31 min 46 s. On 3cd6266, with the checks of the placed
   design run side by side (``ci: 12 passed, 0 failed``), in 30 min 42 s
   beside pass-4 and eco-3, and on 94951d6, with the early sign-off given
   its six jobs back, in 24 min 50 s beside eco-3's sign-off, and on
   55f3ad0, with the two-step ECO, in 22 min 41 s beside the end of
   eco-4's sign-off. On 5b9e506, with the feed-point check and its fault
   (``ci: 13 passed, 0 failed``), in 28 min 30 s beside pass-4's sign-off
   and pass-5's global route, and on c0f0bea in 33 min 23 s beside
   pass-5's detailed route and pass-5b's global route. On 8aac178, on the
   machine that replaced the earlier one (15 cores; synthesis 3.7 min and
   global placement 18.8 min in pass-6, against 8.2 and 50.9 min in
   pass-4), it passed in 12 min 0 s beside pass-6's global route, and on beb9c0a,
   with pass-6's records, in 11 min 58 s alone. On b765a0f, with the
   nearest-flop scan order, it passed in 17 min 3 s beside pass-7's clock
   tree stage and three 3- and 4-thread study runs. On c1bd49b, with pass-7's records,
   it passed in 12 min 17 s beside pass-8's global route. On da32354, with
   pass-9's records, it passed 13 of 13 in 14 min 45 s beside the release
   bars' sign-off run of pass-9. On a61a4ff, with release 1.1's vectors,
   lint, bench, coverage, mutants, schedule gate and hard-window margins
   added, it passed 15 of 15 in 15 min 13 s alone, and on 481eb57 likewise
   in 15 min 33 s.
4. ``make global-place CI_PLACE=1``, without the timing-driven and
   routability passes, so without repair. The worst paths of these runs lie
   outside the Chase engine.

5. ``make signoff`` on a clean clone of e649db3 (RTL of e511de3), with the
   clock tree step run again with the flow of 6d9c988. Figures read by
   ``make place-figures`` on ``4_cts.odb``; global routing stopped in pin
   access (DRT-0073), so there is no overflow or DRC figure.

6. ``make signoff`` on a clean clone of f4c6123, the frozen RTL with the
   register files unturned. Timing read by ``make place-figures`` on
   ``4_cts.odb``; TNS is not read there. The overflow is the lowest that
   the router's congestion reports gave in its first round; the run was
   stopped in the third round of global routing.
7. Flow of bf3240b in the working tree from the frozen synthesis. The
   overflow is global routing with five rounds of rip-up on
   ``3_3_place_gp.odb`` of the floorplan with the register files in pairs
   at the ends of the bands, against 668 for the same probe on the
   placement of full-pass-2, then 0 after global routing of ``4_cts.odb``
   with the clock nets' spacing rule taken off (``flow/route.tcl``).
   Timing is the flow's own report at the end of global routing, with
   both corners loaded and global-route parasitics; after the clock tree
   ``make place-figures`` read -1.8 ps of setup and -10.5 ps of hold at FF
   (``second_full_pass.rst``, section 4).
8. ``make signoff`` on a clean clone of db84b17 with ``NUM_CORES`` 8,
   stopped as detailed routing began, since a second detailed route did
   not fit beside that of fp-ends. Timing is the flow's own report at the
   end of global routing (both corners loaded, global-route parasitics);
   cell area is the standard-cell area there.
9. ``signoff run`` on fp-ends' final database, without the timing ECO:
   setup at SS in func mode, hold the worst of every corner and mode,
   detailed-route violations at the router's last iteration. Verdict
   SIGNOFF FAIL (structure, electrical, parasitics, slack, clocks, power,
   ir, record).
10. The floorplan and synthesis of fp-ends placed with ``PLACE_DENSITY``
    0.57 (later committed in 5bb9c60) in a variant folder with 6 threads.
    The flow's own figures at detailed placement; not taken further.
11. ``flow/eco.tcl`` on a copy of fp-ends' filled database, twice (6
    threads beside the sign-off run, then 12 threads beside CI). Timing is
    the ECO's own reading before its repair, both corners loaded; each
    attempt's detailed route was ended by the kernel for memory (exit
    137), so there is no figure after the ECO.
12. ``make signoff`` on a clean clone of 5a4762c, brought forward by
    fast-forward to 55f3ad0 stage by stage (``fourth_pass.rst``, section
    1), stopped as detailed routing began. Timing is the flow's own report
    at the end of global routing (global-route parasitics), with the 30 ps
    setup margin of the repair; hold was not reported there.
13. The routing ECO of 45122e6 on the copy of fp-ends, at 6 and then 4
    threads; both detailed routes were stopped at 32.5 to 35.7 GB in the
    first tenth of their first pass.
14. The threshold-swap ECO of 94951d6 on the copy of fp-ends. Timing is
    the ECO's own reading with parasitics extracted from the routed wires.
    The ECO dropped the wires of 1,711 nets; sign-off of its block was
    stopped and its figures are not used.
15. The two-step ECO of 55f3ad0 (swaps of eco-3 made on a fresh copy),
    the finishing stage and ``signoff run -D variant=n4e``: setup at SS
    in func mode, hold the worst of every corner and mode, DRC as
    ``signoff``'s drc check. Verdict SIGNOFF FAIL (structure, power, ir,
    parasitics, slack; open: clocks, electrical, record).
16. ``make grid-study`` on the fp-ends database at global route with
    eco-4's instance power: static drop of the committed grid (grid-0,
    VDD 2.77%, VSS 3.69%, sign-off's figures) and of M7 pairs every 5.4 um
    (grid-1, VDD 2.39%, VSS 2.48%). A design study, not sign-off.
17. ``make signoff`` of pass-4 resumed at b003082 from its global route
    database and run to the end: detailed route, threshold ECO, GDS,
    views, ``signoff run`` and the own checks. Timing is sign-off's (setup
    at SS, hold at FF, both modes). Verdict SIGNOFF FAIL: hold and VSS IR
    drop fail; clocks, electrical and record failed only on pending rows
    with nothing left under them.
18. ``make signoff`` on a clean clone of 6a8d03b (the M7 grid of 0760ec7)
    in ``/var/cache/scd-pass5``, stopped as detailed routing began and
    started again once pass-4's sign-off had ended. Timing is the flow's at
    the end of global routing with its 30 ps setup margin. The run ended
    in detailed routing when its machine was replaced, with no database
    kept; no further figure.
19. pass-5's databases to the clock tree, copied to
    ``/var/cache/scd-pass5b`` and fast-forwarded to b5580d7 (only
    ``flow/route.tcl`` changed), then ``make signoff`` with ``NUM_CORES`` 6
    from global routing, to stop as detailed routing begins. Its hold
    repair to 12 ps found 6,715 endpoints. The run ended when its machine
    was replaced, with no database kept; no figure. pass-6 repeats it from
    a clean checkout.
20. ``make signoff NUM_CORES=8`` on a clean clone of 8aac178 (both
    fixes of pass-4's misses) on the replaced machine. Timing is the
    flow's at the end of global routing, both corners loaded: setup at SS
    after hold repair, and hold at the repair's own 12 ps margin, which
    it reached on every endpoint.
21. The same run to the end, on the replaced machine: detailed route 1 h
    5 min, one threshold swap, GDS, views, ``signoff run --record`` in 22
    min and the own checks. Timing is sign-off's. Verdict SIGNOFF FAIL:
    hold and IR drop pass; signal slew (4 pins at SS) and clock slew (one
    pin at TT) fail.
22. Clock tree and global routing at four threads on the placed
    database of a working-tree build (``/var/cache/scd-build``, placed
    before e1c731d), with the study files of ``flow/clock_study.tcl`` and
    the two study variants of the repair and levelling scripts, on the
    flow files of b765a0f. Timing is the flow's at the end of global
    routing, worst over both corners loaded.
23. ``make signoff NUM_CORES=8`` on a clean clone of 1e2bbab (the scan
    order, scan hop buffers and clock leaf move of the slew fixes). Timing
    is the flow's at the end of global routing, both corners loaded; hold
    is the repair's 12 ps margin, reached on every endpoint.
24. The same run to the end: detailed route 1 h 4 min, no ECO swap, GDS,
    views, ``signoff run --record`` in 26 min and the own checks, in
    about 4 h 30 min in all. Timing is sign-off's. Verdict SIGNOFF FAIL:
    signal slew passes (its pending row, with nothing under it, is the
    failed item), and clock slew is open at one pin (83.35 ps at TT).
25. The output register fence at three and four threads on the synthesis
    and placement of a working-tree build; fence-1 wrote the region at the
    floorplan and stopped in global placement (GPL-0305), fence-2 writes it
    after global placement and ran through the clock tree. Figures are in
    the record.
26. The flow of 79f7b4e (cloned clock gates, output register fence,
    without the far-leaf move of f460bba) from a clean clone at six
    threads, to global routing only, beside pass-7's sign-off: 0 overflow;
    4,624 hold buffers at the tree (hold +2.75 ps) and 4,858 at global
    routing (pass-7: 8,235 and 6,049), worst setup +28.5 ps (pass-7 +19.6
    ps), no slew miss, 18,916 um2 with the register files (pass-7 19,196).
    Not routed in detail; no record beyond this note.

27. ``make eco-route ECO_ROUTE_CORES=4`` of f5436f8 on a copy of pass-7's
    ``5_route.odb``, beside pass-9's placement, clock tree and global
    routing. The repair found no setup miss and 4 hold endpoints inside its
    3 ps margin (hold +1.4 ps at FF on the extracted parasitics), added 4
    hold buffers and touched 12 nets; global routing of those nets changed
    no other wire. Detailed routing with the other 117,508 wires held took
    72.7 min (pin access 14.7 min, then a first pass over the whole die of
    26.5 min) and ended with 0 violations, at 40.1 GB at most. The
    router's checker then began to build its own copy of the block in the
    same session and was stopped at 04:40 by a memory guard, with 0.8 GB
    left, to keep pass-9 running; the wire check after detailed routing
    was not reached and no output database was written. The
    checker now runs in a session of its own (``flow/eco_route_check.tcl``).

28. ``make eco-route ECO_ROUTE_CORES=4`` of e898aeb on a copy of pass-9's
    ``5_route.odb``, beside pass-9's sign-off. On the extracted parasitics
    setup read +16.7 ps and hold +3.8 ps, both past the repair's margins
    (2 and 3 ps), so the repair changed no cell and touched no net. The
    detailed router had been started all the same and was stopped by hand
    before its pass over the whole die, to leave the memory to the
    sign-off. The ECO now routes nothing and runs no shape check when no
    net is touched, and says so in its table; shown on the flow's small
    example design with a clock loose enough to leave nothing to repair
    (431 nets, all wires unchanged).

29. ``make signoff NUM_CORES=8`` on a clean clone of f5436f8 (cloned clock
    gates, output register fence, far-leaf move, fixed view check), for its
    first 1 h 25 min beside run eco-route-1. Timing is the flow's at the
    end of global routing, both corners loaded.
30. The same run to the end: detailed route 1 h 16 min, 0 violations in
    six passes, one threshold swap, GDS, views and their read-back, the
    own checks, and ``signoff run --record`` (29 min): SIGNOFF FAIL whose
    one failed item was the clock slew pending row with nothing under it
    (clock slew 54.3 ps at worst against 60 ps). The row was removed in
    7afca40 and ``signoff run --record`` run again from that commit on the
    same build: SIGNOFF PASS, 27 checks passed, and ``signoff run
    --release`` likewise: SIGNOFF PASS, 28 checks. Timing is sign-off's.

31. ``make eco-route ECO_ROUTE_CORES=4`` of aeb1f04 on the copy of pass-7's
    ``5_route.odb`` of eco-route-1, alone on the machine. The same repair
    (4 hold buffers, 12 nets); detailed routing 74.2 min, 0 violations,
    no touched net without wire, the other 117,508 wires unchanged entry by
    entry, and the routed database written. The shape check, in its own
    session, was killed by the kernel for memory at 49.0 GB resident
    (the machine has 47 GB): the router's checker on this whole block needs
    more memory than the router itself. No output database and no
    after-table were written, so the ECO's timing after the change is not
    measured on this block.

32. The windowed shape check of 1567ea7 (``drt::check_drc -box`` around
    the touched nets, margin 0.756 um) and the after-table, run alone on a
    copy of eco-route-3's routed database with 4 threads. The check took
    50 s at a peak of 3.70 GB resident, where the whole-die check had been
    killed at 49.0 GB: 2 windows of together 274.2 um2 (0.831% of the
    die), 0 markers on touched nets and 14 on other nets, the same 14 that
    the same windows give on the input ``5_route.odb``. The after-table
    (3 min 58 s, 3.31 GB) reads setup +9.9 ps before and after and hold
    +1.4 ps before and +3.1 ps after, with no failing endpoint, slew or
    capacitance miss, and 117,508 other wires unchanged. The short fault
    (a wire of an untouched net copied onto a touched net inside a window)
    was reported with 7 markers. Timing is the flow's, both corners
    loaded, on pass-7's block.
33. ``make signoff NUM_CORES=8`` on a clean clone of 60eb348, started as
    the release check of that commit, stopped by hand after 2 h (placement
    37 min, then the clock tree and global routing) to free the machine's
    memory for the functional ECO's detailed routing (run eco11), as its
    detailed routing began. It gave
    no result; the extended ``make signoff`` builds release 1.0 again in
    full.

34. Release 1.1's functional ECO on pass-9's final block, the steps of
    ``make eco-function`` run by hand with four threads, alone on the
    machine: 9 endpoints changed, 130 patch cells and 4 hold buffers
    added, 51 gates removed, 281 nets touched, no other wire changed by
    global routing. Detailed routing with the other wires held fixed
    reached 24 violations on M2 and M3 after seven iterations (55 min,
    39.8 GB) and was stopped there. The figures before the ECO are the
    flow's, both corners loaded, on the extracted block.

35. eco11's detailed routing again from its global route with
    ``ECO_ROUTE_HOLD_WIRES=0``: 0 violations after four iterations (62.6
    min, 35.6 GB), 46 other nets' wires moved, 112,391 kept. The windowed
    shape check over 62.5% of the die was stopped by the memory guard after
    four minutes; no output database.

36. ``make signoff NUM_CORES=8`` on a clean clone of 42d2cb8 on a newly
    set up machine, empty home, with no earlier build. Release 1.0's part
    ran in 3 h 29 min (placement 33 min, to GDS 2 h 5 min, ``signoff
    run --record`` 19 min 54 s) and every step passed: SIGNOFF PASS with 27
    checks and the same figures as pass-9 (setup +16.65 ps, hold +3.808 ps,
    121.91 mW, 778,820 um of wire), ``runs/signoff.csv`` unchanged, and
    layout pictures identical to pass-9's byte for byte. The lock was not
    beside the clone, so ``lock`` read not applicable; ``signoff run
    signoff/scd.toml --only lock`` then passed on the same checkout. The
    run was stopped as release 1.1's part began, which ran from a later
    commit (run eco12).

37. The tiled shape check (1af3bbe) and its verdict against the input
    (de924fd) on pass-10's ``5_route.odb``, with random signal nets as the
    touched ones, four threads. 330 nets: 37 windows of at most 900 um2
    (25,613 um2, 77.6% of the die), 14.0 min, 7.2 GB peak, and 1,297
    markers, although detailed routing had reported 0 violations: 866
    end-of-line keep-outs, 196 metal spacing, 117 end-of-line spacing, 79
    corner spacing and 39 minimum width, each a few nm long, no short.
    60 nets: 34 windows, 5.1 min for the output and 5.0 for the input, 420
    markers on each, the same text. With one of them counted as on a
    touched net the verdict kept it, with its layer text changed the
    verdict failed on it, and the planted short was reported new with 7
    markers.

38. Release 1.1's part of ``make signoff`` (``make signoff-eco`` at
    de924fd) on pass-10's block, started as pass-10's sign-off ended and
    alone on the machine once pass-10 was stopped. The routing ECO routed
    clean (53.4 min, 35.6 GB) and then missed setup by 15.6 ps, so the run
    was stopped in its finish and resumed with ``make signoff-eco-finish``
    at a1e06ee, which adds nine threshold swaps after routing. Sign-off
    failed on ``equiv`` and ``rtl`` at ``u_hard.visit_valid`` (a net of
    the patch matched by random simulation only), with 27 checks passing.

39. CI on 7dcffd8 (``CI=true bash .ci/run`` on a clean clone, empty home,
    beside a four-job ``signoff`` run for its first minutes): ``ci: 15
    passed, 0 failed`` in about 15 min (04:33 to 04:48), with
    ``eco-cones-fault`` among the own checks. On 398d586, with
    ``mk/linear_equiv.mk`` and the new pending row, again 15 of 15, in
    14 min 43 s.

40. Shape check under two gcell grids, on run eco12's routed output
    (``5_route_routed.odb``). eco12's five new markers on net8714 (M3,
    99.720 to 99.738 um in x) lay 12 to 30 nm from a line of the flow's
    0.57 um gcell grid (99.750 um). Read in four windows of 10 to 34 um
    round them, all five came back each time under that grid; under six
    other grids (2.43, 2.7 and 3.0 um, each at offset 0 and at half a
    pitch) none did, and the 10 um window held no marker at all under five
    of them (3 elsewhere under the sixth). Sign-off's ``routing`` check of
    eco12 had found 0 violations on the whole die. The check now reads
    each window under a 2.43 um grid and a 3.03 um grid offset by half a
    pitch and counts a marker only when both give it: eco12's 26 windows,
    both grids on every window, gave 0 markers in 19.8 min at 4.9 GB peak,
    and 39 markers under one grid only. A window that the first grid
    leaves clean is no longer read under the second. ``make
    eco-route-fault`` on eco12's output with the two grids: the planted
    short was reported with 7 markers under both, in 1 of 25 windows.

41. Release 1.0 to GDS (``make gds NUM_CORES=8``) on a clean clone of
    9c78808, then release 1.1's part of ``make signoff`` in the same
    clone at 3d4c4a8: the framing patch and 345 feeder clones beside the
    schedule patch. Sign-off open on the ``equiv`` tool row alone; the
    floorplan rules and the scan flush failed on four chains that 23
    clones had broken, mended in d4e5a2c.

42. CI (``CI=true bash .ci/run`` on a clean clone, empty home) with the
    kernel fanout fault and the equiv item fault added: 16 of 16 on
    3d4c4a8 in 15 min 20 s, beside the start of pass-12's ECO, and 16 of
    16 on d21c482 in 14 min.

43. Release 1.1's part of ``make signoff`` (``make signoff-eco
    NUM_CORES=8``) at e57bdf9 in pass-12's clone, on pass-12's release
    1.0 block: the scan path kept on the registers by the clone step
    (d4e5a2c). Sign-off open on the ``equiv`` tool row alone, and every
    own check of release 1.1 passed, the floorplan rules and the scan
    flush among them.

44. CI (``CI=true bash .ci/run`` on a clean clone, empty home) on b7929ea,
    with ``make register-loads`` added: 16 of 16 in about 11 min. A first
    attempt on the same commit failed its function step, since a stopped
    CI run of 688b385 had still written into the new clone's build folder
    (``signoff`` refused an output folder holding files it had not
    written); the clone was made again and the run repeated.

45. Release 1.1 laid out again with the kernel feeders' clones as scan
    flops on the chains and the eligibility count cleared at a misplaced
    sob: the routing ECO (``make eco-function``) at 6cc546e on pass-12's
    release 1.0 block, then ``make signoff-eco-finish`` at 5af56af, whose
    timing ECO also swaps the drivers of nets over the slew limit, and
    the sign-off verdict read again at 6e65d13 with the nets goal's
    pending row. Every own check of release 1.1 passed.

46. CI (``CI=true bash .ci/run`` on a clean clone, empty home) on 6e65d13,
    with ``make floorplan-flop-fault`` added and the ``framing_double_cut``
    case in the release 1.1 bench: 17 of 17 in 17 min 30 s, beside the
    second sign-off reading of pass-14.

47. CI (``CI=true bash .ci/run`` on a clean clone, empty home) on f7d9a62,
    with ``make scan-flush-flop-fault`` added: 18 of 18 in 14 min.

Cell area is the standard-cell area without the register files (2,201.5
um2 for the eight).
