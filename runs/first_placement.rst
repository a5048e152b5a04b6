.. ===========================================================================
.. first_placement.rst   first placement at eight patterns
.. ===========================================================================

First placement at eight patterns
=================================

1. Run
------

The eight-pattern netlist was taken through floorplan, global placement, the
check after it, resizing and detailed placement, on 8 threads. Timing is that
of the functional constraints with placement parasitics and ideal clocks,
setup at the slow corner (0.63 V, 100 C) and hold at the fast one.

2. Pins moved by the I/O placer
-------------------------------

In the first run every block pin ended on the east edge. The pin script had
placed them with status PLACED, and the flow's I/O placement step, which no
longer sees the floorplan's ``FOOTPRINT_TCL``, placed all 442 again:

.. code-block:: text

   place_pins -hor_layers M4 -ver_layers M5
   [INFO PPL-0002] Number of I/O             442

``check_floorplan.tcl`` caught it with 153 failures, among them:

.. code-block:: text

   FAIL pin llr_in_data[0] is on 'east', planned west
   FAIL core_clk at 148.158 um, not the middle of the south edge (74.100)

The pins are now placed FIXED, which the I/O placer leaves alone
(``PPL-0002 Number of I/O 0`` in a trial), and the run was repeated from the
floorplan.

3. Results
----------

The figures of the repeated run are given in the following table, beside the
run with the moved pins.

============================  ===============  ===============
Figure                        Pins moved       Pins fixed
============================  ===============  ===============
WNS after global placement    -221.2 ps        -184.5 ps
TNS after global placement    -343.3 ns        -92.9 ns
Violating endpoints           3,236            2,928
WNS after detailed placement  -156.0 ps        -183.2 ps
TNS after detailed placement  -170.1 ns        -96.9 ns
Worst hold (fast, ideal)      -8.5 ps          -8.5 ps
Routability congestion        1.034            1.020
Placed cell area              18,487 um2       18,692 um2
Global placement time         40 min           45 min
============================  ===============  ===============

The violating endpoints after detailed placement fall into the units given in
the following table.

==========  ==========  ==========  ==========
Unit        Endpoints   Worst       TNS
==========  ==========  ==========  ==========
u_hard      2,696       -145.0 ps   -81.9 ns
u_chase     261         -183.2 ps   -15.0 ns
u_regs      2           -26.3 ps    -0.03 ns
==========  ==========  ==========  ==========

The worst path runs from a kernel's position register through the magnitude
lookup, the flip-set XOR and the metric adder into ``u_chase.stage6_metric``,
22 cells deep:

.. code-block:: text

   u_chase.gen_pattern[7].u_kernel.out_position_a[1]/QN   (SDFHx2)
   ... OR4x1 OR5x1 OR5x1 OR4x1 XOR2x2 ... MAJx2 MAJx2 AO32x1 AO221x1
   u_chase.stage6_metric[46]/D     slack -183.2 ps

Most of the total is in the hard engine, where the kernel's logarithm stage
(``u_hard.u_kernel.log_s1``, from ``u_hard.visit_row``) and the window's
syndrome updates miss by up to 145 ps.

4. Checks
---------

The check after global placement passed in both modes, and
``check_floorplan.tcl`` passed every rule on the placed database. ``signoff
run --early`` on ``3_place.odb`` gave PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passed.

5. Unchecked
------------

No timing repair has run yet; the stock flow repairs after the clock tree.
The output registers were placed west of the hard engine, about 60 um from
their pins on the east edge, and no region holds them there yet.
