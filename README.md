# Tungsten-MSB

Tungsten-MSB is the mesh-shader output staging buffer of one GPU geometry
cluster. Four shader write ports deliver 128-bit attribute words, the block
stores them in 64 KB of single-port SRAM spread over four identical slices,
and it releases whole meshlets in tag order to primitive assembly, 512 bits
per cycle. It is built on ASAP7 at 1.05 GHz in two levels: the top
`tungsten_msb` and the hardened partition `msb_slice`, placed four times.
The withdrawn 256x128 SRAM shape is replaced by pairs of `fakeram_256x64`
macros, 34 macros in all.

![Routed top level of run T21: four slices on the south edge, the band above them, ingress in the west column and the output stage in the east column, supply straps above M7 hidden](runs/tungsten_msb_routed.png)

## Release

Release 1.3 is commit 474d028, tagged `v1.3`. One call of
`make signoff SIGNOFF_ARGS=--release` on a clean checkout of that commit,
on a machine with an empty build cache, rebuilt both levels, ended the
release sign-off of each in SIGNOFF PASS with nothing open and the locked
limits checked (slice 30 checks, top 31), passed every own check and the
pin checks, built the hand-off package and found its manifest equal to
the committed one, 117 files, in 1 h 34 min (`runs/release_1.3.rst`).
The figures below are those of the release. Later commits add run
records, documents and a build script's temporary file name only.

Release 1.3 has the RTL, layouts and package of release 1.2 (commit
79ceb21, tag `v1.2`) and a testbench whose `test=reset_clk` demands what
the Interface Specification, sections 5 and 6.1, guarantees for reads
around `rst_n`. Release 1.2 holds the top's RTL with the mends of its slot
allocator and APB block (`runs/rtl_freeze.rst`, section 4) and the top
laid out again as run T21 (`runs/top_relayout.rst`). The slice's RTL and
layout are those of release 1.1. Releases 1.1 (commit 8aac099, tag
`v1.1`) and 1.0 (commit cf14afc, tag `v1.0`) hold the RTL before the mend and the top of run T18.
The flow's ECO stage runs on every layout, and no ECO or metal-change
script of run T18 is left over.

## Targets and results

The table compares the specification's targets with the measured
results. The RTL was frozen at commit 5cccfae and changed since for the
reasons listed in `runs/rtl_freeze.rst`, section 4. The layouts are slice
run R9 and top run T21 (`runs/runs.csv`). A clean checkout rebuilds both
exactly. Sign-off figures come from `make signoff SIGNOFF_ARGS=--record`
in the working tree on the tree of commit 0daf576, which ran the whole
`signoff run` of each level (`runs/msb_slice_signoff.txt`,
`runs/tungsten_msb_signoff.txt`, figures in `runs/signoff.csv`) and the
own checks. The release runs on commits 79ceb21 and 474d028 gave the
same figures (`runs/release_1.2.rst`, `runs/release_1.3.rst`). Figures
that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk`, slice, setup and hold | 952 ps, slack >= 0 | +209.0 ps setup, +6.6 ps hold (estimate) | slice sign-off, R9 |
| Clock `clk`, top, setup and hold | 952 ps, slack >= 0 | +38.0 ps setup, +7.4 ps hold (estimate) | top sign-off, T21, slice sign-off views |
| Flat timing across both levels | slack >= 0 | +38.0 ps setup (SS), +7.4 ps hold (FF) | `make flat-timing` on R9 and T21, sign-off parasitics |
| Placed timing, both levels | WNS >= -48 ps | 0 (+68.7 ps slice, +72.9 ps top) | runs P11 and T2 |
| Sustained meshlet rate | <= 210 cycles | 195 cycles (model: 193) | top sign-off bench, `test=workload` |
| Release latency | <= 7 cycles | 5 cycles on every uncontended beat | `make latency`, RTL assertion |
| Port-level bound, write to first beat | 11 to 20 cycles | 15 cycles | bench run `test=bound` |
| Idle power over full load | <= 15% | 2.4% of standard-cell power (estimate) | `make idle-power` on R9 and T21 |
| Static IR drop, slice | <= 1.0% | 0.36% VDD, 0.34% VSS (estimate) | slice sign-off, R9 |
| Static IR drop, top, bumps at 40 um | <= 2.0% | 1.73% VDD, 1.89% VSS (estimate) | top sign-off, T21 |
| Static IR drop, top, dense grid, bumps at 60 um | <= 2.0% | 1.76% VDD, 1.51% VSS (estimate) | variant sign-off, T19 (layout of the RTL before the mend) |
| SLVT share of instances | <= 32% | 0.27% slice, 9.92% top, 4.60% whole block | `make vt-mix` on R9 and T21 |
| Partition utilization at start | 53% | 53.8% placed, 54.9% routed | runs P11 and R9 |
| Channels between partitions | <= 12 um | 6.53 um | Top Floorplan document, section 4 |
| Die, aspect | 2:1 | 523.26 x 261.63 um | top floorplan |
| Die area, top | <= 136,901 um2 | 136,900.5 um2 | top sign-off goal, T21 |
| Die area, slice | <= 15,948 um2 | 15,947.1 um2 | slice sign-off goal, R9 |
| Scan chains | <= 1,000 flops | slice 6 x 795, top 11 x 916, 1 x 909 and 1 x 68 | `make scan-shift-slice`, `make scan-shift-top` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF | `make check-shape` |
| Stuck-at test coverage, whole block | no target | 87.35% (46.86% without the chain test) | `make fault-grade-top` on R9 and T21 |
| Line and branch coverage | >= 90% | 100% and 100%, both levels | sign-off coverage check |
| Mutants caught, draws 1 and 2 | 26 of 30, 14 of 20 control | top 26 and 29 of 30, 20 and 19 of 20; slice 30 of 30, 17 of 20 | Test Plan, section 9 |
| Cells, slice, buffers and ties aside (planned 44,000) | 1.5 x planned | 10,860 | slice sign-off, size check |
| Cells, top's own, buffers and ties aside (planned 28,000) | 1.5 x planned | 30,920 | top sign-off, size check |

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

- The reset reads of `test=reset_clk` (Test Plan, sections 4 and 5.2):
  a read whose access phase begins with `rst_n` low or meets its fall
  within two `clk` periods must end in `pslverr` (20 reads), a value
  returned after a pulse must come from before it, or from after it when
  the pulse ended before the access phase (18 reads, from ten new
  offsets before the setup phase), and reads with `rst_n` low are
  repeated with `clk` stopped. The read in flight no longer demands
  `pslverr` where the specification leaves either outcome. Three new
  bad-input cases pass the earlier bench and fail this one. The mutant
  figures are unchanged, and top mutant 16 of draw 1, which only the
  over-strict read caught, is caught by the reads with `clk` stopped.
- The Hand-off Notes, section 5.1, allow `clk` to be stopped while
  `rst_n` is low, as the Interface Specification, section 6.1, describes
  (`pclk` must still run while `presetn` is low); the clk-stopped step of
  `test=reset_clk` exercises it.
- Release 1.3: `make signoff SIGNOFF_ARGS=--release` in one call from a
  clean checkout of commit 474d028, both release sign-offs PASS (slice 30,
  top 31 checks, figures equal to release 1.2), the new bench passed on
  the RTL and on both netlists of each level, every own check and pin
  check passed, manifest equal, 117 files, in 1 h 34 min
  (`runs/release_1.3.rst`).
- Four faults of the top's RTL, mended with a test each that failed
  before and passes after (`runs/rtl_freeze.rst`, section 4): a
  descriptor with a count above its field maximum is oversized
  (`test=violations`); the slot size and SLOTS cross into `clk` by a
  request and acknowledge and load at one edge (`test=reset_pclk`,
  `test=disable`, with `clk` at 952 ps and at 30 ns, and the assertion
  `a_slot_size_settled`); the read's holding register changes only for a
  request and never on a reset (`test=reset_clk` with the assertion
  `a_holding_stable`). The reference model and the bench's model take the
  same oversize rule.
- Sign-off at both levels on the locked limits, die-area goals judged:
  slice run R9, SIGNOFF PASS with 29 checks (`runs/msb_slice_signoff.txt`);
  top run T21, SIGNOFF PASS with 30 checks
  (`runs/tungsten_msb_signoff.txt`). Both were whole runs with `--record`
  from `make signoff` on the tree of commit 0daf576, and their figures are
  in `runs/signoff.csv`. The same call passed every own check and the pin
  checks. Its hand-off step failed the view check, whose own choice of
  reference register at TT lay 2.1 ps off against 2 ps. The check now
  holds the stand-alone SDC to the registers that sign-off chose (commit
  305c4ac), within 0.5 ps, and `make handoff` passes.
- Top run T21 (`runs/top_relayout.rst`): the layout of the mended RTL,
  with an ECO stage that restores `scan_en` tree buffers that repair had
  shrunk. Run T20, on an earlier form of the mend, failed `electrical` on
  the `scan_en` trunk and is not kept.
- The slice views with which the top is signed off are written from the
  slice's own sign-off parasitics (`make slice-signoff-views`, between the
  two sign-off runs), and read at most 1.2 ps more optimistic than the
  routed slice on those parasitics, against the view check's 5 ps. The
  top's layout is still built with views from the flow's extraction
  (`runs/view_check.rst`, section 3).
- Release 1.2: `make signoff SIGNOFF_ARGS=--release` in one call from a
  clean checkout of commit 79ceb21, both release sign-offs PASS with the
  locked limits checked (slice 30, top 31 checks, setup +38.0 ps, hold
  +7.4 ps), every own check and pin check passed, manifest equal, 115
  files, in 1 h 48 min (`runs/release_1.2.rst`).
- Before the mend, `make signoff` passed in one call from clean
  checkouts of commits 641b448, b2958fe and 6999e25, and with
  `--release` as releases 1.0 (commit cf14afc) and 1.1 (commit 8aac099),
  on the layout of run T18 (`runs/clean_signoff.rst`,
  `runs/release_1.0.rst`, `runs/release_1.1.rst`).
- The mutant survivors: each has a check in the sign-off bench or the
  internal bench, an RTL assertion, the four-state run, or a proof (Test
  Plan, sections 5.2, 5.3 and 9). The mutant bars pass on both draws at
  both levels.
- Worst paths of each level and mode on runs R9 and T21
  (`runs/worst_paths.rst`, `runs/worst_paths.txt`) and unique run names
  in `runs/runs.csv`. The top's worst setup path runs from an ingress
  port's head select to its address generator, 26 cells deep.
- Hold cells by endpoint group and cause (`runs/hold_cells.rst`): scan
  chains ordered by clock net after the tree cut the top's hold cells from
  3,916 to 2,900 (run T18) and each slice's from 1,983 to 1,361. Run T21
  holds 3,641 at the top, most of the rise in the scan group.
- Flat timing against the top's sign-off (`runs/flat_hold.rst`): flat
  timing counts the port budgets from the sign-off's reference registers
  and reads the sign-off parasitics of both levels. On R9 and T21 it gives
  +7.4 ps of hold at FF and +38.0 ps of setup at SS, the top's sign-off
  figures.
- Vt mix of the routed netlists (`runs/vt_mix.txt`).
- Supply pitch (`runs/supply_pitch.rst`): the block needs bumps at 40 um
  or finer. The dense grid, M8 and M9 straps at 5.4 um, is a variant of
  the flow (`make top-grid-study`). Its layout, run T19, passed the whole
  sign-off with bumps at 60 um (drop 1.76% VDD, 1.51% VSS, setup
  +76.2 ps, hold +10.1 ps, `runs/tungsten_msb_grid_dense_signoff.txt`).
- DRC draws and their union coverage on runs R9, T18 and T21, with no
  marker in any draw (`runs/drc_coverage.rst`).
- Depth against rate (`runs/depth_rate.rst`). The reference model now
  counts the pop of the same cycle in the bank queue room, as the RTL
  does (Models document, rule R4), with the same rate at depths 2 to 6.
- Hand-off package (`make handoff`) with its committed manifest
  (`runs/handoff_manifest.txt`), pin-order scripts with pin tables and their
  check, and the Hand-off Notes.
- Stuck-at fault grading and scan patterns of the routed netlists of runs
  R9 and T21: 78.11% fault coverage and 87.35% test coverage of the block
  with 2,823 patterns, and every simulated pattern unloaded as expected
  (`runs/fault_coverage.rst`, Hand-off Notes, section 4.3).
- Timing views of the top in the package, written from the parasitics of
  the top's sign-off. The package step times them against the routed top,
  port bus by port bus at every corner, and on run T21 they read at most
  4.8 ps more optimistic, against a limit of 5 ps. The stand-alone SDC's
  reference registers arrive within 0.5 ps on `clk` and 1.0 ps on `pclk`
  of those that sign-off chose at each corner (`runs/view_check.rst`).

Open:

- The mutants that the internal bench, an RTL assertion or a proof
  answers still count as survivors in the sign-off command's check (top
  7, 11, 19 and 22, slice 93, 94 and 102 in draw 1), since the sign-off
  bench sees only the ports and the command's own proof gives up after
  about a minute. The proof of mutant 22 holds with `scan_en` low only,
  and its power-on reset holds both pins until `pclk` has risen six times
  and `clk` six times after that, because its free clocks may stall.
- The faults of the holding register and of the slot size crossing are
  hazards of timing. Zero-delay runs show them only through the RTL
  assertions, not at the ports, so a run without assertions would miss
  them.
- A slot size answer given in the first `pclk` edge of a `presetn` reset
  carries the register's value from before the reset. It reaches `clk`
  while both domains are still in reset, and is ignored there, only if
  both pins stay low together for six edges of each clock as the
  Integration Notes require. Serving no request while `pclk` is in reset
  would remove that reliance, at the cost of a new layout.
- The SRAM macros have typical timing views only, so every slack on a
  macro path, the slices' views, the power and the drop are estimates.
- The top needs supply bumps at 40 um or finer. The dense grid of run T19
  carries 60 um and is signed off, but it is a study on the layout of run
  T18, before the mend.
- The sign-off deck samples windows. Six draws of the top of run T21
  checked 707 of its 1,431 windows, with no marker. The 26 draws of run
  T18 (1,259 windows) and the 21 draws of the slice (116 of 171 windows,
  still its layout) are in `runs/drc_coverage.rst`. A top draw takes
  about 36 minutes at 4 jobs.
- Stuck-at patterns cover 87.35% of the block's testable faults on run
  T21, 46.86% without the faults credited to the chain test. The logic
  around the SRAMs (94,917 of 840,684 faults) needs a memory test, which
  the block does not have. There are no transition patterns, and only the first 16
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
