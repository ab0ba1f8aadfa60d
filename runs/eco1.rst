ECO 1: error counts on the routed top
=====================================

``make eco`` built ECO 1 from the routed top of release 1.1, rebuilt first by
``make layout LEVEL=ibc_top`` with its final DEF byte for byte that of the
release (sha256 ``6c4def8332f1``). The stage takes 14 minutes. Two runs of
the flow of commit ``eeabbec`` from the same inputs gave the same final DEF.
The figures below are those of the last run, at the flow of commit
``792c47a`` (final DEF sha256 ``7d2170253d26``), except where a figure names
the earlier layout.
The method is in the Niteroi-IBC specification, section Functional ECO 1.
``make picture LEVEL=ibc_top OUT=build/ibc_top_eco1
PICTURE=doc/images/ibc_top_eco1.png`` drew the routed ECO top from its final
DEF; the new cells fill the north channel at the top of the picture.

Netlist cone
------------

The patched top synthesized to 13,418 cells and 4,138 registers, against
12,695 and 4,010 for release 1.1. Of the 4,138 register, output and engine
input ends, 2,783 have a cone whose structure differs from the old netlist's,
because synthesis of the whole top rebuilt them. Random simulation of both
netlists over 262,144 vectors separated 20 that compute another function, all
in the register file, from the 2,763 that only changed form.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - changed registers
     - 20: ``s_axi_rdata[15:0]``, ``s_axi_arready``, ``s_axi_awready``,
       ``read_error``, ``write_error``
   * - registers added
     - 128, ``u_status.error_count``
   * - cells copied from the new netlist
     - 1,049 (128 registers, 253 INVx1, 138 AO32x1, 119 OA211x2, 94 AND2x2,
       88 OA332x1 and 229 others)
   * - gates of the old netlist reused
     - 54
   * - gates removed, without a load after the edits
     - 519 of the 609 gates of the old cones, 331 of them buffers
   * - cells added by repair of the new logic
     - 448 at placement (382 slew buffers, 28 setup buffers, hold and
       fanout buffers)
   * - clock buffers added
     - 8 leaf buffers and one branch buffer
   * - cells against release 1.1, after the timing ECO
     - 1,508 added, 537 removed (the 519 gates and 18 hold cells), 13
       resized: 27,210 placed cells against 26,239

Placement
---------

Every new cell is placed in the north channel (the region ``north_channel``,
54.9 to 187.1 um in x, 967.7 to 977.4 um in y), beside the ``ERROR`` bits,
the clear-level registers and the register file. Global placement of the new
cells alone, with every start cell locked, spread them over the channel, and
legalization with padding of two sites kept them apart. No start cell moved.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - free area of the north channel (filler and decap cells)
     - 907.6 um2
     - 787.1 um2
   * - start cells moved
     -
     - 0
   * - scan chains, lengths
     - 1,514 to 1,607 flops (5.8%)
     - 1,514 to 1,650 flops (8.2%)
   * - wire length
     - 430,770 um
     - 440,468 um
   * - hold cells (named), HB delay cells
     - 7,118, 7,730
     - 7,117, 7,731

The new registers joined chains 28, 29 and 30, the only chains with a top
register in the north channel, with 43, 43 and 42 registers ahead of
``u_status.block_count[21]``, ``u_status.block_count[9]`` and
``u_status.g_engine[7].u_pipe.stage_rst_n[0]``. The counts read the error
events on the nets that already fed the ``ERROR`` bits, and their read data
runs to ``u_regs.s_axi_rdata`` inside the north channel. 1,885 nets were
routed again in the first incremental route.

The eight leaf buffers hang on one new branch buffer, ``eco1_clkbranch1``, on
the north channel's clock net ``clk_row_7_north_out``.

After the route, the stage times register clock pins at TT on extracted wires
in a session of that corner alone (``scripts/eco_clock_slew.tcl``), as
sign-off judges them. A leaf driver whose registers see more than 58 ps takes
the next faster flavour of its own cell, which has the same footprint and
pins, so no cell moves and no wire changes. One driver was over:

.. code-block:: text

   functional eco: clock-pin slew at TT: worst 60.79 ps, 1 drivers over 58 ps
   functional eco: clkbuf_leaf_12_clk_row_7_north_out from BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, 60.79 ps at u_status.block_count[109]$_DFFE_PP_/CLK
   functional eco: clock-pin slew at TT: worst 56.84 ps, 0 drivers over 58 ps
   functional eco: 0 clock drivers over 58 ps at TT after the timing ECO

The faster leaf brings its 17 registers 7.5 ps earlier at TT. The timing ECO
that follows judges every end with that arrival.

Timing
------

After the repair of the new logic the new and changed registers kept 30.6 ps
of setup on extracted wires, so no setup round followed the first route. The
top's timing ECO then found only ends of release 1.1 short, all of them west
port paths, and cleared them by taking hold padding off.

.. list-table::
   :header-rows: 1

   * - timing ECO round
     - setup at SS
     - hold at SS, TT, FF
     - edits
   * - 0
     - -6.8 ps, 30 ends (``u_west4.engine_data[17]`` from ``w4_data[17]``)
     - +10.7, +5.6, +0.3 ps
     - 12 removals, 18 resizes, 2 drivers
   * - 1
     - -6.7 ps, 6 ends
     - +10.7, +5.6, +0.3 ps
     - 5 removals, 1 resize
   * - 2
     - -0.2 ps, 1 end
     - +10.7, +5.6, +0.3 ps
     - 1 removal
   * - 3
     - +0.3 ps
     - +10.7, +5.6, +0.3 ps
     - none

Port budgets count from the mean clock arrival at the registers, and the 128
new registers move that mean, so the west port paths, which release 1.1 had
closed with 0.1 ps to spare, lost a few picoseconds.

Attempts that failed
--------------------

Each attempt ran the whole stage from the release 1.1 database.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause and change
   * - cones copied as synthesized, placed at their neighbours' mean
     - setup -271.9 ps, 296 pins over the slew limit
     - synthesis leaves the nets unbuffered (slews up to 1.3 ns): repair of
       the new logic alone, with the start cells and other nets held
   * - with repair at placement
     - setup -72.6 ps at ``u_status.error_count[45]``,
       ``u_status.block_count[223]`` -23.2 ps
     - the new registers loaded existing clock leaves (up to 80 on one): a
       leaf buffer of its own for each 16-bit count
   * - with clock leaves
     - setup -109.6 ps
     - the 16-level carry and saturation chains of the counts, timed by
       placement estimates 200 ps too pessimistic: setup repair on extracted
       wires after the route
   * - with slew and setup repair after the route
     - -43.8 ps, then -152.1 ps
     - slew repair after the route buffered 200 to 400 nets a round and
       undid the setup repair: setup repair alone in those rounds
   * - setup rounds on extracted wires
     - met in the rounds, but the final extraction refused the layout
       (1,047 nets touching others)
     - the router left 3,862 violations, more nets than tracks at x = 100 um,
       where the new cells had been legalized in a heap: padding of four sites
   * - with padding
     - 12,006 routing violations at x = 80 um
     - global placement of the new cells with the start cells locked
   * - with global placement, repair margin 5 ps
     - routed clean, setup -1.0 ps at ``u_status.error_count[58]`` after the
       timing ECO
     - the reroute after the last setup round took 7 ps back: margin 15 ps
   * - margin 15 ps
     - routed clean, timing met, sign-off DEF ``881266ad71d1``; sign-off's
       clocks check failed on 7 register clock pins at TT, worst 60.5 ps at
       ``u_status.block_count[109]`` against 60 ps (55.9 ps in release 1.1)
     - the eight leaf buffers loaded the parent net ``clk_row_7_north_out``
       (slew at a sibling leaf buffer's input 34.3 to 39.0 ps): one branch
       buffer on the parent net for all eight
   * - branch buffer
     - routed clean, timing met, sign-off DEF ``46bcbe51cc6c``; clocks
       failed on 10 register clock pins at TT, worst 60.8 ps at
       ``u_status.block_count[109]``
     - the incremental route took the untouched leaf net
       ``clknet_leaf_12_clk_row_7_north_out`` round the new cells (10.5 to
       12.4 fF): the leaf driver's faster flavour, same footprint
   * - faster leaf flavour
     - routed clean, timing met, clock-pin slew 56.8 ps (this record)
     -

Sign-off
--------

On the layout of commit ``792c47a``, in the working build,
``signoff run signoff/ibc_top_eco1.toml -j 11 --only
size,placement,routing,slack,power,bench,clocks,frozen,record --record``
passed every check that it ran. Its clocks check failed only because the
pending row of the slew miss had nothing left under it, and the row was then
removed::

   PASS  slack        54 of 54 items passed, 133 s
   PASS  frozen       6 of 6 items passed, 154 s
   PASS  bench        16 of 16 items passed, 340 s
   FAIL  clocks       24 of 25 items passed, 682 s
           fail pending/slew/*/TT: nothing fails under the pending row ibc_top_eco1:clocks:slew/*/TT: remove the row
   PASS  routing      6 of 6 items passed, 836 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared

Clock-pin slew at TT is now 56.8 ps at ``u_status.block_count[109]``, with
0 of 4,202 pins over 60 ps. Setup at SS is +0.35 ps, hold +10.7, +5.6 and
+0.3 ps at SS, TT and FF, and port skew of clk 39.7, 41.4 and 43.3 ps. The
other checks were not run on this layout in the working build. The full
sign-off of the layout before it follows.

``signoff run signoff/ibc_top_eco1.toml -j 11`` on the layout of commit
``eeabbec`` (in the working build rather than a clean clone) passed 31 checks
and failed two::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 537 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        54 of 54 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 60.786 ps (at most 60), u_status.block_count[109]$_DFFE_PP_/CLK; 10 of 4202 pins over
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ibc_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL ibc_top_eco1 (not signed off): 31 passed; failed: clocks, record; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - setup at SS, func and mbist
     - +0.1 ps
     - +0.3 ps
   * - hold at SS, TT, FF
     - +10.7, +5.6, +0.3 ps
     - +10.7, +5.6, +0.3 ps
   * - port registers from the mean arrival, clk at SS, TT, FF
     - 28.8, 31.8, 34.3 ps
     - 39.6, 41.3, 43.3 ps (at most 47.1)
   * - clock-pin slew at TT
     - 55.9 ps
     - 60.8 ps, 10 pins over 60 ps
   * - worst data slew at SS
     - 238.3 ps
     - 270.6 ps at ``load_slew17267/A``
   * - static drop, VDD and VSS
     - 1.63%, 1.67%
     - 1.63%, 1.67%
   * - power, functional workload
     - 583.4 mW
     - 583.7 mW
   * - cell area, wire length
     - 3,603.1 um2, 430,770 um
     - 3,715.8 um2, 440,468 um
   * - DRC outside the stock classes, 490 windows
     - 0
     - 0 (580,211 stock markers)
   * - frozen figures
     -
     - 1,508 cells added, 537 removed, 13 resized, 0 moved, 2,565 nets
       rerouted
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%

The port registers sit 9 to 11 ps further from the mean arrival than in
release 1.1, because the mean now counts the 128 new registers on their own
leaves. They stay inside the 47 ps window.

The bench, coverage, mutants, gatesim and faults checks of this run judged the
patched bench of commit ``b78b978``. The bench of the final patch
(``2279c09``, with the clear sweeps rotated over every port and the count read
four and five cycles after an error beat) passed bench, coverage (99.8% of
lines, 99.4% of branches), mutants (27 of 30 and 18 of 20, the five survivors
of release 1.1 in the engines, none in the new logic) and faults (2 of 2) in
runs of those checks alone, and bench, coverage and mutants again in
continuous integration. Gatesim has not been run again on that patch. The
Niteroi-IBC verification document describes the runs.

The record check needs a row of ``runs/signoff.csv`` for the new
configuration. ``--only size,placement,routing,slack,power,bench,record
--record`` then wrote its 12 figures there (``N/A  record  12 figures were
written to runs/signoff.csv, not compared``); the record check has not run
again since.

Open
----

* The scan chains spread 8.2%, against 5.8%, because only chains 28 to 30 have
  a register in the north channel. Joining the shorter chains nearby would
  restore the balance.
* Two DRC draws of the ECO top (the default seed and seed 2) cover 779 of
  its 2,450 windows, and found no marker outside the stock classes
  (``runs/release_1_2.rst``).

The full sign-off of the layout of commit ``792c47a``, with its DRC, LVS,
gatesim and faults, ran in the clean ``make signoff`` of release 1.2 and gave
SIGNOFF PASS with 33 checks passed (``runs/release_1_2.rst``).

Project checks
--------------

``make eco-checks`` ran the project's checks on the ECO top with the eight
engines of release 1.1 (exit status 0):

.. code-block:: text

   floorplan checks passed                 (gaps 10.80 um, 32 chains of 1514 to 1650 flops)
   32 of 32 chains traced, 1514 to 1650 flops, spread 8.2%, 0 findings
   SLVT 11.4% of 277610 standard cells, limit 35%
   func: VDD engine 0.693% + top 1.63% = 2.32%, limit 3%
   mbist: VSS engine 0.671% + top 1.67% = 2.34%, limit 3%
   flush: all 32 chains pass in 4221 shift cycles
   xprop: every control output known in 55 cycles from cycle 12
   mbist: pass, both runs end within 3000 cycles (longest 2585) and report as expected
   flat timing passes in every mode at the slow and the fast corner

Flat timing gives setup +12.8 ps and hold +10.8 ps at SS and hold +0.3 ps at
FF in the func and mbist modes, against +8.3, +10.8 and +0.3 ps for release
1.1. The netlist simulations ran with the SRAM models of this commit, whose
search banks now report their port accesses to the engine bench; the same
simulations of release 1.1's netlists passed with them too.

In the release 1.2 run, on the layout of commit ``792c47a``, the same checks
passed with flat setup +11.0 ps at SS and the other figures above unchanged
(``runs/release_1_2.rst``).
