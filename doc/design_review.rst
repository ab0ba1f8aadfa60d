Niteroi-IBC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding was shown with a failing case and
then fixed in the plan, and the Niteroi-IBC specification and the
Niteroi-IBC interface carry all fixes. In the last column, top bench and
engine bench name runs of the two testbenches, and sign-off names a check of
the sign-off command.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - With one header register, block N+1's header arrives at cycle 34 while
       block N is searched until about cycle 1,850. Block N then uses the
       position and predictor of N+1, and a first-of-CTU or first-of-row
       header of N+1 clears the window of N.
     - Each current-block buffer keeps the header of its block. A header takes
       effect when the search reads of the block before it end, together with
       its REC beats.
     - engine bench ``r1_header``
   * - R2
     - serious
     - A fixed map of column groups to slots is right only when c mod 4 is 3.
       With CTU 5 current the slots hold CTUs 4, 5, 2 and 3, and a match in
       CTU 2 is reported 256 samples off.
     - Window coordinates start at CTU c-3, and banks and words rotate with c.
       The block vector is (x - 192 - 16 bx, y - 16 by).
     - engine bench ``r2_boundary``
   * - R3
     - serious
     - With REC beats two blocks late, blocks 14 and 15 of the last CTU of row
       r arrive after the first-of-row clear of row r+1. They are marked valid,
       and CTU 0 of row r+1 finds vectors left of the picture.
     - Block and REC positions carry the CTU row. REC beats of another row are
       accepted and not written.
     - engine bench ``r3_lag``
   * - R4
     - serious
     - With ``rst_n`` held alone, an AXI write of MBIST start is answered
       OKAY and lost, a read of the first fail returns 0 with OKAY, and a start
       just after the reset reaches the controller before the northern engines
       leave their pipelined reset.
     - The slave accepts no transfer to a core-domain register until the core
       reset has ended at the last engine stage. AXI-domain registers stay
       accessible.
     - top bench ``core_reset`` and ``axi_reset``
   * - R5
     - serious
     - Block counters and sticky errors on ``axi_clk`` miss a one-cycle
       ``clk`` event that starts on an edge that ``axi_clk`` also has. At an
       even block interval all blocks or none are counted.
     - Counters and sticky bits are on ``clk``, and AXI reads their held
       values.
     - top bench ``workload`` at both ``axi_clk`` phases, and ``errors``
   * - R6
     - serious
     - With one slot timer, the last beat of block N+1 re-arms it at about
       cycle 1,867 while the result of N is due at 2,111, so that result
       leaves late or is lost.
     - The due cycles wait in a two-entry queue.
     - top bench ``workload``, engine bench ``engine_workload``
   * - R7
     - serious
     - The power density over an engine is 2.6 W/mm2, not the 2 W/mm2 of the
       die. Scaled from the kit, the top's drop at a 50 um bump pitch is 2.1%
       with sources across the pad and 4.4% with one point a bump, over its
       2% share.
     - Bumps over the engines at a pitch of 40 um or less, each modelled as
       source points across its pad on the M9 straps.
     - sign-off ``ir`` in functional and MBIST modes, engine and top drop
       together at most 3%
   * - R8
     - minor
     - The top's stations leave reset before the pipelined reset of the
       engines ends, so ``w7_ready`` accepts two beats while ``u_eng7`` is
       still in reset.
     - Each station is reset from the reset stage of its engine.
     - top bench ``core_reset`` (``wk_valid`` high in the first cycle after
       the reset), engine bench ``reset``
   * - R9
     - minor
     - Clock gates that are closed on an idle array keep the synchronous reset
       from the accumulators and the three-best keeper, which stay unknown
       after power-up.
     - Each clock-gate enable is forced on while reset is asserted.
     - four-state reset simulation, engine bench ``reset`` (a reset in the
       coarse phase, then a block with a known result)
   * - R10
     - minor
     - A 200 x 100 um engine in a 225 x 920 um die leaves gaps of 12.5 and
       13.3 um, over the 12 um limit.
     - The die is (engine width + 2g) x (8 engine heights + 9g) with g at most
       12 um.
     - CI floorplan check, each gap at most 12 um
   * - R11
     - minor
     - A logic budget of 780 ps leaves 84 ps for clock-to-output and setup,
       where the SS views give about 105 ps and 15 to 30 ps with a 5% late
       derate.
     - About 730 ps of logic a stage, about 17 gates.
     - placed timing of the engine at SS with scan registers
   * - R12
     - minor
     - The top's count of 3,000 registers leaves out the skid registers (2,112
       in the west stations alone), the fail flag return pipeline and the
       register file.
     - About 3,700 registers and 12,000 to 14,000 cells.
     - first synthesis of the top against the budget table
   * - R13
     - minor
     - ``COARSE_W`` 17 needs the same 8 strips as 16, and 20 the same 7 as 18,
       so those widths add cells without saving a cycle.
     - ``COARSE_W`` is 16, 18 or 24 (8, 7 or 6 strips).
     - engine bench ``engine_workload`` and top bench ``workload``, which
       print the block interval

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - A 1080-line picture has 17 CTU rows, and the CTU-row parity of the last
       row of a frame equals that of the first row of the next. A late REC
       block from the last row passes the parity test and enters the new
       frame's window.
     - The encoder toggles a row tag at the start of every CTU row, across
       frame boundaries (header bit 2 ``row_tag``, bit 12 ``rec_row_tag``).
     - engine bench ``frame_tag``
   * - S2
     - serious
     - A write to MBIST start is accepted during the core reset and lost,
       because the controller is still held in reset.
     - ``MBIST_CTRL`` is a core-domain register, and transfers to it are held
       off during the core reset.
     - top bench ``core_reset``
   * - S3
     - minor
     - The effect of clearing an engine enable bit is undefined while a block
       is in progress. Neither its result nor the next slot can then be
       checked.
     - A disable takes effect between blocks. A block whose header has been
       accepted completes in its slot.
     - top bench ``enable``, engine bench ``enable``
   * - S4
     - minor
     - Two positions of equal SAD can be reported in either order, and the
       result cannot be checked bit by bit against the model.
     - Tie orders for the coarse and the fine search are part of the
       interface.
     - engine bench ``ranking`` (the ``ties`` case, then ``coarse_rank``)

Review of ECO 2
---------------

The reset change of functional ECO 2 (Niteroi-IBC specification, sections
Resets and Functional ECO 2) was reviewed by one reviewer who had only the
requirements, those sections, the interface sections on resets, the AXI
slave and MBIST, and the patched RTL. Each case was worked edge by edge and
with a cycle model of the reset logic.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - With only the registers of streams 0 and 1 reset later, an error
       beat accepted at west port 0 at F + 1 reaches the first stage of its
       event pipe at F + 3, which the stage of ``u_eng0`` clears. A read of
       ``ERROR`` accepted at F + 6 then misses an error that the interface
       counts at F + 5.
     - The whole event pipes of streams 0 and 1, not only their last reset
       stage, wait for the stage of ``u_eng3``.
     - the reviewer's cycle model; no bench run places an error beat this
       close to the reset
   * - E2
     - minor
     - A second core reset that starts six edges after R stops the release
       of ``column_rst_n`` but lets ``north_rst_n`` rise for one cycle, so a
       transfer is accepted at R + 12 while the MBIST controller is in
       reset.
     - ``column_rst_n`` rises from the same stage as ``north_rst_n``.
     - reasoning and the reviewer's cycle model; no bench run
   * - E3
     - minor
     - A core reset of one to three cycles, below the interface's minimum
       of four, can leave the error and count registers of streams 0 and 1
       unreset.
     - None in the design. The interface states it beside the minimum.
     - not tested
   * - E4
     - minor
     - The interface said that a clearing write of ``ERROR`` accepted at
       F + 6 is lost, which holds for streams 0 to 2 only and cannot be seen
       at the ports, gave no edges for ``STATUS.core_reset``, and wrote
       "``ek_valid`` high at edge n" where the count follows its rise.
     - The interface drops the ``ERROR`` case, gives the edges of
       ``STATUS.core_reset`` (F + 5 to R + 9) and reads "rises".
     - documents
