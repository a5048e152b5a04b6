.. ===========================================================================
.. eco12.rst   eco12, release 1.1 from the rebuilt release 1.0 block
.. ===========================================================================

Run eco12: release 1.1 on pass-10's block
=========================================

1. Run
------

eco12 is release 1.1's part of ``make signoff`` (``make signoff-eco`` at
de924fd), started as run pass-10 finished release 1.0's sign-off, on
pass-10's final block. Its steps ran as the make targets run them, eight
threads for synthesis and four for the routing ECO, alone on the machine
once pass-10 was stopped. After the routing ECO it was stopped by hand
(section 3) and resumed from its routed database with ``make
signoff-eco-finish`` at a1e06ee, whose route steps are those of de924fd.

2. Patch and routing
--------------------

Synthesis of the patched RTL took 227 s, and the patch matched run
eco11's exactly: the same nine endpoints, 130 cells and 51 removed gates.
The following table gives the routing ECO's figures.

=========================================  ============
Figure                                     Value
=========================================  ============
Cells added (patch and 4 hold buffers)     134
Cells removed                              51
Cells moved or resized                     0
Nets touched                               281
Detailed routing                           53.4 min, 0 violations, 35.6 GB peak
Other nets, wires moved by the router      46
Other nets, wires unchanged                112,391
Shape check windows                        26 (7,458 um2, 22.6% of the die)
Shape check, output                        5.8 min, 7.2 GB peak
Shape check, input (same windows)          5.3 min
Markers on touched nets                    9, of them 4 also in the input
Markers on other nets                      355 (input 360 in all)
=========================================  ============

The five new markers lie on one spot of ``net8714``, a kept net that the
patch connects to a new pin: an end-of-line spacing, three end-of-line
keep-outs and a metal spacing, all in the box (99.720, 90.509) to
(99.738, 90.517) on M3, an 18 by 8 nm piece of the same net. They are of
the classes that the checker reports about once every 20 um2 on the
released block (run check-tile-1), and no short. The verdict step failed
on them, as it must, so the ``eco_function`` step of the run counts as
failed; the sign-off ``drc`` check of the GDS judges the spot (section 4).

3. Setup after routing
----------------------

The after-table read setup -15.6 ps at one endpoint, against +16.7 ps
before the ECO, and hold +5.2 ps at FF (+3.8 before). The path runs from
``u_hard.u_toggle`` through the old visit logic into the patch and ends at
``u_hard.visit_valid``. Its last cell, the new ``eco11_140476``
(NOR2x1), drives 7.5 fF with a 139 ps slew, and the net before it 9.8 fF:
the router detoured both around the new cells, which global routing had
estimated shorter, so the repair before routing saw no miss.

The fix is the threshold ECO of release 1.0 (``flow/eco.tcl``), now run
on the routed ECO before its finish (``ECO_FUNCTION_SETUP_MARGIN``, 10
ps). It made nine swaps to SLVT, among them ``eco11_140476`` and the
buffers on the path, kept every wire, and read setup +14.8 ps and hold
+5.2 ps in the flow.

4. Sign-off
-----------

``signoff run signoff/scd_eco.toml --record`` took 25 min and gave
SIGNOFF FAIL: 27 checks passed, ``equiv`` and ``rtl`` failed
(``reports/eco12_signoff.out``). The following table compares it with
release 1.0's sign-off on the same machine (run pass-10).

=================================  ===============  ===============
Figure                             1.0 (pass-10)    1.1 (eco12)
=================================  ===============  ===============
Setup WNS at SS                    +16.65 ps        +14.84 ps
Hold WNS (FF)                      +3.81 ps         +5.20 ps
Core port skew at SS               26.0 ps          25.8 ps
Clock slew at TT                   54.3 ps          54.3 ps
Static drop, VSS                   2.33%            2.33%
Power (workload, TT)               121.91 mW        121.93 mW
Cell area                          16,538 um2       16,545 um2
Wire length                        778,820 um       780,430 um
Cells added, removed, resized      -                134, 51, 8
Nets rerouted                      -                372 (goal 400)
=================================  ===============  ===============

``frozen`` (ports, pins, pin order, outline, placement and clock tree,
with the 51 removed gates excepted) and ``goals`` passed, and so did
``slack``, ``clocks``, ``routing``, ``lvs``, ``ir``, ``power``,
``bench`` (16 of 16 on the patched RTL), ``gatesim`` (24 of 24 on the
final netlist), ``coverage`` and ``mutants``. The ``drc`` check passed,
but its deck ran on 69 of the die's 345 windows, so it is not known to
have read the spot of section 2.

The loss of 1.8 ps of setup against release 1.0 lies on the patch's path
of section 3, now +14.8 ps after the swaps. Hold at FF rose from +3.8 ps
to +5.2 ps. Release 1.0's worst hold path (``u_chase.stage2_magnitude[189]``
to ``stage3_magnitude[189]``) no longer binds, and 1.1's runs from
``u_chase.stage4_magnitude[171]`` to ``stage5_magnitude[171]``; whether
the former lies on one of the 46 nets that the router moved was not
traced. Hold stays short of the 6 ps that the integration notes ask for
at a top.

5. Functional miss
------------------

``equiv`` and ``rtl`` both find that the next state of
``u_hard.visit_valid`` differs from the patched synthesis and from the
patched RTL. The patch takes the new cone's nets from the routed block
where their values match over 32,768 random patterns
(``scripts/eco_cones.py``, ``--match-values``). The new netlist clears
``visit_valid`` with the synchronized core reset, and the matcher took
for that net the enable of the clock gate of toggle-table entry 5 of
column 2, which is the reset OR a write of that entry. No random pattern
wrote that entry, so the two nets matched, and in operation the patched
block drops a visit whenever the entry is written. No bench case shows it
at a port, although the final netlist's simulation ran every case. The
patch must match nets only where the match is proved (or by structure)
and be checked against the new netlist with the register states free
before routing; that is the next step, and it needs the routing ECO run
again.

6. Own checks
-------------

The short and wire faults of ``make eco-route-fault`` failed before any
fault was planted: the wire check took the 46 nets that the router moved
as changed, and the short check wanted the shape check's verdict to have
passed. Both scripts were mended (1764ee8, 528e742) and run again on
the same output (section 7). The floorplan rules failed on the variant's
missing floorplan, and now read release 1.0's (daf7bc7).

7. After the run
----------------

On the same output, at 7dcffd8: ``make eco-route-fault`` passed (the
wire check named both removed wires, and the planted short was reported
new with 7 markers in 1 of 25 windows), and the floorplan rules, reading
release 1.0's floorplan, held.

``scripts/eco_cones.py`` now keeps a released net only when it computes
the same function of the same leaves for every assignment of at most 20
leaves. On pass-10's netlists it refused exactly the three nets of the
reset path, and the patch grew from 130 to 133 cells; every other kept
net was proved. ``make eco-cones-fault`` shows the old matcher's mistake
on two small netlists being refused.

With the new matcher the patch was applied again to pass-10's block in a
scratch variant (apply and global route only: 133 patch cells, 4 hold
buffers, 283 nets touched), and ``signoff run`` of a scratch copy of
``signoff/scd_eco.toml`` pointed at that database ran ``equiv``,
``frozen`` and ``goals``. ``u_hard.visit_valid`` no longer differs and
``frozen`` passed. ``equiv`` still fails: 17 registers,
``u_chase.stage1_syndrome[0]`` to ``[16]``, are undecided against the
resynthesised netlist. They are undecided in eco12's ``equiv`` and ``rtl``
as well, behind the difference, and in release 1.0's ``rtl`` check, where
they rest on random runs as the sign-off allows there, while release
1.0's ``equiv`` proves them against its own synthesis. The patch leaves
``u_chase`` as released, but the new synthesis builds its syndrome XOR
trees another way, and the proof stops on the difference in structure.
(``goals`` failed in the scratch run only because it lacked the figures
of the other checks.) Release 1.1 therefore needs either a reference
netlist whose unchanged logic keeps release 1.0's structure or a proof
of those 17 registers by other means before ``equiv`` can pass.

The 17 registers are XOR trees, so ``scripts/linear_equiv.py`` (``make
linear-equiv``) writes each next state as the XOR of a set of leaves and
a constant in both netlists and compares them. On eco12's final netlist
against the resynthesis all 17 were equal (120 to 144 leaves, 14 s), and
with one XNOR of ``stage1_syndrome[0]``'s tree turned XOR in a copy of
the reference the check failed on that register (``make
linear-equiv-fault``). The ``equiv`` item is listed in ``signoff/pending``
as a limit of the sign-off tool, with this check in its place.
