.. ===========================================================================
.. first_clock_tree.rst   first clock trees at eight patterns
.. ===========================================================================

First clock tree at eight patterns
==================================

1. Run
------

The placed eight-pattern block of ``first_placement.rst`` (the netlist of the
first trial synthesis) was taken through the clock tree step with the stock
builder settings and the BUFx12, BUFx8 and BUFx4 LVT buffers. The
register files' clock pins were detached before the tree and hung on a leaf
after it, the constraints were read again on the built tree, and the flow's
timing repair ran at both corners with 15 ps of hold margin.

2. Cause
--------

The builder put the 388 core clock gates on a tree of its own, as it does for
macros, and clustered them four at a time over up to 67 um:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 388 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 403 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 67.2 um.
   [INFO CTS-0101]  Average sink wire length 261.88 um

It then balanced that tree against the ungated registers with chains of up to
six delay buffers. Most flops sit behind a clock gate, so the flops' latency
spread over 356 ps. The register files' pins were hung on the nearest leaf of
any kind, which put four of them on the clock gates' tree and two on delay
nets, at up to 609 ps.

Hold repair then found 19,425 endpoints below the 15 ps margin and inserted
23,553 hold buffers in 37 minutes, still leaving some unrepaired:

.. code-block:: text

   [INFO RSZ-0046] Found 19425 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 23553 hold buffers.

3. Results
----------

The figures of the functional mode, read again on ``4_cts.odb``, are given in
the following table.

============================  ==============
Figure                        After the tree
============================  ==============
Core clock latency            252 to 609 ps
Setup skew                    357 ps
WNS (slow)                    -305.7 ps
TNS (slow)                    -365.7 ns
Violating setup endpoints     3,937
Worst hold (fast)             -139.1 ps
Violating hold endpoints      1,347
Hold buffers inserted         23,553
Design area                   19,559 um2 (58%)
Clock tree step time          52 min
============================  ==============

The worst setup path gains 131 ps of negative skew, because its launching
flops hang 580 ps down the clock gates' tree and its capturing flops 450 ps.

4. Second attempt
-----------------

The clock gates were then clustered like registers
(``-macro_clustering_size 16 -macro_clustering_max_diameter 25``), the register
files hung only on leaves that clock flops, and, in the flow's own mode only,
setup into the scan inputs was checked over ten cycles, the shift period. The
gates' tree became shallower, but the spread of latency did not close, as the
following table shows. The clustering setting was taken out again, because it
did not narrow the spread and raised the hold misses. The multicycle was taken
out too, because reading the database again without it gave the same slack
(-285.4 ps).

============================  ================  ================
Figure                        Stock             Gates clustered
============================  ================  ================
Gate tree depth               5                 3 to 4
Gate tree leaf buffers        98                34
Core clock latency            252 to 609 ps     231 to 670 ps
Setup skew                    357 ps            382 ps
WNS (slow)                    -305.7 ps         -285.4 ps
TNS (slow)                    -365.7 ns         -244.6 ns
Violating setup endpoints     3,937             3,702
Worst hold (fast)             -139.1 ps         -180.1 ps
Violating hold endpoints      1,347             1,838
Hold buffers inserted         23,553            21,290
============================  ================  ================

All eight register files now hang on leaves of the register tree, 10 to 54 um
from their drivers, but that tree carries the builder's delay chains, so the
worst of them (column 4) is clocked at 670 ps. The leaf choice is kept in
``clock_repair.tcl``.

5. Next
-------

The spread comes from balancing a tree of clock gates against a small tree of
ungated flops (447 sinks) with delay buffers, while most flops sit behind 390
gates. The scan chains are stitched by location only, so consecutive flops of
a chain often hang on different gates, and their shift paths then see the
whole spread; how many of the hold buffers sit on shift paths was not
counted.
Ordering each chain by clock gate before location, and a tree whose gated and
ungated branches are balanced without delay chains, come next. The worst
port registers must also come within 30 ps of the mean clock arrival.

The flow's own timing report at the end of the step gave a WNS of -3,534 ps
in both attempts, while the constraints read again on the written database,
in the functional mode and in the flow's own mode, give the figures above;
that difference is not yet explained.
