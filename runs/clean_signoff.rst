.. ----------------------------------------------------------------------------
.. clean_signoff.rst : make signoff in one call from a clean checkout
.. ----------------------------------------------------------------------------

=========================================
Sign-off From a Clean Checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` was run once, in one call, on a
fresh clone of commit 641b448 with ``build/`` linked to an empty folder
under ``/var/cache``. Nothing else was built or copied into the clone. The
call rebuilt the platform copy, synthesized both levels, took the slice and
the top from floorplan to GDS at 8 threads, checked the committed feed
points, ran the whole sign-off of the slice and then of the top with
``--record``, and ran the project's own checks. It ended with exit status
0 after 2 h 30 min 20 s of wall time. The largest process held 16.9 GB.

2 Verdicts
==========

The results of the call are listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Feed points of the top         equal to the committed ones
``msb_slice`` sign-off         SIGNOFF PASS, 27 checks, die-area goal
                               15,947 um2 (at most 15,948)
``tungsten_msb`` sign-off      SIGNOFF PASS, 28 checks, die-area goal
                               136,900.5 um2 (at most 136,901), meshlet
                               rate 195 cycles (at most 210)
Scan shift                     6 slice chains and 37 top chains pass
Four-state reset               slice and top, RTL and netlist, pass
Idle power                     2.3% of full-load cell power
Flat timing                    pass
Release latency                5 cycles
Withdrawn shape                absent from 175 netlists and layouts
=============================  ==========================================

.. code-block:: text

   SIGNOFF PASS msb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tungsten_msb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   idle / load cell power: 0.023 (limit 0.150)
   scan flops on chains: 30111, flops without scan: 8

``lock`` printed N/A because the locked limits are not reachable from the
clone. The limits files of the clone are those of the working tree, which
``signoff lock`` compares with the lock and passes. ``record`` printed N/A,
as a first run on a clone has no earlier row to compare. The figures that
it wrote equal the rows of ``runs/signoff.csv`` that the working-tree runs
of slice run R8 and top run T15 recorded, so the clone's copy of that file
was left unchanged.

3 Comparison With the Working Tree
==================================

Both layouts of the clone came out equal to those of runs R8 and T15, which
were signed off in the working tree. Every sign-off figure of the two whole
runs equals the recorded one, among them setup +53.7 ps and hold +6.8 ps at
the top, setup +209.0 ps and hold +7.2 ps at the slice, and a top drop of
1.89% (estimates, typical-only SRAM views). Flat timing in the clone ran
with the port budgets counted from the mean over every register, as it did
at commit 641b448, and gave +0.3 ps of hold at SS. The run record of flat
timing against the top's sign-off gives the cause and the later fix.

4 Not Covered
=============

The call ran at commit 641b448, before the scan chains were ordered by
clock net (slice run R9, top run T18). Those layouts were signed off by
whole runs in the working tree, and the README names the commit of each.
The call did not build the hand-off package, which came later. The
release record repeats ``make signoff`` from a clean checkout of the
release commit, with the package and its manifest.
