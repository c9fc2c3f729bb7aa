.. ----------------------------------------------------------------------------
.. depth_rate.rst : RTL meshlet rate against write queue depth
.. ----------------------------------------------------------------------------

==============================================
Write Queue Depth Against the RTL Meshlet Rate
==============================================

1 Run
=====

The testbench's reference workload run was made on the RTL at write queue
depths 2 to 6, with the reference model beside it at each depth. The run
used an export of commit 85b4a2d, so that no uncommitted file entered the
builds, and this command::

   make depth-rate

Each depth is built in Verilator from a copy of the package with that one
value changed, with the sign-off bench's options and ``--assert``, on 4
CPUs. The bench runs with ``+verilator+seed+1 +test=workload
+period_ns=0.952``, and the model with ``--depth D --meshlets 40``. The five
builds took 17 min 39 s on the shared machine. Every build was checked to
have read the copy and not the committed package, and to hold bank queues
of the asked depth only.

2 Results
=========

The figures are given below. The RTL figure is the testbench's
``meshlet_cycles`` (first beats of meshlets 5 to 25, rounded up), and the
model figure is the mean interval between the first beats of meshlets 8
to 39 of 40.

=====  ===================  ===========  =====================
Depth  RTL meshlet_cycles   Bench        Model meshlet_cycles
=====  ===================  ===========  =====================
2      195                  pass         193.0
3      195                  pass         193.0
4      195                  pass         193.0
5      195                  pass         193.0
6      195                  pass         193.0
=====  ===================  ===========  =====================

No depth comes near the bench's limit of 210 cycles. The first-beat cycles
of all 28 meshlets are the same at every depth, and each interval is 195
cycles. The depth 2 log ends as below::

   meshlet 27 first beat at cycle 5565 (+195)
   FIGURE meshlet_cycles 195
   run workload seed 1: 6505 cycles, 21420 write transfers, 28 meshlets, 51 APB accesses (at most 3 wait states)
   BENCH PASS

3 RTL Against the Model
=======================

The RTL takes 2 cycles more per meshlet than the model at every depth.
Port 0 carries the descriptor and 192 words of each meshlet, 193 transfers,
which is the model's figure. A probe bound to the top of the depth 2 build
(not committed) showed ``wrN_ready`` low on all four ports for exactly 2
cycles of each meshlet, 3 cycles after port 0 takes the descriptor, and
no other stall on port 0. In the lines below, ``v`` and ``r`` are the
valid and ready bits of ports 3 to 0, and ``k0`` and ``t0`` the kind and
tag on port 0 (kind 3 is a descriptor)::

   P 2042 v=0001 r=1111 k0=3 t0=10 t1=9 pa v=1 f=0 l=0 t=8
   P 2043 v=1111 r=1111 k0=0 t0=10 t1=10 pa v=1 f=0 l=0 t=8
   P 2044 v=1111 r=1111 k0=0 t0=10 t1=10 pa v=1 f=0 l=0 t=8
   P 2045 v=1111 r=0000 k0=0 t0=10 t1=10 pa v=1 f=0 l=0 t=8
   P 2046 v=1111 r=0000 k0=0 t0=10 t1=10 pa v=1 f=0 l=0 t=8
   P 2047 v=1111 r=1111 k0=0 t0=10 t1=10 pa v=1 f=0 l=0 t=8

The cause is the slot allocator. In the RTL a descriptor passes a capture
stage and a commit stage, and the tag's valid flop is set at the commit
edge. The first words of the new meshlet reach their address generators
before that and wait for the valid flop, as the Design Specification,
section 2.1, requires. The skid FIFOs then fill and ready falls. The model
sets the valid flop at the edge at which its allocator takes the
descriptor, so its words never wait. The model therefore gives the write
floor and the RTL gives the floor plus the two cycles of the commit path.
The model has not been changed to match.

4 Queue Occupancy
=================

The same probe counted the state of all 16 bank queues from cycle 1,275
to 5,175, the first beats of meshlets 5 and 25. The counts at depths 2
and 6 are given below.

===============================  ========  ========
Count over 16 queues             Depth 2   Depth 6
===============================  ========  ========
Queue cycles not empty           19,294    19,294
Queue cycles full                411       0
Most words held                  2         2
Cycles with room withheld        0         0
Arbiter requests held by room    0         0
===============================  ========  ========

No queue holds more than 2 words. At depth 2 a queue is full in 411 of
62,400 queue cycles, but its registered room also counts the pop of the
next cycle, and the head pops in every cycle in which the bank is not
read. Room was therefore never withheld, no arbiter request waited, and the depth cannot
be seen at the ports from depth 2 upwards under this workload. This room
rule differs from rule R4 of the models, which leaves the pop out. The
model with ``--room-with-pop`` gives 193.0 at depths 2 to 6 as well, so
the rule is not the cause of the two cycles.

5 The 240 Cycles of the Requirements
====================================

The requirements expect one meshlet per 240 cycles at depth 2. Neither the
RTL (195) nor the model (193.0) shows it, and neither changes between
depths 2 and 6. The requirements do not give the basis of their figure.
The model comes close to it only with another slice key, the XOR fold of
``group[9:2]``, under which the four ports' words of one vertex cycle share
slices. With that key ``python3 model/msb_model.py --depth D --meshlets 40
--hash fold_key`` gives 241.4 at depth 2 and 241.7 at depths 4 and 6, so
even there the rate is set by the key and not by the depth. That the
requirements assumed such a key is an inference that was not checked
against their source. The design is held to the 210-cycle limit of the
Interface Specification, section 4.2, on the testbench's RTL figure.

6 Bad Inputs
============

``make depth-rate-cases`` ran on the same export, and both cases failed
as they must. Depth 1 stops after Verilator with ``depth 1: Verilator
warned``, since the queue's pointer rotation selects ``[DEPTH-2:0]`` and
Verilator reports it only as SELRANGE warnings. A run of ``+test=bound``
stops with ``depth 2: no meshlet_cycles figure from the bench (exit code
0)``. A depth 1 bench built by hand without the warning check ran and
passed with 195 cycles, so without the check a figure at an illegal depth
would have been recorded.

The verdicts were also tried by hand with stand-in bench scripts, which are
not committed. A run that prints a figure of 240 and fails only on the
limit is kept as ``above 210``. A run with a second failure stops the
target, and so does one killed by SIGSEGV (exit code 139).

7 Not Checked
=============

* Only the workload run at seed 1 was made at depths 2 to 5. The other
  eleven runs of the bench, the four-state simulator and the netlists
  were not run at those depths.
* The limit path of the target was tried only with a stand-in script,
  because no depth gives more than 210 cycles.
* The spread and random workloads of the model were not run on the RTL.
* Depth 1 is outside what the package can take, and its hand-built figure
  is not a result.

7 Later Model Change
====================

The reference model has since counted the pop of the same cycle in the
queue room, as the RTL does (Models, rule R4). On the reference workload
it gives 193.0 at depths 2 to 6 as before, and the fold key of section 5
gives 241.0 at depth 2 and 241.7 at depths 4 and 6
(``python3 model/msb_model.py --depth D --meshlets 40 --hash fold_key``).
The RTL figures of section 2 are unchanged.
