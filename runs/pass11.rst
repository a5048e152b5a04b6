.. ===========================================================================
.. pass11.rst   pass-11, both releases from one clean make signoff
.. ===========================================================================

Run pass-11: release 1.0 and release 1.1 from one clean make signoff
=====================================================================

1. Run
------

pass-11 is ``make signoff NUM_CORES=8`` on a clean clone of 258eb96 under
``/var/cache`` with an empty home, nothing built before, and the locked
limits beside the clone (so the ``lock`` check ran). It builds release
1.0's block, signs it off and runs its own checks, then applies release
1.1's functional ECO to that block, signs the result off and runs the own
checks on it (``scripts/signoff_all.sh``, part ``all``). CI ran beside it
for its first 18 minutes (placement); nothing else ran on the machine.
The steps and their times are in ``reports/pass11_summary.txt``.

2. Release 1.0
--------------

Every step of release 1.0 passed, in 3 h 55 min (placement 38 min,
GDS 2 h 21 min, sign-off 24 min). The single-threaded steps ran 15 to 30%
slower than in run pass-10 on the same machine image (global placement
23.8 against 19.7 min, global routing 49.9 against 38.2 min), and detailed
routing took 60.5 min at 37.0 GB, as in pass-10.

``signoff run signoff/scd.toml --record`` gave SIGNOFF PASS with 28
checks, ``lock`` among them (``reports/pass11_signoff_1_0.out``), and
left ``runs/signoff.csv`` unchanged: setup +16.65 ps at SS, hold +3.808 ps
at FF, +9.686 ps at SS and +13.6 ps at TT, clock slew 54.3 ps, IR drop
2.33%, 121.91 mW, 113,595 placed cells and 778,820 um of wire, the figures
of runs pass-9 and pass-10. Both layout pictures are byte for byte those
of pass-9 (``routed_pass9.png``, ``layout_units_pass9.png``).

3. Release 1.1
--------------

The ECO part ran at the same commit on pass-11's block. Synthesis of the
patched RTL took 272 s; ``eco_function`` passed in 103 min: 133 patch
cells and 4 hold buffers added, 51 gates removed, 283 nets touched,
detailed routing 60.6 min with 0 violations, 59 other nets' wires moved.
The shape check read 26 windows (7,732 um2, 23.4% of the die) in 9.8 min
at 5.2 GB under the two gcell grids and found 0 markers (30 under one
grid only); the input's baseline 0 markers in 6.9 min; verdict passed.
Setup after routing was +6.8 ps, and one threshold swap brought it to
+16.6 ps; hold at FF +5.2 ps (``r11/5_route_figures.txt``,
``5_4_eco_swaps.txt``).

Every own step of release 1.1 passed (``reports/pass11_summary.txt``):
``eco_route_fault``, views and their read-back, pictures, floorplan rules,
place figures, Chase stages, scan flush, reset scenarios, ``make
linear-equiv`` and its fault, hard window and clock ports.

``signoff run signoff/scd_eco.toml --record`` gave SIGNOFF FAIL
(``reports/pass11_signoff_1_1.out``): 28 checks passed (among them
``rtl``, ``frozen``, ``goals``, ``slack``, ``routing``, ``drc``, ``lvs``,
``gatesim``), ``equiv`` is OPEN on the listed tool item only (the 17
``u_chase.stage1_syndrome`` registers undecided; ``u_hard.visit_valid``
now proved), and ``record`` failed with an error: ``runs/signoff.csv``
has no row for ``scd_eco``, and the run wrote none. Figures: setup
+16.635 ps, hold +5.2 ps, 121.93 mW, 97,976 synthesized cells, 780,450 um
of wire.

4. Open
-------

* ``record`` of ``scd_eco``: a row for the configuration must be written
  by a run whose other checks pass or are open, and committed; then the
  ECO configuration's verdict can be OPEN on the tool item alone.
* ``equiv`` of release 1.1 stays open on the tool item, with ``make
  linear-equiv`` in its place (passed in this run).
* The pictures of release 1.1 are ``routed_pass11_r11.png`` and
  ``layout_units_pass11_r11.png``.
