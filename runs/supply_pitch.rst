.. ----------------------------------------------------------------------------
.. supply_pitch.rst : static drop of the top at coarser bump pitches
.. ----------------------------------------------------------------------------

======================================
Supply Pitch Study of the Top
======================================

1 Setting
=========

The top's drop is judged with the supply bumps as feed points. Each rail
has a square array of bumps at one pitch, the VSS array half a pitch off
the VDD array both ways, and every bump feeds the M9 strap under its 16 um
pad at one point per strap width. At the signed-off pitch of 40 um that is
91 bumps a rail. ``make top-ir-pitch`` places the same arrays at 60 and
80 um on the routed top of run T18 and runs ``signoff run --only ir`` on
each, with its own output folder (``top_ir_pitch60``,
``top_ir_pitch80``). The grid, the power map and the slices' own drop
are those of the sign-off run. All drop figures are estimates, since the
SRAM views are typical only and macro power is as the requirements state
it. The limit stays at 2.0%.

2 Result
========

The worst drop of each rail is listed below. The figure at 40 um is that
of the top's whole sign-off on run T18.

=========  =============  ============  ===================================
Pitch, um  Bumps a rail   VDD / VSS, %  Worst place
=========  =============  ============  ===================================
40         91             1.74 / 1.89   ``u_release_table.u_macro`` (VDD),
                                        ``u_slice1`` (VSS)
60         36             3.26 / 2.40   ``u_release_table.u_macro`` (VDD),
                                        ``u_slice0`` (VSS)
80         21             3.93 / 3.65   ``u_release_table.u_macro`` (VDD),
                                        ``u_slice3`` (VSS)
=========  =============  ============  ===================================

.. code-block:: text

   drop/VDD fail 3.2614 % (at most 2), 22.8 mV at u_release_table.u_macro (513.8, 249.744)
   drop/VSS fail 2.4027 % (at most 2), 16.8 mV at u_slice0 (124.821, 97.713)
   drop/VDD fail 3.9299 % (at most 2), 27.5 mV at u_release_table.u_macro (513.8, 249.744)
   drop/VSS fail 3.6514 % (at most 2), 25.6 mV at u_slice3 (398.277, 97.713)

The release-order macro stands in the north-east corner, where a coarse
array leaves the largest distance to the nearest bump, and the slices draw
most of the block's current. Both coarser pitches fail on both rails.

3 Integration Requirement
=========================

The block as signed off (run T18) needs supply bumps at a pitch of 40 um
or finer on each rail, as arrays offset by half a pitch, each bump with a
pad of at least 16 um on the M9 straps. This is a micro-bump or
redistribution pitch, not a flip-chip bump pitch, and it must be provided
by the cluster's package or redistribution layer. The drop at 40 um is
that of the top's sign-off (section 2). Between 40 and 60 um no pitch was
measured. With the grid of section 4 (run T19), bumps at 60 um serve.

4 Grid Change
=============

The grid above M7 has straps of 1.6 um on M8 and M9 at 10.8 um, 15% of
each layer for each rail, and M9 is thin. The dense grid halves the pitch
of the M8 and M9 straps to 5.4 um at the same width, with the straps of
the signed-off grid kept in place and one more pair between each two, and
the spacing within a pair widened from 1.0 to 1.1 um. Each rail then has
30% of each layer. M8 and M9 carry no signal wires, so routing is
unchanged below them. The grid is a variant of the top's flow
(``TOP_GRID=dense``), built from floorplan to GDS in a folder of its own
with the slice of run R9 as run T19. ``make top-grid-study`` then
places the bumps at 60 um (360 feed points a rail) and runs the whole
sign-off on a copy of the top's configuration that names the variant's
layout and feed points. The run ended in SIGNOFF PASS with 30 checks
passed (``runs/tungsten_msb_grid_dense_signoff.txt``), and its figures
are recorded in ``runs/signoff.csv`` under ``tungsten_msb_grid_dense``.
The two layouts are compared below.

==============================  ===================  ==================
Figure                          Run T18              Run T19
                                (signed-off grid)    (dense grid)
==============================  ===================  ==================
Flow setup / hold, ps           +52.3 / +10.2        +53.0 / +11.8
Sign-off setup (SS), ps         +68.2                +76.2
Sign-off hold (FF), ps          +8.2                 +10.1
Routing violations, final       0                    0
Standard cells                  44,056               43,988
Power, mW (estimate)            212.02               210.99
Drop at 40 um, VDD / VSS, %     1.74 / 1.89          not run
Drop at 60 um, VDD / VSS, %     3.26 / 2.40          1.76 / 1.51
Drop at 80 um, VDD / VSS, %     3.93 / 3.65          2.24 / 2.25
==============================  ===================  ==================

.. code-block:: text

   drop/VDD: pass 1.7634 % (at most 2), 12.3 mV at u_slice1 (215.973, 98.097)
   drop/VSS: pass 1.5116 % (at most 2), 10.6 mV at u_slice1 (215.973, 97.713)
   SIGNOFF PASS tungsten_msb_grid_dense: 30 passed; not applicable: frozen, antenna, faults, record

With the denser straps the drop at 60 um lies within the limit on both
rails, and the worst point moves from the release-order macro to the feed
of a slice. At 80 um both rails still fail, by a quarter of a point (the
80 um figures come from the scratch build of the same grid, judged with
``--only ir``). The slack differences come from the placement and repair
of a new run, since the flow times no supply wire.

Run T19 is a study. The released layout stays run T18, which the DRC
draws, the hand-off package and every other record describe. Adopting
the dense grid means adopting run T19 as the layout and repeating those.
