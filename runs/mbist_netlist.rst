MBIST in simulation of the final netlists
=========================================

The routed top of layout run 19 (``build/ibc_top/final.v``) was simulated
with the eight engines as the engine's routed netlist
(``build/ibc_engine/final.v``), the kit's cell models in all three threshold
flavours and the project's SRAM models. Cell timing is off, as in the scan
flush, so the run checks function and not timing. Both netlists are those
that the clean-clone rebuild at commit ``7c829af`` reproduced byte for byte
(SHA-256 ``b080a7cb...`` for the top and ``cabe084e...`` for the engine),
and the bench ran on the checkout at commit ``19b06c6``.

``make mbist-netlist NETSIM_OUT=build/s3_netsim`` copies the netlists, holds
both resets for 16 cycles, polls ``STATUS`` until the core reset has ended
and then runs two Marches. The first is started on ``mbist_start`` with no
fault. The second is started by a write to ``MBIST_CTRL`` with bit 77 of
address 0xC3 stuck at 1 in full-resolution bank 2 (macro 2) of ``u_eng5``.
After each start the bench polls ``MBIST_STATUS`` over AXI until it has read
busy and then done, and reads the first fail, the fail count and the fail
map. Every access waits for its AXI handshake, so an extra stage in the
status pipeline moves only the poll that sees done.

Results
-------

Cycles are counted from the cycle in which ``mbist_start`` rises, or in
which the write to ``MBIST_CTRL`` is accepted, to the rise of
``mbist_done``. The AXI figure runs to the first read that returned done,
and a poll takes about eight cycles.

.. list-table::
   :header-rows: 1

   * - run
     - start
     - cycles to ``mbist_done``
     - seen over AXI
     - ``MBIST_STATUS``
     - ``MBIST_FIRST_FAIL``
     - ``MBIST_FAIL_COUNT``
     - fail map
   * - clean
     - pin
     - 2,584
     - 2,588
     - ``0x2``
     - ``0x00000000``
     - 0
     - none
   * - fault
     - ``MBIST_CTRL``
     - 2,585
     - 2,595
     - ``0x6``
     - ``0x800152C3``
     - 3
     - bit 52

``0x800152C3`` decodes as valid, element 1, engine 5, macro 2 and address
0xC3, which is the first r0 read of the stuck word. The three failing reads
are the r0 reads of elements 1, 3 and 5, and bit 52 is 10 x 5 + 2. Both
runs end well inside the limit of 3,000 cycles, and the pins gave done 1
with fail 0 and then 1. The bench printed::

   mbist: fault run: done after 2585 cycles at the pin, seen over AXI after 2595, pins done 1 fail 1
   mbist: fault run: MBIST_STATUS 00000006, MBIST_FIRST_FAIL 800152c3 (valid 1, engine 5, macro 2, address 0xc3, element 1)
   mbist: fault run: MBIST_FAIL_COUNT 3, fail map 0000_00100000_00000000
   mbist: pass, both runs end within 3000 cycles (longest 2585) and report as expected

Each make call took about 5 s on four threads.

Further runs
------------

The same bench was run on a stuck 0, on the other phase of ``s_axi_aclk``
and on the RTL. The first two were given to the target in ``MBIST_FAULT``.
The RTL runs called the simulation script of ``tools/`` with the top's RTL
files in place of the netlists, and with the RVT cell models for the cells
that the RTL instantiates. The netlist gives the RTL's figures exactly. The
RTL with a second register stage in the MBIST status pipeline, present
uncommitted in the working tree at the time, shows done one poll later in
the clean run.

.. list-table::
   :header-rows: 1

   * - design and inputs
     - build folder
     - clean run, pin / AXI
     - fault run, pin / AXI
     - verdict
   * - final netlists, default fault
     - ``build/s3_netsim``
     - 2,584 / 2,588
     - 2,585 / 2,595
     - pass
   * - final netlists, ``+axi_phase=1``
     - ``build/s3_netsim_phase``
     - 2,584 / 2,588
     - 2,585 / 2,595
     - pass
   * - final netlists, ``u_eng2`` macro 9, address 0x21, bit 5 stuck at 0
     - ``build/s3_netsim_stuck0``
     - 2,584 / 2,588
     - 2,585 / 2,595
     - pass, ``0x80022921``, count 2, map bit 29
   * - RTL at ``19b06c6``, default fault
     - ``build/s3_netsim_rtl``
     - 2,584 / 2,588
     - 2,585 / 2,595
     - pass
   * - RTL with two status stages, default fault
     - ``build/s3_netsim_rtl``
     - 2,584 / 2,596
     - 2,585 / 2,595
     - pass

The stuck 0 is first seen by the r1 read of element 2 and fails twice
(elements 2 and 4), as the interface's MBIST section gives.

The bench seen failing
----------------------

The bench was run once with the checks expecting engine 4 while the fault
sat in engine 5 (``+expect_engine=4``, ``build/s3_netsim_bad``). It failed
on the first fail register and on the fail map, and the make target
returned an error::

   mbist: FAIL at cycle 5279: register 018 reads 800152c3, expected 800142c3
   mbist: FAIL at cycle 5303: register 024 reads 00100000, expected 00000400
   the MBIST simulation of the final netlists failed, see build/s3_netsim_bad/mbist_netlist.log

A fault outside every macro stops the bench before any run. Address 100 of
macro 9, which has 64 words, was refused in this way
(``build/s3_netsim_bad_range``), and the target failed. A log without the
verdict line fails the target too.

Not checked
-----------

No delays were simulated, so the setup paths of the MBIST status pipeline
into the AXI read data that fail at SS in the top's sign-off are not
touched here. One stuck bit in one macro was injected at a time, and the
west and east ports were not watched during the runs. The top netlist is
to be rebuilt with the new status stage, after which ``make mbist-netlist``
must be run again on it. The figures above belong to the netlists named at
the top of this record.
