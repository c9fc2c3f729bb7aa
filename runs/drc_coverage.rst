.. ----------------------------------------------------------------------------
.. drc_coverage.rst : further draws of the sign-off deck, runs R9, T18 and T21
.. ----------------------------------------------------------------------------

================================================
Runs R9, T18 and T21: DRC Draws and Coverage
================================================

1 Runs
======

Each run of the sign-off deck checks a draw of the die's 10 um windows,
36 of the slice's 171 and 287 of the top's 1,431, and ``--seed N`` draws
others. Beside the draw of each whole sign-off run (seed 1), further
draws were run on the layouts of slice run R9 and top run T18, each as
``signoff run --only drc --seed N`` with an output folder of its own, by
``make drc-draws-slice`` (seeds 2 to 21) and ``make drc-draws-top``
(seeds 2 to 26). ``make drc-coverage`` then places each checked window on
the die's grid from the shapes of its clipped GDS and counts the windows
that the draws checked together. Every draw read the same GDS, which the
coverage step checks from the input hashes of the reports. As a second
count, the window files of all draws were hashed with the dates of their
GDS records blanked. The number of distinct contents was 116 in the slice,
equal to the grid count, and 1,263 at the top after 26 draws, 4 more than
the grid count, as after 15 draws.

Top draws 5 to 13 took 52 to 61 minutes each at 4 jobs, three side by
side, draws 14 and 15 took 46 minutes at 3 jobs, two side by side, and
draws 2 to 4 took 90 to 96 minutes at 3 jobs beside other runs, draws 16
to 26 took 50 to 70 minutes at 3 or 4 jobs, three side by side and partly
beside a whole sign-off run, and a slice draw 8 to 9 minutes at 3 jobs.

2 Result
========

Every draw passed with no marker. Markers in the rules that the kit's
stock blocks also break are not judged (13,400 to 16,200 a draw in the
slice, 214,000 to 219,800 at the top). The windows that each draw added are
listed below.

=============  ==========  ======================================  ===========
Level          Seeds       New windows, in seed order              Checked
=============  ==========  ======================================  ===========
``msb_slice``  1 to 21     36, 22, 10, 4, 4, 1, 5, 5, 4, 1, 2, 3,  116 of 171
                           3, 2, 1, 2, 1, 2, 2, 1, 5               (67.8%)
top            1 to 26     287, 123, 90, 75, 66, 54, 46, 44, 49,   1,259 of
                           35, 36, 28, 42, 29, 28, 18, 28, 28,     1,431
                           22, 20, 24, 18, 15, 16, 19, 19          (88.0%)
=============  ==========  ======================================  ===========

.. code-block:: text

   116 of 171 windows (67.8%) checked by 21 draws
   1259 of 1431 windows (88.0%) checked by 26 draws

The draws are not uniform over the die. Twenty-one uniform draws of 36
would have checked about 169 of the slice's windows, and 26 uniform
draws of 287 about 1,427 of the top's. The last ten slice draws added 1
to 5 windows each, and the last eleven top draws 15 to 28 each, so a
further top draw adds about 1% of the die while the slice's gain is near
its end. The reports do not say how windows are drawn, so whether
the deck can reach every window was not found.

3 Run T21
=========

The top of run T21 was drawn again in the clean checkout of release 1.3,
seeds 2 to 6, each as ``signoff run --only drc --seed N`` with an output
folder of its own and 4 jobs, beside the release sign-off's own draw
(seed 1). Seeds 2 and 3 ran side by side in 36 minutes each, and seeds 4
to 6 three side by side in 35 to 36 minutes. Every draw passed with no
marker (197,840 to 201,528 markers a draw in the rules that the kit's
stock blocks also break, not judged). ``make drc-coverage`` gave the
windows below.

=============  ==========  ======================================  ===========
Level          Seeds       New windows, in seed order              Checked
=============  ==========  ======================================  ===========
top, T21       1 to 6      287, 126, 95, 80, 65, 54                707 of
                                                                   1,431
                                                                   (49.4%)
=============  ==========  ======================================  ===========

.. code-block:: text

   707 of 1431 windows (49.4%) checked by 6 draws

4 Not Covered
=============

The remaining 172 windows of the top of run T18, 724 of the top of run
T21 and 55 of the slice were not checked by the deck. No draw found a
marker, so no fix was made in the flow.
