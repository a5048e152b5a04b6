.. ===========================================================================
.. chase_stages_n4.rst   Chase stage names, kernel fanout and stage balance
.. ===========================================================================

Chase stage names, kernel fanout and stage balance
==================================================

1. Runs
-------

Four commits were taken through ``make global-place NUM_CORES=4
CI_PLACE=1``: synthesis, floorplan, global placement without the
timing-driven and routability passes, scan stitching and the placement
check in both modes. ``make chase-report`` and ``make place-figures`` then
read ``3_3_place_gp.odb`` of each with the committed constraints and
placement parasitics. The runs are named after their commits in the
following table. Because this placement has no repair, its slacks are
lower than those of the timing-driven placement in the record Placement at
four patterns, and the two are not compared.

==========  =======  ==================================================
Run         Commit   RTL
==========  =======  ==================================================
chase-base  e649db3  before this work
chase-a     01a4d6f  stage names, predecoded kernel feeders, tree level
                     6 in stage 2
chase-b     5cee811  flip-position predecode in the kernel, lookups
                     split in quarters, one index prefix step moved
chase-c     ed14e76  sum terms in kernel stage 2, cancellations in
                     stage 9
==========  =======  ==================================================

2. Cause and fix
----------------

Synthesis names a flip-flop after the wire that wins among its aliases,
and an output port or a generate-block alias beat the stage names. The
kernel's third-stage registers took the names of its ``out_*`` ports, the
engine's output registers those of its ``wb_*`` and ``ho_*`` ports, and the
tree's stage 1 and 2 lists those of ``gen_level[*].gen_merge.source_*``. The
kernel's ports are now its ``kstage3_*`` registers, the engine's ports its
``stage10_*`` registers, the magnitude copies one array
``stage7_magnitude_copy``, and the tree lists and ``stage9_row_magnitude``
carry a keep attribute. All 11,290 Chase flip-flops of the chase-a netlist
fall into a stage group.

The registers feeding the kernels drove up to 178 loads because synthesis
spreads copies of each table decode over the index bits. These registers
now hold two 16-way predecodes of each byte, and ``scd_select_decode``
builds each table's one-hot select from them with AND2 kit cells, so a line
drives one inverter, which drives one row or column of 16 gates. The kernel
takes the predecoded S1 and S3 bytes, and the hard engine predecodes its
window syndrome in front of its kernel.

With complete groups, stage 3 was no longer the worst after tree level 6
moved into stage 2, and chase-a showed stage 8 (the magnitude lookups at
the kernel flips) worst at 829.7 ps, with stages 6, 7 and 9 outside the
band. Chase-b gave the lookups predecoded positions from the kernel's third
stage, ended them in stage 8 as ORs of four quarters, and moved one prefix
step of the root index from kernel stage 1 to stage 2. Every stage then
met the band, but stages 6 and 9 had only 24 and 22 ps of margin. Chase-c
moved the bit terms of the position sums into kernel stage 2 and the
cancellation compares into stage 9. Latency, port timing and the model are
unchanged, and the bench and mutant checks pass on every commit.

3. Results
----------

The figures of the four runs are given in the following table. Cells,
flip-flops and area with the register files are from the synthesis log
(``synth_stat.txt``), the rest from the two reports.

================================  ===========  ===========  ===========  ===========
Figure                            chase-base   chase-a      chase-b      chase-c
================================  ===========  ===========  ===========  ===========
Synthesized cells                 102,375      97,979       97,568       98,247
Flip-flops                        18,497       18,757       19,085       19,115
Synthesized area (um2)            15,801.6     15,398.2     15,392.0     15,453.0
Placed cells (no taps or fill)    102,898      98,364       97,952       98,647
Standard-cell area (um2)          14,982.5     14,590.7     14,608.0     14,672.1
SLVT share                        16.6%        16.8%        18.3%        14.8%
core_clk setup WNS, SS (ps)       -111.3       -182.0       -142.9       -125.7
core_clk setup TNS, SS (ps)       -7,001       -22,827      -3,296       -7,505
core_clk hold WNS, FF (ps)        -8.4         -6.2         -6.9         -6.4
Worst Chase stage slack (ps)      -106.5 (3)   +59.1 (8)    +86.0 (7)    +72.3 (2)
Stages outside the 188 ps band    7 of 9       3 of 10      none         none
Kernel feeders over 16 loads      79 of 186    0 of 1,714   0 of 1,714   0 of 1,714
Highest feeder loads              178          14           14           16
================================  ===========  ===========  ===========  ===========

The stage report of chase-c is given below, and both reports of chase-c
are copied in ``reports/chase_n4_chase_stages.rpt`` and
``reports/chase_n4_kernel_fanout.rpt``. Every stage lies within 141.3 ps
of the worst, 47 ps inside the band. The report failed on chase-base (86
misses) and on chase-a (3 misses) and passed on chase-b and chase-c.

.. code-block:: text

   period 941.0 ps, band 188.2 ps (20%), worst stage slack 72.3 ps

   stage    regs  arrival_ps   slack_ps   above_ps  rule
   1        1445       708.4      167.7       95.4  ok
   2        1139       809.9       72.3        0.0  ok
   3        1147       703.4      180.5      108.2  ok
   4        1344       744.4      137.6       65.3  ok
   5        1224       709.5      179.4      107.1  ok
   6        1236       670.9      213.6      141.3  ok
   7        1420       721.5      168.4       96.1  ok
   8         923       721.9      166.8       94.4  ok
   9         943       682.4      208.5      136.2  ok
   10        817       791.4       97.4       25.0  ok
   chase_stages: PASS

The same report of chase-base had no stage 10, and stages 2 and 7 held
only pass-through registers:

.. code-block:: text

   2        1061       310.2      569.8      676.3  MISS  u_core_reset_sync.q$_DFF_PN0_/QN -> u_chase.stage2_valid$_SDFF_PN0_/D
   3        1083       995.3     -106.5        0.0  ok    u_chase.gen_level[6].gen_merge.source_order[4]$_DFF_P_/QN -> u_chase.stage3_lrp_position[10]$_DFF_P_/D
   7         319       317.2      572.0      678.5  MISS  u_core_reset_sync.q$_DFF_PN0_/QN -> u_chase.stage7_valid$_SDFF_PN0_/D

The head of the fanout report of chase-c is given below.

.. code-block:: text

   1714 registers, highest 16 loads, 0 over the limit

    loads  register
       16  u_chase.stage1_lrp_magnitude\[182\]$_DFF_P_
       14  u_chase.stage1_lrp_magnitude\[110\]$_DFF_P_

The die needs no change. By the 54% rule of the floorplan settings, the
15,453.0 um2 of chase-c plus 0.0729 um2 for each of its 19,115 flip-flops
need a core of 31,197 um2, within the 31,417 um2 of the 143.640 um die.
Chase-base needed 31,759 um2 by the same rule, because its Chase engine had
grown since the trial synthesis that set the die.

4. What failed or went unchecked
--------------------------------

The worst setup paths of all four runs lie outside the Chase engine. In
chase-c the worst is the register files' read enable:

.. code-block:: text

   u_store.gen_column[7].u_sram.read_enable_q$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     8  114.0 1810.6  664.6  723.4 ^ _078936_/Y (INVx1_ASAP7_75t_R)
              1451.2  265.2  988.7 ^ u_store.gen_column[0].u_sram.u_regfile/ren_in (fakeregfile_128x64)
                            -125.7   slack (VIOLATED)

Synthesis merges the eight equal ``read_enable_q`` registers of the SRAM
wrappers into one, which then drives all eight macros across the die. The
same endpoint is the worst of chase-base (-111.3 ps). The next paths end at
the toggle table's clock gates in the hard engine (-96.1 ps in chase-c,
-182.0 ps in chase-a), whose logic this work did not change. The spread
between runs follows the placement, which has no repair in this mode.

The fanout report counts the tree's stage 1 and 2 lists, which now carry
stage names and match its pattern for least-reliable-position registers,
although they do not feed the kernels. The highest of them drives 16 loads.
The hard engine's kernel takes its predecodes straight from the window
syndrome register, which the report does not count.

The function checks (``signoff run signoff/scd.toml --only
lock,design,bench,mutants``) passed on 01a4d6f, 5cee811 and ed14e76, each
with 27 of 30 mutants caught over all modules and 15 of 20 in control
logic. The eight survivors of ed14e76 are given in the following table.
Three hold a register file's read enable high, three lie in the hard
engine's window, and two keep a Chase clock gate from opening during
reset. None of them lies in logic that this work changed.

======  ========  =====================================================
Number  Draw      Change
======  ========  =====================================================
6       all       ``own_slot`` inverted in ``own_slot & ~chase_here``,
                  window bank 5, row 14
25      all       ``read_enable_q`` of SRAM 0 stuck at 1
28      all       ``rst_n`` stuck at 1 in the stage 9 clock gate enable
91      control   ``read_enable_q`` of SRAM 7 stuck at 1
92      control   ``read_enable`` of SRAM 0 stuck at 1 in its reset branch
93      control   ``~rst_n`` stuck at 1 in the enable of kernel 1's first
                  clock gate
98      control   ``own_in_bank`` of window bank 5 stuck at 0
103     control   ``own_row == 4'(r)`` stuck at 0, window bank 3, row 10
======  ========  =====================================================

The draw of 01a4d6f held a survivor in the stage 8 lookup's position
select, whose expression the later commits replaced.

On the chase-c database the placement check passed in both modes, the
floorplan and scan check held every rule with all 19,101 scan flops on a
chain, and ``signoff run --early`` passed ``placement``, ``exceptions``,
``constrained`` and ``sdc``. The floorplan check's fault case was not run
again. Coverage and gate-level simulation were not run, and neither were
timing-driven placement, detailed placement, the clock tree or routing on
these databases.

5. After the freeze
-------------------

The merged read enable stays in the frozen RTL, which is that of ed14e76.
It is not among the misses after routing in run fp-ends, where its paths
to the register files keep at least 0.34 ns of slack at SS. A keep
attribute on the register, tried in a synthesis of the working tree, did
not stop the merge (one flop left).

The eight survivors above are those of the frozen RTL: 8 of 50 survive
while both bars are met (27 of 30, 15 of 20, run ci-966d208, and the same
eight in a mutants run of db84b17). The mutants check simulates a
flattened netlist, so a bench check can only observe the ports, and none
of the eight changes a port in any cycle. A comparison of every
``dec_out_*`` and APB output, cycle by cycle, of each mutant against the
unmutated netlist over the twelve bench runs and three random start
states found no difference (the caught mutant 2 differed as a control).

* Three (6, 98, 103) lose the hard engine's own-slot update, which no
  later visit reads, since a codeword is not visited after its second pass
  and its first pass never applies (``hard_first_pass``).
* Three (25, 91, 92) hold a register file's read enable high, so the macro
  reloads the word at an address that only moves on a read, and the word
  is taken only in the cycle after a read.
* Two (28, 93) remove the reset term of a Chase clock gate's enable, whose
  group holds only data without a reset behind a valid flag that is reset
  on the free clock.

No specified behaviour at a port tells these apart, so no better test
exists for them. The check's own equivalence proofs ran out of time on all
eight, so they stay counted as survivors.
