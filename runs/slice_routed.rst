.. ----------------------------------------------------------------------------
.. slice_routed.rst : slice from detailed placement to GDS and sign-off
.. ----------------------------------------------------------------------------

==========================================
Runs R1 to R6: Slice Routed to GDS
==========================================

1 Setting
=========

The slice at queue depth 6 was taken from detailed placement through the
clock tree, timing repair, global and detailed routing, fill, extraction
and the GDS merge by ``make slice-final slice-gds``, at 8 threads. The layout
from floorplan to GDS takes under two minutes. Sign-off read the
final DEF and GDS with ``--only slack,electrical`` and with ``--only
placement,macros,grid,routing,antenna,drc,lvs``, each with its own output
folder. The routed slice of run R6 is shown in ``msb_slice_routed.png``.

2 Causes and Fixes
==================

Run R1 met timing but failed ``electrical``, because 25 ports reached logic
with no buffer of their own. The input ports that fed a register through a
hold buffer passed, while the read request inputs and the scan outputs did
not.

.. code-block:: text

   fail port_buffers: 25 ports meet logic with no buffer or pad between: rd_bank[0], rd_bank[1], rd_valid, scan_out[0], scan_out[1] and 20 more

Detailed placement now puts a buffer on every signal port before its
repair (run R2). That run padded every narrow hold end on the global
routes as well, which cost 930 buffers for 63 misses, so the repair on the
global routes now pads only the ends that miss the margin (run R3).

.. code-block:: text

   R2  [INFO RSZ-0046] Found 63 endpoints with hold violations.
   R2  [INFO RSZ-0032] Inserted 930 hold buffers.
   R3  [INFO RSZ-0032] Inserted 60 hold buffers.

In run R3 the hold repair placed a 63 ps delay cell on the ``scan_en``
trunk, right behind its port, and the gating check of ``scan_en`` at the
clock gates fell to 15.7 ps on the global routes. A setup margin of 20 ps
in both repairs keeps hold repair off such paths (run R4).

Between runs R4 and R5 the functional SDC gained a case analysis that
holds ``scan_en`` low, so the scan enables are timed in the shift mode
alone. The worst setup path moved from the ``scan_en`` gating check to the
write bus inputs, and setup rose by about 100 ps. Hold after extraction
came out at 2.2 ps at the fast corner, against 6.0 ps on the global routes.
Run R6 raises the hold margin of both repairs from 6 to 9 ps, which leaves
6.2 ps at sign-off.

The figures of each run after extraction are given below, from the flow's
own final report and from sign-off.

=====  ===========================  =========  ========  ===========  ===========
Run    Change                       Setup      Hold      Sign-off     Sign-off
                                    (ps)       (ps)      setup (ps)   hold (ps)
=====  ===========================  =========  ========  ===========  ===========
R1     First route                  +83.4      +5.8      +80.6        +6.7
R2     Port buffers                 +74.5      +6.9      not run      not run
R3     Hold misses only on routes   +39.2      +5.2      not run      not run
R4     Setup margin 20 ps           +57.0      +4.9      +75.5        +5.4
R5     ``scan_en`` case analysis    +169.4     +2.2      +158.5       +2.4
R6     Hold margin 9 ps             +168.4     +5.6      +157.9       +6.2
=====  ===========================  =========  ========  ===========  ===========

3 Stages of Run R6
==================

The figures of run R6 at each stage are given below. Setup and hold are
the worst over the slow and the fast corner. Estimates are used up to the
global routes and extraction after detailed routing.

=========================  ========  ========  ==========  =========  ======  ==========  =====
Stage                      WNS (ps)  TNS (ps)  Setup (ps)  Hold (ps)  Cells   Area (um2)  Util.
=========================  ========  ========  ==========  =========  ======  ==========  =====
5 Detailed placement       0         0         +208.1      +6.5       12,373  2,663.3     54.2%
6 Clock tree               0         0         +142.9      -48.0      12,455  2,694.9     54.5%
7 Repair after the tree    0         0         +146.2      +9.0       14,740  2,847.9     55.4%
8 Global route, as routed  0         0         +135.1      +6.1       14,740  2,847.9     55.4%
8 Global route, repaired   0         0         +161.2      +9.0       14,919  2,858.1     55.5%
Final, extracted           0         0         +168.4      +5.6       14,919  2,858.1     55.5%
=========================  ========  ========  ==========  =========  ======  ==========  =====

Stage 5 is timed at the slow corner with ideal clocks, the others at both
corners with the tree. The global router ended with no overflow, using
19% of the tracks of M2 to M6. The detailed router ended with 0 violations
after 164,651 um of wire and 166,195 vias, and the antenna check found
nothing, since the kit has no antenna rules. The fill stage placed 208,952
filler cells.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 208952 filler instances.

4 Sign-off
==========

The sign-off items on the layout of run R6 are given below. The layout
checks ran with ``--seed 2``. On run R5, which differs only by the hold
cells of the lower margin, they passed as well with the default draw.

============  ======  ====================================================
Check         Result  Note
============  ======  ====================================================
slack         PASS    36 of 36 items, both modes at SS, TT and FF
electrical    PASS    13 of 13 items, every port buffered
placement     PASS    4 of 4 items
macros        PASS    7 of 7 items
grid          PASS    7 of 7 items
routing       PASS    6 of 6 items
antenna       N/A     The kit has no antenna rules
drc           PASS    3 of 3 items, on 36 of the die's 171 windows
lvs           PASS    7 of 7 items, the bank macros as black boxes
clocks        PASS    Clock slew 22 ps at TT, port registers within 16 ps
constrained   PASS    19 of 19 items
============  ======  ====================================================

.. code-block:: text

   figures: period_ns=0.952 setup_slack_ns=0.15793 hold_slack_ns=0.006216
   hold/func/FF pass 0.006216 ns (at least 0), u_bank2.ack_slot_q[2]$_DFFE_PP_/QN to u_bank1.u_queue.entry_data[3][121]$_DFFE_PP_/SI

The routed netlist was also proved equal to the RTL by the project's own
equivalence step (``make slice-final-equiv``, ``scan_en`` held at 0).

5 Not Checked
=============

The deck ran on 36 of the die's 171 windows, not on all of them. The
``sdc``, ``exceptions``, ``equiv``, ``gatesim``, ``power`` and ``ir``
checks of sign-off were not run on this layout, nor was a whole sign-off
run. The macro paths rest on the typical-only view. The worst hold path is
a scan hop, which the functional mode times as well. The SPEF and timing
views have not yet been read by the top.
