Engine clock tree, routing and views
====================================

The engine was taken from its placement to GDS by ``make layout
LEVEL=ibc_engine`` and its views were written by ``make abstract``, both on
eight threads. Repair and the reports work at the slow (SS, 0.63 V, 100 C)
and fast (FF, 0.77 V, 25 C) corners in one session, with the SRAM views in
both, 5% derates, 10% on the SRAM views, 30 ps of setup and 8 ps of hold
uncertainty, and a hold margin of 10 ps. The SRAM views are typical only, so
every figure on a path into or out of a bank is an estimate. The lines of
the programs' own logs behind this record are kept in
``tools/logs/engine_layout.txt``.

Bank clocks
-----------

The collar nets are dont_touch, so hold into a bank (50 ps in its view) and
hold at its capture flops can only be met by where the bank's clock joins the
tree. The bank must be clocked ahead of its collar flops at the fast corner,
and by no more than its earliest read data (196 ps) allow at the capture
flops at the slow corner. ``flow/ibc_engine/cts_pre.tcl`` takes the twelve
bank clock pins off the clock net before the tree is built, and
``flow/ibc_engine/cts_post.tcl`` joins them again once it stands. Four ways
of joining them were tried on the same placement, each measured before
timing repair:

.. list-table::
   :header-rows: 1

   * - try
     - bank clock pins joined to
     - worst hold into a bank or at its capture flops
   * - 1
     - the nearest tree net
     - -54.8 ps, 50 ps of it the 25 fF bank pin on a leaf net
   * - 2
     - a buffer per bank on the best tree net within 50 um
     - -21.2 ps, four banks short of their collar flops
   * - 3
     - one branch buffer for all banks, at their centre
     - +4.7 ps, -24.3 ps after repair
   * - 4
     - a buffer per bank, two sizes, tree nets within 80 um, and farther
       ones where none within reach leaves 20 ps
     - +31.5 ps, +13.4 ps at the end

With the first way the bank clocks arrived after the collar flops'::

   collar flop u_cur.g_macro[0].u_collar_wdata.g_bit[15]   clock 199.7 ps (fast)
   u_cur.g_macro[0].u_regfile.u_ram/wclk                   clock 278.2 ps, 49.7 ps of it the last wire
   slack -53.6 ps (VIOLATED)

The fourth way is kept. The current-block banks hang on the net after the
root buffer of the tree, the others on nets a few buffers further on, the
full-resolution banks up to 123 um from their tap.

Faults met on the way
---------------------

Shift hold. A collar flop's output net is dont_touch, and the next flop of its
chain read it directly, so hold repair could not reach that shift path
(-57.8 ps at ``u_mem.g_full[1].u_collar_wd.g_bit[21].u_flop/SI``). The
stitching now takes the chain out of each collar flop through a buffer of
its own. The flow times the shift paths by freeing ``scan_en`` and
``scan_mode`` after the tree, since the functional constraints hold them
at 0.

Pin access. The router found no access point for 199 ports (DRT-0073). The
pins on the west and east edges are on M4, which runs across, but their
shapes stood upright. The floorplan script now draws them along the track.

Touching banks. Stacked banks, and the averaged banks beside full-resolution
bank 0, stood 20 to 48 nm apart, and the router left five M4 spacing faults
between their obstructions. The floorplan script now keeps 1.08 um between
banks, and the current-block channel widened from 3.7 to 4.3 um with it.
Together with the new pin shapes this took the worst placed slack from
-26.8 ps to +5.0 ps. The two changes were not run apart.

Results
-------

The rows hold the layout run, from its detailed placement to the final
database. Timing up to the tree uses placement parasitics, the global-route
row global-route parasitics, and the final row the extracted SPEF. Setup is
the slow corner in the functional constraints, hold the worse of both
corners. Overflow is the placer's density overflow at placement and the
count of over-full routing edges at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - detailed placement (ideal clocks)
     - +5.0 ps
     - 0
     - +3.1 ps
     - 0.096
     -
     - 12,355
   * - clock tree and repair
     - +22.3 ps
     - 0
     - +2.5 ps
     -
     -
     - 12,532
   * - global route and repair
     - +12.9 ps
     - 0
     - not reported
     - 15
     -
     - 12,565
   * - detailed route, fill, final
     - +19.1 ps
     - 0
     - +8.8 ps
     -
     - 0
     - 12,565

The tree has 257 buffers, a latency of 299 to 307 ps at the slow corner and
7.6 ps of skew at the registers. Repair put in 591 hold buffers after the
tree and 332 after global route. The router ended with no violation, on
297 mm of wire. Utilization is 53.3% with the tree and repair cells. The
MBIST constraints give +18.8 ps of setup and the same hold.

The worst setup path at the end runs in the coarse array, from an alignment
register to a partial sum, through nine full adders::

   u_coarse.span[33]  -> u_coarse.partial[25]   slack +19.1 ps (slow)
   u_coarse.partial[34]                         slack +28.0 ps
   u_coarse.partial[53]                         slack +29.3 ps

The worst hold paths are shift paths between neighbouring flops of a chain
(+8.8 ps at ``u_cur.capture[8]/SI``, fast). Hold into the banks is +13.4 ps
(``u_mem.g_full[1]`` ``wd_in``) and at the capture flops +16.3 ps. Setup into
the banks keeps 204 ps and the read paths 669 ps. The collar check on the
placed and final netlists, the floorplan check on the final DEF (with the
chains required), equivalence of the placed netlist and the early sign-off
run on the placed DEF passed.

Sign-off's own extraction and timing (``signoff run signoff/ibc_engine.toml
--only slack,electrical,clocks``) agree: every item of the three checks
passed, and each failed only on its row in ``signoff/pending``, which
nothing fails under any more::

   figures: period_ns=0.941 setup_slack_ns=0.026118 hold_slack_ns=0.00833
   clock_latency_ns 0.299, clock_skew_ns 0.032, port_skew_ns 0.022, clock_slew_ps 27.5

Setup there is +26.1 ps at SS, against +19.1 ps in the flow's last report,
and hold +8.3 ps at FF against +8.8 ps.

The views were written in one session a corner, from the final constraints
without their driving cells. The clock-to-output of ``res_valid`` is 501 ps
at slow, 345 ps at typical and 257 ps at fast in them.

The project's scan chain check fails on the final netlist. It traced all four
chains (1,419 to 1,420 flops) but found ``SE is not scan_en`` on 1,162
flops, because the scan enable tree that repair built contains a
``CKINVDCx20``, which the check does not take for an inverter. Run once with
that cell counted as an inverter, the check found nothing, so the enable is
right and the check needs to know the cell.

Later layouts build the tree from SLVT buffers, with a latency of about
210 ps at the slow corner, repair setup to a margin of 20 ps, and take out
the grid's M4 vias at the pin edge of ``u_mem.g_full[3]``. Their figures are
in the record "Engine DRC at the bank pins and the SLVT clock tree".

Not checked here: sign-off's checks beyond slack, electrical and clocks
(among them placement, routing, the power grid and IR drop, DRC and LVS of
the GDS), and flat timing with the top.
