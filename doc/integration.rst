.. ----------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ----------------------------------------------------------------------------

==================================
Tungsten-MSB Integration Notes
==================================

1 Block Views
=============

The block is delivered as the hard macro ``tungsten_msb`` with the views
below, all rebuilt by ``make`` from the repository. The partition
``msb_slice`` is internal and is delivered only as part of the top.

==============  ===============================================================
View            Contents
==============  ===============================================================
GDS             Merged layout of the top with its four slices
LEF             Abstract of the top, pins on M4 to M7, supply on M8 and M9
Liberty         One file per corner (SS, TT, FF), function mode, without derate
Netlist         Routed Verilog netlist with scan
SPEF            Parasitics at each corner
SDC             Constraints for the modes ``func`` and ``shift``
==============  ===============================================================

2 Clocks and Resets
===================

``clk`` runs at up to 1.05 GHz and ``pclk`` at up to 100 MHz. The two are
asynchronous, and every crossing between them is inside the block. Both
resets are asynchronous at the pin and synchronized inside. They may be
asserted independently. Whenever both are low at once, as at power-on,
they must stay low together for at least six rising edges of each clock,
because the handshakes between the two domains are cleared only while both
domains are in reset. The effect of each reset is given in the Interface
Specification, section 6. A reset of ``clk`` alone is a cluster reset for
the launcher, which must restart at tag 0.

3 Launcher and Software
=======================

The launcher must obey the ingress contract of the Interface
Specification, section 3.4. It must synchronize ``apb_launch_enable`` into
``clk`` and present no new descriptor while it is low. Disabling does not
stop the block itself: every allocated workgroup completes and drains.

To change the slot size, software clears CTRL.ENABLE, waits until
STATUS.EMPTY reads 1, writes SLOT_SIZE and writes it again if it ends in
``pslverr``, reads STATUS until UNITS_IN_USE
shows the new value, and sets ENABLE again. The launcher's window must then
use the new SLOTS.

4 Test
======

``scan_en`` selects shift mode, in which both clocks run at up to 100 MHz.
The block has 37 chains (Interface Specification, section 2), none longer
than 1,000 flops. The six synchronizer flops with an asynchronous clear
are not scanned. The
SRAMs are disabled while ``scan_en`` is high and are not covered by scan.

5 Physical
==========

The block is a 2:1 rectangle. The write ports are on the west edge, the PA
port on the east edge, APB, clocks and resets on the north edge, and the
scan pins on the south edge. Signals use M1 to M7, and the supply grid uses
M8 and M9. The static IR drop inside the block is budgeted at 2% of the
supply at the top and 1% inside each slice, measured from feed points at the
bump pitch stated in the Floorplan and Budgets document.
