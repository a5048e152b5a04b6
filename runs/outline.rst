.. ===========================================================================
.. outline.rst   outline from the scan-inserted synthesis
.. ===========================================================================

Outline and SRAM rows from the first scan-inserted synthesis
============================================================

1. Cause
--------

The plan's first estimate of the outline, about 121 um by 194 um, rested on
roughly 10,000 um2 of cells. The synthesis at eight patterns gave 14,594 um2 of
cells before scan, so the outline was derived again from that netlist.

2. Derivation
-------------

Scan replaces 16,291 DFFHQNx1 (0.2916 um2) by SDFHx1 (0.3645 um2), which adds
1,188 um2. Taps and end caps add 116 um2, and the eight register files
2,201 um2. Cells, taps and macros together take 18,100 um2, so 54% needs a core
of 33,500 um2. With a core margin of 2.16 um (eight rows) on every side and a
height of exactly 1.6 times the width, the die is 148.200 um by 237.120 um and
the core 143.856 um by 232.740 um.

The core is then wide enough for each band of four register files to stand in
one row turned R90 (north) or R270 (south), 4 x 33.6 um = 134.4 um with 3.2 um
between macros, so every pin edge faces the engine with a 6.48 um channel
along it. At the first estimate's width of 117 um of core the four macros of a
band would not have fitted in one row.

3. Results
----------

The outline before and after is compared in the following table. The
utilisation is that of ``check_floorplan.tcl`` on the floorplan after the scan
swap and tap insertion.

==========================  ================  ==================
Figure                      First estimate    Derived
==========================  ================  ==================
Die (um)                    121 x 194         148.200 x 237.120
Core area (um2)             22,700            33,481
Cells, taps, macros (um2)   12,250            18,150
Utilisation                 54%               54.2%
SRAM band depth (um)        -                 8.36 + 6.48
==========================  ================  ==================

The flow's own report agrees:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 148.200 237.120 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 146.016 234.900 ) um
   Design area 18154 um^2 54% utilization.

4. Notes
--------

Turned R90 or R270, a register file's M4 supply rails run north to south,
parallel to the M5 straps. They are met by the core's M6 straps through
stacked vias, 44 to 88 for each net and macro. The first floorplan run placed
the macros with ``place_macro``, which rejected the turned north row as outside
the core (MPL-0034), so the script sets orientation and corner in the database
directly.

The outline follows the eight-pattern netlist. A smaller pattern count, or RTL
that changes the cell area by more than a few percent, moves the utilisation
out of the 52% to 56% that ``check_floorplan.tcl`` accepts, and the outline is
derived again.

5. Re-derived at four patterns
------------------------------

With four patterns the design is smaller, so the outline was derived again
from the synthesis of commit e511de3 (run folder ``build/run-n4``). The
cells and macros take 15,802 um2, and the scan swap of 18,497 flip-flops
adds 1,348 um2, so 54% needs a core of about 31,400 um2, and the die is
143.640 um by 229.824 um. The four turned register files of a band then
fill all but 4.9 um of the 139.32 um core width, so they stand 1.63 um
apart, and the rows' halo beside them is 0.81 um (``MACRO_ROWS_HALO_X``).
The flow reports:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 143.640 229.824 ) um
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 141.480 227.610 ) um
   [INFO IFP-0102] Core area:                        31409.694 um^2
   Design area 17302 um^2 55% utilization.

The 55% is read after the scan swap, taps and end caps, which the 54%
target counts as well. The IR check's feed points in ``signoff/scd.toml``
were written for the eight-pattern die and are not yet regenerated for this
one (``scripts/power_sources.tcl``).

6. At the RTL freeze
--------------------

The outline stays at 143.640 um by 229.824 um, exactly 1.6 times as tall
as wide. The scan-inserted synthesis of the frozen RTL (966d208, whose RTL
is that of ed14e76) has 15,453.0 um2 of cells and register files and
19,115 flops, each of which grows by 0.0729 um2 as a scan flop, so
16,846.5 um2 at 54% starting utilization asks for a core of 31,197 um2
and a die 143.15 um wide. The width was set at 143.640 um while the
register files stood turned in rows of four along the core's width
(section 5), and it is kept. The register files of the floorplan of
bf3240b (specification, section 8.2) need no more than this, and its
utilization at the floorplan is 54.2%, taps and end caps included (run
ci-6897cc3).
