.. ----------------------------------------------------------------------------
.. rtl_freeze.rst : RTL freeze and the outline figures
.. ----------------------------------------------------------------------------

===============================
RTL Freeze and Outline Figures
===============================

1 Freeze
========

The RTL was frozen at commit 5cccfae. At that commit both levels pass
the testbench, 100% line and branch coverage, and the mutant bars over two draws (Test Plan, section
9), the slice passes every sign-off check but the record of its figures,
and the top is routed with positive setup and hold slack in the flow. A
later change to the RTL needs a reason from a report, a review finding or
a failing test, and is recorded in section 4 with it. The areas of
section 2 are those of the freeze.

2 Measured Areas
================

The cell areas below come from the sign-off run of the routed slice and
from the top's routed database. Cell area counts standard cells without
fill, taps or decap, and leaves the macros out.

=======================  ===================  =====================
Figure                   ``msb_slice``        ``tungsten_msb`` own
=======================  ===================  =====================
Cells after synthesis    10,867               about 31,000
Cell area, routed        2,858.1 um2          7,652.3 um2
Macro area               5,617.9 um2          688.0 um2
=======================  ===================  =====================

3 Outlines
==========

The slice's width is fixed by two macro columns and the spine, 2 x 16.72
+ 49.0 um rounded up to whole sites, 82.458 um. Its core height follows
from a utilization of 53% at synthesis, counting the scan flops' extra
area, rounded up to whole rows:
(5,617.9 + 2,513.9) / (0.53 x 82.458) = 186.1 um, so 186.30 um. A pin
margin of 1.08 um on each side gives a slice die of 84.618 x 188.46 um
(15,947 um2).

The top's core height stacks the strip under the slices (3.24 um), the
slice row (188.46 um) and the north band (67.70 um, from the track count
of its busiest cut), rounded up to 961 rows, 259.47 um. The die adds
1.08 um on each side, 261.63 um, and its width is twice its height. The
die outline is therefore 523.26 x 261.63 um, 136,900 um2, which can stand
as the goal on ``die_area_um2``.

4 Changes After the Freeze
==========================

The changes to the RTL after the freeze are listed below with the report
that asked for each.

=======  ===================================  ==========================================
Files    Change                               Reason
=======  ===================================  ==========================================
slice    The slice assertions also wait for   The top's sign-off gate simulation stopped
         the slice's reset pin                on msb_slice_input.sv:127 at the first
                                              edge from random and all-ones starts
top      A descriptor with VC or PC above     Run ``test=oversize``: a descriptor with
         128, or VA or PA above 8, is         VA = 9 never released and held every later
         oversized whatever its TOTAL         meshlet (Interface Specification, 3.5)
top      The slot size and SLOTS cross into   Run ``test=status_pair`` read UNITS_IN_USE
         ``clk`` by a request and             12 beside SLOTS 16, and the assertion
         acknowledge, from a holding          ``a_slot_size_settled`` found the size
         register that changes only for a     sampled as it changed (run
         request, and load at one edge        ``test=slot_handover``)
top      The read's holding register and its  The assertion ``a_holding_stable`` found
         flag change only for a request. The  them changed by a ``rst_n`` pulse between
         request toggles are cleared only     the acknowledge and the capture (run
         while both domains are in reset      ``test=reset_read``)
=======  ===================================  ==========================================

The first row changes only assertions, so its synthesized logic is the
same. The last three are laid out in top run T21 (Top Runs T20 and T21: Mended Top RTL).
