Engine sign-off
===============

The routed engine was taken through the whole sign-off four times. The first
three runs each found a fault of the layout scripts, which was mended before
the next, and the fourth gave SIGNOFF PASS. Each run rebuilt nothing: it read
``build/ibc_engine/final.def`` and ``final.gds`` from ``make abstract
LEVEL=ibc_engine`` and the RTL and benches of the working tree.

Run 1: cell and net of one name
-------------------------------

The checks that read sign-off's own netlist of the layout (equiv, rtl,
structure, crossings, power, ir, gatesim on the final netlist) stopped at once::

   ERROR: Cannot add cell `\scan_out_u_bist_avg_ce_SDFF_PP0_' because a signal
   with the same name was already created

The scan stitch puts a buffer after each collar flop that leads the chain on,
and gave the buffer and its output net the same name. The netlist reader
refuses that, and 1,004 such nets also lost their parasitics. The buffer now
takes the suffix ``_buffer``. The same run showed that the MBIST fault run of
the bench found no macro in the synthesized netlist, because flattening
renames ``u_mem.g_avg[2]...`` to an escaped ``u_u_mem.g_avg[2]...``. The fault
hook now compares paths without escapes and below the design's instance.

Run 2: a tie net named like a port
----------------------------------

::

   structure  fail drivers: 1 nets with drivers that can fight: scan_out[0]
   equiv      fail registers: 1 of 5679 registers' next states differ: u_seq.coarse_group_1[0]
   ir         fail drop/VDD: 1.059 % (at most 1), at u_cur.g_macro[1].u_regfile.u_ram

Synthesis ties ``scan_out`` low, and its tie net, named ``scan_out[0]``, also
feeds a register that loads a constant. The stitch moved the port to a new
net but left the old name on the tie net, and reading the DEF joined the two
again. The stitch now renames such a net. The drop was at the current-block
macros, which draw their supply through the M5 straps that cross their M4
bars. M5 straps at 2.7 um pitch in place of 5.4 um took it to 0.69%.

Run 3: slew on the MBIST value nets
-----------------------------------

::

   electrical fail slew/func/SS: 9 pins over; worst
              u_cur.g_macro[0].u_collar_raddr.g_bit[0].u_mux/B1 0.3332 ns (at most 0.32)

The collar fence held every net from a flop into a collar gate untouched. The
MBIST address and background nets also come from flops, but fan out over all
ten macros, so repair could not buffer them. Only a net that feeds its collar
gate alone, the functional register's, is now held.

Run 4: pass
-----------

::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ibc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - setup slack, func, SS
     - +26.1 ps
     - +30.0 ps (``u_fine.partial[19]`` to ``u_fine.row_sum[10]``)
   * - hold slack, FF
     - +6.9 ps
     - +8.3 ps (capture to capture, scan shift)
   * - static drop VDD / VSS
     - 1.06% / not reached
     - 0.69% / 0.67% (limit 1%)
   * - power on the workload, TT
     - 71.9 mW
     - 71.9 mW
   * - clock slew, TT
     - 27.5 ps
     - 26.6 ps (limit 60)
   * - port skew, SS
     - 
     - 31.0 ps (limit 47.1)
   * - mutants caught
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines / branches
     - 
     - 99.7% / 99.6%

The figures of run 4 are recorded in ``runs/signoff.csv``. Paths into and out
of the SRAM macros, the power and the drop rest on the kit's typical-only
SRAM views and the specification's macro powers, so they are estimates. The
kit has no antenna rules and no LVS deck beyond the traced metal, as the
report's notes say.

Sign-off 8: the rebuilt engine
------------------------------

After the bank pin vias were taken out of the grid and the tree was rebuilt
from SLVT buffers (record "Engine DRC at the bank pins and the SLVT clock
tree"), ``make abstract LEVEL=ibc_engine`` rebuilt ``build/ibc_engine`` and its
views, and the whole sign-off ran on it with ``--record`` on four jobs::

   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ibc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +42.4 ps at SS (``u_coarse.partial[335]`` to ``u_coarse.total[139]``),
hold +9.7 ps at FF on a shift path (``u_coarse.span[17]`` to
``u_coarse.shift_2[0]``), the static drop 0.69%, power 71.5 mW, clock slew 32.2 ps
and port skew 11.8 ps. The figures now in ``runs/signoff.csv`` are this run's.

Functional read paths of the banks (mode ``func``), from the SRAM read data
pins to their capture flops, worst of the 1,792 such paths at each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - slack
     - path
   * - SS
     - setup
     - +668.0 ps
     - ``u_mem.g_full[1].u_sram.u_ram/rd_out[123]`` to ``u_mem.full_capture[251]``
   * - SS
     - hold
     - +39.9 ps
     - ``u_mem.g_avg[3].u_sram.u_ram/rd_out[58]`` to ``u_mem.avg_capture[250]``
   * - FF
     - setup
     - +676.1 ps
     - ``u_mem.g_full[1].u_sram.u_ram/rd_out[89]`` to ``u_mem.full_capture[217]``
   * - FF
     - hold
     - +85.5 ps
     - ``u_cur.g_macro[0].u_regfile.u_ram/rdata_out[21]`` to ``u_cur.capture[21]``

Before the rebuild (sign-off 5) the same paths gave +647.8 ps and +31.7 ps at
SS and +668.9 ps and +100.2 ps at FF. The collar check on the routed netlist
passed on every bank::

   $ python3 scripts/check_collars.py build/ibc_engine/final.v
   pass  u_mem.g_full[3].u_sram.u_ram (fakeram_256x128): 128 of 128 read data bits drive one flip-flop D pin alone, 138 of 138 input bits are a flip-flop or one collar cell away from one
   collars of all 10 macros pass

So the read data of every bank reaches its capture flop with no gate in
series, and the functional read paths close with the collars in place. The
paths rest on the kit's typical-only SRAM views with 10% derates, so they are
estimates.
