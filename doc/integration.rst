Niteroi-IBC integration notes
=============================

Niteroi-IBC is delivered as the hardened block ``ibc_top``, routed at
241.92 x 978.48 um, which contains eight placed instances of the hardened
engine ``ibc_engine`` (220.32 x 110.16 um). Its west ports connect to the
encoder's eight stream pipes, its east ports to the mode decision, its north
port to the AXI4-Lite control bus, and its south pins to the test controller.
The behaviour at the ports and registers is defined in the Niteroi-IBC
interface, and the structure behind it in the Niteroi-IBC specification.

Hand-off
--------

The views of both levels are built by ``make views`` from a clean checkout
into ``build/views/ibc_top/`` and ``build/views/ibc_engine/``. The target first
calls the layouts of both levels, which run again only where the inputs behind
their stamps have changed, and the engine's abstract, which is made again only
where the engine's GDS has changed. It then builds the views of each level from
the routed layouts and reads them back. ``make views-from-layouts`` does the
second part alone, on the layouts as they stand. Nothing under ``build/`` is
kept in the repository.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - file
     - made by
   * - GDS
     - both
     - ``LEVEL.gds``
     - ``make views``, a copy of the routed GDS. The top's GDS already holds
       the engine's GDS under its eight instances, because the layout merges
       the engine view into it.
   * - LEF abstract
     - both
     - ``LEVEL.lef``
     - ``make views``
   * - Liberty
     - both
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, at SS
       (0.63 V, 100 C), TT and FF
     - ``make views``, one session for each corner
   * - netlist
     - both
     - ``LEVEL.v``
     - ``make views``, the final netlist with scan stitched, which also
       holds the taps, fillers and decaps
   * - SPEF
     - both
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``make views``, the router's extraction with the kit's rules
   * - SDC
     - both
     - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - ``make views``
   * - pin order
     - both
     - ``LEVEL_pin_order.csv``, and ``doc/pin_order_LEVEL.csv`` in the
       repository
     - ``make views``, ``make pin-order`` for the copies in ``doc/``
   * - engine budgets
     - ``ibc_engine``
     - `Engine port budgets`_, ``build/views/budgets/engine_budgets.rst``
     - ``make engine-budgets``
   * - MBIST register map
     - ``ibc_top``
     - Niteroi-IBC interface, sections AXI4-Lite slave and MBIST
     -
   * - IR results
     - both
     - static drop per rail in functional and MBIST modes, with the bump sites
       that were used
     - ``make signoff``

The engine's abstract and timing views are those that the top was laid out
against, as ``make abstract`` writes them. The top's are made in the same way,
one session a corner, from the final constraints without their
``set_driving_cell`` lines, because a driver would add its own delay to every
arc of a view. The top's flow settings name no typical libraries, so the
typical session is given the kit's typical libraries and the engine's typical
view.

The kit's extraction rules describe a single process corner, so the three
SPEF files of a level hold the same extraction under the name of each corner.
The kit's technology LEF gives the via layers no resistance, and the
platform's RC settings give them in kilohms. The extraction script sets each
via layer to the platform's value in ohms before it extracts. The flow's own
final extraction runs without this step, so its vias carry a thousandth of
their resistance. ``make abstract`` therefore extracts the engine again with
the same script before it writes the engine's timing views. Against the
sign-off parasitics, the router's extraction put the clock at ``u_eng7/clk``
37 ps earlier at SS on top layout run 19 (late arrival 487.8 ps against
524.8 ps). Sign-off extracts on its own and is not affected.

Each mode's SDC is written by the router after it has read the mode's
constraints on the routed layout, with the parasitics at SS and FF. Each port
budget then names the register pin that the constraints choose for the mean
clock arrival, and the file needs no helper script. The constraints under
``constraints/`` remain the source. The engine's three files were read by
OpenSTA on the engine's hand-off netlist without a warning.

Read-back check
~~~~~~~~~~~~~~~

``scripts/check_views.py`` reads the views of one level and fails on any of
the following. ``make views`` runs it on both levels at its end.

.. list-table::
   :header-rows: 1

   * - views
     - compared
   * - LEF and netlist
     - every signal pin of the LEF against the ports of the netlist's top
       module, by name, direction and bus width
   * - Liberty and LEF
     - at each corner, every LEF signal pin has a Liberty pin of the same
       direction and width, and every port with a budget against a clock in
       the ``func`` constraints has an arc from that clock's port (setup and
       hold for an input, a clock edge for an output). The unread inputs and
       constant outputs that the sign-off configuration lists are exempt.
   * - GDS
     - one top cell of the level's name, with the LEF's outline. At the top,
       the engine cell holds shapes, is placed exactly eight times, and
       matches the engine's own GDS in outline, shapes and instances.
   * - SPEF
     - one file for each corner, each naming the level as its design

Its unit tests (``tests/test_views.py``) give it small hand-written views in
``tests/cases/views/``, once as they should be and then with a pin dropped and
a direction turned in the LEF, a missing setup and hold arc, one instance
short, an empty or changed block cell, a wrong SPEF design and a missing
corner. Each damaged view fails.

``make views-from-layouts`` was run on the signed-off engine layout (final DEF
sha256 ``20e3d01db962``) and on the top's layout at commit ``63e5d42`` (final
DEF sha256 ``6c4def8332f1``). Both levels pass.

.. list-table::
   :header-rows: 1

   * - level
     - ports (bits)
     - clocked ports with an arc
     - exempt
     - engine instances
   * - ``ibc_engine``
     - 20 (234)
     - 231
     - 0
     -
   * - ``ibc_top``
     - 76 (1,763)
     - 1,723
     - 33
     - 8, equal to the engine's own GDS

``make views`` then ran end to end on the same layouts: both layouts were up to
date by their stamps, the engine's abstract was kept since its GDS had not
changed, the views written by the run above were up to date by theirs, and the
read-back of both levels agreed again.

Clocks
------

The core clock enters on ``clk`` at the middle of the west edge, with a period
of 941 ps. The AXI clock enters on ``s_axi_aclk`` on the north edge. It must
be ``clk`` divided by 2 outside the block, because the block contains no
divider and times the two clocks as synchronous. Each rising edge of
``s_axi_aclk`` must coincide with a rising edge of ``clk`` at the pins. Either
of the two phases is allowed. The top's constraints assume no offset between
the two clocks at the pins. Any offset in the chip must be given to the top's
constraints as source latency, and the top timed again with it.

In scan shift both clock ports carry the same 10 ns test clock.

Resets
------

``rst_n`` (core domain) and ``s_axi_aresetn`` (AXI domain) are active low and
asynchronous at the pins, and each is synchronized inside the block. Each can
be asserted alone. The minimum assertion and the effect of each reset alone
are given in the Niteroi-IBC interface, section Clocks and resets.

After a core reset the AXI master need not wait. A transfer to a core-domain
register is simply not accepted until the core reset has ended at the last
engine, and ``STATUS.core_reset`` shows when that has happened. A write to
``MBIST_CTRL`` accepted in the few cycles after ``rst_n`` falls can be lost,
so software that resets the core repeats a start that it issued then. The encoder
may present beats at any time, because a west port accepts none before its
engine has left reset.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - modes
     - input arrives after the edge
     - output due before the edge
   * - ``wk_valid``, ``wk_data``, ``wk_type``
     - ``clk``
     - ``func``, ``mbist``
     - 470 ps
     - 
   * - ``wk_ready``
     - ``clk``
     - ``func``, ``mbist``
     - 
     - 470 ps
   * - ``ek_valid``, ``ek_result``
     - ``clk``
     - ``func``, ``mbist``
     - 
     - 380 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - ``func``, ``mbist``
     - 940 ps
     - 940 ps
   * - ``scan_en``, ``scan_in``
     - test clock
     - ``shift``
     - 4 ns (40%)
     - 
   * - ``scan_out``
     - test clock
     - ``shift``
     - 
     - 4 ns (40%)
   * - ``scan_mode``
     - none
     - all
     - held at 0, and at 1 in ``shift``
     - 
   * - ``rst_n``, ``s_axi_aresetn``, ``mbist_start``
     - none
     - all
     - asynchronous, into a synchronizer
     - 
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - ``func``, ``mbist``
     - 
     - 470 ps, registered levels that stay constant between runs

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and a load of
5 fF on each output. The west inputs and outputs have the encoder's pipes
across the die on the other side, which is why both of their budgets are
long. ``mbist_start`` must stay high for at least three ``clk`` cycles, and
low for at least three before its next rising edge, so that the
synchronizer sees each level.

The engine's own budgets, and what a top must provide for the engine to stay
signed off, are given in `Engine port budgets`_.

Engine port budgets
-------------------

The engine is signed off alone, against budgets at its ports that its
constraints (``constraints/ibc_engine_*.sdc``) set. Every budget is taken
against the mean clock arrival at the engine's own registers, which sign-off
measured at 218 ps after the ``clk`` pin at SS and 135 ps at FF. The top's
budgets in `Port budgets`_ end at the top's station registers and are not
passed on. Each engine port instead meets a register of the top across the
channel, so each boundary path is one ``clk`` period from register to
register. The top's share of that period is the input or output delay below,
and the engine closes the rest less the 30 ps setup uncertainty. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, and
the budgets hold in all three modes.

.. list-table::
   :header-rows: 1

   * - engine ports
     - top register
     - input delay (ps)
     - output delay (ps)
     - engine's share (ps)
     - reason
   * - ``in_valid``, ``in_data``, ``in_type``
     - west station
     - 280, min 0
     -
     - 631
     - the station register's clock-to-output and up to 12 um of channel
   * - ``in_ready``
     - west station skid buffer
     -
     - 470, min 0
     - 441
     - ``in_ready`` selects the skid buffer across 132 bits, so the top keeps
       the larger part
   * - ``res_valid``, ``res_data``
     - east station
     -
     - 280, min 0
     - 631
     - up to 12 um of channel and the station register's setup
   * - ``cfg_enable``
     - ``ENABLE`` stage on ``axi_clk`` beside the engine
     - 280, min 0
     -
     - 631
     - launched on an ``axi_clk`` edge, which coincides with a ``clk`` edge,
       so it is timed against ``clk`` with the channel's share
   * - ``stat_error``
     - ``ERROR`` and block counters
     -
     - 280, min 0
     - 631
     - as the results
   * - ``bist_active``, ``bist_op_*``, ``bist_addr``, ``bist_bg``
     - MBIST bus stage in the channel
     - 280, min 0
     -
     - 631
     - as the stream inputs. ``bist_active`` is held at 1 in ``mbist`` and
       its edges are timed in ``func``.
   * - ``bist_fail``
     - fail flag return stage
     -
     - 280, min 0
     - 631
     - as the results
   * - ``rst_n``
     - core reset stage of the engine
     - 280, min 0
     -
     - 631
     - as the stream inputs
   * - ``scan_in``, ``scan_out``
     - lockup latch at the engine boundary
     - 280, min 0; 4,000 in ``shift``
     - 280, min 0; 4,000 in ``shift``
     - 631; 5,970 in ``shift``
     - 40% of the 10 ns test clock in ``shift``, as at the top's scan ports
   * - ``scan_en``
     - ``scan_en`` port of the top, through its trunk
     -
     -
     -
     - held at 0 in ``func`` and ``mbist``. In ``shift`` the engine's own
       sign-off holds it at 1, and flat timing takes it from the top's port,
       with the top's budget of 0 to 4,000 ps, to the engine's scan registers
   * - ``scan_mode``
     - ``scan_mode`` port of the top
     -
     -
     -
     - held at 0 in ``func`` and ``mbist`` and at 1 in ``shift``

The engine's timing views give what these budgets mean at its pins, against
the clock at its ``clk`` pin. The figures below are read at 40 ps of clock and
data slew and a load of 5 fF, each the worst bit of its group. A negative
setup lets the input arrive after the clock edge at the pin, because the
registers behind it are clocked later.

.. list-table::
   :header-rows: 1

   * - engine ports
     - setup at SS (ps)
     - hold at FF (ps)
     - clock to output, latest at SS (ps)
     - clock to output, earliest at FF (ps)
   * - ``in_valid``, ``in_data``, ``in_type``
     - 301
     - 107
     -
     -
   * - ``in_ready``
     -
     -
     - 467
     - 255
   * - ``res_valid``, ``res_data``
     -
     -
     - 475
     - 220
   * - ``cfg_enable``
     - -48
     - 94
     -
     -
   * - ``stat_error``
     -
     -
     - 381
     - 206
   * - ``bist_active``, ``bist_op_*``, ``bist_addr``, ``bist_bg``
     - 185
     - 105
     -
     -
   * - ``bist_fail``
     -
     -
     - 399
     - 202
   * - ``rst_n``
     - -40
     - 101
     -
     -
   * - ``scan_in``
     - -29
     - 96
     -
     -
   * - ``scan_out``
     -
     -
     - 397
     - 181

The clock of the engine, in ps. The arrivals at the ``clk`` pins are those of
the eight instances in the top, early to late. The insertion is the shortest
and the longest tree path of the timing views, and the shortest one ends at
the macros, which the engine clocks ahead of its registers.

.. list-table::
   :header-rows: 1

   * - corner
     - arrival at the engine pins in the top
     - insertion, shortest to longest path
     - mean register arrival, engine sign-off
   * - SS
     - 316 to 418
     - 101 to 236
     - 218
   * - FF
     - 204 to 283
     - 58 to 155
     - 135

The three tables are printed by ``make engine-budgets`` into
``build/views/budgets/engine_budgets.rst``, which also lists the files that
they were read from with their digests. The figures here come from the views
of the engine that passed its recorded sign-off (final DEF sha256
``20e3d01db962``), from that sign-off's report, and from the top's layout at
commit ``63e5d42`` (final DEF sha256 ``6c4def8332f1``), whose engine pins a
timer reads with the top's sign-off parasitics. No engine pin is delayed in
that layout, so the pins follow the trunk, and each row's groups are trimmed
to the mean over the engines' registers. After a new layout of either
level, ``make views`` followed by
``make engine-budgets`` gives the tables again.

What the top must provide
~~~~~~~~~~~~~~~~~~~~~~~~~

For the engine to stay signed off inside a top, the top must provide the
following.

* Clock arrival. A top register at the other end of an engine port must be
  clocked at the engine's pin arrival plus its mean register arrival (218 ps at
  SS, 135 ps at FF), within the margin that the port's budget leaves. The top's
  clock structure takes the engine's mean register arrival from the engine's
  sign-off at SS, TT and FF, checks that the views span it, and trims each
  row's register groups to it on extracted wires (Niteroi-IBC specification,
  section Clocking). The midpoint of the views' insertion lies about 58 ps
  earlier at SS, because the shortest tree paths end at the macros.
* Hold at the engine's inputs. Every input has a minimum delay of 0, so no
  input may change at its pin earlier than 8 ps (the hold uncertainty) after
  the engine's mean register arrival. The views need less, at most 134 ps
  after the clock at ``clk`` at FF. A channel register that is clocked ahead
  of that arrival must make up the difference in its path to the pin.
* Setup at the engine's inputs. Each input must arrive at its pin within 280 ps
  of the engine's mean register arrival.
* Supply at M6. The engine's ``VDD`` and ``VSS`` pins are 20 straps each on M6,
  0.288 um wide and 5.4 um apart within a rail, across the engine's whole
  width. Every strap must be joined from the M7 straps that cross the engine,
  with V6 cuts placed no closer than the via spacing rule allows. The engine
  takes 1% of the static drop (0.69% measured) and the top 2%.
* Keep-outs. The abstract obstructs M1 to M6 over the whole outline, so the top
  routes over an engine on M7 and above only. The pins lie on M4 at the west
  and east edges and on M5 at the north and south edges, and are reached from
  the channel on their own layers. The abstract does not show the engine's
  inside, so only DRC of the merged GDS can judge the top's wires at the
  engine's edge.

Pin order
---------

The pins of both levels are listed in the order in which they lie along each
edge, with layer, position and pitch, in ``doc/pin_order_ibc_top.csv`` and
``doc/pin_order_ibc_engine.csv``. ``make pin-order`` writes both lists from the
routed DEFs with ``scripts/pin_order.py``, which also prints the tables below
(``--table``). A position is the pin's centre in um from the lower left corner
of the die, along the west and east edges its y coordinate and along the
north and south edges its x coordinate. The pitch is the step from the
previous pin of the same group. The lists and tables were made from the top's
layout at commit ``63e5d42`` and the signed-off engine layout, whose pins are
those of top layout run 19 and engine sign-off run 5.

The top's west pins stand in one group for each engine row, level with their
engine, and so do the east pins. ``clk`` and ``rst_n`` lie between rows 3 and
4 on the west edge.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - first (um)
     - last (um)
     - pitch (um)
     - pins
   * - west stream 0
     - west
     - M4
     - 19.596
     - 112.14
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 1
     - west
     - M4
     - 140.556
     - 233.1
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 2
     - west
     - M4
     - 261.516
     - 354.06
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 3
     - west
     - M4
     - 382.476
     - 475.02
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - clock and reset
     - west
     - M4
     - 487.26
     - 491.244
     - 3.984
     - 2
   * - west stream 4
     - west
     - M4
     - 503.436
     - 595.98
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 5
     - west
     - M4
     - 624.396
     - 716.94
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 6
     - west
     - M4
     - 745.356
     - 837.9
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - west stream 7
     - west
     - M4
     - 866.316
     - 958.86
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - AXI
     - north
     - M5
     - 76.908
     - 165.036
     - 0.816 to 0.864, mostly 0.816
     - 108
   * - east result 0
     - east
     - M4
     - 27.324
     - 104.412
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 1
     - east
     - M4
     - 148.284
     - 225.372
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 2
     - east
     - M4
     - 269.244
     - 346.332
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 3
     - east
     - M4
     - 390.204
     - 467.292
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 4
     - east
     - M4
     - 511.164
     - 588.252
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 5
     - east
     - M4
     - 632.124
     - 709.212
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 6
     - east
     - M4
     - 753.084
     - 830.172
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - east result 7
     - east
     - M4
     - 874.044
     - 951.132
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - scan
     - south
     - M5
     - 21.804
     - 92.364
     - 0.432 to 39.648, mostly 0.432
     - 66
   * - MBIST
     - south
     - M5
     - 94.572
     - 98.94
     - 2.16 to 2.208, mostly 2.16
     - 3

The engine's pins face the top's stations and channel registers.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - first (um)
     - last (um)
     - pitch (um)
     - pins
   * - stream input
     - west
     - M4
     - 8.796
     - 101.34
     - 0.528 to 3.888, mostly 0.672
     - 133
   * - clock and reset
     - west
     - M4
     - 55.068
     - 55.068
     -
     - 1
   * - configuration and status
     - north
     - M5
     - 4.092
     - 14.172
     - 10.08
     - 2
   * - result
     - east
     - M4
     - 16.524
     - 93.612
     - 1.2 to 1.248, mostly 1.2
     - 65
   * - scan
     - south
     - M5
     - 11.964
     - 208.332
     - 1.008 to 32.736, mostly 32.736
     - 10
   * - MBIST
     - south
     - M5
     - 77.772
     - 89.772
     - 0.528 to 0.576, mostly 0.576
     - 22
   * - clock and reset
     - south
     - M5
     - 123.372
     - 123.372
     -
     - 1

Scan
----

The block has 32 scan chain pairs, ``scan_in[k]`` to ``scan_out[k]``, of about
991 registers each in the plan. Each chain passes a segment of the top and one
chain of engine ``u_eng`` (k/4), with a lockup latch where it enters and
leaves the engine. ``scan_mode`` must be high for the whole test and
``scan_en`` high while shifting, with both clock ports carrying the test
clock. The macros are not covered by scan, because their chip enables
are held low in scan mode. MBIST tests them instead. The chain order
is that of the final netlists. The project generates no test patterns.

MBIST
-----

A run starts on a rising edge of ``mbist_start`` or on a write of 1 to
``MBIST_CTRL.start``, and tests all 80 macros at once in about 2,590 cycles
(the plan's estimate) against a limit of 3,000. ``mbist_done`` and
``mbist_fail`` give the verdict as levels, and the fail log is read over AXI
as the Niteroi-IBC interface, section MBIST, describes. A run drops all
blocks in flight and clears all valid maps. The encoder must therefore
restart each stream with a ``first_row`` header after a run.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``), at 0.7 V. Power
is fed through bumps on the top's M9 straps. Each rail has a bump every 40 um
in x and y, and the VSS bumps are offset from the VDD bumps by 20 um in both
directions, which gives 144 pads of 16 um on each rail. The chip's bump sites
must match ``signoff/ibc_top.bumps.toml``, which the bump script writes from
the routed DEF and which the drop analysis uses: each pad feeds every M9 strap
of its rail that lies under it, at three points spread over the pad's height.
The derivation of the grid and the bump pattern is in the Niteroi-IBC
specification, section Power and IR drop.

The static drop limit of 3% per rail is split into 1% in the engine and 2% in
the top. Drop in the package and the bumps themselves is outside this budget.
An engine draws its current through its M6 pin straps, twenty for each rail,
which the top joins at every M7 strap of the same rail.

Static IR drop
~~~~~~~~~~~~~~

The figures below are those of sign-off's ``power`` and ``ir`` checks in the
``make signoff`` run of release 1.1 from a clean checkout (``runs/release_1_1.rst``),
static, with the switching activity of the top bench's ``workload`` run (functional)
and of one whole March (MBIST). The SRAM macros are taken at 4.0 mW for each
``fakeram_256x128``, 1.5 mW for each ``fakeram7_128x64`` and 1.0 mW for each
``fakeregfile_64x64``, as the specification sets them, so every figure rests on
these estimates.

.. list-table::
   :header-rows: 1

   * - level and workload
     - power
     - VDD drop, worst node
     - VSS drop, worst node
     - run
   * - ``ibc_engine``, functional
     - 71.5 mW
     - 0.69%, 4.85 mV at the current-block macro ``u_cur.g_macro[1]`` (5.3, 69.6)
     - 0.67%, 4.69 mV at ``u_cur.g_macro[0]`` (5.3, 40.4)
     - engine sign-off, ``build/signoff/ibc_engine``
   * - ``ibc_engine``, MBIST
     - 67.3 mW
     - 0.69%, 4.85 mV, as above
     - 0.67%
     - ``build/signoff/ibc_engine_mbist``
   * - ``ibc_top`` with its engines, functional
     - 583.4 mW
     - 1.63%, 11.4 mV at the clock buffer ``clkbuf_1_2_0_clk_row_3_channel_out``
       in the west channel (9.3, 484.1)
     - 1.67%, 11.7 mV at the supply node of ``u_eng0`` (121.0, 63.7)
     - top sign-off, ``build/signoff/ibc_top``
   * - ``ibc_top`` with its engines, MBIST
     - 584.1 mW
     - 1.64%, 11.5 mV, at the same clock buffer
     - 1.67%, 11.7 mV, at ``u_eng0`` as above
     - ``build/signoff/ibc_top_mbist``

The top's analysis draws each engine's whole current at one node, the middle
of the engine's M6 pins, so the engine's own drop adds to the top's figure
there. The sum of both levels is checked by ``scripts/check_ir_sum.py`` in
``make project-checks`` against the 3% limit: 2.32% VDD and 2.34% VSS in the
functional workload and 2.34% on both rails under MBIST, which passes.

.. image:: images/ibc_engine_ir.png

The engine's drop, VDD on the left and VSS on the right, on a scale from 0 (blue)
to its 1% share (red). The grey areas are the SRAM macros, whose pins the
analysis does not list.

.. image:: images/ibc_top_ir.png

The top's drop, on a scale from 0 to its 2% share. Each engine's supply node is
drawn as a square. Both pictures are drawn by ``scripts/ir_map.py`` from the
voltage files of the sign-off runs named above.
