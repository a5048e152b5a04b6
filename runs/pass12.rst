.. ===========================================================================
.. pass12.rst   pass-12, release 1.1 with framing rule and feeder clones
.. ===========================================================================

Run pass-12: release 1.1 with the framing rule and the feeder clones
=====================================================================

1. Run
------

pass-12 builds release 1.0's block with ``make gds NUM_CORES=8`` on a
clean clone of 9c78808 under ``/var/cache`` with an empty home, then, in
the same clone brought forward to 3d4c4a8 (no build input of release 1.0
changed between the two), runs release 1.1's part of ``make signoff``
(``make signoff-eco NUM_CORES=8``) on that block. The locked limits lay
beside the clone. CI ran beside the ECO for its first 15 minutes. The
steps and their times are in ``reports/pass12_summary.txt``.

Release 1.1 now holds three changes on release 1.0's routed block: the
late pass of the hard engine (``eco/schedule_1_1.patch``), the framing
rule of a misplaced sob (``eco/framing_1_1.patch``, specification section
3.5), and clones of the kernel-feeding registers over 16 loads
(``flow/eco_clone.tcl``, specification section 9).

2. Release 1.0 block
--------------------

The flow to GDS took 3 h 14 min (the sum of its steps). The ECO's reading
of the input block is that of run pass-9: setup +16.65 ps, hold +3.808 ps,
no slew or capacitance miss. The Chase stage report, which now counts
loads through inverters, lists 345 of the 1,714 kernel feeders over 16
loads on this block, as on its placed and clock-tree databases:

==============================  ===========  ========  ===================================
Registers                       Over 16      Loads     Output drives
==============================  ===========  ========  ===================================
``stage4_pattern_s1_select``    120 of 128   17        next scan input, one inverter to 16
                                                       AND gates
``stage4_pattern_s3_select``    120 of 128   17        the same
``stage3_lrp_position_select``  60 of 64     17        the same
``stage8_lrp_position_select``  16 of 48     17        the same
``stage1_lrp_magnitude``        29 of 192    17 to 21  scan input, up to 13 stage-2 gates,
                                                       an inverter or buffer to 4 to 18
==============================  ===========  ========  ===================================

The check as it stood (buffers only) passes the same block with at most
16, so release 1.0's row "at most 16 loads" rested on a count that stopped
at the inverter.

3. Patch
--------

Synthesis of the patched RTL took 332 s. ``make eco-cones`` found 11
changed endpoints (the nine of the schedule, ``u_assembler.block_decode``
and ``u_assembler.assembled_decode``), 144 new cells and no register added
or removed. The functional ECO matches registers by instance name, and the
name carries the kind that synthesis infers. In the framing patch's first
form (``block_decode`` loaded from ``beat_decode`` on every beat) the
register became ``$_SDFFE_PN0P_`` instead of ``$_SDFFE_PN0N_``, and of
the equal pair ``u_hard.handover_even`` and ``u_store.diag_pending`` the
other was kept, so the patch saw 37 endpoints and one register renamed,
which it cannot place. The committed form keeps both names.

4. Clones and routing
---------------------

The routing ECO applied the patch (144 cells added, 61 removed) and
cloned the 345 registers that the report of its input block lists: 345
non-scan clones, one copy of a buffer that carried 18 loads, and 76 copies
of clock leaf buffers, one for each leaf that gained clones (up to 14 on
one leaf). Repair added 7 hold buffers. In all, 573 cells were added and
1,983 nets touched; global routing changed no other net's wire.

Detailed routing took 64.1 min at 36.0 GB peak with 0 violations, and
moved the wires of 241 other nets. The shape check read 33 windows
(21,558 um2, 65% of the die) in 16.8 min at 5.3 GB and found 0 markers
under both gcell grids (48 under one grid only); the input's baseline had
0 markers (10.2 min). After routing, setup was +16.0 ps and hold +1.1 ps;
the timing ECO's 8 threshold swaps for hold brought hold to +5.2 ps with
setup unchanged (``r11/5_route_figures.txt``, ``5_4_eco_swaps.txt``).

5. Sign-off
-----------

``signoff run signoff/scd_eco.toml --record`` gave SIGNOFF OPEN
(``reports/pass12_signoff_1_1.out``): 28 checks passed, among them
``frozen`` (the 61 removed gates and the ``*_clone*`` cells excepted),
``rtl``, ``gatesim`` (24 runs, the framing_cut case included), ``slack``,
``clocks``, ``routing``, ``drc``, ``lvs``, ``ir`` and ``goals``. ``equiv``
is open on the pending tool row alone: the 17 ``u_chase.stage1_syndrome``
registers are undecided, and ``make equiv-item`` found no other register
listed. The run wrote the ``scd_eco`` rows of ``runs/signoff.csv``.

=======================  ===============  ================
Figure                   Release 1.0      Release 1.1
                         (pass-9)         (pass-12)
=======================  ===============  ================
Setup at SS              +16.65 ps        +15.98 ps
Hold (worst corner)      +3.81 ps         +5.20 ps
Clock slew at TT         54.3 ps          54.3 ps
Port skew, core, SS      26.0 ps          25.0 ps
IR drop VSS / VDD        2.33% / 1.92%    2.33% / 1.92%
Power (workload, TT)     121.9 mW         122.5 mW
Cell area                16,538 um2       16,663 um2
Wire                     778,820 um       782,753 um
=======================  ===============  ================

6. Own checks
-------------

Passed: the routing ECO's faults, views and their read-back, both
pictures, place figures, the Chase stage report (1,819 feeders, highest 16
loads, 0 over; ``reports/pass12_kernel_fanout_r11.rpt``) and its fault,
reset scenarios, ``make linear-equiv`` and its fault, hard window, clock
ports, ``make equiv-item`` and its fault.

Failed: the floorplan rules and the scan flush. Chains 2, 6, 8 and 14 no
longer ran from their scan input to their scan output, and 14,018 of the
19,101 scan flops were on a chain (``reports/pass12_floorplan_rules_r11.txt``).
In 23 registers the scan path ran through a hold buffer, and the clone
step, which kept only a direct scan input on the register, gave that
buffer to the clone. The step now keeps any sink that reaches a scan input
(d4e5a2c); applied to pass-12's release 1.0 block it gives the same 345
clones, highest 16 loads, and all 19,101 scan flops on their chains. The
layout of this run therefore is not release 1.1's hand-off.

7. Open
-------

* The ECO must run again from d4e5a2c or later (``make signoff-eco`` on a
  release 1.0 build), and its own checks must pass.
* 326 of the 345 clones are in the Chase report's feeder set; all are
  listed with their registers in ``reports/pass12_clones.txt``.
* The clones carry no scan, and ``equiv`` stays open on the tool row.
