# Niteroi-IBC

Niteroi-IBC is the intra block copy search subsystem of an eight-stream
screen-content encoder, in the ASAP7 kit at a core clock of 941 ps
(1.0625 GHz). Eight hardened search engines (`ibc_engine`, ten SRAM macros
each) stack in one column inside the top (`ibc_top`), which holds the edge
stations, the AXI4-Lite registers, the MBIST controller and the reset, clock
and scan structure. Each engine matches 16x16 luma blocks of one 1080p60
stream against the current CTU and the three to its left, with a coarse
search on 2x2-averaged samples and a fine refinement of four candidates, and
returns the two best block vectors 2,112 cycles after the block's header.

![engine after detailed placement](doc/images/ibc_engine.png)

The engine after detailed placement (run 6 of `runs/runs.csv`): SRAM banks
in bands from the input stage at the west to the result stage at the east.

## Status

The design is **not signed off**. Both levels are synthesized at full size,
the engine is placed on its designed floorplan, and both testbenches run on
the RTL. Routing, the full sign-off at both levels and RTL freeze are still
open. Figures below come from commit `COMMIT` unless a row says otherwise;
`signoff/pending` lists every open sign-off item with its reason.

| target | limit | measured | run |
|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | top and engine bench, workload runs |
| latency, header to result (cycles) | exactly 2,112 | 2,112 | top bench, workload |
| MBIST run (cycles) | at most 3,000 | 2,584 | top bench, mbist |
| engine cells at `COARSE_W` 16 | about 25,000 | 26,685 | `make synth LEVEL=ibc_engine` |
| top cells (engines aside) | about 14,000 | 13,498 | `make synth LEVEL=ibc_top` |
| engine outline | 2:1 at 53% | 216.0 x 108.0 um, 52.6% | engine placement, run 6 |
| top gaps | at most 12 um | 10.8 um (die 237.6 x 961.2 um) | top floorplan |
| engine setup slack, placed, SS | at least -47 ps | -27.9 ps | engine placement, run 6 |
| SLVT share | at most 35% | 6.3% (engine synthesis) | `scripts/check_slvt.py` |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | `scripts/check_collars.py` on the synthesized engine |
| scan chains | 32 pairs within 10% | engine 4 chains, 0.1% spread; top not stitched | `scripts/check_scan_chains.py` |
| IR drop | 3% per rail (engine 1%, top 2%) | not measured by sign-off yet | open |
| timing with extracted parasitics | setup and hold met at SS and FF | not routed yet | open |
| mutants caught | 26 of 30, 14 of 20 control | see `doc/verification.rst` | open |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench` on both
levels, synthesis of both levels, the engine's flow through detailed
placement with its message checks, equivalence of the placed engine netlist
and of the top netlist with the RTL, `signoff run --early` on both levels and
the floorplan check. `make signoff` rebuilds every level and runs the whole
sign-off; it is not part of CI.

The project needs the machine's `signoff` command (the project's sign-off,
of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, Python 3.11 with pytest, and the synthesis, layout, simulation and
equivalence programs named in [tools/README.rst](tools/README.rst), which
also says which program runs each step.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `ibc_pkg.sv`, `lib/` (SRAM, clock gate, synchronizer and collar wrappers), `engine/`, `top/` |
| `models/` | behavioural models of the three SRAM macros, with the kit's pin names |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | testbenches, four-state bench, generated cases and unit tests |
| `constraints/` | constraints of each level for the modes `func`, `mbist` and `shift` |
| `flow/`, `scripts/` | floorplan generators, layout settings and hooks, own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the programs of the flow |
