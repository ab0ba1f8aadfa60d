Release 1.2 from a clean checkout
=================================

``make signoff THREADS=11 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit ``93c3695`` with an empty HOME. It synthesized and laid out both levels
of release 1.1 to GDS, wrote the engine's views, built ECO 1 on the rebuilt
top (``make eco``), and then ran the whole sign-off of the engine, the release
1.1 top and the ECO top with the release bars, power and IR again under one
whole March for each, and the project's own checks on both tops. Synthesis and
the layouts of both levels took 9 minutes, the ECO stage 7, the three sign-off
runs 71 (the ECO top's DRC ended last), the three March runs 21 and the
project's checks on both tops 6, 114 minutes in all. ``make views`` then ran
in the same clone and wrote the views of the engine, the release 1.1 top and
the ECO top.

Rebuild
-------

Every final DEF is byte for byte that of its earlier build:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF sha256
     - same as
   * - ``ibc_engine``
     - ``20e3d01db962``
     - release 1.0 and 1.1
   * - ``ibc_top``
     - ``6c4def8332f1``
     - release 1.1
   * - ``ibc_top_eco1``
     - ``7d2170253d26``
     - the layout of commit ``792c47a`` (``runs/eco1.rst``)

Sign-off
--------

All three configurations give SIGNOFF PASS with the release bars, which admit
nothing open::

   SIGNOFF PASS ibc_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ibc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_top_eco1: 33 passed; not applicable: antenna

The lock check compares the limits and the locked RTL with the locked copies
that sign-off finds beside the checkout. They were not in place beside this
clone when the engine's and the release 1.1 top's runs started, so those two
runs give lock as not applicable. They were in place for the ECO top's run,
whose lock check passed (0 of 31 locked files missing or changed). The
engine's and the release 1.1 top's sign-off then ran once more in the same
clone with the same layouts, each into a folder of its own
(``build/signoff_locked``, ``-j 6`` and ``-j 8``), and passed with the lock
compared, with the same figures as the first runs::

   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the ECO top's run (``build/signoff/ibc_top_eco1``), shortened from
its report::

   PASS  slack        54 of 54 items passed
         setup/func/SS: 0.000346 ns, w4_data[1] to u_west4.engine_data[1]
         hold/func/SS: 0.01069 ns, hold/func/TT: 0.005581 ns, hold/func/FF: 0.00032 ns
   PASS  clocks       24 of 24 items passed
         slew/func/TT: 56.839 ps (at most 60), 0 of 4202 pins over
         port_skew/func/SS/clk: 0.039659 ns, TT 0.041368 ns, FF 0.043266 ns (at most 0.04705)
   PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
         note: placement: frozen.except allows 537 changes
   PASS  goals        cells_added 1508 (at most 2246), cells_moved 0 (at most 0)
   PASS  faults       error_count_wraps and error_clear_drops caught by the chained count run
   PASS  equiv        6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 16 of 16
   PASS  mutants      27 of 30 caught, control 18 of 20
   PASS  ir           drop/VDD 1.6266 %, drop/VSS 1.6703 % (at most 2)
   PASS  drc          the deck ran on 490 of the die's 2450 windows;
                      580211 markers lie in 15 rules that stock blocks break too
   PASS  record       18 of 18 items passed

The engine's and the release 1.1 top's items give the figures of release 1.1
(``runs/release_1_1.rst``): engine setup +42.4 ps at SS and hold +9.7 ps at FF,
top setup +0.137 ps at SS and hold +0.319 ps at FF, top port registers 28.8,
31.8 and 34.3 ps from the mean, clock-pin slew 55.9 ps. The engine's mutants
check caught 28 of 30 and 18 of 20 control mutants, and the release 1.1 top's
26 of 30 and 18 of 20. The five surviving mutants of the ECO top are in the
engines and are survivors of release 1.1 too (Niteroi-IBC verification,
section Mutants).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - ECO 1 top
   * - setup at SS
     - +0.1 ps
     - +0.3 ps
   * - hold at SS, TT, FF
     - +10.7, +5.6, +0.3 ps
     - +10.7, +5.6, +0.3 ps
   * - port registers from the mean arrival, clk at SS, TT, FF
     - 28.8, 31.8, 34.3 ps
     - 39.7, 41.4, 43.3 ps
   * - clock-pin slew at TT
     - 55.9 ps
     - 56.8 ps
   * - worst data slew at SS
     - 238.3 ps
     - 270.6 ps
   * - cell area
     - 3,603.1 um2
     - 3,715.8 um2
   * - wire length
     - 430,770 um
     - 440,468 um
   * - power, functional and MBIST
     - 583.4, 584.1 mW
     - 583.7, 584.4 mW
   * - static drop VDD, VSS, functional
     - 1.63%, 1.67%
     - 1.63%, 1.67%
   * - static drop VDD, VSS, MBIST
     - 1.64%, 1.67%
     - 1.64%, 1.67%

Power and IR under the March
----------------------------

``-D power=mbist --only power,ir`` passed for each configuration: the engine
67.3 mW with 0.69% VDD and 0.67% VSS, the release 1.1 top 584.1 mW with 1.64% and 1.67%, and the ECO top
584.4 mW with 1.64% and 1.67%. The worst nodes of the tops are those of the
functional run, the clock buffer ``clkbuf_1_2_0_clk_row_3_channel_out`` for VDD
and the supply node of ``u_eng0`` for VSS.

Project checks
--------------

``make project-checks`` and ``make eco-checks`` ran in the same ``make
signoff`` (exit status 0). Every check passed on both tops:

.. code-block:: text

   release 1.1 top
   floorplan checks passed                 (engine, and top: gaps 10.80 um)
   32 of 32 chains traced, 1514 to 1607 flops, spread 5.8%, 0 findings
   collars of all 10 macros pass
   SLVT 11.3% of 276639 standard cells (RVT 204625, LVT 40841, SLVT 31173), limit 35%
   func: VDD engine 0.693% + top 1.63% = 2.32%, limit 3%
   mbist: VSS engine 0.671% + top 1.67% = 2.34%, limit 3%
   flush: all 32 chains pass in 4113 shift cycles
   xprop: every control output known in 55 cycles from cycle 12
   mbist: pass, both runs end within 3000 cycles (longest 2585) and report as expected
   flat timing passes in every mode at the slow and the fast corner

   ECO 1 top
   floorplan checks passed
   32 of 32 chains traced, 1514 to 1650 flops, spread 8.2%, 0 findings
   SLVT 11.4% of 277610 standard cells (RVT 205133, LVT 40776, SLVT 31701), limit 35%
   func: VDD engine 0.693% + top 1.63% = 2.32%, limit 3%
   mbist: VSS engine 0.671% + top 1.67% = 2.34%, limit 3%
   flush: all 32 chains pass in 4221 shift cycles
   xprop: every control output known in 55 cycles from cycle 12
   mbist: pass, both runs end within 3000 cycles (longest 2585) and report as expected
   flat timing passes in every mode at the slow and the fast corner

.. list-table::
   :header-rows: 1

   * - flat timing, func and mbist
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - release 1.1 top
     - +8.3 ps
     - +10.8 ps
     - +193.8 ps
     - +0.3 ps
   * - ECO 1 top
     - +11.0 ps
     - +10.8 ps
     - +195.0 ps
     - +0.3 ps

In the shift mode both tops give +431.6 ps setup at SS and +621.2 ps at FF.
The ECO top's flat setup at SS was +12.8 ps on the layout of commit
``eeabbec`` (``runs/eco1.rst``) and is +11.0 ps on this layout, that of commit
``792c47a``, which gives one leaf clock driver of the north channel a faster
flavour. The worst paths of the two layouts were not compared.

DRC draws
---------

A fifth draw on the release 1.1 top, ``signoff run signoff/ibc_top.toml --only
drc --seed 5 -j 4``, ran before this release run in a folder of its own, on
the release 1.1 layout (final DEF ``6c4def8332f1``), and passed::

   PASS  drc          3 of 3 items passed, 8387 s
           note: 584147 markers lie in 15 rules that stock blocks break too, and are not judged

``make drc-windows`` counted the distinct windows of the five draws from their
window clips:

.. code-block:: text

   build/signoff/ibc_top/drc: 490 windows, 490 not in an earlier draw
   build/drc_seed2/drc: 490 windows, 276 not in an earlier draw
   build/drc_seed3/drc: 490 windows, 240 not in an earlier draw
   build/drc_seed4/drc: 490 windows, 199 not in an earlier draw
   build/drc_seed5/drc: 490 windows, 156 not in an earlier draw
   1361 distinct windows of 2450 (55.6%) in 5 draws

This run's default draw covers the same 490 windows as the first line, so
1,089 windows of the release 1.1 top remain unchecked.

A second draw on the ECO top, ``signoff run signoff/ibc_top_eco1.toml --only
drc --seed 2 -j 3``, ran after the release run in the same clone
(``build/drc_eco1_seed2``) and passed::

   PASS  drc          3 of 3 items passed, 5070 s
           note: the deck ran on 490 of the die's 2450 windows; --seed draws others
           note: 585068 markers lie in 15 rules that stock blocks break too, and are not judged

.. code-block:: text

   build/signoff/ibc_top_eco1/drc: 490 windows, 490 not in an earlier draw
   build/drc_eco1_seed2/drc: 490 windows, 289 not in an earlier draw
   779 distinct windows of 2450 (31.8%) in 2 draws

The two draws of the ECO top cover 779 windows, and 1,671 have not been
checked on it.

Views
-----

``make views THREADS=4`` found synthesis and every layout unchanged by their
stamps, and wrote and read back the views of the engine, the release 1.1 top
and the ECO top (``build/views/eco1/ibc_top``) in 3 minutes, 42 items passed:
``views of ibc_engine agree``, and ``views of ibc_top agree`` for both tops.
The ECO top's LEF equals that of release 1.1 byte for byte, and its pin order
file differs only in the source line, which names the ECO's final DEF.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit ``93c3695`` with an empty HOME,
12 of 12 steps in 36 minutes, one step at a time beside this run. The ECO's
function checks (``make eco-function``) took 16 of them. It passed again on
commit ``f9310a4``, which adds this record and the README's status and is
release 1.2, in 18 minutes with its default three steps at a time.
