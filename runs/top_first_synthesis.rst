.. ----------------------------------------------------------------------------
.. top_first_synthesis.rst : first top synthesis with the slices as boxes
.. ----------------------------------------------------------------------------

====================================
Run TS1: First Top Synthesis
====================================

1 Result
========

The top ``tungsten_msb`` was synthesized at the slow corner with the four
``msb_slice`` instances as black boxes (``make synth-top``). The counts are
given below.

============================  ===========
Figure                        Value
============================  ===========
Instances, slices left out    30,337
Of them buffers, inverters    5,164
Flops                         11,016
Clock gates                   1,460
SLVT share                    5.4%
Cell area                     5,499.7 um2
Macros                        2 (``fakeram7_128x64``)
============================  ===========

Without buffers and inverters the top holds about 25,200 cells, under the
locked ceiling of 28,000. Synthesis met 952 ps by its own estimate, with
13 ps to spare. The log lines are kept in ``tools/logs/top_first_synthesis.txt``.

2 Paths for the RTL
===================

Two paths of the estimate are close to the period and should be shortened
in the RTL while that is cheap.

=======================================  =======================================  =====  ===========
Start                                    End                                      Cells  Slack (ps)
=======================================  =======================================  =====  ===========
``u_clk_reset.u_sync.sync_stage2``       ``wr2_ready`` (port, 475 ps outside)     3      +12
``u_ingress_port1.fifo_count[0]``        enable of ``u_slot_allocator.            26     +21
                                         capture_tag``
=======================================  =======================================  =====  ===========

The first path gates ``wrN_ready`` with the synchronized reset. The
synchronizer's last stage is an asynchronous-clear flop, the slowest kind,
and it also drives the reset tree of the whole ``clk`` domain, so the port
path inherits its load. A copy of the reset flag registered for the ready
gating alone would leave the rest of the budget to the wire. The second
path runs from the ingress FIFO occupancy of port 1 through the round robin
of the slot allocator to the load enable of the captured tag, 26 cells in
one cycle. A registered "descriptor at the head" flag per port would cut it.

Synthesis also warns that the read of ``fifo_entry`` in
``rtl/top/msb_output_stage.sv`` line 222 can pass the end of its 7 entries,
where simulation gives x and the netlist any value.

3 Not Checked
=============

No layout of the top was made, so these slacks are estimates without wires
of the real floorplan.
