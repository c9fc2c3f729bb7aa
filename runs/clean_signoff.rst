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

5 Commit b2958fe
================

5.1 Run
-------

Commit b2958fe moved the top's sign-off to slice views written from the
slice's sign-off parasitics (``make slice-signoff-views``, run between the
two sign-off runs). ``make -j2 signoff SIGNOFF_ARGS=--record`` was run
once on a fresh clone of that commit, with ``build/`` linked to an empty
folder under ``/var/cache``. It rebuilt the platform copy and both levels
to GDS, ran the slice's whole sign-off, wrote the slice's sign-off views,
ran the top's whole sign-off, the project's own checks, the pin checks and
``make handoff``, and compared the package's manifest with the committed
one. The call took 1 h 35 min 50 s of wall time, and its largest process
held 17.1 GB. It ended with exit status 2, on the manifest comparison
alone, as listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Feed points of the top         equal to the committed ones
Pin tables                     751 slice pins, 1,344 top pins
``msb_slice`` sign-off         SIGNOFF PASS, 28 checks
Slice sign-off views           written, equal to the committed views
``tungsten_msb`` sign-off      SIGNOFF PASS, 29 checks, setup +73.0 ps,
                               hold +8.2 ps
Scan shift                     6 slice chains and 37 top chains pass,
                               8 flops without scan
Four-state reset               slice and top, RTL and netlist, pass
Idle power                     2.4% of full-load cell power
Flat timing                    pass
Vt mix                         pass
Release latency                5 cycles over 773 beats
Withdrawn shape                absent from 171 netlists and layouts and
                               194 platform files
Pin checks                     both levels match their pin tables
``make handoff``               both levels packaged
Manifest                       7 of 111 files differ from the committed
                               manifest
=============================  ==========================================

``lock`` printed N/A in both sign-off runs, as the locked limits are not
reachable from the clone, and ``record`` printed N/A, as in section 2.

5.2 Comparison With the Working Tree
------------------------------------

Both layouts came out equal, DEF and GDS, to those of slice run R9 and
top run T18. The slice's sign-off figures equal its recorded ones. The
top's setup slack rose from +68.2 ps to +73.0 ps on its worst path, from
``u_slice3/wr0_credit`` to the enable of the crossbar's clock gate, which
the slice's sign-off view times faster than the view from the flow's
extraction did. The top's hold slack (+8.2 ps) is unchanged, and its
power fell from 212.023 mW to 212.018 mW. Flat timing ran with the flow's
extraction, as it did at that commit, and gave the figures recorded
before, +53.8 ps of setup at SS and +8.6 ps of hold at FF.

The seven files that differ from the committed manifest are the three
slice views, now written from the slice's sign-off parasitics, the copies
of ``runs/signoff.csv`` in both folders with the top's new figures, the
top's clock summary, which reads the slice views' latency, and the top's
view check table. The committed manifest was not written again at that
commit; section 6 records the run from which it was.

6 Commit 6999e25, Release Bars
==============================

6.1 Run
-------

``make -j2 signoff SIGNOFF_ARGS=--release`` was run once on a fresh clone
of commit 6999e25, with ``build/`` linked to an empty folder under
``/var/cache`` and an empty ``HOME``. It rebuilt the platform copy and both
levels to GDS, ran the release sign-off of the slice, wrote the slice's
sign-off views, ran the release sign-off of the top, the project's own
checks, the pin checks and ``make handoff``, and compared the package's
manifest with the committed one. The call took 3 h 21 min 15 s of wall
time beside no other run, and its largest process held 17.0 GB. It ended
with exit status 2, on the manifest comparison alone.

=============================  ==========================================
Step                           Result
=============================  ==========================================
``msb_slice`` release          SIGNOFF PASS, 29 checks
Slice sign-off views           written
``tungsten_msb`` release       SIGNOFF PASS, 30 checks, setup +73.0 ps,
                               hold +8.2 ps, power 212.02 mW
Scan shift                     6 slice chains (4,770 flops) and 37 top
                               chains (30,111 flops) pass, 8 flops
                               without scan
Four-state reset               slice and top, RTL and netlist, pass
Idle power                     2.4% of full-load cell power
Flat timing                    +74.1 ps setup at SS, +8.2 ps hold at FF
Vt mix                         pass
Release latency                5 cycles over 773 beats
Withdrawn shape                absent from 171 netlists and layouts and
                               194 platform files
Pin checks                     751 slice pins and 1,344 top pins match
                               their pin tables
``make handoff``               both levels packaged, 111 files
Manifest                       24 of 111 files differ from the committed
                               manifest
=============================  ==========================================

.. code-block:: text

   SIGNOFF PASS msb_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS tungsten_msb: 30 passed; not applicable: lock, frozen, antenna, faults
   figures: bench_meshlet_cycles=195 ... power_mw=212.02 period_ns=0.952
     setup_slack_ns=0.07304 hold_slack_ns=0.008231 timed_endpoints=53396
   manifest: 24 differences between runs/handoff_manifest.txt and build/handoff/manifest.txt

``lock`` printed N/A in both release runs, as the locked limits are not
reachable from the clone. Every other release bar passed with nothing
open or pending.

6.2 Comparison With the Working Tree
------------------------------------

The 24 files that differ are, in each level's folder, the run records
changed since the manifest was last written (``clean_signoff.rst``,
``flat_hold.rst``, both sign-off excerpts, ``signoff.csv``,
``view_check.rst``, ``worst_paths.rst`` and ``worst_paths.txt``), the
three slice views, written from the slice's sign-off parasitics, the
top's three timing views and view check table, written with those slice
views, and the top's clock summary, which reads their latency. The
layouts, netlists, parasitics and constraints in the package are equal to
the committed manifest's. The top's sign-off figures equal those recorded
in ``runs/signoff.csv`` from the working tree.

The manifest was then written from this clone's package, after the run
records of this section were added to it, with ``make handoff`` and
``make handoff-record``, and committed.
