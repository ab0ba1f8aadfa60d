Equivalence of the routed top
=============================

The routed top of layout run 19 (``build/ibc_top/final.v``, SHA-256
``b080a7cb...``, from ``build/ibc_top/synth.v``, ``e0d8eace...``) was compared
with the RTL by sign-off 1.6d and by the project's own equivalence target.
The RTL is that of commit ``97d15a9``, which is unchanged since run B of the
top's sign-off (``runs/top_signoff.rst``). Run B had left three rows open:
``equiv:macros`` and ``rtl:macros`` on the 32 engine scan inputs, and
``rtl:registers`` on 30 registers of the MBIST controller.

In functional mode (``scan_en`` and ``scan_mode`` at 0) the routed netlist
equals the RTL. The 30 registers were left undecided, not shown to differ, and
the scan stitch is not at fault. It was left unchanged. The last section
gives the cause that the release 1.1 sign-off showed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - build folder
     - result
   * - sign-off, ``equiv,rtl``, ``u_eng*/scan_in*`` added to ``[[inserted]]`` ports
     - ``build/s3_equiv``
     - refused, both checks error at 35 s
   * - the same with the single pin ``u_eng0/scan_in[0]``
     - ``build/s3_equiv_pin``
     - refused
   * - sign-off, ``equiv,rtl``, configuration as committed, clean clone at ``97d15a9``
     - ``build/s3_equiv_head``
     - as run B (equiv 100 s, rtl 122 s)
   * - equivalence target, routed netlist as written
     - ``build/s3_equiv_make/equivalence_final``
     - differs at ``u_eng0.scan_in[3]``
   * - equivalence target, engine scan inputs on their ports
     - ``build/s3_equiv_make/equivalence_functional``
     - equivalent, 6 s
   * - the same with one cell of the count logic changed
     - ``build/s3_equiv_make/equivalence_planted``
     - differs at ``s_axi_rdata[3]``
   * - engine scan inputs on their ports, registers paired one to one
     - ``build/s3_equiv_make/equivalence_paired``
     - no answer, lockup latches without partner
   * - random functional simulation, 64 seeds of 20,000 cycles
     - ``build/s3_equiv_diag/seeds``
     - no difference
   * - the same bench with one cell of the count logic changed
     - ``build/s3_equiv_diag/sim_planted.log``
     - 15,456 differences, exit 1

A first sign-off run in the shared checkout (``build/s3_equiv_base``) read an
uncommitted second stage of ``u_mbist_status_pipe`` in
``rtl/top/ibc_top.sv``. Its rtl check reported 32 registers of
``u_regs.s_axi_rdata`` different and 118 stage registers without partner.
That run does not describe layout run 19, so it was repeated in a clean
clone of the commit, with ``build`` linked to the same build folder.

Engine scan inputs
------------------

The stitch takes each engine scan input off its top port and feeds it from
the last flop of a top segment through a lockup latch
(``scan_lockup_in_<k>``). Both sign-off checks therefore see 32 macro inputs
that differ from the RTL. Sign-off 1.6d still takes only top ports under
``[[inserted]]``. The configuration line

::

   ports = ["scan_in*", "scan_out*", "u_eng*/scan_in*"]

passed ``signoff validate`` and was refused by the run::

   ERROR rtl          0 of 1 items passed, 35 s
           error run: [[inserted]] ports: u_eng*/scan_in* matches no port of the final netlist
   ERROR equiv        0 of 1 items passed, 35 s
           error run: [[inserted]] ports: u_eng*/scan_in* matches no port of the final netlist

The committed configuration keeps its two ports, and both macros rows stay
as tool rows. The scan flush and ``scripts/check_scan_chains.py`` still stand
in for the scan path.

The undecided MBIST registers
-----------------------------

The undecided registers are ``u_mbist.cycle_ones[6:1]`` and bits 2 to 0 of
each engine's fail count, which are ``u_mbist.engine_ones[4k+2:4k]`` in the
netlist's flat names. Bit 3 of every engine count and ``cycle_ones[0]`` were
decided. Run ``build/s3_equiv_head`` gave the same list as run B::

   error registers: 30 of 3892 registers' next states are undecided, with differences elsewhere: u_mbist.cycle_ones[1], u_mbist.cycle_ones[2], u_mbist.cycle_ones[3], u_mbist.cycle_ones[4], u_mbist.cycle_ones[5] and 25 more
   note: 64 registers of the final netlist have no partner: scan_lockup_in_0, scan_lockup_in_1, scan_lockup_in_10, scan_lockup_in_11, scan_lockup_in_12 and 59 more
   note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The differences that the note traces to the lockup latches are the 32
engine scan inputs. They do not reach these registers. A trace of the
routed netlist from the D pin of each of the 39 count registers back to
registers and ports meets only ``u_mbist`` registers (``u_return.trunk``,
``in_flight`` and the engine counts) and ``u_reset.column_rst_n``. It meets
no lockup latch, scan port or engine pin. The equiv check of the same run
proves all 3,892 registers of the routed netlist equal to ``synth.v``, so
the stitch changed no register's next state.

What makes the registers hard is the arithmetic. Each engine count is the
number of ones among ten fail flags, and ``cycle_ones`` adds the eight
counts. The RTL writes these as chains of additions, and synthesis builds
them as trees of full-adder cells, 25 of which lie in the cone of
``cycle_ones``. The two forms share few inner signals, so a proof that
sweeps for equal inner points has little to work with. The rtl check's
solver log in the run folder shows a limit of 100 conflicts per call
(``&fraig -x -C 100; &sat -a -z -C 100``), where the equiv check has 1,000.
The project's equivalence run with registers paired one to one also left
bits 3 to 6 of ``cycle_ones`` undecided (the reference's ``_2035_``, 557 to
688 gates over 34 inputs, ``tools/logs/top_equivalence.txt``).

Functional mode
---------------

For the project's equivalence target, a copy of the routed netlist had the
32 engine scan inputs wired back to ``scan_in[4n+3:4n]`` of their engine,
as in the RTL. Nothing else was changed. With ``scan_en`` and ``scan_mode``
held at 0 and registers not paired one to one, every output and all 1,224
engine inputs were proved equal to the RTL. With one ``OA211x2`` in the cone
of ``cycle_ones[2]`` made an ``AO211x2``, the same run failed at
``s_axi_rdata[3]``. Without the rewiring, the target stops at the first
engine scan input and decides nothing else.

A random simulation ran the RTL and the routed netlist side by side, with
each engine replaced by a stub that drives all its outputs from one random
word per cycle, the same in both copies. The density of ones in that word
changed every cycle (none, one in eight, half, seven in eight, all). Inputs
were random, with ``scan_en`` and ``scan_mode`` at 0 and ``mbist_start``
toggled about every 400 cycles. Each cycle compared the 571 outputs (the
scan outputs aside) and the 39 count registers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - runs
     - 64 seeds of 20,000 cycles
   * - bits compared in a run
     - 12,200,000, none unknown in the RTL
   * - cycles with the MBIST busy
     - 1,036,259 of 1,280,000
   * - cycles with ``cycle_ones`` not zero
     - 856,625
   * - count registers seen at 0 and at 1
     - 39 of 39 in every run
   * - differences
     - 0

The planted cell above gave::

   equiv_random: cycle 0 u_mbist.cycle_ones[2][0] rtl 0 netlist 1
   equiv_random: cycle 1 u_mbist.cycle_ones[2][0] rtl 0 netlist 1

Synthesis settings
------------------

Synthesis was run again on the RTL of ``c25ed00`` with settings that act on
``ibc_top_mbist`` alone, to see whether a netlist that keeps more of the
RTL's additions lets the rtl check decide the 30 registers. Each netlist was
placed by ``make place`` with ``LAYOUT_THREADS=4``, its placed DEF was given
to sign-off as ``final.def``, and sign-off ran ``--only rtl`` on the build
folder (``-D layout=...``).

Synthesis has no setting that chooses the form of an adder. It shapes a sum
by timing and the library, and builds each engine count and the cycle sum as
one carry-save tree of full adders. The check reads the RTL with Yosys, whose
read script in the run folder merges each chain of additions into one sum of
many operands, and that sum is built as a carry-save tree too, with the
operands grouped in another order. A Yosys reading of the ``ones`` function
with the same passes groups flags 0, 1 and 3 and flags 5, 7 and 9 of an engine
in its first full adders, where synthesis took flags 0, 2 and 3 and flags 4,
5 and 6 for engine 0. Bit 0 of a count is then the parity of ten flags taken
in two unlike orders, and the trees share no inner point but their inputs.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - standard cells
     - cell area (um2)
     - cells in the count cones
     - undecided registers
   * - ``build/h_synth``
     - none, as committed
     - 12,695
     - 1,935.2
     - 278
     - 30
   * - ``build/h_synth_keepflat``
     - ``ibc_top_mbist`` kept as a module, netlist written flat
     - 12,790
     - 1,919.9
     - 271
     - 30
   * - ``build/h_synth_cut``
     - nets ``u_mbist.window_fail`` kept, so that no adder takes in the
       ``log_window`` gate
     - 12,607
     - 1,912.2
     - 286
     - 29, ``engine_ones[18]`` decided
   * - ``build/h_synth_cutsum``
     - nets ``u_mbist.window_fail`` and ``u_mbist.next_ones`` kept
     - 12,598
     - 1,910.9
     - 289
     - 29, ``cycle_ones[1]`` decided

The cone figure counts the cells of ``synth.v`` between the D pins of the 39
count registers and the registers that feed them (231 for the engine counts
and 47 for ``cycle_ones`` as committed). Each run of the
table has its sign-off folder beside it (``build/h_synth_so``,
``build/h_synth_keepflat_so`` and so on). The single register that each of
the last two runs decided came from the new grouping that any change of
the netlist draws, not from the kept nets: with ``next_ones`` kept as well,
``engine_ones[18]`` was undecided again. The 79 full adders of the top stayed
79 in every run.

Two further settings gave no layout to check. With ``ibc_top_mbist`` kept
as a module of the netlist (``build/h_synth_keep``, 2,211 of the 12,790
standard cells, 732 of them flops), its count trees were full-adder trees as
before, and the layout stopped at macro placement, because the floorplan's
fences name the module's registers by their flat names::

   Error: macro_place.tcl, 6 fence u_west7.skid_valid$_DFFE_PP_ holds no register of {^u_mbist\.u_bus\.leaf\[1\]} {^u_mbist\.u_return\.leaf\[1\d\]}

Leaving out the rewrites that are hardest to prove acts on the whole design
only, and gave the committed netlist byte for byte.

The synthesis script is therefore unchanged. The committed flow in
``build/h_synth`` gave these sign-off lines (``build/h_synth_so``, ``--only
rtl,equiv``)::

   OPEN  equiv        5 of 6 items passed, 117 s
           fail macros: 32 of 1224 macro inputs differ from the synthesised netlist: u_eng7/scan_in[0], ...
   OPEN  rtl          4 of 6 items passed, 143 s
           error registers: 30 of 4010 registers' next states are undecided, with differences elsewhere: u_mbist.cycle_ones[1], ...

The equiv check proves every register of the placed netlist equal to
``synth.v``. The project's equivalence target proves ``synth.v`` equal to
the RTL with registers not paired one to one
(``build/h_synth/equivalence_synth``, 7.6 s), and it now reads the engine's
Liberty without a path on the command line. Sign-off rests an undecided
register on its random runs, but reports these as errors "with differences
elsewhere", which are the 32 engine scan inputs of the macros rows. The row
``rtl:registers`` therefore stays until the engine scan inputs are accepted
or the counts are proved by other means.

These runs did not route the top. The placed netlist holds the scan stitch
and lockup latches of the routed one, so the rtl check saw the same
differences, but the layout ran on four threads where the committed flow
takes eight. ``make place`` ended each run with exit code 2, because its
message check counts three unconstrained endpoints at the first stages of the
synchronizers ``u_mbist.u_start_sync``, ``u_reset.u_axi_sync`` and
``u_reset.u_core_sync``.
The same warning stands in the floorplan log of ``build/ibc_top``. Other
seeds of synthesis were not tried, since a grouping found by a seed would not
survive the next change of the RTL or the constraints.

Result
------

.. list-table::
   :header-rows: 1

   * - row
     - run B
     - now
   * - ``equiv:macros``, ``rtl:macros``
     - tool row, 32 engine scan inputs
     - tool row, the instance pins refused again by 1.6d
   * - ``rtl:registers``
     - 30 undecided, cause not known
     - 30 undecided, equal in functional mode, proof too hard for the check

Not checked
-----------

The random bench and the rewired netlist are in ``build/s3_equiv_diag`` and
``build/s3_equiv_make`` only, and are not part of the repository. The
engines were stubs in the simulation, so their own function was not
exercised, and the scan modes were not simulated here. Whether the rtl
check would pass these registers on its random runs once the engine scan
inputs are accepted could not be tried, since the configuration is
refused. The paired proof remains inconclusive.

The top's equivalence target could not read the engine's Liberty while the
engine's views exist, because the path is relative to the project root and
the checker runs in its own folder. The runs above gave ``BOX_LIBS`` the
absolute path of ``build/ibc_engine/views/ibc_engine_slow.lib`` on the make
command line.

Commit ``7d3e531`` adds the second stage of ``u_mbist_status_pipe``. From
that commit on, the rtl check of layout run 19 fails on
``u_regs.s_axi_rdata``, as in ``build/s3_equiv_base``, until the top is laid
out again from that RTL. The findings above must then be confirmed on the
new layout.

Engine scan inputs held in the comparison
-----------------------------------------

Sign-off's ``[[inserted]]`` table takes instance pins under ``hold``, which
fixes their value on both sides of the functional comparison, where it refused
them under ``ports``. The configuration now holds the 32 engine scan inputs at
0 beside ``scan_en`` and ``scan_mode``::

   hold = { scan_en = 0, scan_mode = 0, "u_eng*/scan_in*" = 0 }

An engine takes its scan inputs only in shift, so the functional comparison
loses nothing by it. The scan path itself stays with ``make scan-flush`` and
``scripts/check_scan_chains.py``. Run on the routed top of run eco 1
(``runs/top_eco.rst``) with ``--only rtl,equiv``, in ``build/s4_eco/so_eq``::

   PASS  equiv        6 of 6 items passed, 67 s
           note: compared only with scan_en = 0, scan_mode = 0, u_eng*/scan_in* = 0
   PASS  rtl          6 of 6 items passed, 77 s
           note: compared only with scan_en = 0, scan_mode = 0, u_eng*/scan_in* = 0

With the differences at the engine scan inputs gone, ``rtl:registers``
passes, and the two tool rows and the row of the count registers leave
``signoff/pending``.

The release 1.1 sign-off (``runs/release_1_1.rst``) shows how. Its rtl check
on the routed top proves every register, the 30 count registers included, and
needs no random run::

   registers | 4010 of 4010 registers' next states proved equal to the RTL
   outputs   | 571 of 571 outputs proved equal to the RTL
   macros    | 1224 of 1224 macro inputs proved equal to the RTL

So the 30 registers were undecided because of the differences at the engine
scan inputs that the check reported beside them, not because of how their
adders were built. The explanation in the sections above, that both sides
group their carry-save trees in unlike orders, was an inference from the
synthesis tries and does not hold. The synthesis tries stay recorded, with
their results, as they were run.
