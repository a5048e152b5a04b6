.. ===========================================================================
.. first_full_pass.rst   first pass towards GDS at four patterns
.. ===========================================================================

First full pass at four patterns
================================

1. Run
------

Run full-pass-1 started ``make signoff`` on a clean clone of commit e649db3
in ``/var/cache/scd-signoff`` with ``NUM_CORES`` 8. Its RTL is that of
e511de3, the netlist before the Chase stage changes of ed14e76. Synthesis,
floorplan, timing-driven placement and the checks after global placement
ran as committed. The clock tree step failed in hold repair. The flow of
6d9c988 was then pulled into the clone and the step was run again from the
same ``3_place.odb``. Global routing then stopped in pin access, so no
database past the clock tree exists and ``signoff run`` was not run on a
routed block.

The stages and their times are given in the following table.

==================  ==================  ==========  ===========================
Stage               Flow commit         Time        Result
==================  ==================  ==========  ===========================
Synthesis           e649db3             8 min       102,375 cells, 18,497 flops
Floorplan           e649db3             4.5 min     18,485 flops swapped, bounds
                                                    read again and clean
Global placement    e649db3             31.5 min    both modes' checks clean
Resize, detailed    e649db3             13 min      54% utilization
Clock tree          e649db3             18 min      failed, RSZ-0060
Clock tree          6d9c988             44 min      passed
Global route        6d9c988             0.6 min     failed, DRT-0073
==================  ==================  ==========  ===========================

2. First clock tree
-------------------

The builder now took the clock gates as ordinary sinks
(``-no_insertion_delay``). Setup repair left 150 endpoints, and hold repair
then ran out of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 20165 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 21382 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold path left was -194.4 ps, into the scan input of
``u_chase.stage1_block[2]``. The tree was built again in a scratch session
and read without repair. Behind a clock gate a group's latency grew with
its size, while the ungated flops sat near the root, as the following table
shows (mean arrival at SS).

===============================================  =======  ================
Clock group                                      Flops    Mean latency
===============================================  =======  ================
Ungated ``core_clk``                             403      302 ps
Window syndrome gates (17 flops each)            17       365 to 370 ps
Hard engine port and handover gates              117-172  409 to 416 ps
Chase stage gates                                942-1444 506 to 518 ps
Capture gate of the tile store                   520      524 ps
===============================================  =======  ================

Chains stitched by location alone put neighbours on different groups, so
a shift path could see the whole spread. Of the endpoints under the 15 ps
hold margin at FF, 11,184 were scan inputs and 8,340 data inputs.

3. Fix
------

Three changes went into 6d9c988:

* The chains take whole clock groups, ordered west to east, and are
  stitched again on the legal placement before the tree
  (``flow/scan_stitch.tcl``, called from ``flow/clock.tcl``).
* After the tree, every group short of 510 ps at SS gets a chain of BUFx2
  cells ahead of its clock gate, and the ungated sinks of a leaf net get
  one behind the leaf, in three rounds (``flow/clock_balance.tcl``).
* The flow's hold margin falls from 15 ps to 5 ps above the constraints'
  own 8 ps. The data inputs under 15 ps were mostly the Chase engine's
  stage-to-stage magnitude copies, with a median slack of +5.7 ps.

On the same tree in the scratch session, the two first changes took the
scan inputs under 15 ps from 11,184 to 774.

4. Second clock tree
--------------------

The levelling added 3,001 buffers:

.. code-block:: text

   clock_balance.tcl: round 1, 454 groups delayed by 2045 buffers
   clock_balance.tcl: round 2, 448 groups delayed by 829 buffers
   clock_balance.tcl: round 3, 127 groups delayed by 127 buffers

Setup repair started at -174.4 ps on 1,081 endpoints, mostly clock gate
enables, whose gates now see the tree's latency less their own subtree,
and ended at -9.2 ps on one. Hold repair found 3,363 endpoints and
inserted 6,003 buffers (+2.4% area) without a warning. The figures below
are the flow's own, read at the end of the step with both corners loaded,
in the flow's mode (scan enable free).

==========================  ==================  ==================
Figure                      First tree          Second tree
==========================  ==================  ==================
Setup WNS, SS               (not reached)       -16.0 ps
Setup TNS, SS               (not reached)       -24.3 ps
Hold worst, FF              -194.4 ps           -0.1 ps
Hold buffers                21,382, stopped     6,003
Levelling buffers           -                   3,001
Step time                   18 min              44 min
==========================  ==================  ==================

Read again on ``4_cts.odb`` by ``make place-figures`` with the committed
constraints in the flow's mode and placement parasitics
(``reports/first_full_pass_figures.rpt``), the block gives:

.. code-block:: text

   place_figures: 112465 cells, 16326.1 um2, 10743 SLVT (9.6%, limit 32%)
   place_figures: core_clk slow setup worst -3.83793 ps, hold worst -6.606993 ps
   place_figures: core_clk fast setup worst 58.164585 ps, hold worst -5.270034 ps
   place_figures: apb_clk slow setup worst 408.426178 ps, hold worst 25.579552 ps

Those figures differ from the flow's by up to 12 ps, because the script
reads the constraints afresh, so the port budgets follow the final mean
arrival. ``make chase-report`` on the same database
(``reports/first_full_pass_chase_stages.rpt``) still reads the RTL from
before ed14e76: stages 2 and 7 lie outside the band and 79 kernel-feeding
registers drive more than 16 loads, as at placement.

The picture ``cts_n4.png`` shows the block after the second tree, with
the units in the colours of ``placed_n4.png``.

5. Global routing
-----------------

Pin access failed on the first read-data pin of two register files:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_store.gen_column\[0\].u_sram.u_regfile/rdata_out[0] (fakeregfile_128x64).
   [ERROR DRT-0073] No access point for u_store.gen_column\[4\].u_sram.u_regfile/rdata_out[0] (fakeregfile_128x64).

The register file's pins are 24 nm squares on M4 along one edge, and its
obstruction covers M1 to M3 entirely and M4 but for a 0.1 um strip at the
pin edge. Turned by R90 or R270, that strip runs along the edge parallel to
M4, so a pin can be left only by a via up to M5 or by M4 along the strip.
The router reports the pin once for each group of equal instances, and
column 0 and column 4 head the R90 and R270 groups, so the pin is
unreachable in all eight. The following were tried on ``4_cts.odb`` with
``pin_access`` alone, and each still failed on the same pins:

* via-in-pin on M4, and from M3 to M5
* a via access layer of M5, and of M6 with via-in-pin on M4 and M5
* a minimum of one access point
* moving columns 0 and 4 by 18, 36 and 288 nm (the last aligns them with
  columns 1 and 5 on every track grid); the smaller moves also made
  columns 1 and 5 fail
* removing the supply straps and vias on M1, M2, M4, M5 and M6 near the pin

A lone register file in an empty block (``make macro-access``,
``scripts/macro_pin_access.tcl``) shows the same: unturned, mirrored or
turned by 180 degrees, all 210 signal pins are reached, and turned by R90
or R270 the router stops on ``rdata_out[0]``:

.. code-block:: text

   macro_pin_access: R0 PASS, 210 signal pins reached
   macro_pin_access: MY PASS, 210 signal pins reached
   macro_pin_access: MX PASS, 210 signal pins reached
   macro_pin_access: R180 PASS, 210 signal pins reached
   [ERROR DRT-0073] No access point for u_regfile/rdata_out[0] (fakeregfile_128x64).
   macro_pin_access: R90 FAIL, DRT-0073

Turning a macro by 90 degrees also turns its gate and fin direction
against that of the rows, which a FinFET process does not allow for a
real memory. The next floorplan therefore keeps the register files
unturned (R0 or MY), with their pin edge facing the Chase engine from the
side, and the pin access is judged at floorplan time.

6. Not done
-----------

Detailed routing, antenna repair, fill, GDS, ``signoff run`` on a routed
block in both modes, and the own checks on a final database were not run.
The scan flush ran on this pass's placed database, before the chains were
stitched again, and passed on all 16 chains (18,485 flops). This pass used the RTL before
ed14e76, so its Chase stage figures do not describe the frozen RTL.

7. Next
-------

The next pass starts from the frozen RTL with a floorplan whose register
files stand unturned (R0 or MY), so that their pin edge runs north to
south and faces the Chase engine from the side, with the power grid's
macro connection moved from M4-to-M6 stacks to M4-to-M5 vias. The
floorplan rules then require an orientation that ``make macro-access``
reaches, and ``pin_access`` runs on the floorplan database before global
placement. The clock levelling and chain order stay as in 6d9c988.
