.. ----------------------------------------------------------------------------
.. drc_coverage.rst : further draws of the sign-off deck, runs R9 and T18
.. ----------------------------------------------------------------------------

==========================================
Runs R9 and T18: DRC Draws and Coverage
==========================================

1 Runs
======

Each run of the sign-off deck checks a draw of the die's 10 um windows,
36 of the slice's 171 and 287 of the top's 1,431, and ``--seed N`` draws
others. Beside the draw of each whole sign-off run (seed 1), further
draws were run on the layouts of slice run R9 and top run T18, each as
``signoff run --only drc --seed N`` with an output folder of its own, by
``make drc-draws-slice`` and ``make drc-draws-top``. ``make drc-coverage``
then places each checked window on the die's grid from the shapes of its
clipped GDS and counts the windows that the draws checked together. As a
second count, the window files of all draws were hashed with the dates of
their GDS records blanked, and the number of distinct contents agreed
with the grid count to 2 windows in 577 at the top and exactly in the
slice.

2 Result
========

Every draw passed with no marker. Markers in the rules that the kit's
stock blocks also break are not judged (14,700 to 15,200 a draw in the
slice, about 217,000 at the top). The windows that each draw added are
listed below.

=============  ==========  ==================================  ===========
Level          Seeds       New windows, in seed order          Checked
=============  ==========  ==================================  ===========
``msb_slice``  1 to 11     36, 22, 10, 4, 4, 1, 5, 5, 4, 1, 2  94 of 171
                                                               (55.0%)
top            1 to 4      287, 123, 90, 75                    575 of
                                                               1,431
                                                               (40.2%)
=============  ==========  ==================================  ===========

.. code-block:: text

   94 of 171 windows (55.0%) checked by 11 draws
   575 of 1431 windows (40.2%) checked by 4 draws

The draws are not uniform over the die. Eleven uniform draws of 36 would
have checked about 158 of the slice's windows, and the last six draws
added 1 to 5 windows each, so further seeds would add little. Only 13
of the 77 unchecked slice windows lie wholly inside a bank macro. The
reports do not say how windows are drawn, so whether the deck can reach
the other 64 was not found.

3 Not Covered
=============

At the top, a draw took 90 to 96 minutes at 3 jobs beside other runs, so
only seeds 2 to 4 were completed. The remaining 856 windows of the top,
and 77 of the slice, were not checked by the deck. No draw found a
marker, so no fix was made in the flow.
