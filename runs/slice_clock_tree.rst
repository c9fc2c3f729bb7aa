.. ----------------------------------------------------------------------------
.. slice_clock_tree.rst : bank macros on or off the clock tree
.. ----------------------------------------------------------------------------

==========================================
Runs C1 to C3: Clock Tree of the Slice
==========================================

1 Cause
=======

The first tree was built on the placed slice at depth 6 with the bank
macros as ordinary sinks. The tree builder gave the eight macros a short
branch of their own and balanced the flops against them, which spread the
clock over 145 ps.

.. code-block:: text

   C1  [INFO CTS-0901]  Latency 153.7 - 298.9 ps, skew 145.1 ps, largest slew at a register 38.3 ps, wire 8623 um
   C2  [INFO CTS-0901]  Latency 198.0 - 212.6 ps, skew 14.5 ps, largest slew at a register 32.7 ps, wire 8249 um
   C3  [INFO CTS-0901]  Latency 261.5 - 269.8 ps, skew 8.2 ps, largest slew at a register 32.9 ps, wire 8598 um

2 Fix
=====

In run C2 the macro clock pins were taken off the net before the tree and
joined to the tree above the clock gates afterwards, each through a
``BUFx4`` beside its pin. The flops then lay within 15 ps, and the latest of
them came 86 ps earlier. Run C3 added a skew limit of 20 ps to C2, which
made the tree 60 ps later and cost 33 ps of setup, so the flow sets no skew
limit. The flow keeps the arrangement of C2.

The figures after the tree, before any repair, are given below. All three
runs time the slow and the fast corner with clock wires estimated on M5.
They predate the port buffers and the case analysis on ``scan_en``, so the
worst setup path is the ``scan_en`` path into a clock gate in each.

============================  ==============  ==============  ==============
Figure                        C1              C2              C3
============================  ==============  ==============  ==============
Macros on the tree            As sinks        Joined          Joined
Skew limit                    None            None            20 ps
Sink latency (builder)        153.7 to 298.9  198.0 to 212.6  261.5 to 269.8
Setup slack                   -57.7 ps        -52.7 ps        -85.7 ps
Setup TNS                     -349.9 ps       -318.9 ps       -373.8 ps
Hold slack                    -65.8 ps        -58.7 ps        -59.9 ps
Clock buffers                 90              71              168
============================  ==============  ==============  ==============

3 Not Checked
=============

These were trial sessions in the build folder and were not routed. The
macro latency after C2 was read from the timer (144 to 191 ps at the slow
corner against a flop mean of 219 ps). Whether the top's flat timing
agrees with the slice's own for the macro paths was not checked.
