.. ===========================================================================
.. trial_synthesis.rst   trial synthesis at four and eight patterns
.. ===========================================================================

Trial synthesis at four and eight patterns
==========================================

1. Run
------

The block was synthesised flat with ``make synth`` at ``NUM_PATTERNS`` 4 and 8,
on the slow-corner Liberty of the LVT, RVT and SLVT flavours, with the ABC delay
target at the 941 ps core period, no adder map and the ``-noabc`` generic pass.
The plan expected about 56,000 cells at four patterns and 69,000 at eight.

2. Failures before the first netlist
------------------------------------

The first run stopped in the memory check of the flow:

.. code-block:: text

   - Largest single memory instance: 4352 bits (module scd_top)
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The inferred memories are the kernels' constant field tables (256 entries of 8
and 17 bits), which map to logic, so the limit was raised to 8192 bits.

The second run stopped in the SystemVerilog front end:

.. code-block:: text

   rtl/scd_chase_engine.sv:140:5: error: unroll limit of 4000 exhausted [--unroll-limit=]

The flow passes ``--unroll-limit=100000`` to slang. Other tools that read the RTL
through slang with its default limit can stop at the same loop.

3. Results
----------

The cell counts of ``synth_stat.txt`` are given in the following table.

=========================  ==========  ==========
Figure                     N = 4       N = 8
=========================  ==========  ==========
Cells                      86,975      114,373
Flops                      15,714      16,303
Buffers                    7,159       10,739
Inverters                  12,299      13,509
Clock gates                382         390
Other logic cells          51,411      73,422
Cell area (um2)            11,675.7    14,594.4
Macro area (um2)           2,201.5     2,201.5
SLVT share                 21.7%       19.3%
Synthesis time             9 min       13 min
=========================  ==========  ==========

Both counts lie well above the planned 50,000 placed cells, and scan, the
clock tree and repair add to them. The flop count barely moves with the
pattern count, because the 96-slot syndrome window and the store's pin
registers hold most of the flops.

4. Unchecked
------------

The two runs read the RTL while it was still changing, about 40 minutes
apart. Both counts are to be repeated on one committed RTL before the pattern
count is fixed.

5. Repeat on one committed RTL
------------------------------

Both counts were repeated on commit b904823, the RTL with the ten-stage
Chase engine, with the same flow settings (``make synth`` at
``NUM_PATTERNS`` 4 and 8, work folders ``build/run-n4`` and
``build/run-n8``). The results are given in the following table.

=========================  ==========  ==========
Figure                     N = 4       N = 8
=========================  ==========  ==========
Cells                      101,510     137,220
Flops                      18,483      20,403
Area with macros (um2)     15,609.5    19,671.8
Synthesis time             10.5 min    15.3 min
=========================  ==========  ==========

The ten-stage engine added about 2,800 flip-flops of carried signs and
magnitudes and a third more engine logic than the first version. Four
patterns stay the nearest to the planned 50,000 cells, so the design uses
four, and the specification (section 7) corrects the planned size. The next
commit, e511de3, which changed only the hard engine, synthesised to 102,375
cells, 18,497 flops and 15,801.6 um2 at four patterns, with 8,913 buffers
and 16.7% of the cells SLVT.
