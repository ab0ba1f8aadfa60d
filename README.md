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
The routed top with its eight engines is in `doc/images/ibc_top.png`.

## Status

The engine (`ibc_engine`) is **signed off**: the whole sign-off gives SIGNOFF
PASS on its routed layout and the final RTL. The top (`ibc_top`), and so the
design as a whole, is **not signed off**. The top is routed to GDS with eight
engine instances and has had a whole sign-off run in the modes `func`,
`mbist` and `shift`, a second power and IR run under a whole March, and flat
timing with its engines in every mode at SS and FF (`runs/top_signoff.rst`).
These classes stay open, each in `signoff/pending` with its figure:

- setup at SS, -61 ps on 324 ends (west ports of rows 1 and 7, MBIST status
  into the AXI read data), and hold, -34 ps at FF on 60 ends;
- port registers up to 108 ps from the mean clock arrival, against 47 ps;
- one pin over the 320 ps slew limit;
- DRC: 54 M4 spacing markers where routed wires meet a bank's pins inside
  one engine, a spot that the engine's own sampled DRC did not cover, and
  48,586 V6 spacing markers in the top grid's stacked vias in the channels;
- static IR drop of the top, 7.4% VDD and 6.7% VSS against its 2% share, at
  the node where the check draws each engine's supply, with channel cells
  beside the engines at up to 4.8%, so the top's M8 and M9 straps are too
  narrow for the engines' 575 mW;
- 30 MBIST registers that the equivalence of the final netlist with the RTL
  leaves undecided, and 32 engine scan inputs that the layout's stitch rewires,
  which the sign-off configuration cannot list (a tool row; the scan flush
  stands in);
- the project's own checks that follow from these: the IR sum of both levels,
  flat timing (-109 ps setup at SS) and the top's macro keep-outs.

**RTL freeze** is declared at commit `d50550b`, with the engine outline of
220.32 x 110.16 um (2:1, 53.3% utilization) and the top die of
241.92 x 978.48 um (gaps of 10.8 um) that it gives. From here an RTL change
needs a reason from a report, a review or a failing test.

Figures come from commit `d50550b` (RTL, benches, flow) and the runs named in
each row; `runs/` has the records and `runs/signoff.csv` the recorded figures.

| target | limit | measured | run |
|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | bench workload runs, both levels |
| latency, header to result (cycles) | exactly 2,112 | 2,112 (engine 2,110) | top bench workload |
| MBIST run (cycles) | at most 3,000 | 2,584 | top bench mbist |
| engine cells at `COARSE_W` 16 | about 25,000 | 26,602 | engine sign-off, `synth_cells` |
| top cells (engines aside) | about 14,000 | 12,464 synthesized, 29,564 routed | `make synth LEVEL=ibc_top`, layout run 19 |
| engine outline | 2:1 at 53% | 220.3 x 110.2 um, 53.3% | engine layout (`runs/engine_layout.rst`) |
| top gaps | at most 12 um | 10.8 um, die 241.9 x 978.5 um | `scripts/check_floorplan.py`, layout run 19 |
| engine setup / hold, extracted | at least 0 | +30.0 ps SS / +8.3 ps FF | engine sign-off |
| top setup / hold, extracted | at least 0 | -61.4 ps SS / -34.5 ps FF (flat: -109.1 ps / -34.6 ps) | top sign-off run B, flat timing, layout run 19 |
| engine static IR drop | at most 1% | 0.69% VDD, 0.67% VSS (0.69%, 0.67% under MBIST) | engine sign-off, both workloads |
| top static IR drop | at most 2% | 7.4% VDD, 6.7% VSS, functional and MBIST workloads | top sign-off runs B and MBIST |
| SLVT share | at most 35% | 7.5% of 287,052 cells, both levels | `scripts/check_slvt.py`, routed netlists |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | `scripts/check_collars.py`, routed engine |
| scan chains | 32 pairs within 10% | 32 chains, 1,513 to 1,609 flops, 6.0%, flushed in simulation | `make scan-flush`, routed netlists |
| mutants caught | 26 of 30, 14 of 20 control | engine 28, 18; top 26, 18 | sign-off mutants |
| coverage, lines and branches | 90% | engine 99.7%, 99.6%; top 99.8%, 99.4% | sign-off coverage |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the own checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, synthesis of both levels,
the engine's flow through detailed placement with its message checks,
equivalence of the placed engine netlist and of the top netlist with the RTL,
`signoff run --early` on both levels and the floorplan check. It passed on a
clean clone with an empty HOME at commit `f02cacd` (11 steps, 24 minutes).

`make signoff` rebuilds every level from the checkout to GDS, runs the whole
sign-off on both levels, power and IR again under a whole MBIST run, and then
the project's own checks (`make project-checks`): final floorplans, collars,
scan chains traced and flushed in simulation, the SLVT share, the IR drop of
both levels together, a four-state simulation of both final netlists and flat
timing of the top with its engines in every mode at SS and FF. It is not part
of CI.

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
| `tb/`, `tests/` | testbenches, four-state and scan flush benches, generated cases and unit tests |
| `constraints/` | constraints of each level for the modes `func`, `mbist` and `shift` |
| `flow/`, `scripts/` | floorplan generators, layout settings and hooks, own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the programs of the flow |
