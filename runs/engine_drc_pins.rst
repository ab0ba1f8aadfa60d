Engine DRC at the bank pins and the SLVT clock tree
===================================================

The engine's banks take their supply through M4 bars that run across each
macro, and the engine's grid joins them from the M5 straps that cross the
banks (2.7 um pitch, a VDD and a VSS strap in each). The signal pins of a
``fakeram_256x128`` are 24 nm squares on M4 at its pin edge, one every
0.288 um, and its supply bars start 48 nm inside that edge, on the same
tracks as some of the pins. This record covers a spacing fault that those two
facts allowed, and a faster clock tree that was built in the same layout.
Both changes are in ``flow/ibc_engine`` and were promoted to
``build/ibc_engine`` at 01:54 UTC on 21 December 2026. The log lines of the
layout program behind this record are kept in ``tools/logs/engine_drc_pins.txt``.

The fault
---------

The top's sign-off DRC (run A in "Top sign-off, first whole pass") reported 54
M4.S.2 markers in pairs, 38 nm apart, at the west edge of bank
``u_mem.g_full[3]`` of ``u_eng2`` and of other engine instances::

   M4.S.2 201.32 269.28 201.32 269.292
   M4.S.2 201.282 269.28 201.282 269.292

In engine coordinates this is x = 190.482 to 190.520 um, y = 16.56 um, the
pin ``rd_out[12]`` of that bank. The engine's own sign-off had drawn 112 of
276 windows with two seeds and missed the spot.

Diagnosis
---------

``scripts/drc_full.sh`` runs the kit's KLayout deck over the whole GDS with no
windows, in a run-time copy whose thread count is set by its last argument.
It lists the markers by rule with their places, and exits 1 on any marker and
2 when the deck could not run. The whole deck did not finish on the engine in
50 minutes (it was still in the device rules of the kit's cells), so the
script also takes a scope: ``routing`` keeps the rules from M1 to V9, and a
section name such as ``M4`` keeps that section alone. The engine that the top
holds was taken out of ``build/ibc_top/final.gds`` for the run before the fix,
since the canonical GDS had by then been rebuilt.

.. code-block:: sh

   scripts/drc_full.sh build/s3_engine_drc/engine_from_top.gds build/s3_engine_drc/m4_before M4 1

The M4 rules found 66 M4.S.2 markers, all at x = 190.482 and 190.520 um,
from y = 14.26 to 92.60 um at a pitch of 2.304 um, two for each of 33 routed
pins (``rd_out[4]`` and ``rd_out[12]`` the first of them). The same spots
carry 66 of the 126 M4.S.3 markers. No other bank edge has a marker of either
rule.

A look at the GDS at the first marker showed the two shapes::

   M4 wire  x 187.809 .. 190.482  y 16.560 .. 16.584   net of rd_out[12], ends on the pin
   M4 cap   x 190.520 .. 190.624  y 16.548 .. 16.572   VIA45 of VDD, under the M5 strap at 190.512 .. 190.632

The cap belongs to a supply via of the grid, not to the router. The M5 strap
at 190.512 um lies 54 nm inside the bank's pin edge (190.458 um), over the
west ends of the VDD bars, so the grid put a V4 via there, and its M4 cap
stands 38 nm from the wire that ends on the pin of the same row. The VDD bars
recur every 0.768 um and the pins every 0.288 um, so a pin shares a row with
a VDD bar every 2.304 um, which is the pattern of the markers. The router
reported no violation there, since the cap lies inside the bank's outline,
under the M4 obstruction of its LEF. A listing of the via columns over each bank in the floorplan
showed that only this bank has a strap within 0.3 um of its pin edge. The two
averaged banks at the west have one 61 nm from their far edge, where there
are no pins.

Pin access, the routing halo and ``MACRO_ROWS_HALO_X`` play no part: the
wire reaches its pin as it should, and the fault lies between that wire and
the supply via.

Fix
---

``flow/ibc_engine/pdn_post.tcl`` runs after the grid is built. It removes
every supply via whose bottom layer is M4 and which lies within 0.3 um of a
bank's pin edge, and then writes the floorplan DEF as before. On the engine it
removed the 109 vias of that one strap column (``bank pin edges: 109 M4 vias
removed``), one for each VDD bar. Each of those bars is still fed by the six
other VDD straps that cross the bank, and sign-off's static drop stayed at
0.69%.

The full-GDS diagnosis of the fixed layout, with the same rules:

.. list-table::
   :header-rows: 1

   * - rules
     - engine of the top (before)
     - layout 9
     - layout 11 (canonical)
   * - M4.S.2
     - 66
     - 0
     - 0
   * - M4.S.3
     - 126
     - 59
     - 72
   * - M4.S.4
     - 30
     - 23
     - 32
   * - M4.S.5
     - 1,466
     - 1,732
     - 1,770
   * - V4 rules (V4.M5.AUX.2)
     - 58
     -
     - 58
   * - M5 rules (M5.S.5)
     - 334
     -
     - 440
   * - V5 rules (V5.M6.AUX.2)
     - 4
     -
     - 3
   * - M2, V3, M6 and V6 rules
     - 0
     -
     - 0

After the fix no M4 marker of any rule lies at the pin edge of
``u_mem.g_full[3]``. The M4.S.3 to S.5 and M5.S.5 markers that remain are
tip-to-tip and parallel-run patterns of the router's own wires all over the
engine. Beside the pins of the other banks there were 36 of them before and
52 M4.S.5 after. Sign-off's DRC counts such markers among the rules that
stock blocks break too and does not judge them, and the top's run did not
report them. The V4 markers are the same 58 before and after.

The run over the routing rules (M1 to V9) of the engine before the fix was
stopped after 75 minutes in the M3 rules, and the one on the fixed engine was
stopped to make room for the single-section runs. Of the sections, M1, M3,
V1 and V2 were not counted over the whole GDS, since their rules also check
the kit's cells and ran for longer than this work allowed. The engine draws
nothing above M6. Sign-off's windows cover the sections left out.

Clock tree
----------

The engine's tree was 299 to 310 ps long at SS in the flow's estimate, and
that latency stands inside every station path of the top. Eight trees were
built on the placement that sign-off 5 judged, each with the flow's
clock-tree step alone, the bank clocks as before, and timing repair:

.. list-table::
   :header-rows: 1

   * - try
     - buffers of the tree
     - tree buffers
     - latency at SS
     - hold buffers
     - setup / hold after repair
   * - 5
     - chosen by the tree builder
     - 306
     - 298.8 to 310.3 ps
     - 931
     - +16.3 / +10.1 ps
   * - 6
     - BUFx12f, x8, x6f, x4f, LVT
     - 244
     - 241.6 to 253.2 ps
     - 232
     - +16.7 / +10.0 ps
   * - 7
     - the same, SLVT
     - 217
     - 201.0 to 216.5 ps
     - 429
     - +16.8 / +10.0 ps
   * - 8
     - SLVT, with M5's resistance for clock wires
     - 217
     - 201.0 to 216.5 ps
     - 429
     - +16.8 / +10.0 ps
   * - 9
     - BUFx16f, x12f, x8 and a BUFx24 root, SLVT
     - 172
     - 212.7 to 226.1 ps
     - 309
     - +16.7 / +7.1 ps
   * - 10
     - the same, LVT
     - 267
     - 241.3 to 256.1 ps
     - 325
     - +15.8 / +10.0 ps
   * - 11
     - SLVT, slew aim raised by a load ratio of 0.8
     - 218
     - 196.6 to 212.3 ps
     - 232
     - +20.3 / +10.0 ps
   * - 12
     - SLVT, clusters of 32 sinks
     - 209
     - 202.7 to 214.7 ps
     - 182
     - +16.6 / +0.8 ps

The clock wire setting changed nothing, because the layout program prices
clock trunks by the layers they will be routed on. The SLVT list of try 7
is kept. It cuts the latency by 90 ps with a largest slew of 44.8 ps at a
register, while the faster or leaner tries 9, 11 and 12 raised the slew or
left hold short of the margin. With the tree and repair, SLVT cells are 11.2%
of the engine's 31,301 cells (``scripts/check_slvt.py`` on the final
netlist), against the ceiling of 35%.

With the new tree alone (layout 9) the sign-off setup slack fell from +30.0 to
+21.7 ps. Layout 10 repairs setup to a margin of 20 ps
(``SETUP_SLACK_MARGIN``), which took sign-off's setup slack to +42.4 ps at no
cost in area.

Latency at the registers
~~~~~~~~~~~~~~~~~~~~~~~~

Measured from the ``clk`` pin to the clock pins of the 5,679 registers, on
sign-off's extracted parasitics of each build, with the plain clock and no
derates (late arrivals: first, median, last):

.. list-table::
   :header-rows: 1

   * - build
     - SS
     - FF
     - sign-off's latency and skew
   * - before (sign-off 5)
     - 272.5 / 303.3 / 335.5 ps
     - 145.1 / 171.3 / 183.9 ps
     - 314.8 ps, 63.6 ps
   * - layout 9
     - 201.4 / 213.5 / 227.9 ps
     - 118.8 / 135.0 / 147.4 ps
     - 219.6 ps, 27.9 ps
   * - layouts 10 and 11
     - 200.1 / 211.3 / 225.7 ps
     - 118.4 / 133.7 / 145.7 ps
     - 218.2 ps, 26.7 ps

The slow timing view of the rebuilt engine gives a clock tree path of
94.9 to 226.2 ps and the fast view 52.1 to 144.7 ps (smallest input slew),
the shortest being the bank clocks on the early branches.

Results
-------

Timing up to the tree uses placement parasitics, the global-route row
global-route parasitics, and the last row of each layout the flow's final
report. Overflow is the count of over-full routing edges. Area is the flow's
design area.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - hold WNS
     - overflow
     - router DRC
     - area (um2)
   * - before (sign-off 5's layout)
     - clock tree / global route / final
     - +16.3 / +17.4 / +22.4 ps
     - +10.1 / - / +7.8 ps
     - 16
     -
     - 12,612
   * - layout 9 (``build/s3_engine``)
     - clock tree / global route / final
     - +16.8 / +13.3 / +17.7 ps
     - +10.0 / - / +9.2 ps
     - 21
     - 0
     - 12,500
   * - layout 10 (``build/s3_engine_margin``)
     - clock tree / global route / final
     - +34.8 / +32.5 / +36.0 ps
     - +10.0 / - / +9.9 ps
     - 18
     - 0
     - 12,501

Layout 11, the canonical rebuild by ``make abstract LEVEL=ibc_engine``, gave
the same DEF as layout 10. Hold repair put in 446 buffers after the tree and
175 after global route, against 931 and 352 before.

Sign-off
--------

Each layout was taken through the whole sign-off on four jobs, layout 9 into
``build/s3_engine_signoff`` (sign-off 6) and layout 10 into
``build/s3_engine_margin_signoff`` (sign-off 7). Every check passed in both
but ``record``, which failed only because the cell area had fallen by 2.2%
(4,973.5 to 4,862.5 um2) and the new figure ``die_aspect`` was not yet
recorded:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 5
     - sign-off 6 (layout 9)
     - sign-off 7 (layout 10)
   * - setup slack, func, SS
     - +30.0 ps
     - +21.7 ps
     - +42.4 ps
   * - hold slack, FF
     - +8.3 ps
     - +9.3 ps
     - +9.7 ps
   * - clock slew, TT
     - 26.6 ps
     - 32.9 ps
     - 32.2 ps
   * - port skew, SS
     - 31.0 ps
     - 11.8 ps
     - 11.8 ps
   * - cell area
     - 4,973.5 um2
     - 4,861.6 um2
     - 4,862.5 um2
   * - power on the workload, TT
     - 71.9 mW
     - 71.5 mW
     - 71.5 mW

The recorded run on the canonical build, sign-off 8, gave SIGNOFF PASS with
the figures of sign-off 7 and is described in the engine sign-off record.

Not checked
-----------

The whole deck, and the routing rules over the whole engine, were not run to
the end (see Diagnosis). The top was not laid out or signed off again on the
new views here, so the top's M4.S.2 item stays in ``signoff/pending`` until
its next DRC run. The new views move the engine's insertion delay, which the
top's register groups follow.
