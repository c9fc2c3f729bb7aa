.. ----------------------------------------------------------------------------
.. top_routed.rst : top level from detailed placement to GDS and sign-off
.. ----------------------------------------------------------------------------

==========================================
Runs T3 to T15: Top Level Routed to GDS
==========================================

1 Setting
=========

The top was taken from detailed placement through the clock tree, timing
repair, global and detailed routing, an ECO on the extracted wires, fill,
extraction and the GDS merge with the four copies of the routed slice, by
``make top-gds top-power-config`` at 8 threads. From the clock tree on,
every stage times the slow and the fast corner with the slices' SS and FF
views. The layout from floorplan to GDS takes about 11 minutes. Sign-off
read the final DEF and GDS with ``--only`` runs of a few checks, each with
its own output folder, and the last layout with a whole run. The routed
top of run T15 is shown in ``tungsten_msb_routed.png``.

Runs T3 to T7 used the first routed slice (run R6), runs T12 and T13 the
slice of run R7 and R8, and runs T14 and T15 that of run R8. The names T8
to T11 went to layouts between runs T7 and T12 whose figures were not kept.
No record or result rests on them. The first top synthesis is run TS1.

2 Causes and Fixes
==================

Run T3 met timing at sign-off but failed ``electrical`` on the ``scan_en``
trunk. Its two wires from the root buffer at the south edge to the level 3
buffers run about 400 um round the slices, and the repairs held every
``scan_en`` net as built, electrical repair included, so the routed trunk
was never buffered.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst scan_en_l3_909/A 1.215 ns (at most 0.32), scan_en_l3_908/A 0.9922 ns (at most 0.32)

From run T4 on, the ``scan_en`` nets are held during timing repair alone.
Run T3 had also freed the ``HB`` delay cells before electrical repair, which
then put them into the long band wires, 138 ps for one of them on the path
from ``u_slice3/wr2_credit`` to the crossbar's clock gate. Only hold repair
may use them since run T4, and the worst setup on the global routes rose
from -34.6 to -14.2 ps.

Run T4 missed hold by 7.1 ps after extraction, at the shader write inputs
of the ingress ports. On the global routes the clock nets read about 55 ps
slower than after extraction, which moves the ingress registers against
the mean arrival that the input budgets count from. Run T5 added the ECO
stage, which repairs hold on the extracted wires of the routed layout and
routes only the nets that it touched (13 hold buffers, 26 nets). It passed
``slack`` and ``electrical`` with 34.4 ps of setup and 7.1 ps of hold.

Run T5 failed ``ir`` at 6.8% on VDD and 7.5% on VSS, against 2.0%. The
first feed points lay a few um off the crossings of M8 and M9, which cost
VSS most, and moving each bump to a crossing of its own net and giving it
the ten points of its 16 um pad left 6.5% and 4.6%. The worst drop was at
the release-order macro, whose supply reached M6 through two M5 straps a
net. Run T6 added M5 and M6 straps over the macros and halved the M8 and
M9 pitch to 10.8 um. Its new placement then left 2,307 violations after
detailed routing, in the first rows of the band above the slice pins.

.. code-block:: text

   [WARNING DRT-9910] 2307 violations are left after 12 rounds; this call does not close the route.

Run T7 cut the rows back to the columns over a strip 5.40 um tall above the
slice row, which then routed with no violation. Its drop was 3.4% on VDD
at the macro and 2.0% on VSS, with 72 bumps a rail at 43.2 um. The bumps
were then set at 40 um, 91 a rail. A drop analysis of run T7 with those
bumps ran while the slice's own sign-off folder was being rewritten, so it
counted no slice power, and it is not used.

The top sign-off of the first runs had also failed ``drc`` on 24 M4.S.2
markers inside each slice copy. Run R7 of the slice moved its M5 straps
off the macro pin edge, which changed 81 slice pins, and run T12 routed
the top on that abstract. Its detailed routing started from 70,000
violations and ended with none after 15 rounds. Run R8 then added the
slice's hold ECO, and run T13 took its views. From run T13 on, the top's
ECO runs one corner a session and reads the SDC after the SPEF, for the
reason given in the slice's record of runs R7 and R8. The fast session
repaired 146 hold ends on run T13.

The drop was still close to its limit. The cells in the first rows above
the slices draw about 9 W/mm2, six times the mean, because repair puts
the buffers of the long band wires next to the slice pins, and their
rails dropped 6 mV between two M5 straps 10.8 um apart. At the macro, one
M7 strap a net carried the macro's 6.4 mA to M8. Run T14 set the M5 and
M6 straps at 5.4 um and gave the macro grid three M7 straps a net. The
finer M6 pitch took band tracks, so the floorplan made the band 2.4 um
taller and the die 528.12 x 264.06 um, which moved the macro further from
the bumps. Its drop on VDD was 2.02% at the macro. Run T15 keeps the M5
and macro straps of run T14 with the M6 pitch of 10.8 um and the frozen
die of 523.26 x 261.63 um. Its drop is 1.73% on VDD at the macro and
1.89% on VSS at the feed node of ``u_slice1``, with each slice counted at
the 43.5 mW of its own run.

The figures of each run after extraction are given below, from the flow's
own final report and from sign-off.

=====  ===============================  ==========  ==========  ===========  ===========  ============
Run    Change                           Setup       Hold        Sign-off     Sign-off     Drop VDD,
                                        (ps)        (ps)        setup (ps)   hold (ps)    VSS (%)
=====  ===============================  ==========  ==========  ===========  ===========  ============
T3     First route                      -9.5        +0.1        +26.4        +2.6         not run
T4     Repair order                     +19.6       -7.1        not run      not run      not run
T5     ECO on the extracted wires       +19.6       +6.5        +34.4        +7.1         6.8, 7.5
T6     Macro straps, M8 and M9 pitch    not routed  not routed  not run      not run      not run
T7     Strip above the slice row        +44.7       +5.3        +57.8        +1.2         3.4, 2.0
T12    Slice abstract of run R7         +26.2       +9.0        not run      not run      not run
T13    Slice of run R8, ECO by corner   +70.3       +8.1        not run      not run      not run
T14    M5, M6 at 5.4 um, macro M7       +43.6       +5.6        pass         pass         2.02, not run
T15    M6 back at 10.8 um               +33.8       +8.1        +53.7        +6.8         1.73, 1.89
=====  ===============================  ==========  ==========  ===========  ===========  ============

Run T12 is given at its global routes, since its ECO stage was changed
before it ran.

3 Stages of Run T15
===================

The stages of run T15 are given below. Setup and hold are the worst over
the slow and the fast corner, with the tree from stage 7 on, except in
the two ECO rows, which give the one corner of their session. Estimates
are used up to the global routes and extraction after detailed routing.

=============================  ========  ========  ==========  =========  ======  ==========  =====
Stage                          WNS (ps)  TNS (ps)  Setup (ps)  Hold (ps)  Cells   Area (um2)  Util.
=============================  ========  ========  ==========  =========  ======  ==========  =====
6 Detailed placement           0         0         +63.0       +19.2      36,715  7,035.5     53.1%
7 Clock tree                   -110.7    -4,089.9  -110.7      -24.5      37,133  7,128.0     53.2%
8 Repair after the tree        0         0         +44.2       +3.5       40,783  7,637.4     53.5%
9 Global route, as routed      -29.1     -55.4     -29.1       -64.8      40,783  7,637.4     53.5%
9 Global route, repaired       -4.6      -4.6      -4.6        +9.0       45,363  7,645.5     53.5%
10 Detailed route, fast alone  0         0         +230.6      -5.6       45,363  7,645.5     53.5%
11 ECO at the fast corner      0         0         +33.8       +13.1      45,473  7,652.0     53.5%
12 ECO at the slow corner      0         0         +33.8       +8.1       45,473  7,652.0     53.5%
=============================  ========  ========  ==========  =========  ======  ==========  =====

Stage 6 is timed at the slow corner with ideal clocks. Row 10 is the
routed layout as the fast ECO session reads it, and row 11 as the slow
session reads it. Repair after the tree added 2,602 hold cells, and
repair on the global routes 219 more and the buffers of the long wires.
The global router ended with no overflow, and the band's busiest cut used
37.1% of its M4 and M6 tracks. The detailed router ended with no
violation after 15 rounds, with 854,618 um of wire and 698,676 vias. The
fast ECO found 106 hold ends and added 110 hold cells, and the slow ECO
found none.

.. code-block:: text

   [INFO GRT-9011] Tightest area (255.4, 200.6) (257.6, 202.9) um: 120% of what detailed routing can fill; 4.3% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   eco 11_eco_fast: 220 nets new or changed, 0 removed

4 Sign-off
==========

The whole sign-off run on run T15 (``signoff run signoff/tungsten_msb.toml
--record``, tree of commit bab135d) passed 25 checks. It failed only
``gatesim``, ``crossings``, ``drc`` and ``ir``, each on the pending row
that the first runs had left, since nothing failed under it any longer.
The rows were then removed. The results are given below.

============  ======  ====================================================
Check         Result  Note
============  ======  ====================================================
gatesim       pass    24 of 24 gate-level runs, every start state
crossings     pass    Every crossing listed with its reason
drc           pass    No marker on 287 of the die's 1,431 windows
lvs           pass    Slices traced to their pins, top macros as black
                      boxes
ir            pass    1.73% on VDD, 1.89% on VSS (limit 2.0%), estimate
slack         pass    48 of 48 items, both modes at SS, TT and FF
clocks        pass    16 of 16 items
electrical    pass    13 of 13 items
routing       pass    6 of 6 items
levels        pass    The slices passed their own whole run on this GDS
============  ======  ====================================================

.. code-block:: text

   figures: ... die_area_um2=1.369e+05 cell_area_um2=7652 wire_length_um=8.547e+05 power_mw=211.8 period_ns=0.952 setup_slack_ns=0.053744 hold_slack_ns=0.006811 ...
   fail pending/*: nothing fails under the pending row tungsten_msb:ir: remove the row
   SIGNOFF FAIL tungsten_msb (not signed off): 25 passed; failed: gatesim, crossings, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The figures of this run are recorded in ``signoff.csv``. A second whole
run on the same layout without the pending rows (tree of commit 91d991d)
ended in SIGNOFF PASS with 30 checks, its figures within 2% of the
recorded ones. Its report is kept in ``tungsten_msb_signoff.txt``. A
second draw of the deck (``--seed 2``) on 287 other windows found no
marker either.

5 Not Checked
=============

The deck ran on two draws of 287 of the die's 1,431 windows, and neither
macro of the top has a layout, so the macros are checked as their LEF pins. The drop
and the macro paths rest on the typical-only SRAM views and on the slices'
own power, so both are estimates. Run T14 was not checked on VSS, and the
drop of run T7 with the 40 um bumps is not used, because that analysis
counted no slice power.
