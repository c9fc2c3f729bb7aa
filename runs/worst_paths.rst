.. ----------------------------------------------------------------------------
.. worst_paths.rst : worst setup and hold paths of runs R9 and T21
.. ----------------------------------------------------------------------------

==========================================
Runs R9 and T21: Worst Paths
==========================================

1 Run
=====

``make worst-paths`` times each level as its whole sign-off run did, from
that run's parasitics and effective SDC, one mode and corner a session,
and lists the five worst setup paths at SS and the five worst hold paths
at SS and FF of each mode. The runs were the release sign-off of slice
run R9 and of top run T21 in the clean checkout of release 1.3, the top's
with the slice views written from the slice's sign-off parasitics. The
lists are committed beside this record as ``worst_paths.txt``. Skew is the capture clock's arrival less the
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
top            func   setup  SS          +38.0     -51.2  26     2%
top            func   hold   SS          +14.6     +65.9  3      16%
top            func   hold   FF          +7.4      +35.8  3      26%
top            shift  setup  SS          +1,692.5  0.0    8      0%
top            shift  hold   FF          +7.4      +35.8  3      26%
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

Top setup. The five worst paths run from an ingress port's head select
to its address generator's stage registers (slot start and index limit),
21 to 26 cells deep. The worst, from ``u_ingress_port0.head_select[2]`` to
``u_address_generator0.stage_start[4]``, spends 788 ps after the clock
to output of its flop, through OR, OA and AND5 cells. Three repair
buffers take 124 ps of it, and two hold buffers that the ECO put ahead of
the endpoint take 53 ps.
The launching flop sits behind the port's clock gate and clocks 51 ps
after the capturing flop, which sits behind two gates. Wires are 2% of
the delay. Run T18's worst path, a slice credit into the crossbar's
clock gate at +73.0 ps, is not among the five of run T21.

Top hold. The shader data and kind inputs reach the ingress port
registers, which clock 33 to 42 ps (FF) and 55 to 66 ps (SS) after the
reference. The ECO pads these paths to 12 ps at FF by its own timing,
the margin that run T17 showed the flow needs at these inputs, and
sign-off reads 7.4 ps on the worst of them. One internal path among the
five at FF, from the slot allocator's commit header to the crossbar,
reads +8.1 ps.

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
