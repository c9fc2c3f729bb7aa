.. ----------------------------------------------------------------------------
.. floorplan.rst : slice floorplan, scan and budget derivations
.. ----------------------------------------------------------------------------

==========================================
Tungsten-MSB Floorplan and Budgets
==========================================

1 Slice Outline
===============

The partition ``msb_slice`` is a tall rectangle. Its eight bank macros stand
in two columns of four, and the logic fills a spine between the columns.
The width is set by the macros and the spine, and the height by the
utilization of 53% that the specification gives for a partition. The
floorplan script computes the outline from the synthesized netlist, so the
outline follows the queue depth without an edit.

Utilization counts the standard cells after the scan swap and the macros,
over the core. The scan swap replaces each ``DFFHQNx1`` (0.2916 um2) by an
``SDFHx1`` (0.3645 um2), which adds 0.0729 um2 per flop. The core is

  width  = 2 x 16.72 + 49.0 = 82.44 um, rounded up to 1,527 sites (82.458 um)

  height = (macro area + cell area + 0.0729 x flops) / (0.53 x width),
  rounded up to whole rows of 0.27 um

The die adds a margin of 1.08 um on each side for the pins. The figures at
depth 4, where the first slice was built, and at depth 6, the committed depth, are given below.
Cell figures are from synthesis at the slow corner.

=======================  ===============  ===============
Figure                   Depth 4          Depth 6
=======================  ===============  ===============
Instances (synthesis)    9,512            10,875
Flops                    3,634            4,770
Cell area after swap     2,010.1 um2      2,513.9 um2
Macro area               5,617.9 um2      5,617.9 um2
Core                     82.458 x 174.69  82.458 x 186.30
Die                      84.618 x 176.85  84.618 x 188.46
North strip              5.2 um           16.8 um
Utilization, placed      53.7%            54.2%
=======================  ===============  ===============

The placed utilization includes the taps, the port buffers and the
buffers of repair. At
depth 2 or 3 the 53% height would be shorter than the macro stack, and the
script then raises the height to the stack and warns.

2 Bank Macros
=============

Each bank is two ``fakeram_256x64`` macros (16.72 x 42.00 um), the low half
(bits 63:0) in the west column and the high half in the east column. Bank 0
is at the north end and bank 3 at the south end, so the banks stack in the
order of ``u_bank0`` to ``u_bank3``. The macro pins lie on the west edge of
the macro, on M4. The west column is therefore mirrored (MY) and the east
column is not (R0), so every pin edge faces the spine.

The placement rules are listed below.

==========================  =================================================
Rule                        Value
==========================  =================================================
Columns                     Flush with the west and east core edges
Spine between pin edges     49.0 um
Vertical pitch of macros    42.48 um (42.00 um and a 0.48 um gap)
Stack                       169.44 um, from 1.104 um above the die origin
Corner grid                 Multiples of 0.048 um, so the pins sit on M4
                            tracks
Keep-out on the pin edge    2.16 um without rows, for pin access
Keep-out on other edges     0.54 um without rows
==========================  =================================================

The stacked macros keep a gap of 0.48 um because the top M4 supply stripe of
one macro and the bottom stripe of the next carry different nets.

The placer keeps the write queues at the north end of the spine, next to the
arbiter, and leaves the south end of the spine nearly empty. The grant path
from the holding buffers into the queue entries is the longest path of the
slice, while the path from the queue head to the macro pins has ample slack,
so the long wires to banks 2 and 3 are placed on the second path. No region
holds a queue beside its macros.

3 Pins
======

Functional pins are on the north edge and scan pins on the south edge. The
pins of an edge are spread evenly between 2 um from each corner and
alternate between M3 and M5. An M5 pin that would fall on an M5 supply strap
moves to M3. Supply pins are the M6 straps. Every signal port has a buffer
of its own.

The order of the north edge, from west to east, follows the data flow as
given below.

============  ==================================================  =====
Group         Ports                                               Pins
============  ==================================================  =====
Write bus 0   ``wr0_valid``, ``_bank``, ``_row``, ``_slot``,      144
              ``_data``, ``_credit``
Write bus 1   as bus 0                                            144
Clock, reset  ``clk``, ``rst_n``                                  2
Write bus 2   as bus 0                                            144
Write bus 3   as bus 0                                            144
Read request  ``rd_valid``, ``rd_bank``, ``rd_row``               11
Read data     ``rd_data_valid``, ``rd_data``                      129
Acknowledges  ``ack_valid``, ``ack_slot``                         20
============  ==================================================  =====

The 738 pins share 80.6 um, a pitch of 0.109 um, so pins on one layer are
0.219 um apart. The clock pin sits at the middle of the edge, above the
centre of the spine. On the south edge ``scan_in[c]`` and ``scan_out[c]``
stand side by side below chain c, west to east, with ``scan_en`` in the
middle.

4 Power Grid
============

The grid is given below. It ends on M6, whose straps are the supply pins
that the top joins through M7.

=========  =============  ==========  ==========  ==========================
Layer      Use            Width (um)  Pitch (um)  Connection
=========  =============  ==========  ==========  ==========================
M1, M2     Rails          0.018       Every row   Cell supply pins
M4         Macro stripes  0.096       0.768       Macro supply pins
M5         Straps         0.120       5.4         M2 below, macro M4 stripes
M6         Straps, pins   0.288       5.4         M5
=========  =============  ==========  ==========  ==========================

Each strap is a VDD and VSS pair. The M5 straps run over the macros, whose
blockages end at M4, and join the macro stripes through M4 to M5 vias.
The first M5 strap stands 1.3 um into the core. At 1.0 um, as first
drawn, a VDD strap crossed the pin edge of each east macro, and its M4
via enclosures stood 38 nm from the wire ends at the macro's signal pins,
under the 40 nm of rule M4.S.2. The top's first sign-off found 24 such
markers in the GDS of the four slices (the slice's own deck had run on
windows that missed them). Now the nearest via lies 0.29 um from the
pins.

5 Scan
======

Every flop of the slice is a scan flop. The synthesis netlist holds
``DFFHQNx1`` to ``x3`` only, and the layout swaps each for the ``SDFH`` of
the same drive after the floorplan. ``SDFH`` has only QN, so each chain
inverts from flop to flop. The slice has no synchronizer, so no flop stays
off the chains.

The chains are stitched by location after global placement. The flops are
cut into six vertical stripes of equal count, west to east. A chain runs
north through the west half of its stripe and back south through the east
half, so that it starts and ends at its pins. The chain lengths are given
below.

======  ======  ==================
Depth   Flops   Flops per chain
======  ======  ==================
4       3,634   606 (604 in chain 5)
6       4,770   795
======  ======  ==================

Every flop's SE pin and every clock gate's test enable hang on one buffer
tree from ``scan_en``. The loads are cut in halves along the longer side
until a group holds 24 or fewer, and each group gets a ``BUFx4`` at its
centre. At depth 4 the 4,169 loads sit under 256 leaf buffers and 16 buffers
above them. Synthesis ties the test enable of the clock gates that it infers
low, and the stitch moves them onto the tree too, so that every gate is
open in shift.

6 Port Budgets
==============

A path between the top and a slice runs from a top register to a slice
register, or back, in one cycle of 952 ps. The cycle is split evenly, so
each side of the boundary gets 50% of the period. The slice is constrained
with the values below in both modes.

==================  ==========  =========  ==========================
Item                func        shift      Derivation
==================  ==========  =========  ==========================
Input delay         476 ps      4,000 ps   50% of 952 ps
Output delay        476 ps      4,000 ps   50% of 952 ps
Inside the slice    446 ps      5,970 ps   952 - 476 - 30 uncertainty
Driver              BUFx4       BUFx4      As the top's other ports
Load                5 fF        5 fF       As the top's other ports
==================  ==========  =========  ==========================

The top's own ports carry the limits of the specification (475 ps on the
write ports, 380 ps on the primitive assembly port, 4.5 ns on APB). The
boundary budgets are checked across both levels by flat timing, which times
the real paths.

7 Clock Tree
============

The clock ``clk`` enters at the middle of the north edge and reaches 4,770
flops, all of them behind one of the 695 clock gates. The tree is built
from ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, with a ``BUFx12`` at the
root, and the builder balances the gated branches against each other.
Clock wires are estimated with the M5 values of the platform (19.3 ohm/um
and 0.172 fF/um), because the platform's own clock estimate of 51.4 ohm/um
would size the tree for wires nearly three times as resistive as those it
gets.

The bank macros are taken off the clock before the tree is built. With
them as sinks, the builder gave the macros a short tree of their own, and
the sinks spread over 145 ps. Without them the flops lie within 15 ps of
each other in the builder's estimate. Each macro then joins the register
tree above the gates through a ``BUFx4`` beside its clock pin, fed from the
nearest net of the tree that no gate follows. The macros therefore see
their edge 17 to 63 ps before the mean of the flops, which eases hold on
the macro inputs (50 ps of hold at every corner) and costs setup only on
the address and data paths into the macros, which keep over 250 ps.

The ``scan_en`` tree of section 5 is a data tree, which the tree builder
leaves alone. Repair may resize its 272 buffers and buffer the trunk from
the port, and the routed slice still holds all of them.

The clock arrival after routing and extraction is given below.

=========================  ==============  ==============
Sinks                      Slow            Fast
=========================  ==============  ==============
Flops, mean                211 ps          125 ps
Flops, range               196 to 225 ps   111 to 141 ps
Bank macros                148 to 184 ps   84 to 108 ps
Unit clock gates           68 to 153 ps    40 to 89 ps
=========================  ==============  ==============

The flops lie within 16 ps of their mean at both corners, so the registers
on port paths stay well inside the 5% of the period that a block is
allowed. The unit clock gates see their edge early, because each one sits
upstream of its whole branch.

8 Timing Repair
===============

Once the tree stands, every stage reads the SDC again with the tree flag
set, so that the port delays count from the mean clock arrival of the
flops (section 6). Setup and hold are repaired at the slow and the fast
corner together after the tree, and again on the global routes. The
margins are given below.

==================  =======  ================================================
Margin              Value    Reason
==================  =======  ================================================
Setup               20 ps    Room for the change from estimates to extraction
Hold                9 ps     Extraction reads hold at the fast corner up to
                             4 ps worse than the global routes, and flat
                             timing of the top reads it 4 to 6 ps worse than
                             the slice alone
Hold, fakeram pins  50 ps    The macro's own hold time, at every corner
==================  =======  ================================================

The routed slice therefore keeps 4 to 6 ps of hold at the fast corner,
which is what the top's flat timing takes from it.

The SDC counts the port delays from a reference register whose clock
arrives at the mean, and it picks that register from the arrivals that it
sees when it is read. With both corners in one session one register
stands for both, and sign-off, which times each corner on its own, chose
one that clocked about 20 ps earlier at the fast corner. The routed slice
therefore passed hold in the flow and missed it at sign-off by 16.7 ps at
102 ends, all inputs. Two ECO stages follow detailed routing, each with
one corner loaded, the fast one first: each extracts the routed wires,
reads the SDC after the extracted parasitics, repairs hold below 8 ps
with at most 10 ps of setup spent, and routes again only the nets whose
pins changed. In the routed slice the fast ECO added 458 hold cells and
the slow one none, and sign-off then read +7.2 ps of hold.

Hold repair may use the ``HB`` delay cells, which synthesis may not. About
3,200 cells on hold paths are added in all. Nearly half of them sit between
an input port, whose minimum delay is 0, and a holding-buffer flop. A
quarter delay scan hops between flops of two gated branches. The rest sit
between functional flops and, about 170 of them, at the macro inputs. On
the global routes only the ends that miss the hold margin are repaired,
because padding every narrow end as well took 930 buffers for 63 misses.

9 Routing and Fill
==================

Signals use M2 to M6 and clocks M4 to M6. M1 holds the rails and the cell
pins only, and no wire, pin or strap of the slice lies above M6. The global
router sees 25% less capacity on every layer and stops with an error while
any overflow is left. The detailed router runs up to 64 iterations and
must end with no violation.

The ASAP7 technology LEF holds no antenna rules. The antenna check runs on
the routed slice and finds nothing to measure, so no diode is inserted.

The rows are filled after routing with the plain ``FILLER`` and
``FILLERxp5`` cells of both Vt flavors. Decap cells are not used, because
their M1 shapes would be added after the router has placed its wires.

10 GDS and Views
================

The GDS is merged by KLayout from the final DEF and the cell layouts of
the kit, with the layer map of the platform's KLayout technology. The LEF
files are named by absolute path, since the technology file counts its
paths from the DEF's folder and would otherwise lose the vias. The kit has
no layout for ``fakeram_256x64``, so each bank macro is an empty cell in
the GDS, which sign-off treats as a black box with its LEF pins. Any other
cell without a layout stops the merge.

The views for the top are written from the final layout. Each file is
listed below.

==========================  ================================================
File                        Contents
==========================  ================================================
``msb_slice.lef``           Abstract, every layer in use blocked over the die
``msb_slice.v``             Netlist without taps and fill
``msb_slice_slow.spef``     Extracted parasitics for the slow corner
``msb_slice_fast.spef``     Extracted parasitics for the fast corner
``msb_slice.sdc``           Constraints as applied after the tree
==========================  ================================================

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics. The timing views of the slice are written one corner at a time
from an SDC without ``set_driving_cell``. With several corners loaded, the
fast view would take the slow clock-to-output, and a driver on the ports
would be counted into every arc. These views, from the flow's extraction,
serve the top's layout. After the slice's whole sign-off run, the same
views are written again from the parasitics that the run extracted, and
the top's sign-off and the hand-off package take those (Hand-off Notes,
section 1.1).

11 Verification
===============

The project's floorplan and scan check holds the placed slice and the
settings of the flow to the targets of sections 1 to 6 and 9: utilization,
keep-outs, pin sides and layers, macro orientation and order, chains traced
through the netlist of the DEF, and routing layers. The stage checks of the
flow stop it on an unconstrained endpoint, a constraint that matches
nothing, an illegal or overlapping macro, or an open supply pin. On the
final layout they also stop it on a signal net without wires, a wire above
M6, or any violation that the router's checker finds. Every figure here
that depends on the macros rests on their typical-only view and is an
estimate.
