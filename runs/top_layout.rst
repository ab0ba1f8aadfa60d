Top placement fixes, scan chains, clock spine and first route
==============================================================

The top was taken from the floorplan to GDS on the engine's routed views
(220.32 x 110.16 um, slow, typical and fast Liberty), with the flow of
``flow/ibc_top/`` run through the same make flow that ``make layout
LEVEL=ibc_top`` calls. Timing in the tables is the flow's own at the slow
corner unless it is marked as sign-off, which is ``signoff run
signoff/ibc_top.toml --only slack`` on the routed DEF. The engine is timed by
its Liberty views, so paths inside it are not part of these figures. The lines
of the programs' own logs behind this record are kept in
``tools/logs/top_layout.txt``.

Previous placement
------------------

The previous placement of the top, on scratch views of a 216 x 108 um
engine, ended detailed placement at -1,111 ps. Its worst paths showed four
faults of the floorplan, none of the constraints::

   s_axi_araddr[9] -> u_regs.s_axi_rdata[17]                       -1111.1 ps  46 stages
   u_mbist.fail_map[4] (121, 5) -> u_mbist_status_pipe.stage[0][4] (11, 951)  -630.1 ps
   u_status.block_count[161] (154, 955) -> u_status.block_count[191]  -411.4 ps
   u_reset.engine_rst_n[2] (55, 243) -> u_status.g_engine[2].u_pipe.stage_events[0][1] (141, 955)  -465.5 ps

* Synthesis is flat and names only registers, so a fence by name held the
  registers of the AXI block and the block counters, and their read
  multiplexer and incrementers drifted away from them. The read path went
  through 30 repair buffers laid out and back.
* The MBIST status pipeline crossed the column in one stage of 950 um, and the
  first stage of each status event pipeline was pulled to the counters in the
  north, a whole column away from its engine's ``stat_error`` pin.
* Clocks are ideal before the tree, while every arc of the engine's view
  holds its own clock insertion (240.7 ps, the mean of its shortest and
  longest clock path). Paths out of the engines read 240 ps too late and paths
  into them 240 ps too early, which is most of the misses at ``res_valid``,
  ``stat_error`` and ``in_ready``.
* Reset and control nets reach loads in several fences. Routed as one tree,
  such a net ran round the engines through every channel, and repair strung
  its buffers along that way, so that a load beside the driver sat behind 33
  buffers.

Fixes
-----

``scripts/floorplan_top.py`` now sizes the die from the engine's outline
(241.92 x 978.48 um, gaps of 10.8 um) and writes fences that find their
members by name and then take in every cell of their input logic that feeds
no other fence. Of 13,454 cells, 3,892 registers and 9,385 cells of logic are
fenced, 55 shared cells join the fence that drives them, and 10 stay free.
Each pipeline stage along the column has a place of its own beside the engine
pins that it serves: the reset stage of engine k below it at ``rst_n``, the
MBIST leaves at the ``bist`` pins, the first status and enable stages above it
at ``stat_error`` and ``cfg_enable``, and the second status stage halfway to
the counters. The MBIST status pipeline stands in channel 4, so that it
crosses the column in two stages of 490 um.

During placement the engine clock pins carry a latency of -240.7 ps from the
engine's view (``flow/ibc_top/floorplan_post.tcl``), which the clock tree step
removes. ``flow/ibc_top/region_trees.tcl`` gives each fence's loads of a net
with 16 or more loads a buffer of its own before global placement (17 nets,
among them the resets, ``scan_en`` and the MBIST controls), and the placer goes
by wire length, since its timing mode rebuffered long nets along the channels.

Four more faults came up on the way to a routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - fix
   * - 1
     - pipeline stages fenced over the whole width of their channel settled at
       its ends, -2,815 ps
     - each stage fenced beside the engine pins that it serves
   * - 5
     - ``DRT-0073`` on 1,586 pins: the M4 pins on the west and east edges were
       drawn 24 nm along their track and 192 nm across it
     - M4 pins drawn along the track, as the engine's own
   * - 5
     - the buffer on ``scan_in[25]``, placed for the engine pin that the port
       fed before stitching, stood in channel 4, 490 um from its port and
       from the first scan flop
     - stitching moves a scan input's buffer back beside its port and removes
       the buffer and net left on a scan output
   * - 7
     - ``GRT-0116``: repair put the buffers of the bus stages of channel 4 in
       the west channel, and 230 bits crossed channel 4 sideways
     - stages that carry a bus along the column stand at the west end of
       their channel
   * - 8
     - repair after global routing buffered 14,074 nets into or over the
       engines against crosstalk (16,772 buffers), and routing overflowed
     - timing repaired once, after the tree (``SKIP_INCREMENTAL_REPAIR``)

Clock
-----

``flow/ibc_top/cts_pre.tcl`` builds a spine of BUFx16f in the west channel
from the ``clk`` pin to the eight engine ``clk`` pins. It splits in two at the
middle of the pins that each branch serves, with a repeater halfway on the
branches of 242 um, so that every engine is reached through five buffers and
423 um of wire. The top's registers and lockup latches get a tree of their
own from a second root beside the pin. ``cts_post.tcl`` then delays the early
side at its root until the engines' registers (pin arrival plus 240.7 ps) meet
the mean arrival of the top's registers, and delays the AXI tree until its
registers meet those of ``clk``::

   clock arrival: engine registers 587.8 ps, the top's registers 438.1 ps
   clock arrival: engine registers 580.6 ps, the top's registers 562.0 ps
   clock at u_eng0/clk: 328.7 ps  ...  u_eng3/clk: 351.6 ps
   mean register clock arrival: clk 562.0 ps, axi_clk 555.4 ps

The engine pins lie within 23 ps of each other. The tree of the top's
registers spans the whole column and has 130 to 170 ps of skew
(``CTS-0901``, 193 ps in run 14), which is what most of the hold misses
come from. Two other
structures were tried and dropped. Trees below each leaf of the spine,
balanced leaf against leaf (run 10), missed hold at 2,428 ends against 1,517.
Repeaters every 65 um on the spine (run 12), meant to make it scale with the
register tree between corners, missed setup at 1,337 ends.

Hold repair after the tree needs 6,500 to 12,000 buffers, mostly on the scan
shift paths and the west ports, more than the default share of new cells, so
``cts_post.tcl`` raises that share to 60%. Run 8 stopped at the default share
and left 1,517 hold misses at the slow corner. Run 14 put 9,928 hold buffers
in, which brings the top to about 30,000 cells against the 28,000 of its
limits file.

Scan
----

After global placement ``flow/ibc_top/scan_stitch.tcl`` cuts the top's
registers into 32 segments. Chain k starts at a flop beside ``scan_in[k]`` in
the south channel, passes one flop beside every lower engine row on its way
up, runs round an arc of the registers of its own row into chain k mod 4 of
``u_eng(k/4)``, and comes down the same way to a flop beside ``scan_out[k]``.
A DLLx1 lockup latch stands at each engine scan input and output, so that no
shift path spans more than one row and each scan port meets a register. On the
routed netlist of run 14 with the engine's stitched netlist (its placed
netlist, since its routed one was being rebuilt)::

   python3 scripts/check_scan_chains.py --top ibc_top build/ibc_top/final.v build/ibc_engine/placed.v
   32 of 32 chains traced, 1514 to 1607 flops, spread 5.8%, 0 findings

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - TNS
     - hold WNS
     - DRC
   * - previous
     - detailed placement, scratch views
     - -1,111.1 ps
     - -156,167 ps
     -
     -
   * - 2
     - detailed placement
     - -1,094.0 ps
     - -667,439 ps
     -
     -
   * - 8
     - routed, sign-off SS
     - -17.4 ps, 45 ends
     - -303 ps
     - -136.7 ps, 1,517 ends
     - 0
   * - 10
     - routed, sign-off SS, trees per leaf
     - -123.5 ps, 30 ends
     - -1,933 ps
     - -167.1 ps, 2,428 ends
     - 0
   * - 11
     - routed, sign-off, hold share 60%
     - -108.1 ps, 211 ends
     - -10,450 ps
     - -81.2 ps FF, 1,064 ends
     - 0
   * - 12
     - routed, sign-off SS, spine repeaters every 65 um
     - -119.3 ps, 1,337 ends
     - -56,870 ps
     - -119.8 ps, 381 ends
     - 0
   * - 14
     - routed, sign-off
     - -95.7 ps, 190 ends
     - -5,874 ps
     - -20.0 ps FF, 386 ends
     - 0

Run 14 is the layout in ``build/ibc_top`` (final.def, final.gds). A run from
the floorplan on the scripts as committed gave the same figures (flow WNS
-76.73 ps, TNS -4,969 ps). Its sign-off lines::

   fail setup/func/SS: -0.095722 ns (at least 0), w2_valid to u_west2.skid_data[119]$_DFFE_PP_/D; 190 of 9048 endpoints miss
   fail hold/func/SS: -0.017236 ns (at least 0), u_mbist.u_bus.leaf[3][9]$_DFF_P_/QN to u_eng3/bist_op_write; 37 of 9045 endpoints miss
   fail hold/func/FF: -0.020018 ns (at least 0), u_mbist.u_return.leaf[37]$_DFF_P_/QN to u_mbist.u_bus.leaf[2][1]$_DFF_P_/SI; 386 of 9045 endpoints miss
   fail slew/func/SS: 3 pins over; worst output1170/A 0.3521 ns (at most 0.32)
   fail port_buffers: 16 ports meet logic with no buffer or pad between: w1_data[63], ...

The AXI read path, the block counters, the status event pipelines, the reset
stages and the engine pins ``res_valid``, ``cfg_enable``, ``rst_n`` and
``stat_error`` all meet setup. Every setup miss left is an input port of a
west station: ``wk_valid`` arrives 470 ps into the cycle and, through the
handshake's ``accept``, enables all 262 data and skid registers of the
station. The hold misses are scan shift paths and ports at the fast corner,
within 20 ps.

Open
----

* Setup at the ``wk_valid`` ports, 190 ends, and hold within 20 ps at 386
  ends at the fast corner. The setup miss is best removed in the RTL: the
  data and skid registers of ``ibc_top_west`` can load on ``advance`` and on
  ``!skid_valid`` alone (``engine_data <= skid_valid ? skid_data : west_data``
  when ``advance``; ``skid_data <= west_data`` when ``!advance &&
  !skid_valid``), since ``engine_valid`` and ``skid_valid`` say whether they
  hold a beat. ``west_valid`` then reaches only the three handshake
  registers. The top's RTL was not changed here.
* The MBIST status pipeline reaches ``s_axi_rdata`` with 2 to 12 ps to spare
  over 490 um and the read multiplexer. A second stage
  (``u_mbist_status_pipe`` with ``STAGES`` 2, the new stage in the north
  channel) would give it a cycle of its own. AXI reads only held values.
* Three input pins over the 320 ps slew limit, and 16 west ports without a
  buffer, in the electrical check.
* The top's registers have 130 to 190 ps of skew, and balance between the
  engines and the top holds at the slow corner only. The spine's delay, mostly
  wire, shrinks less towards the fast corner than the register tree.
* Not run here: the drop analysis (the bump sites are now given to sign-off
  in ``signoff/ibc_top.bumps.toml``, written by ``scripts/bump_sources.py``
  from the routed DEF), DRC, LVS, equivalence, flat timing and the rest of
  sign-off. The layout targets of the Makefile were not run: the runs used
  the same flow with a copy of the engine's first routed views, and ``make layout
  LEVEL=ibc_top`` must be run again on the engine's next views.

Partial sign-off of run 14
--------------------------

Sign-off's layout and timing checks were run on the routed top with the
engine views of that run (``signoff run signoff/ibc_top.toml --only
slack,electrical,clocks,grid,placement,routing,power,ir``). Placement, grid
and routing pass. Slack and electrical fail as above::

   setup/func/SS  -0.095722 ns, w2_valid to u_west2.skid_data[119]; 190 of 9045 endpoints miss
   hold/func/FF   -0.020018 ns, u_mbist.u_return.leaf[37] to u_mbist.u_bus.leaf[2][1]/SI; 386 miss
   slew/func/SS   3 pins over; worst output1170/A 0.3521 ns (at most 0.32)

Power and IR did not run. Sign-off's netlist reader refuses the routed top
because a buffer of ``flow/ibc_top/region_trees.tcl`` and its output net share
the name ``_00155__channel_3_bist``, the fault that the engine's scan stitch
had before its sign-off. The clocks check gave no verdict within the run.
