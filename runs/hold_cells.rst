.. ----------------------------------------------------------------------------
.. hold_cells.rst : hold cells by endpoint group, runs R9, T16 to T18 and T21
.. ----------------------------------------------------------------------------

====================================================
Runs R9, T16 to T18 and T21: Hold Cells by Cause
====================================================

1 Count
=======

Run T15 of the top carried 3,916 hold cells and run R8 of the slice 1,983,
so the whole block held 11,848 of them. ``make hold-cells`` times each
hold cell of the routed layouts at FF, with the parasitics and the
effective SDC of the sign-off run, and files it under the endpoint group of
the worst hold path through it. The skew is the capture clock's lead over
the launch clock as the hold check counts it, with uncertainty and
reconvergence credit. The groups of runs R8 and T15 are listed below.

=========  ==========================  =====  =========  ===============
Level      Group                       Cells  Endpoints  Median skew, ps
=========  ==========================  =====  =========  ===============
slice R8   shader inputs                 943        631  (see 2)
slice R8   scan (SI pins)                682        669  41.2
slice R8   internal                      207        207  10.0
slice R8   outputs                        99         99  0.0
slice R8   input stage to queues           3          3  62.3
slice R8   no timed path                  49          -  -
top T15    scan (SI pins)              3,002      2,762  60.9
top T15    internal                      412        336  57.9
top T15    shader inputs                 394        302  (see 2)
top T15    slice to top                   35         19  170.8
top T15    no timed path                  73          -  -
=========  ==========================  =====  =========  ===============

Scan paths held 3,002 of the top's cells and 682 of each slice's. Almost
all of them had a skew of 40 to 80 ps, far more than the spread of the
registers' clock arrivals (30 ps at FF at the top). The stitch runs before
the clock tree and orders each chain by location alone, so neighbours on a
chain often hang on different gated branches. A shift path between them
has a launch and a capture clock that part high in the tree, and the early
and late derates on the two branches and the skew between them add up. A
shift path has only the clock-to-output delay of its flop, so each such
hop needed padding.

2 Fixes
=======

The clock tree stage now orders every chain again once the tree stands
(run R9 of the slice, runs T16 to T18 of the top). Each chain keeps its
flops, its head and its last flop, and the flops of one clock net follow
each other, net by net and branch by branch in the order of the stitch.
The hops between clock nets fell from 3,649 to 1,009 in each slice and from
5,922 to 1,289 at the top. Scan wires grew by about 2.5% in the slice.

Run T16 then lost a port buffer in timing repair and read 345 ps of slew
at sign-off on a long repair wire in the strip (limit 320 ps). Run T17 held
the port nets in timing repair and set electrical repair 15% under the
limit, and read 326 ps on a scan_en trunk buffer that timing repair had
cut down to BUFx2, with 1.3 ps of hold at the shader inputs. Run T18 holds
the scan_en buffers at their size and pads hold in the ECO to 12 ps instead
of 8, and passed ``slack`` and ``electrical``. The groups after the fix are
listed below.

=========  ==========================  =====  =========  ===============
Level      Group                       Cells  Endpoints  Median skew, ps
=========  ==========================  =====  =========  ===============
slice R9   shader inputs                 920        622  (see below)
slice R9   scan (SI pins)                 79         75  45.3
slice R9   internal                      206        206  8.6
slice R9   outputs                       108        107  0.0
slice R9   input stage to queues           3          3  61.7
slice R9   no timed path                  45          -  -
top T18    scan (SI pins)              1,773      1,537  61.0
top T18    shader inputs                 719        417  (see below)
top T18    internal                      388        329  52.8
top T18    no timed path                  20          -  -
=========  ==========================  =====  =========  ===============

The slice's input group is inherent to its port budgets. Its inputs have a
minimum delay of 0 from the mean clock arrival, and the input-stage
registers clock at the mean (127.2 ps median against a mean of 127.8 ps at
FF). A path of an input buffer and one gate is shorter than the 8 ps of
uncertainty, the library hold time, the early and late derates on the
capture clock and the flow's 9 ps margin together, so each such input
needs a cell whatever the tree does. The top's shader inputs are the same
case, with the ingress registers clocking 20 to 32 ps after the mean at FF
and the ECO's 12 ps margin, which sign-off showed the flow needs there
(run T17). At the top, 1,773 scan cells remain on the hops between clock
nets, where the chain must cross from one branch to the next. The top's tree
balances each slice's clock pin to the latency of the slice's views, to
within -1 to +18 ps at FF by the clock summary of the hand-off package, so
the slices' latency against the top's tree caused only 35 cells in run
T15 and none in run T18. The wider ECO margin of run T18 added cells in
every group. The flow pads to the same
margin everywhere, so the margin that only the shader inputs need was not
held apart.

3 Result
========

The figures of the fix are listed below. Power is the sign-off figure of
the workload run, most of which the SRAM macros draw (estimates,
typical-only SRAM views).

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Hold cells, top                3,916       2,900
Hold cells, each slice         1,983       1,361
Hold cells, whole block        11,848      8,344
Cell area, slice, um2          2,792.9     2,756.7
Slice power, mW                43.5323     43.5322
Slice setup / hold at          +209.0 /    +209.0 /
sign-off, ps                   +7.2        +6.6
Top setup / hold at            +53.7 /     +68.2 /
sign-off, ps                   +6.8        +8.2
Top power, mW                  211.80      212.02
=============================  ==========  ==========

The hold cells switch with the data that they delay, but the sign-off's
power figure of the slice moved by 0.1 uW, and that of the top rose by
0.22 mW, since the reordered chains and the ECO's wider margin lengthened
the top's wires by 0.5%. No power saving is claimed. Both levels' figures
after the fix come from their whole sign-off runs on R9 and T18, which
passed.

4 Run T21
=========

``make hold-cells`` was run again on slice run R9 and top run T21, with
the parasitics and effective SDC of their release sign-off runs in the
clean checkout of release 1.3. The slice's groups are those of section 2.
The top's are listed below.

=========  ==========================  =====  =========  ===============
Level      Group                       Cells  Endpoints  Median skew, ps
=========  ==========================  =====  =========  ===============
top T21    scan (SI pins)              2,419      2,110  58.4
top T21    shader inputs                 677        425  236.6
top T21    internal                      420        318  55.8
top T21    outputs                         9          9  0.0
top T21    no timed path                 116          -  -
=========  ==========================  =====  =========  ===============

The top of run T21 holds 3,641 hold cells, 741 more than run T18, and the
whole block 9,085. Most of the rise is in the scan group (2,419 against
1,773). The median skew of the input group is counted from the launch of
an input port at the reference register's arrival, as in section 2, and
is not comparable with the other groups. The cause of the rise in scan
cells was not traced, and the chains were not reordered again for it.
