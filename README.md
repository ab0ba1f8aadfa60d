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

The design is **signed off** at release 1.2, commit `f9310a4`. One `make
signoff` run with the release bars, from a clean clone of commit `93c3695`,
rebuilt both levels of release 1.1 to GDS byte for byte, built functional ECO 1
on the rebuilt top, and gave SIGNOFF PASS for the engine (`ibc_engine`), the
release 1.1 top (`ibc_top`) and the ECO top (`ibc_top_eco1`, 33 checks
passed). Flat timing and every project check passed on both tops
(`runs/release_1_2.rst`). The engine's and the release 1.1 top's sign-off ran
once more in the same clone with the locked limits in place, since the first
runs had found none to compare with, and gave SIGNOFF PASS with 30 checks
each and the same figures.

Release 1.2 adds the per-stream error counts `ERROR_COUNT0` to
`ERROR_COUNT7` (Niteroi-IBC interface, section AXI4-Lite slave) as functional
ECO 1 on the routed top of release 1.1. The RTL and bench change is
`eco/error_count.patch`, `make eco` builds the ECO top from the rebuilt
release 1.1 database, and `signoff/ibc_top_eco1.toml` judges it (method in the
specification, section Functional ECO 1, figures in `runs/eco1.rst`). The
engines and their views are those of release 1.1, whose top stays signed off
beside the ECO top.

Open, with no limit missed:

- Sign-off DRC of the top draws 490 of its 2,450 windows a run. Five draws on
  the release 1.1 top (the default seed and seeds 2 to 5) cover 1,361
  distinct windows, and the other 1,089 have not been checked. Two draws on
  the ECO top (the default seed and seed 2) cover 779 windows.
- The scan chains of the ECO top spread 8.2% (limit 10%), against 5.8% at
  release 1.1, because only chains 28 to 30 take the new registers of the
  north channel.
- Mutants that no run sees: two of the engine's 30 and two of its 20 control
  mutants, four and two of the top's, three and two of the ECO top's
  (Niteroi-IBC verification, section Mutants).
- The engine's rtl check rests 46 of its 18,254 compare points on random
  cycles and proves the rest.

Closed for release 1.1, each at its cause (records in `runs/top_eco.rst`,
`runs/top_clock_tree.rst` and `runs/top_equivalence.rst`):

- Top setup and hold. The misses of release 1.0 were hold padding sized
  before the clock trim moved the clocks, and port paths that the trim timed
  from the wrong reference register. A timing ECO after the trim now sets the
  padding end by end on extracted wires, in every mode at SS, TT and FF, and
  fails the layout when it does not converge.
- Port skew. The trim times every group at SS, TT and FF, steps finer than
  one buffer, judges each port register against the 47 ps window, and fails
  the layout when a group stays outside.
- Flat timing. The top's groups meet the engines' mean register arrival
  from the engine's sign-off instead of the midpoint of its views, which lay
  58 ps earlier, so one reference serves both levels.
- The two slew pins, repaired by the ECO on release 1.0's layout, and absent
  from this one.
- Equivalence. The sign-off configuration holds the engine scan inputs in
  the functional comparison, so equiv and rtl pass. With those inputs held,
  the rtl check proves all 4,010 registers of the top, the 30 MBIST count
  registers included, which it had left undecided beside the differences at
  the engine scan inputs.

**Release 1.1** is commit `7f0b04e` (release 1.0 is commit `c25ed00`). Its layouts are those that the
clean run rebuilt: the engine's final DEF (sha256 `20e3d01db962`) is that of
release 1.0, and the top's (`6c4def8332f1`) is that of the flow at commit
`63e5d42`, since no layout input has changed after it. Sign-off DRC of the top
ran on 490 of its 2,450 windows with the default seed, and on another draw of
490 with `--seed 2`, and found no marker outside the rule classes that stock
blocks break too. Seeds 3, 4 and 5 on the same layout were clean as well, and
the five draws cover 1,361 distinct windows of the 2,450 (`make drc-windows`).

Figures come from the clean `make signoff` run of commit `93c3695` and the
`make views` run that followed it in the same clone, except where a row names
another run (`runs/release_1_2.rst`). The release 1.1 top's figures of that run
equal those of release 1.1, since its layout is the same byte for byte.
`runs/` has the records and `runs/signoff.csv` the recorded figures. The RTL
has been frozen since commit `d50550b`, with one change since, a second
register stage in the MBIST status pipeline (commit `7d3e531`), called for by
the top's sign-off, and it is locked as it stands at release 1.1. ECO 1
changes only a patched copy.

| target | limit | measured, release 1.1 top | ECO 1 top | run |
|---|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | 1,853 | bench `workload`, both levels |
| latency, header to result (cycles) | exactly 2,112 | 2,112 (engine 2,110) | 2,112 | top bench `workload` |
| MBIST run (cycles) | at most 3,000 | 2,584; at most 2,585 on the final netlists | 2,584; at most 2,585 on the final netlists | top bench `mbist`, `make mbist-netlist` |
| engine outline | 2:1 at 53% | 220.3 x 110.2 um, 53.3% | engines of release 1.1 | engine layout 11 (`runs/engine_layout.rst`) |
| top die, gaps | at most 12 um | 241.9 x 978.5 um, gaps 10.8 um | the same | `scripts/check_floorplan.py` on the routed top |
| engine setup / hold | at least 0 | +42.4 ps SS / +9.7 ps FF | engines of release 1.1 | engine sign-off |
| top setup / hold | at least 0 | +0.1 ps SS / +0.3 ps FF (hold +10.7 ps SS, +5.6 ps TT) | +0.3 ps SS / +0.3 ps FF (hold +10.7 ps SS, +5.6 ps TT) | top sign-off |
| flat setup / hold, both levels | at least 0 | +8.3 ps SS / +0.3 ps FF (hold +10.8 ps SS) | +11.0 ps SS / +0.3 ps FF (hold +10.8 ps SS) | `scripts/flat_timing.tcl`, all modes, SS and FF |
| port registers from the mean clock arrival | within 47 ps | 28.8 ps SS, 31.8 ps TT, 34.3 ps FF | 39.7 ps SS, 41.4 ps TT, 43.3 ps FF | top sign-off `clocks` |
| slew | at most 320 ps; clock pins 60 ps at TT | no pin over, worst 238.3 ps at SS; clock pins 55.9 ps | no pin over, worst 270.6 ps at SS; clock pins 56.8 ps | top sign-off `electrical`, `clocks` |
| DRC | no class beyond a stock block's | none, engine on 56 of 276 windows, top on 490 of 2,450 a draw (five draws, 1,361 windows) | none, on 490 of 2,450 windows a draw (two draws, 779 windows) | sign-off `drc` |
| engine static IR drop | at most 1% | 0.69% VDD, 0.67% VSS, functional and MBIST | engines of release 1.1 | engine sign-off |
| top static IR drop | at most 2% | 1.63% VDD, 1.67% VSS (MBIST 1.64%, 1.67%) | 1.63% VDD, 1.67% VSS (MBIST 1.64%, 1.67%) | top sign-off, functional and MBIST |
| IR drop of both levels | at most 3% | 2.32% VDD, 2.34% VSS (MBIST 2.34%, 2.34%) | 2.32% VDD, 2.34% VSS (MBIST 2.34%, 2.34%) | `scripts/check_ir_sum.py` |
| power |  | engine 71.5 mW (67.3 mW under MBIST); top with engines 583.4 mW (584.1 mW under MBIST) | top with engines 583.7 mW (584.4 mW under MBIST) | sign-off `power`, bench activity |
| SLVT share | at most 35% | 11.3% of 276,639 cells, both levels | 11.4% of 277,610 cells, both levels | `scripts/check_slvt.py`, routed netlists |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | engines of release 1.1 | `scripts/check_collars.py`, routed engine |
| SRAM read paths, functional mode | at least 0 | +668.0 ps setup, +39.9 ps hold at SS | engines of release 1.1 | engine sign-off (`runs/engine_signoff.rst`) |
| scan chains | 32 pairs within 10% | 32 chains, 1,514 to 1,607 flops, 5.8%, flushed in simulation in 4,113 shift cycles | 32 chains, 1,514 to 1,650 flops, 8.2%, flushed in 4,221 shift cycles | floorplan check and `make scan-flush`, routed netlists |
| mutants caught | 26 of 30, 14 of 20 control | engine 28, 18; top 26, 18 | top 27, 18 | sign-off `mutants` |
| coverage, lines and branches | 90% | engine 99.7%, 99.6%; top 99.8%, 99.4% | top 99.8%, 99.4% | sign-off `coverage` |

### Cells

| level | estimate | synthesized | placed (sign-off `placed_cells`) |
|---|---|---|---|---|
| `ibc_engine` | about 25,000 | 26,602 | 31,301 |
| `ibc_top`, engines aside | about 14,000 | 12,695 | 26,231 |
| whole design, 80 SRAMs | about 214,000 | 225,511 | 276,639 |

The engine's layout added 4,699 cells to its synthesized netlist, and the
top's 13,536, in clock trees, hold and repair buffers, port buffers and the
other cells that sign-off counts as placed. The whole design comes to about
29% over the estimate of 214,000, from the eight engines (each 26,602
synthesized against about 25,000) and the cells that layout added at both
levels.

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
`signoff run --early` on both levels and the floorplan check, and the same
function checks of the ECO configuration on the patched copy (`make
eco-function`), mutants included. It passed on a clean clone with an empty
HOME at commit `f9310a4`, release 1.2 (12 steps, 18 minutes with three steps
at a time, of which the ECO's function checks took 17); the commits after it
change only documents, run records and this line.

`make signoff` rebuilds every level from the checkout to GDS, then ECO 1 on
the rebuilt top (`make eco`), runs the whole sign-off of the engine, the top
and the ECO top, power and IR again under a whole MBIST run, and then the
project's own checks on both tops (`make project-checks`, `make eco-checks`): final floorplans, collars,
scan chains traced and flushed in simulation, the SLVT share, the IR drop of
both levels together, a four-state simulation and the March of both final
netlists, and flat timing of the top with its engines in every mode at SS and
FF. It is not part of CI. `make views` builds the hand-off views of both
levels and of the ECO top (`build/views/eco1`).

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
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the programs of the flow |
