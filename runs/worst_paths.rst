.. ----------------------------------------------------------------------------
.. worst_paths.rst : worst setup and hold paths of runs R9 and T18
.. ----------------------------------------------------------------------------

==========================================
Runs R9 and T18: Worst Paths
==========================================

1 Run
=====

``make worst-paths`` times each level as its whole sign-off run did, from
that run's parasitics and effective SDC, one mode and corner a session,
and lists the five worst setup paths at SS and the five worst hold paths
at SS and FF of each mode. The runs were the whole sign-off of slice run
R9 and of top run T18 (``--record``), the top's with the slice views
written from the slice's sign-off parasitics (commit b2958fe). Those
views time the worst path's slice output 4.8 ps faster than the views
from the flow's extraction did, and its slack rose from +68.2 ps. The lists are committed beside this
record as ``worst_paths.txt``. Skew is the capture clock's arrival less the
launch clock's, with an input port launched at the arrival of the
reference register of the port budgets. The worst slack of each group is
given below in ps.

=============  =====  =====  ==========  ========  =====  =====  ====
Level          Mode   Check  Corner      Slack     Skew   Depth  Wire
=============  =====  =====  ==========  ========  =====  =====  ====
``msb_slice``  func   setup  SS          +209.0    -45.3  8      1%
``msb_slice``  func   hold   SS          +11.3     +30.8  3      1%
``msb_slice``  func   hold   FF          +6.6      +14.5  3      5%
``msb_slice``  shift  setup  SS          +5,733.0  -45.3  8      0%
``msb_slice``  shift  hold   FF          +6.6      +14.5  3      5%
top            func   setup  SS          +73.0     +56.5  7      8%
top            func   hold   SS          +19.5     +56.3  3      14%
top            func   hold   FF          +8.2      +30.2  3      7%
top            shift  setup  SS          +1,685.6  0.0    9      0%
top            shift  hold   FF          +8.2      +30.2  3      7%
=============  =====  =====  ==========  ========  =====  =====  ====

2 What Limits Each Group
========================

Slice setup. All five paths run from a shader port's ``valid`` through
the input stage's request logic to its head registers, seven or eight
cells after an input buffer. The port budget leaves 476 ps of the period,
counted from the reference register, a bank queue flop behind two levels
of clock gating at 230 ps. The input stage's own flops clock 45 ps
earlier, behind one gate, and that skew is charged to every input path.
Wires are 1% of the delay.

Slice hold. The shader data inputs reach the input-stage registers
through an input buffer and a hold cell. Their minimum input delay is 0
from the reference, and the capture flops clock 9 to 31 ps after it. The
flow pads these paths to a 9 ps margin at FF, so the margin left at
sign-off is that padding (Hold Cells by Cause, section 2).

Top setup. The worst path leaves ``u_slice3`` at its credit output and
reaches the enable of the crossbar's clock gate. The slice's view gives
390 ps from its clock pin to the output, its own clock tree included. The
credit then crosses from the east end of the slice row to the crossbar
through three repair buffers (180 ps) and an OR tree of the slices'
credits three cells deep (217 ps), and the gate's setup takes 48 ps. The
gate clocks 57 ps after the slice's clock pin, which helps. The other four
are the scoreboard's completion compare behind ``ack_count_valid``, 19 to
23 cells deep, and the descriptor memory's address, where the macro's
clock arrives 156 ps before that of the launching register and 15% of
the delay is wire.

Top hold. The shader data and tag inputs reach the ingress port
registers, which clock 30 ps (FF) to 56 ps (SS) after the reference.
The ECO pads these paths to 12 ps at FF, the margin that run T17 showed
the flow needs at these inputs.

Shift mode. The slice's shift figures are its functional paths, whose
clock runs at 10 ns in shift. At the top the worst shift setup is the
APB block's path from ``apb_pwdata`` and ``apb_paddr`` to ``apb_pslverr``
and ``apb_prdata``, whose input and output budgets of 4,000 ps each take
most of the 10 ns. Hold in shift mode is the same shader input group as
in the functional mode, since every port keeps a minimum of 0. The scan
shift paths themselves have 15.7 ps or more across a slice boundary in
flat timing (Flat Timing Against the Top's Sign-off, section 5).

3 Not Covered
=============

Setup at FF and TT and hold at TT were not listed. Paths that touch the
SRAM macros are estimates, since their timing views are typical only.
