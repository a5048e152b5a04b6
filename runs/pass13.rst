.. ===========================================================================
.. pass13.rst   pass-13, release 1.1 laid out with the scan path kept
.. ===========================================================================

Run pass-13: release 1.1 with the scan path kept on the registers
===================================================================

1. Run
------

pass-13 runs release 1.1's part of ``make signoff`` (``make signoff-eco
NUM_CORES=8``) at e57bdf9, in the clone of run pass-12 under
``/var/cache`` with an empty home, on the release 1.0 block that pass-12
built from 9c78808 (``pass12.rst``, section 2). Between 3d4c4a8, pass-12's
ECO commit, and e57bdf9 the only change to a build input of release 1.1 is
d4e5a2c: the clone step keeps every sink that reaches a scan input through
repeaters on the register. The locked limits lay beside the clone. The run
took 2 h 20 min (04:45 to 07:05); the steps and their times are in
``reports/pass13_summary.txt``.

2. Patch, clones and routing
----------------------------

Synthesis of the patched RTL took 277 s. The routing ECO applied the patch
(144 cells added, 61 removed, 11 endpoints moved) and cloned the 345
registers that the Chase report of its input block lists over 16 loads:
345 non-scan clones, one repeater copy and 76 copies of clock leaf
buffers, 422 cells (``r11/5_route_clones.txt``, the same list as
pass-12's). Each of the 345 registers has one clone. 316 of them, the
predecode lines, went from 17 loads to 1 (the next scan input) and gave
their 16 AND gates to the clone; the other 29, stage-1 magnitudes of 17 to
21 loads, keep 2 to 16 and give 1 to 16 to the clone
(``reports/pass13_register_clones.txt``, each register with its loads
before and after and its clone's, written by ``make register-loads
REGISTER_LOADS_MISSES=...``). Hold repair added 4 buffers. In all, 570 cells were added, 61
removed, none moved, and 1,980 nets touched; global routing changed no
other net's wire.

Detailed routing took 59.5 min at 36.0 GB peak with 0 violations, and
moved the wires of 233 other nets (110,931 wires kept). The shape check
read 33 windows (20,930 um2, 63.4% of the die) in 13.7 min at 5.5 GB and
found 0 markers under both gcell grids (48 under one grid only); the
input's baseline had 0 markers (9.3 min). After routing, setup was +15.6
ps and hold +1.0 ps; the timing ECO's 8 threshold swaps for hold brought
hold to +5.2 ps with setup unchanged (``reports/pass13_route_figures.txt``,
``r11/5_4_eco_swaps.txt``).

3. Sign-off
-----------

``signoff run signoff/scd_eco.toml --record`` gave SIGNOFF OPEN
(``reports/pass13_signoff_1_1.out``): 28 checks passed, among them
``frozen`` (0 changes outside the 61 removed gates and the ``*_clone*``
cells), ``bench`` (16 of 16 items, the framing_cut case included),
``coverage``, ``mutants``, ``gatesim``, ``slack``, ``clocks``,
``electrical``, ``routing``, ``drc``, ``lvs``, ``ir``, ``power`` and
``goals`` (570 cells added against at most 800, 2,104 nets rerouted
against at most 2,400). ``equiv`` is open on the pending tool row alone:
5 of its 6 items pass, and its registers item leaves the 17
``u_chase.stage1_syndrome`` registers undecided, with no register found
different. The run wrote the ``scd_eco`` rows of ``runs/signoff.csv``.

=======================  ===============  ================  ================
Figure                   Release 1.0      Release 1.1       Release 1.1
                         (pass-9)         (pass-12)         (pass-13)
=======================  ===============  ================  ================
Setup at SS              +16.65 ps        +15.98 ps         +15.55 ps
Hold at FF               +3.81 ps         +5.20 ps          +5.20 ps
Hold at SS / TT          +9.7 / +13.6 ps  -                 +8.2 / +11.8 ps
Clock slew at TT         54.3 ps          54.3 ps           54.3 ps
Port skew, core, SS      26.0 ps          25.0 ps           25.0 ps
IR drop VSS / VDD        2.33% / 1.92%    2.33% / 1.92%     2.33% / 1.92%
Power (workload, TT)     121.9 mW         122.5 mW          122.5 mW
Cell area                16,538 um2       16,663 um2        16,663 um2
Cells (placed)           113,595          -                 114,104
SLVT share               9.2%             -                 9.3%
Wire                     778,820 um       782,753 um        782,755 um
=======================  ===============  ================  ================

The worst setup path runs from ``u_hard.apply_position_b[4]`` to the
enable of a toggle-table clock gate; the worst hold path at FF from
``u_chase.stage4_magnitude[171]`` to ``u_chase.stage5_magnitude[171]``.
Coverage is 99.4% of lines and 98.5% of branches, mutants 28 of 30 and 17
of 20. The survivors are 25, 28, 91, 92 and 93 (register file read
enables and Chase clock-gate reset terms, as with release 1.0); mutants 6,
98 and 103, which release 1.0 left because no visit read a codeword's own
slot, are caught (``build/signoff/eco/mutants/mutants.csv``).

4. Own checks
-------------

Every own check of release 1.1 passed:

* the floorplan rules: all 19,101 scan flops on their 16 chains, chains 0
  to 14 of 1,270 or 1,271 flops on ``core_clk`` and chain 15 of 41 on
  ``apb_clk`` (``reports/pass13_floorplan_rules_r11.txt``);
* the scan flush: 16 chains, 2,606 shift cycles, every bit right;
* the Chase stage report: ten stages within the band, worst stage slack
  54.3 ps; 1,819 kernel feeders, all 345 clones among them, highest 16
  loads, 0 over (``reports/pass13_kernel_fanout_r11.rpt``), and its fault;
* the routing ECO's faults (the planted short reported with 7 markers in
  1 of 32 windows), the views and their read-back, both pictures, place
  figures, reset scenarios, ``make linear-equiv`` (the 17 registers, each
  the XOR of the same 120 to 144 leaves) and its fault, hard window, clock
  ports, ``make equiv-item`` and its fault.

``make clock-ports`` on the final database read the core clock's
insertion delay at SS from 385.6 to 432.7 ps (middle, mean 407.7 ps) over
19,427 sinks, and its 355 port registers within -26.0 and +14.6 ps of
their mean.

.. image:: layout_units_pass13_r11.png
   :width: 300

.. image:: routed_pass13_r11.png
   :width: 300

5. Open
-------

* ``equiv`` stays open on the tool row; ``make linear-equiv`` stands in.
* The clones carry no scan: in the shift mode they capture functional
  data, so the kernel inputs that they drive are not set by a shifted
  pattern.
* The kernels' output registers ``kstage3_select_a`` and ``_b`` (256),
  which the stage-8 lookups read, drive up to 49 loads on this block,
  128 of them over 16, as on release 1.0's block (``make register-loads``,
  ``reports/pass13_register_loads_r11.txt``); they do not feed the
  kernels and are outside the fanout check.
