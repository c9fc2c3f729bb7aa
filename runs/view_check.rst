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
package's stand-alone SDC against the register that sign-off chooses at
that corner, within 2 ps.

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

The slice's views are those with which the top was signed off. They were
written from the layout flow's extraction of run R9. On that extraction
they read within 1.1 ps of the routed slice. On the sign-off's parasitics
the outputs read up to 5.3 ps more optimistic in hold, so the slice fails
the check, as listed below in ps.

======  ======  ======  ========================  ============
Corner  Check   Buses   Most optimistic           Most
                                                  pessimistic
======  ======  ======  ========================  ============
SS      setup   33      +0.9 (``wr2_bank``)        -8.4
SS      hold    33      +5.3 (``wr0_credit``)      -6.9
TT      setup   33      +0.6 (``wr2_bank``)        -4.7
TT      hold    33      +3.4 (``wr0_credit``)      -4.2
FF      setup   33      +0.5 (``scan_in``)         -3.2
FF      hold    33      +2.3 (``wr0_credit``)      -3.2
======  ======  ======  ========================  ============

.. code-block:: text

   view check: SS wr0_credit hold: view 163.1 ps against routed 157.8 ps, +5.3 ps optimistic
   view check: FAIL, 1 differences, see build/view_check/msb_slice/report.tsv

The bus that fails has 157.8 ps of hold slack. To see what the difference
costs the top, the slice's views were written again from the sign-off's
parasitics into a scratch folder, and the routed top of run T18 was timed
with them and with the views in use, with the static timer alone. The
worst hold into a slice pin at FF fell from +11.7 to +10.7 ps
(``u_slice1/scan_in[3]``), and at SS from +52.6 to +51.7 ps. The top's
worst setup (+68.2 ps at SS) and hold (+8.2 ps at FF) lie inside the top
and did not move.

The fix is to write the slice's views from the slice's sign-off, which
moves that sign-off ahead of the top's layout. The top would then be laid
out, signed off and sampled by the DRC draws again, which was not done.
The miss stands in ``signoff/pending``.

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
