.. ----------------------------------------------------------------------------
.. top_first_placement.rst : first placement of the top level
.. ----------------------------------------------------------------------------

====================================
Runs T1 and T2: Top Level Placed
====================================

1 Run
=====

The top was synthesized with ``msb_slice`` as a black box and placed with
four copies of the routed slice's abstract and its slow-corner Liberty, by
``make top-place`` at 8 threads. The die is 523.26 x 261.63 um. The slices
stand in a row on the south edge with 6.5 um channels, and the north band
is 67.77 um tall (Top Floorplan document, section 4).

2 Results
=========

The figures after global placement (T1) and after repair and detailed
placement (T2) are given below, with ideal clocks at the slow corner, scan
flops, clock gates, 5% derates, the 10% macro derate and 30 ps of
uncertainty.

============================  ==========  ==========
Figure                        T1          T2
============================  ==========  ==========
Worst setup slack             -99.9 ps    +72.9 ps
Total negative slack          -171.9 ps   0
Worst hold slack              +19.2 ps    +18.9 ps
Instances                     35,385      37,382
Cell area (um2)               6,802.7     7,016.4
Utilization                   52.9%       53.1%
Scan chains on clk            12 x 915    12 x 915
============================  ==========  ==========

Before repair the two failing paths ran from the crossbar register
``u_crossbar.hold_data[365]`` in the west column to the write bus inputs of
``u_slice3`` and ``u_slice2``, about 350 um away, against the slice's
476 ps input budget. Repair buffered them, and no path misses after
detailed placement. The worst remaining paths are the ingress head select
into the address generator and the synchronized reset into ``wrN_ready``,
both near 47 ps of slack at global placement.

3 Not Checked
=============

The top has no clock tree yet, so the slices' insertion delay of about
200 ps is not balanced and the slack of paths into and out of the slices
is an estimate. The slices' Liberty views rest on the typical-only SRAM
views and are estimates too.
