.. ----------------------------------------------------------------------------
.. release_1.1.rst : release 1.1 of Tungsten-MSB
.. ----------------------------------------------------------------------------

===================================
Tungsten-MSB Release 1.1
===================================

1 Release Commit
================

Release 1.1 is commit 8aac099, tagged ``v1.1``. It holds the same layouts
as release 1.0, slice run R9 and top run T18, built from the flow of
commit e3feef6. Against release 1.0 it signs the top off with slice views
written from the slice's own sign-off parasitics, carries the top's timing
views in the hand-off package, and checks ``pa_header`` on every beat of a
meshlet in the testbench, as the Interface Specification, section 4, now
defines it. Its hand-off manifest (``runs/handoff_manifest.txt`` at that
commit) lists 111 files. The RTL and the constraints are those of
release 1.0.

2 Runs From a Clean Checkout
============================

``make -j2 signoff SIGNOFF_ARGS=--release`` was run once on a fresh clone
of commit 8aac099, placed beside the locked limits so that the ``lock``
check could read them, with ``build/`` linked to an empty folder under
``/var/cache`` and an empty ``HOME``. The call rebuilt the platform copy,
synthesized both levels, took both to GDS, checked the committed feed
points, wrote the pin tables, ran the release sign-off of the slice,
wrote the slice's sign-off views, ran the release sign-off of the top, ran
the project's own checks and the pin checks, built the hand-off package
and compared its manifest with the committed one.

The call ended with exit status 0 after 1 h 56 min 43 s of wall time
beside no other run, and its largest process held 17.1 GB. Each step's result is listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Feed points of the top         equal to the committed ones
Pin tables                     751 slice pins, 1,344 top pins
``msb_slice`` release          SIGNOFF PASS, 30 checks
Slice sign-off views           written
``tungsten_msb`` release       SIGNOFF PASS, 31 checks, setup +73.0 ps,
                               hold +8.2 ps, power 212.02 mW
Scan shift                     6 slice chains (4,770 flops) and 37 top
                               chains (30,111 flops) pass, 8 flops
                               without scan
Four-state reset               slice and top, RTL and netlist, pass
Idle power                     2.4% of full-load cell power
Flat timing                    +74.1 ps setup at SS, +8.2 ps hold at FF
Vt mix                         SLVT 13.55% top, 0.27% slice, 6.14% whole
                               block
Release latency                5 cycles over 773 beats
Withdrawn shape                absent from 171 netlists and layouts and
                               194 platform files
Pin checks                     751 slice pins and 1,344 top pins match
                               their pin tables
``make handoff``               both levels packaged
Manifest                       equal to the committed one, 111 files
=============================  ==========================================

.. code-block:: text

   idle / load cell power: 0.024 (limit 0.150)
   scan flops on chains: 30111, flops without scan: 8
   searched 171 netlists and layouts and 194 platform files: 0 name fakeram_256x128
   manifest: build/handoff/manifest.txt matches runs/handoff_manifest.txt, 111 files

The manifest holds the checksums of the GDS, DEF, netlists, parasitics,
views and constraints, so both layouts came out equal to those of the
working tree that were signed off with ``--record``.

3 Release Reports
=================

Both ``--release`` runs ran every check, and nothing was left open or
pending. The ``lock`` check found the project's limits equal to the
locked ones at both levels. The verdicts and main figures are given below.

.. code-block:: text

   SIGNOFF PASS msb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=10867 die_area_um2=15947 core_area_um2=15362 cell_area_um2=2756.7
     wire_length_um=1.6979e+05 power_mw=43.532 period_ns=0.952 setup_slack_ns=0.20895
     hold_slack_ns=0.006646 timed_endpoints=21964 exceptions=2 excepted_endpoints=0
   goals die_area_um2 pass 15947 (at most 15948)
   ir drop/VDD pass 0.35671 % (at most 1), 2.5 mV at clkbuf_macro_5 (21.087, 85.59)
   ir drop/VSS pass 0.33929 % (at most 1), 2.38 mV at clkbuf_macro_5 (21.087, 85.32)

   SIGNOFF PASS tungsten_msb: 31 passed; not applicable: frozen, antenna, faults
   figures: bench_meshlet_cycles=195 synth_cells=30883 die_area_um2=1.369e+05
     core_area_um2=1.3521e+05 cell_area_um2=7560.2 wire_length_um=8.5868e+05
     power_mw=212.02 period_ns=0.952 setup_slack_ns=0.07304 hold_slack_ns=0.008231
     timed_endpoints=53396 exceptions=18 excepted_endpoints=324 max_delays_ns=10.952
   goals bench_meshlet_cycles pass 195 (at most 210)
   goals die_area_um2 pass 1.369e+05 (at most 1.369e+05)
   ir drop/VDD pass 1.7353 % (at most 2), 12.1 mV at u_release_table.u_macro (513.8, 249.744)
   ir drop/VSS pass 1.8871 % (at most 2), 13.2 mV at u_slice1 (215.973, 97.713)

The ``record`` check of each run compared its figures with the rows of
``runs/signoff.csv`` and passed (19 figures in the slice, 20 at the top).
The mutant check caught 30 of 30 and 17 of 20 in the slice, and 27 of 30
and 20 of 20 at the top. The survivors are top 10, 19 and 22 and slice
93, 94 and 102, which the Test Plan, section 9, answers with the internal
bench and the proofs.

4 Release Bars
==============

The release targets of the requirements are compared below with the
release's figures.

=========================  ==========  ===================================
Target                     Limit       Release 1.1
=========================  ==========  ===================================
Release latency            7 cycles    5 cycles (``make latency``)
Meshlet rate               210 cycles  195 cycles (top sign-off goal)
Idle over full-load power  15%         2.4% of standard-cell power
                                       (``make idle-power``, estimate)
Timing, slice              slack >= 0  +209.0 ps setup, +6.6 ps hold
Timing, top                slack >= 0  +73.0 ps setup, +8.2 ps hold
Flat timing                slack >= 0  +74.1 ps setup, +8.2 ps hold
Drop, top (40 um bumps)    2.0%        1.74% VDD, 1.89% VSS (estimate)
Drop, slice                1.0%        0.36% VDD, 0.34% VSS (estimate)
SLVT share                 32%         6.14% of the whole block
=========================  ==========  ===================================

5 Not Covered
=============

The release sign-off draws a fifth of the DRC windows at each level, as
every whole run does. The further draws of the DRC coverage record ran on
the same layouts in an earlier working tree, not in the release clone.
The figures that rest on the typical-only SRAM views are estimates. The
dense supply grid of run T19 is not part of the release. The open items
of the README hold for this release.
