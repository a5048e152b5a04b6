.. ===========================================================================
.. integration.rst   integration notes for the chip's top level
.. ===========================================================================

==================================
Moundridge-SCD integration notes
==================================

1. Block
========

The block ``scd`` (top module ``scd_top``) is one slice of the staircase
FEC decoder. It is hardened flat on ASAP7 with eight ``fakeregfile_128x64``
register files. Release 1.1 is handed over, as the views that ``make
signoff-eco`` writes to ``build/views_r11`` (``make views
FLOW_VARIANT=r11 VIEWS_DIR=$PWD/build/views_r11`` on its final database): GDS,
abstract LEF and netlist, Liberty and SPEF at the slow and fast corners,
and the SDC of the functional and shift modes. ``make check-views`` reads
every view back against the final database.

Release 1.1 holds the hard engine's late pass, the framing rule of a
misplaced sob and scan clones of the kernel-feeding registers, made by a
functional ECO on release 1.0's routed block, with the same outline, pins,
supply straps and port budgets. In run pass-14 (routing ECO at 6cc546e,
``make signoff-eco-finish`` at 5af56af) every sign-off check passed in
both modes but one item of ``equiv``, which is open as a limit of the
sign-off tool and proved by the project's own check in its place, and the
ECO's own goal of rerouted nets (section 10). Every own check passed on
its final database, and its views were read back without a fault.

Release 1.0 (signed off by run pass-9, views from ``make views`` in
``build/views``) has the same ports, outline and budgets; it misses the
kernel feeders' fanout limit and is replaced by release 1.1. The figures
below are release 1.1's.

Every figure below names the run that produced it. Figures taken from the
scripts of the flow rather than from a run are marked as such, and they
must be checked against the released LEF.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle of 143.640 um by 229.824 um with its origin at
the lower left corner. The core lies 2.160 um inside every edge. The
register files have no layout in the kit, so the GDS holds
``fakeregfile_128x64`` as an empty cell, and the chip's GDS merge must
supply the real cell at the eight instances. Their places are given in the
specification (Moundridge-SCD decoder slice (scd), section 8.2).

The abstract LEF is written with its occupied layers bloated. An abstract
written that way covers every layer that the block uses (M1 to M7) with an
obstruction over the whole outline, so the chip can route across the block
on M8 and M9 only.

2.2 Signal pins
---------------

The pins stand on three edges, as the following table gives. The
positions are those that the floorplan's pin script places, measured along
the edge from the origin. Each pin is 0.240 um by 0.024 um on M4 and 0.024
um by 0.240 um on M5, centred on a track of the 0.048 um grid (offset
0.012 um).

======  =====  =====  ===================  ==========  ==================================
Edge    Layer  Pins   Position (um)        Pitch (um)  Ports, in order along the edge
======  =====  =====  ===================  ==========  ==================================
west    M4     258    y 38.460 to 191.292  about 0.59  ``llr_in_data[127:0]``,
                                                       ``llr_in_valid``, ``llr_in_sob``,
                                                       ``llr_in_data[255:128]``
east    M4     66     y 39.324 to 190.428  about 2.33  ``dec_out_data[31:0]``,
                                                       ``dec_out_valid``, ``dec_out_sob``,
                                                       ``dec_out_data[63:32]``
south   M5     34     x 5.148 to 68.844    about 1.93  ``scan_in[k]`` and ``scan_out[k]``
                                                       in pairs from k = 0, then
                                                       ``scan_en``, ``core_rst_n``
south   M5     1      x 71.820             -           ``core_clk``
south   M5     84     x 74.220 to 139.068  about 0.78  ``apb_pclk``, ``apb_presetn``,
                                                       ``apb_psel``, ``apb_penable``,
                                                       ``apb_pwrite``, ``apb_paddr``,
                                                       ``apb_pwdata``, ``apb_prdata``,
                                                       ``apb_pready``, ``apb_pslverr``
======  =====  =====  ===================  ==========  ==================================

The stream pins keep 36 um clear of the north and south ends of the core,
so that they face the logic between the register file bands. The north
edge has no signal pin.

3. Power
========

3.1 Supply pins
---------------

The block's grid runs from the M1 and M2 rails through M5 and M6 to
vertical M7 straps, which are its supply pins. M8 and M9 are left to the
chip. The straps run the full height of the outline in pairs, VSS to the
west of VDD. The following table gives them as the grid script builds
them.

=====  =====  ======  =========  ======================  ==========
Net    Layer  Straps  Width      Centres, x (um)         Pitch
=====  =====  ======  =========  ======================  ==========
VSS    M7     26      0.544 um   4.860 to 139.860        5.400 um
VDD    M7     26      0.544 um   5.884 to 140.884        5.400 um
=====  =====  ======  =========  ======================  ==========

3.2 Feed from the chip's M8 straps
----------------------------------

The static drop of the block was taken with the supplies fed where the
chip's M8 straps cross the block's M7 straps. The chip's M8 straps are
assumed horizontal, alternating between VDD and VSS every 10.8 um, so each
net has a strap every 21.6 um. The assumed strap centres are given in the
following table, in the block's coordinates.

=====  =================  ==========  ================================
Net    Centres, y (um)    M8 straps   Feed points (one on each M7
                                      strap at each M8 strap)
=====  =================  ==========  ================================
VDD    5.4 to 221.4       11          286
VSS    16.2 to 210.6      10          260
=====  =================  ==========  ================================

A chip grid with another pitch or offset feeds the block at other points,
and the drop must then be taken again with those points. The sign-off
configuration lists every feed point, and ``make power-sources`` checks the
list against the floorplan's M7 pins.

3.3 Static drop
---------------

The static drop of the block is limited to 3% per rail. The following
table gives the drop measured on the routed block with ideal supplies at
the feed points of section 3.2 (run pass-14). The chip's own drop up to
those points adds to it.

=====  ==================  ==========  ===========
Rail   Drop (run pass-14)  Limit       Left
=====  ==================  ==========  ===========
VSS    2.33% (16.3 mV)     3%          0.67%
VDD    1.92% (13.5 mV)     3%          1.08%
=====  ==================  ==========  ===========

The drop is computed from the power of the workload at TT, 122.5 mW in run
pass-14. Sign-off adds the locked 3 mW for each register file to the
register file's own Liberty power (5.9 mW at the workload in run pass-14),
so it takes 8.9 mW for each of the eight. The specification assumes 3 mW
for each macro, so the figure above is stricter than the specification,
and the eight register files account for more than half of the power
(71.2 of 122.5 mW in run pass-14). Both the power and the drop rest on the register file's
typical view (section 9).

4. Clocks
=========

4.1 Clocks and insertion delay
------------------------------

The block has two clocks, which are asynchronous to each other in the
functional mode. Their periods are given in the following table.

=============  ===========  ===============  ==========  ==========
Clock          Port         Functional       Shift       Sinks
=============  ===========  ===============  ==========  ==========
``core_clk``   core_clk     941 ps           10 ns       core domain and register files
``apb_clk``    apb_pclk     10 ns            10 ns       APB registers and synchronizers
=============  ===========  ===============  ==========  ==========

The core clock tree is built with the clock gates as ordinary sinks, and
the clock gates cloned by region; every gate's group and every leaf of
ungated flops is then brought to the latency of the latest group by delay
buffers (471 ps at SS with placement parasitics in run pass-9). This is
the design target of the tree, not a measurement. Release 1.1 hangs the
clones of each leaf on a copy of that leaf's buffer, fed from the same net
as the buffer.

The insertion delay of each clock on the routed block was measured by
``make clock-ports`` in run pass-14, on the final database with the flow's
extracted parasitics and propagated clocks at the slow corner, as the
following table gives. Early and late carry the constraints' derates, and
middle is midway between them at each pin.

==============  =======  ===============  ===============  ==========  ===============
Clock           Sinks    Early min (ps)   Middle min (ps)  Mean (ps)   Middle max (ps)
==============  =======  ===============  ===============  ==========  ===============
``core_clk``    19,427   357.8            385.2            407.9       432.7
``apb_clk``     47       59.1             63.6             127.6       148.7
==============  =======  ===============  ===============  ==========  ===============

4.2 Port registers
------------------

Every data port is registered inside the block. The port budgets of section
5 count from the mean clock arrival of the port registers of each clock,
which the constraints read on the built tree. The arrival of every port
register must lie within 5% of the period from that mean (47.05 ps for
``core_clk``). Run pass-14 read the figures in the following table at SS
(``make clock-ports``, middle arrivals); the sign-off's port skew check
passed in both modes.

=============  ================  =====================  =========================
Clock          Port registers    Spread about the mean  Largest offset (ps)
=============  ================  =====================  =========================
``core_clk``   355               41.2 ps                -26.7 / +14.5
``apb_clk``    42                84.9 ps                -71.5 / +13.5
=============  ================  =====================  =========================

By interface, the core clock's input registers (``llr_in``) spread over
29.3 ps and its output registers (``dec_out``) over 28.8 ps. The sign-off's
port skew, the largest distance of a core port register from the mean,
is 24.8 ps at SS, 18.7 ps at TT and 14.9 ps at FF against 47.05 ps.

5. Port budgets and timing views
================================

5.1 Budgets
-----------

The constraints give each port the budget in the following table, counted
from the port registers' mean clock arrival (section 4.2). An input budget
is the delay after that edge at which the chip's data arrives at the pin,
and an output budget is the time that the chip's path from the pin needs
before the next edge. Every minimum delay is 0.

===========  ==========  =========  ==========================================
Clock        Functional  Shift      Ports
===========  ==========  =========  ==========================================
core_clk     612 ps      4,000 ps   ``llr_in_*`` (input)
core_clk     424 ps      4,000 ps   ``dec_out_*`` (output)
core_clk     612 ps      4,000 ps   ``scan_in[14:0]``, ``scan_en`` (input)
core_clk     424 ps      4,000 ps   ``scan_out[14:0]`` (output)
apb_clk      612 ps      4,000 ps   ``scan_in[15]`` (input)
apb_clk      424 ps      4,000 ps   ``scan_out[15]`` (output)
apb_clk      4,000 ps    4,000 ps   ``apb_psel``, ``apb_penable``,
                                    ``apb_pwrite``, ``apb_paddr``,
                                    ``apb_pwdata`` (input)
apb_clk      4,000 ps    4,000 ps   ``apb_prdata``, ``apb_pready``,
                                    ``apb_pslverr`` (output)
===========  ==========  =========  ==========================================

The reset ports have no budget. Each is bounded by a maximum delay of one
core period (941 ps, or 10 ns in shift) from the port to every register it
reaches, without clock latency and without a hold check.

The constraints time every path with 28 ps of setup and 8 ps of hold
uncertainty, a derate of 0.95 early and 1.05 late, and 0.85 and 1.15 on the
register files' cells. Every input is driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 5 fF.

5.2 Liberty views
-----------------

The Liberty views are written from the final database, with propagated
clocks and no source latency. Each corner is written in a session of its
own, because with both corners loaded the fast view took the
clock-to-output times of the slow one. Each session extracts the SPEF of
its corner, and the kit's single set of extraction rules gives both
corners the same resistance and capacitance. The corners are given in the
following table.

======  =============================  ===========================
View    Standard cells                 Register file
======  =============================  ===========================
slow    SS, 0.63 V, 100 C              typical, 0.7 V, 25 C
fast    FF, 0.77 V, 25 C               typical, 0.7 V, 25 C
======  =============================  ===========================

Every ``set_driving_cell`` is left out of the constraints that the views
are written with, so no input has a driving cell, the clock ports
included. The timing model would otherwise count the driver into its arcs,
and the clock port's driver into every one. The arcs therefore hold the
block's own clock latency from an ideal edge at the port, and the chip
times its own drivers. The sign-off figures of this document were taken
with the ``BUFx4_ASAP7_75t_R`` driver of section 5.1, so they differ from
the views' arcs by the effect of that driver.

The views of run pass-6 were written before the driving cells were left
out. A zero drive was set on the inputs, which does not remove a driving
cell, so those views count the ``BUFx4_ASAP7_75t_R`` into every input arc
and must not be used. The views of release 1.1 (run pass-14) replace
them.

The SDC of each mode is written with both corners' SPEF read, because the
port budgets refer to the port registers' clock arrival at every corner.

6. Resets
=========

Each domain has one reset, asserted asynchronously and released through a
two-stage synchronizer in its own domain. Every register outside the
synchronizers is cleared synchronously or not at all, at the rising edges
of its clock while the synchronizer's output is low. That output stays low
up to the second rising edge after the release, so the clock must run
through those two edges. The clock gates are held open during the reset.
The effect of each reset alone is given in the following table.

================  ============================  ==============================  ======================
Reset             Clears                        Leaves as it was                Out of reset at, after
                                                                                the release
================  ============================  ==============================  ======================
``core_rst_n``    window, toggle table,         APB registers, including        2nd rising edge of
                  framing, eligibility count,   ``CTRL.ENABLE``                 ``core_clk``
                  block numbering, counters,
                  output beat
``apb_presetn``   APB registers, so             decoding state and counters,    2nd rising edge of
                  ``CTRL.ENABLE`` falls         and the blocks in flight        ``apb_pclk``
================  ============================  ==============================  ======================

After a core reset the beats sampled at the first two rising edges are
ignored, and the first beat that can be accepted is sampled at the third.
The first four blocks after the reset are not decoded, and no output is
sent while the first seven blocks arrive. ``STATUS.CORE_READY`` rises two
rising edges of ``apb_pclk`` after the core's synchronizer releases.

After an APB reset, no access completes before the second rising edge of
``apb_pclk``, and the enable must be written again. The first block that
sees the new enable is given in the Moundridge-SCD interface, section
2.3. The blocks begun while the enable is low are received and sent, but
not decoded.

The four-state reset scenarios (``make reset-sim``) check both resets
together and each alone, with each reset held low for at least three
``apb_pclk`` cycles and both clocks running. Shorter pulses are not
simulated.

7. Scan
=======

The block has 16 scan chains, which shift at 100 MHz with ``scan_en``
high. The chains are given in the following table.

========  ============  ======================================  ==========================
Chains    Clock         Ports                                   Flops
========  ============  ======================================  ==========================
0 to 14   ``core_clk``  ``scan_in[14:0]``, ``scan_out[14:0]``   core domain, cut into 15
                                                                chains of equal length to
                                                                within one flop in release
                                                                1.0; release 1.1 adds its
                                                                clones behind their
                                                                registers
15        ``apb_clk``   ``scan_in[15]``, ``scan_out[15]``       APB domain
========  ============  ======================================  ==========================

Run pass-14 keeps all 19,446 scan flops on the 16 chains: release 1.0's
19,101 in their order, and each of release 1.1's 345 clones of
kernel-feeding registers right after its register, whose output drives
the clone's scan input. Every flop of the block but the 12 synchronizer
stages, which have an asynchronous clear and no scan flop to match, is on
a chain. The clones make the core chains 1,270 to 1,369 flops long. The
flush of every chain took 2,802 shift cycles, twice the longest chain
plus 64, so a full load takes 13.69 us at 100 MHz.
The length and inversion count of each chain are written by ``make
scan-flush`` to ``build/scan/flush/scan_chains.txt``. The flops drive the
chain from their inverted output, so a chain can invert its stream.

In the shift mode both clocks run at 10 ns, ``scan_en`` is held high and
also opens every clock gate through its test enable, and every scan port
has the 4,000 ps budgets of section 5.1. In the functional mode
``scan_en`` must be held low. The flush covers shifting only. Capture is
not checked, and no ATPG patterns exist.

8. Registers
============

The APB interface follows the AMBA APB protocol with wait states and error
response, on a 12-bit byte address. The registers, their reset values and
the access rules are given in the interface document (Moundridge-SCD
interface, section 2).

9. Estimates
============

The register file is delivered with a typical view only, which serves both
corners and carries 10% of derate on top of the 5% OCV. The figures in the
following table rest on that view and are estimates.

=======  ========================================  ==================================
Run      Figure                                    Rests on
=======  ========================================  ==================================
pass-14  slack of every path that starts or ends   typical timing with the 0.85 and
         at a register file, at every corner       1.15 derate
pass-14  power, 122.5 mW                           typical Liberty power plus 3 mW
                                                   for each register file
pass-14  static drop, VSS 2.33%, VDD 1.92%         that power
=======  ========================================  ==================================

The block's worst slacks (setup +14.5 ps at SS, hold +4.8 ps at FF, run
pass-14) are read with these paths included. No port path passes through a
register file, so the port arcs of the Liberty views do not rest on the
register file's view.

10. Open items
==============

The following table lists the items that are open in release 1.1 and
what each means at the chip.

===========================  ======================================  ======================================
Item                         Figure                                  At the chip
===========================  ======================================  ======================================
``equiv``, registers item    17 ``u_chase.stage1_syndrome``          None at the ports or on timing: the
                             registers undecided by the sign-off     17 registers are proved by ``make
                             tool (run pass-14)                      linear-equiv``, and every other
                                                                     register by ``equiv``.
``goals``, nets rerouted     3,500 nets rerouted by the ECO          None: an own bound on the ECO's
                             against its own goal of at most         reach, which routing, DRC, LVS and
                             3,400 (run pass-14)                     timing judge in full.
Unequal scan chains          core chains of 1,270 to 1,369 flops     A full load takes 1,369 shift
                             (run pass-14)                           cycles, 13.69 us at 100 MHz.
===========================  ======================================  ======================================

Signal and clock slew meet their limits at every corner in run pass-14
(clock slew 54.3 ps at worst at TT against 60 ps; signal slew 316.4 ps at
worst at SS, at a clone's scan enable, against 320 ps). The block's hold
margin at FF is +4.8 ps. The sign-off tool's notes on closing (ASAP7 at size)
report flat timing of a block inside a top reading hold 4 to 6 ps worse
than the block alone, so a top that times this block flat should expect
hold repair inside it; the Liberty views carry the block's own figures.
