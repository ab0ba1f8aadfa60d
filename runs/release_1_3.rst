Release 1.3 from a clean checkout
=================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit ``4d66fa4`` with an empty HOME. It synthesized and laid out the engine
and the release 1.1 top to GDS, wrote the engine's views, built ECO 1 and
ECO 2 on the rebuilt top, and then ran the whole sign-off of the engine, the
release 1.1 top, the ECO 1 top and the ECO 2 top with the release bars, power
and IR again under one whole March for each, the project's own checks on the
release 1.1 top (``make project-checks``) and on both ECO tops (``make
eco-checks``). Synthesis, the layouts and both ECO stages took 41 minutes,
the four sign-off runs 211 (the engine 18, the release 1.1 top 60, the ECO 1
top 65, the ECO 2 top 68, each at ``-j 12``), the four March runs
50, and the project's checks 17, 318 minutes in all, with ``make`` ending
without an error.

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
     - releases 1.0 to 1.2
   * - ``ibc_top``
     - ``6c4def8332f1``
     - releases 1.1 and 1.2
   * - ``ibc_top_eco1``
     - ``7d2170253d26``
     - release 1.2
   * - ``ibc_top_eco2``
     - ``bc89c43041b5``
     - the layout of commit ``daf8401`` (``runs/eco2.rst``)

Sign-off
--------

All four configurations give SIGNOFF PASS with the release bars, which admit
nothing open, and each compared the limits and the locked RTL with their
locked copies (``lock``: 0 of 31 locked files missing or changed at the
tops)::

   SIGNOFF PASS ibc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ibc_top_eco1: 33 passed; not applicable: antenna
   SIGNOFF PASS ibc_top_eco2: 33 passed; not applicable: antenna

Items of the ECO 2 top's run (``build/signoff/ibc_top_eco2``), shortened from
its report::

   PASS  slack        54 of 54 items passed
         setup/func/SS: 0.000184 ns, w4_data[1] to u_west4.engine_data[1]
         hold/func/SS: 0.011899 ns, hold/func/TT: 0.00661 ns, hold/func/FF: 0.003412 ns
   PASS  clocks       24 of 24 items passed
         slew/func/TT: 56.839 ps (at most 60), 0 of 4202 pins over
         port_skew/func/SS/clk: 0.039522 ns, TT 0.041254 ns, FF 0.043166 ns (at most 0.04705)
   PASS  frozen       ports, pins, pin_order, outline, placement: 0 changes
         note: placement: frozen.except allows 7 changes
   PASS  goals        cells_added 37 (at most 77), cells_moved 0 (at most 0)
   PASS  faults       eco2_controller_reset_early, eco2_status_reset_early,
                      eco2_error_count_wraps, eco2_error_clear_drops caught by the bench
   PASS  equiv        6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 16 of 16
   PASS  mutants      26 of 30 caught, control 18 of 20
   PASS  ir           drop/VDD 1.6267 %, drop/VSS 1.6703 % (at most 2)
   PASS  drc          the deck ran on 490 of the die's 2450 windows;
                      580269 markers lie in 15 rules that stock blocks break too
   PASS  levels       build/signoff/ibc_engine/report.json says PASS
   PASS  record       18 of 18 items passed

Each of the 63 figures that ``runs/signoff.csv`` records for the four
configurations came out within 0.1% of its recorded value, which the earlier
sign-off of the same layout gave: that of release 1.1 for the engine and the
release 1.1 top (``runs/release_1_1.rst``), of release 1.2 for the ECO 1 top
(``runs/release_1_2.rst``), and of the build of commit ``daf8401`` for the
ECO 2 top (``runs/eco2.rst``). Engine setup +42.4 ps at SS and hold +9.7 ps
at FF; release 1.1 top setup +0.137 ps at SS and hold +0.319 ps at FF; ECO 1
top +0.346 ps and +0.320 ps; ECO 2 top +0.184 ps and +3.412 ps. The mutants
caught are 28 of 30 and 18 of 20 control at the engine, 26 and 18 at the
release 1.1 top, 27 and 18 at the ECO 1 top, and 26 and 18 at the ECO 2 top;
the survivors are listed in Niteroi-IBC verification, section Mutants,
and in ``runs/eco2.rst``.

The DRC of each level drew the windows of its default seed, the same windows
as the first sign-off of that layout, so no window of the ECO 2 top was
added to the 778 of its two earlier draws (``runs/eco2.rst``).

Power and IR under the March
----------------------------

``-D power=mbist --only power,ir`` passed for each configuration (each run
reports SIGNOFF PARTIAL, as a run of two checks does): the engine 67.3 mW
with 0.69% VDD and 0.67% VSS, the release 1.1 top 584.1 mW, and the ECO 1
and ECO 2 tops 584.4 mW each, every top with 1.64% VDD and 1.67% VSS.

Project checks
--------------

``make project-checks`` and ``make eco-checks`` for ECO 1 and ECO 2 ran in
the same ``make signoff``, and every check passed on the three tops. The
lines of the ECO 2 top, from the log:

.. code-block:: text

   floorplan checks passed                 (engine, and top: gaps 10.80 um)
   32 of 32 chains traced, 1514 to 1650 flops, spread 8.2%, 0 findings
   collars of all 10 macros pass
   SLVT 11.4% of 277640 standard cells (RVT 205150, LVT 40781, SLVT 31709), limit 35%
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
   * - ECO 2 top
     - +10.9 ps
     - +12.1 ps
     - +188.1 ps
     - +2.6 ps

In the shift mode the release 1.1 and ECO 1 tops give +431.6 ps setup at SS
and +621.2 ps at FF, and the ECO 2 top, which times ``scan_en``, +409.1 ps
and +602.9 ps. These are the figures of release 1.2 (``runs/release_1_2.rst``)
and of the ECO 2 build of commit ``daf8401`` (``runs/eco2.rst``).

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit ``4d66fa4`` with an empty HOME,
12 of 12 steps in 75 minutes, one step at a time with three threads beside
this run.
