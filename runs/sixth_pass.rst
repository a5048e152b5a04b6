.. ===========================================================================
.. sixth_pass.rst   pass-6, make signoff with the 5.4 um grid and hold margin
.. ===========================================================================

Sixth pass: the grid of 0760ec7 and the hold margin of b5580d7
===============================================================

1. Run
------

pass-6 is ``make signoff NUM_CORES=8`` on a clean clone of 8aac178 in
``/var/cache/scd-pass6``, with an empty home folder, on the machine that
replaced the one of passes 4 and 5 (15 cores, 47 GB). It carries both
fixes that followed pass-4: M7 strap pairs every 5.4 um (0760ec7) and hold
repaired to 12 ps past the constraints' uncertainty at global routing
(b5580d7). Its aim is the two misses of pass-4, hold at FF and static IR
drop on VSS. It repeats what passes 5 and 5b were to do; both ended with
the earlier machine and left no figure.

2. Stages to global routing
---------------------------

Times are wall-clock from the flow's logs; figures are the flow's own,
with both corners loaded and global-route parasitics.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Synthesis           4.0 min     (pass-4: 8.2 min on the earlier machine)
Floorplan           2.0 min     grid of 0760ec7
Global placement    18.8 min    design area 16,960 um2, 54% (pass-4: 50.9
                                min)
Resize, detailed    5.5 min     17,003 um2
place
Clock tree          19.5 min    6,936 hold buffers for 4,932 endpoints at
                                5 ps margin; 17,925 um2, 57%
Global route        60.7 min    0 overflow, 992,184 um, 1,049,897 vias;
                                setup repair to +30.3 ps, then hold repair
                                at 12 ps: 6,715 endpoints, 6,397 buffers
                                (+2.5% area, 47 min), ending with hold at
                                its 12 ps margin and setup worst slack
                                +24.17 ps at SS; no slew, capacitance or
                                fanout miss; 19,159 um2 with the register
                                files, 61%
==================  ==========  ============================================

The hold repair at global routing cost 6.1 ps of the 30 ps setup margin
and 2.5% of area. pass-4 went into detailed routing at +30.2 ps and 0
overflow with a 5 ps hold margin.

3. Detailed routing
-------------------

Eight threads, nothing else on the machine beside a CI run of 12 minutes
before it began. 1 h 5 min in all (the router itself 56.5 min), 0
violations after six passes (39,573, 5,949, 4,579, 112, 1, 0), 37.4 GB
at most (pass-4: 28,364, 5,466, 4,394, 111, 0 in 2 h 55 min on the
earlier machine).

4. Timing ECO
-------------

``make eco`` with extracted parasitics and both corners loaded read setup
+9.3 ps and hold +2.1 ps before any change (pass-4: +6.1 and -6.2 ps), and
made one threshold swap for hold (R), giving hold +3.0 ps; no setup swap
was needed. SLVT cells 22,279 of 247,741 (9.0%).

5. Sign-off
-----------

Fill, ECO apply, final report and GDS ran within the 2 h 41 min of the
``gds`` step; the wire check (``eco_fault``) passed in 24 s, views in 1.9
min, the layout picture (``routed_pass6.png``) in 8 s. ``signoff run
signoff/scd.toml --record`` took 22 min (every check, both modes, SS, TT
and FF with extracted parasitics). Its summary is in
``reports/pass6_signoff.out``, the slew report at SS in
``reports/pass6_slew_ss.rpt``. The verdict:

::

    SIGNOFF FAIL scd (not signed off): 23 passed; failed: ir, slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Both misses of pass-4 are gone; ``ir`` and ``slack`` failed only because
their pending rows had nothing left under them, and those rows are now
removed. Two new misses, listed in ``signoff/pending``:

==========================  ==================  ==========================
Item                        pass-4 (b003082)    pass-6 (8aac178)
==========================  ==================  ==========================
Setup at SS                 +6.12 ps            +9.33 ps
Hold at FF                  -4.15 ps (75)       +3.01 ps
Hold at SS                  -0.33 ps (1)        +7.38 ps
IR drop, VSS                3.70% (25.9 mV)     2.34% (16.4 mV)
IR drop, VDD                2.77%               1.92% (13.5 mV)
Port skew, core_clk, SS     32.2 ps             35.1 ps (0 of 353 over)
Clock slew at TT            54.6 ps             153 ps at one pin,
                                                u_store.capture_llr[77]
                                                (1 of 19,113 over)
Signal slew at SS           none over           4 pins over, worst 0.3985
                                                ns (two nets of
                                                u_hard.u_toggle)
Power (workload, TT)        121.4 mW            122.3 mW
Cell area                   16,356 um2          16,780 um2
Wire length                 792,521 um          799,695 um
==========================  ==================  ==========================

The worst hold path at FF is now u_chase.stage4_magnitude[179] to
stage5_magnitude[179]; the capture_llr to stage1_magnitude paths of
pass-4 all hold. The worst VSS drop moved from the corner register file
to a latency-levelling buffer (clock_balance_2734 at 131.4, 226.3 um),
as the grid study foresaw.

The new misses were read with OpenROAD on ``6_final.odb`` with
sign-off's SS parasitics (``report_net``, ``report_check_types
-max_slew``). All four slew pins lie on one net, ``_003089_``: the scan
hop from the QN of ``u_hard.u_toggle.gen_column[6].gen_entry[3].mask[11]``
(SDFHx1, LVT, at 133, 40 um) to the SI of
``gen_column[3].gen_entry[0].mask[4]`` (at 134, 152 um), which also feeds
two gates beside the driver: 112 um, 27.9 fF of wire. Global routing's
estimate had it within the limit, so no repair stage buffered it, and
the ECO chooses threshold swaps for setup and hold only. The clock slew
pin, ``u_store.capture_llr[77]/CLK`` (SDFHx2 at 34, 199 um), hangs on the
upper tree net ``clknet_2_2_0_u_store.capture_clk``: a BUFx8 at 70, 160
um driving twelve BUFx12 leaf buffers and a dummy load, 35.2 fF of wire,
instead of on a leaf buffer. Its pulse-width slack (280 ps at SS) is the
tightest of the block. Neither is fixed yet.

6. Own checks
-------------

On ``6_final.odb``, all passed: floorplan and scan rules (16 chains, all
19,101 scan flops on a chain); place figures 117,701 cells, 16,779.8 um2,
10,402 SLVT (8.8%, limit 32%); Chase stages worst stage slack 48.1 ps,
1,714 kernel feeders with at most 16 loads; scan flush of 16 chains in
2,606 shift cycles; four-state reset scenarios; hard window (first pass
never applies, as listed in ``hard_first_pass``).
