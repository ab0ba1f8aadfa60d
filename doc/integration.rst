Niteroi-IBC integration notes
=============================

Niteroi-IBC is delivered as the hardened block ``ibc_top``, planned at
226 x 916 um, which contains eight placed instances of the hardened engine
``ibc_engine``. Its west ports connect to the encoder's eight stream pipes,
its east ports to the mode decision, its north port to the AXI4-Lite control
bus, and its south pins to the test controller. The behaviour at the ports
and registers is defined in the Niteroi-IBC interface, and the structure behind
it in the Niteroi-IBC specification.

Hand-off
--------

All views are built by make from a clean checkout of the repository.

.. list-table::
   :header-rows: 1

   * - item
     - level
     - content
   * - GDS
     - ``ibc_top``
     - the top with the eight engine instances merged
   * - LEF
     - ``ibc_engine``
     - abstract of the engine
   * - Liberty
     - ``ibc_engine``
     - timing views at SS (0.63 V, 100 C), TT and FF, one file a corner
   * - netlists
     - both
     - final netlists with scan stitched
   * - SPEF
     - both
     - parasitics extracted from the routed layouts
   * - SDC
     - both
     - constraints for the modes ``func``, ``mbist`` and ``shift``
   * - budgets and pin order
     - both
     - port budgets of the top (below) and of the engine (Niteroi-IBC
       specification, section Engine port budgets), and the pin order of both
       levels as placed
   * - MBIST register map
     - ``ibc_top``
     - Niteroi-IBC interface, sections AXI4-Lite slave and MBIST
   * - IR results
     - both
     - static drop per rail in functional and MBIST modes, with the bump sites
       that were used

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
engine, and ``STATUS.core_reset`` shows when that has happened. The encoder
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
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - test clock
     - ``shift``
     - 4 ns (40%)
     - 4 ns (40%)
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

The engine's port budgets matter only where the engine is placed outside this
top. They are derived in the Niteroi-IBC specification, section Engine port
budgets.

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

The block has one supply (``VDD``) and one ground (``VSS``). Power is fed
through bumps over the engines on the top's M9 straps, at a pitch of 40 um or
less for each rail. Because the IR analysis models each bump as source points
across its pad, the chip's bump sites must match the sites that are handed over
with the IR results. The static drop limit of 3% per rail is split into 1%
in the engine and 2% in the top. Drop in the package and the bumps themselves
is outside this budget.

The plan estimates 192 mW for the 80 macros and 250 mW for the logic, about
2.1 W/mm2 over the die and 2.6 W/mm2 over an engine.

Open figures
------------

Measured figures come from the run records in ``runs/`` and the sign-off
reports configured in ``signoff/``. Until those are complete, the values below
are the plan's estimates. The README keeps the current table of targets
against measured results and states whether the design is signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured by
   * - block interval at ``COARSE_W`` 16
     - about 1,834 cycles, limit 2,048
     - top bench ``workload``
   * - latency, header to result
     - 2,112 cycles, fixed
     - top bench ``workload``
   * - MBIST run
     - about 2,590 cycles, limit 3,000
     - top bench ``mbist``
   * - engine outline and utilization
     - 202 x 101 um, 53%
     - engine layout run
   * - die
     - 226 x 916 um
     - top layout run
   * - cells
     - about 24,000 an engine, 12,000 to 14,000 in the top
     - synthesis and layout runs
   * - setup and hold slack, each mode and corner, each level and flat
     - at least 0
     - sign-off timing, flat timing script
   * - static IR drop
     - engine at most 1%, top at most 2% (about 1.35% estimated)
     - sign-off ``ir`` in functional and MBIST modes
   * - power
     - about 442 mW
     - sign-off power from the workload activity
   * - scan chain length
     - about 991 registers, spread within 10%
     - scan shift simulation
   * - SLVT share
     - at most 35% of cells
     - layout runs
