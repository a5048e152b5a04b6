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

4. Detailed routing and sign-off
--------------------------------

This record covers the run up to global routing; the later stages had not
ended when it was written.
