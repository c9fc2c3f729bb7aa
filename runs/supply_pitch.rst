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

The block needs supply bumps at a pitch of 40 um or finer on each rail,
as arrays offset by half a pitch, each bump with a pad of at least 16 um
on the M9 straps. This is a micro-bump or redistribution pitch, not a
flip-chip bump pitch, and it must be provided by the cluster's package or
redistribution layer. The drop at 40 um is that of the top's sign-off
(section 2). Between 40 and 60 um no pitch was measured. The grid change
of section 4 would carry a pitch of 60 um.

4 Grid Change
=============

The grid above M7 has straps of 1.6 um on M8 and M9 at 10.8 um, 15% of
each layer for each rail, and M9 is thin. The grid change measured halves
the pitch of the M8 and M9 straps to 5.4 um at the same width, with the
straps of the signed-off grid kept in place and one more pair between
each two. Each rail then has 30% of each layer. M8 and M9 carry no signal
wires, so routing is unchanged below them. The change was built from
floorplan to GDS in a scratch copy of the flow, with the slice of run R9,
and was judged with ``--only ir`` at 60 and 80 um. It was not signed off
whole and is not in the committed flow. The figures are listed below.

==============================  ================  ==================
Figure                          Signed-off grid   M8 and M9 at 5.4 um
                                (run T18)         (scratch run)
==============================  ================  ==================
Flow setup / hold, ps           +52.3 / +10.2     +53.0 / +11.8
Routing violations, final       0                 0
Standard cells                  44,056            43,988
Drop at 60 um, VDD / VSS, %     3.26 / 2.40       1.76 / 1.51
Drop at 80 um, VDD / VSS, %     3.93 / 3.65       2.24 / 2.25
==============================  ================  ==================

.. code-block:: text

   drop/VDD pass 1.7634 % (at most 2), 12.3 mV at u_slice1 (215.973, 98.097)
   drop/VSS pass 1.5116 % (at most 2), 10.6 mV at u_slice1 (215.973, 97.713)

With the denser straps the drop at 60 um lies within the limit on both
rails, and the worst point moves from the release-order macro to the feed
of a slice. At 80 um both rails still fail, by a quarter of a point.
Routing and flow timing stay closed. The change would let the cluster feed
the block from bumps at 60 um, at the cost of a whole sign-off of the top
on the new grid, which has not been run.
