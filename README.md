# Tungsten-MSB

Tungsten-MSB is the mesh-shader output staging buffer of one GPU geometry
cluster. Four shader write ports deliver 128-bit attribute words, the block
stores them in 64 KB of single-port SRAM spread over four identical slices,
and it releases whole meshlets in tag order to primitive assembly, 512 bits
per cycle. It is built on ASAP7 at 1.05 GHz in two levels: the top
`tungsten_msb` and the hardened partition `msb_slice`, placed four times.
The withdrawn 256x128 SRAM shape is replaced by pairs of `fakeram_256x64`
macros, 34 macros in all.

![Routed top level of run T18: four slices on the south edge, the band above them, ingress in the west column and the output stage in the east column, supply straps above M7 hidden](runs/tungsten_msb_routed.png)

## Release

Release 1.1 is commit 8aac099, tagged `v1.1`. One call of
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of that commit
rebuilt both levels, ended the release sign-off of each in SIGNOFF PASS
with nothing open and the locked limits checked (slice 30 checks, top 31),
passed every own check and the pin checks, built the hand-off package
and found its manifest equal to the committed one, 111 files, in
1 h 57 min (`runs/release_1.1.rst`). The figures below are those of the
release. Later commits add run records only.

Release 1.0 (commit cf14afc, tag `v1.0`, `runs/release_1.0.rst`) holds
the same RTL, constraints and layouts. Release 1.1 adds the top's
sign-off with slice views written from the slice's sign-off parasitics,
which raised the top's setup slack from +68.2 ps to +73.0 ps, the top's
timing views in the hand-off package, the testbench's header check on
every beat, and the records made since 1.0 (proofs, stuck-at fault
grading, DRC draws, the dense supply grid study of run T19, flat timing
on the sign-off parasitics).

## Targets and results

The table compares the specification's targets with the measured
results. The RTL is frozen at commit 5cccfae (`runs/rtl_freeze.rst`). The
layouts are slice run R9 and top run T18 (`runs/runs.csv`), built from the
flow of commit e3feef6, which later commits leave unchanged. A clean
checkout rebuilds both exactly. Sign-off figures come from the whole
`signoff run` of each level with `--record` in the working tree on the
tree of commit b2958fe (`runs/msb_slice_signoff.txt`,
`runs/tungsten_msb_signoff.txt`, figures in `runs/signoff.csv`), and
`make signoff` on a clean checkout of that commit gave the same figures
(`runs/clean_signoff.rst`, section 5). The release runs on commit 8aac099
gave the same figures (`runs/release_1.1.rst`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk`, slice, setup and hold | 952 ps, slack >= 0 | +209.0 ps setup, +6.6 ps hold (estimate) | slice sign-off, R9 |
| Clock `clk`, top, setup and hold | 952 ps, slack >= 0 | +73.0 ps setup, +8.2 ps hold (estimate) | top sign-off, T18, slice sign-off views |
| Flat timing across both levels | slack >= 0 | +74.1 ps setup (SS), +8.2 ps hold (FF) | `make flat-timing` on R9 and T18, sign-off parasitics |
| Placed timing, both levels | WNS >= -48 ps | 0 (+68.7 ps slice, +72.9 ps top) | runs P11 and T2 |
| Sustained meshlet rate | <= 210 cycles | 195 cycles (model: 193) | top sign-off bench, `test=workload` |
| Release latency | <= 7 cycles | 5 cycles on every uncontended beat | `make latency`, RTL assertion |
| Port-level bound, write to first beat | 11 to 20 cycles | 15 cycles | bench run `test=bound` |
| Idle power over full load | <= 15% | 2.4% of standard-cell power (estimate) | `make idle-power` on R9 and T18 |
| Static IR drop, slice | <= 1.0% | 0.36% VDD, 0.34% VSS (estimate) | slice sign-off, R9 |
| Static IR drop, top, bumps at 40 um | <= 2.0% | 1.74% VDD, 1.89% VSS (estimate) | top sign-off, T18 |
| Static IR drop, top, dense grid, bumps at 60 um | <= 2.0% | 1.76% VDD, 1.51% VSS (estimate) | variant sign-off, T19 |
| SLVT share of instances | <= 32% | 0.27% slice, 13.55% top, 6.14% whole block | `make vt-mix` on R9 and T18 |
| Partition utilization at start | 53% | 53.8% placed, 54.9% routed | runs P11 and R9 |
| Channels between partitions | <= 12 um | 6.53 um | Top Floorplan document, section 4 |
| Die, aspect | 2:1 | 523.26 x 261.63 um | top floorplan |
| Die area, top | <= 136,901 um2 | 136,900.5 um2 | top sign-off goal, T18 |
| Die area, slice | <= 15,948 um2 | 15,947.1 um2 | slice sign-off goal, R9 |
| Scan chains | <= 1,000 flops | slice 6 x 795, top 11 x 915, 1 x 913 and 1 x 53 | `make scan-shift-slice`, `make scan-shift-top` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF | `make check-shape` |
| Stuck-at test coverage, whole block | no target | 87.11% (46.88% without the chain test) | `make fault-grade-top` on R9 and T18 |
| Line and branch coverage | >= 90% | 100% and 100%, both levels | sign-off coverage check |
| Mutants caught, draws 1 and 2 | 26 of 30, 14 of 20 control | top 27 and 30 of 30, 20 and 19 of 20; slice 30 of 30, 17 of 20 | Test Plan, section 9 |
| Cells, slice, buffers and ties aside (planned 44,000) | 1.5 x planned | 10,860 | slice sign-off, size check |
| Cells, top's own, buffers and ties aside (planned 28,000) | 1.5 x planned | 30,868 | top sign-off, size check |

The requirements expect one meshlet per 240 cycles at a write queue depth
of 2. The RTL gives 195 cycles and the reference model 193 at every depth
from 2 to 6 (`runs/depth_rate.rst`, Design Specification, section 7), so
the two disagree with the requirements there. The design is held to the
limit of 210 cycles.

## Status

Both levels are routed to GDS from committed scripts. One command,
`make signoff`, rebuilds them from a clean checkout, runs the sign-off
command on each level, the project's own checks and the hand-off package,
and compares the package with its committed manifest.

Closed, with the record of each:

- Sign-off at both levels on the locked limits, die-area goals judged:
  slice run R9, SIGNOFF PASS with 29 checks (`runs/msb_slice_signoff.txt`);
  top run T18, SIGNOFF PASS with 30 checks
  (`runs/tungsten_msb_signoff.txt`). Both were whole runs with `--record`
  on the tree of commit b2958fe, and their figures are in
  `runs/signoff.csv`.
- The slice views with which the top is signed off are written from the
  slice's own sign-off parasitics (`make slice-signoff-views`, between the
  two sign-off runs), and read at most 1.2 ps more optimistic than the
  routed slice on those parasitics, against the view check's 5 ps. The
  top's layout is still built with views from the flow's extraction
  (`runs/view_check.rst`, section 3).
- `make signoff SIGNOFF_ARGS=--release` in one call from a clean
  checkout of commit 6999e25: both release sign-offs PASS with nothing
  open (slice 29 checks, top 30, setup +73.0 ps, hold +8.2 ps), every own
  check and pin check passed, in 3 h 21 min. The package's layouts,
  netlists, parasitics and constraints equalled the committed manifest;
  24 records and views changed since it was written differed, and the
  manifest was then written from that package and committed
  (`runs/clean_signoff.rst`, section 6).
- Release 1.1: `make signoff SIGNOFF_ARGS=--release` in one call from a
  clean checkout of commit 8aac099, both release sign-offs PASS with the
  locked limits checked, every own check and pin check passed, manifest
  equal, 111 files, in 1 h 57 min (`runs/release_1.1.rst`).
- `make signoff` in one call from a clean checkout, at commit b2958fe:
  both levels PASS, every own check and pin check passed, and the package
  differed from the committed manifest only in the seven files that the
  new views change, in 1 h 36 min (`runs/clean_signoff.rst`, section 5).
  Earlier, at commit 641b448:
  both levels PASS and every own check passed, in 2 h 30 min
  (`runs/clean_signoff.rst`).
  Release 1.0 repeated it with `--release` on commit cf14afc
  (`runs/release_1.0.rst`).
- The mutant survivors of the earlier runs: each has a check in the
  sign-off bench or the internal bench, or a proof (Test Plan, sections
  5.2, 5.3 and 9). Mutant 22 of the top's draw 1 is proved equivalent in
  function mode by two proofs, one of them its premise, which now closes
  by k-induction in 30 s (`make survivors`, 18 min, all passed). The
  mutant bars pass on both draws at both levels.
- Worst paths of each level and mode (`runs/worst_paths.rst`,
  `runs/worst_paths.txt`) and unique run names in `runs/runs.csv`.
- Hold cells by endpoint group and cause (`runs/hold_cells.rst`): scan
  chains ordered by clock net after the tree cut the top's hold cells from
  3,916 to 2,900 and each slice's from 1,983 to 1,361.
- Flat timing against the top's sign-off (`runs/flat_hold.rst`): flat
  timing counts the port budgets from the sign-off's reference registers
  and reads the sign-off parasitics of both levels. On R9 and T18 it gives
  +8.2 ps of hold at FF and +74.1 ps of setup at SS, within 1.1 ps of the
  top's sign-off.
- Vt mix of the routed netlists (`runs/vt_mix.txt`).
- Supply pitch (`runs/supply_pitch.rst`): the block needs bumps at 40 um
  or finer. The dense grid, M8 and M9 straps at 5.4 um, is a variant of
  the flow (`make top-grid-study`). Its layout, run T19, passed the whole
  sign-off with bumps at 60 um (drop 1.76% VDD, 1.51% VSS, setup
  +76.2 ps, hold +10.1 ps, `runs/tungsten_msb_grid_dense_signoff.txt`).
- DRC draws and their union coverage, with no marker in any draw
  (`runs/drc_coverage.rst`).
- Depth against rate (`runs/depth_rate.rst`). The reference model now
  counts the pop of the same cycle in the bank queue room, as the RTL
  does (Models document, rule R4), with the same rate at depths 2 to 6.
- Hand-off package (`make handoff`) with its committed manifest
  (`runs/handoff_manifest.txt`), pin-order scripts with pin tables and their
  check, and the Hand-off Notes.
- Stuck-at fault grading and scan patterns of the routed netlists: 77.85%
  fault coverage and 87.11% test coverage of the block with 2,896
  patterns, and every simulated pattern unloaded as expected
  (`runs/fault_coverage.rst`, Hand-off Notes, section 4.3).
- Timing views of the top in the package, written from the parasitics of
  the top's sign-off. The package step times them against the routed top,
  port bus by port bus at every corner, and they read at most 2.5 ps more
  optimistic, against a limit of 5 ps. The stand-alone SDC's reference
  registers arrive within 1.3 ps of those that sign-off chooses at each
  corner (`runs/view_check.rst`).

Open:

- The mutants that the internal bench or a proof answers still count as
  survivors in the sign-off command's check (top 10, 19 and 22, slice 93,
  94 and 102 in draw 1), since the sign-off bench sees only the
  ports and the command's own proof gives up after about a minute. The
  proof of mutant 22 holds with `scan_en` low only.
- The SRAM macros have typical timing views only, so every slack on a
  macro path, the slices' views, the power and the drop are estimates.
- The released top needs supply bumps at 40 um or finer. The dense grid
  of run T19 carries 60 um and is signed off, but it is a study: the
  package, the DRC draws and the other records are of run T18.
- The sign-off deck samples windows, and the draws together covered
  116 of the slice's 171 windows (21 draws) and 1,259 of the top's 1,431
  (26 draws, 88.0%), with no marker. The draws favour some windows, so
  further seeds add few in the slice and about 1% of the die a draw at the
  top (`runs/drc_coverage.rst`).
- Stuck-at patterns cover 87.11% of the block's testable faults, 46.88%
  without the faults credited to the chain test. The logic around the
  SRAMs (94,872 of 836,358 faults) needs a memory test, which the block
  does not have. There are no transition patterns, and only the first 16
  patterns of each level were simulated through the chains
  (`runs/fault_coverage.rst`).

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design and bench checks on both
levels, the slice flow through placement with its stage checks, the
equivalence proof of the stitched slice netlist, the bad-input cases of the
project's own checks, synthesis of the top, and the early constraint
checks of both levels. Other targets:

| Target | What it does |
|---|---|
| `make model` | Murphi ordering models (needs the `rumur` package) and the reference model's depth study |
| `make depth-rate` | Meshlet rate of the RTL at write queue depths 2 to 6 |
| `make latency` | Release latency test, which probes the issue register |
| `make slice-gds`, `make slice-views`, `make top-gds` | Slice to GDS, its views for the top's layout, top to GDS |
| `make slice-signoff-views` | The slice's timing views from the parasitics of its whole sign-off run, which the top's sign-off and the package take |
| `make top-power-config` | Feed points of the supply bumps, written into the top's sign-off configuration |
| `make top-ir-pitch PITCHES="60 80"` | Static drop of the top with its bumps at other pitches |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the own checks, the hand-off package and its manifest |
| `make handoff`, `make handoff-record` | Hand-off package of both levels, and its manifest written into `runs/` |
| `make top-views`, `make view-check-slice`, `make view-check-case` | Timing views of the top, the slice's views against the routed slice, and the view check on a wrong view |
| `make fault-grade-slice`, `make fault-grade-top`, `make fault-patterns-check`, `make dft-cases` | Stuck-at fault grading and scan patterns of the routed netlists, the patterns shifted through the chains in the simulator, and the bad-input cases |
| `make top-grid-study` | The top with the dense M8 and M9 grid (`TOP_GRID=dense`), signed off whole with bumps at 60 um |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-x`, `make idle-power`, `make flat-timing`, `make vt-mix`, `make check-shape` | The project's own scan, reset, power, flat timing, Vt mix and shape checks |
| `make check-pins-slice`, `make check-pins-top` | Routed pins against the committed pin tables |
| `make worst-paths`, `make hold-cells` | Worst paths and hold cells of the signed-off layouts |
| `make drc-draws-slice`, `make drc-draws-top`, `make drc-coverage` | Further draws of the sign-off deck and the windows that all draws covered |
| `make mutants`, `make internal-bench` | Bench, coverage and mutant checks of both levels, and the internal bench |
| `make survivors` | Internal bench and its cases, the proofs of the claimed-equivalent mutants and their wrong-property cases |

A stage is redone only when the content of its inputs changes: every make
call gives unchanged sources their recorded dates back
(`scripts/restamp.py`), and a netlist that synthesis writes unchanged keeps
its date.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys, SymbiYosys and the Yices
solver, OpenROAD and its static timer `sta`, KLayout, Python 3.11 and a
C++17 compiler. The fault grader installs the `python-sat` package from
PyPI into a virtual environment under `build/` on first use. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` and copied under `build/` without the
withdrawn shape at every build.

## Documents

The specification is in `doc/`: the design specification, the interface
specification, the floorplan and budget documents of both levels, the
reference and ordering models, the test plan, the design review, the
integration notes and the hand-off notes. Run records are in `runs/`, with
one table of runs in `runs/runs.csv` and the sign-off figures in
`runs/signoff.csv`.
