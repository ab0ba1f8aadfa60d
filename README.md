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

![routed engine](doc/images/ibc_engine.png)

The routed engine (220.3 x 110.2 um): SRAM banks in bands from the input stage
at the west to the result stage at the east, with the arrays in the channels.

## Status

The engine (`ibc_engine`) is **signed off**: the whole sign-off gives SIGNOFF
PASS on its routed layout (`runs/engine_signoff.rst`). The top (`ibc_top`) and
so the design as a whole is **not signed off**. The top is routed to GDS with
eight engine instances, but its timing misses (setup -96 ps on west-port
enables, hold -20 ps at FF) and no whole sign-off has run on it; every open
item stands in `signoff/pending` with its reason. RTL freeze is not declared.
Figures come from commit `7d8e35e` and the runs named in each row.

| target | limit | measured | run |
|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | bench workload runs, both levels |
| latency, header to result (cycles) | exactly 2,112 | 2,112 (engine 2,110) | top bench workload |
| MBIST run (cycles) | at most 3,000 | 2,584 | top bench mbist |
| engine cells at `COARSE_W` 16 | about 25,000 | 26,602 | engine sign-off, `synth_cells` |
| top cells (engines aside) | about 14,000 | 13,498 | `make synth LEVEL=ibc_top` |
| engine outline | 2:1 at 53% | 220.3 x 110.2 um, 53.3% | engine layout (`runs/engine_layout.rst`) |
| top gaps | at most 12 um | 10.8 um, die 241.9 x 978.5 um | top layout (`runs/top_layout.rst`) |
| engine setup / hold, extracted | at least 0 | +30.0 ps SS / +8.3 ps FF | engine sign-off run 4 |
| top setup / hold, extracted | at least 0 | -96 ps SS / -20 ps FF | top layout run 14, timing checks only |
| engine static IR drop | at most 1% | 0.69% VDD, 0.67% VSS | engine sign-off run 4 |
| top static IR drop | at most 2% | not run | open |
| SLVT share | at most 35% | 11.2% (routed engine) | `scripts/check_slvt.py` |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | `scripts/check_collars.py`, routed engine |
| scan chains | 32 pairs within 10% | 32 chains, 1,514 to 1,607 flops, 5.8% | `scripts/check_scan_chains.py`, routed top |
| mutants caught | 26 of 30, 14 of 20 control | engine 28, 18; top 26, 19 | sign-off mutants |
| coverage, lines and branches | 90% | engine 99.7%, 99.6%; top 99.8%, 99.4% | sign-off coverage |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the own checks, `signoff run --only
lock,design,bench,mutants` on both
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
