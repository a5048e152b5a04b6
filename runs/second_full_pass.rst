.. ===========================================================================
.. second_full_pass.rst   second pass with unturned register files
.. ===========================================================================

Second full pass at four patterns
=================================

1. Run
------

Run full-pass-2 started ``make signoff`` on a clean clone of commit f4c6123
in ``/var/cache/scd-signoff`` with ``NUM_CORES`` 10 and an empty home
folder. It is the first pass on the frozen RTL and the first with the
register files unturned (one in the middle of each quarter of a band, the
western two of a band mirrored). Synthesis, floorplan, placement and the
clock tree ran as committed. Global routing passed pin access but did not
clear its overflow in 30 rounds of rip-up, so no database past the clock
tree exists. The run was stopped in its third round of global routing,
after 2 h 10 min there, once the floorplan change of section 4 had been
judged, and ``signoff run`` was not run on a routed block.

The stages and their times are given in the following table.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Synthesis           10.3 min    98,247 cells, the netlist of the frozen RTL
Floorplan           5.2 min     every macro and pin rule holds, 54.3%
Global placement    48.2 min    both modes' checks clean
Resize, detailed    15.2 min    155 buffers for 83 slew misses
Clock tree          37.3 min    2,734 balance buffers, 6,439 hold buffers
Pin access          11.2 min    4,364 pins, no DRT-0073
Global route        130 min     overflow left after 60 rounds (section 3),
                                stopped
==================  ==========  ============================================

2. Clock tree and timing
------------------------

The latency levelling added 1,977, 606 and 151 buffers in its three rounds.
Setup repair started from a worst slack of -237.0 ps on 1,570 endpoints
and stopped at -20.4 ps, mostly by threshold swaps (142) and sizing (76).
Hold repair then needed 6,439 buffers:

.. code-block:: text

   [INFO RSZ-0051] Resized 218 instances: 76 up, 0 up match, 0 down, 142 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3108 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6439 hold buffers.
   tns max -24.18
   wns max -15.71
   worst slack min -7.47

``make place-figures`` on ``4_cts.odb``, one corner at a time with
placement parasitics, read the figures in the following table against those
of full-pass-1.

==========================  ==================  ==================
Figure                      full-pass-1         full-pass-2
==========================  ==================  ==================
Cells                       112,465             109,863
Cell area                   16,326 um2          16,149.6 um2
SLVT share                  9.6%                9.4%
Setup WNS, SS               -3.8 ps             -5.1 ps
Hold WNS, SS                -6.6 ps             -6.2 ps
Hold WNS, FF                -5.3 ps             -8.3 ps
==========================  ==================  ==================

Six endpoints miss setup at SS: five clock gate enables of the hard engine
(three in the toggle table, one in the syndrome window, one on the queue)
and one toggle-table mask flop. A clock gate's clock pin is reached ahead
of its flops by the latency of its own subtree, so its enable has less of
the period than a flop's data input. The enables of the toggle table carry
the entry search (hit, first free entry, target) in one cycle.

3. Global routing
-----------------

Pin access now reaches every pin of the register files. Global routing
then found horizontal overflow that 30 rounds of rip-up did not clear. The
router then took the non-default rule off one clock net and began another
30 rounds:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_assembler.assembled_clk
   [INFO GRT-0102] Start extra iteration 1/30

The router's congestion reports, summed by 10 um column, show where the
overflow lies, as the following table gives.

===========  ===============  ==============  ================================
Round        Overflowed       Overflow        Where
             gcells
===========  ===============  ==============  ================================
1, pass 5    1,825            4,294           x 50 to 58 um: 3,853
1, pass 25   199              221             x 50 to 58 um: 176
2, pass 5    833              1,043           x 50 to 58 um: 1,028
2, pass 15   446              513             x 50 to 58 um: 502
2, pass 25   141              148             x 50 to 58 um: 128
===========  ===============  ==============  ================================

Nearly all of it is horizontal, from x 50.16 to 57.57 um, which is the
footprint of the second register file of each band (columns 1 and 5, x
50.274 to 58.634 um), and in the rows from y 160 to 228 um and 0 to 60 um.
Over a register file only M6 runs east to west (M1 to M4 are its
obstruction), and the gcells there hold 6 tracks against 15 to 29 beside
it. The placement picture shows why: the Chase engine fills x 10 to 90 um
and reaches into both bands on either side of columns 1 and 5, so its own
nets cross those macros. A probe of global routing on the same database
with the clock nets' non-default rules removed overflowed in the same
place (1,856 after five rounds, against 4,294), so the rules add to the
overflow but do not cause it.

.. image:: cts_n4_unturned.png
   :width: 300

4. Fix
------

The floorplan now stands the first two register files of each band at its
west end and the last two at its east end, each pair one pin channel and
one row halo apart, so that the middle 77 um of each band is free for the
Chase engine and no macro stands across its east-west traffic
(specification, section 8.2). It was judged by global routing of the
globally placed block with the same settings and five rounds of rip-up,
against the same probe of run full-pass-2, as the following table gives.

==========================  ==================  ==================
Figure after five rounds    Quarters            Pairs at the ends
                            (full-pass-2)       (fp-ends)
==========================  ==================  ==================
Overflow, M2 / M4 / M6      139 / 322 / 202     1 / 0 / 0
Overflow, total             668                 1
Wire length                 1,181,754 um        1,190,628 um
Router time                 4 min 20 s          2 min 22 s
==========================  ==================  ==================

The one gcell left holds 23 wires against 22 tracks, beside the block's
middle. The wire length grows by 0.8%. After detailed placement, with ideal
clocks and placement parasitics (``make place-figures`` on ``3_place.odb``),
the two floorplans read as the following table gives.

==========================  ==================  ==================
Figure after placement      Quarters            Pairs at the ends
==========================  ==================  ==================
Cells                       96,002              96,399
Cell area                   14,559.3 um2        14,606.3 um2
SLVT share                  10.1%               10.1%
Setup WNS, SS               -24.3 ps            -19.9 ps
Hold WNS, FF                -10.4 ps            -10.6 ps
==========================  ==================  ==================

The clock tree of the new floorplan (run fp-ends, flow of bf3240b, built
from its ``3_place.odb`` in the working tree) levelled the latency with
2,691 buffers, took setup repair from -234.3 ps to +0.4 ps and then needed
7,657 hold buffers, most of them on the register files' write data. The
flow's own reading at its end was -1.76 ps of setup and -9.14 ps of hold.
``make place-figures`` on its ``4_cts.odb`` read the figures in the
following table.

==========================  ==================  ==================
Figure after the tree       full-pass-2         fp-ends
==========================  ==================  ==================
Cells                       109,863             111,541
Cell area                   16,149.6 um2        16,303.0 um2
SLVT share                  9.4%                9.3%
Setup WNS, SS               -5.1 ps             -1.8 ps
Hold WNS, SS                -6.2 ps             -17.2 ps
Hold WNS, FF                -8.3 ps             -10.5 ps
==========================  ==================  ==================

The worst hold at SS in fp-ends is the input ``llr_in_sob`` into
``u_assembler.in_sob``. Its minimum input delay counts from the registers'
mean clock arrival as the constraints compute it when read again, which
``place-figures`` does with both corners loaded, and there the reference
register arrives at 434 ps against 513 ps at the capturing flop. Sign-off
reads each corner alone, so this figure is to be checked there.

.. image:: cts_n4_ends.png
   :width: 300

5. Global routing of the new floorplan
--------------------------------------

Global routing of fp-ends on its ``4_cts.odb``, with the flow of bf3240b,
overflowed again after five rounds, but in a different way: 232 of the
350 overflowed gcells were upper clock nets of the gated Chase stage trees
(``clknet_1_1_0_u_chase.stage3_clock`` and the like), each counted at a
usage of 200 against 19 tracks, which is how the router books a net whose
double-spacing rule does not fit. The router takes that rule off one net
per 30 rounds, as in full-pass-2, so the run was stopped after nine
rounds. The tree builder's rule is now taken off every clock net ahead of
global routing (``flow/route.tcl``), and the routing was run again from
the same database, as the following table gives.

==========================  ==================  ==================
Figure                      With the rule       Without the rule
==========================  ==================  ==================
Overflow after five rounds  51,908 in 350       10 in 7 gcells
                            gcells
Overflow at the end         (stopped)           0, after 7 rounds
Wire length                 -                   1,280,049 um
Router time                 -                   7 min 5 s
==========================  ==================  ==================

The clock nets are then spaced as signal nets. Sign-off does not judge
crosstalk, so the effect of the coupling on the clock is not measured.

The global routing stage then repaired the block against global-route
parasitics, with both corners loaded: 498 buffers for 280 slew misses,
setup from -91.6 ps on 287 endpoints to +0.1 ps, and 489 more hold
buffers, most of them on the register files' write data. Its report at the
end of the stage gives the figures in the following table.

==========================  ==================
Figure after global route   fp-ends
==========================  ==================
Cells placed                113,953
Setup WNS, TNS              +0.146 ps, 0
Hold WNS                    +3.98 ps
Slew limit misses           253
Antenna violations          0
Wire length                 1,298,673 um
Stage time                  62.5 min (pin
                            access 11 min)
==========================  ==================

The 253 slew misses are left after hold repair and are not yet repaired.

Detailed routing of ``5_1_grt.odb`` was started with 12 threads and reached
20% of its first iteration in 6 min with no violation counted, at 23 GB of
memory, before the run was ended. A full detailed route of this block is
still to be run, and its memory must be watched on a 47 GB machine.

6. Not run
----------

Detailed routing, antenna repair, fill, GDS, the timing ECO, the hand-off
views, ``signoff run`` on a routed block, the IR check at the chip's M8
crossings and the own checks on a final database did not run.
