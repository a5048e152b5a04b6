.. ===========================================================================
.. clock_study.rst   clock gates cloned by region, against the levelled tree
.. ===========================================================================

Clock tree study: clock gates cloned by region
==============================================

1. Runs
-------

All trees below were built on one placement, the ``3_place.odb`` of the
main build of 22 December in ``/var/cache/scd-build`` (placed at 20:25,
before e1c731d).

* current: the committed flow, ``4_cts.odb`` of that build (log
  ``4_1_cts.log``), with the scan chain walk from before e1c731d.
* base: the committed flow once more from the same placement, started at
  22:16 with the flow files of b765a0f, so with the chain walk of e1c731d.
  The two trees are the same and differ in scan order and what follows
  from it, and base is the fair reference for the study runs.
* study-a: the clock gates cloned by region before the tree
  (``flow/clock_study.tcl``), the builder with the committed arguments, and
  the levelling chains aimed at the latest group's mean arrival
  (``flow/clock_repair_study.tcl``, ``flow/clock_balance_study.tcl``).
* study-b: as study-a, but the builder with its insertion delay on (no
  ``-no_insertion_delay``), and the levelling aimed at the group mean below
  which 99% of the sinks lie.

study-a was started at 21:00, while e1c731d was being committed at 21:01.
Its chains show 87 hops over 40 um, exactly as study-b (started at 21:22)
does on the same clones, so both took the new chain walk.

Every run used ``NUM_CORES=4`` in its own home under
``/var/cache/scd-clock`` (``flow_base``, ``flow``, ``flow_delay``), with
``do-cts`` and, for the study runs, ``do-5_1_grt``. The study runs added
these settings to the ORFS call of the project:

.. code-block:: text

   PRE_CTS_TCL=/work/main/flow/clock_study.tcl
   POST_CTS_TCL=/work/main/flow/clock_repair_study.tcl
   study-b only:
   SCD_BALANCE_QUANTILE=0.99
   "CTS_ARGS=-sink_clustering_enable -repair_clock_nets
             -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}"

Figures at the tree stage were read by one script on each ``4_cts.odb``
with its own ``4_cts.sdc``, both corners loaded and parasitics estimated
from placement. Latency is the clock arrival at every core clock register
pin (flops and register files, 19,082 pins) at SS. Skew is
``report_clock_skew`` for core_clk. Clock power is the ``Clock`` row of
``report_power -corner`` with the default activity.

2. Where the latency goes
-------------------------

The latest groups of the committed tree are the Chase stage gates and the
capture gate. Each is a single ICGx1 near the middle of the core, driving
between 520 and 1,444 flops spread over about 110 by 225 um. The builder
hangs a tree of three to five levels behind it (``Path depth 4 - 5`` for
the Chase stages, average sink wire 131 to 139 um). The following table
splits their latency at SS in the current tree into the shared tree up to
the gate's clock pin, the gate itself and the gated tree below it (mean and
latest flop). Base gives the same figures for the Chase gates, and 559.8 ps
for the capture gate's latest flop.

=============================  =====  =======  =====  ==========  ========
Group (gate)                   Flops  To gate  Gate   Below gate  Latest
                                      (ps)     (ps)   mean/max    (ps)
                                                      (ps)
=============================  =====  =======  =====  ==========  ========
u_chase.u_gate_stage3          1,146  308.1    31.1   219 / 244   583.3
u_store.u_capture_gate           520  308.8    28.0   211 / 243   580.0
u_chase.u_gate_stage6          1,086  308.0    29.4   217 / 241   578.0
u_chase.u_gate_stage1          1,444  305.8    29.7   217 / 241   576.3
u_chase.u_gate_stage4          1,343  308.0    30.2   220 / 228   566.1
=============================  =====  =======  =====  ==========  ========

About 53% of the latest latency lies in the shared tree, 5% in the gate and
42% below the gate. A 16-flop gate ends 55 to 60 ps below its gate, so the
large groups arrive 150 to 175 ps after the small ones, and the levelling
delays all but these groups to 510 ps with 2,749 BUFx2 (1,994, 608 and 147
in its three rounds). The flops of the Chase groups then end 30 to 70 ps
above that target and set the insertion delay of 583 ps.

3. Idea
-------

The gated fan-out is moved into the shared tree. Every core clock gate
whose flops span more than 60 um (width plus height) or number more than
128 is cloned: its flops are split at the median of the longer side until
each part meets both limits (parts below 48 flops are not split), and every
part after the first gets a copy of the gate on the same clock, enable and
test pins. Each gate and clone is placed at the centre of its flops. On this
placement 27 of the 386 core gates split, adding 250 clones (up to 25 gates
on one enable, Chase stages 2 and 4). The enable of a split gate now runs to
every region, so design repair is run once before the tree (162 buffers in
30 nets). A first attempt without that step, with finer regions (440
clones), read -1,259 ps at a clone's enable pin after the tree.

Every group then sits one gate and two or three levels below the shared
tree, and the levelling aims at the latest group's mean instead of a fixed
510 ps (474 ps in study-a). The study files change nothing else. The clock
wires are estimated on M5 and M6 as in the committed ``flow/rc.tcl``, and
the scan chains are stitched again by clock group, now by clone.

4. Results at the tree stage
----------------------------

The following table gives the four trees after the clock tree stage, with
its setup and hold repair. Times are in ps unless marked.

============================  ============  ============  ============  ============
Figure                        current       base          study-a       study-b
============================  ============  ============  ============  ============
Latency at SS, min to max     487.1-583.3   487.0-583.3   451.0-483.9   402.6-547.1
Latency, 1% to 99%            491.9-573.5   491.9-569.3   454.3-475.7   413.0-437.1
Median latency                530.8         530.8         464.6         423.3
Setup skew (SS)               266.4         266.4         191.9         214.6
Hold skew (FF)                -124.6        -111.2        -81.0         -182.4
Clock gates                   386           386           636           636
Tree buffers (clkbuf)         3,064         3,064         3,249         3,216
Levelling target              510           510           474           433
Levelling buffers             2,749         2,749         2,041         510
Hold endpoints found          5,780         5,846         3,094         2,934
Hold buffers inserted         8,319         8,385         5,044         8,387
Worst setup, SS               -9.76         -40.14        +14.27        +16.87
Setup TNS                     -17.10        -50.90        0             0
Worst hold, FF                -1.15         -1.15         +2.66         +3.97
Worst hold, SS                -5.19         -5.19         +11.97        +11.99
Scan hops over 40 um          380           104           87            87
Chain ends moved              18            14            0             0
Clock switching, SS           9.125 mW      9.135 mW      9.122 mW      8.650 mW
Clock total, SS               25.62 mW      25.63 mW      25.19 mW      22.97 mW
Clock switching, FF           15.12 mW      15.13 mW      15.18 mW      14.36 mW
Stage time                    19.5 min (8)  30.2 min      17.6 min      27.2 min
============================  ============  ============  ============  ============

Stage times are wall-clock with four threads (eight for current), with up to
two of these runs and the main pass on the machine at once, so they compare
poorly. The APB clock was left alone, and its setup skew reads 112.2 ps in
base and 112.3 ps in study-a.

In study-a the shared tree grew by 10 to 20 ps with the extra sinks (318 to
329 ps to the gate in its latest groups), and the part below the gate fell
from about 220 ps to 55 to 85 ps. The shared path is now about two thirds
of the latency, against half in base. Its latest
groups are small gates whose chain overshot (a four-flop ``u_state_gate``
at 483.3 ps: 324.5 ps to the chain, 74.8 ps of chain, 30.0 ps gate, 53.9 ps
below) and the largest regions (stage 10, region 10: 318.4, 44.4, 29.4 and
77.9 ps mean below the gate).

Study-b lets the builder put the gates on a tree of their own and balance
the ungated flops against it (``Clock net "core_clk" for macros has 636
sinks``, ``core_clk_regs`` 449 sinks). Before levelling, its flops spread
from 365 to 447 ps, and it needs only 510 levelling buffers. Its hold
repair, however, added 8,387 buffers for 2,934 endpoints. The register file
``u_store.gen_column[1].u_sram.u_regfile/rclk`` ends at 547.1 ps, and
``u_store.gen_column[1].u_sram.write_enable_q``, moved 59.8 um to a leaf of
the ungated tree, at 366.5 ps. The register file hanging in
``flow/clock_repair.tcl`` was written for a tree without the builder's own
split and does not suit it. A first study-b run with the levelling aimed at
the latest group took 547 ps as its target, the arrival of that register
file's pin, and was stopped.

5. Results at global routing
----------------------------

Both study runs finished global routing with 0 overflow. Base was not
routed for lack of time, and run pass-7 (``/var/cache/scd-pass7``) was
placed again with the chain walk of e1c731d, so its placement differs from
the one studied here (detailed placement HPWL 597,374 um against
624,534 um) and its tree-stage figures differ from base (2,734 levelling
buffers, 8,235 hold buffers, setup -56.71 ps, hold +0.94 ps). Its figures
are given for reference only. The flow's own figures at the end of the
stage (global-route parasitics, worst over both corners) are given in the
following table.

============================  ============  ============  ============
Figure                        pass-7        study-a       study-b
                              (note)
============================  ============  ============  ============
Overflow                      0             0             0
Wire length (um)              976,457       982,107       986,827
Levelling buffers             2,734         2,041         510
Hold endpoints found          6,292         5,031         4,416
Hold buffers inserted         6,049         4,923         4,261
Hold buffers, both stages     14,284        9,967         12,648
Worst setup                   +19.60        +28.34        +30.13
Worst hold                    +2.77         +8.17         +11.12
Setup skew                    272.9         195.2         201.0
Hold skew                     178.6         140.2         191.7
Slew misses                   0             0             1
Clock switching, SS           9.69 mW       9.71 mW       9.13 mW
Clock total, SS               26.2 mW       25.8 mW       23.5 mW
Clock switching, FF           16.0 mW       16.1 mW       15.1 mW
Cell area (um2)               19,196        18,967        19,024
Stage time                    60.7 min (8)  71.1 min      59.0 min
============================  ============  ============  ============

Note: pass-7 was placed again and is not on the studied placement.

On study-a's ``5_1_grt.odb`` with placement parasitics, the latency runs
from 451.0 to 490.0 ps at SS, setup reads +14.26 ps at SS, hold +5.24 ps at
FF and +16.47 ps at SS, and the clock switches 9.139 mW at SS.

6. Assessment
-------------

Against base on the same placement, study-a is better on every timing and
buffer figure of the tree stage. The insertion delay at SS falls from
583.3 to 483.9 ps (median from 530.8 to 464.6 ps), the spread of the flops'
latency from 96 to 33 ps, the setup skew from 266 to 192 ps, the levelling
buffers from 2,749 to 2,041 and the hold buffers from 8,385 to 5,044.
Setup at SS goes from -40.14 to +14.27 ps, hold at FF from -1.15 to
+2.66 ps, and no scan chain end has to be moved. At global routing it also
ends ahead of pass-7, with 4,923 hold buffers against 6,049 (9,967 against
14,284 over both stages), setup +28.34 against +19.60 ps and 230 um2 less
cell area, though on another placement.

It is not better on all counts. The clock network's switching power is
unchanged within rounding (9.122 against 9.135 mW at SS, 15.18 against
15.13 mW at FF on the tree, 9.71 against 9.69 mW at SS after global
routing against pass-7), so the shorter insertion delay buys no clock power
at the default activity. The clock's total power at SS falls by 1.7% on the
tree. The block gains 250 clock gates, 185 tree buffers and 162 enable
buffers, enables with up to 25 gates each, and 0.6% of wire at global
routing.

Study-b reaches the lowest insertion delay and clock power (8.65 mW of
switching at SS) with only 510 levelling buffers, but its register file
hanging costs more hold buffers than base at the tree stage (8,387) and its
latest pin is 547 ps, so it is not better as it stands.

Study-a is better by the measures that decide a tree (insertion delay,
skew, hold buffers, worst setup and hold slack) and equal in clock power,
so it is adopted for the next full pass, with the committed builder
arguments. pass-7 was already past its clock tree when the study ended and
carries the levelled tree. The study files are kept as they ran; three
small edits made after study-a's run (the ungated-net trace, the quantile
option and a renamed local variable) were not run again, and the
equivalence of the cloned gates is to be checked in that pass.

7. Not checked
--------------

* Detailed routing, the ECO and sign-off were not run on either study
  tree, so the port skew, pulse width, clock slew at TT and IR drop of
  sign-off are not known. Fewer levelling buffers should ease the worst
  VSS drop, which sat on a levelling buffer in pass-6, but that was not
  measured.
* Base was not taken through global routing, so at that stage study-a is
  compared only with pass-7 on another placement.
* Clock power was read with the default activity only, not at the
  workload.
* The clones change the netlist (636 core gates for 386). No equivalence
  check was run, and the scan rules and placed-design checks of the
  project were not run on the study databases.
* No enable pin read below +26.2 ps at SS after the tree in study-a, but
  the clock gating checks after routing were not looked at.
* Study-b's register file and upper-net hanging was not reworked, so
  whether the builder's insertion delay can beat study-a is still open.

8. Merged into the flow
-----------------------

Study-a's files are merged into the flow: ``flow/clock_gates.tcl`` (the
gate cloning, as ``PRE_CTS_TCL``), and the study's repair and levelling
scripts in place of ``flow/clock_repair.tcl`` and
``flow/clock_balance.tcl``, with the edits named above. The merged flow was
run through the clock tree stage at four threads on pass-7's own
placement (``3_place.odb`` of 1e2bbab), beside pass-7's detailed routing.
The following table compares it with pass-7's levelled tree on the same
placement, at SS with placement parasitics.

============================  ============  ============
Figure                        pass-7        merged flow
============================  ============  ============
Clock gates                   386           636
Levelling target              510           469
Levelling buffers             2,734         1,823
Latency, middle, min to max   (note)        415.7-454.2
Hold endpoints found          5,853         2,776
Hold buffers inserted         8,235         4,407
Worst hold after repair       +0.94         +3.36
Worst setup after repair      -56.71        -39.32
Chain ends moved              16            0
Core port registers' spread   (note)        31.7
Register pins on upper nets   1 (moved)     0
============================  ============  ============

Note: pass-7's tree was not read by ``make clock-ports``; on the earlier
working-tree build with the same levelled tree the middle latency ran from
451.5 to 549.6 ps and the port registers' spread was 35.0 ps. The worst
setup after the tree is on scan inputs in both runs (a chain head at
``u_chase.stage2_magnitude[122]/SI`` in the merged flow), which the flow
times at the core clock with the scan enable free.
