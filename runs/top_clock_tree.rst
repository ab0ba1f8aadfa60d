Top clock tree: trunk, row taps and register groups
===================================================

These runs replaced the clock structure of layout run 19
(``runs/top_clock_rows.rst``), where the port registers lay between 589 and
698 ps of latency and 726 of 2,722 stood more than 47 ps from the mean. Each
idea was judged at the clock tree and global route steps of the layout
program, on the saved placement, before a layout was routed. Routed layouts
were built with ``make layout LEVEL=ibc_top OUT=build/s3_clock`` on eight
threads, measured with ``make clock-latency LEVEL=ibc_top OUT=build/s3_clock``
at the slow, typical and fast corners, and judged with ``signoff run
signoff/ibc_top.toml -j 4 --only slack,clocks,electrical -D
layout=build/s3_clock``. The lines of the layout program's logs behind this
record are kept in ``tools/logs/top_clock_tree.txt``.

Causes
------

Four faults of run 19's tree came to light on its database.

* The balance step matched the registers below a root by the database's
  names, in which bus brackets are escaped (``u_west1.skid_data\[3\]``),
  against the timer's names, in which they are not. A group's mean therefore
  came from its few registers without a bus index, and the groups were
  balanced on the wrong figures.
* Clock buffers join no fence. Legalizing put the leaves of the station trees
  into the gaps between the engines, up to 110 um from their registers, so
  the leaf nets ran the height of a row, and their estimate missed the routed
  delay by tens of picoseconds.
* Each engine and its rows were delayed to their own latest member, so the
  rows kept the spread of their trees (589 to 698 ps). On a netlist where a
  row's registers all carried bus names, the step divided by zero, which
  stopped the clock tree step of the top grid's layout.
* A port register shares with the reference register of the port budgets
  only the clock path above their split, so the 5% derates act on nearly the
  whole latency on both sides of a port path. Hold repair answered with
  chains of four buffers behind the west ports of rows 1 and 7, which then
  missed setup.

Structure
---------

``flow/ibc_top/cts_pre.tcl`` builds a trunk of BUFx24 cells from the ``clk``
pin to one tap for each row, halving at the middle of the rows that each
branch serves, with one repeater on the two branches of 242 um. Every branch
point lies in a gap between engines, the only free sites of the west channel
beside the station fences, and each tap stands beside its branch point, 60 um
from its engine's ``clk`` pin. The trunk nets carry a rule of double width
and spacing, and clock nets above the leaves are routed on M5 to M7. Each tap
drives its engine's ``clk`` pin and the roots of four register groups of its
row (west stations, east stations, channel stages, and the north channel on
the last tap). The channel and north roots stand amid their registers, fed
from a buffer beside the tap, so that every tap carries the same loads.

``flow/ibc_top/cts_post.tcl`` puts each leaf of the east station and channel
trees into the fence of its registers and then balances
(``flow/ibc_top/clock_balance.tcl``). The target of a group is the arrival at
its engine's ``clk`` pin plus the insertion delay of the engine's slow view. A
delay that all groups of a row need goes once between the tap and the roots,
and the rest in a chain before each root. Where a station group comes out
later than its engine, the engine pins are delayed to the latest station
group instead. ``flow/ibc_top/grt_post.tcl`` trims
the chains both ways on the global routes, since groups that the placement's
estimate had balanced came out up to 60 ps off there, and then repairs hold.
``axi_clk`` is delayed at its port to the mean arrival of ``clk`` at both
steps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - clock try 1 (tree step)
     - engine pin and registers of a row on one net, the builder balancing them
       to the engine's insertion
     - registers 580 to 720 ps, port registers 101 ps from the mean
   * - clock tries 2 to 5 (tree step)
     - a root for each group at the tap, chains before the roots, bus names
       matched, the north channel apart
     - groups within 20 ps of their engines; setup -182 to -331 ps after
       repair, with 2,500 to 6,300 hold buffers
   * - clock 1
     - first routed try, on the top grid of commit ``24c942b``
     - global routing stopped on congestion, 1,360 edges short of tracks
   * - clock tries 6 to 8
     - one delay for all groups of a row, clock nets on M5 to M7; run 19's tree
       and grid on the same placement as controls
     - run 19's tree stopped there too (259 edges short), and the new tree
       routed on run 19's grid, which later runs take (``PDN_TCL`` on the make
       line)
   * - clock tries 9 to 11
     - channel roots amid their registers, taps equalized, chains trimmed both
       ways on the global routes
     - groups that the placement's estimate balanced were up to 60 ps off on
       the global routes; trimmed, they met their engines within 10 ps
   * - clock try 12
     - repair of slew on the global routes
     - 20,684 buffers for long wires and crosstalk, and global routing stopped
       on congestion
   * - clock 2
     - chains trimmed on the global routes, run 19's grid
     - routed; port registers 102 ps off at SS by the router's timer, the
       north half 80 ps late, because its trunk branches left M7 for M3 over
       30 um
   * - clock 3
     - trunk branch points moved 20 um off the gaps
     - routed; 66 ps off at SS by the router's timer; legalizing had moved
       every tap and branch point into a gap anyway, up to 55 um from its
       place
   * - clock tries 13 and 14
     - taps in the gaps beside their branch points, all leaves, then the
       roots too, in their fences
     - with the west station trees inside their fences, global routing
       overflowed beside rows 1 and 2 (379 and 365 edges short)
   * - clock 4
     - taps in the gaps, east and channel leaves fenced, west leaves free
     - routed; port registers within 47 ps at every corner by the router's
       timer, up to 62 ps off at SS by sign-off's
   * - clock try 15
     - ``axi_clk`` in two groups, north and column
     - global routing stopped on congestion (584 edges short)
   * - clock 5
     - rebuild on the engine views of 01:54 (insertion 160 ps at SS instead of
       264), run 19's grid
     - global routing stopped on congestion, 1,622 edges short, in channel 4
       and the west channel beside rows 1 and 2
   * - clock try 16 (tree step)
     - on clock 5's placement, engine pins delayed to the latest station group
     - engines within 5 ps of each other, groups within 15 ps of them but one
       channel group 42 ps late
   * - clock 6
     - the flow as committed, on the project's grid and the engine views of
       01:54
     - engine pins delayed by three buffers to the latest station group
       (541 ps at the tree step); global routing stopped on congestion, 1,395
       edges short, at the same places as in clock 5

Run clock 4 is kept. Sign-off's lines of clocks, slack and electrical::

   fail port_skew/func/SS/clk: 0.061755 ns (at most 0.04705), u_mbist.done$_DFFE_PP_/CLK at 0.5627, mean 0.6245; 150 of 2722 port registers over
   fail port_skew/func/TT/clk: 0.057796 ns (at most 0.04705), u_west6.skid_data[55]$_DFFE_PP_/CLK at 0.5291, mean 0.4713; 122 of 2722 port registers over
   fail port_skew/func/FF/clk: 0.054923 ns (at most 0.04705), u_west6.engine_data[68]$_DFFE_PP_/CLK at 0.4328, mean 0.3778; 53 of 2722 port registers over

   fail setup/func/SS: -0.078214 ns, u_mbist_status_pipe.stage[1][21] to u_regs.s_axi_rdata[21]; 52 of 9284 endpoints miss
   fail hold/func/SS: -0.029488 ns, w4_data[73] to u_west4.skid_data[73]; 48 of 9281 endpoints miss
   fail hold/func/FF: -0.041205 ns, u_enable_pipe.stage[0][6] to u_status.g_engine[5].u_pipe.stage_events[1][1]/SI; 179 of 9281 endpoints miss
   fail slew/func/SS: 6 pins over; worst _21392_/B 0.5853 ns (at most 0.32)

Clock latency check
-------------------

``make clock-latency LEVEL=ibc_top OUT=DIR`` runs ``scripts/clock_latency.tcl``
in OpenROAD on ``DIR/final.def``, one session a corner, with the routed wires
extracted and read back through a SPEF file. It lists each register group
(``u_west3``, ``u_east3``, ``u_mbist`` and the others) and each engine's
``clk`` pin plus the insertion delay of its view, and fails where a register
on a port path stands further from its clock's mean than 5% of the period
(``CLOCK_SKEW_LIMIT`` sets another bound). On clock 4 it reads what sign-off
reads (61.3, 58.0 and 55.0 ps; 150, 116 and 54 registers over). The script
first ran in the layout program's timer on the database, which read the same
layout 40, 34 and 33 ps and passed it, and with sign-off's parasitics still
read the mean 18 ps later and the worst register 18 ps nearer than OpenROAD
(43.6 against 61.3 ps at SS). The check therefore runs in OpenROAD, as
sign-off does. It fails on run 19 at every corner (108, 105 and 99 ps).
``tests/test_clock_latency.py`` keeps a placed block of two registers whose
clocks differ by five buffers, which fails the bound (57 ps off against 50)
and passes a bound of 60 ps.

Results
-------

Clock figures are those of ``make clock-latency`` and sign-off, which agree,
the cell counts those of the routed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - clock 4
   * - port registers, mean clock arrival SS / TT / FF
     - 679 / 512 / 412 ps
     - 624 / 471 / 378 ps
   * - port registers, worst off the mean SS / TT / FF
     - 108 / 105 / 99 ps
     - 62 / 58 / 55 ps
   * - port registers over 47 ps SS / TT / FF
     - 726 / 336 / 202
     - 150 / 122 / 53
   * - engine clk pins plus the old view's insertion, SS
     - 613 to 754 ps
     - 614 to 646 ps
   * - setup at SS, sign-off
     - -61.4 ps, 324 ends
     - -78.2 ps, 52 ends
   * - hold at SS / FF, sign-off
     - -11.2 ps, 2 ends / -34.5 ps, 60 ends
     - -29.5 ps, 48 ends / -41.2 ps, 179 ends
   * - pins over the slew limit
     - 1 (345 ps)
     - 6 (585 ps)
   * - hold buffers
     - 9,104
     - 5,112
   * - clock tree cells
     - 425
     - 572
   * - port buffers
     - 1,281
     - 1,390
   * - repair buffers and rewritten logic
     - 7,068
     - 6,848
   * - region buffers, lockup latches, ties
     - 116, 64, 1
     - 113, 64, 1
   * - tap cells, outside the cell count below
     - 15,345
     - 15,345
   * - synthesized cells kept by name
     - 11,505
     - 11,923

The routed top holds 29,564 cells in run 19 and 26,023 in clock 4 (engines,
taps and fillers aside), against 12,464 and 12,697 synthesized (the second
from the RTL with two MBIST status stages). The hold buffers fell by 44%, and
those in the west station fences from 5,636 to 2,979, since a port register
now stands at most 62 ps from the mean instead of 108.

Clock arrival by group in run clock 4 on sign-off's parasitics, mean over the
group's registers, and each engine's ``clk`` pin plus the insertion delay of
the views that the layout was balanced on (263.5 ps SS, 142.5 ps FF):

.. list-table::
   :header-rows: 1

   * - row
     - west SS / FF
     - east SS / FF
     - engine SS / FF
   * - 0
     - 665 / 407
     - 640 / 415
     - 614 / 370
   * - 1
     - 658 / 397
     - 654 / 407
     - 614 / 370
   * - 2
     - 673 / 417
     - 647 / 408
     - 626 / 379
   * - 3
     - 653 / 398
     - 664 / 414
     - 629 / 383
   * - 4
     - 669 / 408
     - 673 / 424
     - 642 / 393
   * - 5
     - 665 / 412
     - 668 / 420
     - 642 / 393
   * - 6
     - 684 / 433
     - 661 / 420
     - 645 / 395
   * - 7
     - 660 / 411
     - 680 / 426
     - 646 / 397

MBIST controller 652 / 400 ps, status registers 650 / 398 ps, AXI registers
548 / 341 ps. The router's estimates had every group within 10 ps of its
engine. Timed on sign-off's parasitics the stations stand 20 to 50 ps after
their engines, and the north half of the trunk is 30 ps slower than the
south.

What stays open
---------------

* Sign-off's clocks check still fails in clock 4: 150 of 2,722 port
  registers lie more than 47 ps from the mean at SS, the worst
  ``u_mbist.done`` in row 0's channel group, 62 ps early, and at TT and FF
  row 6's west stations, 58 and 55 ps late. The balance works on the
  router's estimates, which put the groups within 10 ps of their engines;
  the rows now need it done again on extracted wires, or a margin of about
  20 ps.
* ``axi_clk`` came out 80 ps ahead of ``clk`` once routed (544 against 624 ps
  at SS), although both estimates had it within 20 ps: its tree runs the
  column to the enable stages. This is the 179 hold misses at FF on shift
  paths from ``u_enable_pipe`` to ``u_status``, and most of the setup miss into
  the AXI read data, whose launch register is clocked at 639 ps and whose
  capture register at 493 ps.
* Six pins over the slew limit, on four nets of about 70 um from scan and
  MBIST stages in channel 4 to the foot of row 4's west station fence, each
  driven by a BUFx2. Global routing read 95 ps on them, and detailed routing
  took them 115 um north and back (300 um of wire) round the crowded gap at
  the clock root. Run clock 2 had no pin over the limit.
* The engine views were rebuilt while clock 4 was judged: the sign-off run of
  slack, clocks and electrical above read the new views, and the layout was
  balanced on the old ones. A run of slack and electrical on the old views,
  just before the rebuild (``build/s3_clock_signoff_se4``), read -78.7 ps of
  setup and -41.3 ps of hold at FF, so the figures hardly moved. On the new
  views a station tree comes out later than its engine's registers, so the
  balance now delays the engine pins to the latest station group. That was
  judged at the clock tree step only (clock try 16 and run clock 6), since
  no layout on the new views routed.
* Hold chains behind the west ports remain where the station is clocked
  later than the reference register: ``w0_data[5]`` reaches
  ``u_west0.engine_data[5]`` through six hold buffers (75 ps at FF), its
  capture clock 31 ps after the reference's. The derate on the unshared
  latency, 33 ps of hold at FF (Niteroi-IBC specification, section
  Clocking), takes most of a port path's own delay, so a port without a
  chain needs less latency below the trunk's root. The engine's shorter tree
  of the new views allows about 100 ps less at SS once the station trees are
  as fast.
* Global routing of the current netlist fails with every grid and tree tried
  here, at the west channel beside rows 1 and 2 and in channel 4, as the
  record of the top grid found for run 19's tree on the same netlist. Runs
  clock 2 to 4 used run 19's grid, not the grid of the power and IR work, and
  no layout of the current netlist and engine views has been routed.
* Not run: the other sign-off groups, flat timing and the project's checks on
  clock 4.

Closing on the current netlist
------------------------------

The runs below take the structure above to the RTL with two MBIST status
stages, the project's grid and the engine views of 01:54 (insertion 160.6 ps
at SS and 98.4 ps at FF). Routed layouts were built with ``make layout
LEVEL=ibc_top OUT=build/s3_close``, judged with ``signoff run
signoff/ibc_top.toml -j 4 --only slack,electrical`` and measured with ``make
clock-latency``. Each change was first judged at the clock tree step on the
placement of run close 2, in ``build/s3_close_try``. The layout program's
log lines behind this part are kept in ``tools/logs/top_close.txt``.

Causes
~~~~~~

Run close 1 is the flow as committed at ``5e3601e``. Global routing stopped
1,732 edges short, beside rows 2 to 4 of the west channel and in the gap of
channel 4. The placer kept the port buffers out of the station fences, which
fill the channels beside the engines, so each buffer went to a gap between
engines or further, and every port net ran the channel twice. The worst path
at the clock tree step shows it::

   w0_data[106] (in)            port at (0, 97.8)
   load_slew1975/Y  68.4 ps     (56.0, 122.3)
   load_slew1976/Y  66.1 ps     (151.0, 121.8)
   input77/Y        99.2 ps     (176.2, 10.0)
   load_slew5497/Y 126.9 ps     (231.8, 121.8)
   load_slew5498/Y 130.8 ps     (55.4, 122.6)
   slack -270.7 ps to u_west0.engine_data[106]

The second MBIST status stage, fenced beside the AXI block, is reset by
``u_reset.column_rst_n`` in the south channel in the same cycle, and missed
by 225 ps at the tree step through 14 repeaters.

The AXI tree, built as one tree from the north port, split the column's
whole height at its top levels, since the eight enable stages stand one in
each channel. The north registers were clocked down to row 5 and back, 75 ps
after the core's mean at the tree step. Split into two trees, the builder made
ten levels for the seven enable stages and clocked them at 950 ps.

On extracted wires the groups that the router's estimates had balanced stood
up to 74 ps from the mean at SS (run close 3), and the engine pins plus their
insertion spread from 603 to 663 ps. A trim on the slow corner alone left row
5's east stations 9 ps late at SS but 37 ps late at FF (run close 4), because
their tree has more wire than cells.

Fix
~~~

``flow/ibc_top/port_buffers.tcl`` buffers the ports before global placement
and puts each buffer into the fence of the logic on its inner net (1,656 of
1,728 buffers). The second status stage stands in channel 5, one above the
first. ``axi_clk`` has a tree for its 58 north registers, delayed before its
root to the core's mean, and a chain of BUFx24 repeaters at the trunk's wire
rule down the column for the enable stages. Hold repair may use the HB delay
cells, which took the tree step's hold cells from 7,105 to 3,195 on the same
placement.

After detailed routing, ``flow/ibc_top/clock_trim.tcl`` writes the layout,
times it in OpenROAD with ``scripts/clock_latency.tcl`` at the slow and fast
corners, and moves each register group, each engine pin and the AXI north
root to the mean of all ``clk`` registers. A group's lag is taken as a share
of the mean, averaged over both corners. Delay buffers are added or taken out
before the roots, the cells are legalized with all others locked, and only the
touched nets are routed again. Two rounds (``CLOCK_TRIM_ROUNDS``) added 21
buffers and took out 23 in run close 5, and each detailed route of the
trim took about 15 s.

The same step then releases hold cells that repair placed on estimates. On
the extracted wires of run close 5 every west station input had 10 to 110 ps
of hold slack at FF, most of them 40 to 90 ps, while 463 ends missed setup at
SS by up to 40 ps, through as many as four HB cells. A chain of hold cells
that ends at registers, on paths that miss setup at SS, loses cells from its
start while its hold slack at SS and at FF stays 25 ps above zero. The
latency script reads the constraints again on the extracted wires before it
takes these slacks, because the port delays count from the register nearest
the mean when they are read.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - close 1
     - the flow at ``5e3601e``
     - global routing stopped, 1,732 edges short; setup -270.7 ps at the tree
       step
   * - close 2
     - port buffers in the fences, status stage 1 in channel 5
     - routed (no edge short); sign-off setup -38.8 ps, hold -35.6 ps at FF,
       6 pins over the slew limit; port registers 65.9 ps off at SS;
       12,046 hold buffers
   * - close tries 1 to 6 (tree step)
     - ``axi_clk`` split, the column on a chain of BUFx16f then BUFx24 at the
       trunk's rule, HB cells, repair buffers joined to their fences
     - north AXI registers at the core's mean; hold cells 7,105 to 3,195;
       joining every buffer to its loads' fence took whole repeater chains
       into the fence at their end (cells moved up to 862 um, setup -921 ps),
       so only hold and port buffers within 30 um join
   * - close 3
     - the tries' flow
     - sign-off setup -23.5 ps, hold -23.2 ps at FF, 2 pins over; port
       registers 74.0 / 62.1 / 56.5 ps off at SS / TT / FF
   * - close 4
     - trim on extracted wires at SS, two rounds
     - port registers 36.7 / 49.7 / 56.2 ps off (0, 11, 11 over); setup
       -37.4 ps, hold -10.5 ps at SS and -6.1 ps at FF
   * - close 5
     - trim at SS and FF
     - port registers 37.8 / 34.9 / 43.6 ps off, none over; setup -40.0 ps
       on 463 ends, hold -16.4 ps at SS and -6.6 ps at FF
   * - close 6
     - final step of close 5 run again with hold cells released on extracted
       slack, every chain on its own (``build/s3_close_eco2``)
     - 1,408 of about 6,300 hold cells out; setup +2.0 ps, but hold -66.9 ps
       at SS on 417 ends and -49.5 ps at FF on 586, because a chain before a
       port buffer and one before the register spent the same slack
   * - close 7
     - release only from chains that end at registers, 15 ps margin
     - 631 hold cells out; setup -31.4 ps on 135 ends; hold at FF -17.5 ps
       on 113 ends, on port paths that the release had timed with at least
       15 ps to spare
   * - close 8
     - constraints read again on the extracted wires before the hold slacks
       are taken, 25 ps margin
     - 327 hold cells out; setup -37.7 ps on 201 ends; hold as in close 5

Results
~~~~~~~

Port register figures are sign-off's clocks check where it ran and ``make
clock-latency`` elsewhere, slack and slew are sign-off's, and cell counts are
those of the layout program's logs.

.. list-table::
   :header-rows: 1

   * - figure
     - close 2
     - close 5
     - close 8
   * - global routing
     - no edge short
     - no edge short
     - no edge short
   * - port registers, worst off the mean SS / TT / FF
     - 65.9 ps at SS
     - 38.6 / 34.5 / 43.3 ps (sign-off)
     - as close 5
   * - port registers over 47 ps SS / TT / FF
     - 359 at SS
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - ``axi_clk`` mean against ``clk`` mean, SS / FF
     - 603.6 / 625.6 ps at SS
     - 678.3 / 633.7 and 358.7 / 383.6 ps
     - as close 5
   * - setup at SS
     - -38.8 ps, 534 ends
     - -40.0 ps, 463 ends
     - -37.7 ps, 201 ends
   * - hold at SS / TT / FF
     - -35.6 ps at FF, 19 ends
     - -16.4 ps (8) / -6.3 ps (2) / -6.6 ps (33)
     - as close 5
   * - pins over the slew limit
     - 6 (670 ps)
     - 2 (347 ps)
     - 2 (347 ps)
   * - hold cells placed before routing, tree step and global route
     - 7,490 and 4,556
     - 3,304 and 2,965
     - 3,304 and 2,965, 327 released

Sign-off's clocks check on run close 5 (``build/s3_close_clocks5``)::

   pass port_skew/func/SS/clk: 0.038585 ns (at most 0.04705), u_west4.engine_data[127]$_DFFE_PP_/CLK at 0.5959, mean 0.6345; 0 of 2722 port registers over
   pass port_skew/func/TT/clk: 0.034542 ns (at most 0.04705), u_west3.engine_type[1]$_DFFE_PP_/CLK at 0.5135, mean 0.479; 0 of 2722 port registers over
   pass port_skew/func/FF/clk: 0.043317 ns (at most 0.04705), u_east5.east_result[32]$_DFFE_PP_/CLK at 0.4272, mean 0.3839; 0 of 2722 port registers over
   fail pending/*: nothing fails under the pending row ibc_top:clocks: remove the row

Every other item of the check passed, clock slew at TT included (59.5 ps
against 60). The release changes no clock net, and ``make clock-latency``
read run close 7 exactly as close 5, so the clocks check was not run again on
close 7 or close 8.

Runs close 6 and close 8 ran the final step again on the routed database of
close 5, in ``build/s3_close_try``, and were exported to
``build/s3_close_eco2`` and ``build/s3_close_eco4``. The flow is
deterministic from the same inputs: the whole layout of close 7 gave the
same trim and the same 631 released cells as its rerun of the final step, and
a whole ``make layout`` of the committed flow into ``build/s3_close`` wrote a
DEF identical to that of close 8.

What stays open
~~~~~~~~~~~~~~~

* Setup at SS misses by 37.7 ps on 201 ends in run close 8, all west port
  paths such as ``w0_data[63]`` to ``u_west0.engine_data[63]``. The port
  budget's derate acts on the whole latency on both sides, about 64 ps of
  setup at SS, since sign-off credits no shared clock path against the
  reference register. Less latency below the root is the remedy: the station
  trees are the slowest groups (about 290 ps from the tap), and every other
  group and the engines are delayed to them.
* Hold misses by 16.4 ps at SS on 8 ends (``s_axi_wdata[2]`` to
  ``u_regs.error_clear[2]``, an AXI input path) and by 6.6 ps at FF on 33.
  The trim moves clocks after the last hold repair, and no repair runs on the
  extracted wires.
* Two pins over the slew limit: ``u_eng2/in_data[77]`` at 347 ps against
  315 ps and ``hold12881/Y`` at 346 ps against 320 ps.
* West port paths still carry chains of up to four HB cells (``w0_data[80]``
  in close 5). The release takes cells only from the register end.
* ``axi_clk`` stands 44.6 ps after the ``clk`` mean at SS and 24.9 ps before it
  at FF, since its north tree has less wire than the core's; both lie within
  the AXI ports' window of 94 ps.
* Sign-off's clocks check passed every port skew item of close 5 and failed
  only its pending row for ``ibc_top:clocks``, which no longer fails.
* Not run: the other sign-off groups, and routing and DRC after the trim's
  incremental routes.

Trim at three corners and the engines' register arrival
-------------------------------------------------------

The runs below start from the layout at ``8f82469`` (``build/ibc_top``),
whose final trim printed the line below and went on to GDS. They were built
with ``make layout LEVEL=ibc_top OUT=build/h_clock`` on eight threads and
measured with ``make clock-latency LEVEL=ibc_top OUT=build/h_clock``. Each
idea was first judged at the clock tree step on the placement of
``8f82469``, in ``build/h_clock_try``. The layout program's log lines behind
this part are kept in ``tools/logs/top_clock_trim.txt``, and the trim's
figures of the stopped runs in ``build/h_clock_run1`` to ``build/h_clock_run6``::

   clock trim round 2, slow: FAIL  slow clk: mean 654.5 ps, port registers 2722, worst 55.3 ps off (u_east5.east_valid$_DFF_P_), 39 over 47.0 ps

Causes
~~~~~~

The trim moved a group by whole BUFx4f cells of about 24 ps against a
tolerance of 10 ps on its mean, judged the groups on a blend of SS and FF,
and stopped after two rounds whatever it had reached. A group whose tree has
a different share of wire than the core's cannot meet the mean at both
corners with one delay: ``u_east5`` stood 37 ps before the mean at SS and 9 ps
after it at FF. Nothing judged the port registers one by one.

The top's groups were balanced to each engine pin plus 160.6 ps, the
mid-range of the clock tree paths in the engine's slow view. The shortest of
these paths ends at the SRAM clock pins, which the engine's tree reaches at 110
to 177 ps at SS, while every engine register lies between 208 and 232 ps (the
engine's own ``make clock-latency``, ``build/h_clock_engine``). Sign-off's
mean over the engine's registers is 218.2 ps at SS and 134.7 ps at FF. This is
where the two means part. The engines' registers outnumber the top's eleven to
one, so the mean over both levels lay 45.7 ps after the top's own at SS and
37.1 ps at FF.

The east station trees ran from the tap across the engine, and at the tree
step the latest station group stood 80 ps after its engine's registers, so
the engine pins were delayed by two to five BUFx4f cells each and every other
group followed. ``axi_clk`` reached its north tree through 27 BUFx4f cells, which
slow down more from FF to SS than the core's trunk of wire and BUFx24 cells.
Its registers stood 55.8 ps after the ``clk`` registers that exchange data
with them at SS and 32.0 ps before them at FF.

The specification credited port paths with the clock path that the reference
register and the port register share. Sign-off's setup report of
``8f82469`` shows no such credit on a west port path whose reference,
``u_mbist_status_pipe.stage[1][79]``, shares ``clk_trunk`` with the capture
register ``u_west0.engine_data[63]``::

   0.0000    1.5493   clock reconvergence pessimism

Fix
~~~

Every group now meets the mean arrival at the eight engines' registers, the
mean engine pin arrival plus 218.2 / 163.7 / 134.7 ps at SS / TT / FF, and no
engine pin is delayed. The west station trees take SLVT cells, as the
engine's tree does, and the east, channel and north trees RVT cells, which
slow down more and make up for their longer wire. These three hang on the
branch above the tap. The AXI north root is fed through five BUFx24 hops
along the north channel and a short chain. Delay cells stand beside their
root. The trim times SS, TT and FF side by side, gives each chain the mix of
up to six cells (HB cells and buffers, SLVT and RVT) that best meets its
group's figures and port registers at all three corners, changing at most
three cells a round, moves a group that is late with no chain one trunk stage
up, and stops the layout if a group is still outside after six rounds. The
specification, section Clocking, describes the structure.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - clock 7
     - engines' register arrival as target, no engine pin delayed, east roots
       on the branch, AXI hops, trim at three corners; RVT trees
     - port registers within 44.7 / 39.2 / 36.5 ps at the first round; row 0's
       west stations 17 ps late at SS and 9 ps early at FF, the others alike,
       row 0's channel 41 ps late with no chain; stopped in round 2
   * - clock 8
     - SLVT trees but for the east stations, channel feeds on the branch
     - each west station group off by about the same at SS and FF (at most
       7 ps apart, against up to 29 ps in clock 7); row 3's channel 4 ps
       early at SS and 19 ps late at FF, which no mix of chain cells meets;
       stopped in round 3
   * - clock 9
     - channel and north trees in RVT too
     - every group but row 0's channel in reach; that one 24 / 19 / 13 ps
       late with no chain left; stopped in round 2
   * - clock 9 trim
     - final step again on clock 9, a late group moves up one trunk stage
     - row 0's channel met its target above ``clk_trunk_0_0``; row 5's
       channel swung between 555 and 601 ps at SS, since its chain cells
       drove the long feed wire; the layout stopped after six rounds with
       one group outside
   * - clock 10
     - delay cells beside their root
     - row 0's channel 20 / 15 / 9 ps late with no chain, not moved up since
       FF was within 10 ps; stopped in round 2
   * - clock 11
     - moved up when late at every corner, three cell changes a round
     - row 1's channel 6 ps late at SS and 11 ps early at FF (1.06 of its
       allowance), out of reach of the cells tried; stopped in round 4
   * - clock 12
     - large SLVT buffers among the chain cells
     - every group in place after two rounds, 233 hold cells released

Results
~~~~~~~

Clock figures are those of ``make clock-latency``, the means at the port
registers and of the engines' registers those of its register lists, and
slack that of the latency script's session in OpenROAD on the routed DEF with
the functional constraints, which read the layout at ``8f82469`` exactly as
sign-off did (-36.8 ps of setup and -25.2 ps of hold at SS).

.. list-table::
   :header-rows: 1

   * - figure
     - ``8f82469``
     - clock 12
   * - ``clk`` mean SS / TT / FF
     - 654.5 / 496.1 / 398.7 ps
     - 574.7 / 443.4 / 365.1 ps
   * - port registers, mean SS / TT / FF
     - 656.8 / 495.9 / 397.3 ps
     - 574.2 / 443.5 / 365.9 ps
   * - port registers, worst off the mean SS / TT / FF
     - 55.3 / 39.1 / 33.6 ps
     - 27.8 / 29.0 / 28.3 ps
   * - port registers over 47 ps SS / TT / FF
     - 39 / 0 / 0
     - 0 / 0 / 0
   * - engines' registers SS / TT / FF
     - 704.3 / 538.3 / 439.1 ps
     - 575.5 / 444.1 / 366.7 ps
   * - engines' registers after the ``clk`` mean SS / TT / FF
     - 49.8 / 42.2 / 40.4 ps
     - 0.8 / 0.7 / 1.6 ps
   * - AXI registers after their ``clk`` partners SS / TT / FF
     - 55.8 / -1.3 / -32.0 ps
     - 6.8 / 5.8 / 4.2 ps
   * - cells before the AXI north root
     - 27 BUFx4f
     - 5 BUFx24 hops, 5 delay cells
   * - engine pins delayed
     - 2 to 5 cells each
     - none
   * - derate on a port path, setup SS / hold FF
     - 66 / 40 ps
     - 57 / 37 ps
   * - setup at SS
     - -36.8 ps, -1,979 ps total, 156 ends
     - -32.0 ps, -1,099 ps total, 145 ends
   * - hold at SS / FF
     - -25.2 ps (25 ends) / -8.0 ps (21 ends)
     - +8.7 ps / -9.6 ps (4 ends)
   * - clock cells by name (trees, chains, trunk, AXI)
     - 670
     - 554
   * - global route, router DRC after the trim
     - 0 edges short, 0
     - 0 edges short, 0

Sign-off's clocks check on clock 12 (``build/h_clock_so``) passed every item
but the pending row, which asks to be removed::

   pass port_skew/func/SS/clk: 0.027278 ns (at most 0.04705), u_east2.east_valid$_DFF_P_/CLK at 0.548, mean 0.5753; 0 of 2722 port registers over
   pass port_skew/func/TT/clk: 0.028625 ns (at most 0.04705), u_reset.engine_rst_n[0]$_DFF_P_/CLK at 0.4724, mean 0.4438; 0 of 2722 port registers over
   pass port_skew/func/FF/clk: 0.02811 ns (at most 0.04705), u_west6.engine_data[65]$_DFFE_PP_/CLK at 0.3935, mean 0.3654; 0 of 2722 port registers over
   pass port_skew/func/SS/axi_clk: 0.033226 ns (at most 0.0941), u_regs.s_axi_rdata[8]$_DFFE_PP_/CLK at 0.6107, mean 0.5774; 0 of 55 port registers over
   pass slew/func/TT: 58.709 ps (at most 60), u_west2.skid_data[66]$_DFFE_PP_/CLK; 0 of 4074 pins over
   fail pending/*: nothing fails under the pending row ibc_top:clocks: remove the row

The setup misses of clock 12 are all west station inputs (``u_west5`` 44,
``u_west6`` 42, ``u_west4`` 33), the hold misses at FF are AXI inputs into
``u_regs`` (``error_clear[3]``, ``enable[3]``, ``enable[4]``). A whole ``make
layout`` of the committed flow stands in ``build/h_clock``, and the make step
reports its inputs unchanged.

What stays open
~~~~~~~~~~~~~~~

* Not run: sign-off beyond its clocks check on clock 12, flat timing across
  both levels, and the project's checks. The mean over both levels
  above is reckoned from the engine's 5,669 registers at the engines' mean
  arrival, not timed.
* The mean at the port registers fell by 82.6 ps at SS but the derate on a
  port path only by 9 ps: the groups now meet the engine's own registers
  (218.2 ps after the pin), later than its view's mid-range. Less latency
  needs a faster trunk or a shorter engine tree.
* Setup at SS misses by 32.0 ps on 145 west port paths and hold at FF by
  9.6 ps on 4 AXI input paths. Data path repair after routing is left to the
  stage that follows the trim.
* The estimates at the tree step put row 0's channel within 5 ps of its
  target, and the extracted wires 20 ps later. Such a group is moved up one
  trunk stage only by the trim, which then routes its feed to the trunk net
  above the branch.
* The trim's cell delays come from the libraries at a light load. A chain
  cell beside a long wire takes far more, so the trim depends on the chains
  standing beside their roots, as the tree step places them.
* The engine's register arrival is a figure of its sign-off, kept in
  ``flow/ibc_top/engine_insertion.tcl``, which stops the layout if the
  engine's view no longer spans it. A new engine layout needs it measured
  again. The integration notes, section What the top must provide, still say
  that the top reads the insertion from the engine's view.
