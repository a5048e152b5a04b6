.. ===========================================================================
.. ninth_pass.rst   pass-9, make signoff with the cloned clock gates
.. ===========================================================================

Ninth pass: cloned clock gates, output fence and far leaves
===========================================================

1. Run
------

pass-9 is ``make signoff NUM_CORES=8`` on a clean clone of f5436f8 in
``/var/cache/scd-pass9``, with an empty home folder, on the 15-core
machine of pass-7. It is the first routed run of four changes made after
pass-7 started:

* the core clock gates cloned by region and the tree levelled to the
  latest group (``runs/clock_study.rst``, merged in 79f7b4e);
* the 66 decoded-output registers fenced beside their east-edge pins
  after global placement (``runs/output_fence.rst``, 7a65b21);
* the far-leaf move: a register clock pin more than 50 um from its leaf
  buffer moves to the nearest leaf of the same tree when that is less
  than half as far (f460bba), the fix for pass-7's clock slew miss;
* the check of the hand-off views with the SPEF port lookup fixed
  (98c25bb).

For its first 1 h 25 min it ran beside the routing ECO on a copy of
pass-7's routed block (run eco-route-1, four threads), which a memory
guard stopped when the two together left 0.8 GB free; for the rest it
ran alone. The whole run took about 4 h 42 min.

2. Stages to global routing
---------------------------

Times are wall-clock from the flow's logs; figures are the flow's own,
with both corners loaded.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Synthesis           4.3 min
Floorplan           2.0 min
Global placement    22.4 min    16,960 um2, 54%; output fence 66
                                registers at x 139.3 to 141.5 um
Resize, detailed    7.1 min     16,981 um2
place
Clock tree          18.1 min    386 core clock gates, 27 split by region,
                                250 clones; levelled to 471 ps in three
                                rounds (2,076 buffers); 0 register clock
                                pins on upper tree nets; 8 pins moved to a
                                leaf nearer than half the distance (50.6 to
                                66.5 um before, 12.0 to 29.5 um after); 89
                                scan hops over 40 um buffered; 2,797 hold
                                endpoints, 4,625 hold buffers (pass-7:
                                5,853 and 8,235)
Global route        56.3 min    0 overflow, 973,521 um (pass-7: 963,046);
                                22 slew misses on the global routes
                                repaired (36 buffers); setup repair, then
                                hold at 12 ps: 4,974 endpoints, 4,864
                                buffers (pass-7: 6,292 and 6,049); worst
                                setup slack +30.1 ps (pass-7 +19.6 ps),
                                no slew, capacitance or fanout miss;
                                18,917 um2 with the register files, 60%
==================  ==========  ============================================

The far-leaf move took the eight register clock pins that the tree
builder had hung more than 50 um from their leaf buffer and that had a
leaf of the same tree less than half as far. On the global-routing
database, read by a probe that measures each register clock pin's
Manhattan distance from the driver of its net, 17 of the 19,113 pins stay
over 50 um (no leaf half as far) and the farthest is 69.3 um
(``u_assembler.assembled_llr[73]``); none is over 80 um. pass-7's failing
pin stood 132 um from its leaf buffer.

3. Detailed routing and timing ECO
----------------------------------

Eight threads, alone on the machine but for its own later steps. 1 h 15
min 45 s for the router (1 h 24 min 30 s for the step), 0 violations
after six passes (40,120, 6,385, 5,099, 116, 4, 0), 36.6 GB at most in
the router and 37.5 GB for the step; 778,819 um of wire and 1,261,241
vias (pass-7: five passes, 1 h 4 min, 36.8 GB, 770,480 um).

The threshold ECO read setup +16.7 ps and hold +2.6 ps on its extracted
parasitics, made one swap for hold and read +3.8 ps after it. The whole
``make gds`` step took 2 h 59 min, and ``make place`` before it 37.6 min.

4. Sign-off
-----------

``signoff run --record`` inside ``make signoff`` took 29 min. Every check
passed but ``clocks``, whose one failed item was the pending row of the
clock slew class, with nothing under it:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1535 s
           fail pending/slew/*: nothing fails under the pending row scd:clocks:slew/*: remove the row
   SIGNOFF FAIL scd (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clock slew at TT is 54.33 ps at worst, at
``u_chase.stage10_row_llr[84]``, with no pin of 19,113 over 60 ps, in
both modes. The row was removed (7afca40), and ``signoff run --record``
was run again on the same build from that commit, with nothing else
changed (section 5).

The following table gives pass-9 against pass-7. Timing is sign-off's,
with extracted parasitics, one corner at a time.

==============================  ================  ================
Figure                          pass-7            pass-9
==============================  ================  ================
Setup, SS (both modes)          +8.3 ps           +16.7 ps
Hold, FF                        +1.4 ps           +3.8 ps
Hold, SS / TT                   +13.1 / +8.3 ps   +9.7 / +13.6 ps
Signal slew over 0.32 ns        0                 0
Clock slew, worst pin (TT)      83.35 ps (1 over  54.33 ps (none
                                60 ps)            over)
Core clock latency, SS          482 ps            407 ps
Clock skew, SS                  96.4 ps           85.1 ps
Core port skew, SS (limit       33.7 ps           26.0 ps
47.05 ps)
Static IR drop, worst rail      2.34% (16.4 mV)   2.33% (16.3 mV)
Power at the workload           122.2 mW          121.9 mW
Clock power                     20.1 mW           20.1 mW
Cell area                       16,817 um2        16,538 um2
Utilization                     61.1%             60.2%
Wire                            770,480 um        778,820 um
Cells (sign-off count)          118,479           113,595
SLVT share (own count)          8.8%              9.2%
Checks passed                   25                26
==============================  ================  ================

Latency and skew are sign-off's figures (the mean arrival at the core
clock's register pins, and its clock skew figure); port skew is the
largest distance of a core port register's arrival from their mean.

5. Sign-off again without the row
---------------------------------

The pending row was removed in 7afca40, which differs from f5436f8 only in
the pending list, the routing ECO's scripts (not part of ``make
signoff``) and documents. The clone was brought to 7afca40 and ``signoff
run signoff/scd.toml -j 8 --record`` was run again on the same build, in
29 min (``reports/pass9_signoff_second.out``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1398 s
   SIGNOFF PASS scd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed in both modes, with the same figures as the first
reading (``runs/signoff.csv``). The lock check had nothing to compare in
the clone, which has no locked limits beside it; in the working copy of
7afca40, ``signoff run --only lock`` compares the committed limits with
the locked ones and passes (2 of 2 items), and the run above read those
committed limits, whose goals (die area, throughput) it passed. The
project's own pending row ``hard_first_pass``, which no check judges,
stays open (README, section 2).

``signoff run --release`` from the same checkout on the same build then
gave SIGNOFF PASS with 28 checks in 29 min, the release bars included
(``reports/pass9_release.out``). Its record check compared the figures
with those committed at 7afca40, which were still pass-7's; every one was
within its tolerance (setup 16.65 against 8.27 ps recorded, within 18.8
ps). The figures of pass-9 are committed in ``runs/signoff.csv`` since.
7afca40 is release 1.0 (README, section 3).

6. Views and own checks
-----------------------

``make views`` wrote every view in 8.5 min, and ``make check-views`` read
each back in 8 min and passed: the LEF's 444 pins against the database's
444 ports and its die, 698 arc sets in each Liberty file with an arc at
every signal port but the 33 APB inputs that reach no cell, the netlist's
113,603 instances linked with the eight register files, both SPEF files
annotating every driver that has a load, and both modes' constraints read
with two clocks. Its fault target failed on the two damaged items alone.

The own checks on ``6_final.odb`` passed: floorplan and scan rules, the
placed-cell figures, all ten Chase stages inside the 20% band (worst stage
slack 53.8 ps, ``reports/pass9_chase_stages.rpt``), 1,714 kernel-feeding
registers with at most 16 loads (``reports/pass9_kernel_fanout.rpt``),
the scan flush of all chains, the reset scenarios and the hard window, the
feed-point check and its fault, the threshold ECO's fault, and the layout
pictures with their fault: ``layout_units_pass9.png`` (cells by unit) and
``routed_pass9.png`` (wires).

7. Clocks, ports and estimates
------------------------------

``make clock-ports`` on the final database (SS, extracted parasitics,
``reports/pass9_clock_ports.txt``) gives the core clock 388.7 to 432.7 ps
of insertion at the register clock pins (middle of the derated arrivals;
pass-7: 438.4 to 534.7 ps), a range of 44.0 ps against 96.3 ps and a
mean 75.6 ps lower (406.7 against 482.3 ps). The 355
core port registers spread 41.5 ps about their mean (pass-7: 37.8 ps).
The fenced output registers now stand beside their pins but spread 30.7
ps (pass-7: 11.4 ps), for a reason not yet read; the input registers
spread 29.5 ps (pass-7: 29.8 ps).

``make estimate-report`` on ``5_1_grt.odb`` and sign-off's SS parasitics
(``reports/pass9_estimate_summary.txt``), over 2,014 signal nets of 50 um
or more: the extracted worst pin slew is 1.03 times the global-route
estimate at the median, 1.21 at the 90th percentile and 1.82 at most, and
no net is over 0.32 ns extracted while the estimate kept it inside the
repair target. The largest extracted slew is 280.4 ps (estimate 243.2 ps).

8. Not checked
--------------

The routing ECO with buffers was not part of this pass; on its routed
block it read setup and hold past its margins and changed nothing (run
eco-route-2). The hold margin at FF, +3.8 ps, is under the 4 to 6 ps by
which flat timing of a block inside a top has read worse than the block
alone in the sign-off tool's notes on closing (ASAP7 at size); a top that
times this block flat may see hold misses inside it.

A full ``make signoff`` has not been run from a checkout of 7afca40
itself. The build that release 1.0 signs is that of f5436f8 (section 5).

9. Clock slew, closed
---------------------

Clock slew at TT is 54.3 ps at worst against 60 ps, with no pin over
(section 4). Three causes were found in three runs, and each was fixed at
its step:

* fp-ends: 22 pins over 60 ps, worst 186 ps, at the register files' clock
  pins, which shared the last buffer of a levelling chain. 0487798 gives
  each register file a chain of its own (``third_full_pass.rst``, section
  3).
* pass-6: the tree builder left the failing flop on an upper net of its
  tree, and the flow moves such pins to a leaf (none left in pass-7 or
  pass-9, ``seventh_pass.rst``, section 2).
* pass-7: the builder hung the failing flop 132 um from its leaf buffer,
  and the flow now moves a pin more than 50 um from its leaf buffer to a
  leaf less than half as far (eight pins moved in pass-9, the farthest pin
  left 69.3 um away, section 2).

10. Routing ECO with buffers
----------------------------

``make eco-route`` repairs with resizing and buffers, legalizes the new
cells, and routes only the touched nets in global and detailed routing,
with every other net's wires held and checked entry by entry. The
detailed router's memory on a routed block passed 32 GB in the first
tenth of its first pass at 4 threads (run eco-2,
``fourth_pass.rst``, section 3), so ``make eco`` is limited to threshold
swaps. The signed-off run pass-9 needed no routing ECO.

Up to run eco-route-3 it had run in full only on a small routed design of
the flow's own examples, where it fixed the setup, hold, slew and capacitance misses made
for the test and left 363 other nets unchanged, and its fault target
failed as it should.

On pass-7's routed database at 4 threads (run eco-route-1) it added 4
hold buffers and touched 12 nets. Global routing of them changed no other
wire, and detailed routing ended with 0 violations after 72.7 min at 40.1
GB. The checks after detailed routing (the other wires and the shape
check, then in the router's session) were not reached, because the run
was stopped for memory beside this pass (runs table, note 27). The shape
check was then given a session of its own. Run alone (eco-route-3),
detailed routing again ended with 0 violations and every other wire
unchanged, and the shape check was killed by the kernel at 49.0 GB (the
machine has 47 GB), so the stage could not finish on this block and its
after-table was not measured (note 31). The shape check has since been
bounded to windows around the touched nets (1567ea7).

On pass-9's routed block (run eco-route-2) setup and hold were past the
repair's margins and nothing was changed, and the ECO now skips routing
when no net is touched (note 28). At 40 GB the stage needs the machine to
itself. It relies on internals of this OpenROAD version to keep the
resizer on placement estimates.
