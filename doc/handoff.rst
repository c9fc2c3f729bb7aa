.. ----------------------------------------------------------------------------
.. handoff.rst : hand-off notes for cluster integration
.. ----------------------------------------------------------------------------

================================
Tungsten-MSB Hand-off Notes
================================

1 Delivery
==========

Tungsten-MSB is delivered as the hard macro ``tungsten_msb``, which holds
four placed copies of the hardened partition ``msb_slice`` and two
``fakeram7_128x64`` macros. The signed-off layouts are those of top run T21
and slice run R9, released as release 1.3, commit 474d028, whose
layouts and package equal those of release 1.2 (commit 79ceb21) and
whose testbench checks the reads around ``rst_n`` more closely. The top
is signed off with slice views written from the slice's sign-off
parasitics, and the package carries those views (section 1.1). Releases
1.1 (commit 8aac099) and 1.0 (commit cf14afc) hold the top's
RTL before the mend of its slot allocator and APB block and the layout of
top run T18. Every figure below names the run that made it.
Figures that rest on the typical-only SRAM views are estimates (section
6).

1.1 Package
-----------

``make handoff`` writes one folder for each level under ``build/handoff``
and a manifest beside them. It takes the routed layouts, the slice views
and the parasitics and reports of the two whole sign-off runs, and writes
only the top's timing views, so ``make signoff`` calls it last. The files of each folder
are listed below, with LEVEL standing for the name of the level.

========================================  ===================================
File                                      Contents
========================================  ===================================
``LEVEL.gds``, ``LEVEL.def``              Routed layout, slices merged
``LEVEL.lef``                             Abstract
``LEVEL.v``                               Netlist for simulation
``LEVEL.phys.v``                          Netlist with supplies and fill
``LEVEL_SS.spef``, ``_TT``, ``_FF``       Parasitics of the sign-off run
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   Constraints, standing alone
``LEVEL_SS.lib``, ``_TT``, ``_FF``        Timing views
``tungsten_msb_view_check.tsv``           Top's views against its layout
``floorplan/``                            Floorplan scripts and pin table
``scan_chains.csv``, ``scan_flops.csv``   Scan chain map (section 4.1)
``clocks.txt``                            Clocks of registers, slices, macros
``runs/``                                 Every committed run record
========================================  ===================================

The manifest lists every file with its size and SHA-256, the SPEF files
with their date line blanked, and ``make signoff`` fails if it differs
from the committed one.

The package step first looks for every input and names the make target
that writes each missing one. It then requires each level's sign-off
report to say PASS and every layout and constraint file to carry the hash
recorded by that run, so a layout rebuilt after its sign-off is refused.
The project's SDC calls a sign-off helper for the reference register of
the port budgets (section 2.3). The package step replaces each call by the
register found on the routed layout, reads the copy back and requires the
same constraints.

The slice's views are those with which the top was signed off. They are
written after the slice's whole sign-off run, one corner a session, from
the parasitics that the run extracted (``make slice-signoff-views``), and
they read at most 1.2 ps more optimistic than the routed slice on those
parasitics. The top's layout was built with views of the same slice
written from the layout flow's extraction, which exist before the slice is
signed off. The top's views are written for the package from the
parasitics of the top's sign-off, one corner a session, with the slice's
sign-off views inside. The package step then times each of them
in a wrapper of the top's ports and compares every port bus with the
routed top on the same parasitics. A view may not read more than 5 ps
more optimistic, and none read more than 2.5 ps. The views carry no
on-chip variation, so the integrator derates them as the cluster's own
cells. ``rst_n`` and ``presetn`` are not compared, because their maximum
delay ignores the clock latency that a view's recovery arc holds. The
comparison of both levels is recorded in Timing Views Against the Routed
Layouts.

1.2 Limits of the package
-------------------------

The package has the following limits:

* The three SPEF files of a level are identical apart from their date,
  since ASAP7 has one set of RC rules for every corner.
* The stand-alone SDC of each mode names one reference register for each
  clock, chosen with all three corners loaded, while sign-off chooses one
  at each corner (section 2.3). At every corner the chosen register's
  clock arrives within 0.5 ps of the sign-off's on ``clk`` and within
  1.0 ps on ``pclk``.
* The views are of the functional mode only. Shift mode is timed from the
  netlists and SPEF with ``LEVEL.shift.sdc``.

2 Clocks and Port Budgets
=========================

2.1 Clocks
----------

The clocks of both modes are listed below. The two clocks are
asynchronous in every mode.

=====  =========  =========  ===========  ==========  =====================
Clock  Function   Shift      Setup unc.   Hold unc.   Derates, cells, nets
=====  =========  =========  ===========  ==========  =====================
clk    952 ps     10,000 ps  30 ps        8 ps        0.95 early, 1.05 late
pclk   10,000 ps  10,000 ps  30 ps        8 ps        0.95 early, 1.05 late
=====  =========  =========  ===========  ==========  =====================

2.2 Port budgets
----------------

Each budget is the part of the period that lies outside the block, counted
from the reference of section 2.3. Every minimum is 0, every input is
driven by ``BUFx4_ASAP7_75t_L``, and ``wrN_ready`` drives 10 fF while every
other output drives 5 fF. The budgets of the functional mode are listed
below by interface.

=========================  =====  ===========  ============  ===============
Interface                  Clock  Inputs (ps)  Outputs (ps)  Ports
=========================  =====  ===========  ============  ===============
Shader write ports         clk    475          475           ``wrN_*``
Primitive assembly port    clk    380          380           ``pa_*``
APB port                   pclk   4,500        4,500         ``apb_*``
Scan, chain 12             pclk   476          476           ``scan_*[12]``
Scan, other ports          clk    476          476           ``scan_*``
=========================  =====  ===========  ============  ===============

In the shift mode every port has 4,000 ps on its clock. The APB ports and
chain 12 are on ``pclk`` and every other port on ``clk``.

The reset pins have no budget. Each is bounded to one period of its own
clock without clock latency (952 ps for ``rst_n`` and 10,000 ps for
``presetn``, 10,000 ps for both in shift), and its hold is not checked.

2.3 Budget reference
--------------------

Sign-off counts every port budget from the clock arrival at one register,
the register whose arrival lies nearest the mean arrival over the top's
own registers. The slices count as blocks and their registers are left
out of the mean. The register is chosen again at each corner after the
clock tree. The registers that the top's sign-off chose in run T21 are
listed below with the mean arrivals. Both are the same in the two modes.

======  =====  =========================================================  =========
Corner  Clock  Reference clock pin                                        Mean (ps)
======  =====  =========================================================  =========
SS      clk    ``u_output_stage.fifo_entry[1][404]$_DFFE_PP_/CLK``        345.8
TT      clk    ``u_output_stage.return_header[53]$_DFFE_PP_/CLK``         259.5
FF      clk    ``u_output_stage.fifo_entry[6][83]$_DFFE_PP_/CLK``         211.4
SS      pclk   ``u_apb.read_data_q[23]$_DFFE_PP_/CLK``                    110.0
TT      pclk   ``u_apb.read_select_q[0]$_DFFE_PP_/CLK``                   81.6
FF      pclk   ``u_apb.slot_size_q[5]$_DFFE_PP_/CLK``                     65.5
======  =====  =========================================================  =========

The mean arrival of ``clk`` is the insertion delay that the cluster's clock
tree sees behind the block's ``clk`` pin. Every one of the 1,211 registers
on ``clk`` port paths clocks within 27.3 ps of the mean at every corner,
against a limit of 47.6 ps (top sign-off, run T21).

2.4 Slice clock latency
-----------------------

The slices stay on the top's clock tree as sinks. Their Liberty views
carry the insertion delay of the routed slice as ``min_clock_tree_path``
and ``max_clock_tree_path``, and the top's tree balances each slice clock
pin to the maximum. The figures of run T21 with the slice's sign-off
views, from the clock summary of the package, are summarized below.

======  ==================  ==================  ==========================
Corner  View latency (ps)   Slice mean (ps)     Slice pin plus view
                                                maximum, less the top's
                                                mean (ps)
======  ==================  ==================  ==========================
SS      144 to 226          212.0               +41.3 to +45.3
TT      105 to 174          157.6               +34.2 to +40.4
FF      82 to 147           127.7               +30.7 to +38.1
======  ==================  ==================  ==========================

The slice mean is the mean arrival over the slice's own 4,770 registers in
its sign-off on the layout of run R9. The two ``fakeram7_128x64`` macros
join the tree above the clock gates. In run T21 they see their edge 107 to
113 ps before the mean arrival of the top's registers at SS, 67 to 73 ps
at TT and 45 to 51 ps at FF, midway between early and late, by the macro
table of the clock summary. Sign-off times the macros' own paths with
those arrivals.

3 Supply Feed and Power
=======================

3.1 Supply bumps
----------------

The block takes its supply on its M9 straps, which are 1.6 um wide at a
pitch of 10.8 um. The drop figures of section 3.2 were computed for the
feed below, which is therefore an integration requirement:

* Each rail has a square array of bumps at a pitch of 40 um. The VDD array
  is centred on the die and the VSS array is offset from it by half a
  pitch in both directions. The die holds 91 bumps of each rail.
* Each bump lands where an M9 strap of its own net crosses an M8 strap of
  that net, no more than half a pitch from its array position.
* Each bump has a 16 um pad along the M9 strap, given to sign-off as ten
  feed points 1.6 um apart (910 points on VDD and 884 on VSS, where pad ends
  past a strap end are dropped).

The drop is static, with ideal supplies at the feed points, so any drop in
the bumps and the package comes on top of it.

A coarser array does not serve. On the layout of run T18, arrays at 60 um
and 80 um gave 3.26% and 3.93% of drop on VDD, against the limit of 2.0%
(Supply Pitch Study of the Top, section 2). With the M8 and M9 straps at
half their pitch, 5.4 um, the top (run T19, ``make top-grid-study``)
passed the whole sign-off with bumps at 60 um, at 1.76% on VDD and 1.51%
on VSS, +76.2 ps of setup and +10.1 ps of hold. That layout is not the
one delivered, so a cluster that can only offer 60 um must ask for it,
and the package, the DRC draws and the records would then be made again
for run T19 (same record, section 4).

3.2 Power and drop
------------------

The power at full load comes from the reference workload (run
``test=workload``) at TT and 952 ps. The figures below are estimates.

================================  ==========  ================================
Item                              Power       Source
================================  ==========  ================================
``tungsten_msb``, total           211.0 mW    Top sign-off, run T21
Top's own standard cells          28.0 mW     Total less slices and macros
Four slices                       174.1 mW    43.5 mW each, slice sign-off
Two ``fakeram7_128x64``           8.9 mW      Top sign-off, run T18
``msb_slice``, total              43.5 mW     Slice sign-off, run R9
Slice standard cells              5.3 mW      Slice sign-off, run R9
Eight ``fakeram_256x64``          38.3 mW     Slice sign-off, run R9
================================  ==========  ================================

Idle power was measured by ``make idle-power`` on the routed netlists of
runs T21 and R9 with their parasitics, over the load and idle windows of
the testbench's run ``test=idle``. The standard cells draw 58.84 mW at
load and 1.39 mW at idle, which is 2.4% against the limit of 15%. The
macros, read from their Liberty alone, draw 100.9 mW at load and 100.5 mW
at idle, so their power barely falls when the block is idle.

The static drop of each level is listed below in percent of the supply
and in mV. The limits are 2.0% of 0.7 V at the top and 1.0% inside a
slice.

================  ====  ====  =======  ============================  ===
Level             Rail  Drop  mV       Worst point                   Run
================  ====  ====  =======  ============================  ===
``tungsten_msb``  VDD   1.73  12.1     ``u_release_table`` macro     T21
``tungsten_msb``  VSS   1.89  13.2     Feed node of ``u_slice1``     T21
``msb_slice``     VDD   0.36  2.5      ``clkbuf_macro_5``            R9
``msb_slice``     VSS   0.34  2.4      ``clkbuf_macro_5``            R9
================  ====  ====  =======  ============================  ===

The top's figures rest on the slices' own power and on the macros' fixed
power (section 6), so they are estimates. The VSS drop lies 0.11% of the
supply below its limit.

4 Scan
======

4.1 Chains
----------

The block has 37 scan chains, stitched in the layout. The RTL drives
``scan_out`` low and leaves ``scan_in`` unused. The chains of the routed
netlists are listed below, as traced by ``make scan-shift-top``.

===========  =====  ===========  =========================================
Chains       Clock  Flops each   Place
===========  =====  ===========  =========================================
0 to 10      clk    916          Top
11           clk    909          Top
12           pclk   68           Top, APB block
13 to 36     clk    795          Chain 13 + 6s + c is chain c of slice s
===========  =====  ===========  =========================================

The chains hold 30,133 flops, and no chain mixes clocks or holds more than
1,000 flops. Chains 11 and 13 to 36 invert their data between ``scan_in``
and ``scan_out``, and the others do not. The scan pins lie on the south edge (Top-Level Floorplan,
section 6). The shift check drove all 37 chains through the routed
netlists of runs T21 and R9 and found no wrong bit.

4.2 Shift and capture
---------------------

The test mode is set by ``scan_en`` alone, as follows:

* In functional mode ``scan_en`` is held at 0.
* In shift mode ``scan_en`` is held at 1, and both clocks run at up to
  100 MHz (10,000 ps). Every flop loads its scan input, every clock gate is
  open, and the SRAM enables are forced off.
* ``rst_n`` and ``presetn`` must stay high through shift and capture,
  because scan does not override the reset synchronizers.
* No mode times a change of ``scan_en``, since both hold it constant. The
  tester must keep ``scan_en`` stable for a whole 10 ns shift cycle on each
  side of a capture.

In the shift mode of run T21 the worst setup slack is +1,692.5 ps at SS
and the worst hold slack +7.4 ps at FF. The slice's sign-off of run R9
gives +5,733.0 ps of setup in the shift mode. The equivalence checks of
sign-off compare the netlists with ``scan_en`` at 0 only.

4.3 Test patterns
-----------------

Stuck-at patterns are generated for the routed netlists by ``make
fault-grade-slice`` and ``make fault-grade-top``, each capture cycle with
``scan_en`` at 0, ``rst_n`` and ``presetn`` at 1 and one pulse of both
clocks. The figures of the block and of the slice alone, on top run T21
and slice run R9, are listed below (Stuck-at Fault Coverage, section 3).

==============================  ==========  ==========
Figure                          Slice       Block
==============================  ==========  ==========
Pin faults                      121,892     840,684
Patterns                        141         2,823
Fault coverage                  69.03 %     78.11 %
Test coverage                   78.17 %     87.35 %
Test coverage, capture only     43.30 %     46.86 %
==============================  ==========  ==========

The chain test, a flush through every chain ahead of the patterns, is
credited with the faults on the scan paths and the clock pins, 304,434
faults of the block. The largest loss is the logic around the SRAMs
(94,917 faults), which only a memory test can reach. The pattern files
give each chain's load and expected unload, with X where the value is
unknown. ``make fault-patterns-check`` shifts the first 16 patterns of each
level through the chains of the routed netlists in the simulator and found
no wrong bit. Only stuck-at faults are graded, so there are no transition
patterns, and the SRAMs have no memory test.

4.4 Flops without scan
----------------------

The shift check reports six flops without scan. Each is a stage of a
two-flop synchronizer with an asynchronous clear, which ASAP7 offers in no
scan flop. They are listed below.

=====================================  =====  ================================
Synchronizer, stages 1 and 2           Clock  Synchronizes
=====================================  =====  ================================
``u_clk_reset.u_sync``                 clk    ``rst_n``
``u_pclk_reset.u_sync``                pclk   ``presetn``
``u_apb.u_sync_enable``                clk    CTRL.ENABLE into ``clk``
=====================================  =====  ================================

The other synchronizers of the APB block have no clear. The four into
``pclk`` are scanned on chain 12, and the three into ``clk`` on the top's
``clk`` chains. No chain ends on a synchronizer's first stage.

4.5 Chain order
---------------

Full scan uses ``SDFH`` flops, swapped in after the floorplan and stitched
by location after the first global placement. Once the clock tree stands,
the flow orders every chain again so that the flops of one clock net
follow each other, which cut the hold cells on shift paths between gated
branches (Hold Cells by Cause, section 2). Each chain keeps its
flops, its first flop and its last flop, so the chain lengths and ports
are those of the stitch, and ``scan_flops.csv`` gives the order of the
signed-off layouts.

5 Resets and Clock Domain Crossings
===================================

5.1 Reset sequence
------------------

Each reset is asserted asynchronously with its pin and released on its
own clock through a two-flop synchronizer. The logic takes the
synchronized reset at clock edges, so ``pclk`` must run while ``presetn``
is low. ``clk`` may be stopped while ``rst_n`` is low, and its domain
leaves reset only at ``clk`` edges. The two resets may be asserted
independently. The sequence of each domain is given below.

==================  =====================================  ===================================
Item                ``rst_n`` (``clk``)                    ``presetn`` (``pclk``)
==================  =====================================  ===================================
Synchronizer        ``u_clk_reset``                        ``u_pclk_reset``
While low           ``wrN_ready`` and ``pa_valid`` are 0,  ``apb_pready`` and
                    tags, queues and counters are          ``apb_launch_enable`` are 0, CTRL
                    cleared, STATUS and counter reads end  and SLOT_SIZE take their reset
                    with ``pslverr``                       values
Release             Pin high a setup time before edge k,   Pin high a setup time before edge
                    ``wrN_ready`` high after edge k+1,     k, an access whose setup phase
                    first transfer at edge k+2             starts after edge k+1 is served
Other domain        APB configuration is kept              ``clk`` domain drains, then fetches
                                                           the slot size of 768 words
Slices              Enter and leave reset one edge after   Not affected
                    the top
==================  =====================================  ===================================

After ``rst_n`` the launcher must restart at tag 0 with no workgroup
outstanding (Interface Specification, section 3.4). The full effect of
each reset is given in the Interface Specification, section 6. No minimum
pulse width is specified for a reset alone. Whenever both pins are low at
once, as at power-on, they must stay low together for at least six rising
edges of each clock, because the request toggles of the crossings are
cleared only while both domains are in reset (Integration Notes, section
2). The testbench's power-on reset holds both pins low for six rising
edges of each clock.

5.2 Crossings
-------------

Every crossing between ``clk`` and ``pclk`` lies inside the block. In the
functional mode each is bounded to 952 ps without clock latency, and its
hold is not checked. The crossings that the top's sign-off found in run
T21 are listed below by entry of its configuration, 153 in all.

============  ======================================  =====  ================================
Scheme        From                                    Count  Rule
============  ======================================  =====  ================================
Synchronizer  ``u_apb.ack_toggle_q``,                 6      Requests and acknowledges of the
              ``u_apb.request_toggle_q``,                    reads and of the slot size,
              ``u_apb.size_ack_q``,                          ENABLE and EMPTY, each through
              ``u_apb.size_request_q``,                      two flops
              ``u_apb.ctrl_enable_q``,
              ``u_apb.empty_q``
Reset         ``presetn``                             2      Through ``u_pclk_reset``
Reset         ``rst_n``                               2      Through ``u_clk_reset``
Reset         ``u_clk_reset.u_sync.sync_stage2``      1      Flags the ``clk`` reset to
                                                             ``pclk``
Reset         ``u_pclk_reset.u_sync.sync_stage2``     1      Flags the ``pclk`` reset to
                                                             ``clk``
Qualified     ``u_apb.size_units_hold_q``,            12     Changes only for a request, read
              ``u_apb.size_slots_hold_q``                    after the synchronized
                                                             acknowledge
Qualified     ``u_apb.read_select_q``                 96     Changes only as the request
                                                             toggles
Qualified     ``u_apb.holding_data_q``,               33     Changes only for a request, read
              ``u_apb.holding_valid_q``                      after the synchronized
                                                             acknowledge
============  ======================================  =====  ================================

The crossing check judges structure only. Gray coding, pulse widths and
the stability of qualified data are left to the testbench, and the shift
mode was not searched.

6 Estimates
===========

The SRAM macros have only a typical timing view, which stands in at every
corner. Every SDC of both levels therefore derates them by 10%, with 0.90
early and 1.10 late on their delays and 1.10 late on their setup and hold
checks (``fakeram_256x64`` in the slice and ``fakeram7_128x64`` at the
top). The output of a macro is valid 218 ps after its clock, 240 ps
derated, and its setup and hold are 50 ps (Design Specification, section
3). Every slack on a path that touches a macro, the slice's timing views,
every power figure and the drop of both levels are therefore estimates.

The Design Specification, section 6, sets only the idle limit for power
and gives no macro power. The sign-off limits taken from the requirements
give each ``fakeram_256x64`` 1.8 mW and each ``fakeram7_128x64`` 1.5 mW,
and sign-off adds these to whatever the macros' Liberty states. The
activity comes from a simulation without cell delays, so glitch power is
left out.

7 Physical Checks
=================

The sign-off DRC deck checks a fifth of the 10 um windows of the die in
each draw, 287 of the top's 1,431 and 36 of the slice's 171. Twenty-one
draws of the slice of run R9 checked 116 of its windows together (Runs
R9, T18 and T21: DRC Draws and Coverage, section 2). Six draws of the top of run
T21 checked 707 windows together (section 3 of that record). The 26 draws
of run T18, 1,259 windows, were of the earlier layout. The other 55
windows of the slice and 724 of the top of run T21 were not checked. No draw found a
violation. Markers in rules that the
kit's stock blocks also break are not judged (200,575 markers in 15 rules
at the top and 15,150 in 10 rules in the slice, in the sign-off runs).

ASAP7 has no LVS deck in the kit. The LVS check traces the metal and vias
of the GDS to every cell pin, supplies included, and extracts no device.
In run T21 it found no short, no open among 47,327 nets and no unlabelled
port among 1,346. At the top each slice is traced to its pins and is
checked inside by its own run. What the checks left out is listed below.

===================  ==================================================
Check                Not checked
===================  ==================================================
DRC                  The 55 slice windows and 1,144 top windows that no
                     draw checked, and the inside of the macros, which
                     have no layout
LVS                  Devices, and the inside of the macros
Antenna              Everything, since the kit has no antenna rules
Equivalence          Scan mode, and 31 of 36,322 compare points at the
                     top rest on 20,000 random cycles, not on a proof
Drop                 Package and bump resistance, and dynamic drop
Timing               Paths across the slice boundary flat, since the top
                     is timed with the slice views. ``make flat-timing``
                     times them flat outside sign-off
===================  ==================================================

8 Open Items
============

The open items are listed in the Status section of the README.
