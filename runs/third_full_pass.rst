.. ===========================================================================
.. third_full_pass.rst   third pass and the first routed block
.. ===========================================================================

Third full pass and the first routed block
==========================================

1. Runs
-------

Four runs are recorded here. Run full-pass-3 started ``make signoff`` on a
clean clone of commit db84b17 in ``/var/cache/scd-signoff`` with
``NUM_CORES`` 8 and an empty home folder. Its flow files are those of run
fp-ends (bf3240b with ``flow/route.tcl``). Run fp-ends continued from its
global routing database (``second_full_pass.rst``, section 5) through
detailed routing, fill and the finishing stage, without the timing ECO,
and ``signoff run`` read the result. Run eco-1 ran the timing ECO on a copy
of fp-ends' filled database, and run density-57 placed fp-ends' floorplan
again at a lower density target.

One detailed route of this block takes up to 39 GB of the machine's 47 GB,
so two cannot run side by side. Run full-pass-3 was therefore stopped when
its detailed routing began, with every database up to ``5_1_grt.odb``
kept, while the detailed route of fp-ends went on. Its stages and times are
given in the following table.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Synthesis           8.0 min     the netlist of the frozen RTL
Floorplan           5.3 min     as committed
Global placement    56.1 min    both modes' checks clean, setup -29.2 ps
Resize, detailed    13.8 min    233 buffers for 125 slew misses, setup
                                -107.8 ps at the end of the stage
Clock tree          59.6 min    7,845 hold buffers, setup -6.4 ps on one
                                scan input after repair
Global route        77.4 min    0 overflow after 7 rounds, 1,300,256 um;
                                pin access 17 min
Detailed route      -           stopped as it began
==================  ==========  ============================================

After its repair, the global routing stage of full-pass-3 read setup
-0.21 ps and hold +3.32 ps (both corners loaded, global-route parasitics),
with 118,841 instances, 18,933.5 um2 and 279 slew misses. These are the
flow's own figures; none is a sign-off figure.

2. Detailed routing
-------------------

Detailed routing of fp-ends' ``5_1_grt.odb`` with 8 threads ended with no
violation after eight iterations, in 3 h 55 min after 15 min of pin access,
at a peak of 39.0 GB. The router's counts are given in the following table.

===========  ==========  ============  ==========
Iteration    Kind        Violations    Time
===========  ==========  ============  ==========
0            initial     60,392        63.5 min
1            optimize    14,897        66.3 min
2            optimize    13,116        60.4 min
3            optimize    1,054         28.9 min
4            optimize    196           5.3 min
5            optimize    27            2.0 min
6, 7         guides      3, 3          2.5 min
8            stubborn    0             6.1 min
===========  ==========  ============  ==========

After the first iteration, most violations were end-of-line keep-outs,
shorts and spacing on M2 and M3 (16,893 keep-outs and 6,100 shorts on M2).
The routed block has 1,086,173 um of wire and 1,432,059 vias, and
``check_antennas`` found no violation. The finishing stage wrote
``6_final.gds`` 19 min after routing, and ``make views`` and ``make
layout-picture`` ran on it afterwards (the picture is
``routed_fp_ends.png``). The register files stand at the band ends, and M6
(purple) carries most of the horizontal wiring over the Chase engine.

.. image:: routed_fp_ends.png
   :width: 300

3. Sign-off of the routed block
-------------------------------

``signoff run signoff/scd.toml -j 8`` read fp-ends' final database without
the timing ECO. The checks that did not pass are given in the following
table (times are from the start of the run).

==============  =========  ====================================================
Check           Verdict    Finding
==============  =========  ====================================================
structure       FAIL       33 unread inputs not listed: ``apb_paddr[1:0]`` and
                           ``apb_pwdata[31:1]``
electrical      FAIL       slew over 0.32 ns on 1,514 pins at SS (64 at TT, 23
                           at FF), worst 0.665 ns, nearly all scan inputs
                           (SI) and the flop outputs that drive them
parasitics      FAIL       64 of 112,895 nets with no or partial parasitics
slack           FAIL       setup -54.6 ps at SS in func (234 endpoints,
                           TNS -3.27 ns); hold -90.2 ps at SS, -68.7 ps at
                           TT and -55.9 ps at FF, from ``scan_in[7]``
                           (15, 16 and 130 endpoints)
power, ir       ERROR      the parasitics do not fit the layout (instance
                           ``scan_port_buffer_scan_out\[15\]:A`` not found)
==============  =========  ====================================================

Every other check passed, or had nothing to judge: lock, design, size,
placement, bench, grid, macros, coverage, crossings, equiv, rtl, lvs,
gatesim, corners, routing, drc, exceptions, constrained, sdc, mutants and
goals. The ``drc`` deck ran on 69 of the die's 345 windows, and 42,995
markers in 16 rules that stock blocks break too were not judged. The
``record`` check erred, since ``runs/signoff.csv`` does not exist yet, and
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` had nothing
to judge. The run took 50 min with 8 jobs, and its verdict was SIGNOFF
FAIL, with these figures:

.. code-block:: text

   synth_cells=98246 die_area_um2=33012 core_area_um2=31410
   cell_area_um2=16534 wire_length_um=1.0862e+06 period_ns=0.941
   setup_slack_ns=-0.054581 hold_slack_ns=-0.090232

The causes found so far are these:

* The slew misses sit on the shift nets. The chain order walked each
  clock group by height alone, and a Chase stage's group spans the die, so
  consecutive flops of a chain stood up to 196 um apart (2,682 shift nets
  over 50 um, 321,948 um of flop-to-flop distance in all, about a third of
  the routed wire). The flow's own estimates kept most of these under the
  limit. Commit 5bb9c60 walks each group in upright strips, which on
  fp-ends' placement gives 79,645 um and 299 nets over 50 um.
* The 64 nets without full parasitics, and the stop of the power and IR
  analyses, come from the 32 scan port buffers, which are named after
  their bit (``scan_port_buffer_scan_in[8]``). A written and read SPEF
  loses such an instance and both its nets. The ECO stage renames them
  (45122e6).
* The hold misses start at ``scan_in[7]``, whose budget follows the clock
  of another gated Chase subtree than that of the flops it reaches, about
  95 ps apart at SS. Hold repair against extracted parasitics, in the ECO
  stage, is meant for them.
* The setup misses lie between Chase stages 3 and 4, where the global
  routing stage had read +0.1 ps. The flow's own final report, with both
  corners loaded, agrees with sign-off (-54.6 ps), so routed parasitics,
  not the reading, moved them.
* The unread inputs are the byte offset and the unused write-data bits,
  which the interface ignores (Moundridge-SCD interface, section 2). They
  are listed under ``[[allow]]`` in 45122e6.

* The clock slew misses (22 pins over 60 ps at TT, worst 186 ps) are the
  register files' ``rclk`` and ``wclk`` pins and the write-enable
  registers on the same nets. The latency levelling put one delay chain
  on each leaf, so the chain's last buffer (BUFx12 at 115.0, 17.0 um)
  drove both register files of the south-east band end and two flops 30
  um to the north. Commit 0487798 gives each register file a chain of its
  own at its clock pins. On fp-ends' clock-tree database, with the target
  raised to force new chains, the two north-west register files each got
  one of their own.

The port skew misses (54 of 355 port registers beyond 47.05 ps of the
mean at SS) have not yet been traced.

The project's own checks were then run on the same final database, with
the results given in the following table.

==================  =======  ================================================
Check               Result   Reading
==================  =======  ================================================
Floorplan rules     PASS     72 rules, every chain traced from scan_in to
                             scan_out (after 5271a82, see below)
Place figures       PASS     113,953 cells, 10,362 SLVT (9.1%, limit 32%)
Chase stages        PASS     10 stages; 1,714 kernel feeders, at most 16
                             loads
Scan flush          PASS     16 chains, 19,101 flops, Verilator
==================  =======  ================================================

The floorplan check first stopped on a routed database: its rule on signal
wires above M7 called a method that a routed wire does not have, and its
chain trace took the first buffer input on a shift net, which after the
repair stages can be a functional load. The wire rule was dropped, since
sign-off's routing check judges the top layer, and the trace now searches
breadth first through buffers and inverters. On the scan fault's copy of
the same database (the SI pin of a chain 3 flop moved onto chain 7) it
fails chains 3 and 7. The timing of ``make place-figures`` rests on
placement parasitics, and read +10.6 ps of setup at SS where sign-off read
-54.6 ps, so its timing figures are not sign-off figures.

4. Timing ECO trial
-------------------

Run eco-1 runs ``flow/eco.tcl`` on a copy of fp-ends' filled database in a
variant folder. It was tried twice and neither attempt finished, as given
in the following table.

==========================  ====================  ====================
Figure                      Attempt 1             Attempt 2
==========================  ====================  ====================
Flow files                  5b6c536               45122e6 (renaming)
Threads                     6                     12
Beside it                   sign-off run          CI run
Setup before (own reading)  -54.6 ps              -54.6 ps
Hold before (own reading)   -86.6 ps              -8.4 ps
Setup endpoints repaired    243, 122 cells sized  243, 122 cells sized
Hold buffers inserted       369                   357
Cells new, resized, moved   484                   465
End                         killed at 22.8 GB     killed at 44.1 GB,
                                                  20% into iteration 0
==========================  ====================  ====================

Both readings load both corners and the ECO's own extraction. With the
scan port buffers renamed, their 64 nets have parasitics, and the worst
hold of the same routed block reads -8.4 ps instead of -86.6 ps. Most of
sign-off's hold misses on fp-ends (-90.2 ps from ``scan_in[7]``) are
therefore likely the nets without parasitics, which the next sign-off run
on a renamed database has to confirm.

The resizer had already taken the wires off the nets that it changed, so
the router found only those nets open. Its first iteration nonetheless
walks the whole die, and at 12 threads it took 44.1 GB after 6.4 min,
more than the full route at 8 threads. The kernel ended both attempts
(exit 137). The ECO stage therefore needs the machine to itself, with no
more than 8 threads, and about as long as one iteration of the full
route. The timing after the ECO is not known.

5. Placement density
--------------------

The cell density of fp-ends was read in 5 um bins from its databases. At
detailed placement the bins were within 0.78 (median 0.56, tenth
percentile 0.23). After the clock tree and the global routing stage's
repair, 88 bins stood above 0.80 and 15 above 0.90 (median 0.60). Most of
the added cells are hold buffers, which gather next to the west edge's
input pins and beside the register files.

Run density-57 placed fp-ends' floorplan with ``PLACE_DENSITY`` 0.57 in
place of 0.62 (6 threads), to spread the cells over the sparse bins. The
figures at detailed placement are given in the following table.

==========================  ==================  ==================
Figure at detailed place    fp-ends (0.62)      density-57 (0.57)
==========================  ==================  ==================
Bin density, tenth pct.     0.23                0.32
Bin density, median         0.56                0.54
Bin density, 90th pct.      0.67                0.65
Bin density, maximum        0.78                0.77
Setup WNS, TNS (flow)       -19.9 ps, -219 ps   +3.2 ps, 0
Hold WNS (flow)             -10.6 ps            -10.2 ps
Cell area                   16,985.9 um2        17,017.7 um2
==========================  ==================  ==================

Density-57 has not been taken through the clock tree or routing, so its
effect on the hold buffers' crowding and on detailed routing time is not
known.

6. Not run
----------

Run full-pass-3's detailed routing, timing ECO, finishing stage, views and
sign-off did not run. No timing ECO has finished on any database, so the
timing after it, and sign-off of a renamed database, are not known.
Density-57 and the strip order of the scan chains (5bb9c60) have not been
taken past placement, and the repair margins of 5a4762c have not run.
