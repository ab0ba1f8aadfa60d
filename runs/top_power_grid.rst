Top power grid, static drop, grid vias and keep-outs
====================================================

Layout run 19 left the top's static drop at 7.39% on VDD and 6.71% on VSS
against its 2% share, 48,586 V6 spacing markers in the grid's stacked vias,
and a floorplan check that found one row and 281 cells in a macro keep-out
(record Top sign-off, first whole pass, section What stays open). This record
covers the grid's new sizing, the cut pitch of the channel stacks and the
keep-out finding. The derivation is in the specification, section Power and IR
drop.

Cause of the drop
-----------------

The drop analysis draws each engine's 103 mA at one node, which it joins to
the middle of each of the engine's twenty M6 straps of a rail, a line at
x = 120.96 um. The grid therefore has to carry every engine's whole current
sideways to that line. The only horizontal layer above the engines is M8,
whose straps of 1.6 um at a pitch of 20 um have 5.0 ohm/sq for each rail,
because the check takes 0.401 ohm/sq for M8 and M9, as for M7 (its run script
``ir/VDD.tcl``). The voltage files of run B show it::

   VDD  engine node 7.39% u_eng3 (121.0, 427.0)   worst cell 4.77% load_slew2703 (123.4, 856.7)
   VSS  engine node 6.71% u_eng0 (121.0, 63.7)    worst cell 4.92% FILLER_33_2250 (122.6, 10.3)

Cells more than 40 um from the middle line read at most 1.9% and 2.1%. About
33 mV of the VDD drop lies in the mesh up to the line, and the rest along the
M6 straps: each carries 5.1 mA from its middle to the nearest VDD strap on M7,
2.7 um away at 1.32 ohm for each um, which is 14 mV, and V6 adds 1.5 mV. The
layout program's own drop analysis reads 1.33% and 1.56% on the same layout,
about what the mesh gives with each engine's current spread over its outline.
Sign-off runs its analysis in OpenROAD, so every grid below was judged in
OpenROAD by a script of the same node model, which gives run B's 7.38% and
6.70% on its layout.

Grid
----

The grid was sized on the floorplan with only the engines drawing current
(71.9 mW each) and sign-off's resistances and bump model.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - run 19: M8 and M9 1.6 um at 20 um
     - 7.38%
     - 6.70%
   * - M8 and M9 2.0 um at 8 um
     - 3.53%
     - 3.08%
   * - as above, M7 pattern moved to put a pair on the middle line
     - 2.35%
     - 2.34%
   * - M8 and M9 2.0 um at 6 um, M7 moved
     - 1.72%
     - 1.76%
   * - M8 and M9 2.0 um at 6 um, M7 of run 19 and one more pair on the line
     - 1.52%
     - 1.68%

The last row is the committed grid (``flow/ibc_top/pdn.tcl``): M8 and M9
straps of 2 um, the widest that the kit allows, at the 1 um spacing that wide
straps need, so each rail takes a third of each layer. The bump columns now
stand 10 um either side of the middle line, and each pad feeds all of its
rail's M9 straps that lie under it (``scripts/bump_sources.py``), 1,080 points
for VDD and 1,008 for VSS. Every engine's M6 straps meet all 21 M7 straps of
their rail (3,360 via arrays for each rail). The stacks from M2 to M7 got
``-cut_pitch 0.078``, so their V6 cuts stand 46 nm apart instead of 34.

Layout
------

``make layout LEVEL=ibc_top OUT=build/s3_power`` was tried twice from a clone
of the repository, since other files of the top were being edited in the
checkout at the time.

* At commit ``24c942b`` the clock tree step stopped in
  ``flow/ibc_top/cts_post.tcl`` (``clock_balance::run``, a domain error), on
  the netlist with the second MBIST status stage. That is outside the grid.
* At run 19's commit ``91720de`` with the grid, global routing overflowed
  (151% in the tightest area, at the west channel). Its placement differs
  from run 19's, and global routing of that placement failed with run 19's
  own grid too, while run 19's placement routed with either grid (3,506 and
  3,039 tracks over capacity, all with free tracks).

The layout judged here is therefore run 19's clock tree database with the new
grid. The old grid was ripped up, the grid script run again, and the flow's
route and finish steps run on it (``build/s3_power``). Global routing ended
with 3,449 tracks over capacity, all with free tracks, and detailed routing
with 0 violations. The lines are in ``tools/logs/top_power_grid.txt``.

Results
-------

Sign-off ran ``--only power,ir`` on ``build/s3_power`` in both workloads
(``build/s3_power_ir`` and ``build/s3_power_ir_mbist``), from the same clone,
whose configuration was pointed at that folder, and ``--only slack`` once
(``build/s3_power_slack``). Both drop items pass. The verdict is FAIL only
because the clone's pending list still holds rows for power and ir, under
which nothing fails now::

   drop/VDD pass 1.6193 % (at most 2), 11.3 mV at clkbuf_6_2_0_s_axi_aclk (9.828, 967.95)
   drop/VSS pass 1.6799 % (at most 2), 11.8 mV at u_eng0 (120.96, 63.693)

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - new grid
   * - VDD, functional workload
     - 7.39%, node of u_eng3
     - 1.62%, clock buffer at (9.8, 968.0); engine nodes up to 1.49%
   * - VSS, functional workload
     - 6.71%, node of u_eng0
     - 1.68%, node of u_eng0
   * - VDD, MBIST workload
     - 7.39%, node of u_eng3
     - 1.62%, the same clock buffer
   * - VSS, MBIST workload
     - 6.71%, node of u_eng0
     - 1.68%, node of u_eng0
   * - worst channel cell, VDD and VSS
     - 4.77% and 4.92%
     - 1.62% and 1.49%
   * - engine and top together, VDD and VSS (``scripts/check_ir_sum.py``)
     - 8.1% and 7.4%
     - 2.31% and 2.35% in both workloads, against 3%
   * - V6 pairs under 45 nm in the grid's stacks, counted flat
     - 96,810 (sign-off sampled 48,586 markers)
     - 0
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS, ``--only slack``
     - -61.4 ps on 324 ends, -4,343 ps in all
     - -56.0 ps on 262 ends, -4,002 ps in all
   * - sign-off hold at FF
     - -34.5 ps on 60 ends
     - -24.4 ps on 24 ends

The picture ``doc/images/ibc_top_ir.png`` is drawn by ``scripts/ir_map.py``
from the functional run's voltage files, VDD at the left and VSS at the right,
on a scale from 0 (blue) to 2% (red). Grey boxes are the engines, and the
square in each is the node at which its current is drawn.

Grid DRC
--------

The kit's KLayout deck, cut down to the V2 to V8 and M7 to M9 rules, ran on
both GDS files as a diagnosis. It runs hierarchically, so a marker inside a
via cell stands for every placement of that cell.

.. list-table::
   :header-rows: 1

   * - rule
     - run 19
     - new grid
   * - V6.S.1-2-3
     - 7, in the stack via cell ``via6_7_544_36_1_8_66_66`` (13,830 placements)
     - 0
   * - V2, V4, V5, V6 and V7 AUX.2 (a cut as wide as the metal across it)
     - 372, 56 of them inside the engine
     - 755, the same 56 inside the engine

Run 19's GDS had the same AUX.2 markers, and sign-off did not judge them in
run A, because stock blocks break these rules too (430,363 such markers there).
They grew with the number of V7 array shapes that the wider M8 straps bring. A flat
count on the new GDS also finds no V6, V7 or V8 cuts closer than their rules
(310,518, 1,387,302 and 3,975,246 cuts), no M8 or M9 strap wider than 2 um and
no two M8 or M9 straps closer than 1 um. The cut-down deck took 18 minutes on
run 19's GDS and 42 on the new one.

Keep-outs
---------

The floorplan check still reports one row and 280 cells in a keep-out on the
new layout. All of them lie in row 1790, which starts at y = 484.380 um, the
top edge of ``u_eng3``'s keep-out (373.680 + 110.160 + 0.540 um). In floating
point that edge is 484.38000000000005, so the check counts the row and its
cells as inside. Compared in DEF units, no row crosses a keep-out and no cell
lies in one, on run 19's layout and on this one, so the floorplan and
macro scripts are unchanged. The check's comparison is the fault.

Not checked
-----------

* The layout from the floorplan at the current commit, which stops in the
  clock tree step before the grid matters.
* The rest of sign-off on ``build/s3_power`` beyond power, IR and slack
  (clocks, electrical, routing, LVS). The placement and clock tree are run
  19's, and only the supply wiring and the signal routes changed. The slack
  misses are those of run 19, at the MBIST status path into the AXI read data
  and the west ports.
* Sign-off's DRC on ``build/s3_power`` (``--only drc``, in
  ``build/s3_power_signoff_drc``) was started once the layout was final and
  had not ended when this record was written. Its first 331 of 490 windows
  hold no V6, V7 or V8 spacing marker and none on M8 or M9. Besides the AUX.2
  and cell rules that stock blocks break, they hold 4 M4.S.2 markers at
  (201.3, 269.3) inside ``u_eng2``, the spot of run A's 54, and a few width, area
  and spacing markers on signal wires of M2 to M7 (at most 52 of one rule,
  M4.S.3), which only the whole run can judge.
* The floorplan-stage analyses ran from a scratch script, which is not part
  of the repository.
