.. ----------------------------------------------------------------------------
.. flat_hold.rst : flat timing against the top's sign-off, hold
.. ----------------------------------------------------------------------------

==========================================
Flat Timing Against the Top's Sign-off
==========================================

1 Difference
============

The top's sign-off of run T15 gave +15.8 ps of hold at SS and +6.8 ps at
FF. Flat timing of the same layout, with both netlists and the parasitics
of every slice copy, gave +0.3 ps and +1.2 ps. The worst flat path at SS
ran from the shader input ``wr2_index[1]`` to
``u_ingress_port2.port_entry[132]``, inside the top, and the top's
sign-off reported the same path as its own worst. The two reports are
compared below, in ps.

==============================  ==========================  =========================
Item                            Top sign-off                Flat
==============================  ==========================  =========================
Reference register              ``slot_prim_address[181]``  ``entry_data[4][74]``
Clock arrival at the reference  339.2                       320.6
Data arrival at the D pin       418.8                       400.6
Clock arrival at the capture    389.4                       386.7
Uncertainty and library hold    8.0 + 5.6                   8.0 + 5.7
Slack                           +15.8                       +0.3
==============================  ==========================  =========================

The reference register of the port budgets was one of the slot
allocator's in the top's sign-off, and one of the queue of bank 2 in
slice 3 in flat timing.

The shader inputs have a minimum input delay of 0, counted from the mean
clock arrival at the registers. The top's sign-off reads each slice as a
block, so the mean is taken over the top's own registers, and the register
nearest it clocks at 339.2 ps. Read flat, the 19,080 slice registers join
the mean, and the register chosen was a slice register at 320.6 ps. Every
input then launched 18.6 ps earlier, which took that much from the hold
slack of every input path. Derates, uncertainty and the clock tree were
the same in both. The rest, 2.7 ps at the capture clock, comes from the
parasitics. Flat timing reads the flow's extraction of the top, and the
sign-off reads its own.

2 Fix
=====

The flat view was wrong. The port budgets are the top's contract with the
cluster, and the top's sign-off fixes the register that they count from at
each corner. Flat timing now takes those registers from the effective SDC
of the top's sign-off for each mode and corner, and fails if it cannot
find them (case ``missing_reference``). The two views then differ only in
their model of the slices and in their parasitics.

3 Result
========

``make flat-timing`` was run again on the layouts of runs T15 and R8 with
the reference registers of the top's whole sign-off on T15. The worst
slack in ps is listed below.

=====  ======  =====  ============  ===========  ==========
Mode   Corner  Check  Top sign-off  Flat before  Flat after
=====  ======  =====  ============  ===========  ==========
func   SS      hold   +15.8         +0.3         +16.9
func   FF      hold   +6.8          +1.2         +8.1
func   SS      setup  +53.7         +35.1        +35.1
func   FF      setup  +232.7        +239.9       +232.5
=====  ======  =====  ============  ===========  ==========

Flat hold is now within 1.3 ps of the top's sign-off at both corners, and
its margin is positive for the same reason as the sign-off's. Inside the
slices, flat hold equals the slice's own flow timing to 0.1 ps.

.. code-block:: text

   Port budgets, func at SS: the top's sign-off reference pins, clk from u_slot_allocator.slot_prim_address[181]$_DFFE_PP_/CLK, pclk from u_apb.read_data_q[13]$_DFFE_PP_/CLK.
   func   SS      hold   +16.9    +16.9    +20.2    +65.4
   func   FF      hold   +8.1     +8.1     +8.2     +16.1

4 Open
======

Flat setup at SS is 18.6 ps below the top's sign-off. Its worst path runs
from ``u_slice3/u_input0.credit_q`` out of the slice to the enable of the
crossbar's clock gate, at +35.1 ps flat. The top's sign-off times the same
path through the slice's SS view at +61.0 ps, so the view reads this
output about 26 ps faster than the slice's netlist does. The flat margin
stays positive. Section 6 gives the cause, the flow's extraction that
flat timing then read.

5 Layouts of Runs R9 and T18
============================

``make flat-timing`` was run on the layouts of slice run R9 and top run
T18 with the reference registers of the top's whole sign-off on T18. The
worst slack in ps is listed below.

=====  ======  =====  =======  ===========  ===========  ========
Mode   Corner  Check  Flat     Inside top   Inside       Across a
                                            slices       boundary
=====  ======  =====  =======  ===========  ===========  ========
func   SS      setup  +53.8    +67.9        +274.1       +53.8
func   SS      hold   +24.1    +24.1        +24.5        +59.0
func   FF      setup  +236.1   +236.1       +501.5       +311.7
func   FF      hold   +8.6     +12.0        +8.6         +15.7
shift  SS      hold   +24.1    +24.1        +24.5        +59.0
shift  FF      hold   +8.6     +12.0        +8.6         +15.7
=====  ======  =====  =======  ===========  ===========  ========

The worst flat hold now lies inside a slice at FF, 2.0 ps above the
slice's sign-off (+6.6 ps) and 0.1 ps below the slice's own flow timing.
Inside the top, flat hold at FF is +12.0 ps. The worst flat setup is the
same crossbar gate path as in section 4, at +53.8 ps, 14.4 ps below the
top's sign-off figure of +68.2 ps. The flat margin is positive in every
mode and corner because each level keeps its own hold margin and the port
budgets count from the registers that the top's sign-off uses. The
four sessions took 355 s at one thread each.


6 Sign-off Parasitics
=====================

Flat timing read the layout flow's extraction of both levels until commit
3a3adf8. It now reads the parasitics that each level's whole sign-off run
extracted, at SS and FF, and the top's sign-off now reads slice views
written from the slice's sign-off parasitics (Timing Views Against the
Routed Layouts, section 3). ``make flat-timing`` was run on the layouts of
runs R9 and T18 with the sign-off runs of the clean checkout of commit
b2958fe (Sign-off From a Clean Checkout, section 5). The worst slack in ps
is listed below.

=====  ======  =====  =======  ===========  ===========  ========  ========
Mode   Corner  Check  Flat     Inside top   Inside       Across a  Top
                                            slices       boundary  sign-off
=====  ======  =====  =======  ===========  ===========  ========  ========
func   SS      setup  +74.1    +74.1        +280.7       +74.6     +73.0
func   SS      hold   +19.5    +19.5        +21.7        +53.2
func   FF      setup  +239.4   +239.4       +501.1       +312.1
func   FF      hold   +8.2     +8.2         +8.4         +11.4     +8.2
shift  SS      hold   +19.5    +19.5        +21.7        +53.2
shift  FF      hold   +8.2     +8.2         +8.4         +11.4
=====  ======  =====  =======  ===========  ===========  ========  ========

The crossbar gate path of section 4 now reads +74.6 ps flat and +73.0 ps
in the top's sign-off, and the top's worst setup and hold lie within
1.1 ps of flat timing. The gap of section 4 came from the parasitics:
on the same layouts and reference registers the path read +53.8 ps with
the flow's extraction of both levels and +74.6 ps with the sign-off's.
How the difference divides between the slice's nets and the top's was
not measured. The four sessions took 143 to 156 s at one thread each.
