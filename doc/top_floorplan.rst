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

Rows stop 2.16 um short of every slice and macro on every side. North of
the slices this keeps a strip free of cells for the 738 pins of each
slice.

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
M5     Straps         0.120       10.8        M2 below, macro M4 stripes
M6     Straps         0.288       10.8        M5 below
M7     Straps         0.544       10.8        M6, slice M6 pins
M8     Straps         1.600       21.6        M7
M9     Straps, pins   1.600       21.6        M8
=====  =============  ==========  ==========  ===============================

The M5 and M6 straps stop at the slice halos. The M7 straps run over the
slices and join their M6 supply straps through V6 arrays with a cut pitch
of 0.078 um. The V8 arrays between M8 and M9 use a cut pitch of 0.114 um.
Both keep the cut spacing of the kit.

8 Checks
========

The stage checks of the top flow hold the database to this plan after
the power grid, the scan stitch and detailed placement. They fail on a
constraint that matches nothing or an unconstrained endpoint, an outline
that is not 2:1, a block that is loose, turned, outside the core or
overlapping, a slice off the row or its grid, a channel over 12 um, a
macro over the slice row, a pin on the wrong edge, an open supply pin, a
grid that does not reach every cell, and a chain that is broken, mixes
clocks, holds more than 1,000 flops or ends on a synchronizer's first
stage.

After detailed placement the nets at the three cuts were 1,365, 1,325
and 1,177, within the 1,435 that the band holds. A trial global route of
the placed top, which is not a stage of the flow, ended with no overflow
and used 16% of the M4 and 15% of the M6 tracks. Its tightest spots lie
along the north edges of the slices, where the band meets the slice pins,
and 3.7% of the die is above what detailed routing can fill. No detailed
routing has been run, so pin access to the slice abstract is not yet
shown.
