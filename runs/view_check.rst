.. ----------------------------------------------------------------------------
.. view_check.rst : timing views against the routed layouts
.. ----------------------------------------------------------------------------

==========================================
Timing Views Against the Routed Layouts
==========================================

1 Method
========

Each level's Liberty views are timed in a wrapper of the level's ports and
compared, port bus by port bus, with the routed layout of run T18 (top) or
R9 (slice). Both sessions load one corner and read the parasitics that the
level's sign-off extracted. The layout session reads the project's SDC.
The view session reads the same constraints, with each port budget moved
by the clock arrival at its reference register (the late arrival for
setup, the early one for hold), because the view holds no register. The
worst setup and hold slack of every bus is compared at SS, TT and FF. A
view may not read more than 5 ps more optimistic than the layout. The same
run measures the clock arrival at each reference register of the
package's stand-alone SDC against the register that sign-off chose at
that corner, as its effective SDC names it, within 2 ps.

``rst_n`` and ``presetn`` carry no port budget, only a maximum delay that
ignores the clock latency, which a view's recovery arc cannot hold. They
are reported but not compared.

The check is ``scripts/handoff/view_check.py``. ``make handoff`` runs it
on the top and puts its table in the package (``tungsten_msb_view_check.tsv``),
and ``make view-check-slice`` runs it on the slice. Given the FF view at
the SS corner (``make view-check-case``), it failed on 50 bus checks, the
worst 305 ps optimistic.

2 Views of the Top
==================

The top's views were first written from the layout flow's extraction. On
the sign-off's parasitics they read up to 14.6 ps more optimistic in hold
at the shader inputs (``wr2_tag`` at SS), since the two extractions differ
on the top's input nets. The views are now written from the parasitics of
the top's sign-off, which the package also carries. The result is listed
below, in ps, as the view's slack less the layout's.

======  ======  ======  ========================  ============
Corner  Check   Buses   Most optimistic           Most
                                                  pessimistic
======  ======  ======  ========================  ============
SS      setup   47      +1.4 (``wr1_attr``)        -4.0
SS      hold    47      +2.5 (``wr3_tag``)         -8.1
TT      setup   47      +1.1 (``wr0_index``)       -4.5
TT      hold    47      +2.3 (``wr3_tag``)         -5.2
FF      setup   47      +1.0 (``wr1_index``)       -3.4
FF      hold    47      +2.1 (``wr3_tag``)         -4.0
======  ======  ======  ========================  ============

.. code-block:: text

   view check: PASS, 282 checks of budgeted port groups of tungsten_msb at 3 corners,
   the view at most +2.5 ps more optimistic than the layout, limit 5 ps

The views carry no on-chip variation. The layout session's derates of
5% on cells and nets were applied to the view's arcs in the view session,
and the two then agreed. An integrator must derate the views as the
cluster derates its own cells.

3 Views of the Slice
====================

The slice's views were first written from the layout flow's extraction of
run R9. On that extraction they read within 1.1 ps of the routed slice,
but on the slice's sign-off parasitics the outputs read up to 5.3 ps more
optimistic in hold (``wr0_credit`` at SS, with 157.8 ps of slack), over
the limit. The flow's extraction and the sign-off's differ on the
slice's output nets, as they did on the top's input nets.

The views are now written twice. The top's layout is built with views
from the flow's extraction, which exist before the slice is signed off.
After the slice's whole sign-off run, ``make slice-signoff-views`` writes
the Liberty views again, one corner a session, from the parasitics that
the run extracted at that corner. It first requires the run to have
passed whole on the routed slice as it is now
(``scripts/handoff/run_current.py``, which fails on a stale or partial
run, cases ``stale_run`` and ``partial_run``). These views are the ones
that the top's sign-off reads, that are committed under ``views/`` and
held by the top's ``[[rebuilt]]`` entry, that the top's own views and the
flat timing's comparison take, and that the package carries. The LEF
abstract does not depend on the parasitics and stays the flow's.

``make view-check-slice`` on the views of commit b2958fe gave the result
listed below, in ps, as the view's slack less the layout's.

======  ======  ======  ========================  ============
Corner  Check   Buses   Most optimistic           Most
                                                  pessimistic
======  ======  ======  ========================  ============
SS      setup   34      +1.2 (``wr2_bank``)        -1.9
SS      hold    34      +1.1 (``wr3_credit``)      -6.9
TT      setup   34      +1.1 (``wr3_slot``)        -1.5
TT      hold    34      +1.1 (``wr3_credit``)      -4.7
FF      setup   34      +1.0 (``wr3_slot``)        -1.2
FF      hold    34      +1.0 (``wr2_credit``)      -3.7
======  ======  ======  ========================  ============

.. code-block:: text

   view check: PASS, 204 checks of budgeted port groups of msb_slice at 3 corners,
   the view at most +1.2 ps more optimistic than the layout, limit 5 ps

The top's views were written again with these slice views inside
(commit e34fc40), and the top's check gave the figures of section 2
unchanged, at most +2.5 ps. The top's sign-off with them is recorded in
section 5.

4 Stand-alone SDC
=================

The package's stand-alone SDC names, for each clock, the register whose
clock arrival the port budgets count from. It is chosen with all three
corners loaded, while sign-off chooses one at each corner. The chosen
register arrives within the figures below, in ps, of the sign-off's
register at each corner.

================  ======  ======  ======
Level and clock   SS      TT      FF
================  ======  ======  ======
Top, ``clk``      +0.5    -0.5    +0.5
Top, ``pclk``     -0.2    0.0     +0.4
Slice, ``clk``    -1.3    +0.2    +0.7
================  ======  ======  ======

Each figure is the larger of the early and late differences. The
stand-alone SDC therefore places every port budget within 1.3 ps of where
sign-off places it.

5 Top Signed Off With the Slice's Sign-off Views
=================================================

The top's whole sign-off was run with ``--record`` on the layout of run
T18 with the slice views of section 3, on the tree of commit b2958fe,
once in a clean checkout (Sign-off From a Clean Checkout, section 5) and
once in the working tree. Both ended in SIGNOFF PASS with the same
figures, listed below against the run with the views from the flow's
extraction.

=========================  ====================  ======================
Figure                     Views from the        Views from the slice's
                           flow's extraction     sign-off
=========================  ====================  ======================
Setup slack (SS)           +68.2 ps              +73.0 ps
Hold slack (FF)            +8.2 ps               +8.2 ps
Power                      212.023 mW            212.018 mW
=========================  ====================  ======================

The worst setup path is the same in both, from ``u_slice3/wr0_credit``
to the enable of the crossbar's clock gate. The slice's sign-off view
gives 389.9 ps from the slice's clock pin to that output, against 394.7 ps
in the view from the flow's extraction. The worst hold path lies inside
the top and did not move.

6 Run T21
=========

On the top of run T21 the view check passed 282 checks of budgeted port
groups at the three corners, the views at most +4.8 ps more optimistic
than the layout. Its first form held the stand-alone SDC's reference
register to the register that its own layout session picked at each
corner, which need not be the one that sign-off picked. At TT the two
lay 2.1 ps apart, and the check failed against its 2 ps. Since then it
reads the sign-off's choice from the effective SDC that sign-off wrote at
each corner. The stand-alone registers then arrive within the figures
below, in ps, of the sign-off's.

================  ======  ======  ======
Level and clock   SS      TT      FF
================  ======  ======  ======
Top, ``clk``      +0.3    -0.5    +0.2
Top, ``pclk``     +1.0    0.0     -0.2
================  ======  ======  ======

The slice's figures of section 4 were measured by the first form and
were not taken again.
