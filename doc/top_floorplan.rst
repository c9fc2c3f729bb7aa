.. ----------------------------------------------------------------------------
.. top_floorplan.rst : top-level floorplan and its derivation
.. ----------------------------------------------------------------------------

=========================================
Tungsten-MSB Top-Level Floorplan
=========================================

1 Floorplan
===========

The top level ``tungsten_msb`` is a 2:1 rectangle. The four copies of
``msb_slice`` stand in one row along the south edge, ``u_slice0`` at the
west, with narrow channels between them. A band above the row carries the
broadcast write buses, the read request, the read returns and the
acknowledges, and holds no macro. The west column holds the ingress ports
and the address generators beside the shader write pins. The two
``fakeram7_128x64`` macros stand at the north end of the east column, the
scoreboard, release engine and return register are drawn to the east end
of the band, and the output stage fills the east column below the macros.
The APB block sits at the north edge.

The floorplan script finds every object by query and computes every size
from the slice abstract and the netlist, so the outline follows the slice
without an edit. The figures of the placed slice in use are given below.
Every figure here rests on the slice abstract and on the typical-only
macro views, so it is an estimate.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Slice outline                   84.618 x 188.460 um
Die                             523.260 x 261.630 um
Core                            521.100 x 259.470 um, 1.08 um inside
Band height                     67.77 um
Channels                        6.534 um
West and east columns           81.432 um and 81.594 um
Utilization after placement     53.2%
==============================  ==========================================

Utilization counts the standard cells, taps, macros and slices over the
core.

2 Band Track Count
==================

The band is the only path between east and west. The slices block M1 to
M6 over their whole outline, and the top's M7 runs north and south, so
every net that crosses the line between two slices runs through the band
on M2, M4 or M6.

2.1 Slice nets at each cut
--------------------------

The write buses leave the crossbar at the west end of the band and reach
every slice. The read request leaves the release engine at the east end
and also reaches every slice. The read data and acknowledges go from each
slice to the return register and the scoreboard at the east end, and each
slice's bus valids and credits run to and from the crossbar. The script
counts these nets at each cut from the netlist, as listed below.

==================  =====  =====  =====
Nets                Cut 1  Cut 2  Cut 3
==================  =====  =====  =====
Write bus bits      568    568    568
Valids and credits  24     16     8
Read request        11     11     11
Read returns        129    258    387
Acknowledges        20     40     60
Total               752    893    1,034
==================  =====  =====  =====

Cut k lies between ``u_slice<k-1>`` and ``u_slice<k>``. With the return
register at the east end, the busiest cut for the slice nets alone is cut
3, not the middle one.

2.2 All nets at each cut
------------------------

The top's own units cross the band too. The slot allocator stays at the
west end beside the address generators, since it feeds them about 1,500
bits of tag map and slot fields, and it writes both east macros and
serves the release engine across the band. The first placement, in a band
sized for 1,034 nets, counted the nets whose pins lie on both sides of
each cut after detailed placement, as follows.

==================  =====  =====  =====
Nets                Cut 1  Cut 2  Cut 3
==================  =====  =====  =====
Touching a slice    671    672    571
All                 1,400  1,434  1,183
==================  =====  =====  =====

Repair buffers split many slice nets, and a piece that ends short of a cut
is not counted there, so fewer nets touch a slice than the netlist count
gives. The band is sized for 1,434 nets, the most at one cut. The setting
``band_placed_nets`` holds this count, and the script takes it when it is
above the slice count.

2.3 Height
----------

The band may give at most 60% of its M4 and M6 tracks to these nets. The
M6 straps of the grid take two straps of 0.288 um, their spacing of
0.096 um and one track on each side, 0.8 um in every 10.8 um. The tracks
per micron of band height are given below.

=====  ==========  ==============  ============
Layer  Pitch (um)  Straps          Tracks per um
=====  ==========  ==============  ============
M4     0.048       none            20.83
M6     0.064       7.4% blocked    14.47
Sum                                35.30
=====  ==========  ==============  ============

At 60% the band carries 21.18 nets per micron of height, so 1,434 nets
need 67.70 um. After rounding to rows the band is 67.77 um tall and
holds 1,435 nets.

3 Die Size
==========

The core height stacks the strip under the slices, the slice row and the
band, and is rounded up to whole rows of 0.27 um. The die adds a margin
of 1.08 um on every side, and its width is twice its height.

===========================  ==========================================
Figure                       Derivation
===========================  ==========================================
Strip under the slices       3.24 um (halo of 2.16 um and four rows)
Slice row                    188.46 um
Band                         67.70 um
Core height                  259.47 um (961 rows)
Die height                   259.47 + 2 x 1.08 = 261.63 um
Die width                    2 x 261.63 = 523.26 um
Core width                   523.26 - 2 x 1.08 = 521.10 um
===========================  ==========================================

The four rows under the slices take the buffers that drive the slices'
``scan_en`` pins, which lie on the south edge of each slice.

4 Slice Row and Channels
========================

The copies stand in R0, all alike. Their north edge carries the functional
pins on M3 and M5, so no copy is mirrored and every copy takes the buses
in the same order. Each copy's corner lies on a grid of 0.432 um, the
least common multiple of the site width (0.054 um) and the M3 and M5
pitches (0.036 um and 0.048 um). The slice pins then fall on the top's
tracks, because the slice placed them on tracks counted from its own
origin.

The least channel is two halos of 2.16 um and a lane of 2.16 um for scan
routes, 6.48 um. The slice pitch is rounded up to the grid, as follows.

  pitch = ceil((84.618 + 6.48) / 0.432) x 0.432 = 91.152 um

  channel = 91.152 - 84.618 = 6.534 um, within the limit of 12 um

The row is 3 x 91.152 + 84.618 = 358.074 um wide and is centred in the
core, at x = 82.512 um after rounding down to the grid. The channels keep
no rows, since a row piece shorter than 14 um gets no tap, so they carry
only routing and the grid.

5 Columns and Macros
====================

The columns take what the 2:1 outline leaves beside the row. The west
column is 82.512 - 1.080 = 81.432 um wide and the east column is 522.180
- 440.586 = 81.594 um wide. Both are far wider than their logic needs,
which is the cost of the 2:1 outline over a band of 67.77 um.

The two ``fakeram7_128x64`` macros (16.72 x 21.60 um) stand in R0 against
the east core edge, the release-order table at the north end and the
descriptor memory below it, 0.48 um apart. Their pins on the west edge
face the band, and their corners lie on the M4 pitch of 0.048 um. Both lie
east of the slice row, so the band over the row holds no macro.

Rows stop 2.16 um short of every slice and macro on every side. Above the
slice row they are also cut back to the two columns over a strip 5.40 um
tall, the halo and twelve rows, which holds no cell. The 738 pins of each
slice leave its north edge on M3 and M5, and with only the halo kept free
the cells in the first rows of the band took the tracks that those pins
need, so detailed routing did not close there. The strip costs 3.24 um of
the band's 67.77 um for cells and none for routing.

6 Pins
======

The pins of each edge are listed below. Every group is spread evenly over
its span, in bus order.

======  =====  =====  =================================================
Edge    Pins   Layer  Placement
======  =====  =====  =================================================
West    596    M4     ``wr0_*`` to ``wr3_*``, wr0 at the north, over the
                      core height less 4 um at each end
East    591    M4     ``pa_*``, from 4 um above the core bottom to a halo
                      below the macros
North   82     M3     APB, ``pclk``, ``presetn``, ``clk`` and ``rst_n``,
                      1 um apart and centred on the die
South   75     M3     Slice chains straight below their slice pins, top
                      chains two or three to a gap, ``scan_en``
                      mid-channel
======  =====  =====  =================================================

Chains 0 to 11 of the top take the west column, the three channels and the
east column, two or three chains to a gap from west to east. Chain 12, on
``pclk``, and ``scan_en`` share the middle channel. Chain 13 + 6s + c of slice s
enters and leaves at the die edge directly below the slice's own
``scan_in[c]`` and ``scan_out[c]``.

7 Power Grid
============

The grid is given below. The M9 straps are the supply pins of the top.

=====  =============  ==========  ==========  ===============================
Layer  Use            Width (um)  Pitch (um)  Connection
=====  =============  ==========  ==========  ===============================
M1,M2  Rails          0.018       every row   Cell supply pins
M5     Straps         0.120       5.4         M2 below
M5     Macro straps   0.120       1.08        Macro M4 stripes, M6 above
M6     Macro straps   0.288       2.16        M5 below, M7 above
M6     Straps         0.288       10.8        M5 below
M7     Macro straps   0.544       5.4         M6 below, M8 above
M7     Straps         0.544       10.8        M6, slice M6 pins
M8     Straps         1.600       10.8        M7
M9     Straps, pins   1.600       10.8        M8
=====  =============  ==========  ==========  ===============================

The M5 and M6 straps stop at the slice halos. The M7 straps run over the
slices and join their M6 supply straps through V6 arrays with a cut pitch
of 0.078 um. The V8 arrays between M8 and M9 use a cut pitch of 0.114 um.
Both keep the cut spacing of the kit.

The M5 straps stand at the slice's pitch of 5.4 um. Timing repair puts
the buffers of the long band wires next to the slice pins, so the first
rows above the slices draw about 9 W/mm2, six times the mean. At 10.8 um
their rails dropped 6 mV between two straps. The M6 straps stay at
10.8 um, since they take band tracks, and at 5.4 um the track count of
section 2.3 made the band 2.4 um taller.

Each ``fakeram7_128x64`` brings its supply on 28 M4 stripes a net. The
core pitch would cross a macro with two M5 and two M6 straps a net, and
these alone dropped about 20 mV at the macro, so the macro grid has straps
of its own, 15 on M5, 10 on M6 and 3 on M7 for each net over each macro.
The macro grid keeps the core straps 1.08 um from the macro, half the row
halo, so that the rails of the last row below a macro still meet a core
M5 strap.

The M8 and M9 straps carry the current of the slices, about 62 mA each,
from the bumps to the M7 straps. Their pitch of 10.8 um is half the first
one, since the kit allows no M8 or M9 strap wider than 2.0 um.

7.1 Supply bumps
----------------

The drop at the top is measured from the supply bumps, which sit in a
square array of each rail at a pitch of 40 um. The VDD array is centred
on the die and the VSS array is offset from it by half a pitch both ways,
so the nearest bump of the other rail lies 28.3 um away on a diagonal.
The die holds 91 bumps of each rail. A bump lands where an M9 strap of its
own net crosses an M8 strap of that net, no more than half a strap pitch
from its array position. Its pad of 16 um feeds the M9 strap along the
pad's length, which is given to sign-off as ten feed points 1.6 um apart
on the strap. The points are written by ``flow/tungsten_msb/power_sources.tcl``
from the routed top, as the ``sources.VDD`` and ``sources.VSS`` lines of the
``[power]`` table, and the script stops if a rail has no straps or a
point misses the straps of its net.

The drop budget is 2.0% of 0.7 V at the top, 14 mV, with 1.0% inside a
slice. The drop that sign-off reports for each arrangement of the bumps
and the grid is given below, at the power of the workload (211.8 mW, of
which 174 mW are the four slices).

===================================================  =========  =========  =====
Bumps and grid                                       VDD (%)    VSS (%)    Run
===================================================  =========  =========  =====
43.2 um, one point a bump, M8 and M9 at 21.6 um      6.8        7.5        T5
43.2 um, 16 um pads at strap crossings               6.5        4.6        T5
Macro M5 and M6 straps, M8 and M9 at 10.8 um         3.4        2.0        T7
40 um, M5 and M6 at 5.4 um, macro M7 straps          2.02       not run    T14
40 um, M5 at 5.4 um, M6 at 10.8 um, macro M7 straps  1.73       1.89       T15
60 um, as T15 with M8 and M9 at 5.4 um               1.76       1.51       T19
===================================================  =========  =========  =====

The drop of run T15 is worst at the release-order table macro on VDD
(12.1 mV) and at the feed node of ``u_slice1`` on VSS (13.2 mV). The
macro's power is the 1.5 mW of the specification plus its Liberty power,
and that of each slice the 43.5 mW of the slice's own sign-off run, so
both figures are estimates.

The last row is the dense grid, a variant of the flow (``TOP_GRID=dense``)
that adds one M8 and M9 pair between each two of the grid above, for
bumps at 60 um. Its layout, run T19, a variant of run T18, passed the
whole sign-off, but the released layout is run T21, which has the grid
above (Supply Pitch Study of the Top, section 4).

8 Clock Tree
============

The clock ``clk`` enters at the middle of the north edge and reaches about
11,000 flops, most of them behind one of the 15 unit clock gates, the four
slice clock pins and the two macros. The tree is built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` in
LVT with a ``BUFx12`` at the root, and clock wires are estimated with the
M5 values of the platform. ``pclk`` gets a tree of its own for the APB
block.

The slices stay on the tree as sinks. Their timing views come from the
routed slice and carry its insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, 146 to 228 ps at the slow corner and 84 to 149 ps
at the fast one. The builder balances each slice clock pin against the
top's registers with that delay, so a slice pin sees its edge about 220 ps
before them and the slice's registers about the same time as the top's.

The two macros are taken off the clock before the tree is built, because
the builder would clock them on a branch of their own. Each then joins the
tree above the clock gates through a ``BUFx12`` that stands beside the
nearest sink of that net and drives the long wire to the macro, so that
the gated branches on the same net keep their balance. The macros see
their edge about 115 ps before the top's registers at the slow corner and
55 ps at the fast one, which eases their 50 ps of hold and costs setup only
on the address and data paths into them.

The ``scan_en`` tree of the stitch is a data tree, which the tree builder
leaves alone. Timing repair holds it as built, and electrical repair may
only buffer its trunk.

The balance after extraction in run T15 is given below, in ps. The column
of the slice's registers adds the view's latest internal latency to the
arrival at the slice pin, and the balance is its difference from the mean
arrival at the top's registers. A positive value means that the slice's
registers clock later.

========  ==========  ==========  ==========  ==========  ===========  =========
Corner    Slice       Top mean    Slice pin   View max    Slice regs   Balance
========  ==========  ==========  ==========  ==========  ===========  =========
Slow      u_slice0    362.2       143.9       227.4       371.3        +9.2
Slow      u_slice1    362.2       131.8       228.0       359.8        -2.4
Slow      u_slice2    362.2       127.6       227.9       355.5        -6.7
Slow      u_slice3    362.2       141.2       227.4       368.6        +6.4
Fast      u_slice0    220.0       91.6        149.0       240.6        +20.5
Fast      u_slice1    220.0       78.9        149.3       228.2        +8.2
Fast      u_slice2    220.0       74.6        149.3       223.9        +3.9
Fast      u_slice3    220.0       88.3        149.0       237.3        +17.3
========  ==========  ==========  ==========  ==========  ===========  =========

The slices' registers clock between 7 ps before and 9 ps after the top's
at the slow corner, and between 4 and 21 ps after them at the fast one.
The macros' clock pins see their edge 113 to 121 ps before the top's
registers at the slow corner and 51 to 59 ps before them at the fast one.
Sign-off times the paths across the slice boundary with the slices' views,
so these figures show the margin that the tree leaves, and the slack of
those paths is what decides.

9 Timing Repair
===============

From the clock tree on, every stage times the slow and the fast corner
together, each with the slices' view of its own process. The SDC is read
again with the tree flag set, so that the port budgets count from the mean
clock arrival at the top's registers. Every switching port gets a buffer
of its own ahead of the repairs. The margins are given below.

=============================  =======  =====================================
Margin                         Value    Use
=============================  =======  =====================================
Setup, after the tree          20 ps    Room for the global routes
Hold, after the tree           9 ps     Every end below it is padded
Setup, global routes           20 ps    Room for extraction
Hold, global routes            9 ps     Only ends that miss it are padded
Setup, ECO on extracted wires  10 ps    Repair only below it
Hold, ECO on extracted wires   8 ps     Only ends that miss it are padded
=============================  =======  =====================================

Hold repair may use the ``HB`` delay cells, which synthesis may not, and
only hold repair may use them. In the buffering of long wires they cost
far more delay than a buffer. On the global routes the clock nets are
estimated about 55 ps slower than extraction gives, which moves the
skew between the ingress registers and the mean arrival, so the hold of
the shader write inputs comes out a few ps short after extraction.

Two ECO stages follow detailed routing, each with one corner loaded, the
fast one first. Each extracts the routed wires, reads the SDC after the
parasitics, so that the reference register of the port budgets is the one
that sign-off picks at that corner, and repairs the ends below the
margins. Setup is repaired only in the slow session. Only the nets whose
pins changed are routed again, and every other cell stays where it is.

10 Routing
==========

Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry the supply
alone. The global router stops with an error while any overflow is left,
and the detailed router must end with no violation.

10.1 Band at the global routes
------------------------------

After global routing and its repair the nets that cross each cut of the
band are counted from the routing guides, on the horizontal layers M2,
M4 and M6 between the slice row and the north edge. The tracks of a layer
are those over the band less the tracks that supply rails and straps
block. The stage check fails if the busiest cut uses more than 60% of
its M4 and M6 tracks, the share that the band was sized for in section
2.3. The counts of run T15 are given below.

====  ========  ========  ========  ========
Cut   Layer     Nets      Tracks    Usage
====  ========  ========  ========  ========
1     M2        455       1,526     29.8%
1     M4        500       1,412     35.4%
1     M6        390       987       39.5%
1     M4+M6     890       2,399     37.1%
2     M2        350       1,526     22.9%
2     M4        445       1,412     31.5%
2     M6        331       987       33.5%
2     M4+M6     776       2,399     32.3%
3     M2        408       1,526     26.7%
3     M4        388       1,412     27.5%
3     M6        290       987       29.4%
3     M4+M6     678       2,399     28.3%
====  ========  ========  ========  ========

The busiest cut is cut 1, between ``u_slice0`` and ``u_slice1``, where
1,345 nets cross. The global router ended with no overflow, and its
tightest area lay at the north edges of the slices, where the band meets
the slice pins.

10.2 Detailed routes, ECO and fill
----------------------------------

The detailed router ends with no violation, after 854,618 um of wire and
698,676 vias in run T15. The ASAP7 technology LEF holds no antenna rules, so the
antenna check has nothing to measure. The rows are filled with the plain
``FILLER`` and ``FILLERxp5`` cells of both Vt flavors, since decap cells
would add M1 shapes after the router has placed its wires.

11 GDS and Views
================

The GDS is merged by KLayout from the final DEF, the GDS of the routed
slice and the cell layouts of the kit. The slice GDS fills the empty
``msb_slice`` cell of the DEF, and the kit's cells are read last and
replace the copies that came inside the slice, so that each standard cell
has one layout. Neither macro has a layout in the kit, so
``fakeram7_128x64`` and the slices' ``fakeram_256x64`` stay empty cells,
which sign-off treats as black boxes with their LEF pins. Any other empty
or renamed cell stops the merge.

The views written from the final layout are listed below. The timing
views are written one corner a session (``make top-views``).

==============================  =============================================
File                            Contents
==============================  =============================================
``final.def``, ``final.gds``    Routed top, the GDS with the slices merged
``views/tungsten_msb.v``        Netlist without taps and fill
``views/tungsten_msb_*.spef``   Extracted parasitics, slow and fast corner
``views/tungsten_msb.sdc``      Constraints as applied after the tree
``views/tungsten_msb.lef``      Abstract, every layer in use blocked
``views/tungsten_msb_*.lib``    Timing view at SS, TT and FF
``power_sources.toml``          Feed points of the supply bumps
==============================  =============================================

12 Checks
=========

The stage checks of the top flow hold the database to this plan after
the power grid, the scan stitch, detailed placement, timing repair,
global routing and on the final layout. They fail on a constraint that
matches nothing or an unconstrained endpoint, an outline that is not 2:1,
a block that is loose, turned, outside the core or overlapping, a slice
off the row or its grid, a channel over 12 um, a macro over the slice row,
a pin on the wrong edge, an open supply pin, a grid that does not reach
every cell, and a chain that is broken, mixes clocks, holds more than
1,000 flops or ends on a synchronizer's first stage. A chain is traced
through the buffers and hold cells that repair adds. After global routing
the check also fails on a band cut over its track share (section 10.1).
On the final layout it fails on a signal net without wires, a signal wire
above M7, a supply shape above M9, or any marker of the router's checker.

The band and route checks, the feed point script and the GDS merge are
each held to a bad input by ``make top-route-cases``, which fails if any
of them passes. The cases are listed below.

=====================  =====================================================
Case                   Bad input
=====================  =====================================================
``crowded_band``       A thousand extra M4 guides across the band
``unrouted_net``       The read request valid of the slices loses its wires
``wire_on_m8``         The same net rerouted on M8
``no_vdd_straps``      The VDD straps on M9 removed before the feed points
``missing_slice``      The GDS merge run without the slice GDS
=====================  =====================================================
