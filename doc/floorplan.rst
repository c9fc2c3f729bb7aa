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
the committed queue depth and at the deepest candidate are given below.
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
Utilization, placed      53.7%            53.8%
=======================  ===============  ===============

The placed utilization includes the taps and the buffers of repair. At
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
moves to M3. Supply pins are the M6 straps.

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

7 Routing Layers
================

Signals use M2 to M6 in the slice and clocks M4 to M6. M1 holds the rails
and the cell pins only. No wire, pin or strap of the slice lies above M6.

8 Verification
==============

The project's floorplan and scan check holds the placed slice and the
settings of the flow to the targets of sections 1 to 7: utilization,
keep-outs, pin sides and layers, macro orientation and order, chains traced
through the netlist of the DEF, and routing layers. The stage checks of the
flow stop it on an unconstrained endpoint, a constraint that matches
nothing, an illegal or overlapping macro, or an open supply pin. Every
figure here that depends on the macros rests on their typical-only view and
is an estimate.
