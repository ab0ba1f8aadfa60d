Release 1.1 from a clean checkout
=================================

``make signoff THREADS=11 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit ``7afb18d`` with an empty HOME. It
synthesized and laid out both levels to GDS, wrote the engine's views, and
then ran the whole sign-off of each level with the release bars, power and IR
again under one whole March, and the project's own checks. ``make views``
then built the hand-off views from the same layouts.

A first start of the same command built both layouts in 18 minutes (every
stage of the flow up to detailed routing ended within 40 seconds, and the
top's final stage, with the clock trim and the timing ECO, took 11 minutes) and was
stopped in the top's sign-off, because its lock check had found nothing to
compare with in that folder and reported itself not applicable. The second
start found synthesis and both layouts unchanged by their stamps and ran the
sign-off and the checks in 125 minutes, 71 of them the top's sign-off, whose DRC
ended last.

Rebuild
-------

Both final DEFs are byte for byte those of the layouts recorded for release
1.1 (``runs/top_eco.rst``, run eco 2):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF sha256
     - flow
   * - ``ibc_engine``
     - ``20e3d01db962``
     - as at release 1.0
   * - ``ibc_top``
     - ``6c4def8332f1``
     - as at ``63e5d42``, with the timing ECO in its final stage

Sign-off
--------

Both levels give SIGNOFF PASS with the release bars, which admit nothing
open::

   SIGNOFF PASS ibc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ibc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the top's run (``build/signoff/ibc_top``), shortened from its report::

   PASS  slack        54 of 54 items passed
         setup/func/SS: 0.000137 ns, w2_data[105] to u_west2.skid_data[105]
         hold/func/SS: 0.01069 ns, hold/func/TT: 0.005581 ns, hold/func/FF: 0.000319 ns
   PASS  clocks       24 of 24 items passed
         port_skew/func/SS/clk: 0.028817 ns (at most 0.04705), 0 of 2722 port registers over
         port_skew/func/FF/clk: 0.034287 ns, port_skew/func/SS/axi_clk: 0.032896 ns
   PASS  electrical   19 of 19 items passed
         slew/func/SS: 0 pins over; worst u_eng4/bist_addr[6] 0.2383 ns (at most 0.3196)
   PASS  ir           drop/VDD 1.6266 % at clkbuf_1_2_0_clk_row_3_channel_out,
                      drop/VSS 1.6703 % at u_eng0 (at most 2)
   PASS  equiv        6 of 6, rtl 6 of 6, gatesim 24 of 24, bench 16 of 16
   PASS  drc          the deck ran on 490 of the die's 2450 windows;
                      580069 markers lie in 15 rules that stock blocks break too
   figures: cell_area_um2=3603.1 wire_length_um=4.3077e+05 power_mw=583.4

The engine's run gives the figures of its earlier sign-off: setup +42.4 ps at SS,
hold +9.7 ps at FF, port registers within 11.8 ps of the mean, drop 0.69%
VDD and 0.67% VSS, 71.5 mW.

Two notes of the runs are weaker than a proof, and sign-off accepts both. The
engine's rtl check rests 46 of its 18,254 compare points (bits of
``u_coarse.total``) on 64 random runs of 20,000 cycles, and proves the rest.
The mutants check leaves four engine mutants and six top mutants alive, the
same as before; the document Niteroi-IBC verification, section Mutants, gives for
each why no run can see it. The top's rtl check proves all 4,010 registers.

Power and IR under the March
----------------------------

``-D power=mbist --only power,ir`` at each level, with the activity of one
whole March:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
   * - ``ibc_engine``
     - 67.3 mW
     - 0.69%, 4.85 mV at ``u_cur.g_macro[1]``
     - 0.67%, 4.70 mV at ``u_cur.g_macro[0]``
   * - ``ibc_top`` with its engines
     - 584.1 mW
     - 1.64%, 11.5 mV at ``clkbuf_1_2_0_clk_row_3_channel_out`` (9.3, 484.1)
     - 1.67%, 11.7 mV at ``u_eng0`` (121.0, 63.7)

In the functional run the top's VDD drop is 1.63% at the same clock buffer.
At release 1.0 the worst VDD node was the supply node of ``u_eng7`` (1.49%).
It is now this buffer of the row 3 channel tree, at the west edge of the die.
The cause of the 0.14 point rise was not analysed, and the figure stays within
the top's 2% share.

Project checks
--------------

``make project-checks`` ran in the same ``make signoff``, and once more on its
own (exit status 0). Every check passed:

.. code-block:: text

   floorplan checks passed                 (engine, and top: gaps 10.80 um)
   32 scan chains of 1514 to 1607 flops (spread 5.8%)
   collars of all 10 macros pass
   SLVT 11.3% of 276639 standard cells, limit 35%
   func: VDD engine 0.693% + top 1.63% = 2.32%, limit 3%
   func: VSS engine 0.67% + top 1.67% = 2.34%, limit 3%
   mbist: VDD engine 0.693% + top 1.64% = 2.34%, limit 3%
   mbist: VSS engine 0.671% + top 1.67% = 2.34%, limit 3%
   flush: all 32 chains pass in 4113 shift cycles
   xprop: every control output known in 55 cycles from cycle 12
   mbist: pass, both runs end within 3000 cycles (longest 2585) and report as expected
   flat timing passes in every mode at the slow and the fast corner

.. list-table::
   :header-rows: 1

   * - flat timing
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

DRC with a second seed
----------------------

One DRC run covers 490 of the top's 2,450 windows. ``signoff run
signoff/ibc_top.toml --only drc --seed 2 -j 8`` ran on the same layout into
``build/s5_drc_seed2``. It passed::

   PASS  drc          3 of 3 items passed, 5667 s
           note: the deck ran on 490 of the die's 2450 windows; --seed draws others
           note: 584881 markers lie in 15 rules that stock blocks break too, and are not judged

Seeds 3 and 4 ran later on the same layout, rebuilt byte for byte from commit
``afd64f6``, each with its own output folder and ``-j 4``, and passed too
(582,557 and 582,545 markers in the same 15 rules, 7,113 s and 7,950 s).
``make drc-windows`` counts the distinct windows of the four draws from their
window clips (the seed 2 folder renamed to ``build/drc_seed2``):

.. code-block:: text

   build/signoff/ibc_top/drc: 490 windows, 490 not in an earlier draw
   build/drc_seed2/drc: 490 windows, 276 not in an earlier draw
   build/drc_seed3/drc: 490 windows, 240 not in an earlier draw
   build/drc_seed4/drc: 490 windows, 199 not in an earlier draw
   1205 distinct windows of 2450 (49.2%) in 4 draws

The draws overlap, so 1,245 windows, just over half of the die, have not been
checked. A fifth draw (``--seed 5``) was started and stopped to free cores for
the sign-off of ECO 1, and has not run. Its folder, with clips but no finished
deck, made ``make drc-windows`` fail as it should, and was removed.

Views
-----

``make views`` wrote the views of both levels (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF at each corner, SDC of each mode, pin order) and read them
back: ``views of ibc_engine agree``, ``views of ibc_top agree``, 27 items
passed. Each Liberty view is written in a session of its own corner, so the
fast view carries the fast clock-to-output: the engine's ``res_valid`` arc
starts at 382.0 ps at SS, 273.3 ps at TT and 214.1 ps at FF.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit ``c9eef15`` with an empty HOME,
11 of 11 steps in 38 minutes, with two steps at a time beside the DRC run
above. It had passed in the same way on ``2e20121`` before the release run,
and it passed again on ``fb9c8c2``, which adds this record and the README's
status, in 25 minutes with its default three steps at a time.
