.. ----------------------------------------------------------------------------
.. slice_first_placement.rst : placed slice timing with scan and derates
.. ----------------------------------------------------------------------------

======================================
Run P2 to P7: Placed Slice Timing
======================================

1 Setting
=========

The slice was laid out through detailed placement by ``make slice-place``,
at the slow corner with LVT and SLVT cells, scan flops swapped in, clock
gates, derates of 5% on cells and nets and 10% on the macros, and an
uncertainty of 30 ps. Clocks are ideal. The timing-driven placer buffers
long nets on its own, and the repair stage fixes slew and capacitance only.
No ``repair_timing`` was run. The placed slice at depth 4 is shown in
``msb_slice_placed.png``.

2 Results
=========

The figures after global and detailed placement are given below. The
depth 4 runs are of two RTL versions, the first one (P2, P3) and the one of
the depth study (P4, P5).

=====  =====  ================  ========  ========  ==========  ===========
Run    Depth  Stage             WNS (ps)  TNS (ps)  Setup (ps)  Hold (ps)
=====  =====  ================  ========  ========  ==========  ===========
P2     4      Global placement  0         0         +125.1      -6.4
P3     4      Detailed          0         0         +80.5       -6.2
P4     4      Global placement  0         0         +170.1      -6.5
P5     4      Detailed          0         0         +75.2       -6.6
P6     6      Global placement  0         0         +167.6      -9.0
P7     6      Detailed          0         0         +92.1       -8.9
P8     4      Global placement  0         0         +204.8      -6.9
P9     4      Detailed          0         0         +80.3       -7.1
=====  =====  ================  ========  ========  ==========  ===========

Runs P8 and P9 differ from P4 and P5 only by the offset of the M5 straps
(1.0 um in place of 0.3 um), which keeps every strap clear of the macro
edges. With the old offset a strap pair straddled the edge of each west
macro and got no via to the macro's M4 stripes there.

The target of a WNS no worse than -48 ps is met with every margin above.
Hold is negative by a few picoseconds with ideal clocks, which the hold
repair after the clock tree is meant to cover. A trial global route of P5
(not a stage of the flow) ended with no overflow and 18% of the tracks used.

3 Worst Paths
=============

The worst path of P5 runs from the input ``scan_en`` to the SE pin of
``u_read_port.data_q[117]``. The input delay of 476 ps, two repair buffers
and two levels of the ``scan_en`` tree leave 75 ps. It is a path of the
port budget, not of the RTL.

.. code-block:: text

   476.0  476.0 v input external delay
    55.7  543.9 v load_slew344/Y (BUFx6f_ASAP7_75t_L)
    66.1  610.0 v load_slew346/Y (BUFx3_ASAP7_75t_L)
   104.4  714.5 v scan_en_l1_271/Y (BUFx4_ASAP7_75t_L)
    71.1  785.6 v scan_en_l0_254/Y (BUFx4_ASAP7_75t_L)
                75.2   slack (MET)

The worst register paths of P5 are given below, with the cells between the
registers.

=================================  ===================================  =====  =========
Start                              End                                  Cells  Slack (ps)
=================================  ===================================  =====  =========
``u_read_port.output_select[2]``   ``u_read_port.data_q[96]``           6      +303.7
``u_input0.head_request_q[3]``     ``u_bank3.u_queue.room_q``           15     +307.5
``u_read_port.request_select[0]``  ``u_bank0.u_sram_high.u_macro``      5      +396.3
``u_bank3.u_sram_high.u_macro``    ``u_read_port.data_q[96]``           2      +422.8
``wr2_valid``                      ``u_input2.u_gate.u_icg`` (enable)   3      +215.9
=================================  ===================================  =====  =========

No register path of the slice needs an RTL change at this stage. The read
data select ``output_select`` drives 128 multiplexer gates through three
buffers in series (about 240 ps of the 567 ps). The grant path is the
deepest at 15 cells. Both keep over 300 ps with ideal clocks. The paths into
clock gate enables will lose the insertion delay of their gated branch once
the tree is built, and synthesis put the first RTL's grant path into a gate
enable at 11 ps of slack, so they are the first to check after the tree.

4 Not Checked
=============

Nothing after detailed placement was run: no clock tree, hold repair,
routing or extraction. All macro timing rests on the typical-only view and
is an estimate. The floorplan of P6 and P7 is wider in height only (186.3
um of core against 174.69 um), as section 1 of the floorplan document
derives.
