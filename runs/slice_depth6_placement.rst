.. ----------------------------------------------------------------------------
.. slice_depth6_placement.rst : slice placed at the chosen queue depth
.. ----------------------------------------------------------------------------

===========================================
Runs P10 and P11: Slice Placed at Depth 6
===========================================

1 Change
========

The queue depth was set to 6 in the package, as the depth study of runs S2
to S6 asks, and the slice was built again from synthesis to detailed
placement with ``make slice-ci`` at 8 threads. The outline script derived
the core height from the new cell area at 53% utilization.

2 Results
=========

The figures before and after the change are given below. Both are placed
with ideal clocks at the slow corner, with scan flops, clock gates, 5%
derates, the 10% macro derate and 30 ps of uncertainty.

===========================  =============  =============
Figure                       Depth 4 (P3)   Depth 6 (P11)
===========================  =============  =============
Instances                    8,940          11,527
Cell area (um2)              2,019.2        2,589.5
Utilization                  53.8%          53.8%
Setup slack, global place    +125.1 ps      +173.2 ps
Setup slack, detailed place  +80.5 ps       +68.7 ps
Hold slack (ideal clocks)    -6.2 ps        -6.8 ps
Scan chains                  6 x 606        6 x 795
===========================  =============  =============

The worst path after detailed placement runs from ``scan_en`` (476 ps
budget) through its buffer tree to the scan enable of
``u_input0.head_data_q[65]``. The worst functional path is well inside
the period. The equivalence proof of the stitched netlist against the RTL
passed, and so did the floorplan and scan check.

3 Not Checked
=============

Hold is left to repair after the clock tree. The picture shows the queue
logic drawn to the north end of the spine beside the arbiter, rather than
level with each bank's macros. Timing is met with it, and region guides
for the queues were not tried.
