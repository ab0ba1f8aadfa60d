Top sign-off, first whole pass
==============================

The routed top of layout run 19 (``runs/top_clock_rows.rst``) went through
the whole sign-off with the engine's final views. Three runs read the same
``build/ibc_top/final.def`` and ``final.gds``:

* run A, ``signoff run signoff/ibc_top.toml -j 6 --record``, every check, at
  commit ``91720de``;
* the MBIST run, ``signoff run signoff/ibc_top.toml -D power=mbist --only
  power,ir``, at the same commit;
* run B, every check but DRC, after the RTL and list fixes below (commit
  ``88fbe74``), with the engine signed off again on that RTL.

Faults found and fixed
----------------------

Run A found three faults that were fixed before run B.

* ``gatesim`` failed all 24 runs at time 0. The netlist simulation starts
  every register at random values, the engines' reset arrives through the
  top's pipeline, and the two RTL assertions of the engine fired before any
  reset::

     %Error: ibc_engine_seq.sv:138: Assertion failed in
     ibc_top_tb.dut.u_u_eng1.u_seq.a_apply_idle

  Each assertion now waits for a reset seen by a flag that drives nothing
  else. The engine's netlist is unchanged, and the engine again gives SIGNOFF
  PASS on that RTL. Run B: 24 of 24 netlist runs pass.
* ``structure`` listed the 64 lockup latches, response bit 0 (always 0, since
  the slave answers OKAY or SLVERR only) and 31 unread AXI inputs (address
  bits 1 and 0, data bits 31 to 8 and three byte strobes). They are listed
  with their reasons in the top's configuration.
* ``crossings`` refused a shift-mode entry that matched nothing, since shift
  mode is not searched. It was removed.

Run A took 7,268 s, most of it in DRC. Run B ended::

   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   OPEN  slack        43 of 54 items passed
   OPEN  clocks       18 of 24 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  rtl          4 of 6 items passed
   SIGNOFF PARTIAL ibc_top (not signed off): 21 passed; open: equiv, rtl, ir,
   slack, clocks, electrical; not run: mutants, drc

Mutants (26 of 30 caught, 18 of 20 in control logic) come from run A, on the
RTL before the assertion fix, which changed no synthesized logic.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -61.4 ps SS, 324 ends; hold -34.5 ps FF, 60 ends
     - west ports of rows 1 and 7, where hold repair put four buffers behind
       the port, and the MBIST status pipeline into the AXI read data
   * - clocks
     - port registers up to 108 ps from the mean (726 of 2,722 over 47 ps)
     - each engine's group is balanced to its own latest, and the groups
       lie between 589 and 698 ps
   * - electrical
     - one pin at 345 ps against 320 ps
     - a repair buffer's input
   * - ir
     - 7.39% VDD, 6.71% VSS against 2%
     - the worst node is each engine's supply terminal, where the check
       draws the engine's 72 mW; standard cells in the channels beside the
       engine centres read up to 4.8% (``load_slew2703`` at (123.4, 856.7)),
       so the top's M8 and M9 straps, 1.6 um at a 20 um pitch, carry too
       little for the engines' 575 mW
   * - drc (run A)
     - 54 M4.S.2 markers at (201.3, 269.3); 48,586 V6.S.1-2-3 markers
     - the M4 markers lie inside ``u_eng2``, where routed M4 wires meet the
       west-edge pins of its bank ``u_mem.g_full[3]`` (engine coordinates
       near (190.5, 16.6)); the engine's own DRC, run with two seeds on 112
       of its 276 windows, did not cover that spot; the V6 markers are the grid's stacked vias
       from M2 to M7 in the channels (first at (48.2, 5.7)), whose
       ``add_pdn_connect`` has no ``-cut_pitch``. The deck ran on 490 of the
       die's 2,450 windows.
   * - equiv, rtl
     - 32 engine scan inputs differ; 30 MBIST registers undecided
     - the stitch feeds the engines' scan inputs through top segments and
       lockup latches, and the configuration can list added ports of the top
       only

Power
-----

With each engine at its own run's 71.9 mW, the top draws 585.9 mW under the
MBIST workload (the first March of the bench's ``mbist`` run, 55.1 to 2,489.5
ns), of which 10.6 mW is the top's own logic. The engine alone draws 67.5 mW
under its March and 71.9 mW under its functional workload, so the top's MBIST
figure counts the engines at their functional power, which is the higher.

Flat timing
-----------

``scripts/flat_timing.tcl`` read both levels' final netlists and sign-off's
parasitics (each engine's under its instance) in the layout program's timer, one mode and corner
a session, with the top's constraints of each mode. Of 255 drivers without
parasitics, all reach no load (unread AXI inputs and unused adder outputs in
the engines).

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - -109.1 ps
     - -11.4 ps
     - +157.8 ps
     - -34.6 ps
   * - mbist
     - -109.1 ps
     - -11.4 ps
     - +157.8 ps
     - -34.6 ps
   * - shift
     - +331.2 ps
     - -11.4 ps
     - +569.2 ps
     - -34.6 ps

The per-level top gives -61.4 ps of setup at SS. Flat, the mean clock
arrival takes in the engines' own registers, so the reference of the port
delays moves to an engine collar register 53 ps later, and the worst path
becomes ``w1_data[91] -> u_west1.engine_data[91]`` at -109.1 ps. The worst
hold path is the same flat and per level, the top's shift path
``u_reset.u_axi_sync.q -> u_status.error[2]``. Paths inside the engines were
not listed apart.

Own checks
----------

On the routed netlists and DEFs of layout run 19 and the signed-off engine:

* engine outline 220.32 x 110.16 um (2:1), 53.5% of the core in the routed DEF, 4 chains of
  1,419 to 1,420 flops: pass (``scripts/check_floorplan.py``);
* top gaps 10.80 um, ports beside their engines: pass; one row crosses a
  macro keep-out and 281 filler cells stand inside keep-outs: fail;
* SLVT 7.5% of 287,052 cells: pass (``scripts/check_slvt.py``);
* collars of all 10 macros: pass (``scripts/check_collars.py``);
* 32 chains of 1,513 to 1,609 flops, 6.0% apart, traced and flushed in
  simulation: pass (``make scan-flush``). The static trace first failed on
  5,795 flops, because repair had put 33 buffers between the ``scan_en`` port
  and the farthest flop and the trace stopped after 32; its bound is now 256;
* no control output unknown after reset, on both final netlists: pass
  (``make xprop-netlist``);
* engine plus top IR drop 8.1% VDD and 7.4% VSS against 3%: fail
  (``scripts/check_ir_sum.py``).

Rebuild
-------

``make signoff`` ran from a clean clone at commit ``7c829af`` with an empty
HOME. It rebuilt both levels to GDS, and its DEFs of the engine and of the top
are byte for byte those of the working build. The engine's whole sign-off gave
SIGNOFF PASS there. The run was stopped once the top's sign-off had started,
for time, so the top's figures above come from runs A and B on that same
layout.

Final run on the rebuilt top
----------------------------

The top was laid out again from commit ``8f82469``, with the new clock
structure and trim (runs/top_clock_tree.rst), the new grid
(runs/top_power_grid.rst), the second MBIST status stage and the engine views
of the recorded engine sign-off. The first attempt at the whole sign-off
stopped in the netlist reader::

   ERROR: Cannot add cell `\clk_row_0_channel_feed' because a signal with the
   same name was already created

The feed buffer of each row's channel and north roots had the name of its
output net. The net is now named apart (``clk_row_ROW_SIDE_feed_net``), and
the layout was run again. That changed the routing, and the trim left the east
station of row 5 behind the mean, where layout run close 8 had passed.

Every check but DRC was run, with ``--record``, into ``build/signoff/ibc_top``,
and power and IR again under the March into ``build/signoff/ibc_top_mbist``::

   FAIL  clocks       port_skew/func/SS/clk: 0.055892 ns (at most 0.04705),
                      u_east5.east_valid$_DFF_P_/CLK at 0.5993, mean 0.6551;
                      35 of 2722 port registers over
   OPEN  slack        setup/func/SS: -0.036806 ns, w0_data[63] to
                      u_west0.engine_data[63]; 156 of 9284 endpoints miss
                      hold/func/SS: -0.025223 ns, u_status.block_count[214]
                      to u_regs.s_axi_rdata[22]; 25 endpoints miss
                      hold/func/FF: -0.008012 ns, s_axi_wdata[2] to
                      u_regs.error_clear[2]; 21 endpoints miss
   OPEN  electrical   2 pins over; u_eng2/in_data[77] 0.3472 ns,
                      hold12881/Y 0.3458 ns
   PASS  ir           drop/VDD 1.49 %, drop/VSS 1.67 % (at most 2)
   FAIL  gatesim      22 of 24: mbist_traffic from all ones

The two gate-level failures were in the bench. Started from all ones, it took
the pins' value before reset as a finished run, and then expected
``MBIST_STATUS`` to read busy. The bench now counts a run only from the end
of the core reset (commit ``0ddeffa``). Bench and gatesim were run again on
that commit into ``build/s3_lead_gatesim``: 16 of 16 and 24 of 24 passed.

Sign-off DRC was not run on this layout, because a top DRC takes about two and
a half hours. It was run on layout run close 3, which has the same grid and
engine views, into ``build/s3_lead_drc``. On its 490 of 2,450 windows it
found nothing but the 15 rule classes that stock blocks break too, so it
failed only on the pending row that listed the old DRC faults.

.. list-table::
   :header-rows: 1

   * - figure
     - run A/B (layout run 19)
     - final
   * - setup at SS
     - -61.4 ps, 324 ends
     - -36.8 ps, 156 ends
   * - hold at SS / TT / FF
     - -11.2 / -24.3 / -34.5 ps
     - -25.2 / -11.1 / -8.0 ps
   * - port registers from the mean at SS
     - 108 ps, 726 over
     - 55.9 ps, 35 over
   * - pins over the slew limit
     - 1
     - 2
   * - static drop VDD / VSS
     - 7.39% / 6.71%
     - 1.49% / 1.67%
   * - drop of both levels
     - 8.1% / 7.4%
     - 2.18% / 2.34%
   * - power, functional / MBIST
     - 585.2 / 585.9 mW
     - 583.1 / 583.8 mW
   * - flat setup / hold (SS, FF)
     - -109.1 / -11.4, -34.6 ps
     - -81.0 / -26.0, -16.6 ps
   * - placed cells
     - 29,564
     - 25,234

The project checks (``make project-checks``) were run on the final layouts:
the floorplans, collars, scan trace and flush, SLVT share (10.6%), four-state
simulations, the March on the final netlists and the IR sum all pass, and
flat timing fails with the figures above. The engine floorplan check first
lost the chains at an inverter pair that timing repair put on a scan net. The
check now follows such pairs, and it was run again and passed.
