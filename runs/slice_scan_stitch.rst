.. ----------------------------------------------------------------------------
.. slice_scan_stitch.rst : scan stitch findings on the first slice layout
.. ----------------------------------------------------------------------------

===============================
Run P1: Scan Stitch of the Slice
===============================

1 Clock Gates Tied Closed in Shift
==================================

The first synthesized slice held 539 clock gates. The ten of the
``msb_clock_gate`` wrapper take ``scan_en`` on SE, but the 529 that
synthesis inferred had SE on a tie-low net, the same net that drives the
scan outputs:

.. code-block:: text

   529 ICGx1_ASAP7_75t_L instances with .SE(_08730_)
   TIELOx1_ASAP7_75t_L _12944_ ( .L(_08730_) )

In shift such a gate follows its functional enable, so the flops behind a
closed gate would not shift and their chain would break. The stitch stage
now disconnects every clock gate's SE and hangs it on the ``scan_en`` tree
with the flops' SE pins. The tie cells and buffers left without loads are
removed.

2 Open Supply Pins
==================

The first run of the stage check on the stitched slice failed:

.. code-block:: text

   CHECK FAIL: supply pin scan_en_l0_0/VDD is not on a POWER net
   CHECK FAIL: supply pin scan_en_l0_0/VSS is not on a GROUND net
   CHECK FAILED: 12 findings

The 272 buffers of the ``scan_en`` tree are created by script and had not
been joined to the supply nets. The stitch and the repair stage now run
``global_connect`` after they add cells. The grid trace of the same check
also failed on the stitched slice, because cells are not yet on their rows
after global placement, so the flow traces the grid only after the
floorplan and after detailed placement.

3 Result
========

The results before and after the fixes are given below.

================================  ===========  ==========
Item                              Before       After
================================  ===========  ==========
Clock gates with SE on scan_en    10 of 539    539 of 539
Open supply pins after stitch     544          0
Stage check on the stitched slice FAIL         PASS
================================  ===========  ==========

The chains were traced through the placed DEF by the floorplan and scan
check (six chains of 604 to 606 flops at depth 4). A shift simulation
through the chains was not run.
