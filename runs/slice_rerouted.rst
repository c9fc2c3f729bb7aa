.. ----------------------------------------------------------------------------
.. slice_rerouted.rst : slice strap offset and hold ECO, runs R7 and R8
.. ----------------------------------------------------------------------------

=============================================
Runs R7 and R8: Slice Straps and Hold ECO
=============================================

1 Cause
=======

The top's first whole sign-off failed ``drc`` with 24 markers of rule
M4.S.2 (M4 spacing, 40 nm). All lay at the same place inside each slice
copy, 66.842 um east of the slice origin, on the pin edge of the east
column of bank macros.

.. code-block:: text

   rule/M4.S.2 fail 24 of 'Min. horizontal spacing between M4 : 40nm' at (149.35, 7.78) in tungsten_msb, (149.39, 7.78) in tungsten_msb, (149.35, 5.48) in tungsten_msb and 21 more

A VDD strap on M5 ran over that edge, and its M4 to M5 vias landed on the
macro's M4 supply stripes 38 nm east of the wire ends at the macro's
signal pins. The slice's own run had passed ``drc`` on 36 of its 171
windows, which did not include that edge.

2 Fixes
=======

Run R7 starts the M5 straps 1.3 um into the core instead of 1.0 um. The
nearest via now lies 0.29 um from the pins, and 81 of the 821 slice pins
moved by one track or changed between M3 and M5 to keep clear of the
straps. Its sign-off slack check then failed hold at 102 ends.

.. code-block:: text

   fail hold/func/FF: -0.016718 ns (at least 0), scan_in[2] to u_bank3.u_queue.entry_data[3][61]$_DFFE_PP_/SI; 102 of 10827 endpoints miss, by 0.172 ns in all

The flow read the same path at -1.5 ps. Its SDC takes the port budgets
from a reference register near the mean clock arrival, chosen when the
SDC is read. The flow read it with both corners loaded and before the
extracted parasitics, and chose a register whose fast-corner clock came
about 20 ps after the one that sign-off chose. Run R8 adds two ECO stages
after detailed routing, one corner a session, that read the SDC after the
SPEF and repair hold below 8 ps.

3 Results
=========

The figures of both runs are given below. Flow figures come from the
final stage with both corners loaded, and sign-off figures from
``--only slack,electrical`` (R7) and the whole run (R8).

=====  ===========================  ==========  =========  ===========  ===========
Run    Change                       Setup (ps)  Hold (ps)  Sign-off     Sign-off
                                                           setup (ps)   hold (ps)
=====  ===========================  ==========  =========  ===========  ===========
R6     Previous layout              +168.4      +5.6       +157.9       +6.2
R7     M5 straps at 1.3 um          +196.7      -1.5       +212.1       -16.7
R8     Hold ECO by corner           +192.5      +8.2       +209.0       +7.2
=====  ===========================  ==========  =========  ===========  ===========

The fast ECO found 707 ends below its margin and added 458 hold cells,
and the slow one none. Both routed their nets again with no violation.

.. code-block:: text

   [INFO RSZ-0046] Found 707 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 458 hold buffers.
   eco 10_eco_fast: 915 nets new or changed, 0 removed

The whole sign-off run on run R8 ended in SIGNOFF PASS, with 27 checks
passed. The drop was 0.36% on VDD and 0.34% on VSS, DRC ran on 36
windows with no marker, and 24 of 24 gate-level runs passed. The report
is kept in ``msb_slice_signoff.txt``.

4 Not Checked
=============

The deck ran on 36 of the slice's 171 windows, so the fix is shown on the
windows of that draw and on those of the top's own run. The macro paths
rest on the typical-only view, so their slack is an estimate.
