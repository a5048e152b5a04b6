.. ===========================================================================
.. eco11.rst   eco11, first functional ECO of release 1.1
.. ===========================================================================

Run eco11: release 1.1 as a functional ECO on pass-9's block
============================================================

1. Run
------

eco11 is the first run of the functional ECO of release 1.1 (visit
schedule with the late pass, specification section 3.6) on release 1.0's
final block. Its input is pass-9's ``6_final.odb``, built at f5436f8, whose
build inputs are those of release 1.0 (7afca40). The steps were run by hand
in ``/var/cache/scd-eco11`` with the scripts of 0c45b73, one after
another, in the order that ``make eco-function`` runs them, with four
threads. A check
run of 60eb348 (rel-10) was stopped to give the detailed router the
machine's memory.

2. Patch
--------

``make eco-synth`` took the patched RTL (``eco/schedule_1_1.patch``)
through the same synthesis as release 1.0 in 24 s of Yosys time.
``scripts/eco_cones.py`` compared the two netlists by random simulation
(32,768 patterns) at 40,702 endpoints and found the following nine
changed, which are the registers and the clock gate enable that the patch
touches:

* ``u_hard.apply_valid`` (condition 6 folded into the apply stage);
* ``u_hard.visit_valid``, ``visit_bank[2:0]`` and ``visit_tag[2:0]``
  (the odd-beat visit of n-88);
* the enable of ``u_hard.u_visit_gate``.

``visit_row`` keeps its logic, since 88 and 8 leave the same remainder
modulo 16. No register was added or removed. The first trial kept released
nets by name alone and stopped on a net that the flow had renamed
(``_078851_``); the patch now keeps only nets that the routed netlist
still has, and takes the rest of each cone from the new netlist.

=========================================  ============
Figure                                     Value
=========================================  ============
New cells of the patch                     130
Endpoint pins moved                        9
Gates of the old cones removed             51
Hold buffers added by the repair           4 (margin 5 ps)
Setup repair                               none needed
Cells moved or resized                     0
Nets touched                               281
Other wires changed by global routing      0
Patch, repair and global routing           3 min 32 s, 4.7 GB peak
=========================================  ============

Before the patch the session read setup +16.65 ps and hold +3.81 ps on
the extracted block, as pass-9's sign-off did. A first trial of the repair
let the legalizer move one reconnected register (cells moved 1); the
legalizer now holds every cell whose master is unchanged, and the run
above moved none.

3. Detailed routing
-------------------

The router routed the 281 touched nets with the other 112,437 wires held
fixed. Its first two iterations swept the whole die (26.0 and 26.9 min,
39.8 GB peak), and the later ones took under a minute each, as the
following table gives.

=========  ==========  ============
Iteration  Time        Violations
=========  ==========  ============
0          26.0 min    1,203
1          26.9 min    74
2          0.8 min     63
3          0.9 min     34
4          0.5 min     26
5          0.7 min     24
6          0.6 min     24
=========  ==========  ============

The last iterations left 24 violations on M2 and M3, 16 shorts, 6
end-of-line keep-outs, one end-of-line and one spacing, unchanged from
iteration 5 to 6. The run was stopped there, so no routed database, shape
check, after-table, GDS or sign-off exists for it.

4. Cause and next step
----------------------

The violations stay because the wires they meet are held fixed: the
router may only move the touched nets, and a short between a new cell's
pin and a held wire has no way out. eco-route-3, with 12 touched nets,
cleared its 9 violations in one more iteration. The next run must let the
router move the nets of any violation that remains after a few
iterations: take them from the router's DRC report, release their wires,
add them to the touched nets and route again. Each new routing session
sweeps the die twice again (about 53 min on this block), so that round
belongs in the same session where the router allows it.

5. Run eco11b: neighbours free to move
--------------------------------------

eco11b repeated the detailed routing from eco11's global route with
``ECO_ROUTE_HOLD_WIRES=0`` (324ad81), so that the router could move other
nets' wires around the new pins. It routed clean, as the following table
gives, in 62.6 min at 35.6 GB peak.

=========  ==========  ============
Iteration  Time        Violations
=========  ==========  ============
0          24.9 min    1,203
1          21.6 min    74
2          0.6 min     63
3          0.6 min     0
=========  ==========  ============

No touched net was left without wire. The router moved the wires of 46
other nets and kept the other 112,391 wires entry by entry; those 46 nets
count as rerouted and were added to the shape check's windows.

The windowed shape check then drew three windows of together 20,646 um2,
62.5% of the die, because the touched nets include long ones whose boxes
merge. Four minutes in, the run's memory guard stopped it when the
machine's free memory fell below 3 GB. The routed database
(``5_route_routed.odb`` of variant r11) is kept, but no output database,
after-table, GDS or sign-off exists yet. The check has to be cut into
tiles of bounded area, checked one after another, or into windows around
each wire segment rather than each net's box.

6. Not run
----------

The after-table, the final report, the GDS, the hand-off views and
``signoff run signoff/scd_eco.toml`` were not run on this block, and the
shape check did not finish (section 5). The goals of ``signoff/scd_eco.toml`` (cells added at most 200,
nets rerouted at most 400) and its ``[frozen]`` exceptions (the 51 removed
gates) were set from this run's patch before any sign-off of release 1.1.
