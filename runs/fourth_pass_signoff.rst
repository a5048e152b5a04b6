.. ===========================================================================
.. fourth_pass_signoff.rst   pass-4 from detailed routing to sign-off
.. ===========================================================================

Fourth pass: detailed routing, threshold ECO and sign-off
=========================================================

1. Run
------

pass-4 is the ``make signoff`` run of ``fourth_pass.rst`` (a clean clone
of 5a4762c in ``/var/cache/scd-pass4``, brought forward stage by stage to
b003082, with an empty home folder and ``NUM_CORES`` 8). Its databases to
global routing were kept; ``make signoff`` was started again at b003082
with nothing else on the machine during detailed routing, and ran every
remaining step to the end. It is the first ``make signoff`` from a clean
checkout that reached GDS and a sign-off of the routed block.

2. Stages
---------

Times are wall-clock; figures are the flow's own unless named.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Detailed route      2 h 55 min  0 violations after five passes (28,364,
                                5,466, 4,394, 111, 0), 37.3 GB at most, 0
                                antenna violations
Fill                0.7 min     every row filled
Timing ECO, choose  15 min      extracted parasitics, both corners loaded:
                                setup +6.1 ps and hold -6.2 ps (TNS -138.0
                                ps) before, hold -4.1 ps (TNS -127.8 ps)
                                after 4 threshold swaps (3 flops and one
                                scan port buffer, L to R); no setup swap
                                was needed
Timing ECO, apply   1 min       4 swaps on a fresh copy; 110,669 routed nets
                                and 12,617,836 wire entries before and after
Finish and GDS      about 25    final report (12.8 min, setup +6.12 ps
                    min         at the slow corner), GDS merged
``eco_fault``       41 s        the wire check sees 51 nets lose their wires
                                when 20 swaps go through the router
Views               4.2 min     LEF, Liberty at both corners, netlist, SPEF
Layout picture      14 s        ``routed_pass4.png``
``signoff run``     46 min      SIGNOFF FAIL (section 3)
Own checks          see 4
==================  ==========  ============================================

3. Sign-off
-----------

``signoff run signoff/scd.toml --record`` (every check, both modes, SS, TT
and FF with extracted parasitics). Its summary is in
``reports/pass4_signoff.out``; the worst hold path at FF in
``reports/pass4_hold_ff.rpt``. The verdict:

::

    SIGNOFF FAIL scd (not signed off): 23 passed; failed: clocks, electrical,
    record; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

clocks, electrical and record failed only because nothing failed under
their pending rows any more, which the tool asks to be removed; they are
removed with this record. What fails:

=====================  ===========================  =========================
Item                   pass-4                       Before (run)
=====================  ===========================  =========================
hold/func/FF,          -4.15 ps, 75 endpoints,      -7.6 ps, 107 endpoints
hold/shift/FF          TNS -127.8 ps                (eco-4)
hold/func/SS,          -0.33 ps, 1 endpoint         -2.2 ps, 1 (eco-4)
hold/shift/SS
ir drop/VSS            3.70% (25.9 mV) at the       3.69% (eco-4)
                       register file of column 3
=====================  ===========================  =========================

Every failing hold endpoint is a ``u_chase.stage1_magnitude`` register fed
by a ``u_store.capture_llr`` register through a hold buffer and an
inverter, both already of the slowest flavour. The capture registers' gated
tree reaches them at 260.6 ps and the stage-1 tree at 330.7 ps, so the
path needs 70.3 ps (70.1 ps between the trees, 8 ps of uncertainty and 5.6
ps of hold time, less 13.3 ps of reconvergence credit); it takes 66.2 ps.
The global routing stage had left every endpoint at +5.0 ps or more on its
own estimate, so the estimate was up to 11.2 ps optimistic on these paths.
The threshold ECO could slow only the launching flops, and the setup margin
allowed three of them.

What now passes that failed before:

=========================  ==========================  =====================
Item                       pass-4                      Before (run fp-ends)
=========================  ==========================  =====================
setup/func/SS              +6.12 ps                    -54.6 ps
port_skew/func/SS          32.2 ps (limit 47.05), 0    62.5 ps, 54 over
                           of 353 over
clocks slew/func/TT        54.6 ps (limit 60), 0 of    186 ps, 22 over
                           19,113 over
electrical slew/func/SS    0 pins over, worst 0.311    1,514 over
                           ns (limit 0.32)
parasitics                 0 of 110,669 nets without   64 (fp-ends)
ir drop/VDD                2.77%                       2.77% (eco-4)
=========================  ==========================  =====================

The other checks pass as they did: LVS, DRC (258 rules on 69 windows),
routing (0 violations, 0 opens, 0 shorts), placement and taps, the grid,
structure, RTL and netlist equivalence, gate-level simulation (24 items),
crossings, constraints and exceptions, coverage, mutants and goals. Power
is 121.4 mW on the workload (macros 71 mW of it, with the specification's
3 mW added to each register file's Liberty power). Figures of the run in
``runs/signoff.csv``: 98,239 synthesized cells, 16,355.9 um2 of cells,
792,521 um of signal wire, 79,504 timed endpoints.

4. Own checks on the routed block
---------------------------------

=================  ========  =================================================
Check              Result    Figures
=================  ========  =================================================
floorplan rules    PASS      every floorplan and scan rule; 16 chains, all
                             19,101 scan flops on a chain
place figures      PASS      111,738 cells, 10,480 SLVT (9.4%, limit 32%)
Chase stages       PASS      10 stages, worst stage slack 50.6 ps within the
                             20% band; 1,714 kernel feeders, at most 16 loads
                             (limit 16)
scan flush         PASS      on the routed netlist: 16 chains, 19,101 flops,
                             every bit right after 2,606 shift cycles
reset simulation   PASS      the four-state scenarios (both resets, core
                             alone, APB alone), 0 errors, 111 s
hard window        PASS      margins and pass coverage by tile column (the
                             model's figures, not the layout's)
=================  ========  =================================================

The step list of ``make signoff`` (``build/signoff/summary.txt``) ended
with every step passing but ``signoff``, so ``make signoff`` exited with
an error, as it should while sign-off fails.

5. Next
-------

- IR drop on VSS: the grid of 0760ec7 (M7 pairs every 5.4 um) read 2.48% in
  the grid study (``power_grid.rst``); run pass-5 is built on it.
- Hold at FF: global routing now repairs hold to 12 ps past the uncertainty
  (b5580d7), which covers the 11.2 ps seen here; run pass-5b is built on it.
