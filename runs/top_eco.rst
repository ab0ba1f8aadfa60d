Top timing ECO after routing
============================

The top of release 1.0 missed setup by 36.8 ps at SS on 156 west-port ends
and hold by 25.2 ps at SS, 11.1 ps at TT and 8.0 ps at FF. Sign-off's own
tables of that layout (``timing/MODE/CORNER/sta.tsv``) show that the window was
open at every failing end, so the misses were hold padding sized against clocks
that moved afterwards, not a lack of time.

Cause
-----

The worst setup path, ``w0_data[63]`` to ``u_west0.engine_data[63]``, has
402 ps of data path at SS, of which 262 ps is padding, and its port buffer is
itself an HB1 delay cell. The same end has 153.8 ps of hold slack at SS and
54.6 ps at FF.

.. code-block:: text

   1.1714 v w0_data[63] (in)
   1.2436 v hold13498/Y (HB3xp67_ASAP7_75t_R)
   1.2788 v input157/Y (HB1xp67_ASAP7_75t_R)
   1.3284 v _14782_/Y (AO32x1_ASAP7_75t_R)
   1.3807 v _14783_/Y (AO32x1_ASAP7_75t_R)
   1.4875 v hold12207/Y (HB4xp67_ASAP7_75t_R)
   1.5704 v hold12208/Y (HB3xp67_ASAP7_75t_R)
  -0.0368   slack (VIOLATED)

Over the three modes, every one of the 156 ends that miss setup at SS keeps at
least 90.1 ps of hold slack at SS, 64.8 ps at TT and 35.8 ps at FF, and every
end that misses hold keeps at least 141.7 ps of setup slack at SS. Hold was
repaired at global route, before the clock trim after detailed routing. The
trim's release then took whole cells from the start of chains that end at
registers, keeping 25 ps at both corners, and added nothing where hold failed.

The trim also timed the paths wrongly. Its timing sessions read the
constraints before the parasitics, so the port delays counted from a register
chosen as nearest the mean on unextracted wires (``u_east2.east_result[50]`` at
684.3 ps) rather than the one sign-off chooses (``u_mbist_status_pipe.stage[1][79]``
at 698.5 ps). Every port path was timed up to 14 ps optimistic: the worst end
read -22.6 ps there against sign-off's -36.8 ps. This is how layout run close 7
released cells on paths that it timed with 15 ps to spare.

The ECO stage
-------------

``flow/ibc_top/eco.tcl`` runs after the clock trim in the final stage of the
layout, so ``make layout`` and ``make signoff`` rebuild it. Each round writes
the routed database, extracts it as sign-off does (the kit's rules, every via
at the platform's resistance, one model for all corners), and times it in
OpenROAD in each of the three modes at SS, TT and FF, one session each
(``scripts/eco_timing.tcl``). The parasitics are read before the constraints,
so the reference register is sign-off's. ``scripts/eco_plan.py`` then plans the
round.

* A setup miss takes delay out of the padding on its worst path: an HB cell
  steps down the ladder HB4, HB3, HB2, HB1, BUFx2, or is removed. The
  smallest change that covers the miss is chosen, provided that the hold
  slack of every path through the cell allows it at SS, TT and FF.
* Hold cells that lie in each other's cones, forward or back through logic,
  share their slack: a change to one is charged to all of them, so two
  chains on one path spend it once. A port buffer may only become a buffer.
* A hold miss gets the smallest HB cell before the end that covers it at
  every corner and fits the end's setup slack.
* A pin over its slew limit gets a BUFx4f beside the driver of its net.

Changed cells are legalized with all others locked, the nets whose pins
changed are routed again incrementally, and the next round times the result.
The stage ends when no end lies under the margins and no pin is over its slew
limit, and fails with its figures after four rounds of edits. The margins are
0.1 ps for setup and for hold. The stage's timer read the same slacks as
sign-off to 0.01 ps over the 100 worst ends of every check (below), and the
8 ps hold uncertainty is in the constraints that both read.

Port buffers are now kept from timing repair (``flow/ibc_top/keep_port_buffers.tcl``).
On release 1.0 repair had turned 1,640 of them into HB1 delay cells.

Run eco 1: the layout of release 1.0
------------------------------------

The stage was run on the routed database of release 1.0 (top layout at
8f82469, DEF sha256 c224ce2d2757), after its clock trim, in
``build/s4_eco/work``, and judged with ``signoff run signoff/ibc_top.toml -j 4
--only slack,electrical -D layout=build/s4_eco/L``.

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS
     - hold at SS / TT / FF
     - slew pins
     - edits
   * - 0
     - -36.8 ps, 156 ends
     - -25.2 / -11.1 / -8.0 ps, 39 ends
     - 2
     - 92 resized, 66 removed, 39 inserted, 1 driver
   * - 1
     - -4.5 ps, 7 ends
     - +0.1 / +4.8 / +0.2 ps
     - 0
     - 7 removed
   * - 2
     - +0.1 ps
     - +0.1 / +4.8 / +0.2 ps
     - 0
     - none, timing met

The whole final stage, with three timing rounds and two incremental routes,
took 8.5 minutes on four threads. Hold cells (named ``hold`` or ``eco_hold``)
went from 5,934 to 5,900, and HB delay cells of any name from 8,187 to 8,131.

Sign-off on the result:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 272 s
           fail pending/*: nothing fails under the pending row ibc_top:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 273 s
           fail pending/*: nothing fails under the pending row ibc_top:slack: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.000102 hold_slack_ns=0.000155

The stage's timer against sign-off on this database (``make eco-compare``),
the 100 worst ends of each check:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off worst
     - largest difference
   * - func setup SS
     - +0.1 ps
     - +0.01 ps
   * - func hold SS / TT / FF
     - +0.2 / +4.8 / +0.3 ps
     - +0.01 / -0.01 / -0.00 ps
   * - mbist setup SS
     - +0.1 ps
     - +0.01 ps
   * - mbist hold SS / TT / FF
     - +0.2 / +4.8 / +0.3 ps
     - +0.01 / -0.01 / -0.00 ps
   * - shift hold SS / TT / FF
     - +0.2 / +4.8 / +0.3 ps
     - +0.01 / -0.01 / -0.00 ps

Not judged on this run: the clocks check, whose port skew the ECO does not
touch (55.9 ps on this layout), and flat timing. Its sign-off DRC was stopped
at 402 of 490 windows once the layout of run eco 2 replaced it.

Run eco 2: the layout of release 1.1
------------------------------------

The top was laid out again with the clock rework of runs clock 7 to 12
(``runs/top_clock_tree.rst``), port buffers kept from repair, and the timing
ECO, with ``make layout LEVEL=ibc_top`` at commit ``e2b77c6``. Its first ECO
round stopped on a kept port buffer beside a hold cell that it removed, and
two ends found no padding to spare. Their paths passed a reset buffer that
the planner had linked to the whole station, so every change in the station
was charged to them. A change is now charged only against the changed cells on
its own paths, and the keep is lifted during the step. The final stage was
then run again on the same routed database with ``make layout-finish
LEVEL=ibc_top`` at commit ``63e5d42`` (final DEF sha256 ``6c4def8332f1``).

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS
     - hold at SS / TT / FF
     - edits
   * - 0
     - -22.1 ps, 83 ends
     - +7.5 / -2.0 / -7.3 ps, 5 ends
     - 69 resized, 14 removed, 5 inserted
   * - 1
     - -6.7 ps, 13 ends
     - +10.7 / +5.6 / +0.3 ps
     - 13 removed
   * - 2
     - +0.1 ps
     - +10.7 / +5.6 / +0.3 ps
     - none, timing met

Hold cells went from 7,140 to 7,118 and HB delay cells from 7,754 to 7,730.
No pin was over its slew limit. Sign-off on this layout, ``--only
slack,electrical,clocks`` in ``build/s4_so_top1``, failed only on the pending
rows of the checks that now pass, which then left the list::

   FAIL  electrical   19 of 20 items passed, 188 s
           fail pending/*: nothing fails under the pending row ibc_top:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 188 s
           fail pending/*: nothing fails under the pending row ibc_top:slack: remove the row
   FAIL  clocks       24 of 25 items passed, 1246 s
           fail pending/*: nothing fails under the pending row ibc_top:clocks: remove the row
   figures: period_ns=0.941 setup_slack_ns=0.000137 hold_slack_ns=0.000319

Flat timing of the top with its engines (``scripts/flat_timing.tcl`` on that
run's parasitics and the engine's sign-off, ``build/s4_flat1``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +8.3 ps
     - +10.8 ps
     - +193.8 ps
     - +0.3 ps
   * - mbist
     - +8.3 ps
     - +10.8 ps
     - +193.8 ps
     - +0.3 ps
   * - shift
     - +431.6 ps
     - +10.8 ps
     - +621.2 ps
     - +0.3 ps

Before the clock rework and the ECO, flat timing gave -81.0 ps of setup at SS
and -26.0 / -16.6 ps of hold at SS / FF. The engines' registers now fall 0.8 ps
after the top's own mean at SS, where they fell 49.8 ps after it, so one
reference serves both levels.

The whole sign-off of this layout, with the release bars, ran in the clean
``make signoff`` of release 1.1, which rebuilt the layout byte for byte
(``runs/release_1_1.rst``). It gave SIGNOFF PASS, and its DRC, on 490 of the
2,450 windows, found no marker outside the 15 rule classes that stock blocks
break too. A second draw of 490 windows (``--seed 2``) found none either.
