.. ----------------------------------------------------------------------------
.. constraints_early.rst : early sign-off runs of the constraints
.. ----------------------------------------------------------------------------

=================================
Runs E1 to E4: Early Constraints
=================================

1 Slice
=======

The slice constraints were run early on the placed DEF of P5 with a
configuration in the build folder, which adds port entries of 476 ps in
``func`` and 4 ns in ``shift`` (driver ``BUFx4_ASAP7_75t_L``, load 5 fF)
beside the locked limits. The first run (E1) failed:

.. code-block:: text

   FAIL  sdc  10 of 20 items passed
     fail derate/func: fakeram_256x64 -early -cell_check: the derate helps, by 10%
     fail input_delay/func: rd_bank[0], rd_bank[1], rd_row[0] and 588 more:
          no [[timing.port]] gives input_ns

An early derate of 0.90 on the macros' checks shortens their hold checks.
The SDC now derates the macro checks late only, by 1.10. The port entries
were missing from the first configuration. The second run (E2) gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and
sdc passed in both modes.

2 Top
=====

The top constraints were run early on the synthesized netlist, with
``msb_slice`` as a block without views and the project's model of
``fakeram7_128x64``. The first complete run (E3) failed on two exceptions of
the shift SDC whose comment held two words:

.. code-block:: text

   fail reasons: 2 of 17 exceptions have no reason: set_max_delay at
        constraints/tungsten_msb.shift.sdc:77, set_false_path at ...:78

The comment was rewritten, and the second run (E4) gave SIGNOFF PARTIAL
with exceptions, constrained and sdc passed. Paths into and out of the
slices, and the scan outputs of the slices, were not judged, because the
block has no Liberty yet.

3 Results
=========

The runs are summed up below.

=====  ======  =================  =====================
Run    Level   Input              Verdict
=====  ======  =================  =====================
E1     slice   P5 DEF             FAIL (sdc)
E2     slice   P5 DEF             PARTIAL, no failure
E3     top     synthesis netlist  FAIL (exceptions)
E4     top     synthesis netlist  PARTIAL, no failure
=====  ======  =================  =====================

The integration's own sign-off configurations were not available, so the
port entries above must be carried into the slice's configuration.
