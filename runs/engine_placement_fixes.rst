Engine placement with keep-outs, collar fences and its own scan outputs
========================================================================

Runs 5 and 6 took the engine through ``make place LEVEL=ibc_engine`` on the
netlist with collars (26,685 cells, 5,679 flops), after three faults of
run 4 were fixed. Timing is at the slow corner with 5% derates, 10% on the
SRAM views, 30 ps of setup uncertainty, ideal clocks and placement
parasitics. Figures on read paths rest on the typical-only SRAM views and
are estimates. The lines of the programs' own logs behind this record are
kept in ``tools/logs/engine_layout.txt``.

Faults of run 4 and their fixes
-------------------------------

Equivalence. The scan stitching gave a port a new net only while the net on
it still reached another port. The first three scan outputs were moved off
the shared tie-low net, and the last one then found itself alone on it and
kept it, together with the seven data pins of registers that load a
constant. The stitching now takes every ``scan_out`` port off its old net,
drives it from a new net through its own buffer, and removes a tie or buffer
only where its net is left without loads.

Keep-outs. The rows stop at the keep-out, but global placement spreads cells
over row gaps and the macros alike, and the placer's own buffers land where
their nets are. ``flow/ibc_engine/banks.tcl`` now puts a hard placement
blockage of 2.0 x 1.08 um around every macro. After global placement 227
cells still stood on macros or blockages, 106 of them on a macro, most of
them buffers of the placer's timing repair, since global placement stops at
10% overflow. ``make place`` therefore now runs on through design repair and
detailed placement, which keeps every cell out of the blockages, and the
placed DEF that CI checks is legal.

Collars. ``banks.tcl`` finds each macro's collar gates, collar flops and
capture flops through the macro's pins, marks the nets between them
dont_touch, and fences them in a strip along the pin edge, past the
keep-out, sized for half density. The strips of the current-block macros
lie in the 3.7 um between those macros and the keep-out of the averaged
banks, and run on 7.5 um beyond their macro, away from the middle of the
engine. The scan stitching clears and restores the dont_touch mark where a
scan input joins a collar flop's output.

Timing
------

Run 5 had the fences and blockages and stopped at global placement, with a
worst slack of -144.2 ps::

   u_fine.span[112]  -> u_fine.partial[205]   slack -144.2 ps
   u_fine.span[112]/QN  SDFHx1, 25.6 fF, slew 288 ps, 141 ps clock to output

The span register of the fine array stood below full-resolution bank 2,
between its capture flops and its loads 50 to 90 um to the west. Its own
stage from the capture flops kept 229 ps. The flop could not be sized,
because the flow barred every ``SDF*`` cell as synthesis does. Synthesis
must not pick scan flops, but the layout may size the ones that the scan
swap put in, so the layout's list of barred cells now leaves them out.
Global placement then reached +2.8 ps, and 39 of the 144 span flops were
sized up.

In run 6 the worst paths run from the current-block capture flops, now at
their macros, to the partial sums of the fine array, about 95 um east. The
same worst path holds in the functional and the MBIST constraints::

   u_cur.capture[112] -> u_fine.partial[143]  slack -27.9 ps
   u_fine.partial[142]                        slack -25.4 ps
   u_fine.partial[133]                        slack -16.7 ps

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - cells in keep-outs
     - capture to macro, worst
     - equivalence
   * - 4
     - global placement
     - +5.9 ps
     - 0
     - +0.6 ps
     - 406
     - 92 um
     - failed
   * - 5
     - global placement
     - -144.2 ps
     - -1,070.7 ps
     - +3.3 ps
     - 227
     - 34 um
     - not run
   * - 6
     - detailed placement
     - -27.9 ps
     - -159.2 ps
     - +3.3 ps
     - 0
     - 34 um
     - passed

The outline was generated again by ``scripts/floorplan_engine.py`` from the
netlist with collars and is now 220.32 x 110.16 um, at 52.1% utilization
when placed (area 12,276 um2). The top's outline derives from it and must
be generated again. In run 6 the floorplan check passed every item, the
collar check passed on all ten macros, and the placed netlist was proved
equal to the RTL. Each collar and capture cell lies on average 4 to 15 um
from its macro pin and at most 34 um, along the 84 um pin edge of a
full-resolution bank. The four chains hold 1,419 or 1,420 flops.

Not checked here: hold with a clock tree, the fast corner, and the path
from the current-block capture flops, which the clock tree and timing
repair have to close.
