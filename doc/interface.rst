Niteroi-IBC interface
=====================

Niteroi-IBC searches intra block copy vectors for eight screen-content
streams. Each stream enters on a west port of ``ibc_top``, is searched by its
own ``ibc_engine`` instance (``u_eng0`` at the south to ``u_eng7`` at the
north), and leaves as one result beat per block on an east port. This
document gives everything that can be observed at the ports and registers of
both levels. A testbench written from it alone must be able to check the
design cycle by cycle where a timing is fixed, and bit by bit everywhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - core clock, 941 ps (1.0625 GHz)
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin
   * - ``s_axi_aclk``
     - AXI clock ``axi_clk``, 1882 ps, divided from the core clock outside
       the block. Every rising edge of ``s_axi_aclk`` coincides with a rising
       edge of ``clk``. Which of the two ``clk`` edges it coincides with (the
       phase) is free and must not change the behaviour.
   * - ``s_axi_aresetn``
     - AXI reset, active low, asynchronous at the pin

Both resets are synchronized inside the block. All registers reset
synchronously, so a reset must be held for at least four cycles of its clock.
A shorter core reset can leave the error and count registers of streams 0 and
1 as they were. In scan shift both clock ports carry the 10 ns test clock.

Core reset alone (``rst_n`` low, ``s_axi_aresetn`` high):

* Every engine drops the blocks it holds, its results pending and its valid
  map. The west ports hold ``wk_ready`` low and the east ports produce no
  result until the reset has ended at the engine's own reset stage.
* The MBIST controller, its results, the protocol error bits, the block
  counters and the error counts return to zero.
* The AXI slave keeps working. With ``rst_n`` first sampled low at rising
  edge F of ``clk`` and first sampled high again at edge R, it holds off
  every transfer to a core-domain register (``AWREADY`` or ``ARREADY`` stays
  low for such an address) at the edges from F + 7 to R + 11, at either
  ``axi_clk`` phase. A transfer that waits is accepted after the reset, at
  R + 12 at the earliest. ``STATUS.core_reset`` reads 1 in reads accepted at
  F + 5 to R + 9.
  Accesses to AXI-domain registers complete normally, and ``ENABLE`` keeps
  its value.
* The registers behind core-domain addresses are in reset only at edges at
  which the slave holds them off. A read accepted before the hold-off returns
  the value that the register holds then, as if no reset had begun, so that
  a run or an error of those edges is seen, and one accepted after the reset
  returns the reset value. A write accepted before the hold-off can act after
  the registers behind it have entered reset, and is then lost. A write to
  ``MBIST_CTRL`` accepted at F + 4 to F + 6 starts no run.

AXI reset alone (``s_axi_aresetn`` low, ``rst_n`` high):

* The AXI slave drops a transfer in progress and holds ``s_axi_awready``,
  ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
  low.
* ``ENABLE`` returns to ``0xFF``. Engines keep running, and a block in
  progress is not disturbed. Core-domain registers keep their values.

Reset synchronizers add two cycles at the start and end of each reset. The
core reset then passes through one pipeline stage for each engine, from
``u_eng0`` to ``u_eng7``, so ``u_eng7`` leaves reset seven cycles after
``u_eng0``. Each west and east station is reset from its own engine's stage.
With F and R as above, the core reset shows at the ports as follows.

.. list-table::
   :header-rows: 1

   * - port or register
     - last edge before the reset
     - first edge after it
   * - reset stage of ``u_engk``
     - falls at F + 2 + k
     - rises at R + 2 + k, the last (``u_eng7``) at R + 9
   * - west port k
     - last beat accepted at F + 2 + k
     - next beat accepted at R + 4 + k at the earliest
   * - east port k
     - ``ek_valid`` rises at no edge after F + 2 + k
     - until the engine has new results
   * - core-domain transfers at the AXI slave
     - accepted at F + 6 at the latest
     - accepted at R + 12 at the earliest

These edges are those of the top with functional ECO 2. The tops of release
1.1 and ECO 1 accept core-domain transfers at the same edges, but reset the
MBIST controller from F + 3 and the error and count registers of stream k
from F + 5 + k.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - description
   * - west
     - ``wk_valid``
     - in
     - 1
     - stream k beat valid, k = 0 to 7
   * - west
     - ``wk_ready``
     - out
     - 1
     - stream k beat accepted when both are high at a rising edge of ``clk``
   * - west
     - ``wk_data``
     - in
     - 128
     - beat payload
   * - west
     - ``wk_type``
     - in
     - 3
     - beat type
   * - east
     - ``ek_valid``
     - out
     - 1
     - result k valid for one cycle; there is no backpressure
   * - east
     - ``ek_result``
     - out
     - 64
     - result beat, held until the next result, and 0 after a core reset
   * - north
     - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``PROT``
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chain pairs
   * - south
     - ``mbist_start``
     - in
     - 1
     - asynchronous; a rising edge starts an MBIST run. It must stay high,
       and then low, for at least three ``clk`` cycles each
   * - south
     - ``mbist_done``, ``mbist_fail``
     - out
     - 1
     - registered levels, described under MBIST
   * - west
     - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset

Port timing: west inputs arrive 470 ps after ``clk`` and west outputs are
due 470 ps before it. East outputs are due 380 ps before ``clk``. AXI ports
take 940 ps of the ``axi_clk`` period on either side. Scan ports take 40% of
the shift period.

Stream protocol
---------------

A block is 33 beats on one west port: one header (HDR), 16 source rows (SRC)
of the block to be searched, then 16 reconstructed rows (REC) of a block that
the encoder has finished. Beats may be separated by idle cycles, and the block
may stall them with ``wk_ready`` low at any point. A beat is taken only at
the edge at which it is accepted, so ``wk_valid`` may fall, and the beat
change, before it is accepted.

.. list-table::
   :header-rows: 1

   * - ``wk_type``
     - beat
   * - 1
     - HDR
   * - 2
     - SRC
   * - 3
     - REC
   * - 0, 4 to 7
     - illegal

A row beat carries 16 samples of 8 bits, sample i of the row in bits
``8i+7:8i``. SRC beats carry rows 0 to 15 of the current 16x16 block in
order, REC beats rows 0 to 15 of the reconstructed block.

Header fields (bits of ``wk_data`` on a HDR beat):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - ``slot``
     - CTU column of the block, modulo 4
   * - 2
     - ``row_tag``
     - CTU row tag; the encoder toggles it at the first block of every CTU
       row, and keeps toggling across frame boundaries
   * - 4:3
     - ``bx``
     - block column within the 64x64 CTU
   * - 6:5
     - ``by``
     - block row within the CTU
   * - 7
     - ``first_ctu``
     - first block of a CTU
   * - 8
     - ``first_row``
     - first block of a CTU row (and so of a frame)
   * - 9
     - ``rec_valid``
     - the REC beats of this block carry a reconstructed block
   * - 11:10
     - ``rec_slot``
     - CTU column of the reconstructed block, modulo 4
   * - 12
     - ``rec_row_tag``
     - CTU row tag of the reconstructed block
   * - 14:13
     - ``rec_bx``
     - block column of the reconstructed block
   * - 16:15
     - ``rec_by``
     - block row of the reconstructed block
   * - 25:17
     - ``pred_x``
     - block-vector predictor x, two's complement
   * - 32:26
     - ``pred_y``
     - block-vector predictor y, two's complement
   * - 33
     - ``pred_valid``
     - the predictor is present
   * - 127:34
     - 
     - ignored

The REC beats of a block are written into the search window only when
``rec_valid`` is 1 and ``rec_row_tag`` equals the block's own ``row_tag``.
Otherwise they are accepted and discarded. The row tag keeps a late
reconstruction from the previous CTU row, or from the last row of the previous
frame, out of a new row's window. The encoder must not send a REC block that
lies outside the current CTU and the three CTUs to its left.

Protocol errors. The port expects a HDR beat, then 16 SRC beats, then 16 REC
beats. A beat of an illegal type, or of a legal type other than the one
expected, is accepted, discarded and reported as a protocol error (``ERROR``
and ``ERROR_COUNTk`` registers). The expected position does not change, so the
stream resumes when the missing beats arrive. A stream that has lost its
position is recovered by the core reset.

Search
------

Window. The search window of a block in CTU column c holds CTUs c-3 to c of
the current CTU row, 256 x 64 samples. Window coordinates run from x = 0 at
the left edge of CTU c-3 to 255 and from y = 0 at the top of the CTU row to
63. The current block (bx, by) lies at window position (192 + 16 bx, 16 by).

Valid map. The window is divided into 64 grid blocks of 16x16. A grid block
becomes valid when all 16 rows of a REC block for it have been written.
When a header takes effect, a set ``first_row`` clears the whole map, and
otherwise a set ``first_ctu`` clears the four-by-four blocks of the header's
own slot. A position (x, y) of a 16x16 block is valid when x is 0 to 240, y is
0 to 48, and every grid block that its 256 samples touch is valid. Grid block
(gx, gy) holds CTU slot (slot + 1 + gx/4) mod 4, block column gx mod 4 and
block row gy of that CTU.

Averaging. The averaged window holds A(x', y') = (F(2x', 2y') + F(2x'+1, 2y')
+ F(2x', 2y'+1) + F(2x'+1, 2y'+1) + 2) >> 2 for x' = 0 to 127 and y' = 0 to 31,
where F is the full-resolution window. The source block is averaged the same
way into an 8x8 block S'.

Coarse search. For every averaged position (px, py), px = 0 to 120 and
py = 0 to 24, whose full-resolution position (2 px, 2 py) is valid, the
coarse SAD is the sum over i, r = 0 to 7 of \|A(px + i, py + r) - S'(i, r)\|.
The three positions with the lowest coarse SAD are kept. Ties are broken by
the search order: strip s = px / W first (W = ``COARSE_W``), then py, then
px, and the earlier position wins. Fewer than three are kept when fewer are
valid.

Fine search. The candidates are, in order, k = 0 to 2: the coarse positions
from lowest to highest SAD at full resolution (2 px, 2 py), and k = 3: the
predictor at (192 + 16 bx + pred_x, 16 by + pred_y) when ``pred_valid`` is
1. Each candidate (cx, cy) is refined over the nine positions (cx + dx,
cy + dy) with dy = -1, 0, 1 and dx = -1, 0, 1. For each valid position the
full-resolution 16x16 SAD is computed. Positions are taken in the order k,
then dy, then dx. The best and the second best distinct positions are kept,
lowest SAD first. On equal SAD the earlier position wins, and a position that
is already held is not taken again.

Result. A block vector is (x - 192 - 16 bx, y - 16 by).

.. list-table::
   :header-rows: 1

   * - bits of ``ek_result``
     - field
   * - 8:0
     - best vector x, two's complement
   * - 15:9
     - best vector y, two's complement
   * - 31:16
     - best SAD
   * - 40:32
     - second vector x
   * - 47:41
     - second vector y
   * - 63:48
     - second SAD

Where no position is held, its SAD reads ``0xFFFF`` and its vector 0.

Timing. ``ek_valid`` is high in exactly one cycle for each block, 2,080
cycles after the cycle in which the block's last REC beat was accepted at the
west port. With the 33 beats back to back, that is 2,112 cycles after the
header was accepted. Results of one stream leave in the order of their blocks.

Ordering. The SRC beats of the next block are accepted while a block is
searched. Its REC beats are held off (``in_ready`` low at the engine) until
the search reads of the block before it have ended, so that reconstructed rows
never meet a search. Its header takes effect at that moment: the valid map is cleared as
the header says, and its position and predictor pass to the search. A REC row
is searchable at both resolutions 6 cycles after it is accepted at the
engine's west pins. A new block can start every 2,048 cycles or less at any
``COARSE_W``.

Engine enable. ``ENABLE`` bit k clear stops stream k between blocks. A block
whose header has been accepted by the engine completes and delivers its result
in its slot. The engine then holds ``in_ready`` low at the next header until
the bit is set again. The valid map and the window are kept, so the stream
resumes where it stopped. A change of ``ENABLE`` reaches the engine within
four ``clk`` cycles of the write response.

West stations. Each west port is a registered slice with room for two beats.
While its engine holds ``in_ready`` low, the port still accepts beats until
the slice is full, so ``wk_ready`` falls at most two beats after the beat at
which the engine stops (a REC beat held off, or a header while disabled).
Beats in the slice are passed on in order when the engine takes them again.
Only a reset or an MBIST start drops them.

AXI4-Lite slave
---------------

One write and one read can be in progress at once, and they proceed
independently. ``AWREADY`` and ``WREADY`` rise together, for one cycle, in
the ``axi_clk`` cycle after ``AWVALID`` and ``WVALID`` are seen high together
with no write response waiting, and ``ARREADY`` likewise after ``ARVALID``
with no read data waiting. A transfer is therefore accepted at the second
``axi_clk`` edge at which its valids are high. ``BVALID`` rises in the cycle
after a write is accepted and stays high until ``BREADY``, and ``RVALID``
rises in the cycle after a read is accepted, with the data. ``WSTRB`` bit 0
enables the write of bits 7:0, the only writable bits. An address that no
register occupies answers ``SLVERR`` (``2'b10``) with read data 0; the others
answer ``OKAY``. When a read and a write of the same register are accepted in
the same cycle, the read returns the value from before the write.

Registers are 32 bits wide at word-aligned byte offsets, and address bits 1:0
are ignored. Writes take effect on bits 7:0 only, and only when ``WSTRB`` bit 0
is set. Bits that no field occupies read 0. A write to a read-only (RO)
register answers ``OKAY`` and changes nothing, and a write-only (WO) field
reads 0. Writing 1 to a bit of a RW1C field clears it, and writing 0 leaves it
unchanged.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset value
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - ``0x4942_4331``
   * - 0x004
     - ``CONFIG``
     - AXI
     - RO
     - ``0x0000_1008``
   * - 0x008
     - ``ENABLE``
     - AXI
     - RW
     - ``0x0000_00FF``
   * - 0x00C
     - ``STATUS``
     - AXI
     - RO
     - ``0x0000_0001`` until the core reset has ended, then 0
   * - 0x010
     - ``MBIST_CTRL``
     - core
     - WO
     - 0
   * - 0x014
     - ``MBIST_STATUS``
     - core
     - RO
     - 0
   * - 0x018
     - ``MBIST_FIRST_FAIL``
     - core
     - RO
     - 0
   * - 0x01C
     - ``MBIST_FAIL_COUNT``
     - core
     - RO
     - 0
   * - 0x020, 0x024, 0x028
     - ``MBIST_FAIL_MAP0`` to ``MBIST_FAIL_MAP2``
     - core
     - RO
     - 0
   * - 0x030
     - ``ERROR``
     - core
     - RW1C
     - 0
   * - 0x040 + 4k
     - ``BLOCK_COUNT0`` to ``BLOCK_COUNT7``
     - core
     - RO
     - 0
   * - 0x060 + 4k
     - ``ERROR_COUNT0`` to ``ERROR_COUNT7``
     - core
     - RO
     - 0

AXI-domain registers take their reset values at the AXI reset and
core-domain registers at the core reset. Every other address answers
``SLVERR``. ``ERROR_COUNT0`` to ``ERROR_COUNT7`` exist from release 1.2, the
top with functional ECO 1. In release 1.1 their addresses answer ``SLVERR``
like every other unmapped address.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 50

   * - register
     - bits
     - field
     - effect
   * - ``ID``
     - 31:0
     - ``id``
     - ``0x4942_4331``, "IBC1" in ASCII
   * - ``CONFIG``
     - 7:0
     - ``engines``
     - number of engines, 8
   * - ``CONFIG``
     - 15:8
     - ``coarse_w``
     - ``COARSE_W``, 16
   * - ``ENABLE``
     - 7:0
     - ``enable``
     - bit k clear stops stream k between blocks (see Engine enable under
       Search)
   * - ``STATUS``
     - 0
     - ``core_reset``
     - the core reset has not yet ended at the last engine stage (see
       Clocks and resets for its edges)
   * - ``MBIST_CTRL``
     - 0
     - ``start``
     - writing 1 starts an MBIST run three edges of ``clk`` after the write
       is accepted, unless one is in progress then (see MBIST); writing 0
       does nothing
   * - ``MBIST_STATUS``
     - 0
     - ``busy``
     - a run is in progress
   * - ``MBIST_STATUS``
     - 1
     - ``done``
     - the last run has ended, as ``mbist_done``
   * - ``MBIST_STATUS``
     - 2
     - ``fail``
     - the last run found at least one failing read, as ``mbist_fail``
   * - ``MBIST_FIRST_FAIL``
     - 7:0
     - ``address``
     - word address of the first failing read
   * - ``MBIST_FIRST_FAIL``
     - 11:8
     - ``macro``
     - macro of the first failing read, 0 to 9
   * - ``MBIST_FIRST_FAIL``
     - 14:12
     - ``engine``
     - engine of the first failing read, k of ``u_engk``
   * - ``MBIST_FIRST_FAIL``
     - 18:16
     - ``element``
     - March element of the first failing read, 1 to 5
   * - ``MBIST_FIRST_FAIL``
     - 31
     - ``valid``
     - a failing read has been logged since the start
   * - ``MBIST_FAIL_COUNT``
     - 15:0
     - ``count``
     - failing macro reads since the start, saturating at ``0xFFFF``
   * - ``MBIST_FAIL_MAP0``
     - 31:0
     - ``map``
     - fail map bits 31:0
   * - ``MBIST_FAIL_MAP1``
     - 31:0
     - ``map``
     - fail map bits 63:32
   * - ``MBIST_FAIL_MAP2``
     - 15:0
     - ``map``
     - fail map bits 79:64
   * - ``ERROR``
     - 7:0
     - ``error``
     - bit k is set by a protocol error of stream k and stays set until it
       is cleared
   * - ``BLOCK_COUNTk``
     - 31:0
     - ``count``
     - results delivered on east port k, wrapping
   * - ``ERROR_COUNTk``
     - 15:0
     - ``count``
     - protocol errors of stream k since the last clear, saturating at
       ``0xFFFF``

Core-domain registers count core events in every ``clk`` cycle, and AXI
reads their held values, so no event is lost at either ``axi_clk`` phase. A
protocol error in the same cycle as a write of 1 to its ``ERROR`` bit leaves
the bit set.

Error counts. ``ERROR_COUNTk`` counts every protocol error of stream k, each
one that sets ``ERROR`` bit k or finds it set, and holds at ``0xFFFF``. A
write of 1 to ``ERROR`` bit k clears the count together with the bit, and a
write of 0 changes neither. The core reset clears the counts, while the AXI
reset and an MBIST start keep them.

An error and a clearing write take effect at rising edges of ``clk`` as
follows.

.. list-table::
   :header-rows: 1

   * - event, at edge n
     - effect on ``ERROR`` bit k, ``ERROR_COUNTk`` and ``BLOCK_COUNTk``
   * - error beat accepted at west port k
     - counted at edge n + 4, and at n + 5 for a beat accepted at R + 4 + k
       after a core reset and for one accepted right behind it at R + 5 + k
   * - ``ek_valid`` rises at east port k
     - ``BLOCK_COUNTk`` counts the result at edge n + 3, so reads accepted at
       n + 4 and later return it
   * - write of 1 to ``ERROR`` bit k accepted
     - cleared at edge n + 1
   * - read of ``ERROR``, ``ERROR_COUNTk`` or ``BLOCK_COUNTk`` accepted
     - returns the value held before edge n

An error and a clear are in the same cycle when both take effect at the same
edge, that is when the error beat is accepted at the west port three cycles
before the write is accepted. The count then reads 1 and the bit stays set.
An error beat accepted four cycles before the write is counted and then
cleared, and one accepted two cycles before it is counted after the clear. A
read accepted at the edge at which an error is counted returns the count from
before that error, so an error beat accepted at edge n is seen by reads
accepted at edge n + 5 and later.

The four cycles hold while the engine takes each beat in the cycle after the
west port, as it does at the header and source positions of a block while it
is enabled. A beat that waits in the west station, behind REC beats held off,
at a disabled engine or among the first after a core reset, is counted
correspondingly later.

MBIST
-----

One March C- run tests all 80 macros at once at the core clock: the elements
(w0) up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down and (r0),
numbered 0 to 5, over addresses 0 to 255, one operation a cycle, 2,560 cycles
of operations. Data backgrounds are all zeros (0) and all ones (1). A macro
with fewer words ignores the higher addresses. The run ends, with
``mbist_done`` high, within 3,000 cycles of its start.

A run starts on a rising edge of ``mbist_start`` or on a write of 1 to
``MBIST_CTRL.start``. A rising edge of the pin that the synchronizer first
samples high at edge p of ``clk`` starts the run at edge p + 2, and a write
of 1 to ``MBIST_CTRL`` accepted at edge n acts at edge n + 3. The run starts
there, and ``mbist_done`` falls, unless a run is in progress whose
``mbist_done`` rises at that edge or later.

At the start every engine drops the blocks it holds and its pending results,
and the west stations drop any beat they hold. Beats accepted up to the fifth
edge after the one at which ``mbist_done`` falls are dropped with the blocks,
and ``ek_valid`` can still rise at those edges. From the sixth edge on,
``wk_ready`` is low and no result leaves until the run ends. Afterwards every
valid map is clear, so the encoder must restart each stream with a
``first_row`` header. The block counts and the error counts keep their
values.

``mbist_done`` and ``MBIST_STATUS.done`` fall at a start and rise when the
run ends. ``mbist_fail`` and ``MBIST_STATUS.fail`` give the run's verdict and
hold it until the next start. The fail map, first fail and fail count are
cleared at a start and hold their values after the run. ``busy`` is high from
the start to the end of the run, and ``busy`` and ``done`` are never high
together.

A start while a run is busy is ignored, at the pin and at ``MBIST_CTRL``
alike. The run ends in the same cycle as without it, its log is not cleared,
and the write answers ``OKAY``. During the core reset a write to
``MBIST_CTRL`` waits like every core-domain transfer, and the run starts when
the write is accepted after the reset. With F and R as in Clocks and
resets, a rising edge of ``mbist_start`` first sampled high at F + 4 or
earlier starts its run at p + 2, and the core reset ends it at F + 7. One
first sampled high from F + 5 to R + 8 starts none, also when the pin stays
high after the reset, and the pin must then fall and rise again. One first
sampled high at R + 9 or later starts a run. A core reset ends a run in
progress without ``done``, and every MBIST register reads 0 after it.

Software runs the test as follows:

#. Stop the streams. Blocks in progress are dropped by the run.
#. Write 1 to ``MBIST_CTRL``.
#. Read ``MBIST_STATUS`` until ``done`` is 1. A read issued after the write
   response of step 2 returns ``busy``, or ``done`` of the new run, and never
   the state of an earlier run.
#. If ``fail`` is 1, read ``MBIST_FIRST_FAIL``, ``MBIST_FAIL_COUNT`` and
   ``MBIST_FAIL_MAP0`` to ``MBIST_FAIL_MAP2``.
#. Restart every stream with a ``first_row`` header.

The MBIST registers read the controller through two register stages on
``clk``. A read accepted at rising edge n of ``clk`` returns the state that
the controller had at edge n - 3, so ``MBIST_STATUS.done`` reads 1 from the
read accepted at the third edge after the edge at which ``mbist_done`` rises.
Every MBIST register passes the same stages, so once ``MBIST_STATUS`` has
returned ``done``, every later read of the log returns the run's final values.

Macro numbers within an engine:

.. list-table::
   :header-rows: 1

   * - macro
     - instance
     - words x bits
   * - 0 to 3
     - full-resolution banks 0 to 3
     - 256 x 128
   * - 4 to 7
     - averaged banks 0 to 3
     - 128 x 64
   * - 8, 9
     - current-block macros A and B
     - 64 x 64

The fail map bit of macro m of engine e is 10 e + m. Each read whose data
differs from the background in any bit counts once in ``MBIST_FAIL_COUNT``.
The first failing read is logged in ``MBIST_FIRST_FAIL`` with its engine,
macro, word address and element. Among reads of the same cycle the lowest
engine, then the lowest macro, wins. Element 0 only writes, so ``element``
reads 1 to 5. The address is that of the word read, also in the descending
elements 3 and 4. A macro with fewer words than 256 is read only at its own
addresses, so its fails log addresses below its depth. While ``valid`` is 0
the other fields read 0.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by a register of the top
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_type``
     - in, out, in, in
     - 1, 1, 128, 3
     - stream input, as the west port; ``in_ready`` is a register output
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - result, as the east port, from registers
   * - ``cfg_enable``
     - in
     - 1
     - engine enable, on ``axi_clk``
   * - ``stat_error``
     - out
     - 1
     - high for one cycle for each protocol error
   * - ``bist_active``
     - in
     - 1
     - MBIST run in progress: the engine is held empty and its collars
       select the MBIST operation
   * - ``bist_op_valid``, ``bist_op_write``, ``bist_addr``, ``bist_bg``
     - in
     - 1, 1, 8, 1
     - one March operation: read or write, address, data background
   * - ``bist_fail``
     - out
     - 10
     - one flag a macro, high when a read of that macro failed; a read
       sampled at edge n drives its flags from edge n + 4
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the engine's four scan chains

The engine's west-to-east latency is 2,078 cycles after the last REC beat,
two cycles less than the top's, which adds one station cycle on each side.
The engine resets its logic, and empties itself for an MBIST run, from
registers that sample ``rst_n`` and ``bist_active``, so the logic follows the
pins one cycle later. ``in_ready`` is low in the cycle after either pin is
sampled active and stays low until the logic has left reset, so no beat is
taken while the logic is in reset. ``res_valid`` is low from the second cycle
after either pin is sampled active.
