# Tungsten-MSB

Tungsten-MSB is the mesh-shader output staging buffer of one GPU geometry
cluster. Four shader write ports deliver 128-bit attribute words, the block
stores them in 64 KB of single-port SRAM spread over four identical slices,
and it releases whole meshlets in tag order to primitive assembly, 512 bits
per cycle. It is built on ASAP7 at 1.05 GHz in two levels: the top
`tungsten_msb` and the hardened partition `msb_slice`, placed four times.
The withdrawn 256x128 SRAM shape is replaced by pairs of `fakeram_256x64`
macros, 34 macros in all.

![Routed top level: four slices on the south edge, the band above them, ingress in the west column and the output stage in the east column, supply straps above M7 hidden](runs/tungsten_msb_routed.png)

## Targets and results

The table compares the specification's targets with the measured
results. Runs are named as in `runs/runs.csv`, or by the sign-off run that
gave the figure. The RTL is frozen at commit 5cccfae (`runs/rtl_freeze.rst`).
The slice figures come from its whole sign-off run on the tree of commit
048dbaa and the top figures from its whole run on the tree of commit
91d991d (run T15). Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk`, slice, setup and hold | 952 ps, slack >= 0 | +209.0 ps setup, +7.2 ps hold (estimate) | slice sign-off, all corners and modes |
| Clock `clk`, top, setup and hold | 952 ps, slack >= 0 | +53.7 ps setup, +6.8 ps hold (estimate) | top sign-off, all corners and modes |
| Flat timing across both levels | slack >= 0 | +35.1 ps setup (SS), +0.3 ps hold (SS), +1.2 ps hold (FF) | `make flat-timing`, routed netlists and SPEF |
| Placed timing, both levels | WNS >= -48 ps | 0 (+68.7 ps slice, +72.9 ps top) | runs P11 and T2 |
| Sustained meshlet rate | <= 210 cycles | 195 cycles (model: 193) | bench run `test=workload` |
| Release latency | <= 7 cycles | 5 cycles on every uncontended beat | `make latency`, RTL assertion |
| Port-level bound, write to first beat | 11 to 20 cycles | 15 cycles | bench run `test=bound` |
| Idle power over full load | <= 15% | 2.3% of standard-cell power (estimate) | `make idle-power`, routed netlists and SPEF |
| Static IR drop, slice | <= 1.0% | 0.36% VDD, 0.34% VSS | slice sign-off |
| Static IR drop, top | <= 2.0% | 1.73% VDD, 1.89% VSS (estimate) | top sign-off, run T15 |
| SLVT share of instances | <= 32% | 0.3% slice, 5.4% top | synthesis cell mix |
| Partition utilization at start | 53% | 53.8% placed, 55.1% routed | run P11, slice sign-off |
| Channels between partitions | <= 12 um | 6.53 um | Top Floorplan document, section 4 |
| Die | 2:1 | 523.26 x 261.63 um, 136,900 um2 | top placement |
| Scan chains | <= 1,000 flops | slice 6 x 795, top 12 x 915 and 1 x 53 | `make scan-shift-slice`, `make scan-shift-top` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF | `make check-shape` |
| Line and branch coverage | >= 90% | 100% and 100%, both levels | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 19, slice 30 and 16 | sign-off mutants check |
| Cells, slice (planned 44,000 ceiling) | 1.5 x planned | 10,867 | slice sign-off, size check |
| Cells, top's own (planned 28,000) | 1.5 x planned | about 31,000 | top sign-off, size check |

## Status

Both levels are routed to GDS from committed scripts, and one command,
`make signoff`, rebuilds them from a clean checkout and runs the sign-off
command and the project's own checks.

The slice `msb_slice` is signed off: SIGNOFF PASS, 27 checks, on the
tree of commit 048dbaa (`runs/msb_slice_signoff.txt`, figures in
`runs/signoff.csv`).

The top `tungsten_msb` is signed off: SIGNOFF PASS, 30 checks, on run
T15 and the tree of commit 91d991d (`runs/tungsten_msb_signoff.txt`),
with its figures within 2% of those recorded in `runs/signoff.csv` by
the run before it. That earlier run on the same layout had passed every
check but for four pending rows that nothing failed under any longer,
which were then removed. The runs from the first route to run T15 are
recorded in `runs/top_routed.rst`.

The project's own checks pass on the routed netlists of run T15 and
slice run R8: scan shift through all 37 top chains and 6 slice chains,
the four-state reset simulation, flat timing across both levels (the
worst hold, +0.3 ps at SS, lies inside the top), idle power at 2.3% of
full load, the release latency of 5 cycles, and the withdrawn shape
check. A clean checkout rebuilt both layouts identical to the ones
signed off.

No item stands in a pending list. Open points are listed below.

- `make signoff` has not been run end to end from a clean checkout in
  one call. Its layout stage, and the project's own checks on that build,
  were run from a clean clone, and the two sign-off runs were made in the
  working tree on the same layouts.
- The top's drop is 1.89% on VSS against a limit of 2.0% and rests on the
  typical-only SRAM views and on the slices' own power.
- The sign-off deck samples windows: 287 of the top's 1,431 and 36 of
  the slice's 171. A second draw (`--seed 2`) at each level was clean as
  well.
- The surviving mutants are traced in the Test Plan, section 9.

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
| `make latency` | Release latency test, which probes the issue register |
| `make slice-gds`, `make slice-views`, `make top-gds` | Slice to GDS, its views for the top, top to GDS |
| `make top-power-config` | Feed points of the supply bumps, written into the top's sign-off configuration |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-x`, `make idle-power`, `make flat-timing` | The project's own scan, reset, power and flat timing checks |
| `make mutants` | Bench, coverage and mutant checks of both levels |

A stage is redone only when the content of its inputs changes: every make
call gives unchanged sources their recorded dates back
(`scripts/restamp.py`), and a netlist that synthesis writes unchanged keeps
its date.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys, OpenROAD and its static timer
`sta`, KLayout and Python 3.11.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied
under `build/` without the withdrawn shape at every build.

## Documents

The specification is in `doc/`: the design specification, the interface
specification, the floorplan and budget documents of both levels, the
reference and ordering models, the test plan, the design review and the
integration notes. Run records are in `runs/`, with one table of runs in
`runs/runs.csv`.
