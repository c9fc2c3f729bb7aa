.. ----------------------------------------------------------------------------
.. release_1.0.rst : release 1.0 of Tungsten-MSB
.. ----------------------------------------------------------------------------

===================================
Tungsten-MSB Release 1.0
===================================

1 Release Commit
================

Release 1.0 is commit cf14afc, tagged ``v1.0``. It holds slice run R9 and
top run T18, built from the flow of commit e3feef6, with the records of
both levels' whole sign-off runs and the manifest of their hand-off
package (``runs/handoff_manifest.txt`` at that commit, 96 files). The
commits after it add run records and documents only.

2 Runs From a Clean Checkout
============================

``make -j2 signoff SIGNOFF_ARGS=--release`` was run once on a fresh clone
of commit cf14afc, with ``build/`` linked to an empty folder under
``/var/cache``. The call rebuilt the platform copy, synthesized both
levels, took both to GDS at 8 threads, checked the committed feed points,
wrote the pin tables, ran the release sign-off of the slice and then of
the top, ran the project's own checks and the pin checks, built the
hand-off package with ``make handoff`` and compared its manifest with the
committed one. Both layouts came out equal, DEF and GDS, to those of the
working tree that were signed off with ``--record``. The results are
listed below.

The call ended with exit status 0 after 2 h 33 min 8 s of wall time, and
its largest process held 17.0 GB. Each step's result is listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Feed points of the top         equal to the committed ones
Pin tables                     751 slice pins, 1,344 top pins
``msb_slice`` release          SIGNOFF PASS, 30 checks
``tungsten_msb`` release       SIGNOFF PASS, 31 checks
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
Manifest                       equal to the committed one, 96 files
=============================  ==========================================

.. code-block:: text

   idle / load cell power: 0.024 (limit 0.150)
   scan flops on chains: 30111, flops without scan: 8
   manifest: build/handoff/manifest.txt matches runs/handoff_manifest.txt, 96 files

3 Release Reports
=================

Both ``--release`` runs ran every check, and nothing was left open or
pending. The verdicts and main figures are given below.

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
     power_mw=212.02 period_ns=0.952 setup_slack_ns=0.068173 hold_slack_ns=0.008231
     timed_endpoints=53396 exceptions=18 excepted_endpoints=324 max_delays_ns=10.952
   goals bench_meshlet_cycles pass 195 (at most 210)
   goals die_area_um2 pass 1.369e+05 (at most 1.369e+05)
   ir drop/VDD pass 1.7353 % (at most 2), 12.1 mV at u_release_table.u_macro (513.8, 249.744)
   ir drop/VSS pass 1.8871 % (at most 2), 13.2 mV at u_slice1 (215.973, 97.713)

The ``record`` check of each run compared its figures with the rows of
``runs/signoff.csv`` and passed (19 figures in the slice, 20 at the top),
so the release layouts reproduce the recorded ones. The surviving mutants
are those of the Test Plan, section 9: top 10, 19, 22 and 102, and slice
93, 94 and 102, with the bars met.

4 Release Bars
==============

The release targets of the requirements are compared below with the
release's figures.

=========================  ==========  ===================================
Target                     Limit       Release 1.0
=========================  ==========  ===================================
Release latency            7 cycles    5 cycles (``make latency``)
Meshlet rate               210 cycles  195 cycles (top sign-off goal)
Idle over full-load power  15%         2.4% of standard-cell power
                                       (``make idle-power``, estimate)
Timing, slice              slack >= 0  +209.0 ps setup, +6.6 ps hold
Timing, top                slack >= 0  +68.2 ps setup, +8.2 ps hold
Drop, top (40 um bumps)    2.0%        1.74% VDD, 1.89% VSS (estimate)
Drop, slice                1.0%        0.36% VDD, 0.34% VSS (estimate)
=========================  ==========  ===================================

5 Not Covered
=============

The release sign-off draws a fifth of the DRC windows at each level, as
every whole run does. The further draws of the DRC coverage record ran on
the same layouts in the working tree, not in the release clone. The
figures that rest on the typical-only SRAM views are estimates. The open
items of the README hold for this release.
