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

<img src="doc/images/ibc_top_eco2.png" width="160" alt="routed top">

The routed ECO 2 top (241.9 x 978.5 um) with its eight engines, `u_eng0` at
the south. The routed engine is in `doc/images/ibc_engine.png`, the release
1.1 top in `doc/images/ibc_top.png`, and the static drop maps of both levels
in `doc/images/`.

## Status

The design is **signed off** as release 1.3, commit `4d66fa4`: `make
signoff THREADS=12 SIGNOFF_FLAGS=--release` in a clean clone of that commit
with an empty HOME rebuilt every layout byte for byte (ECO 2 final DEF
`bc89c43041b5`) and gave SIGNOFF PASS with the release bars and the lock
compared at every level: the engine, the release 1.1 top, the ECO 1 top and
the ECO 2 top. Power and IR under a whole March passed for each, and the
project's own checks passed on all three tops (`make project-checks`, `make
eco-checks`). The record is `runs/release_1_3.rst`.

ECO 2 is the current top: the release 1.1 top with functional ECO 1 (the
per-stream error counts `ERROR_COUNT0` to `ERROR_COUNT7`) and functional ECO
2, laid out once on the routed top of ECO 1. ECO 2 makes the registers behind
core-domain addresses enter reset no earlier than the AXI slave holds their
transfers off (Niteroi-IBC interface, section Clocks and resets), and times
`scan_en` in shift against its 4 ns budget, with a port buffer and two delay
cells at the root of its trunk. The RTL and bench changes are
`eco/error_count.patch` and `eco/core_reset_hold.patch`, which make applies
in turn to a copy of the checkout, and the shift constraints of ECO 2 are
`constraints/ibc_top_eco2_shift.sdc`. `make eco` rebuilds release 1.1's top,
ECO 1 and ECO 2 in turn (method in the specification, sections Functional
ECO 1 and Functional ECO 2, figures in `runs/eco1.rst` and `runs/eco2.rst`).
The engines, their layout and their views are those of release 1.1.

The release 1.1 top and ECO 1, release 1.2, stay in the tree as the starts of
the ECOs, and `make signoff` still signs them off. Both accept a core-domain
transfer while the MBIST controller is in reset, and their shift constraints
hold `scan_en` at 1, so that no path from it is timed.

Open, with no limit missed:

- The engine's own sign-off holds `scan_en` at 1 in shift, since its layout
  and views are those of release 1.1. Timed from its pin with a minimum of 0,
  it misses hold on `scan_en` by 52.5 ps at SS and 37.5 ps at FF. Its
  `scan_en` paths are timed and closed from the top's port by flat timing
  alone.
- Sign-off DRC of a top draws 490 of its 2,450 windows a run. The ECO 2 top
  has two draws (the default seed in its sign-off, seed 2 alone after it,
  both clean), which cover 778 windows. Five draws on the release 1.1 top
  cover 1,361 windows and two on the ECO 1 top 779.
- The scan chains of the ECO tops spread 8.2% (limit 10%), against 5.8% at
  release 1.1, because only chains 28 to 30 take the registers of ECO 1.
- Mutants that no run sees: two of the engine's 30 and two of its 20 control
  mutants, four and two of the release 1.1 top's, four and two of the ECO 2
  top's (Niteroi-IBC verification, section Mutants, and `runs/eco2.rst`).
- Not checked by a bench run: an error or result of stream 0 in the last
  cycles before a core reset, a second core reset during a release, and core
  resets shorter than four cycles (design review, section Review of ECO 2).
- The engine's rtl check rests 46 of its 18,254 compare points on random
  cycles and proves the rest.

Releases: 1.0 is commit `c25ed00`, 1.1 commit `7f0b04e`, 1.2 (ECO 1)
commit `f9310a4`, 1.3 (ECO 2) commit `4d66fa4`; later commits that change
only documents and records keep its design. Earlier closed items are in
`runs/release_1_1.rst` and `runs/release_1_2.rst`. The RTL under `rtl/` is
locked as it stands at release 1.1, and the ECOs change only a patched copy.

Figures of the sign-off and project-check rows come from the clean `make
signoff` run of commit `4d66fa4` (`runs/release_1_3.rst`), which gave the
figures of the earlier builds of the same layouts: those of commit `daf8401`
for ECO 2 (`runs/eco2.rst`) and of commit `93c3695` for the release 1.1 top
and the engine (`runs/release_1_2.rst`). Rows that name another run come from
that run. `runs/signoff.csv` has the recorded figures.

| target | limit | release 1.1 top and engine | ECO 2 top | run |
|---|---|---|---|---|
| block interval (cycles) | at most 2,048 | 1,853 | 1,853 | bench `workload`, both levels |
| latency, header to result (cycles) | exactly 2,112 | 2,112 (engine 2,110) | 2,112 | top bench `workload` |
| MBIST run (cycles) | at most 3,000 | 2,584; at most 2,585 on the final netlists | 2,584; at most 2,585 on the final netlists | top bench `mbist`, `make mbist-netlist` |
| engine outline | 2:1 at 53% | 220.3 x 110.2 um, 53.3% | engines of release 1.1 | engine layout 11 (`runs/engine_layout.rst`) |
| top die, gaps | at most 12 um | 241.9 x 978.5 um, gaps 10.8 um | the same | `scripts/check_floorplan.py` on the routed top |
| engine setup / hold | at least 0 | +42.4 ps SS / +9.7 ps FF | engines of release 1.1 | engine sign-off |
| top setup / hold | at least 0 | +0.1 ps SS / +0.3 ps FF (hold +10.7 ps SS, +5.6 ps TT) | +0.2 ps SS / +3.4 ps FF (hold +11.9 ps SS, +6.6 ps TT) | top sign-off |
| flat setup / hold, both levels | at least 0 | +8.3 ps SS / +0.3 ps FF (hold +10.8 ps SS) | +10.9 ps SS / +2.6 ps FF (hold +12.1 ps SS) | `scripts/flat_timing.tcl`, all modes, SS and FF |
| `scan_en` in shift, both levels | at least 0 | not timed (held at 1) | setup +409.1 ps SS; hold within flat shift +2.6 ps FF; +64.4 ps at the pin of `u_eng0` | flat timing and the ECO's timing tables |
| port registers from the mean clock arrival | within 47 ps | 28.8 ps SS, 31.8 ps TT, 34.3 ps FF | 39.5 ps SS, 41.3 ps TT, 43.2 ps FF | top sign-off `clocks` |
| slew | at most 320 ps; clock pins 60 ps at TT | no pin over, worst 238.3 ps at SS; clock pins 55.9 ps | no pin over, worst 270.6 ps at SS; clock pins 56.8 ps | top sign-off `electrical`, `clocks` |
| DRC | no class beyond a stock block's | none, engine on 56 of 276 windows, top on 490 of 2,450 a draw (five draws, 1,361 windows) | none, on 490 of 2,450 windows a draw (two draws, 778 windows) | sign-off `drc` |
| engine static IR drop (estimate) | at most 1% | 0.69% VDD, 0.67% VSS, functional and MBIST | engines of release 1.1 | engine sign-off |
| top static IR drop (estimate) | at most 2% | 1.63% VDD, 1.67% VSS (MBIST 1.64%, 1.67%) | 1.63% VDD, 1.67% VSS (MBIST 1.64%, 1.67%) | top sign-off, functional and MBIST |
| IR drop of both levels (estimate) | at most 3% | 2.32% VDD, 2.34% VSS (MBIST 2.34%, 2.34%) | 2.32% VDD, 2.34% VSS (MBIST 2.34%, 2.34%) | `scripts/check_ir_sum.py` |
| power (estimate) |  | engine 71.5 mW (67.3 mW under MBIST); top with engines 583.4 mW (584.1 mW under MBIST) | top with engines 583.7 mW (584.4 mW under MBIST) | sign-off `power`, bench activity |
| SLVT share | at most 35% | 11.3% of 276,639 cells, both levels | 11.4% of 277,640 cells, both levels | `scripts/check_slvt.py`, routed netlists |
| collars | one gate on inputs, none on read data | pass, 10 of 10 macros | engines of release 1.1 | `scripts/check_collars.py`, routed engine |
| SRAM read paths, functional mode (estimate) | at least 0 | +668.0 ps setup, +39.9 ps hold at SS | engines of release 1.1 | engine sign-off (`runs/engine_signoff.rst`) |
| scan chains | 32 pairs within 10% | 32 chains, 1,514 to 1,607 flops, 5.8%, flushed in simulation in 4,113 shift cycles | 32 chains, 1,514 to 1,650 flops, 8.2%, flushed in 4,221 shift cycles | floorplan check and `make scan-flush`, routed netlists |
| mutants caught | 26 of 30, 14 of 20 control | engine 28, 18; top 26, 18 | top 26, 18 | sign-off `mutants` |
| coverage, lines and branches | 90% | engine 99.7%, 99.6%; top 99.8%, 99.4% | top 99.8%, 99.4% | sign-off `coverage` |

Estimates: the IR drop and power rows rest on the specified macro powers, and
at the top on each engine's current drawn at one node of its abstract; the
SRAM read paths rest on the typical-only SRAM views.

### Cells

| level | estimate | synthesized | placed (sign-off `placed_cells`) |
|---|---|---|---|
| `ibc_engine` | about 25,000 | 26,602 | 31,301 |
| `ibc_top`, engines aside | about 14,000 | 12,695 | 26,231 |
| whole design, 80 SRAMs | about 214,000 | 225,511 | 276,639 |
| ECO 2 top, engines aside | | 13,828 | 27,232 |
| whole design with the ECO 2 top | about 214,000 | 226,644 | 277,640 |

The engine's layout added 4,699 cells to its synthesized netlist, and the
top's 13,536, in clock trees, hold and repair buffers, port buffers and the
other cells that sign-off counts as placed. The whole design comes to about
29% over the estimate of 214,000, from the eight engines (each 26,602
synthesized against about 25,000) and the cells that layout added at both
levels.

## Hand-off

| item | where | built or checked by |
|---|---|---|
| top GDS with eight engine instances, ECO 2 | `build/views/eco2/ibc_top/ibc_top.gds` (release 1.1 top in `build/views/ibc_top/`, ECO 1 in `build/views/eco1/`) | `make views` |
| engine abstract: LEF, Liberty at SS, TT and FF, GDS | `build/views/ibc_engine/` | `make views` (engine views by `make abstract`) |
| netlists, SPEF at each corner, SDC of each mode | `build/views/ibc_engine/`, `build/views/eco2/ibc_top/` | `make views`, read back by `scripts/check_views.py` (all four views passed on the build of `daf8401`) |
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
function checks of the ECO 2 configuration on the copy with both ECO patches
(`make eco-function`), mutants included. It passed on a clean clone with an empty
HOME at commit `74e9006` (12 steps, 32 minutes with two steps at a time of two
threads each, beside layout and sign-off runs); the commits after it change
only documents and run records.

`make signoff` rebuilds every level from the checkout to GDS, then ECO 1 on
the rebuilt top and ECO 2 on the rebuilt ECO 1 top (`make eco`), runs the
whole sign-off of the engine, the release 1.1 top and both ECO tops, power
and IR again under a whole MBIST run, and then the project's own checks on
each top (`make project-checks`, `make eco-checks ECO=eco1|eco2`): final
floorplans, collars, scan chains traced and flushed in simulation, the SLVT
share, the IR drop of both levels together, a four-state simulation and the
March of the final netlists, and flat timing of the top with its engines in
every mode at SS and FF. It is not part of CI. `make views` builds the
hand-off views of both levels and of the ECO tops (`build/views/eco1`,
`build/views/eco2`).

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
