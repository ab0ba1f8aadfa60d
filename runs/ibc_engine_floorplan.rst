Engine floorplan and first placement
====================================

The engine was taken through floorplan, global placement, scan stitching,
design repair and detailed placement on the synthesized netlist, with the
functional constraints at the slow corner (SS, 0.63 V, 100 C), 5% derates,
10% on the SRAM views and 30 ps of setup uncertainty. Clocks are ideal at
this stage. The SRAM views are typical only, so every figure on a read path
is an estimate.

The first outline was sized on a grid of two rows (0.54 um) and came out at
213.84 x 106.92 um. Its worst path ran from a fine-array alignment register,
placed under the middle pair of full-resolution banks, into the first fine
channel, about 36 um away. The register is a scan flop of the smallest drive
and carried 16.5 fF at a slew of 213 ps, followed by a carry chain of eleven
full adders:

::

   u_fine.span[137]  -> u_fine.partial[214]   slack -29.1 ps   (139 ps clock to output)
   u_fine.span[137]  -> u_fine.partial[215]   slack  -8.8 ps

The top stacks eight engines, and each engine's pins must stay on the top's
M4 tracks (0.048 um) as well as on its rows (0.27 um). The height is
therefore now a multiple of 2.16 um. The floorplan script takes the grid step
whose utilization lies nearer 52% at synthesis, because repair buffers add
about one point by detailed placement. With the same netlist the outline
became 216 x 108 um, and the path above no longer limits.

.. list-table::
   :header-rows: 1

   * - netlist
     - outline (um)
     - placed utilization
     - worst setup slack
     - TNS
   * - first synthesis
     - 213.84 x 106.92
     - 54.1%
     - -29.1 ps
     - -37.9 ps
   * - first synthesis
     - 216.00 x 108.00
     - 53.0%
     - +10.6 ps
     - 0
   * - second synthesis (5,087 flops)
     - 216.00 x 108.00
     - 52.6%
     - +42.8 ps
     - 0
   * - third synthesis (5,089 flops)
     - 216.00 x 108.00
     - 52.6%
     - +10.4 ps
     - 0

In the last run the five worst endpoints are partial sums of the two arrays.
Three start at the coarse source register, which is broadcast across the
averaged band. The worst of them runs from (52.7, 67.5) um to a partial sum
at (39.9, 5.9) um below the averaged banks, with 10.4 ps to spare. The other
two start at a current-block capture register in the first fine channel
(+16.1 and +17.6 ps). The scan chains hold 1,272 or 1,273 flops.

On the third netlist the placer's target density was tried from 0.45 to
0.75, and 0.55 was kept.

.. list-table::
   :header-rows: 1

   * - target density
     - 0.45
     - 0.50
     - 0.55
     - 0.65
     - 0.75
   * - worst setup slack (ps)
     - -9.3
     - +2.9
     - +10.4
     - +2.3
     - -5.0

The static drop of the second run at the typical corner, with the Liberty
power of the macros (35.7 mW) and 20% input activity, was 0.79% on VDD and
0.86% on VSS, fed at the M6 pins.

The placer put the capture registers of the current-block macros about 92 um
from the macro pins, next to the fine array. Their read paths keep about
580 ps of slack in these views. The channel between full-resolution banks 2
and 3 holds almost no logic.

Not checked here: the clock tree, hold, routing and extracted timing.
