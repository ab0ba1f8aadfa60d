First engine placements under the CI checks
===========================================

The engine was taken through global placement three times by ``make place
LEVEL=ibc_engine``, with the floorplan, scan swap and scan stitching of the
flow as they stood, and each placed netlist was compared with the RTL by
``make equivalence LEVEL=ibc_engine NETLIST=placed``. Timing is at the slow
corner with ideal clocks and placement parasitics, as
``scripts/place_checks.tcl`` reports it. The lines of the programs' own logs
behind this record are kept in ``tools/logs/engine_placement.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - area (um2)
     - utilization
     - result
   * - 1
     - +29.8 ps
     - 0
     - +3.9 ps
     - 0.099
     - 11,981
     - 54%
     - failed the supply check
   * - 2
     - +19.9 ps
     - 0
     - +3.6 ps
     - 0.099
     - 11,896
     - 53%
     - placement checks passed, equivalence failed
   * - 3
     - +6.6 ps
     - 0
     - +2.2 ps
     - 0.099
     - 11,907
     - 53%
     - early sign-off passed, floorplan check and equivalence failed
   * - 4
     - +5.9 ps
     - 0
     - +0.6 ps
     - 0.099
     - 12,248
     - 54%
     - placement checks passed, equivalence failed

Run 1 stopped on eight unconnected supply pins. The stitching step after
global placement adds one buffer at the tail of each chain, and these
buffers had no connection to VDD and VSS::

    supply:
          1 unconnected supply scan_chain_3_buffer/VSS
          1 unconnected supply scan_chain_3_buffer/VDD
          ...
          1 unconnected supply scan_chain_0_buffer/VDD

The stitching step was changed to connect them, and runs 2 and 3 passed
every placement check.

In runs 2 to 4 the placed netlist is not equal to the RTL. Synthesis ties
the scan outputs low through buffers from one tie cell, whose net also feeds
the data pins of registers that the RTL loads with a constant (for example
``u_cur.cur_waddr[5]`` and ``u_seq.coarse_shift_1[0]``). The stitching step
drives the tail of chain 3 onto the net that the flow left on
``scan_out[3]``, which is that shared constant net, so in functional mode
those registers load the chain's last flop. In run 3 the other three chains
got nets of their own, and chain 3 still drove the shared net, read by seven
pins. Run 4, on the RTL with the new collars (26,685 cells and 5,679 flops
after synthesis), shows the same fault. A register-by-register comparison of the synthesized and the placed
netlists of run 2 names the tail buffer of chain 3 as the cause. The
stitching has to give every scan output a net of its own, cut from the
port's old driver. This is open, and until it is fixed the CI step
``equivalence-placed`` fails.

Run 3 also failed one floorplan target: 406 cells lie within the keep-out of
2.0 x 1.08 um around the macros, the first of them beside the current-block
register file. The early sign-off run on the placed DEF passed all 29
constraint items in every mode.

The placement checks were also seen to fail on a bad input. A scratch
placement of the engine was edited so that one macro lay on another and one
was moved outside the core, both unfixed, and a supply pin of one cell was
disconnected. Checked against constraints with unmatched names and missing
output delays, each of the four classes failed, and the check script named
the faults it found itself::

    illegal macro g_cur\[0\].u_cur.u_ram: outside the core area
    illegal macro g_full\[0\].u_avg.u_ram: overlaps g_full\[1\].u_full.u_ram
    unconnected supply _2483_/VDD

Not checked yet: timing after legalization and hold at the fast corner.
