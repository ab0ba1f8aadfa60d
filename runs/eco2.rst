ECO 2: core-reset hold-off and scan enable
==========================================

``make eco-layout ECO=eco2`` built ECO 2 from the routed top of ECO 1, rebuilt
first with its final DEF byte for byte that of release 1.2 (sha256
``7d2170253d26``), after the release 1.1 top (``6c4def8332f1``). The ECO
stage takes about 4 minutes. The final DEF of ECO 2 has sha256
``bc89c43041b5``. The method is in the Niteroi-IBC specification, section
Functional ECO 2. ``make picture LEVEL=ibc_top OUT=build/ibc_top_eco2
PICTURE=doc/images/ibc_top_eco2.png`` drew the routed ECO 2 top from its
final DEF.

Cause
-----

The AXI slave raises ``AWREADY`` and ``ARREADY`` one ``axi_clk`` cycle before
it accepts, from ``north_rst_n``, which is low from edge F + 5 when ``rst_n``
is first sampled low at F. The last core-domain transfer was therefore
accepted at F + 6 at one phase and F + 5 at the other. The MBIST controller
and its two status stages were in reset from F + 3 on ``column_rst_n``, which
followed the synchronizer, and the error and count registers of stream k from
F + 5 + k. A read accepted at F + 4 to F + 6 returned reset values, and a
write of ``MBIST_CTRL`` accepted then was answered ``OKAY`` and lost.

In shift, the constraints of the top and of the engine held ``scan_en`` at 1,
so no path from it was timed in any mode.

Fix
---

The registers behind core-domain addresses now enter reset no earlier than
F + 7, the first edge at which the slave refuses their transfers.
``column_rst_n`` falls one edge after the stage of ``u_eng3`` (F + 6) and
rises with ``north_rst_n``, and the event pipes of streams 0 and 1 also wait
for the stage of ``u_eng3``. A review of the change (Niteroi-IBC design
review, section Review of ECO 2) found that the first version, which delayed
only the last reset stage of those pipes and released ``column_rst_n`` from
its own counter, lost an event of stream 0 sent just before the reset and
could accept one transfer while the controller stayed in reset after a
second, overlapping reset. Both were mended before the layout below.

The shift constraints of ECO 2 time ``scan_en`` against 4 ns, max, and 0,
min. With that change made in place to the top's own shift constraints, the
release 1.1 top's flow stopped in its timing ECO (``scan_en`` pin of
``u_eng0``, -37.6 ps at FF, which no one delay cell covered then), so the
release 1.1 and ECO 1 tops keep their constraints and ECO 2 has its own
file. The engine's constraints are unchanged, because its layout and views are
those of release 1.1: its own sign-off with ``scan_en`` timed at 0 min from
its pin missed hold by 52.5 ps at SS and 37.5 ps at FF, on
``u_fine.span[64]`` (``signoff run signoff/ibc_engine.toml --only timing``
with the changed constraints, not kept). The engine's ``scan_en`` paths are
instead timed from the top's port by flat timing.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - 1
     - first reset patch, shift constraints of ECO 2, no padding of its own
     - the timing ECO's first round found 87 hold misses in shift, all on
       ``scan_en``: the ``scan_en`` pins of ``u_eng0`` (-36.2 ps at FF) and
       ``u_eng1``, an ``ENABLE`` stage (-21.8 ps) and 84 MBIST registers by
       the south pin (about -10 ps). It put a delay cell before each, and the
       pin of ``u_eng0``, which no one cell covers, took one a round. Timing
       met after four rounds.
   * - 2
     - two delay cells behind the port buffer of ``scan_en``
     - stopped: the port drives two cells, a region tree buffer and a
       repair buffer, and has no port buffer
   * - 3
     - a port buffer of its own ahead of the two delay cells
     - stopped: repair rebuilt a new cone and destroyed cells that the
       stage still listed
   * - 4
     - the reset patch after review; repair's replaced cells dropped from
       the list
     - timing met after two rounds, but sign-off failed ``equiv``, ``rtl``
       and ``gatesim``: ``BLOCK_COUNT0`` counted in every cycle. The netlist
       comparison had reused four gates of ECO 1's netlist by instance name,
       and ECO 1's layout keeps the names of release 1.1's netlist, so the
       new reset gates of the event pipes of streams 0 and 1 took their
       inputs from unrelated gates.
   * - 5
     - every gate of the new cones copied, none reused
     - timing met after two rounds; sign-off below

The same flow rebuilt the release 1.1 top and ECO 1 byte for byte after each
change to the shared ECO scripts.

Run 5, from the stage's log, the timing ECO's tables and sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - changed registers
     - 7: ``column_rst_n``, and ``stage_rst_n[0]`` and ``stage_events[0]``
       (two bits) of the event pipes of streams 0 and 1
   * - cells of the edits
     - 17: 14 gates of the new cones and the port buffer and two
       ``HB4xp67`` delay cells of ``scan_en``
   * - start cells removed
     - 7: five gates and two column buffers of the old cones
   * - repair of the new logic
     - 23 cells; 53 nets routed again
   * - timing ECO
     - round 0: setup +0.2 ps at SS, hold +10.0, +5.2, +0.0 ps at SS, TT,
       FF, one hold cell on a scan input beside the MBIST bus; round 1: hold
       +11.9, +6.6, +3.4 ps, timing met
   * - ``scan_en`` at the engine pins, hold at FF (timing ECO tables)
     - ``u_eng0`` +64.4 ps, ``u_eng1`` +93.1 ps
   * - cells against ECO 1 (sign-off ``goals``)
     - 37 added (at most 77), 7 removed, none moved, none resized

Sign-off
--------

``signoff run signoff/ibc_top_eco2.toml -j 12`` on run 5. A first run passed
every check but ``crossings``, which found the three synchronizer inputs
unlisted in shift, where ``scan_en`` is now timed and low in capture cycles.
The configuration lists them in shift too. A second run passed 32 checks and
failed ``faults``: the two reset faults had been written against the first
version of the patch and did not apply. Both were written again from the
patch as committed. The third run, with the tree of commit ``daf8401``,
gave SIGNOFF PASS with 33 checks (antenna not applicable). Its faults check
passed 4 of 4: each planted fault failed the bench. Sign-off DRC took 2,307 s
of the run.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (release 1.2)
     - ECO 2
   * - setup, worst, SS
     - +0.3 ps
     - +0.2 ps (``func``, ``mbist``); +409.3 ps in ``shift``
   * - hold, worst, FF (SS, TT)
     - +0.3 ps (+10.7, +5.6)
     - +3.4 ps (+11.9, +6.6), every mode
   * - port registers from the mean clock arrival, SS, TT, FF
     - 39.7, 41.4, 43.3 ps
     - 39.5, 41.3, 43.2 ps
   * - clock-pin slew at TT
     - 56.8 ps
     - 56.8 ps
   * - static IR drop, VDD and VSS, functional (estimate)
     - 1.63%, 1.67%
     - 1.63%, 1.67%
   * - power, functional workload (estimate)
     - 583.7 mW
     - 583.7 mW
   * - mutants, all modules and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.8%, 99.4%
   * - DRC, default seed
     - no marker outside the stock classes, 490 windows
     - no marker outside the stock classes, 490 windows (580,269 stock-class
       markers)

The mutant draw of ECO 2 differs from that of ECO 1 in one survivor: bit 1 of
the leaf index of ``engine_op_write`` in ``ibc_top_bist_bus`` inverted, so
that engine k takes the write flag of the leaf of engine k xor 2. The leaves
carry the same flag in the same cycle except while their engines' reset
stages differ, and then the engine that reads the wrong leaf is itself in
reset or its run is being ended by the reset, so no bench run can see it.
The other survivors are release 1.1 survivors (Niteroi-IBC verification,
section Mutants).

Rebuild from a clean clone
--------------------------

A clean clone of commit ``74e9006``, with an empty HOME, ran ``make abstract
LEVEL=ibc_engine`` and ``make eco-layout ECO=eco2`` in 19 minutes. Every final
DEF equals that of the build above: engine ``20e3d01db962``, release 1.1 top
``6c4def8332f1``, ECO 1 ``7d2170253d26``, ECO 2 ``bc89c43041b5``. ``signoff
run signoff/ibc_top_eco2.toml --release -j 8`` in that clone passed 31 checks
with the same figures and failed two, both for want of the engine's own
sign-off run, which that clone did not have: ``levels`` (no run of the engine
has judged its GDS) and ``record`` (``power_mw`` 11.73 against 583.71, since
the engines' power comes from their own run). The figures of this record are
those of the working build.

Project checks
--------------

``make eco-checks ECO=eco2``: floorplan of both levels, collars, scan chains
traced (32 chains, 1,514 to 1,650 flops, 8.2%) and flushed in 4,221 shift
cycles, SLVT 11.4% of 277,640 cells, the four-state simulation (control
outputs known 55 cycles after reset), the March on the final netlists (2,584
and 2,585 cycles, the fault logged at engine 5, macro 2, address 0xc3), and
flat timing passed.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +10.9 ps
     - +12.1 ps
     - +188.1 ps
     - +2.6 ps
   * - ``mbist``
     - +10.9 ps
     - +12.1 ps
     - +188.1 ps
     - +2.6 ps
   * - ``shift``
     - +409.1 ps
     - +12.1 ps
     - +602.9 ps
     - +2.6 ps

Flat timing in shift reads the constraints of ECO 2 and times ``scan_en``
from its port to the scan registers inside the engines. Its worst hold paths
are the same functional paths as in ``func``. ``scripts/check_ir_sum.py`` on the engine's and the ECO 2 top's reports
gave 2.32% VDD and 2.34% VSS functional, 2.34% and 2.34% under MBIST, against
3%. Power and IR under one whole March (``-D power=mbist --only power,ir``):
584.4 mW, 1.64% VDD and 1.67% VSS.

Open
----

* Sign-off DRC drew 490 of the 2,450 windows of the ECO 2 top a run. A second
  draw, ``signoff run signoff/ibc_top_eco2.toml --only drc --seed 2 -j 3``
  after the sign-off, passed too (5,105 s, 585,082 stock-class markers), and
  ``make drc-windows`` counts 778 distinct windows in the two draws. The
  other 1,672 have not been checked.
* The engine's own sign-off holds ``scan_en`` at 1 in shift. Timed from the
  engine pin with a minimum of 0 (``signoff run signoff/ibc_engine.toml
  --only timing`` with the constraints changed, not kept), the engine missed
  hold on ``scan_en`` by 52.5 ps at SS and 37.5 ps at FF. Its ``scan_en``
  paths are closed from the top's port by flat timing alone.
* Not checked by a bench run: an error or result of stream 0 in the last
  cycles before a core reset, a second core reset during a release, and core
  resets shorter than four cycles (Niteroi-IBC design review, section Review
  of ECO 2).
