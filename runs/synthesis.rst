First synthesis of both levels
==============================

Both levels were synthesized at 941 ps on the slow corner (SS, 0.63 V,
100 C) with their functional constraints, as soon as their RTL was in place,
by ``make synth LEVEL=ibc_engine`` and ``make synth LEVEL=ibc_top``. The top
holds the eight engines as black boxes. Every register of the RTL was kept,
so the flop counts are those of the text, and the register records list
every register as kept. An engine took 20 s and the top 14 s on four threads.

The RTL was still being written, so the table gives the first run and the
run on the RTL of about twenty minutes later. The counts come from
``scripts/netlist_counts.py`` (``synth.counts``). The plan's figures are its
estimates at ``COARSE_W`` 16. The lines of the synthesis and equivalence
logs behind this record are kept in ``tools/logs/first_synthesis.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - standard cells
     - flops
     - clock gates
     - cell area (um2)
     - SLVT share
     - slack by the layout estimate
   * - ``ibc_engine``
     - first
     - 26,336
     - 5,160
     - 2
     - 3,803.5
     - 7.2%
     - +1 ps
   * - ``ibc_engine``
     - second
     - 26,096
     - 5,089
     - 2
     - 3,740.9
     - 7.6%
     - +5 ps
   * - ``ibc_engine``
     - plan
     - about 24,000
     - about 3,500
     -
     - about 3,300
     - at most 35%
     -
   * - ``ibc_top``
     - first
     - 13,675
     - 3,892
     - 0
     - 1,985.2
     - 1.0%
     - +4 ps
   * - ``ibc_top``
     - second
     - 13,498
     - 3,892
     - 0
     - 1,974.7
     - 0.8%
     - +5 ps
   * - ``ibc_top``
     - plan
     - 12,000 to 14,000
     - about 3,700
     -
     -
     - at most 35%
     -

The engine adds ten macros (7,338.4 um2). Its cell count is 9% over the
plan and its flop count 45% over, and the 13% more cell area than planned
goes into the floorplan's utilization target. The top is within its cell
range and 5% over its flop estimate.

Synthesis called the clock met on both levels by its own estimate of the
layout. Timed with ideal clocks, wires by fan-out and no repair, the second
runs read -59 ps on the engine and -147 ps on the top, so the margin before
placement is thin. The latest engine path runs through the fine array
(``u_fine.span`` to ``u_fine.partial``), and the latest top path from the
engine reset stage ``u_reset.engine_rst_n`` to a ``wk_ready`` port. The SRAM
views exist only at the typical corner, so every path into or out of a
macro is an estimate.

Both netlists of the second runs were proved equal to their RTL by ``make
equivalence``, with ``scan_en`` held at 0 and the scan outputs taken off both
sides. At the top the two clocks turn the control rule off, so glitches and
crossings were not checked there. The check was seen to fail once on an
engine netlist in which one AND gate had been made an OR gate, and it named
that gate.

Open points:

* In the first run, synthesis warned that three reads in
  ``ibc_engine_seq.sv`` (lines 339 to 341, the coarse best lists) could pass
  the end of a three-entry array, where simulation gives x and the netlist
  any value. The second run no longer warns.
* At the top, synthesis warns that a choice at ``ibc_top.sv`` line 158 is
  steered by engine outputs that are unknown from power-up.
* Hold is not timed by synthesis, and the top's paths into the engines rest
  on a guessed timing of the boxes until the engine's views exist.

Width of the coarse array
-------------------------

The collars were then rebuilt from kit cells, one register and one gate per
macro input, which added per-macro copies of the write data registers. The
engine was synthesized again at each accepted ``COARSE_W``, on the same
commit and settings (``make synth LEVEL=ibc_engine``, three threads), with
only the width changed in ``rtl/ibc_pkg.sv``:

.. list-table::
   :header-rows: 1

   * - ``COARSE_W``
     - standard cells
     - flops
     - cell area (um2)
     - SLVT share
   * - 16
     - 26,685
     - 5,679
     - 4,005.6
     - 6.3%
   * - 18
     - 28,320
     - 5,909
     - 4,240.2
     - 6.9%
   * - 24
     - 31,868
     - 6,347
     - 4,699.0
     - 10.3%

Width 16 comes nearest the planned 25,000 cells (6.7% over), so it stays.
The excess over the plan is in registers: the pipeline stages of the arrays,
896 capture bits and the per-macro collar registers, which the plan's budget
table did not count at their full width.
