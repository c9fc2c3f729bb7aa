.. ----------------------------------------------------------------------------
.. release_1.3.rst : release 1.3 of Tungsten-MSB
.. ----------------------------------------------------------------------------

===================================
Tungsten-MSB Release 1.3
===================================

1 Release Commit
================

Release 1.3 is commit 474d028, tagged ``v1.3``. It holds the RTL, the
layouts of slice run R9 and top run T21 and the flow of release 1.2, and
the testbench whose ``test=reset_clk`` demands the outcomes that the
Interface Specification, sections 5 and 6.1, guarantees for reads around
``rst_n`` (Test Plan, sections 4 and 5.2). Its hand-off manifest
(``runs/handoff_manifest.txt`` at that commit) lists 117 files.

2 Runs From a Clean Checkout
============================

``make -j2 signoff SIGNOFF_ARGS=--release`` was run once on a fresh clone
of commit 474d028, placed beside the locked limits so that the ``lock``
check could read them, with ``build/`` linked to an empty folder under
``/var/cache``, on a machine whose build cache was empty. The call
rebuilt the platform copy, synthesized both levels, took both to GDS,
checked the committed feed points, wrote the pin tables, ran the release
sign-off of the slice, wrote the slice's sign-off views, ran the release
sign-off of the top, ran the project's own checks and the pin checks,
built the hand-off package and compared its manifest with the committed
one.

The call ended with exit status 0 after 1 h 33 min 33 s of wall time
beside no other run, and its largest process held 16.3 GB. Each step's
result is listed below.

=============================  ==========================================
Step                           Result
=============================  ==========================================
Feed points of the top         equal to the committed ones
Pin tables                     751 slice pins, 1,344 top pins
``msb_slice`` release          SIGNOFF PASS, 30 checks
Slice sign-off views           written
``tungsten_msb`` release       SIGNOFF PASS, 31 checks, setup +38.0 ps,
                               hold +7.4 ps, power 210.96 mW
Scan shift                     6 slice chains (4,770 flops) and 37 top
                               chains (30,133 flops) pass, 6 flops
                               without scan
Four-state reset               slice and top, RTL and netlist, pass
Idle power                     2.4% of full-load cell power
Flat timing                    +38.0 ps setup at SS, +7.4 ps hold at FF
Vt mix                         SLVT 9.92% top, 0.27% slice, 4.60% whole
                               block
Release latency                5 cycles over 773 beats
Withdrawn shape                absent from 171 netlists and layouts and
                               194 platform files
Pin checks                     751 slice pins and 1,344 top pins match
                               their pin tables
``make handoff``               both levels packaged
Manifest                       equal to the committed one, 117 files
=============================  ==========================================

.. code-block:: text

   idle / load cell power: 0.024 (limit 0.150)
   scan flops on chains: 30133, flops without scan: 6
   searched 171 netlists and layouts and 194 platform files: 0 name fakeram_256x128
   manifest: build/handoff/manifest.txt matches runs/handoff_manifest.txt, 117 files

The manifest holds the checksums of the GDS, DEF, netlists, parasitics,
views and constraints, so both layouts came out equal to those of
release 1.2.

3 Release Reports
=================

Both ``--release`` runs ran every check, and nothing was left open or
pending. The ``lock`` check found the project's limits equal to the
locked ones at both levels. The verdicts and main figures are given below.

.. code-block:: text

   SIGNOFF PASS msb_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: synth_cells=10867 die_area_um2=15947 core_area_um2=15362 cell_area_um2=2756.7
     wire_length_um=1.6979e+05 power_mw=43.517 period_ns=0.952 setup_slack_ns=0.20895
     hold_slack_ns=0.006646 timed_endpoints=21964 exceptions=2 excepted_endpoints=0
   ir drop/VDD pass 0.35671 % (at most 1), 2.5 mV at clkbuf_macro_5 (21.087, 85.59)
   ir drop/VSS pass 0.33914 % (at most 1), 2.37 mV at clkbuf_macro_5 (21.087, 85.32)

   SIGNOFF PASS tungsten_msb: 31 passed; not applicable: frozen, antenna, faults
   figures: bench_meshlet_cycles=195 synth_cells=30935 die_area_um2=1.369e+05
     core_area_um2=1.3521e+05 cell_area_um2=7588.6 wire_length_um=8.3972e+05
     power_mw=210.96 period_ns=0.952 setup_slack_ns=0.037982 hold_slack_ns=0.007387
     timed_endpoints=53424 exceptions=18 excepted_endpoints=356 max_delays_ns=10.952
   ir drop/VDD pass 1.7333 % (at most 2), 12.1 mV at u_release_table.u_macro (513.8, 249.744)
   ir drop/VSS pass 1.8851 % (at most 2), 13.2 mV at u_slice1 (215.973, 97.713)

The ``record`` check of each run compared its figures with the rows of
``runs/signoff.csv`` and passed (19 figures in the slice, 20 at the top),
every figure equal. The bench ran the twelve runs of this revision on the
RTL, and the gate-level check ran them on the synthesized and routed
netlists, all passing. In ``test=reset_clk``, 68 of 356 swept reads ended
in ``pslverr``, 20 of them where section 5 of the Interface Specification
guarantees it, and 18 returned a value after a pulse that ended before
the access phase, in each of those runs. The mutant check caught 30 of 30
and 17 of 20 in the slice, and 26 of 30 and 20 of 20 at the top, as in
release 1.2. The survivors are top 7, 11, 19 and 22 and slice 93, 94 and
102, which the Test Plan, section 9, answers with an RTL assertion, the
internal bench and the proofs.

4 Release Bars
==============

The release targets of the requirements are compared below with the
release's figures.

=========================  ==========  ===================================
Target                     Limit       Release 1.3
=========================  ==========  ===================================
Release latency            7 cycles    5 cycles (``make latency``)
Meshlet rate               210 cycles  195 cycles (top sign-off goal)
Idle over full-load power  15%         2.4% of standard-cell power
                                       (``make idle-power``, estimate)
Timing, slice              slack >= 0  +209.0 ps setup, +6.6 ps hold
Timing, top                slack >= 0  +38.0 ps setup, +7.4 ps hold
Flat timing                slack >= 0  +38.0 ps setup, +7.4 ps hold
Drop, top (40 um bumps)    2.0%        1.73% VDD, 1.89% VSS (estimate)
Drop, slice                1.0%        0.36% VDD, 0.34% VSS (estimate)
SLVT share                 32%         4.60% of the whole block
=========================  ==========  ===================================

5 Not Covered
=============

The release sign-off draws a fifth of the DRC windows at each level, as
every whole run does. Five further draws of the top, made after the
release in its clean checkout, are in Runs R9, T18 and T21: DRC Draws and
Coverage, section 3. The figures that rest on the typical-only SRAM
views are estimates. The dense supply grid of run T19 is of run T18 and
was not repeated. The open items of the README hold for this release.
