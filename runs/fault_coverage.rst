.. ----------------------------------------------------------------------------
.. fault_coverage.rst : stuck-at coverage and scan patterns of the routed netlists
.. ----------------------------------------------------------------------------

=====================================
Stuck-at Fault Coverage
=====================================

1 Design Under Test
===================

Tungsten-MSB is tested through full scan. Every flop except six
synchronizer stages (Hand-off Notes, section 4.4) is an ``SDFH``
scan flop on one of 37 chains, and ``scan_en`` alone selects shift. The patterns of
this record were generated for the routed netlists, with the capture cycle
modelled as one combinational frame:

* Each scan flop is a pseudo input (its loaded value) and a pseudo output
  (its value after capture). Its next state is the Liberty ``next_state``
  of the cell, so ``SE`` and ``SI`` stay in the model.
* A flop below one or more clock gates captures its next state when every
  gate's ``ENA | SE`` is 1 and holds its state when one is 0. An unknown
  enable keeps the state only where load and hold agree, as the cell model
  of the simulator does.
* ``scan_en`` is 0, ``rst_n`` and ``presetn`` are 1, and the clocks are not
  data. All other ports are inputs and outputs of the pattern, except
  ``scan_in`` and ``scan_out``, which belong to the chains.
* The SRAM macros are black boxes. Their read data is X and their inputs
  are not observed.
* An unscanned flop whose data cone holds only ties and constants settles
  during shift and is modelled by its steady value. These are the two
  stages of the reset synchronizer of each clock. The other four flops
  (``u_apb.u_sync_enable`` and ``u_apb.u_sync_request``) are X sources
  whose data is not observed.

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every pin of
every logic cell, clock gates, flops and tie cells included. Taps, fill and
decaps carry none, and SRAM pins carry none of their own (the pins that
drive them do). Equivalent faults are collapsed in two ways. An input fault
whose value forces the cell's single output to a constant is merged with
that output fault (any input stuck at 0 of an AND, both faults of a buffer
or inverter, and the like, found from the Liberty function), and the fault
on a net's only load is merged with its driver's fault. Coverage is given
on the full list and on the collapsed one.

2 Runs
======

The runs are listed below. Each ran on three CPUs (12 to 14), with three
fault simulation threads and three SAT processes.

==================  =======================  ================================  ==============
Target              Netlist                  md5 of ``final.v``                Run time
==================  =======================  ================================  ==============
fault-grade-slice   ``msb_slice``            c52f1d9b173d6da945fae9fbf5949b31  19 s
fault-grade-top     ``tungsten_msb``, with   182ef0fa3a3a218922009de5e56cab84  13 min 6 s
                    four ``msb_slice``       c52f1d9b173d6da945fae9fbf5949b31
==================  =======================  ================================  ==============

The netlists are those of slice run R9 and top run T21, built in the
clean checkout of release 1.3. The block's run took 17 s to build the
model, 35 s of random patterns, 12 min 5 s of SAT calls and 7 s of
compaction.

Random patterns come first, 64 at a time, until 32 batches in a row add no
detection. Every fault that they leave gets a SAT call in MiniSat 2.2
(python-sat) on its cone, bounded to 10,000 conflicts. The call first
models the eight observed points nearest to the fault and, when that finds
no pattern, all of them, so that only the second call can prove a fault
untestable. A pattern found is filled at random and fault-simulated with
the others. An untestable fault is tried again with the SRAMs opened (read
data free, inputs observed), then with the unscanned flops opened, then
with both, and last with the ties released, which gives its class. A fault
whose site the ties hold at the stuck value is tied without a SAT call. A
fault that hits the bound, or that the phase's time bound (20 minutes) did
not reach, is aborted. The pattern set is then compacted by fault
simulation in reverse order.

The chain map of each level is read from ``build/handoff/*/scan_flops.csv``
and checked against the chains traced in the netlist, flop by flop, and the
inversions against ``scan_chains.csv``.

3 Coverage
==========

The classes of the faults are listed below, on the full list and on the
collapsed one. The chain test is the flush at the start of the pattern
file, which shifts a 0011 sequence through every chain. A stuck-at fault on
a scan path (``SI`` and ``QN`` pins and the buffers between them) or on a
clock pin above a scan flop stops that chain and is counted as detected by
it.

==================================  ==========  ==========  ==========  ==========
Class                               Slice, all  Slice,      Block, all  Block,
                                                collapsed               collapsed
==================================  ==========  ==========  ==========  ==========
Detected by a capture pattern       46,607      34,781      352,247     273,729
Detected by the chain test          37,532      37,532      304,434     304,434
Blocked by an SRAM black box        23,495      18,129      94,917      73,199
Blocked by an unscanned flop        0           0           133         119
Untestable, tied logic              6,022       5,744       38,895      36,928
Untestable, redundant               8,236       8,193       49,942      49,588
Untestable, unused output           0           0           82          82
Untestable, cause not resolved      0           0           0           0
Aborted at the SAT bound            0           0           34          15
Total                               121,892     104,379     840,684     738,094
==================================  ==========  ==========  ==========  ==========

Of the chain test faults of the block, 80,274 are on the clock network and
224,160 on the scan paths. Random patterns detected 272,527 collapsed
faults of the block and the SAT patterns 1,202 more. In the slice the SAT
patterns added one fault, since every other fault that random patterns
left is untestable or blocked.

The coverage figures follow. Fault coverage is detected over all faults.
Test coverage leaves the untestable faults out of the total and counts the
blocked and aborted faults as not detected.

==============================  ==========  ==========
Figure                          Slice       Block
==============================  ==========  ==========
Fault coverage, all faults      69.03 %     78.11 %
Test coverage, all faults       78.17 %     87.35 %
Fault coverage, collapsed       69.28 %     78.33 %
Test coverage, collapsed        79.96 %     88.74 %
Test coverage, capture only     43.30 %     46.86 %
Patterns after compaction       141         2,823
==============================  ==========  ==========

The capture-only line counts the chain test faults as not detected, on
the full list, so it shows what the capture patterns reach by themselves.

4 Faults Not Detected
=====================

4.1 SRAM shadow logic
---------------------

The largest class is the logic around the SRAMs. In the slice, 23,495
faults (19%) lie on the write data, address and enable paths into the
eight ``fakeram_256x64`` macros, or on the read path that only SRAM data
reaches. 15,134 of them are on ``OA332x1`` cells, the write data
multiplexers of the four write ports. In the block the class holds 94,917
faults, 93,980 of them in the slices and the rest around the two
``fakeram7_128x64`` macros of the top. A capture cycle cannot observe an
SRAM input or control its output, so only a memory test (BIST or an SRAM
bypass in test mode) can reach these faults.

4.2 Unscanned flops
-------------------

The synchronizer ``u_apb.u_sync_enable`` samples a scanned ``pclk`` flop,
so its value after a load is unknown. The 133 faults of the block that
only it reaches, or whose data only it observes, are blocked. The two reset synchronizers of each clock settle to
their released state during shift and are modelled as constants.

4.3 Tied logic
--------------

``scan_en`` is 0 in capture, so a stuck-at-0 on any ``SE`` pin of a flop or
clock gate, or on the ``scan_en`` buffer tree, cannot be excited. These are
5,465 faults in the slice. They are exercised by the chain test, since a
flop whose ``SE`` is stuck at 0 loads its data input during shift, but
they are not counted as detected. A further 557 faults of the slice lie
on the reset terms that ``rst_n`` at 1 holds. In the block, the two kinds
together, with the reset terms of the flops that the settled reset
synchronizers drive, are 38,895 faults, 12,520 of them on ``SE`` pins.
The block's split between the ``scan_en`` tree and the reset terms was
not counted for run T21.

4.4 Redundant faults
--------------------

Synthesis used wide cells with inputs tied together, such as ``OA332x1``
with ``A2 = A3`` and ``B2 = B3`` (1,113 cells in the slice) and
``AO32x1`` with ``A2 = A3``. A stuck-at fault on one of two pins that share
a net and that cannot change the output is redundant. The model finds
these from the Liberty function before ATPG (7,942 in the slice), and SAT
proves the rest. The 87 unused-output faults are on outputs with no load,
such as the ``CON`` pins of full adders whose carry is not used.

4.5 Aborted faults
------------------

In the block, 15 collapsed faults (34 in all) hit the bound of 10,000
conflicts, such as ``_33995_/A sa0`` and ``_34105_/A2 sa1``. No fault was
left untried by the phase's time bound.

5 Pattern Check
===============

The check loads each pattern through the real chains of the routed netlist
in the simulator with ``scan_en`` at 1, drops ``scan_en`` for one cycle,
compares the primary outputs, gives one capture edge on every clock at
once, and compares the unload of the next shift with the expected values.
Unload and load overlap. The flush runs first. Every X of the expected
values is skipped, and any other difference fails the check. The results
are listed below.

==========  ========  ==========  =====  ==========  =========  =====  ==========
Level       Patterns  Unload      Wrong  Unload X    Outputs    Wrong  Flush
                      compared                       compared          compared
==========  ========  ==========  =====  ==========  =========  =====  ==========
Slice       141       655,674     0      21,666      21,573     0      96
Slice       16        75,168      0      5,922       2,448      0      96
Block       16        474,146     0      102,018     10,064     0      4,351
==========  ========  ==========  =====  ==========  =========  =====  ==========

``make fault-patterns-check`` runs the two 16-pattern rows in about
3 min; the rows above are from its run on the netlists of release 1.3.
The 141-pattern row was a single run of the same script with ``--count
141``. About 18% of the block's unload values are X, mostly flops loaded
from SRAM read data, and are not compared.

6 Bad Inputs
============

``make dft-cases`` runs the cases below. Each must fail with the message
given.

=================  ==============================================  ================================================
Case               Input                                           Message
=================  ==============================================  ================================================
no_liberty         ``tests/cases/dft/no_liberty.v``, a cell        cell NAND9x1_ASAP7_75t_L has no Liberty function
                   the kit does not have
missing_flop       slice chain map, first flop renamed             flop u_missing.entry_q is not in the netlist
bad_model          ``tests/cases/dft/bad.model``                   node 3 is not in order
flipped            slice patterns, first known unload bit flipped  1 unload bits differ
truncated          first 120 lines of the slice patterns           the file ends before input
stuck_pin          slice netlist with the first ``XOR2x2`` pin A   unload bits differ
                   tied to 1 (``stuck_pin.edit``)
=================  ==============================================  ================================================

The last case injects a stuck-at fault that the grader counts as detected
into a copy of the netlist. Five unload bits of the first eight patterns
differ.

7 Pattern File
==============

The pattern files are ``build/dft/slice/msb_slice.patterns`` and
``build/dft/top/tungsten_msb.patterns``. They are text, one record a line,
as follows.

=================================  ====================================================
Line                               Contents
=================================  ====================================================
``design``, ``netlist``            Module, and path and md5 of each netlist
``clocks``, ``hold``               Clock ports, and port values held in capture
``inputs N``, ``input NAME``       Primary inputs, in the order of ``pi``
``outputs N``, ``output NAME``     Primary outputs, in the order of ``po``
``chain C L IN OUT INV``           Chain C with its length, ports and inversion
``flush CYCLES``                   Chain test length
``flush_in C BITS``                Value at ``scan_in`` in each flush cycle
``flush_out C VALUES``             Value at ``scan_out`` before each flush edge
``pattern P``                      Start of pattern P
``pi BITS``                        Input values during load and capture
``load C BITS``                    Value at ``scan_in`` of chain C in each of its L
                                   shift cycles, first shifted first
``po VALUES``                      Outputs before the capture edge
``unload C VALUES``                Value at ``scan_out`` of chain C before each of
                                   the L unload edges, first seen first
=================================  ====================================================

Values are 0, 1 or X. A chain shorter than the longest is loaded in the
last cycles of the load and unloaded in the first cycles of the unload.
The slice's file holds 141 patterns in 1.5 MB and the block's 2,823
patterns in 176 MB.

8 Limits
========

The model and the check leave the following out:

* Only stuck-at faults are graded. Transition, bridging and cell-internal
  faults are not, and no launch-on-capture patterns exist.
* The SRAMs have no memory test, and their shadow logic stays untested
  (section 4.1).
* Both clocks capture on the same edge. Paths between ``clk`` and ``pclk``
  are therefore captured as if synchronous, which a tester may not allow.
* Faults credited to the chain test rely on the flush being run. The
  ``SE`` stuck-at-0 faults are not credited (section 4.3).
* The pattern check simulates the first 16 patterns of each level in
  ``make fault-patterns-check`` (all 141 of the slice were simulated once).
  The other 2,807 patterns of the block were not simulated.
* The simulation has no delays, so it checks the logic of the patterns and
  not their timing.
* Simulation and SAT are three-valued with the usual X pessimism, so a
  fault blocked by X in the model may still be detectable on silicon.
* The cones of the top's own logic are large, and their CNF is built in
  Python. They took most of the block's 12 minutes of SAT calls.
