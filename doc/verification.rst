Niteroi-IBC verification
========================

Two self-checking testbenches cover the design: ``ibc_engine_tb`` drives one
hardened engine, and ``ibc_top_tb`` drives the complete top with its eight
engines. Both were written from the Niteroi-IBC interface alone, without the
RTL, and check every result bit by bit and every fixed timing to the cycle.
The sign-off command builds each bench in the simulator and runs it once for
each entry of the bench's plusargs in the design's JSON file. A run passes
when its last line is ``BENCH PASS``. Every failed check prints a line that
starts with ``BENCH FAIL`` and gives the cycle, the stream, the block and the
expected and observed values.

Stimulus and expected results
-----------------------------

The reference model in ``model/`` writes one folder for each case under
``tests/cases/``. The benches read these folders from the project root.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``stream<k>.beats``
     - a comment line, then one beat a line: the beat type as one hex digit,
       followed by the 128 data bits as 32 hex digits
   * - ``stream<k>.results``
     - one 64-bit result a line, in block order
   * - ``counts.hex``
     - 24 words: beats of streams 0 to 7, results of streams 0 to 7, protocol
       errors of streams 0 to 7

Before a run starts, the bench replays the port's expected position (header,
16 SRC, 16 REC) over each beat file and compares the blocks and protocol
errors that it finds with ``counts.hex``. A missing file or a count that does
not match fails the run, so a run never passes on stimulus that was not read.

Some runs send a probe block of their own after a reset or an MBIST run. Its
header has every field at zero, so it clears nothing and writes nothing, and
with an empty valid map it must return ``0xFFFF_0000_FFFF_0000``. The probe
shows that the valid map was cleared. The case's own blocks follow it.

Checks made in every run
------------------------

* Each result equals the model's, in block order on each stream.
* ``ek_valid`` is high exactly 2,080 cycles after the last REC beat of its
  block is accepted at the west port (``res_valid`` 2,078 cycles after the
  engine's own handshake). A result without a block, a missing result and a
  late or early one all fail.
* ``ek_result`` and ``res_data`` change only in a cycle in which their valid is
  high.
* The protocol errors that the bench sends equal the case's count. At the
  engine every error gives one ``stat_error`` pulse within eight cycles of its
  beat. At the top the ``ERROR`` register holds a bit for every stream that
  had an error.
* ``BLOCK_COUNTk`` equals the results delivered on east port k, both while
  traffic runs (read every few hundred cycles) and at the end.
* The AXI slave accepts a transfer at most one cycle after its valid when no
  response waits, raises ``BVALID`` or ``RVALID`` in the next cycle, never
  accepts while a response waits, and keeps ``AWREADY`` and ``WREADY`` equal.
* A watchdog ends a run that stops making progress.
* At the top, every register reads its reset value once both resets have
  ended, before the run's own stimulus starts.

At the engine, ``in_ready`` and ``res_valid`` must be low from the cycle after
``rst_n`` low or ``bist_active`` high is sampled, because both are register
outputs. This is an assertion in the bench.

Top runs
--------

The top's clock ``clk`` takes its period from ``+period_ns``.
``s_axi_aclk`` runs at twice that period with its rising edges on every other
rising edge of ``clk``, and ``+axi_phase`` selects which of the two.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - checks
   * - ``+test=workload``
     - ``workload`` case, eight streams of eight blocks offered back to back,
       the power activity. Prints ``block_cycles`` and ``latency_cycles``.
   * - ``+test=workload +axi_phase=1``
     - the same at the other AXI phase, so that block counts are read at both
       phases
   * - ``+test=random +seed=3``
     - ``random`` case on eight streams with seeded idle gaps between beats
   * - ``+test=errors +seed=1``, ``+test=errors +axi_phase=1 +seed=2``
     - ``errors`` case with gaps, then the ``ERROR`` register: partial clears,
       a write without strobe, and two sweeps in which each stream sends one
       illegal beat at its own offset from a clearing write
   * - ``+test=cases +axi_phase=1 +seed=4``
     - ``r1_header`` on port 0, ``r2_top`` on ports 1 to 4, ``r3_lag``,
       ``frame_tag`` and ``ties`` on ports 5 to 7, with gaps, then
       ``coarse_rank`` on every port
   * - ``+test=enable +seed=5``
     - ``ID``, ``CONFIG``, reads and writes of unmapped addresses (``SLVERR``
       with data 0), writes to ``ID``, ``CONFIG`` and ``STATUS``, which
       change nothing, ``WSTRB``, a read and a write of ``ENABLE`` accepted
       together, a second write held while a response waits, then ``ENABLE``
       cleared for stream 2 inside a block and for stream 5 in its REC beats
       of the ``workload`` case, and set again 2,500 cycles after both
       blocks in progress have delivered. Last, writes of zeros and ones to
       every ``BLOCK_COUNTk``, which change nothing.
   * - ``+test=mbist``
     - a run started at ``mbist_start``, which prints ``mbist_cycles``, then
       writes to ``MBIST_CTRL`` that start nothing (0, no strobe, bit 0
       clear), and two runs started from ``MBIST_CTRL``, one with further
       starts while it is busy, which must end in the same cycle as the one
       without. Three runs follow in which a stuck bit is switched on only
       after the earlier elements have passed its word, so that the first
       fail is logged in element 3 (engine 3 macro 7, address 5), element 4
       (engine 6 macro 9, address 33) and element 5 (engine 7 macro 1,
       address 200). The first of them is started again at ``MBIST_CTRL``
       and at the pin after its first fail, which must leave the log as it
       is. Then a clean run, a probe and two blocks on every stream.
   * - ``+test=mbist_fault +axi_phase=1``
     - MBIST runs with a stuck bit planted in one macro (engine 5 macro 2,
       engine 0 macro 9), in the eight search banks of engine 6, in one
       averaged bank or current-block macro of each engine alone (eight
       runs), in all 80 macros at once, and in every word of all 80 macros,
       stuck at 0 and at 1, then a clean run, whose status read is issued in
       the first AXI cycle after the write response. After the first run
       every register of the log is written with zeros and ones, which must
       change nothing.
   * - ``+test=mbist_traffic +seed=6``
     - an MBIST run started in mid-traffic, with every port offering a header
       during the run, then a probe and two blocks on every stream
   * - ``+test=core_reset +axi_phase=1 +seed=7``
     - the core reset alone in mid-traffic with every port holding a header
       across its end, then 16 short resets, each with a read and a write of
       core-domain registers waiting, one with an ``MBIST_CTRL`` start
       waiting, one in which ``mbist_start`` rises and stays high for 40
       cycles after the reset, which must start no run, and a last one 1,000
       cycles into an MBIST run, after which ``MBIST_STATUS`` reads 0 and
       ``mbist_done`` stays low past the cycle in which the run would have
       ended
   * - ``+test=axi_reset +seed=8``
     - the AXI reset alone in mid-traffic while a write response waits and
       stream 7 is disabled, then a read asked in the first cycle after the
       reset

In the MBIST runs, ``mbist_done`` must fall within eight cycles of the start,
and from eight cycles after the start to the end of the run every
``wk_ready`` and ``ek_valid`` must be low. The ``mbist``, ``mbist_fault`` and
``mbist_traffic`` runs read ``MBIST_STATUS`` back to back throughout. Each
read accepted at edge n must return the ``mbist_done`` and ``mbist_fail``
that the bench sampled at edge n - 2 (the state at edge n - 3), and, once
``mbist_done`` has been high, ``busy`` as the inverse of ``done``.

The bench asks a read of ``MBIST_STATUS`` together with every start from
``MBIST_CTRL`` and holds it until the write response. The master raises
``ARVALID`` in the first AXI cycle after the B handshake, or as soon as its
read channel is free, and the read must return ``busy`` alone (``0x1``). A
run lasts at least 2,560 cycles, so the done of the new run cannot be seen
that early. In the ``mbist_fault`` run every start from ``MBIST_CTRL``
follows a run that ended with ``fail`` set, and the status poll is stopped
before the last, clean start, so that its read is issued in the first cycle
after the response. The run fails when that read left later. In the present
RTL this read is accepted at the sixth ``clk`` edge after the starting write
and returns the controller state of the third, the first edge at which the
controller is busy, so the check has no cycle to spare.

Each fault run checks
``MBIST_STATUS``, ``MBIST_FIRST_FAIL`` (engine, macro, address and March
element), ``MBIST_FAIL_COUNT`` (three reads of each faulty word for a bit
stuck at 1, two for one stuck at 0), the fail map bits 10 e + m, and the
``mbist_fail`` pin. Where several macros fail in the same cycles, the lowest
engine and then the lowest macro must be logged first. The stuck bit is set in
``ibc_fault_pkg``, which the SRAM models read, by a part of the macro's
instance path such as ``u_eng5.u_mem.g_full[2].``, and ``.u_ram`` selects
every macro. A negative address puts the stuck bit into every word, which
takes ``MBIST_FAIL_COUNT`` to 26,624 (stuck at 0) and 39,936 (stuck at 1).

Let R be the first cycle in which ``rst_n`` is sampled high after a core
reset. West port k may not accept a beat before cycle R + 3 + k, and the first
headers after the reset must be taken in engine order. A core-domain access
may not be accepted before R + 10, the first cycle after the last engine stage
leaves reset, and must be accepted by R + 24. After the AXI reset, a read must
be accepted no earlier than the second and no later than the seventh AXI cycle
after the release.

Error counts of release 1.2
---------------------------

Release 1.2 is the release 1.1 top with functional ECO 1, which adds
``ERROR_COUNT0`` to ``ERROR_COUNT7``. Its RTL and its bench are the patch that
``make eco-src`` applies to a copy of the checkout in
``build/ibc_top_eco1/src``, and ``signoff/ibc_top_eco1.toml`` judges that
copy. The bench is the top bench above with the additions below.

The bench keeps a model of ``ERROR`` and every ``ERROR_COUNTk`` from the
Niteroi-IBC interface, section AXI4-Lite slave. An error beat taken at west
port k at edge W is counted at edge W + 4, a write of 1 to ``ERROR`` bit k
accepted at edge A clears at A + 1, a clear and an error at the same edge
leave 1, and the count holds at 65,535. A read accepted at edge n must return
the model from before edge n. This exact check applies while the engines take
every beat as it comes. In traffic, where beats can wait in the west station,
a read must instead lie between the previous read of the same count and the
model. Bits 31:16 must read 0 in every read. Besides the case files, the new
tests send illegal beats back to back (types 0 and 4 to 7) on any port.

Two release 1.1 checks change with the register map. The ``enable`` run reads
and writes 0x080 instead of 0x060 as an unmapped address, and the master
treats 0x060 to 0x07C as core domain during a core reset. Nothing else in the
release 1.1 runs changes, the ``errors`` runs included.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - checks
   * - ``error_count``
     - every count reads 0 after reset, 0x080 answers ``SLVERR``, then each
       port loses the header of a block (types 0, 2, 3 and 4 to 7), so that
       all 33 beats are discarded, followed by the probe. Every count must
       read 33. Writes to the counts, a write of 0 to ``ERROR``, one without
       strobe and one of the upper bits change nothing, and a clear of bits
       0x5A clears exactly those counts. Last, the ``errors`` case runs with
       gaps and the counts are read throughout, and at the end every count
       must equal the case's protocol errors for its stream.
   * - ``error_clear``
     - a write of 0 to ``ERROR`` gives the accept latency of a write, then
       two sweeps follow a count of 4 on every port. In the first, port k
       sends one illegal beat k - 4 cycles from the one that meets the
       clearing write, in the second a burst of three from k - 6. The
       clearing write is asked 16 cycles after the reference edge, so that
       the earliest bursts can start before it. The expected counts and
       ``ERROR`` bits follow from the cycles in which the beats were taken.
       An error in the same cycle must leave the count at 1. Each sweep must
       hold beats one cycle before, in and one cycle after the cycle of the
       clear, and the bursts must end as far apart as planned. Three more
       sweeps place port k at offset (k + t) mod 3 - 1 for t = 0 to 2, so
       that every port meets the clear in its cycle and on either side.
       Last, for every port, a read of its count is accepted four and then
       five cycles after an error beat, and must return the count without
       and then with that error.
   * - ``error_saturate``
     - port k sends 65,532 + k illegal beats back to back, then one more.
       Ports 0 to 2 must read 65,533 to 65,535, and ports 3 to 7 0xFFFF. A
       clear of ports 0 to 3 from the limit and two more errors give 2 there
       and leave 0xFFFF on ports 4 to 7.
   * - ``count_core_reset``
     - seven errors on every port, then the ``errors`` case with gaps, cut by
       a core reset in mid-traffic. Reads of all eight counts and a write of
       ``ERROR_COUNT5`` wait through the reset. The first read must be
       accepted between R + 10 and R + 24, and every count must read 0. A
       probe and two blocks follow, then one to eight errors by port and
       eight short resets, each with a read and a write of a count waiting.
   * - ``count_axi_reset``
     - counts of 2 to 9, then the AXI reset alone with three illegal beats on
       every port during it. After the reset every count must hold its value
       plus the three, ``ERROR`` must keep its bits, and the first read must
       be accepted 4 to 16 cycles after the release.
   * - ``count_mbist``
     - 5 + 3k errors on port k, then the counts are read during a run
       started at ``mbist_start``. Illegal beats offered during the run may
       only be taken after it, and then count. A run started at ``MBIST_CTRL`` follows, and every count
       must keep its value.

The bench check takes at most twelve runs. The release 1.2 design
description therefore keeps eleven release 1.1 runs and gives the twelfth to
one run that chains the six tests. ``+test`` takes several names joined by
``+``, which run in turn, each with its own watchdog. The release 1.1 run
``+test=workload +axi_phase=1`` and the chain at AXI phase 0 move to an extra
bench of the sign-off configuration. Coverage and mutants run the extra bench,
but the bench check and a release do not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where
     - plusargs
   * - design description
     - the release 1.1 runs less ``+test=workload +axi_phase=1``, and
       ``+test=error_count+error_clear+error_saturate+count_core_reset+count_axi_reset+count_mbist
       +axi_phase=1 +seed=11``
   * - extra bench
     - ``+test=workload +axi_phase=1``, and the same chain with ``+seed=12``

The 65,535 errors of ``error_saturate`` take 65,540 cycles, about 2.7 s of
simulation alone, so saturation stays in the chain, which took 9.4 s in the
sign-off run below.

The release 1.2 bench passed ``signoff run signoff/ibc_top_eco1.toml --only
design,bench,coverage -j 4`` in ``build/eco_bench``, on the patch of commit
``2279c09``. Design passed 14 of 14 items and bench 16 of 16, with all twelve
runs. Coverage over these runs and the extra bench, whose two runs passed
too, reached 99.8% of lines (1,107 of 1,109) and 99.4% of branches (356 of
358). The two points left are those of release 1.1 (see Coverage). The twelve
runs took 79 s of simulation in all on a shared machine (load about 16 on 15
cores), against 50 s for the release 1.1 runs at a lower load, so the bench
stays over its 40 s budget.

Every new check was seen to fail. The two planted faults of the sign-off
configuration (``tests/faults/``) were applied by hand to the patched copy and
judged with ``--only bench`` (``build/fault_wraps``, ``build/fault_clear``),
and the copy was rebuilt with ``make eco-src`` after each. Applied from the
project root with ``patch -p1``, the patches are refused where ``build`` is a
link to a folder outside the checkout, so they were applied with ``patch -p2
-d build``. ``signoff run signoff/ibc_top_eco1.toml --only faults -j 4``
(``build/eco_faults``) passed 2 of 2 items, the chain catching each fault. The
table gives its lines. The other bad inputs were scratch copies of the patched
RTL or bench, run through the bench check with only the test named.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - bad input
     - run
     - first failure
   * - fault: the count wraps past 0xFFFF
     - chain, 58 checks
     - ``ERROR_COUNT4 accepted at cycle 78675 reads 0, expected 65535``
   * - fault: a clear drops the error of its own cycle
     - chain, 24 checks
     - ``ERROR_COUNT4 accepted at cycle 11573 reads 0, expected 1``
   * - the core reset does not clear the counts
     - ``count_core_reset``
     - ``ERROR_COUNT0 accepted at cycle 2753 reads 9, expected 0``
   * - ``error_clear`` reset to ones in the AXI block
     - ``count_axi_reset``
     - ``ERROR_COUNT0 accepted at cycle 312 reads 3, expected 5``
   * - the status slices are reset during MBIST
     - ``count_mbist``
     - ``ERROR_COUNT0 accepted at cycle 506 reads 0, expected 5``
   * - reads and writes of the counts pass during the core reset
     - ``count_core_reset``
     - ``access to ERROR_COUNTk accepted during the core reset``
   * - every error adds 2
     - ``error_count``
     - ``ERROR_COUNT0 accepted at cycle 2514 reads 66, expected 33``, and in
       traffic ``ERROR_COUNT0 accepted at cycle 3060 reads 4, between 0 and 2
       expected``
   * - the ``ERROR`` bit drops the error of the clear's own cycle
     - ``error_clear``, both sweeps
     - ``ERROR accepted at cycle 404 reads 000000e0, expected f0``
   * - bench: the bursts placed 23 cycles late
     - ``error_clear``
     - ``no error beat at -1 cycles from the clearing write at 324``
   * - bench: the bursts placed from the edge before the 16-cycle delay
     - ``error_clear``
     - ``sweep burst of port 1 ended at cycle 304, port 0 at 304``
   * - engine 3's events pass one stage of the event pipe instead of two
     - ``error_clear``
     - ``ERROR_COUNT3 accepted at cycle 946 reads 0, expected 1`` (rotated
       sweep), and ``ERROR_COUNT3 read at cycle 1496, 4 cycles after an error
       beat, reads 1 with 0 before it``

``signoff run signoff/ibc_top_eco1.toml --only mutants -j 4`` in
``build/eco_mutants``, on commit ``2279c09``, caught 27 of 30 mutants over all
modules (two proved equivalent and replaced) and 18 of 20 in control logic
(one equivalent), against bars of 26 and 14. The draw holds three mutants in
logic that the ECO touches or that the counts depend on, and all are caught:
the core-domain decode of ``read_allowed``, which now includes the counts,
stuck at 0 (by ``core_reset``), the update of ``ERROR`` in ``ibc_top_status``
inverted (by ``errors``), and the index of the last stage of engine 3's event
pipe inverted, which counts that engine's events one cycle early and fails
the rotated clear sweep of the chain. No mutant falls in the count registers
themselves. The five survivors are release 1.1 survivors that the Mutants
section explains: bit 26 of the reset value of full bank 3's write data
(engine 6), the functional select of an averaged-bank write-data bit (engine
5), ``cur_raddr`` not reset (engine 7), ``fine_cx_1`` neither reset nor held
(engine 3) and the reset value of ``block_row`` (engine 6). The release 1.1
survivor in the last result-event stage of engine 3 is not in this draw.

The clear sweep took three versions, each with the same draw of mutants.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
     - event pipe of engine 3
   * - ``8670d70``, write asked at the reference edge
     - 27 of 30
     - 18 of 20
     - caught
   * - ``4c4a6ef``, write 16 cycles later, bursts spaced
     - 26 of 30
     - 18 of 20
     - survived
   * - ``2279c09``, rotated sweeps and read order
     - 27 of 30
     - 18 of 20
     - caught

In the first version the bursts of the lowest ports (0 to 3 in the first
sweep, 0 to 5 in the second) were due before the write was asked, and all
started at once. Each sweep still met the clear in and beside its cycle, but
on fewer ports than planned. The variant with the ``ERROR`` bit showed it,
since it failed only the first sweep. The second version asks the write 16
cycles later and checks the spacing of the bursts. Its mutant run
(``build/eco_mutants_v2``) let the event-pipe mutant survive, which the
compressed bursts had caught by chance, because no sweep put port 3 in the
cycle of the clear. The third version adds the rotated sweeps and the read
order, which fail on a scratch copy with the same fault (table above) and
catch the mutant. The folder of the first version's mutant run was replaced
by the later runs. The faults by hand and the first five scratch variants
ran on the first version, on which the faults failed the chain with 58 and 16
checks. The variant with the ``ERROR`` bit was repeated, and the two bench
variants ran, on the second version. The count checks that they hit are
unchanged since. The sign-off runs above (design, bench, coverage, mutants
and faults) are those of the third version.

Not checked with the counts:

* The exact cycle in which a beat that waited in the west station is
  counted, the first beats after a core reset among them (counted at n + 5).
  In traffic only the bounds are checked.
* An error beat held in a west station when an MBIST run or a core reset
  starts, which the station drops. The tests offer no beat then.
* A clearing write of ``ERROR`` offered but not accepted when the AXI reset
  comes.

Core-reset hold-off of ECO 2
----------------------------

ECO 2 is the ECO 1 top with the registers behind core-domain addresses reset
no earlier than the AXI slave's hold-off. Its RTL and bench are the patches of
ECO 1 and ECO 2, which ``make eco-src ECO=eco2`` applies to a copy in
``build/ibc_top_eco2/src``, and ``signoff/ibc_top_eco2.toml`` judges that
copy. The bench is the ECO 1 bench with the test ``core_holdoff``, which runs
after ``core_reset`` in the same run (``+test=core_reset+core_holdoff
+axi_phase=1 +seed=7``), so the design description keeps twelve runs.

``core_holdoff`` takes F as the edge at which it drives ``rst_n`` low and R
as the edge at which it drives it high again, 30 cycles later, as
``core_reset`` does. It has three passes of 13 cases. In each case one
transfer is asked at an ``axi_clk`` edge from F - 4 to F + 8, and the reset
falls on an ``axi_clk`` edge in seven cases and between two in six.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pass
     - checks
   * - read of ``ERROR``
     - one illegal beat on each of ports 0 to 2 sets bits 2:0 before the
       reset. No transfer may be accepted at F + 7 to R + 11 or after
       R + 24, every response is ``OKAY``, a read accepted before F + 7 must
       return 0x07 and one accepted after the reset 0.
   * - read of ``MBIST_STATUS``
     - a run is started and seen busy before each reset. The same edge checks,
       and a read accepted before F + 7 must return ``busy``, one after the
       reset 0.
   * - write of 1 to ``MBIST_CTRL``
     - the same edge and response checks. After the reset ``MBIST_STATUS``
       must read ``busy`` if the write was accepted after the reset and 0 if
       before, with ``mbist_done`` low. The run of the last case must end with
       a pass and an empty log.

Run with the ECO 1 RTL and this bench, the run failed: ``read of 030 with
valids after F+2, F on an axi_clk edge: accepted at F+6 (cycle 16447),
response 00, reads 00000006, expected 00000007``, and three reads of
``MBIST_STATUS`` accepted at F + 4 to F + 6 read 0 instead of ``busy``. On
the ECO 2 RTL the whole bench passed (``signoff run signoff/ibc_top.toml
--only design,bench`` in a copy with both patches, 16 of 16 items). Each early
transfer was accepted exactly four cycles after it was asked, at F + 6 at the
latest, and each held one at R + 12 or R + 13.

The faults of ``signoff/ibc_top_eco2.toml`` plant the two count faults of
ECO 1 and two of the reset: ``column_rst_n`` falling right after the
synchronizer, and the event pipes of streams 0 and 1 taking their own stage
alone. The results are in the record ECO 2.

Not checked with the hold-off:

* An error beat or a result of stream 0 in the last cycles before the reset
  (design review E1). The bench sets its errors well before the reset.
* A second core reset that starts while the first is released (design review
  E2), and core resets shorter than four cycles.
* Whether a write to ``MBIST_CTRL`` accepted at F + 3 or earlier, or a
  rising edge of ``mbist_start`` first sampled high from F to F + 4, starts a
  run that the reset ends at F + 7.

Engine runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - checks
   * - ``+test=engine_workload``
     - ``engine_workload`` case, twelve blocks offered back to back. Prints
       ``block_cycles`` and ``latency_cycles``.
   * - ``+test=r1_header``, ``+test=r2_boundary``, ``+test=r3_lag``,
       ``+test=frame_tag``
     - stream 0 of each case, back to back
   * - ``+test=ranking``
     - stream 0 of ``ties``, then stream 0 of ``coarse_rank``, back to back
   * - ``+test=errors``, ``+test=random +seed=1``
     - stream 0 of each case with seeded gaps
   * - ``+test=reset``
     - one reset in the coarse phase of a search and one inside the REC beats
       of a block, each with a probe header offered across its end, which
       must be taken within eight cycles, then two blocks
   * - ``+test=bist``
     - ``bist_active`` raised in mid-traffic while SRC beats are taken, so
       that ``in_ready`` must fall at the next edge, a full March C- on all ten
       macros at the ``bist_*`` pins with a probe header offered during the
       whole run, then the probe and two blocks
   * - ``+test=bist_fault``
     - the same March with a bit of macro 6 stuck at 1, then for each macro a
       short sequence with its own stuck bit, including a write and a read
       beyond the depth of a smaller macro, which must be ignored, and last a
       stuck bit in all ten macros at once
   * - ``+test=enable``
     - ``cfg_enable`` cleared inside a block and later in its REC beats

``bist_fail`` is compared with the expected flags in every cycle. A read
sampled at edge n drives its flags from edge n + 4, so the bench, which samples
outputs at the clock edge, expects them at edge n + 5. Outside an MBIST run
the bench drives random operations on the ``bist_*`` pins, which the engine
must ignore, and keeps them idle for at least two cycles before ``bist_active``
rises.

Every engine run also checks the write path of the REC rows against the edges
of the Niteroi-IBC specification, section Write path and block sequencing. The
models of the two search-bank macros report every access at their ports
through ``ibc_fault_pkg``, and the bench tells the banks apart by their
instance paths, as it does for the stuck bits. The bench derives the bank, the
word and the data from the header and the beats, with the mapping of the
specification's section Memory organisation. For each REC beat accepted at
edge n whose header writes its rows (``rec_valid`` set and ``rec_row_tag``
equal to ``row_tag``) it checks the following.

* The full-resolution bank is written at edge n + 2 with the beat's data.
* For the second row of a pair, the averaged bank is written at edge n + 3
  with the eight rounded 2x2 means of the pair.
* Every read of either word from edge n + 4 on returns that data, until the
  word is written again.

A functional write that no REC row explains fails. Accesses during an MBIST run
and for 16 cycles after it are taken as MBIST's own, and only make the words
that they write unknown. A reset or ``bist_active`` sampled after a beat and
before its due edge may drop the write, so the word is then taken as unknown as
well. A run that checks no write at either level, or no read back, fails. In
the ``engine_workload`` run the bench checks 176 full-resolution writes, 88
averaged writes and 9,798 reads.

In both enable runs the block whose header was taken before the enable was
cleared must deliver the model's result in its slot, and the held block must
do the same after the enable is set again. At the engine, no header may be
accepted from four cycles after ``cfg_enable`` falls until it rises again.

At the top, the header that follows the block in progress is held. A header
taken at the west port four cycles or more after the write response of the
clearing write starts the count, and none may be taken between the write and
that point. From the header on, the port may accept at most two beats, the
room of its slice. While the engine is stopped (2,500 cycles) the port must
have taken exactly these two beats and hold ``wk_ready`` low with the next beat
offered. No result may leave, ``BLOCK_COUNTk`` must not move and ``ERROR``
stays clear. After ``ENABLE`` is set again the port must take its next beat
within 16 cycles of the write, and never before it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - required
   * - ``block_cycles``
     - the longest interval between accepted headers on one stream, from the
       third header on, with the beats offered back to back
     - 2,048 or less
   * - ``latency_cycles``
     - header accepted to result of the first block of the run, which meets an
       idle engine with its 33 beats offered back to back
     - 2,112 at the top, 2,110 at the engine
   * - ``mbist_cycles``
     - first cycle in which ``mbist_start`` is sampled high to the first cycle
       with ``mbist_done`` high
     - 3,000 or less

The latency run also fails when that first block is not accepted back to back,
because the figure is defined for 33 consecutive beats.

Results
-------

The top's figures come from ``signoff run signoff/ibc_top.toml -j 3 --only
design,bench,coverage`` in ``build/s3_bench_top``, on the RTL with two MBIST
status stages (commit ``7d3e531``) and the bench of commit ``0cd1976``. All
twelve top runs took 71 s of simulation together on a busy machine (load about
12 on 15 cores), against 68 s before the new checks. The top is over its 40 s
budget at that load. Its longest runs are ``cases`` (17 s) and ``mbist_fault``
(14 s).

The engine's RTL is unchanged since the run that gave its figures. With the
REC write check (bench of commit ``5b4788a``) its twelve runs pass in
``build/engine_bench`` (``signoff run signoff/ibc_engine.toml --only
design,bench -j 4``) with 7 s of simulation together. They also pass on the
synthesized and routed netlists of the current engine layout from all four
starts (``--only gatesim``, ``build/engine_gatesim``). The twelve top runs pass
again with the SRAM models that report their accesses (``build/top_bench``,
56 s of simulation).

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - top
   * - ``block_cycles``
     - 1,853
     - 1,853
   * - ``latency_cycles``
     - 2,110
     - 2,112
   * - ``mbist_cycles``
     -
     - 2,584

The second status stage leaves ``mbist_cycles`` at 2,584, because the figure
ends at the pin.

The read of ``MBIST_STATUS`` in the first cycle after the write response of
a start was added later. With it the top bench passed all twelve runs again
(``signoff run signoff/ibc_top.toml --only design,bench -j 4`` in
``build/top_bench``), in 50 s of simulation on a shared machine. The check was
seen to fail on a scratch copy of the RTL whose MBIST controller takes the
``MBIST_CTRL`` request one ``clk`` cycle later (one more stage in its request
pipeline). The ``mbist_fault`` run then failed at all 13 starts from
``MBIST_CTRL``, each returning the done and fail of the run before, first
with::

   MBIST_STATUS issued at cycle 3061 reads 00000006, the starting write was answered at 3061

Every run of both benches passes. The ``enable`` checks were seen to fail on a
copy of the engine that passes a header while disabled: with ``+seed=5`` the
port took a third beat after the held header at cycle 4,060. The check of
``MBIST_STATUS`` against the pins was seen to fail on the RTL with one status
stage, where the ``mbist`` run failed six times, first with::

   MBIST_STATUS accepted at cycle 5596 reads 00000002, the pins gave done 0 fail 0 two cycles before

The REC write check was seen to fail on the fault
``tests/faults/late_average_write.patch``, which registers the averaged write
once more, so that a pair's mean reaches its bank at n + 4. It is listed as a
fault of the engine's sign-off configuration. Applied by hand to a copy of the
project, it failed all twelve engine runs with up to two reports for each
averaged row that a run writes (176 for the 88 pairs of ``engine_workload``),
first with::

   BENCH FAIL cycle 1890: REC row 1 taken at 1886: no write of averaged bank 0 at 1889

and then the same write one cycle later, which no REC row explains. Only the
write check reported it. No result and no read failed, because the first
search read follows the last REC beat by 6 cycles. ``signoff run
signoff/ibc_engine.toml --only faults -j 4`` catches the fault in
``build/engine_faults``. On scratch copies the check also failed on a mean
without the rounding term, on a full-resolution word with ``rec_slot`` and
``rec_by`` swapped, and on a model that inverts one bit of a read.

Mutants
-------

The figures below were made with ``signoff run signoff/ibc_top.toml -j 3
--only mutants`` in ``build/s3_mut_top`` at commit ``0cd1976`` and ``signoff
run signoff/ibc_engine.toml -j 3 --only coverage,mutants`` in
``build/s3_mut_engine`` at commit ``6052fb3``, whose engine RTL and bench are
those of ``0cd1976``. A mutant counts as caught when a run fails or hangs.
Mutants proved equivalent are replaced and not counted. The engine's run was
repeated with the REC write check in ``build/engine_mutants`` (``-j 4``, bench
of commit ``5b4788a``). It drew the same mutants and gave the same figures and
the same four survivors, and engine coverage did not change.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules, before
     - all modules, now
     - control logic, before
     - control logic, now
   * - engine
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - 26 of 30
     - 26 of 30
     - 18 of 20
     - 18 of 20

The bars are 26 of 30 and 14 of 20. Both draws are those of the previous runs
except one top mutant in ``u_mbist_status_pipe``, which now inverts the index
that feeds the new stage and is caught by the ``core_reset`` run. The same six
top mutants and four engine mutants survive. The register checks and the late
faults added to the top bench catch none of them, which agrees with the
reasons below, since each survivor shows at no port and at no register. The
``block_row`` survivor, which the run on the station RTL that loads its data
registers on the handshake state alone drew, is now explained. Earlier runs
showed that the ``coarse_rank`` case caught the coarse-sum mutants (a stuck
bit of an averaged write, a distance compare) and a first-CTU clear that wiped
a grid block of another slot. ``bist_active`` raised while ``in_ready`` is
high caught an admit gate that ignored MBIST. At the top, the fault runs on
one short macro of each engine alone and on every word of every macro catch an
averaged-bank enable that aliased its addresses and the upper bits of
``MBIST_FAIL_COUNT``.

Every mutant that still survives changes no output under the interface, as
follows. Where the proof of the sign-off command did not finish, the argument is
given here instead.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run can see it
   * - engine: test pin of the fine array's clock gate stuck at 1
     - The fine array is then clocked in every cycle. Each of its registers
       loads only under its own valid, last-row or step condition, which is
       low outside the fine phases, or is cleared at the start of the fine
       phase before it is used. The result is taken when no step is left.
   * - engine: ``src_pipe`` of the coarse array neither reset nor cleared
     - The pipe is empty whenever the coarse clock stops, except when an MBIST
       run stops it during averaging. The stale bits then reach only the
       first search after the run, whose valid map holds at most its own REC
       block, so a single coarse position is valid and its sum is not ranked.
   * - engine: bit 3 of the ``steps_left`` decrement inverted (control)
     - The counter then runs 8, 15, 6, 13, 4, 11, 2, 9, 0, which has the same
       eight non-zero steps, and nothing else reads its value.
   * - engine: ``rec_delay`` not reset by ``rst_n`` (control)
     - The three-stage delay shifts in zeros while the reset is held, so it is
       empty after any reset of four cycles or more, the shortest that the
       interface allows.
   * - top: bit 26 of the reset value of the write data of full bank 3
       (engine 6)
     - The data reaches the macro only while the same reset holds its write
       enable low, and it is replaced in the first cycle after the reset.
   * - top: functional select of one write-data bit of averaged bank 2 stuck
       at 0 (engine 5)
     - The pin then differs only during MBIST and only while the functional
       write-data register holds 1. That register is cleared one cycle after
       ``bist_active`` rises, before the first March operation, and scan mode
       is held low.
   * - top: reset value of the last result-event stage inverted (engine 3)
     - The reset travels with the events, so the false event is present only
       in the cycles in which ``BLOCK_COUNT3`` is itself held in reset.
   * - top: ``cur_raddr`` not reset by ``rst_n`` (engine 7)
     - The read address of the current-block macros changes only while their
       read enable is held low by the reset, and every read loads it in the
       same cycle.
   * - top: ``fine_cx_1`` neither reset nor held (engine 3, control)
     - The register is loaded in every cycle, and its value reaches the banks
       and the fine array only through stages whose valid bits are reset.
   * - top: bit 1 of the value that ``block_row`` takes under reset or hold
       inverted (engine 6, control)
     - The mutated input is the reset branch, so the counter starts the
       first coarse pass after a reset or an MBIST run at 2. That pass reads
       only six rows for the first position row of strip 0 (py 0, px 0 to
       15) and ends two cycles early. Every pass leaves the counter at 0,
       so later passes are exact. A reset and an MBIST run clear the valid
       map, so the first search after them sees at most the grid block of
       its own REC beats. Only the aligned position of that grid block is
       then valid, and it is kept as the single coarse candidate whatever
       its sum. The result leaves at its due count, which does not depend on
       the length of the pass, and the earlier end of the search reads moves
       only the cycle in which the next REC beats are taken, which the
       interface leaves open.

Coverage
--------

Line and branch coverage are measured in CI (``make ci``, which runs
``signoff run --only lock,design,bench,coverage,mutants`` on each level) over
all twelve runs of each bench. The bar is 90% of lines and of branches. The
figures below come from the runs in ``build/s3_bench_top`` at commit
``0cd1976`` and ``build/s3_mut_engine`` at commit ``6052fb3``. Before them,
the CI run at commit ``f02cacd`` gave the same shares (top 1,097 of 1,099
lines).

.. list-table::
   :header-rows: 1

   * - bench
     - lines
     - branches
   * - engine
     - 99.7% (757 of 759)
     - 99.6% (231 of 232)
   * - top
     - 99.8% (1,098 of 1,100)
     - 99.4% (352 of 354)

Two points are left. The ``default`` arm of the search phase decoder in
``ibc_engine_seq`` cannot be reached, because every code of the phase register
that the logic can load is named. The saturation of ``MBIST_FAIL_COUNT`` at
``0xFFFF`` needs more than 65,535 failing reads in one run. A stuck bit fails
at most three of the five reads of a word, 39,936 reads over all 80 macros, so
the fault model cannot reach it.

Gate-level runs of the top bench
--------------------------------

Sign-off runs every bench test on the synthesized and the final netlist, from
three random starts and from all ones, which also fill the bench's own
uninitialised variables. On the final top layout two ``mbist_traffic`` runs
failed the ``MBIST_STATUS`` check from cycle 210 on. The bench had set its
record of a finished run from ``mbist_done`` while the pins still held their
start values, before the core reset had acted, and then expected the status to
read busy. The bench now counts a run only from the end of the core reset.
With that change the RTL bench passed 16 of 16 and the gate-level runs 24 of 24
(``build/s3_lead_gatesim``, commit ``0ddeffa``). The design was not changed.

Netlist simulations
-------------------

Two short simulations run on the routed netlists, of the engine alone and of
the top with its eight engines. The cells are simulated with the kit's
behavioural models, of which ``scripts/sim_cells.py`` writes LVT and SLVT
copies into the build folder, and the SRAM macros with the models in
``models/``. Cell timing is off, and every flop and latch starts at X. Both
targets copy ``build/ibc_engine/final.v`` and ``build/ibc_top/final.v`` into
``NETSIM_OUT`` (``build/netsim`` by default) before they start, and both run
under ``make project-checks``.

``make scan-flush`` holds ``scan_en`` and ``scan_mode`` high, drives ``clk``
and ``s_axi_aclk`` from one 10 ns clock and ties every other input to 0. The
bench ``ibc_scan_flush_tb`` first shifts zeros into every chain for 1.25 times
the longest chain of the static trace plus 16 cycles. It then shifts a one,
64 random bits and zeros again. The value left at ``scan_out[k]`` by the zeros
gives the polarity of chain k, and the cycle in which the one arrives gives its
length in flops, because a lockup latch adds no cycle. A chain fails when its
output is unknown after the fill or later, when the one or any random bit is
lost, or when its length differs from the static trace of
``scripts/check_scan_chains.py``. The run also fails when the lengths spread
by more than 10%.

``make xprop-netlist`` runs the four-state bench of the RTL,
``ibc_xprop_tb``, on the top netlist, and ``ibc_engine_xprop_tb`` on the
engine netlist. The engine bench holds ``rst_n`` low for 16 cycles and
requires ``in_ready``, ``res_valid``, ``stat_error`` and ``bist_fail`` to be
known in every cycle from cycle 4, and ``res_data`` while ``res_valid`` is
high.

Both simulations were seen to fail. The flush fails on the small netlists in
``tests/cases/scan_small/``, in which one chain is cut from its scan input,
clocked through a clock gate whose test pin is tied low or passes a flop on
the falling edge, and on the routed engine and top with ``scan_mode`` held
low, where every chain stays unknown. Without a reset (``+reset_cycles=0``)
both four-state benches fail on the netlists, with every ready, valid and
MBIST output unknown.

The figures below come from the routed engine and the routed top of layout
run 19, with two simulation threads on a shared machine. In the top, 30 s of the flush is
the static trace. Every measured length equals the static trace, and a chain
inverts exactly when it holds an odd number of flops. The spread comes from
the top segments, since every engine chain holds 1,419 or 1,420 flops.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - scan flush, engine
     - 4 chains, 1,419 to 1,420 flops, spread 0.1%, 3,647 cycles
     - 10 s
   * - scan flush, top
     - 32 chains, 1,513 to 1,609 flops, spread 6.0%, 4,119 cycles
     - 35 s
   * - four-state, engine
     - every control output known from cycle 4 to 66
     - 1 s
   * - four-state, top
     - every control output known from cycle 12 to 66
     - 4 to 6 s

.. list-table:: Top chains by engine
   :header-rows: 1

   * - chains
     - engine
     - flops
   * - 0 to 3
     - ``u_eng0``
     - 1,562, 1,564, 1,563, 1,564
   * - 4 to 7
     - ``u_eng1``
     - 1,513, 1,515, 1,515, 1,515
   * - 8 to 11
     - ``u_eng2``
     - 1,515, 1,517, 1,516, 1,517
   * - 12 to 15
     - ``u_eng3``
     - 1,529, 1,531, 1,531, 1,531
   * - 16 to 19
     - ``u_eng4``
     - 1,541, 1,542, 1,542, 1,542
   * - 20 to 23
     - ``u_eng5``
     - 1,526, 1,527, 1,527, 1,527
   * - 24 to 27
     - ``u_eng6``
     - 1,529, 1,530, 1,530, 1,531
   * - 28 to 31
     - ``u_eng7``
     - 1,607, 1,608, 1,608, 1,609

What is not checked
-------------------

* In the bench of release 1.1, the cycle in which a protocol error and a
  clearing write of ``ERROR`` meet. That bench checks only that an error
  accepted in or after the cycle of the clearing write keeps its bit, that an
  error 16 cycles before it is cleared, and that the kept bits follow the
  order of the errors. The interface now gives both latencies, and the bench
  of release 1.2 checks the meeting to the cycle.
* The edge at which a grid block's valid bit is set, which shows only in the
  results. At the top, the REC write path is also checked only through the
  results, because the top bench does not follow the SRAM models.
* Beats taken by the west station while its engine holds REC beats off. The
  two-beat room of the slice is checked only at a disabled engine, in the
  ``enable`` run.
* Scan shift and the four-state check of outputs after reset, which have
  their own simulations.
* The saturation of ``MBIST_FAIL_COUNT``, which no single stuck bit reaches.

Gate-level runs find the SRAM models by the RTL's instance paths. A netlist
that renames ``g_full``, ``g_avg`` or ``g_macro`` will make the fault runs and
the engine's write check fail rather than pass.
