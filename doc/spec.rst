Niteroi-IBC specification
=========================

Niteroi-IBC finds intra block copy vectors for an eight-stream screen-content
encoder. It is built in the ASAP7 kit for a core clock of 941 ps
(1.0625 GHz). The top level, ``ibc_top``, contains eight instances of one
hardened search engine, ``ibc_engine``, stacked in a single column from
``u_eng0`` at the south to ``u_eng7`` at the north. Each engine serves one
stream. It takes 16x16 luma blocks on its west edge, searches each of them in
the current 64x64 CTU and the three CTUs to its left, and drives the two best
block vectors from its east edge. The top contains the edge stations, the
AXI4-Lite registers, the MBIST controller, and the clock, reset and scan
structure.

Everything that can be observed at the ports and registers of both levels is
defined in the Niteroi-IBC interface, and is not repeated here.

Throughput
----------

Each engine must keep up with one 1080p60 desktop stream. A 1920x1080 picture
is coded as 30 x 17 CTUs, with the last CTU row padded to 1,088 lines. It
contains 8,160 blocks of 16x16. At 60 pictures a second an engine receives
489,600 blocks a second, which leaves 1.0625 GHz / 489,600 = 2,170 cycles for
each block.

The engine accepts a new block at intervals of at most 2,048 cycles at any
width of the coarse array, which is about 6% faster than the stream needs. The
planned intervals in `Search schedule`_ are shorter still. The result of a
block leaves the top 2,112 cycles after its header when the 33 beats arrive
back to back. This is the slot of the encoder's mode decision, and it is
fixed.

Search method
-------------

The search follows the coarse-to-fine scheme of *A multi-resolution
multiple-candidate motion search* (section II.B, "Framework of MRMCS"). A full
search at reduced resolution finds the positions of lowest SAD, a candidate
predicted from the neighbouring vectors is added to them, and local searches
at a finer resolution refine the candidates. The design departs from that
scheme in the following points.

* It uses two levels instead of three. The coarse level is the search window
  at half resolution in each direction.
* The coarse level is formed by 2x2 averaging instead of the plain
  subsampling of section II.A ("Multi-Resolution Frame Structure"). Plain
  subsampling drops alternate columns, and a text stroke one pixel wide
  disappears at one of the two phases. Averaging keeps half of its
  contrast at either phase.
* The coarse search keeps three positions instead of two. With the
  block-vector predictor that the encoder supplies with each block, four
  candidates reach the fine level.
* Each candidate is refined at full resolution over +/-1 sample, and the best
  two distinct positions are reported.
* The search area is the reconstructed part of the current picture, not a
  previous picture.

The exact search, including its masks and tie orders, is given in the
Niteroi-IBC interface, section Search.

Engine
------

The engine is built from the following units, one module each.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``ibc_engine_in``
     - beat decoder, header registers, source writes, row-pair averaging,
       search-memory writes, valid map
   * - ``ibc_engine_mem``
     - the eight search banks with their collars and read-capture registers
   * - ``ibc_engine_cur``
     - the two current-block macros with their collars
   * - ``ibc_engine_seq``
     - fixed search schedule, addresses in window coordinates, position masks
   * - ``ibc_engine_coarse``
     - ``COARSE_W`` positions x 8 absolute differences a cycle, accumulators,
       three-best keeper
   * - ``ibc_engine_fine``
     - 3 positions x 16 absolute differences a cycle over the four candidates
   * - ``ibc_engine_out``
     - selection of the two best, result slot timer, result register
   * - ``ibc_engine_bist``
     - MBIST bus stage, expected data, compare, fail flags

Beats enter ``ibc_engine_in``. Source rows are written into the free buffer of
the current-block macros, and reconstructed rows into the full-resolution
banks and, averaged in row pairs, into the averaged banks. For each block
``ibc_engine_seq`` runs a fixed schedule that addresses the banks in window
coordinates and masks the positions that are not valid. The coarse array
reads the averaged banks and hands its three best positions to the fine
array, which reads the full-resolution banks. ``ibc_engine_out`` keeps the two
best positions and releases the result in its slot. Data flows from west to
east in the same order as the floorplan bands. The widths of the SADs follow
from the block sizes. A full-resolution SAD is at most 256 x 255 = 65,280, so
it fits in 16 bits and cannot reach ``0xFFFF``, the code for no position.

Memory organisation
-------------------

Each engine contains ten macros, each behind its wrapper in ``rtl/lib``.

.. list-table::
   :header-rows: 1

   * - macros
     - wrapper
     - words x bits
     - content
   * - 4 x ``fakeram_256x128``
     - ``ibc_sram_full``
     - 256 x 128
     - full-resolution window, 16-sample groups
   * - 4 x ``fakeram7_128x64``
     - ``ibc_sram_avg``
     - 128 x 64
     - averaged window, 8-sample groups
   * - 2 x ``fakeregfile_64x64``
     - ``ibc_regfile_cur``
     - 64 x 64, one read and one write port
     - source rows of the current block, double buffered

The window of a block in CTU column c holds CTUs c-3 to c in four slots of
64x64 samples, where the slot of a CTU is its column modulo 4. A CTU stays in
its slot while the window moves to the right, and only the slot of the
entering CTU is cleared. Window coordinates x (0 to 255) and y (0 to 63) start
at the top left corner of CTU c-3. Samples are mapped to banks as follows.

.. list-table::
   :header-rows: 1

   * - access
     - bank
     - word
   * - full-resolution sample (x, y)
     - (x/16) mod 4
     - {(c+1+x/64) mod 4, y}
   * - averaged sample (x', y')
     - (x'/8) mod 4
     - {(c+1+x'/32) mod 4, y'}
   * - write of REC row r of block (bx, by) in slot s
     - full-resolution bank bx
     - {s, 16 by + r}
   * - write of the mean of REC rows r and r+1 (r even)
     - averaged bank bx
     - {s, 8 by + r/2}

Consecutive groups of a row lie in consecutive banks, and the banks are
addressed separately. One read of the four banks therefore returns 64
consecutive full-resolution samples (512 bits) from any 16-sample boundary, or
32 consecutive averaged samples (256 bits) from any 8-sample boundary.

The current-block macros split each source row. Macro A holds samples 0 to 7
and macro B samples 8 to 15, at word {buffer, row}. The two are read together
to give a whole row in one cycle. The next block's source rows are written
into one buffer while the search reads the other, and each buffer keeps the
header of the block it holds.

The valid map has one bit for each 16x16 grid block of the window, 64 bits in
all. Its indexing and clearing rules are in the Niteroi-IBC interface,
section Search.

Search schedule
---------------

Each block runs through the same fixed schedule, without stalls.

#. While the REC beats arrive, the source rows are read back from the current
   buffer and averaged into a 512-bit register that holds the 8x8 coarse
   source block.
#. The coarse search covers 121 x 25 averaged positions in vertical strips of
   ``COARSE_W`` positions. For each of the 25 rows of positions in a strip,
   eight averaged rows are read, one a cycle, and a strip takes 200 cycles.
#. The fine search takes the four candidates in turn. For each candidate and
   each of the three vertical offsets, 16 full-resolution rows are read, one a
   cycle, and the three horizontal offsets are scored in parallel. This takes
   4 x 3 x 16 = 192 cycles.
#. The two best positions are selected and wait in the result register for
   the slot.

The first search read is issued 6 cycles after the last REC beat, and about
20 cycles of pipeline turnaround fall between the coarse and the fine phase
and at the end. The block interval at the maximum rate is then 16 REC beats,
6 cycles, the coarse and fine phases and the turnaround.

.. list-table::
   :header-rows: 1

   * - ``COARSE_W``
     - strips
     - coarse cycles
     - fine cycles
     - block interval
     - reads end after the header
   * - 16
     - 8
     - 1,600
     - 192
     - about 1,834
     - about 1,850
   * - 18
     - 7
     - 1,400
     - 192
     - about 1,634
     - about 1,650
   * - 24
     - 6
     - 1,200
     - 192
     - about 1,434
     - about 1,450

The width of the coarse array is restricted by two rules. First, the span of
``COARSE_W`` + 7 averaged samples that a strip needs from each row must come
from one read, which delivers 32 samples from an 8-sample boundary. For the
strip that starts at position s x ``COARSE_W`` this requires
(s x ``COARSE_W`` mod 8) + ``COARSE_W`` + 7 <= 32. Second, each step in width
must save a strip, because a wider array that takes the same number of strips
only adds cells. The array grows by about 660 cells for each position.

.. list-table::
   :header-rows: 1

   * - ``COARSE_W``
     - largest offset in a read
     - span fits
     - strips
     - chosen
   * - 16
     - 0
     - yes
     - 8
     - yes
   * - 17
     - 7
     - yes
     - 8
     - no, same strips as 16
   * - 18
     - 6
     - yes
     - 7
     - yes
   * - 19
     - 7
     - no
     - 7
     - no
   * - 20
     - 4
     - yes
     - 7
     - no, same strips as 18
   * - 21 to 23
     - 6 or 7
     - no
     - 6
     - no
   * - 24
     - 0
     - yes
     - 6
     - yes

The width is set by ``COARSE_W`` in ``ibc_pkg`` and is 16 in the plan.

Write path and block sequencing
-------------------------------

A REC row is accepted at the engine's west pins at clock edge n. Its writes
then follow at fixed edges.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - full-resolution bank written
     - n + 2
   * - averaged bank written with the mean of a row pair (n is the second row)
     - n + 3
   * - valid map bit set (n is row 15)
     - n + 3
   * - row pair readable at both levels
     - n + 4

The write path has 2 cycles in hand against the 6 cycles that the interface
allows from the pins to a searchable row.

The header, source rows and REC rows of a block are handled at different
times. Block N+1's header and source rows are accepted while block N is
searched, and the header is stored with the buffer that receives the source.
Its REC beats are held off (``in_ready`` low) until the search reads of
block N have ended. At that edge the header of N+1 takes effect. The valid map
is cleared as the header says, and the position and predictor pass to the
sequencer. Then the REC rows are written, and the search of N+1 starts 6
cycles after its last REC beat. Writes and search reads therefore do not meet
on a bank. The banks need no arbitration, and the search does not wait.

A result is due 2,078 cycles after the block's last REC beat at the engine
pins. At ``COARSE_W`` 16 the next block's last REC beat arrives about 1,866
cycles after the header of the block before it, while that block's result is
due at cycle 2,110. Two due cycles can therefore be pending. Three cannot be,
because even the shortest interval (about 1,434 cycles at ``COARSE_W`` 24) is
longer than half of 2,078. The due cycles therefore wait in a two-entry
queue, and the result register is loaded when the oldest entry is due. The
search ends about 1,818 cycles after the last REC beat at ``COARSE_W`` 16, so
each result is ready about 260 cycles before its slot, and earlier at the
wider arrays.

Read stage
----------

The read data of each search bank goes directly into a capture register that
is placed at the macro pins. ``rd_out`` drives no other load, and in
particular no collar gate and no MBIST comparator. Bank select, alignment and
the difference arrays follow in later stages. The read stage is budgeted as
follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - macro access, clock to ``rd_out``
     - 218
   * - 10% derate on the typical-only macro view
     - 22
   * - wire from the pin to the capture register
     - 25
   * - setup of the capture register
     - 25
   * - setup uncertainty
     - 30
   * - total (estimate)
     - 320

The figures rest on the typical-only SRAM models and are estimates. Without
the capture register, the derated access and one stage of logic would need
about 240 + 730 ps, more than the period. The register therefore stays at the
pins, and the read data carries no other load, so that the stage keeps its
margin at all corners.

The macros need 50 ps of hold on each input. This is met by clocking the
macros ahead of their collar registers, and not by cells between a collar
and its macro. The coarse phase reads only the averaged banks and the fine
phase only the full-resolution banks. The idle array is clock gated.

Top
---

The top contains the following units around the engine column.

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``ibc_top_west``
     - 8
     - registered valid/ready slice of one stream (skid buffer, 1 cycle)
   * - ``ibc_top_east``
     - 8
     - result register of one stream (1 cycle)
   * - ``ibc_top_regs``
     - 1
     - AXI4-Lite slave and register file
   * - ``ibc_top_mbist``
     - 1
     - March controller and fail log
   * - ``ibc_top_reset``
     - 1
     - reset synchronizers and the pipelined core reset

With one cycle in each station, the engine's latency of 2,078 cycles from its
west pins to its east pins becomes 2,080 at the top. Registers written from
AXI that only configure the design (``ENABLE``) are on ``axi_clk``. Registers
that start or observe core events (``MBIST_CTRL``, MBIST status and fail log,
``ERROR``, block counts) are on ``clk``, and the slave reads their held
values. A core-domain register accepts no transfer while the core reset is
asserted up to its last engine stage. The register map is in the Niteroi-IBC
interface, section AXI4-Lite slave.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - held in
     - clock
   * - ``ID``, ``CONFIG``, ``ENABLE``, ``STATUS``
     - ``ibc_top_regs``
     - ``axi_clk``
   * - ``MBIST_CTRL`` (start request)
     - ``ibc_top_regs``
     - ``axi_clk``
   * - ``MBIST_STATUS`` to ``MBIST_FAIL_MAP2``
     - ``ibc_top_mbist``, read through two stages
     - ``clk``
   * - ``ERROR``, ``BLOCK_COUNT0`` to ``BLOCK_COUNT7``
     - ``ibc_top_status``
     - ``clk``
   * - ``ERROR_COUNT0`` to ``ERROR_COUNT7``, from release 1.2
     - ``ibc_top_status``
     - ``clk``

``ibc_top_status`` holds one slice for each engine. The engine's
``stat_error`` and the east port's ``ek_valid`` reach it through two register
stages of ``ibc_top_event_pipe``, together with the engine's reset stage, so
the slice leaves reset when the first event of its engine can arrive. An
error beat taken at the west port passes the west station, the engine's input
register and the two event stages, and is counted at the fourth ``clk`` edge.

A write of ``ERROR`` sets ``error_clear`` in ``ibc_top_regs`` for one
``axi_clk`` cycle, which the slice sees on two ``clk`` edges. The slice acts
on the first of them only, one edge after the write is accepted. At that edge
bit k of ``ERROR`` takes the error of the same edge, and ``ERROR_COUNTk``
loads 1 when an error arrives and 0 otherwise. At every other edge an error
sets the bit and adds 1 to the count below ``0xFFFF``. The 16-bit counts add
128 flops to the top, and the read multiplexer of ``ibc_top_regs`` selects them
for addresses 0x060 to 0x07C, which it decodes as core domain.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
     - clocks
   * - ``clk``
     - ``clk``
     - 941 ps
     - chip
     - engines, stations, MBIST controller, core-domain registers
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 1,882 ps
     - ``clk`` divided by 2 outside the block
     - AXI slave and AXI-domain registers
   * - test clock
     - ``clk`` and ``s_axi_aclk``
     - 10 ns
     - tester
     - all registers in scan shift

All registers are clocked on the rising edge. The rising edges of ``axi_clk``
coincide with alternate rising edges of ``clk`` at the pins, and either phase
may occur. Paths between the two clocks are timed as synchronous paths. In
either direction the tightest pair of edges is one ``clk`` period apart, and
the same holds for both phases, because the two phases differ by one ``clk``
period. One set of constraints therefore covers both, and no synchronizer is
needed. A ``clk`` event that lasts one cycle can fall between two ``axi_clk``
edges, which is why the counters and sticky bits are kept on ``clk``.

The design is timed in three modes. In ``func`` and ``mbist`` both clocks run
at their functional periods. In ``shift`` both clock ports carry the 10 ns test
clock. Setup is closed at the SS corner (0.63 V, 100 C) and hold at SS and FF,
with 5% OCV, 10% derate on the typical-only macro views, and an uncertainty
of 30 ps for setup and 8 ps for hold.

Clock gates are instantiated through ``ibc_clock_gate`` only. The enable of
each gate is forced on while the reset of its registers is asserted, so that
the synchronous reset reaches the gated registers. ``scan_mode`` drives the
test enable of all gates.

Clock distribution
~~~~~~~~~~~~~~~~~~

Inside an engine the tree starts at its ``clk`` pin and is built from SLVT
buffers. The engine's registers are clocked on average 218.2 ps after the pin
at SS, 163.7 ps at TT and 134.7 ps at FF, as the engine's sign-off measured
them. The SRAM clock pins are reached earlier (110 to 177 ps at SS), and they
set the shortest clock tree path of the engine's timing view, so the mid-range
of the view (160.6 ps at SS) lies 58 ps before the registers. The top counts
from the registers' mean.

The top's clock enters at the middle of the west edge, level with the gap
between ``u_eng3`` and ``u_eng4``. A trunk of BUFx24 cells in the west channel
halves three times, at the middle of the rows that each branch serves, and
ends in one tap for each row. The two branches of 242 um have one repeater
each, so every tap is reached through five cells and the same length of wire,
and rows k and 7-k mirror each other. The trunk's branch points and taps stand
in the gaps between engines, which are the only free sites of the west
channel beside the station fences, and each tap drives a wire of 60 um to its
engine's ``clk`` pin. The trunk nets are routed at double width and spacing,
and every clock net above the register leaves is kept to M5 through M7.

Each row's registers form groups with a tree of their own, as listed below.
A register belongs to the row whose engine centre lies nearest in y.

.. list-table::
   :header-rows: 1

   * - group
     - root
     - fed from
     - tree cells
   * - west stations
     - beside the tap
     - the tap
     - SLVT
   * - east stations
     - beside the tap
     - the branch above the tap
     - RVT
   * - channel stages (row 0 with the MBIST controller)
     - amid its registers
     - a feed beside the tap, on the branch above it
     - RVT
   * - north channel (row 7)
     - amid its registers
     - a feed beside the tap, on the branch above it
     - RVT

The groups other than the west stations start one trunk stage above the tap,
because their way across the engine or along a channel takes longer than the
engine's own tree. A tree must also slow down from FF to SS as the engine's
tree does, or no delay brings it to the engine's registers at every corner.
The short west station trees therefore take SLVT cells, like the engine's. The
other trees have more wire, which slows down less, and take RVT cells, which
slow down more. No engine ``clk`` pin is delayed.

Every group is delayed before its root until the mean clock arrival of its
registers meets the engines' registers, that is the mean arrival at the eight
engine ``clk`` pins plus the engine's register arrival of the corner. The
delay chains are made of HB and buffer cells of both flavours and stand beside
their root, so that a feed drives the long wire to a root amid its registers.
The tree step balances the chains at SS and FF on the placement's estimates,
and the global route step trims them on the router's estimates.

The router's estimates miss the routed clock by tens of picoseconds, so after
detailed routing the clock trim times the layout on extracted wires at SS, TT
and FF and edits the chains until both of the following hold at all three
corners.

* The mean of every group lies within 10 ps of the engines' registers.
* Every register on a port path lies within 47 ps (5% of the period) of the
  mean of all ``clk`` registers.

A chain is found by its structure, from the root up to the first cell that is
not a delay cell or drives more than the next, so names given by an earlier
step do not matter. In each round every group outside its allowance gets the
mix of up to six delay cells that best meets the figures of all three
corners, from the cells' delays in the libraries. A change of one cell's size
or flavour gives steps of 1 to 10 ps, finer than one cell. A group that is
late with no chain left moves one trunk stage up. The trim fails the layout
if a group is still outside after ``CLOCK_TRIM_ROUNDS`` rounds (6).

``axi_clk`` enters on the north edge beside the AXI block. Its registers in
the north channel have a tree of their own, whose root is fed through five
BUFx24 hops with four wires of 120 um along the north channel at the trunk's
wire rule, and then a chain of delay cells. The delay is balanced, like the
groups, to the mean of the ``clk`` registers that exchange data with the AXI
block, within 10 ps at SS, TT and FF. The hops replace a chain of 27 BUFx4f
cells (about 620 ps at SS). Small cells slow down more from FF to SS than the
wire and large cells of the core's trunk, so that chain stood 55.8 ps after
the ``clk`` registers at SS and 32.0 ps before them at FF in the layout at
``8f82469``, which no count of its cells could mend. The hops take wire and
large cells in about the share of the trunk, and a few delay cells make up the
rest. The enable stages, one in each channel beside its engine's
``cfg_enable`` pin, hang on a chain of BUFx24 repeaters that runs from the
port down the column at the trunk's wire rule.

Latency at the ports
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register of each clock that lies nearest the
mean clock arrival, so a port path is a register path whose launch or capture
clock is that reference register. Timing adds the reference register's clock
arrival to the port delay as a figure. It does not trace it as a clock path
that the port register shares, so no shared path is credited: sign-off reports
a clock reconvergence pessimism of 0.0000 on these paths, also where the two
registers share the trunk up to their tap. The 5% derates therefore act on the
whole latency on both sides of a port path, late on one side and early on the
other. With both registers near the mean this costs about 10% of the mean
arrival, of setup at SS and of hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - layout at ``8f82469``
     - layout run clock 12
   * - engine registers after their ``clk`` pin, SS / FF
     - 160.6 / 98.4 ps (view mid-range)
     - 218.2 / 134.7 ps (engine sign-off)
   * - engine ``clk`` pins delayed
     - by two to five BUFx4f cells each
     - none
   * - mean arrival at the port registers, SS
     - 656.8 ps
     - 574.2 ps
   * - mean arrival at the port registers, FF
     - 397.3 ps
     - 365.9 ps
   * - derate cost on a port path, setup at SS
     - 66 ps
     - 57 ps
   * - derate cost on a port path, hold at FF
     - 40 ps
     - 37 ps
   * - engines' registers against the top's ``clk`` mean, SS / FF
     - 49.8 / 40.4 ps later
     - 0.8 / 1.6 ps later

The figures come from the clock latency check on each layout, as means over
its port registers. The port registers may stand up to 47 ps from the mean,
so the clock part of a port path can take 57 + 47 = 104 ps of setup at SS and
37 + 47 = 84 ps of hold at FF before the data path counts. The hold check adds
the 8 ps hold uncertainty and about 8 ps of register hold time. A west port's
data path, the port buffer and the station's input mux, gives 45 to 60 ps at
FF, so a port register clocked later than the reference still needs delay on
its path, and the derate alone accounts for most of it. The latency below the
trunk is set by the engine's own tree, which the groups meet. Less latency at
the ports needs a faster trunk or a shorter engine tree.

Hold padding after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired after the clock tree and again at global route, on
estimated wires, and the clock trim after detailed routing then moves the
clocks. The padding is therefore set again on the routed layout, end by end,
by a timing ECO that is the last step of the layout. It times the extracted
layout in every mode at SS, TT and FF. An end that misses setup loses delay
from the hold cells on its worst path, where the hold slack of every path
through them allows it at all three corners, and cells that share a path are
charged together so that their slack is spent once. An end that misses hold
gains a delay cell. The step repeats, with an incremental route each time,
until nothing misses, and the layout fails after four rounds. Its margins
cover only the difference between its timer and sign-off's, 0.01 ps on the
layout of release 1.0, because both read the same constraints, with their
8 ps of hold uncertainty, and the same extraction.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - resets
   * - ``rst_n``
     - ``ibc_sync`` on ``clk`` in ``ibc_top_reset``, then one register stage
       for each engine from ``u_eng0`` to ``u_eng7``
     - each engine and its two stations from that engine's stage, the MBIST
       controller and the core-domain registers
   * - ``s_axi_aresetn``
     - ``ibc_sync`` on ``axi_clk``
     - AXI slave and AXI-domain registers

Both resets are asynchronous at the pins and synchronous everywhere inside,
because the ASAP7 scan registers have no asynchronous reset. The core reset is
pipelined so that each engine has a whole cycle for its reset tree, and the
long wire along the column is split into register-to-register segments. The
stages run from south to north. Each station is reset from the stage of its
engine, so no west port accepts a beat while its engine is in reset.

The AXI block holds off transfers to core-domain registers while
``north_rst_n`` is low. That copy of the reset crosses the column in two
stages and falls three edges after the synchronizer output, so with ``rst_n``
first sampled low at edge F it is low from edge F + 5. The slave raises
``AWREADY`` and ``ARREADY`` one ``axi_clk`` cycle before it accepts, so the
hold-off is in force at acceptance from F + 7, at either ``axi_clk`` phase.
The registers behind core-domain addresses must not be in reset at an edge at
which a transfer to them can still be accepted, so they enter reset no
earlier than F + 7. The MBIST controller and its two status stages take
``column_rst_n``, which falls one edge after the stage of ``u_eng3`` and
rises with the last engine stage. The error and count registers of stream k
take the reset that travels with the stream's events, two stages behind the
stage of ``u_engk``, and those of ``u_eng0`` and ``u_eng1`` also wait for the
stage of ``u_eng3``, so every stream's registers leave reset when the first
event of its engine can reach them and enter it at F + 7 or later. The RTL
under ``rtl/`` is that of release 1.1, which resets these registers earlier.
ECO 2 (section `Functional ECO 2: core-reset hold-off and scan enable`_)
brings the top to the timing above. The behaviour of each reset alone, and
the cycle counts, are in the Niteroi-IBC interface, section Clocks and
resets.

MBIST
-----

One March C- run of 10 operations per address over 256 addresses tests all 80
macros at once at the core clock, one operation a cycle, in 2,560 cycles. The
elements and the register map are in the Niteroi-IBC interface, section MBIST.

``ibc_top_mbist`` sits in the south channel. It issues each operation
(``bist_op_valid``, ``bist_op_write``, ``bist_addr``, ``bist_bg``) on a bus
that runs north on M7, with pipeline registers in the channels between the
engines. Shorter branches are padded with registers, so that each engine
receives an operation the same number of cycles after it leaves the
controller. All 80 macros then perform the same operation in the same cycle,
and the fail flags of one read arrive together at the fail log. This is what
lets the first fail be taken from the lowest engine and then the lowest macro
among the reads of one cycle. Macros with fewer than 256 words ignore the
higher addresses.

A collar puts one multiplexer on each address, data, write-enable and
chip-enable pin, and nothing on the read data. The write masks are tied. The
engine compares the capture registers one cycle after the read, and a read
sampled at the engine pins at edge n drives its ten fail flags from edge
n + 4. The flags return south through a pipeline of equal latency.

.. list-table::
   :header-rows: 1

   * - part of a run
     - cycles
   * - synchronization of ``mbist_start``
     - 2
   * - bus to the engines
     - up to 10
   * - March operations
     - 2,560
   * - compare and fail flags
     - 4
   * - return to the fail log, status update
     - up to 12
   * - total (plan)
     - about 2,590, against the limit of 3,000

Scan
----

The design has full scan with 32 top-level chain pairs. Each engine has four
chains of equal length. Top chain k is built as follows.

.. list-table::
   :header-rows: 1

   * - order
     - element
     - registers (plan)
   * - 1
     - ``scan_in[k]``
     - 
   * - 2
     - top segment, 1/32 of the top's registers
     - about 116
   * - 3
     - lockup latch at the engine boundary
     - 
   * - 4
     - chain (k mod 4) of ``u_eng`` (k/4)
     - about 875
   * - 5
     - lockup latch at the engine boundary
     - 
   * - 6
     - ``scan_out[k]``
     - 

A chain then holds about 991 registers. Because the eight engines are
identical and the top segments are split evenly, the chains differ by a few
registers, well within the 10% limit. The lockup latches absorb the difference
between the insertion delays of the engine's tree and the top's tree. Chains
are stitched by location after the first global placement.

In shift both clock ports carry the 10 ns test clock, and ``scan_en`` selects
the scan input of all registers. ``scan_en`` switches between shift and
capture, so the shift constraints of the top time it from its port, 4 ns (40%
of the period) after the clock at the latest and at the clock at the
earliest, to every scan register of the top and to the ``scan_en`` pin of
each engine. Flat timing in shift continues those paths to the scan
registers inside the engines. The engine's own sign-off holds ``scan_en`` at 1
in shift, because its scan registers can be reached only through the top.
``scan_mode`` is held high for the whole test. It forces the chip enables of all macros low, so that neither shift nor
capture touches the macros, which MBIST tests instead, and it forces all
clock gates on, so that all registers shift. Resets are ordinary data inputs
of the registers during capture.

Floorplan
---------

Engine floorplan
~~~~~~~~~~~~~~~~

The engine contains about 3,300 um2 of cells and 7,530 um2 of macros
(4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 + 2 x 8.36 x 28.0 um2). At 53%
utilization this needs 20,400 um2, which gives an outline of 202 x 101 um at
the required 2:1 aspect ratio. The floorplan script sizes the outline in the
same way from the cell area of the synthesized netlist, so the final outline
follows the measured cells. Data flows from west to east through five bands.

.. list-table::
   :header-rows: 1

   * - band, from west
     - width
     - content
     - macros
   * - input
     - 14 um
     - input stage, write path, valid map
     - current-block macros A and B, stacked, pins facing east
   * - averaged
     - 58 um
     - coarse array in a channel of about 24 um
     - averaged banks, two stacked on each side of the channel, pins facing it
   * - full resolution, first pair
     - 54 um
     - fine array and capture registers in a channel of about 20 um
     - two full-resolution banks face to face, pins facing the channel
   * - full resolution, second pair
     - 54 um
     - fine array and capture registers in a channel of about 20 um
     - two full-resolution banks face to face, pins facing the channel
   * - output
     - 10 um
     - selection, slot timer, result register
     - 

The bands add up to 190 um. The floorplan script scales them in proportion to
the core width of the actual outline, which spreads the remaining width over
all bands.

The kit's macro views have all signal pins on the west edge on M4. A macro
whose pins must face east is therefore placed mirrored (MY), and one whose
pins face west is placed unrotated (R0). The full-resolution banks are 84 um
tall, which leaves about 8 um above and below them for the west-to-east write
and candidate buses on the lower layers. M5 and M6 also cross the macros,
whose obstructions reach only M4.

The engine pins face the top's stations and channel registers.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``in_valid``, ``in_ready``, ``in_data``, ``in_type``, and ``clk`` at the
       middle
   * - east
     - M4
     - ``res_valid``, ``res_data``
   * - north
     - M5
     - ``cfg_enable``, ``stat_error``, above the input band
   * - south
     - M5
     - ``bist_*``, ``rst_n``, ``scan_en``, ``scan_mode``, and one
       ``scan_in`` and ``scan_out`` pair under each quarter of the width

Engine signals are routed on M1 to M6, and the engine's supply straps end on
M6, so that M7 is free for the top's buses over the engine.

Top floorplan
~~~~~~~~~~~~~

The engines stand in one column with a gap g between the engines and around
them. The die is therefore (engine width + 2g) x (8 engine heights + 9g), and
each gap must be at most 12 um. With the 202 x 101 um engine and g = 12 um
the die is 226 x 916 um (0.207 mm2).

.. list-table::
   :header-rows: 1

   * - channel
     - content
   * - west
     - west stations beside their engines, west pins in groups aligned with
       their engines, ``clk`` and ``rst_n`` at the middle
   * - east
     - east stations beside their engines, east pins
   * - north
     - AXI slave and register file, AXI pins
   * - south
     - MBIST controller, reset synchronizers, scan and MBIST pins
   * - between engines
     - pipeline registers of the MBIST bus and the fail flags, scan segments,
       core reset stages

The top has 1,066 pins on the west edge, 520 on the east edge, 108 on the
north edge and 69 on the south edge. The MBIST bus, the scan segments, the
configuration and the status run north to south on M7 over the engines. Top
signals use M1 to M7. M8 and M9 carry the supply straps, which are fed from
bumps over the engines at a pitch of 40 um or less for each rail.

Power and IR drop
-----------------

Sign-off's power check gives 585.9 mW for the whole top under the MBIST
workload and 585.2 mW under the functional one. The eight engines draw
71.9 mW each (575.3 mW together) and the top's own cells 10.6 mW. The drop is
judged at the typical corner and its supply of 0.7 V, so each rail carries
0.84 A, of which 103 mA flows into each engine.

The limit of 3% static drop per rail is divided between the levels, because
their drops add. The engine is given 1% and the top 2%, which is 14 mV on
each rail. Within an engine the grid has M1 and M2 rails and straps on M5 and
M6, and the macros' M4 supply pins are reached from M5. The engine's supply
pins are its M6 straps, twenty for each rail, 0.288 um wide at a pitch of
5.4 um and 218 um long.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch for each rail
     - share of the layer for each rail
     - sheet resistance of the rail's straps
   * - M1, M2
     - horizontal
     - 0.018 um
     - rails along the cell rows
     -
     -
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um, and one more pair
     - 5%
     - 7.96 ohm/sq
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
     - 33%
     - 1.20 ohm/sq
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um
     - 33%
     - 1.20 ohm/sq

The M1 and M2 rails of the channels are joined to every M7 strap that crosses
them by stacked vias, whose cuts stand at a pitch of 78 nm to meet the V6
spacing rule. M7 joins every M8 strap and M8 every M9 strap. Over each engine
every M7 strap of a rail is joined to each of the engine's M6 straps of that
rail, which gives 420 via arrays for each rail and engine.

The kit's technology LEF gives no resistance. The drop check takes each
layer's wire resistance from the platform as a sheet resistance (M6
0.38 ohm/sq, M7 0.401 ohm/sq, 8.2 ohm for each V6 and V7 cut, 6.3 ohm for each
V8 cut) and 0.401 ohm/sq for M8 and M9 as well. The extraction rules' 8.4e-3
and 8.9e-3 for M8 and M9 are kilohms for each um of a 40 nm wire, which is
0.34 and 0.36 ohm/sq. The check's value is the higher, and it is used here.

Bumps
~~~~~

Each rail has a bump every 40 um in x and y, and the VSS bumps are offset
from the VDD bumps by 20 um in both directions, so that the rails form a
checkerboard. The columns stand 10 um to either side of the die's middle line,
VDD at x = 30.96 + 40i um and VSS at x = 10.96 + 40i um, six columns each. The
rows start at y = 20 um for VDD and y = 40 um for VSS, 24 rows each, so each
rail has 144 pads of 16 um. Two or three M9 straps of a rail lie wholly under
each of its pads, and the drop analysis feeds each of them at three points
spread over the pad's height. The sign-off configuration's bump file is
written from the routed DEF by the bump script.

Derivation
~~~~~~~~~~

A bump serves the current drawn within its 40 x 40 um cell, 6.8 mA over an
engine. For straps whose sheet resistance is Rx across the column and Ry
along it, the worst drop in the cell is K I sqrt(Rx Ry), with K = 0.22 for a
pad fed along 16 um of a strap and K = 0.69 for a single point (a numerical
solution of the periodic cell). With Rx = 1.2 ohm/sq from M8, and M9 and M7
together giving Ry = 1.04 ohm/sq, current drawn evenly over the engines drops
0.22 x 6.8 mA x 1.12 ohm = 1.7 mV, or 0.24% of the supply.

The drop analysis does not spread an engine's current. It draws each
engine's 103 mA at one node, which it joins to the middle of each of the
engine's M6 straps, a line at x = 120.96 um over the engine's height. The top
grid must therefore carry every engine's whole current sideways to that line,
which only M8 can do (with the engine's own M6 straps), and the drop at the
line follows Rx. The first grid had M8 and M9 straps of 1.6 um at a pitch of
20 um (Rx = 5.0 ohm/sq). It read 4.8% at the channel cells beside the line and
7.39% at the engine node, where a further 14 mV fell along the M6 straps from
their middle to the nearest M7 strap of the rail, 2.7 um away (5.1 mA in each
strap, 1.32 ohm for each um). A drop within the share needs Rx of about
1.2 ohm/sq, a third of M8 for each rail. That is the widest strap that the
kit allows, 2 um, at the 1 um spacing that wide straps need. M9 takes the
same straps. M7 keeps its straps of 0.544 um at a pitch of 10.8 um, which
leave the rest of the layer to the signal buses over the engines, and one
more pair stands astride the middle line, so that no engine's current runs
along its M6 straps to reach the top's grid.

.. list-table::
   :header-rows: 1

   * - grid
     - analysis
     - VDD
     - VSS
   * - M8 and M9 1.6 um at 20 um
     - sign-off, layout run 19
     - 7.39%
     - 6.71%
   * - M8 and M9 2.0 um at 6 um, M7 pair on the middle line
     - floorplan, engines only
     - 1.52%
     - 1.68%
   * - M8 and M9 2.0 um at 6 um, M7 pair on the middle line
     - sign-off, routed top
     - 1.62%
     - 1.68%

The last two rows come from the runs of the record Top power grid, and both
workloads give the same figures.

Functional ECO 1: error counts
------------------------------

Release 1.2 adds the error counts ``ERROR_COUNT0`` to ``ERROR_COUNT7`` to the
top after sign-off, as an ECO on the routed top of release 1.1. The RTL,
constraints and flow of release 1.1 stay as they are, so ``make signoff``
first rebuilds the release 1.1 database byte for byte and then runs the ECO
stage on it. The engines, their layout and their views are those of release
1.1.

Netlist. The change to the RTL and the testbench is the patch
``eco/error_count.patch``, which make applies to a copy of the checkout under
``build/``. The copy is synthesized with the synthesis script and settings of
the top. The ECO compares the input cone of every register, output and engine
input of the new netlist with that of the netlist the layout was built from,
with registers, ports and engine pins matched by name. Synthesis of the whole
top rebuilds cones that the change does not touch, so a cone whose structure
differs counts as changed only where random simulation of both netlists over
262,144 vectors, with ones at five densities, gives another value. The new
cones of the changed ends are copied into the routed netlist. A gate of the old
netlist with the same structure over the same registers is reused, and the
gates of the old cones left without a load are removed. Sign-off's equivalence
checks then prove the patched layout against the new netlist and the patched
RTL.

Placement. Every new cell goes into the north channel, inside its fence. The
counts sit beside the ``ERROR`` bits and the clear-level registers of their
streams, and the new read multiplexer beside the read data registers of the
register file, which lie in the same channel. The error events reach the
counts on the nets that already carry them to the ``ERROR`` bits, from the
last stage of each stream's event pipe in the channels between the engines,
and the read data stays inside the north channel. New cells start at the mean
position of their placed neighbours in the channel, are spread by global
placement of the new cells alone and legalized with two free sites on each
side, with every cell of release 1.1 locked throughout, so no start cell
moves.

Clock. Each count of 16 registers gets a leaf buffer of its own, a copy of the
leaf buffer that clocks its stream's clear-level register. The eight copies
hang on one new branch buffer on that leaf buffer's input net, so the other
leaves of the net keep their input slew. Loading the existing leaves instead
delayed them by up to 90 ps against the registers already on them. After the
route, register clock pins are timed at TT on extracted wires, and a leaf
driver whose registers see more than 58 ps, 2 ps under sign-off's limit of
60 ps, takes the next faster threshold flavour of its own cell. The flavours
share footprint and pins, so the change moves no cell and no wire, and the
timing ECO that follows judges the earlier arrival.

Scan. The new registers are scan flops from the start and join the chains
that have a register of the top in the north channel, each group ahead of that
register, so no lockup latch is needed. The chains stay within the 10% limit.

Repair and routing. Only the new cells and the nets that the edits changed
may be repaired, with every other cell and net held. The new nets are buffered
on placement estimates, the changed nets are routed incrementally, and setup
is then repaired on extracted wires, with an incremental route after each
round. The timing ECO of the top (section Hold padding after routing) follows
with its own margins, then fill and the GDS. The figures of the run are in the
record ECO 1.

Sign-off. The configuration ``signoff/ibc_top_eco1.toml`` includes the locked
limits of the top and the same bump and power files, and judges the patched
copy's RTL, testbench and netlist. Its ``[frozen]`` table starts from the
release 1.1 final layout and keeps the ports, pin shapes, pin order, outline
and placement, the properties that a functional ECO on a signed-off layout
must leave alone. The netlist and logic are not kept because the function
changes. The clock tree gains eight leaf buffers and 128 registers, and the
base layers and wiring change where cells are added and nets are routed
again. The start cells that the ECO removes are listed under ``except``, in a
file that the ECO stage writes and sign-off compares with the committed copy.

Functional ECO 2: core-reset hold-off and scan enable
-----------------------------------------------------

ECO 2 makes two repairs on the routed top of ECO 1, by the method of ECO 1,
and is laid out once. The RTL, constraints and flow of release 1.1 and of
ECO 1 stay as they are, so ``make signoff`` rebuilds both of their databases
byte for byte before the ECO stage runs. The engines and their views are
those of release 1.1.

Core-reset hold-off. The registers behind core-domain addresses enter reset
no earlier than the AXI slave's hold-off (section `Resets`_). The change is
the patch ``eco/core_reset_hold.patch``, applied to the copy after the patch
of ECO 1. It gives ``column_rst_n`` its new rise and fall, and the event
pipes of ``u_eng0`` and ``u_eng1`` the reset of the stage of ``u_eng3`` as
well as their own. The netlist comparison of ECO 1 finds seven changed
registers: ``column_rst_n``, and the first reset stage and the two event bits
of the first stage of each of the two pipes. It adds no register, so the
clock tree and the scan chains keep their registers.

Scan enable. The shift constraints of ECO 2,
``constraints/ibc_top_eco2_shift.sdc``, differ from those of release 1.1 in
``scan_en``, which is no longer held at 1 and takes the scan ports' budget of
40% of the shift period. Timed so on the layout of ECO 1, the enable reached
87 ends too early, by up to 36 ps at FF: 85 scan registers in the south
channel and the channel above ``u_eng0``, and the ``scan_en`` pins of
``u_eng0`` and ``u_eng1``. A port buffer of its own and two delay cells at the
root of the trunk give every path about 70 ps more at FF, against a setup
slack of almost 6 ns in shift, so that one edit mends every end. The timing
ECO of the top then reads the shift constraints of ECO 2 with those of the
other modes.

Netlist. The layout of ECO 1 keeps the gate names of release 1.1's netlist,
so no gate of ECO 1's netlist can be found in it by name, and ECO 2 copies
every gate of its new cones instead of reusing old ones.

Placement. The new gates serve registers in the south channel and in the
channels beside ``u_eng0`` and ``u_eng1``, so they join no region. Each
starts at the mean position of its placed neighbours and is legalized with
every cell of ECO 1 locked, so no start cell moves. Repair, routing and the
timing ECO follow as in ECO 1.

Sign-off. The configuration ``signoff/ibc_top_eco2.toml`` includes the locked
limits of the top, judges the copy with both patches, and times ``shift``
with the constraints of ECO 2, in which the capture cycles take the
asynchronous inputs into their synchronizers as in the other modes. Its
``[frozen]`` table starts from the final
layout of ECO 1 and keeps the ports, pin shapes, pin order, outline and
placement. Its faults plant the two count faults of ECO 1 and two of the
reset: the MBIST controller, or the error and count registers of streams 0
and 1, entering reset ahead of the hold-off. Flat timing of the ECO top reads
the same shift constraints. The figures of the run are in the record ECO 2.

Budgets
-------

Timing
~~~~~~

A stage of logic at SS has (941 - 30 - 25) / 1.05 - 105 = 739 ps, from the
period less the setup uncertainty and the register setup, derated by 5%, less
the clock-to-output delay. The plan uses about 730 ps, or about 17 gates. The
SRAM read stage needs about 320 ps (see `Read stage`_). Cells of the SLVT
flavour may make up at most 35% of all cells.

Cells and registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - cells (estimate)
   * - coarse array at ``COARSE_W`` 16
     - 10,600
   * - fine array
     - 6,000
   * - capture registers and collars
     - 2,300
   * - write path and alignment
     - 1,000
   * - sequencer and valid map
     - 1,500
   * - input and output
     - 1,300
   * - MBIST
     - 1,200
   * - engine, about 3,500 registers
     - about 24,000
   * - top stations
     - 6,500
   * - top AXI slave and registers
     - 2,500
   * - top MBIST controller
     - 1,500
   * - top bus, reset and scan pipeline
     - 2,000
   * - top, with the clock spine
     - 12,000 to 14,000
   * - top registers
     - about 3,700

The west stations alone hold 2,112 registers (8 x 2 x 132). The design has
about 8 x 3,500 + 3,700 = 31,700 scan registers, which gives 875 engine
registers and about 116 top registers in each of the 32 chains.

The cell counts above are estimates, about 25,000 an engine and about 14,000
for the top. The size check of sign-off holds each level under a ceiling of
twice its estimate, 50,000 cells for the engine and 28,000 for the top,
because synthesis settings alone can move a count by half. The ceiling is not
a planned size.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

The engine does not inherit the top's port budgets (470 ps at the west ports,
380 ps at the east ports, 940 ps at the AXI ports and 40% of the shift period
at the scan ports), because they end at registers of the top. Each engine port
connects to a register of the top, and each boundary path is therefore a
register-to-register path of one ``clk`` period with wire on both sides. Most
of these registers stand in the channel next to the engine. ``cfg_enable``
comes from ``ENABLE`` on ``axi_clk`` through a register beside each engine,
which stays on ``axi_clk``. It is timed against ``clk`` with one period, as
described in `Clocking`_, and gets the same share as the other ports.

The engine's budgets are set in its constraints against the mean clock
arrival at its own registers. For an engine input, the input delay is the time
that the top's register and the channel take from that arrival to the input
pin. For an engine output, the output delay is the time that the top needs from
the output pin to its capturing register, setup included. The engine closes its
side in the rest of the period, less the 30 ps setup uncertainty. A channel
register with up to 12 um of wire to the pin is given 280 ps, which leaves
631 ps to the engine. ``in_ready`` steers the station's skid buffer across its
132 bits, so the top keeps 470 ps of that path. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, and the minimum delay
of every port is 0.

.. list-table::
   :header-rows: 1

   * - engine ports
     - top register
     - mode
     - input delay
     - output delay
   * - ``in_valid``, ``in_data``, ``in_type``
     - west station
     - ``func``, ``mbist``, ``shift``
     - 280 ps
     - 
   * - ``in_ready``
     - west station
     - ``func``, ``mbist``, ``shift``
     - 
     - 470 ps
   * - ``res_valid``, ``res_data``
     - east station
     - ``func``, ``mbist``, ``shift``
     - 
     - 280 ps
   * - ``cfg_enable``
     - ``ENABLE`` stage on ``axi_clk`` beside the engine
     - ``func``, ``mbist``, ``shift``
     - 280 ps
     - 
   * - ``stat_error``
     - ``ERROR`` and block counters
     - ``func``, ``mbist``, ``shift``
     - 
     - 280 ps
   * - ``bist_active``, ``bist_op_*``, ``bist_addr``, ``bist_bg``
     - MBIST bus stage
     - ``func``, ``mbist``, ``shift``
     - 280 ps (``bist_active`` held at 1 in ``mbist``)
     - 
   * - ``bist_fail``
     - fail flag return stage
     - ``func``, ``mbist``, ``shift``
     - 
     - 280 ps
   * - ``rst_n``
     - core reset stage
     - ``func``, ``mbist``, ``shift``
     - 280 ps
     - 
   * - ``scan_in``, ``scan_out``
     - lockup latch, scan port
     - ``func``, ``mbist``, ``shift``
     - 280 ps, 4,000 ps in ``shift``
     - 280 ps, 4,000 ps in ``shift``
   * - ``scan_en``
     - scan port
     - ``func``, ``mbist``, ``shift``
     - held at 0, and at 1 in ``shift`` in the engine's own sign-off; in
       ``shift`` timed across both levels against the top's 4,000 ps
     - 
   * - ``scan_mode``
     - scan port
     - ``func``, ``mbist``, ``shift``
     - held at 0, at 1 in ``shift``
     - 

The Niteroi-IBC integration notes, section Engine port budgets, give what the
budgets require at the engine's pins from its timing views, the clock figures
of both levels, and what a top must provide for the engine to stay signed off.
