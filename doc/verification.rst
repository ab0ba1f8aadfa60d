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
       ``frame_tag`` and ``ties`` on ports 5 to 7, with gaps
   * - ``+test=enable +seed=5``
     - ``ID``, ``CONFIG``, reads and writes of unmapped addresses (``SLVERR``
       with data 0), ``WSTRB``, a read and a write of ``ENABLE`` accepted
       together, a second write held while a response waits, then ``ENABLE``
       cleared for stream 2 inside a block and for stream 5 in its REC beats
       of the ``workload`` case
   * - ``+test=mbist``
     - a run started at ``mbist_start``, which prints ``mbist_cycles``, then
       two runs started from ``MBIST_CTRL``, one with further starts while it
       is busy, which must end in the same cycle as the one without. Then a
       probe and two blocks on every stream.
   * - ``+test=mbist_fault +axi_phase=1``
     - five runs with a stuck bit planted in one macro (engine 5 macro 2,
       engine 0 macro 9), in the eight search banks of engine 6, in averaged
       bank 3 of every engine, and in all 80 macros at once, stuck at 1 and
       at 0, then a clean run
   * - ``+test=mbist_traffic +seed=6``
     - an MBIST run started in mid-traffic, with every port offering a header
       during the run, then a probe and two blocks on every stream
   * - ``+test=core_reset +axi_phase=1 +seed=7``
     - the core reset alone in mid-traffic with every port holding a header
       across its end, then 16 short resets, each with a read and a write of
       core-domain registers waiting, and a last one with an ``MBIST_CTRL``
       start waiting
   * - ``+test=axi_reset +seed=8``
     - the AXI reset alone in mid-traffic while a write response waits and
       stream 7 is disabled, then a read asked in the first cycle after the
       reset

In the MBIST runs, ``mbist_done`` must fall within eight cycles of the start,
and from eight cycles after the start to the end of the run every
``wk_ready`` and ``ek_valid`` must be low. Each fault run checks
``MBIST_STATUS``, ``MBIST_FIRST_FAIL`` (engine, macro, address and March
element), ``MBIST_FAIL_COUNT`` (three reads of each faulty macro for a bit
stuck at 1, two for one stuck at 0), the fail map bits 10 e + m, and the
``mbist_fail`` pin. Where several macros fail in the same cycles, the lowest
engine and then the lowest macro must be logged first. The stuck bit is set in
``ibc_fault_pkg``, which the SRAM models read, by a part of the macro's
instance path such as ``u_eng5.u_mem.g_full[2].``, and ``.u_ram`` selects
every macro.

Let R be the first cycle in which ``rst_n`` is sampled high after a core
reset. West port k may not accept a beat before cycle R + 3 + k, and the first
headers after the reset must be taken in engine order. A core-domain access
may not be accepted before R + 10, the first cycle after the last engine stage
leaves reset, and must be accepted by R + 24. After the AXI reset, a read must
be accepted no earlier than the second and no later than the seventh AXI cycle
after the release.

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
       ``+test=ties``, ``+test=frame_tag``
     - stream 0 of each case, back to back
   * - ``+test=errors``, ``+test=random +seed=1``
     - stream 0 of each case with seeded gaps
   * - ``+test=reset``
     - one reset in the coarse phase of a search and one inside the REC beats
       of a block, each with a probe header offered across its end, which
       must be taken within eight cycles, then two blocks
   * - ``+test=bist``
     - ``bist_active`` raised in mid-traffic, a full March C- on all ten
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
must ignore, and keeps them idle for two cycles before ``bist_active`` rises.

In both enable runs, no header may be accepted on the disabled stream from 16
cycles (engine: 4 cycles) after the enable is cleared until it is set again.
The block whose header was accepted before must still deliver its result in
its slot.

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

The runs were made by the sign-off command with the RTL and the cases of the
current tree. All twelve runs of each bench take about 1.6 s (engine) and
15 s (top) of simulation together.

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

Every run passes except the top's ``enable`` run. With ``ENABLE`` bit 2
cleared during block 2 of stream 2, the west station accepts the header of
block 3 (cycle 4,058 with ``+seed=5``), where the port must hold ``w2_ready``
low until the bit is set again. The engine holds ``in_ready`` low at that
header as required, so the beat is taken by the station's skid buffer. The run
stays in the list until the station or the interface is changed.

The mutant check catches 24 of 30 mutants over all modules with the engine
bench (18 of 20 in control logic), and 23 of 30 (18 of 20) with the top bench
without its failing ``enable`` run, against a bar of 26 of 30. Most survivors
change only coarse sums, which the cases' exact matches do not expose, or the
reset of a register that is written before it is read.

What is not checked
-------------------

* The cycle in which a protocol error and a clearing write of ``ERROR`` meet.
  The interface fixes neither latency, so the bench checks only that an error
  accepted in or after the cycle of the clearing write keeps its bit, that an
  error 16 cycles before it is cleared, and that the kept bits follow the
  order of the errors.
* The 6-cycle update of a REC row at both resolutions, since every search
  starts after its block's last REC beat.
* Beats taken by the west station while its engine holds REC beats off. The
  station accepts up to two beats beyond the engine's stall, which shows only
  in the ``enable`` run.
* Scan shift and the four-state check of outputs after reset, which have
  their own simulations.

Gate-level runs find the SRAM models by the RTL's instance paths. A netlist
that renames ``g_full``, ``g_avg`` or ``g_macro`` will make the fault runs
fail rather than pass.
