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

<img src="doc/images/ibc_top.png" width="160" alt="routed top">

The routed top (241.9 x 978.5 um) with its eight engines, `u_eng0` at the
south. The routed engine is in `doc/images/ibc_engine.png`, and the static drop
maps of both levels in `doc/images/`.

## Status

The engine (`ibc_engine`) is **signed off**: the whole sign-off gives SIGNOFF
PASS on its routed layout and the final RTL. The top (`ibc_top`), and so the
design as a whole, is **not signed off**. What stays open is listed below and
in `signoff/pending`, each with its figure.

- setup at SS, -36.8 ps on 156 west-port ends, where the 5% derate acts on
  about 650 ps of clock latency on both sides of each port path, and hold,
  -25.2 ps at SS, -11.1 ps at TT and -8.0 ps at FF, since the clock trim after
  routing moves the clocks after the last hold repair;
- port registers from the mean clock arrival, up to 55.9 ps at SS against
  47 ps (35 of 2,722 over), where layout run close 8 had passed at 38.6 ps;
- two pins over the slew limit (347 and 346 ps), on scan and MBIST nets that
  the router stretched around the clock root;
- flat timing of the top with its engines: -81.0 ps setup at SS, hold -26.0 ps
  at SS and -16.6 ps at FF;
- DRC of the final top layout was not run for time; on a layout with the same
  grid and engine views it passed;
- 30 MBIST count registers that the equivalence of the final netlist with the
  RTL leaves undecided (a proof too hard for the check; the project's own
  equivalence and random runs agree), and 32 engine scan inputs that the
  layout's stitch rewires, which the sign-off configuration cannot list (a
  tool row; the scan flush stands in).

Closed since the first full pass: the top's static IR drop (1.49% VDD, 1.67%
VSS against 2%, from 7.4% and 6.7%), the IR sum of both levels, the grid's
via spacing, the engine's M4 spacing fault at a bank's pins, the top's
keep-outs, and, on the layout before the final one, port skew.

**Release 1.0** is the hand-off of the design, flow and layouts at commit
`8f82469`, with the checks and documents that follow it up to the commit tagged `v1.0`.
It is **not signed off**: `signoff run --release` was not run, since its bars
admit nothing open, and the items above stay open.

Figures come from the layouts built at commit `8f82469` (RTL and flow), the
benches and checks at commit `0ddeffa`, and the runs named in each row; `runs/` has the records and `runs/signoff.csv` the recorded figures.
The RTL has been frozen since commit `d50550b`; the one change since, a second
register stage in the MBIST status pipeline (commit `7d3e531`), was called for
by the top's sign-off.

| target | limit | measured | run |
|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | bench `workload`, both levels |
| latency, header to result (cycles) | exactly 2,112 | 2,112 (engine 2,110) | top bench `workload` |
| MBIST run (cycles) | at most 3,000 | 2,584, also on the final netlists | top bench `mbist`, `make mbist-netlist` |
| engine outline | 2:1 at 53% | 220.3 x 110.2 um, 53.3% | engine layout 11 (`runs/engine_layout.rst`) |
| top die, gaps | at most 12 um | 241.9 x 978.5 um, gaps 10.8 um | `scripts/check_floorplan.py` on the routed top |
| engine setup / hold | at least 0 | +42.4 ps SS / +9.7 ps FF | engine sign-off |
| top setup / hold | at least 0 | -36.8 ps SS / -8.0 ps FF (hold -25.2 ps at SS) | top sign-off |
| flat setup / hold, both levels | at least 0 | -81.0 ps SS / -16.6 ps FF (hold -26.0 ps at SS) | `scripts/flat_timing.tcl`, all modes, SS and FF |
| port registers from the mean clock arrival | within 47 ps | 55.9 ps at SS, 35 of 2,722 over (close 8: 38.6 / 34.5 / 43.3 ps) | top sign-off `clocks` |
| slew | at most 320 ps | 2 pins over, 347 and 346 ps | top sign-off `electrical` |
| engine static IR drop | at most 1% | 0.69% VDD, 0.67% VSS, functional and MBIST | engine sign-off |
| top static IR drop | at most 2% | 1.49% VDD, 1.67% VSS, in both workloads | top sign-off, functional and MBIST |
| IR drop of both levels | at most 3% | 2.18% VDD, 2.34% VSS, both workloads | `scripts/check_ir_sum.py` |
| power | | engine 71.5 mW; top with engines 583.1 mW (583.8 mW under MBIST) | sign-off `power`, bench activity |
| SLVT share | at most 35% | 10.6% of 275,642 cells, both levels | `scripts/check_slvt.py`, routed netlists |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | `scripts/check_collars.py`, routed engine |
| SRAM read paths, functional mode | at least 0 | +668.0 ps setup, +39.9 ps hold at SS | engine sign-off (`runs/engine_signoff.rst`) |
| scan chains | 32 pairs within 10% | 32 chains, 1,514 to 1,607 flops, 5.8%, flushed in simulation | `make scan-flush`, routed netlists |
| mutants caught | 26 of 30, 14 of 20 control | engine 28, 18; top 26, 18 | sign-off `mutants` |
| coverage, lines and branches | 90% | engine 99.7%, 99.6%; top 99.8%, 99.4% | sign-off `coverage` |

### Cells

| level | estimate | synthesized | placed (sign-off `placed_cells`) |
|---|---|---|---|
| `ibc_engine` | about 25,000 | 26,602 | 31,301 |
| `ibc_top`, engines aside | about 14,000 | 12,695 | 25,234 |
| whole design, 80 SRAMs | about 214,000 | 225,511 | 275,642 |

The engine's layout added 4,699 cells to its synthesized netlist, and the
top's 12,539, in clock trees, hold and repair buffers, port buffers and the
other cells that sign-off counts as placed (the split by class for the top is
in `runs/top_clock_tree.rst`). The whole design comes to about 29% over the
estimate of 214,000, from the eight engines (each 26,602 synthesized against
about 25,000) and the cells that layout added at both levels.

## Hand-off

| item | where | built or checked by |
|---|---|---|
| top GDS with eight engine instances | `build/views/ibc_top/ibc_top.gds` | `make views` |
| engine abstract: LEF, Liberty at SS, TT and FF, GDS | `build/views/ibc_engine/` | `make views` (engine views by `make abstract`) |
| netlists, SPEF at each corner, SDC of each mode | `build/views/LEVEL/` | `make views`, read back by `scripts/check_views.py` |
| engine budgets | Niteroi-IBC integration notes, section Engine port budgets | `make engine-budgets` |
| pin order of both levels | integration notes, section Pin order; `doc/pin_order_*.csv` | `make pin-order` |
| MBIST register map | Niteroi-IBC interface, sections AXI4-Lite slave and MBIST | top bench, `make mbist-netlist` |
| IR results | integration notes, section Power | `make signoff` |

## Running

The test command, which `.ci/run` calls, is

    make ci

It runs the unit tests of the model and of the own checks, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, synthesis of both levels,
the engine's flow through detailed placement with its message checks,
equivalence of the placed engine netlist and of the top netlist with the RTL,
`signoff run --early` on both levels and the floorplan check. It passed on a clean clone with an empty HOME at commit `7f192b0` (11 steps, 26 minutes); the commits after it change only the README, records, the pending list and the verification record.

`make signoff` rebuilds every level from the checkout to GDS, runs the whole
sign-off on both levels, power and IR again under a whole MBIST run, and then
the project's own checks (`make project-checks`): final floorplans, collars,
scan chains traced and flushed in simulation, the SLVT share, the IR drop of
both levels together, a four-state simulation and the March of both final
netlists, and flat timing of the top with its engines in every mode at SS and
FF. It is not part of CI. `make views` builds the hand-off views.

The project needs the machine's `signoff` command (the project's sign-off,
of which only SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout, Python 3.11 with pytest, and the synthesis,
layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs each
step.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `ibc_pkg.sv`, `lib/` (SRAM, clock gate, synchronizer and collar wrappers), `engine/`, `top/` |
| `models/` | behavioural models of the three SRAM macros, with the kit's pin names |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | testbenches, four-state, scan flush and netlist MBIST benches, generated cases and unit tests |
| `constraints/` | constraints of each level for the modes `func`, `mbist` and `shift` |
| `flow/`, `scripts/` | floorplan generators, layout settings and hooks, own checks |
| `mk/` | make targets of the views, the clock latency check and the netlist simulations |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the programs of the flow |
