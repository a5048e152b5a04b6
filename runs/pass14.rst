.. ===========================================================================
.. pass14.rst   pass-14, release 1.1 with scan clones and the double-cut rule
.. ===========================================================================

Run pass-14: release 1.1 with scan clones and the eligibility rule
====================================================================

1. Run
------

pass-14 lays release 1.1 out again on the release 1.0 block that run
pass-12 built from 9c78808 (``pass12.rst``, section 2), in pass-12's clone
under ``/var/cache`` with an empty home and the locked limits beside it.
Against run pass-13 two build inputs changed:

* ``eco/framing_1_1.patch`` (12c7196, 6cc546e): a sob on expected beats 1
  to 31 also clears the eligibility count (specification, section 3.5);
* ``flow/eco_clone.tcl`` (0a2027c): every clone is a scan flop stitched
  into its register's chain right after it (specification, section 9).

The run was made in three parts, each restarting from the stage that
changed:

==========================  ===========  ======================================================
Part                        Commit       Steps and times
==========================  ===========  ======================================================
Routing ECO                 6cc546e      ``make eco-synth eco-cones`` (7 min), then ``make
                                         eco-function NUM_CORES=8`` (09:04 to 11:09)
Finish and checks           5af56af      ``make signoff-eco-finish NUM_CORES=8`` (11:12 to
                                         12:04), on the routing ECO's routed database
Sign-off verdict            6e65d13      ``signoff run signoff/scd_eco.toml --record``, then
                                         ``make equiv-item`` and its fault
==========================  ===========  ======================================================

Two attempts were stopped before they wrote anything that was kept:

* at 0a2027c, the cone search found one register added and one removed:
  the first form of the framing patch cleared ``block_decode`` under
  ``misplaced_sob``, which gave synthesis an enable of the other polarity,
  so the register got another name (``block_decode$_SDFFE_PN0P_`` in place
  of release 1.0's ``$_SDFFE_PN0N_``), and the patch step places no
  register. 6cc546e keeps the clear in the branch that already withdraws
  the decode; the cone search then found 14 changed endpoints and no
  register added or removed;
* at 541224e, the finish was stopped after the routing ECO's report gave
  114 pins over the slew limit (section 3).

The first finish had written its threshold swaps into ``5_route.odb`` (the
timing ECO's output replaces its input), so before the second finish
``5_route.odb`` was taken again from the routing ECO's routed database
(``5_route_routed.odb``, which the shape check writes out unchanged).

2. Patch, clones and routing
----------------------------

The routing ECO applied the patch (126 cells added, 53 removed, 14
endpoint pins moved) and cloned the 345 registers that the Chase report of
its input block lists over 16 loads: 345 scan clones, 316 inverter copies
and 76 copies of clock leaf buffers, 737 cells
(``reports/pass14_route_figures.txt``). Hold repair added 13 buffers. In
all 876 cells were added, 53 removed, none moved, and 2,907 nets touched;
global routing changed no other net's wire.

Each register has one clone (``reports/pass14_register_clones.txt``,
written by ``make register-loads REGISTER_LOADS_MISSES=...``): 319
registers, the 316 predecode lines among them, went from 17 loads to 16
and their clones drive 2 (one AND gate through the inverter copy, and the
next scan input); the other 26 stage-1 magnitudes of 18 to 21 loads keep
12 to 16, and their clones drive 3 to 10.

Detailed routing took 66.6 min at 36.2 GB peak with 0 violations (8,204
after its first pass), and changed the wires of 668 other nets (109,883
wires kept). The shape check read 34 windows (23,057 um2, 69.8% of the
die) in 17.1 min at 5.6 GB and found 0 markers under both gcell grids (74
under one grid only); the input's baseline had 0 markers (12.3 min).

3. Slew and the timing ECO
--------------------------

After routing, setup was +14.5 ps and hold +2.5 ps, but 114 pins were
over the 320 ps slew limit at SS. 111 of them hang on two scan-enable
nets, of 66 and 81 sinks, that the clones joined (30 and 29 of them
clones): up to 336.5 ps at the far pins behind a BUFx3 and a BUFx5 of the
low threshold. The other 3 are on one net of the patch, driven by an
AOI211x1 of the regular threshold, which reached 381.0 ps.

The timing ECO (``flow/eco.tcl``, 5af56af) now moves the driver of each
net over its slew limit to its next faster threshold flavour, which keeps
its outline and pins and every wire, and keeps that driver out of the hold
rounds. One round swapped the 3 drivers and left 0 pins over; 4 swaps
then brought hold to +4.8 ps with setup unchanged at +14.5 ps
(``reports/pass14_timing_eco.txt``). The sign-off tool's worst slew at SS
is 316.4 ps, at the scan enable of a clone, 3.6 ps under the limit.

4. Sign-off
-----------

The first reading at 5af56af gave SIGNOFF FAIL: 27 checks passed,
``equiv`` was open on its pending tool row, and ``goals`` failed on the
nets goal, 3,500 nets rerouted against at most 3,400
(``reports/pass14_signoff_1_1_first.out``). That goal was set at 2,700
before the run and at 3,400 before this sign-off (``signoff/scd_eco.toml``);
the run misses it, and ``signoff/pending`` lists the miss with its cause.
The reading at 6e65d13, with that row, gave SIGNOFF OPEN: 27 checks
passed, ``equiv`` and ``goals`` open on their pending rows
(``reports/pass14_signoff_1_1.out``), with the same figures. It wrote the
``scd_eco`` rows of ``runs/signoff.csv``.

Passed among the others: ``frozen`` (0 changes outside the 53 removed
gates and the ``*_clone*`` cells; 7 cells changed flavour), ``bench`` (16
of 16 items, the run ``framing_cut,framing_double_cut,framing`` among
them), ``coverage``, ``mutants``, ``gatesim``, ``slack``, ``clocks``,
``electrical``, ``routing``, ``drc``, ``lvs``, ``ir`` and ``power``.
``equiv`` compares 19,458 registers, the 345 clones among them, and leaves
the 17 ``u_chase.stage1_syndrome`` registers undecided, with no register
found different; ``make equiv-item`` and its fault pass.

=======================  ================  ================
Figure                   Release 1.1       Release 1.1
                         (pass-13)         (pass-14)
=======================  ================  ================
Setup at SS              +15.55 ps         +14.46 ps
Hold at FF               +5.20 ps          +4.85 ps
Hold at SS / TT          +8.2 / +11.8 ps   +10.9 / +11.4 ps
Clock slew at TT         54.3 ps           54.3 ps
Signal slew at SS        -                 316.4 ps
Port skew, core, SS      25.0 ps           24.8 ps
IR drop VSS / VDD        2.33% / 1.92%     2.33% / 1.92%
Power (workload, TT)     122.5 mW          122.5 mW
Cell area                16,663 um2        16,702 um2
Cells (placed)           114,104           114,418
SLVT share               9.3%              9.2%
Wire                     782,755 um        788,723 um
Cells added              570               876
Nets rerouted            2,104             3,500
=======================  ================  ================

The worst setup path runs from ``u_hard.apply_position_b[4]`` to the
enable of a toggle-table clock gate, as in pass-13; the worst hold path
at FF from ``u_chase.stage2_magnitude[270]`` to
``u_chase.stage3_magnitude[270]``, and at SS from ``scan_in[5]`` to a
scan input. Coverage is 99.4% of lines and 98.5% of branches, mutants 28
of 30 and 17 of 20, with the survivors 25, 28, 91, 92 and 93 of pass-13.

5. Own checks
-------------

Every own check of release 1.1 passed (``reports/pass14_summary.txt``):

* the floorplan rules: all 19,446 scan flops on their 16 chains, and every
  flop but the 12 synchronizer stages on a chain; chains 0 to 14 of 1,270
  to 1,369 flops on ``core_clk`` and chain 15 of 41 on ``apb_clk``
  (``reports/pass14_floorplan_rules_r11.txt``). The same rules fail on
  pass-13's block with its 345 clones without scan ("345 flops besides the
  12 synchronizer stages are on no chain"), and on the placed block with
  one plain flop added (``make floorplan-flop-fault``);
* the scan flush: 19,446 scan flops on 16 chains, 2,802 shift cycles,
  every bit right (``reports/pass14_scan_flush_r11.txt``). The flush's
  trace now also fails on any flop off the chains but the synchronizer
  stages; run alone on pass-14's final database after the run, the trace
  passes, and on pass-13's it reports the 345 clones without scan;
* the Chase stage report: ten stages within the band, worst stage slack
  53.5 ps; 2,059 kernel feeders, the 345 clones among them, highest 16
  loads, 0 over (``reports/pass14_kernel_fanout_r11.rpt``), and its fault;
* the routing ECO's faults, the views and their read-back, both pictures,
  place figures, reset scenarios, ``make linear-equiv`` and its fault,
  hard window and clock ports.

``make clock-ports`` on the final database read the core clock's
insertion delay at SS from 385.2 to 432.7 ps (middle, mean 407.9 ps) over
19,427 sinks, and its 355 port registers within -26.7 and +14.5 ps of
their mean.

.. image:: layout_units_pass14_r11.png
   :width: 300

.. image:: routed_pass14_r11.png
   :width: 300

6. Open
-------

* ``equiv`` stays open on the tool row; ``make linear-equiv`` stands in.
* The nets goal is missed (3,500 against at most 3,400).
* The clones make the core chains unequal: chains 2 and 8 hold 1,369 and
  1,368 flops against 1,270 to 1,322 on the others, so a full load takes
  13.69 us at 100 MHz in place of 12.71 us.
* The signal slew at SS keeps 3.6 ps under its limit at a clone's scan
  enable.
* The kernels' output registers ``kstage3_select_a`` and ``_b`` (256)
  drive up to 49 loads, 128 of them over 16, as before
  (``reports/pass14_register_loads_r11.txt``).
