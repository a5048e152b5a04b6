.. ===========================================================================
.. power_grid.rst   record of the grid study runs grid-0 and grid-1
.. ===========================================================================

Power grid: static drop at the register files
=============================================

Why
---

Sign-off of run eco-4 (``fourth_pass.rst``, section 3) read a static drop of
3.69% (25.8 mV) on VSS against the specification's 3%, at the register file
of tile column 3; VDD read 2.77% (19.4 mV) at the same macro. The ir check's
own tables (``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv`` of that run)
show where the drop comes from:

- The worst nodes are the eight register files, all in the die's corners:
  columns 3 and 7 at the east edge (25.8 and 23.6 mV on VSS), columns 0 and
  4 at the west edge, and the channel between columns 0 and 1 (22.3 mV at
  the latency-levelling buffers there). The middle of the die stays under
  5 mV.
- Each register file draws 8.9 mW in that check: 5.9 mW from its Liberty
  (internal power at the workload) plus the specification's 3 mW, which the
  configuration's ``macro_mw`` adds on top. The eight take 71.3 of the
  126.2 mW.
- At an M7 pitch of 10.8 um only one VSS strap crosses a register file
  (x = 134.46 um for column 3, which spans 133.06 to 141.42 um). Its
  current runs up the macro's one M5 VSS strap, 3 um west along the M6
  straps to that M7 strap, and along the M7 strap to the nearest feed
  point: the M7 segment beside the feed point carries 4.36 mA, the largest
  current of the net.

Method
------

``make grid-study`` (``scripts/grid_study.tcl``) loads a database, optionally
builds a candidate grid on it with ``pdngen``, gives each instance the power
of a sign-off run's ``power/instances.tsv`` (plus 3 mW for each register
file), feeds each net at the chip's M8 crossings of its M7 pins, and runs
OpenROAD's ``analyze_power_grid``. It is a design study; sign-off's ir check
stays the judge.

Its feed points are squares of the strap's width at first. On the routed
block of eco-4 that read VSS 25.83 mV (sign-off 25.8) but VDD 32.48 mV
(sign-off 19.37): the solver's nodes lie every 0.64 um along an M7 strap,
and a 0.544 um square at y = 48.6, 135.0 and 221.4 um held none, so those
rows fed nothing. With feed points 0.66 um tall (``STUDY_SOURCE_HALF=0.33``)
every point holds a node, and the study read VDD 19.36 mV and VSS 25.83 mV,
sign-off's figures to 0.01 mV.

Runs
----

Both on the database of fp-ends at global route (every instance of the
routed block, no wires), with the grid rebuilt by ``pdngen`` from the grid
script named, the power of eco-4's sign-off and feed points 0.66 um tall.
grid-0 rebuilds the committed grid and reads sign-off's figures again.

=======  ==========================  ======  ======  ===========  ===================================
Run      Grid                        VDD     VSS     Feed points  Worst place
=======  ==========================  ======  ======  ===========  ===================================
grid-0   as committed at b003082     2.77%   3.69%   143 / 130    register file of column 3, both
         (M7 pairs every 10.8 um)                                 nets
grid-1   M7 pairs every 5.4 um,      2.39%   2.48%   286 / 260    latency-levelling buffers at
         the rest unchanged                                       (115.5, 17.0) and (16.7, 200.9)
=======  ==========================  ======  ======  ===========  ===================================

Drop in mV at the worst node of each 10 x 10 um bin near the register files
of columns 2 and 3 (VSS, rows y = 190 to 229 um, columns x = 110 to 139
um):

=========  ==============  ==============
Rows       grid-0          grid-1
=========  ==============  ==============
220-229    9.7 15.3 15.3   5.2  8.0  8.0
210-219    8.6 19.3 25.8   4.3 14.5 15.8
200-209    7.6 10.9 11.0   3.7  5.0  5.1
190-199    9.1 11.1 14.0   4.8  8.0  5.0
=========  ==============  ==============

Decision
--------

``flow/pdn.tcl`` puts a pair of M7 straps every 5.4 um. The feed points of
``signoff/scd.toml`` are regenerated from the new floorplan (26 M7 columns
a net), and ``make power-sources`` now fails whenever the committed points
no longer match the floorplan's pins; ``make power-sources-fault`` shows it
failing on one point moved off its strap. The M7 straps take 29% of M7 in
place of 15%; the routed block of eco-4 used 23.6 mm of M7 wiring out of
1,086 mm.

Open: the figure is a study on the old placement. Sign-off reads the new
grid only once a pass is built on it. With it, the worst places are the
clusters of BUFx12 latency-levelling buffers in the channels between the
register files (17.3 mV on VSS, 3.7 mV below the limit).

Reading on the routed block
---------------------------

With the new grid, sign-off of run pass-9 read VSS 2.33% and VDD 1.92%
against 3% (``ninth_pass.rst``), where pass-4's grid had read 3.70% on VSS
(``fourth_pass_signoff.rst``). The IR check counts each register file at
its own Liberty power (5.9 mW at the workload) plus the locked limits' 3
mW, about 8.9 mW a macro, where the specification assumes 3 mW a macro,
so the figure is stricter than the specification asks.
