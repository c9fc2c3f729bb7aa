# Tungsten-MSB

Tungsten-MSB is the mesh-shader output staging buffer of one GPU geometry
cluster. Four shader write ports deliver 128-bit attribute words, the block
stores them in 64 KB of single-port SRAM spread over four identical slices,
and it releases whole meshlets in tag order to primitive assembly, 512 bits
per cycle. It is built on ASAP7 at 1.05 GHz in two levels: the top
`tungsten_msb` and the hardened partition `msb_slice`, placed four times.
The withdrawn 256x128 SRAM shape is replaced by pairs of `fakeram_256x64`
macros, 34 macros in all.

![Placed top level: four slices on the south edge, the band above them, ingress in the west column and the output stage in the east column](runs/tungsten_msb_placed.png)

## Targets and results

The table compares the specification's targets with the measured
results. Runs are named as in `runs/runs.csv`, or by the sign-off run that
gave the figure. The RTL is frozen at commit 5cccfae (`runs/rtl_freeze.rst`),
and the sign-off figures come from the tree of commit a64f7f1 (slice) and
498221e (top). Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock `clk`, slice, setup and hold | 952 ps, slack >= 0 | +157.9 ps setup, +6.2 ps hold (estimate) | slice sign-off, all corners and modes |
| Clock `clk`, top, setup and hold | 952 ps, slack >= 0 | +34.4 ps setup, +7.1 ps hold (estimate) | top sign-off, slack check |
| Flat timing across both levels | slack >= 0 | +21.1 ps setup (SS), +5.6 ps hold (FF) | `make flat-timing`, routed netlists |
| Placed timing, both levels | WNS >= -48 ps | 0 (+68.7 ps slice, +72.9 ps top) | runs P11 and T2 |
| Sustained meshlet rate | <= 210 cycles | 195 cycles (model: 193) | bench run `test=workload` |
| Release latency | <= 7 cycles | 5 cycles on every uncontended beat | `make latency`, RTL assertion |
| Port-level bound, write to first beat | 11 to 20 cycles | 15 cycles | bench run `test=bound` |
| Idle power over full load | <= 15% | 3.1% (estimate, no parasitics) | `make idle-power`, routed netlists |
| Static IR drop, slice | <= 1.0% | 0.30% | slice sign-off |
| Static IR drop, top | <= 2.0% | 7.5% at the release-order table macro | top sign-off, ir check (open) |
| SLVT share of instances | <= 32% | 0.3% slice, 5.4% top | synthesis cell mix |
| Partition utilization at start | 53% | 53.8% placed, 55.5% routed | run P11, slice sign-off |
| Channels between partitions | <= 12 um | 6.53 um | Top Floorplan document, section 4 |
| Die | 2:1 | 523.26 x 261.63 um, 136,900 um2 | top placement |
| Scan chains | <= 1,000 flops | slice 6 x 795, top 12 x 915 and 1 x 53 | `make scan-shift-slice`, `make scan-shift-top` |
| Withdrawn 256x128 shape | absent | absent from every netlist and DEF | `make check-shape` |
| Line and branch coverage | >= 90% | 100% and 100%, both levels | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 control | top 27 and 19, slice 30 and 16 | sign-off mutants check |
| Cells, slice (planned 44,000 ceiling) | 1.5 x planned | 10,867 | slice sign-off, size check |
| Cells, top's own (planned 28,000) | 1.5 x planned | about 31,000 | top sign-off, size check |

## Status

The slice `msb_slice` is signed off: the sign-off command gave SIGNOFF
PASS on its routed layout (tree of commit a64f7f1, figures recorded in
`runs/signoff.csv`, report excerpt in `runs/msb_slice_signoff.txt`).

The top `tungsten_msb` is routed to GDS from committed scripts but is not
signed off. Its first whole sign-off run (tree of commit 498221e) passed
lock, size, structure, design, bench, coverage, equivalence, RTL
equivalence, mutants, placement, grid, LVS, macros, parasitics,
electrical, slack (48 of 48 items, every mode and corner), corners and
power, and failed gatesim, crossings and DRC. Its IR, routing, clock,
constraint and levels checks had not finished when these figures were
taken. A run of the layout checks alone passed placement, macros, grid,
routing and power and failed IR. The open items stand in `signoff/pending`
with their figures:

- gatesim: a slice assertion fired from random start states before reset.
  The slice assertions now also wait for the slice's reset pin, a change to
  assertions alone after the RTL freeze, and the run is not yet repeated.
  The slice's own sign-off predates this change.
- crossings: the top's crossings were unlisted. Each now has an entry with
  its reason, and the run is not yet repeated.
- drc: 24 M4 spacing markers on the south edge below `u_slice1`.
- ir: 7.5% static drop at the release-order table macro against 2.0%.

The project's own checks pass: scan shift through every chain of both
routed levels, the four-state reset simulation, flat timing across both
levels, idle power and the withdrawn shape check. `make signoff` was not
run end to end from a clean checkout in this state.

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
| `make slice-gds`, `make top-place` | Slice to GDS, top through detailed placement |
| `make scan-shift-slice`, `make scan-shift-top`, `make reset-x`, `make idle-power` | The project's own scan, reset and power checks |
| `make mutants` | Bench, coverage and mutant checks of both levels |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, Yosys, OpenROAD, KLayout and Python 3.11.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and copied
under `build/` without the withdrawn shape at every build.

## Documents

The specification is in `doc/`: the design specification, the interface
specification, the floorplan and budget documents of both levels, the
reference and ordering models, the test plan, the design review and the
integration notes. Run records are in `runs/`, with one table of runs in
`runs/runs.csv`.
