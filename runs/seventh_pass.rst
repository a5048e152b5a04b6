.. ===========================================================================
.. seventh_pass.rst   pass-7, make signoff with the slew fixes
.. ===========================================================================

Seventh pass: scan hops and clock leaves
========================================

1. Run
------

pass-7 is ``make signoff NUM_CORES=8`` on a clean clone of 1e2bbab in
``/var/cache/scd-pass7``, with an empty home folder, on the 15-core
machine of pass-6. It carries the fixes for the two misses of pass-6
(signal slew at SS on one scan hop, clock slew at TT on one flop) and,
new in ``make signoff``, the hand-off views with their read-back, the
layout picture by unit, the clock and port report and the estimate report.
A first start from d9b6e1a was stopped in global placement after 27
minutes, when the nearest-flop scan order below was ready, so that the
pass carries it.

2. Causes and fixes
-------------------

2.1 Clock pin on an upper tree net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage was replayed on a placed database of the flow of that
time with a count, after each step, of the register clock pins on a net
that also drives a buffer of the tree (a name starting ``clkbuf_``). The
count is one straight after ``clock_tree_synthesis`` and stays one through
detailed placement, the register file attachment, the latency levelling
and the chain-end moves. It is the pin of pass-6,
``u_store.capture_llr[77]``, on ``clknet_2_2_0_u_store.capture_clk``
beside 13 tree buffers, so the tree builder puts it there on this
placement and no later step moves it.

The clock repair script now begins by moving every such pin to the nearest
leaf net below its net (a net that drives registers and no tree buffer),
and reports the count before and after. On the replayed tree the pin moved
to ``clknet_leaf_9_u_store.capture_clk``, 4.9 um from its driver, and none
was left.

2.2 Long scan hops
~~~~~~~~~~~~~~~~~~

All four slew pins of pass-6 lie on one net, a 112 um hop from an SDFHx1's
QN to the next flop's SI with 27.9 fF of wire at sign-off. The SS Liberty
gives that flop 0.32 ns of output slew at about 27 fF, which the wire alone
nearly is, while the repair at global routing read the net inside its 20%
margin. The hops were counted on one placed database, before the clock
tree, with the chains stitched by the order of pass-6 and by the new one.
A hop is measured from its driver's pin to the SI pin.

The following table gives the counts. "Between groups" means the two flops
of a hop hang behind different clock gates.

==============================  =================  ==================
Scan order                      Order of pass-6    Order of pass-7
==============================  =================  ==================
Hops over 40 um                 388                104
of which inside a clock group   211                82
between clock groups            164                8
from a scan-in port buffer      13                 14
Hops over 60 um                 263                55
Length of all hops              81.7 mm            54.6 mm
==============================  =================  ==================

pass-6's order cut each clock group into upright strips walked north and
south in turn and took the groups west to east by their centre, always
entering a group the same way. pass-7's order walks each group from flop
to nearest flop, from whichever of its four corner flops starts nearest
the last flop, and takes next the group whose best start is nearest. The
hops that remain over 40 um, mostly inside groups that lie in two parts,
are driven through a BUFx4 placed at their driver (``flow/scan_hops.tcl``,
after the chain-end moves and ahead of the repair after the tree), so no
scan flop drives a hop longer than 40 um, a third of the pass-6 hop.

3. Stages to global routing
---------------------------

Times are wall-clock from the flow's logs, with other runs on the machine
(a CI run of 17 minutes, the clock tree study at four threads and shorter
three- and four-thread runs); figures are the flow's own, with both
corners loaded.

==================  ==========  ============================================
Stage               Time        Result
==================  ==========  ============================================
Synthesis           3.6 min
Floorplan           2.0 min
Global placement    24.0 min    16,960 um2, 54% (pass-6: 18.8 min alone)
Resize, detailed    9.0 min     16,981 um2
place
Clock tree          27.4 min    one register clock pin moved from an upper
                                tree net to a leaf, none left; 97 scan hops
                                over 40 um buffered (longest 275.5 um);
                                16 chain ends moved; 5,853 hold endpoints,
                                8,235 hold buffers at 5 ps margin (pass-6:
                                4,932 and 6,936)
Global route        60.7 min    0 overflow, 963,046 um (pass-6: 992,184);
                                27 slew misses on the global routes
                                repaired (46 buffers); setup repair, then
                                hold at 12 ps: 6,292 endpoints, 6,049
                                buffers (pass-6: 6,715 and 6,397); worst
                                setup slack +19.6 ps, no slew, capacitance
                                or fanout miss; 19,196 um2 with the
                                register files, 61%
==================  ==========  ============================================

The setup repair after the tree ends at -56.7 ps on scan inputs (the worst
is ``u_store.diag_sign[18]/SI``, a chain head that the chain-end move
placed 275 um from its scan-in port buffer), because the flow times shift
paths at the core clock with the scan enable free; sign-off times them in
shift mode at 100 MHz, and the repair at global routing took the same
endpoint to +21.8 ps. The tree stage needed 1,299 more hold buffers than
in pass-6, and global routing 348 fewer.

4. Detailed routing and timing ECO
----------------------------------

Eight threads, beside the four-thread clock tree runs of the study and,
for its last 20 minutes, a pass-8 placement that was held stopped until
detailed routing ended. 1 h 4 min for the router (1 h 13 min for the
step), 0 violations after five passes (39,422, 6,023, 4,705, 118, 0),
36.8 GB at most; 770,480 um of wire and 1,270,246 vias (pass-6: six
passes, 1 h 5 min, 37.4 GB).

The threshold ECO read setup +9.9 ps and hold +1.4 ps on its extracted
parasitics and made no swap. The finishing report reads +9.9 ps of setup
and no slew or capacitance miss. The whole ``make gds`` step took 2 h
55 min.

5. Sign-off
-----------

``signoff run --record`` took 26 min. Its summary lines are in
``reports/pass7_signoff.out``.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 491 s
           fail pending/slew/*: nothing fails under the pending row scd:electrical:slew/*: remove the row
   OPEN  clocks       14 of 16 items passed, 1550 s
           fail slew/func/TT: 83.35 ps (at most 60), u_chase.stage7_magnitude_copy[169]$_DFF_P_/CLK; 1 of 19113 pins over
   SIGNOFF FAIL scd (not signed off): 25 passed; failed: electrical; open: clocks; ...

The signal slew class is closed: no pin is over 0.32 ns at any corner,
and the only electrical item that fails is the pending row that no longer
has a miss under it (removed after this run). The clock slew class is
down to one pin again, but a different one. ``u_store.capture_llr[77]``
now hangs on a leaf, and no register clock pin is on an upper tree net.
The new pin, ``u_chase.stage7_magnitude_copy[169]``, stands at 60, 195
um, and its leaf buffer ``clkbuf_leaf_35_u_chase.gen_copy[0].copy_clock``
stands at 63, 66 um, beside the leaf's six other flops. The flop is
there from placement, and it is on that leaf in the database written by
the clock tree stage, so the builder put it there. No other register clock
pin of the block is more than 64 um from its leaf buffer. The flow now
moves a pin that is more than 50 um from its leaf buffer to the nearest
leaf of the same tree when that is less than half as far (f460bba); on
pass-7's tree that moves this pin alone.

The following table gives pass-7 against pass-6. Timing is sign-off's,
with extracted parasitics, one corner at a time.

==============================  ================  ================
Figure                          pass-6            pass-7
==============================  ================  ================
Setup, SS (both modes)          +9.3 ps           +8.3 ps
Hold, FF                        +3.0 ps           +1.4 ps
Hold, SS / TT                   +7.4 / +8.2 ps    +13.1 / +8.3 ps
Signal slew over 0.32 ns        4 pins (SS)       0
Clock slew over 60 ps (TT)      1 pin, 153 ps     1 pin, 83.35 ps
Static IR drop, worst rail      2.34%             2.34% (16.4 mV)
Power at the workload           122.3 mW          122.2 mW
Cell area                       16,780 um2        16,817 um2
Wire                            799,695 um        770,480 um
Cells (own count)               117,701           118,479
SLVT share                      8.8%              8.8%
Checks passed                   23                25
==============================  ================  ================

Hold at FF has 1.4 ps of margin left; the ECO's extracted reading agreed
(+1.4 ps).

6. Views and own checks
-----------------------

``make views`` wrote every view in 7 min. Its read-back stopped in the
netlist session on a port named in the SPEF annotation report (STA-0100),
a fault of the check, not of a view; with that fixed (98c25bb) the check
passes on this run's views: the LEF's 444 pins and die, an arc set at every
port in both Liberty files but the 33 APB inputs that reach no cell, the
netlist's 118,487 instances linked with the register files, every loaded
net annotated in both SPEF files, and both modes' constraints read without
a warning. Its fault target failed as it should in the run.

The own checks on ``6_final.odb`` passed: floorplan rules, 118,479 cells
with 8.8% SLVT, all ten Chase stages inside the 20% band (worst stage
slack 49.9 ps, ``reports/pass7_chase_stages.rpt``), 1,714 kernel-feeding
registers with at most 16 loads (``reports/pass7_kernel_fanout.rpt``), the
scan flush of all 16 chains, the reset scenarios and the hard window. The
layout pictures are ``layout_units_pass7.png`` (cells by unit) and
``routed_pass7.png`` (wires).

7. Estimate against extraction, clocks and ports
------------------------------------------------

``make estimate-report`` failed in the run: it read the finished database,
whose nets the global router takes as routed (it routed none), and a
method name was wrong. It now refuses a database with detailed wires,
which it did on pass-7's ``6_final.odb`` (117,516 wired nets). With both
fixed, it was run after the pass on the
pass's own ``5_1_grt.odb`` (global routes made again, 117,516 nets) and
sign-off's SS parasitics, over the 1,873 signal nets of 50 um or more
(``reports/pass7_estimate_summary.txt``). The extracted worst pin slew is
1.03 times the global-route estimate at the median, 1.21 at the 90th
percentile and 1.74 at most, and no net is over 0.32 ns extracted while
the estimate kept it inside the repair's 20% margin. The largest extracted
slew among them is 258.8 ps (estimate 256.8 ps), and the longest buffered
scan hop, 236.9 um behind ``scan_hop_buffer_4``, reads 244.8 ps (estimate
246.6 ps). The 32 scan port buffers that the ECO renames have no
parasitics in that reading.

``make clock-ports`` on the final database (SS, extracted parasitics,
``reports/pass7_clock_ports.txt``) gives the core clock 438 to 535 ps of
insertion at the register clock pins (middle of the derated arrivals) and
the 355 core port registers a spread of 37.8 ps about their mean; the
output registers spread 11.4 ps and the input registers 29.8 ps.

8. Not checked
--------------

The pass ran without the clock gate cloning, the output register fence
and the far-leaf move, which were merged after it started; none has been
through detailed routing. The views' read-back passed after the pass, on
its views, with a fixed check, not inside the run. The estimate report
was likewise run after the pass.
