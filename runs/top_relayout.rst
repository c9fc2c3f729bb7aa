.. ----------------------------------------------------------------------------
.. top_relayout.rst : top runs T20 and T21 on the mended top RTL
.. ----------------------------------------------------------------------------

==========================================
Top Runs T20 and T21: Mended Top RTL
==========================================

1 Setting
=========

The top's RTL changed in the slot allocator and the APB block (RTL Freeze
and Outline Figures, section 4). The slice is unchanged, and the clean
rebuild of run R9 gave the same netlist, DEF and GDS as the package of
release 1.1. Each run took the top from synthesis to GDS with
``make top-gds`` at 8 threads, in about 11 minutes, with the flow of
the release except for the ECO stage named below. Sign-off read the final
DEF and GDS, first with ``--only slack,electrical`` and then with a whole
run.

Run T20 used the first form of the mended APB block, whose slot size in
use was loaded only by a slot size answer. The testbench then found that
a power-on reset shorter than one answer left it at 0 with ``clk`` at
30 ns, so a power-on reset now loads the reset value of SLOT_SIZE. Run
T21 is the layout of the final RTL, and its layout is the one signed off.

2 Causes and Fixes
==================

Run T20 met timing at sign-off (setup +57.5 ps, hold +8.6 ps) but failed
``electrical`` on the ``scan_en`` trunk at the slow corner in both modes.

.. code-block:: text

   fail slew/func/SS: 8 pins over; worst scan_en_l2_889/A 0.344 ns (at most 0.32), max_length9464/A 0.3435 ns (at most 0.32)

Trunk buffer ``scan_en_l3_904`` was a ``BUFx12f`` after detailed placement
and a ``BUFx2`` in the final DEF, driving five trunk buffers and two
buffers that electrical repair had put on its wire. The ``scan_en`` cells
are held during timing repair, but design repair ahead of it may still
size them, and functional mode sees no timing on ``scan_en``. The ECO
stage now restores every ``scan_en`` tree buffer that repair left smaller
than the stitch made it, lets it move and reroutes its nets. Buffers that
repair made larger stay. In run T21 it restored three buffers, and the
second ECO pass found none.

3 Results
=========

The flow's figures of the final stage and the sign-off figures are listed
below against run T18, the layout of release 1.1.

=================================  ===========  ===========  ===========
Figure                             Run T18      Run T20      Run T21
=================================  ===========  ===========  ===========
Flow, setup slack (SS)             +52.3 ps     +46.7 ps     +30.3 ps
Flow, hold slack                   +10.2 ps     +11.9 ps     +11.9 ps
Instances, routed                  44,056       43,418       45,227
Sign-off, setup slack              +73.0 ps     +57.5 ps     +38.0 ps
Sign-off, hold slack               +8.2 ps      +8.6 ps      +7.4 ps
Sign-off, ``electrical``           pass         fail         pass
Sign-off, whole run                PASS         not run      PASS
Power at TT (estimate)             212.0 mW     -            211.0 mW
Static drop VDD, VSS (estimate)    1.74, 1.89%  -            1.73, 1.89%
Flat timing, setup and hold        +74.1, +8.2  -            +38.0, +7.4
=================================  ===========  ===========  ===========

The worst setup path of run T21 at SS runs inside the top, from
``u_ingress_port0.head_select[2]`` to ``u_address_generator0.stage_start[4]``
(+38.0 ps), in logic that the mend did not touch. Across the slice
boundary the worst is +87.9 ps (flat timing), and the worst hold is at
FF. The top holds 1,171 more instances than run T18, and its SLVT
share fell from 13.55% to 9.92%.

Unchecked here: the DRC coverage draws, the dense supply grid variant of
run T19 and the stuck-at fault grading were not repeated on run T21.
