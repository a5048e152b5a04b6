.. ===========================================================================
.. output_fence.rst   decoded-output registers fenced beside their pins
.. ===========================================================================

Output registers beside their pins
==================================

1. Runs
-------

Both attempts ran at three and four threads in ``/var/cache/lead-fence``
beside pass-7, on the synthesis and placement of a working-tree build
(``/var/cache/scd-build``, with the strip scan order and the flow of
e085d17 short of its clock leaf move), through the clock tree stage with
the flow files of ece4721. The reference is that build's own
``3_place.odb`` and ``4_cts.odb``, with no fence. The chains of attempt 2
were stitched again at the tree in the nearest-flop order, and those of
the reference in the strip order, so the hold buffer counts below differ
by that too.

Attempt 1 wrote an exclusive region along the east edge of the core at the
floorplan, in ``flow/scan_swap.tcl`` after the flop swap (a region written
by the pin script lost its members, since the swap makes new instances).
Global placement then diverged (GPL-0305, an invalid step length): it
counted 1,756.9 um2 of fixed cells into the 335.7 um2 region and took a
target density of -0.01 there. A region written before global placement
cannot be used with this placer.

Attempt 2 writes the same region after global placement, in the first pass
of ``flow/scan_stitch.tcl`` (``flow/output_fence.tcl``), and puts each
register beside its pin for the legalizer. Every later legalization keeps
the registers inside it, and no other cell enters it. The registers are
found by following each ``dec_out_*`` pin back through at most three cells
of logic (``dec_out_valid`` leaves through a NOR2). A first run of it also
took the core reset synchronizer, which gates ``dec_out_valid`` and drives
the reset of the whole core; the output paths then lost 120 ps, and the
synchronizer is now left out.

2. Results
----------

The region is 2.16 um wide (139.320 to 141.480 um) and spans the pins from
37.164 to 192.588 um. It holds 66 registers (64 data bits, the start of
block flag and the valid flag). The following table gives the clock tree
stage at SS with placement parasitics, from ``make clock-ports`` and a
report of the output paths.

===================================  =============  ==============
Figure                               No fence       Attempt 2
===================================  =============  ==============
Register to pin, median (um)         30.2           3.7
Register to pin, largest (um)        152.1          152.1
                                     (the reset     (the reset
                                     synchronizer)  synchronizer)
Worst setup slack at a dec_out pin   +222.2 ps      +250.6 ps
Worst hold slack at a dec_out pin    +61.5 ps       +52.3 ps
Worst setup slack at the registers'  +428.5 ps      +396.6 ps
D pins
dec_out registers' clock spread      22.3 ps        16.4 ps
Core port registers' spread          35.0 ps        30.0 ps
Hold buffers at the tree             8,319          7,346
===================================  =============  ==============

The worst output path in both runs starts at the core reset synchronizer
and leaves through the NOR2 of ``dec_out_valid``. The wire that the output
paths lose is now on the paths into the registers, which keep about 400
ps of slack. The port skew that sign-off judges is the core port
registers' spread against 47.05 ps.

3. Not checked
--------------

Global and detailed routing, the ECO and sign-off were not run with the
fence. The fence is in the flow from this record's commit, and the next
full pass is its first routed run.
