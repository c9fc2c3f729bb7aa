.. ----------------------------------------------------------------------------
.. models.rst : reference model and ordering models
.. ----------------------------------------------------------------------------

=========================================
Tungsten-MSB Reference and Murphi Models
=========================================

1 Models
========

The block is described by three models that come before the RTL. The
cycle-level reference model (``model/msb_model.py``) contains every register
of the micro-architecture, from the port registers to the PA register, and
moves real data through the hashed SRAM banks. Two Murphi models check the
ordering rules exhaustively at the smallest size at which requests collide.
The message model (``model/murphi/msb_messages.m``) has descriptors,
attribute writes, credits, acknowledges and release beats as messages with
no timing. The release model (``model/murphi/msb_release.m``) steps the
release pipeline and its tables one ``clk`` cycle at a time.

The sizes of the three models are listed below.

====================  ================  ===============  ================
Item                  Reference model   Message model    Release model
====================  ================  ===============  ================
Write ports           4                 2                1 (stage A)
Slots                 5 (768 words)     2                2
Tags                  128               3                3
Words per slot        768               2                2
Slices, banks         4, 4              1, 1             1, 1
Words per beat        4                 1                1
Output FIFO           7                 1                2
Timing                cycle             none             cycle
====================  ================  ===============  ================

All three run from ``model/run_models.sh``, which writes into
``build/model/`` and exits non-zero on any failure, any error trace, a
missing tool or a run longer than 300 s.

2 Properties
============

Each model checks the properties below. A property that a model does not
check is marked no.

=========================================  =========  =========  =========
Property                                   Reference  Messages   Release
=========================================  =========  =========  =========
Slot owned by one tag at a time            data       yes        yes
Word written only into its own tag's slot  data       yes        yes
No read of a word before its write         yes        yes        yes
Words released belong to their tag         yes        yes        yes
Meshlets whole and in tag order            yes        yes        yes
Valid tags lie in the window               no         yes        yes
Output FIFO never overflows                yes        no         yes
Room count equals free FIFO entries        no         no         yes
Credits and holding buffers never overrun  yes        yes        no
No acknowledge beyond the slot total       no         yes        yes
Descriptor never dropped under contract    yes        yes        yes
No deadlock                                time-out   stuck      stutter
Drained to empty when the launcher stops   yes        yes        yes
=========================================  =========  =========  =========

In the reference model, ownership is checked through the data: every word
carries its workgroup and offset, so a write into another tag's slot shows
up as a data error at release. The message model flags a state with no
enabled rule, and the release model flags a state from which every input
leaves the state unchanged. Both models have a rule that is enabled only
when the block is empty and the launcher has stopped, so a legal end is not
reported.

The special cases are covered as listed below. The Murphi models reach
each case in every state in which it can occur. The reference model runs
them in random traffic or in a directed run (``--reset``).

=============================================  =========  =========  =========
Case                                           Reference  Messages   Release
=============================================  =========  =========  =========
Word at stage A before its descriptor is       random     yes        yes
captured, with the map holding an old slot
(DR1)
``clk`` reset, launcher restarts at tag 0      directed   yes        yes
Stale-tag write in the first cycle after it    directed   yes        no
TOTAL = 0 workgroup                            random     yes        yes
Oversized workgroup                            random     yes        yes
Launches stopped by CTRL.ENABLE or             no         yes        yes
``presetn``, drain to empty, restart
=============================================  =========  =========  =========

3 Limits of the Models
======================

The Murphi models leave out the parts below, because they do not affect
ordering or because the reference model covers them.

* Word kinds. A word is an offset below TOTAL, and the three kinds of the
  word layout share one bounds check.
* An oversized workgroup sends one word, which is dropped like the rest.
* Banks, slices and the hash. The reference model checks that (bank, row)
  is a bijection of the group for all 1,024 groups and moves real data.
* The depth of the output FIFO. The release model uses 2 entries so that
  the room count runs out. Full rate with 7 entries is shown by the
  reference model.
* Multi-word beats and ``pa_keep``. The reference model checks them.
* APB, the slot size change, counters and clock gating.
* With 3 tags a tag comes back into the window after one release instead
  of 126. The models therefore hold back the launcher where 128 tags make
  the hold unnecessary (rule R11).

The reference model leaves out scan, clock gating and the APB domain. It
takes ENABLED and the SLOT_SIZE register as inputs.

4 Rules Decided in the Models
=============================

The models needed the rules below, which the RTL and the testbench must
follow.

===  =========================================================================
ID   Rule
===  =========================================================================
R1   The port register feeds stage A directly while the skid FIFO is empty.
     The FIFO holds 2 entries, and the ready register is set when the FIFO
     entries after the edge plus the word now arriving are fewer than 2.
     Without the bypass the FIFO needs 3 entries, and with 2 the reference
     workload takes 289.5 cycles.
R2   The ready register resets to 1, so ``wrN_ready`` is high one edge after
     the synchronized reset releases.
R3   The slice sets its credit register at the grant edge. The top registers
     the pulse and adds it to the counter one edge later, and a word is sent
     only while the counter is not 0. A credit is used again 4 cycles after
     its send.
R4   A bank queue has room when it holds fewer than WRITE_QUEUE_DEPTH words
     after the pop of the same cycle. A queue pops in every cycle in which
     it holds a word and its bank is not read.
R5   The slice acknowledge register is loaded at the SRAM write edge. The
     top registers the acknowledges, then the per-slot counts, and then
     loads the counter and the complete flag at one edge, the flag from the
     counter's next value.
R6   complete[slot] is allocated[slot] and counter = TOTAL. allocated is
     cleared when the slot returns to the free list, so a flag left from
     the slot's last user never releases its next one. A TOTAL = 0
     workgroup is complete at the edge that allocates it.
R7   The release engine reads the descriptor memory and the release-order
     table only for a tag whose valid flop is set. It holds the current and
     the next entry and at most one read in flight.
R8   A table read and a descriptor write that meet in one cycle are both
     served, one of them a cycle later. The models give the read priority
     and hold the descriptor at its port head. Write priority with a read
     retry is equally safe, because at most SLOTS writes can come in a row.
R9   A descriptor that passes its checks when the free list is empty waits
     at its port head. This cannot happen under the contract.
R10  A slot returns to the free list 3 cycles after its last beat is issued,
     once that beat's SRAM read has taken place.
R11  An oversized workgroup retires before its words arrive, and its words
     are dropped as outside the window. The launcher must present them
     before the descriptor of tag T + 128 - SLOTS.
R12  The launcher presents the descriptor of tag T + 1 only after the
     descriptor of tag T has completed.
R13  A descriptor already presented when ``apb_launch_enable`` falls is held
     until accepted. The block accepts it and drains it like any other.
R14  The tag-to-slot map and both tables have no reset. The valid flops and
     the window make their old contents harmless.
R15  A partial last beat reads all four slices. Words whose keep bit is 0
     can be unwritten or left from an older meshlet, and the rule that no
     SRAM word is read before it is written holds for kept words only.
===  =========================================================================

5 Counterexamples and Test Cases
================================

The models produced the counterexamples below while they were written. Each
one has a testbench case.

===  ==============================================  ==========================
ID   Counterexample                                  Test case
===  ==============================================  ==========================
C1   Oversized tag T retires at once. Its words      Oversized descriptor whose
     are still in a port when T comes back into      words are held back by
     the window, and they wait there for a           ``wrN_valid`` low, then
     descriptor that never comes (message and        sent. They must be dropped
     release models, fixed by R11).                  and counted, with no hang.
C2   Descriptor T + 1 presented while descriptor T   Launcher model of the
     waited on another port. T + 1 completed first,  testbench obeys R12, and a
     was counted as outstanding, reached the         directed case sends T + 1
     allocator before R moved and was dropped        first and expects
     outside the window (reference model, R12).      DROP_COUNT + 1.
C3   A partial last beat reads an unwritten word     Four-state run whose first
     in a slice whose keep bit is 0 (reference       meshlet after reset has
     model, stated by R15).                          TOTAL mod 4 = 1. Unknowns
                                                     only on words with keep 0.
C4   Skid FIFO of 2 entries without the bypass of    Throughput run of the
     R1: 289.5 cycles per meshlet (reference         reference workload.
     model).
===  ==============================================  ==========================

6 Seeded Errors
===============

Each Murphi model has a constant FAULT (0 in the committed files) that
switches in one error. ``model/run_models.sh`` copies the model with
``FAULT`` set, checks it and fails unless a counterexample is found. By hand,
with the output in ``build/model/``::

   sed 's/^  FAULT: *0;/  FAULT:      1;/' model/murphi/msb_release.m > build/model/f1.m
   rumur --threads 4 --output build/model/f1.c build/model/f1.m
   gcc -O2 -mcx16 -o build/model/f1 build/model/f1.c -lpthread
   build/model/f1

The message model is translated with ``--deadlock-detection stuck``. The
counterexamples found are listed below. Four threads explore in a free
order, so a run can report another form of the same error.

=======  =====  ==================================  ==========================
Model    FAULT  Error                               Counterexample
=======  =====  ==================================  ==========================
message  1      Words skip the valid flop (DR1)     Word written into a slot
                                                    owned by another tag, or a
                                                    deadlock after the word is
                                                    dropped by the wrong bounds
message  2      Count on leaving the top            Release reads a word not
                                                    yet written
release  1      Words skip the valid flop (DR1)     Word written into a slot
                                                    owned by another tag
release  2      Prefetch ignores the valid flop     Old table entry released,
                                                    then a descriptor dropped
                                                    under the contract, or a
                                                    read before write
release  3      Room count starts at depth + 1      Output FIFO overflow
release  4      Slot freed at its last issue        Release reads a word that
                                                    its tag had not written
=======  =====  ==================================  ==========================

The reference model has two switches for the same purpose. ``--fault
no_reorder`` leaves out the word reordering of the return stage and stops
with a data error on the first meshlet. ``--fault no_valid_flop --random 2``
stops with a time-out because a tag never completes.

7 Throughput Study
==================

The figure ``meshlet_cycles`` of the interface specification, section 4.2,
was measured in the reference model with the current hash for every depth
from 1 to 6, with this command::

   python3 model/msb_model.py --depth D --meshlets 40

The results are given in the table below. The spread workload
(``--spread SEED``) sends the same meshlet with each vertex and primitive on
a random port, and its floor is its busiest port, 197.4, 195.8 and 197.1
cycles for seeds 1 to 3.

=================  ==============  ======================  =======  ==========
WRITE_QUEUE_DEPTH  meshlet_cycles  Spread, seeds 1 to 3    Latency  Port bound
=================  ==============  ======================  =======  ==========
1                  193.0           201.8, 198.1, 200.5     5        15
2                  193.0           200.8, 197.1, 199.2     5        15
3                  193.0           200.5, 197.2, 199.2     5        15
4                  193.0           200.5, 197.2, 199.2     5        15
5                  193.0           200.5, 197.2, 199.2     5        15
6                  193.0           200.5, 197.2, 199.2     5        15
=================  ==============  ======================  =======  ==========

Every depth from 2 to 6 reaches the write floor of 193 cycles, set by port
0 with the descriptor and 192 words. The 240 cycles expected at depth 2 do
not occur. The four ports write four different slices in every vertex cycle,
each bank takes about one write in four cycles besides one read in four, and
the reads rotate over the banks beat by beat, so no queue stays full. The
depth is therefore chosen by cell count alone among depths 2 to 6. With a
slot size of 1,024 words (SLOTS = 4) the figure is also 193.0 at depths 2
and 4.

The release latency is 5 cycles on every beat. The port-level bound is 15
cycles on each port, from the cycle of the completing write transfer to the
cycle in which the first beat is valid, through the registers of R1 and R5
and the release pipeline. Without the bypass of R1 it is 16, and with the
complete flag one cycle after the counter it is 16 as well.

A credit that is usable in the cycle in which its pulse is registered
(``--credit-lookahead``) gives the same figures on the reference workload
and recovers 2.7 to 3.4 cycles on the spread workload at depths 2 and 6.

8 Address Hash
==============

The hash of the package is kept. Other slice keys were tried with the same
bank and row functions, and the results at depths 1, 2, 4 and 6 are listed
below.

=====================================  ===============================
Slice key                              meshlet_cycles
=====================================  ===============================
A[4:3] (package)                       193.0, 193.0, 193.0, 193.0
0, with bank = group[1:0]              195.8, 193.0, 193.0, 193.0
XOR fold of group[9:2]                 241.2, 241.0, 241.7, 241.7
group[3:2]                             197.8, 195.0, 195.0, 195.0
group[2:1] XOR group[4:3]              198.6, 198.0, 198.0, 198.0
=====================================  ===============================

The slice key sets the rate. When the four ports write vertex attributes in
step, the key must send them to four different slices, or one port runs out
of credits for one slice. The package key does this with one XOR level and
reaches the floor at every depth. Its row is group[9:2] and its bank is
group[1:0] XOR a function of group[9:2], so (bank, row) is a bijection of
the group. With the same-cycle pop left out of the room
(``--room-without-pop``), the package key gives 194.9 at depth 1 and the
same figures from depth 2 upwards.

9 Run Times
===========

The model checks ran on 4 threads with the results below.

==============  ==========  =============  ========
Model           States      Rules fired    Time
==============  ==========  =============  ========
Message model   5,958,822   31,014,252     52 s
Release model   1,226,985   5,728,393      11 s
==============  ==========  =============  ========

The reference model takes about 1 s for 40 reference meshlets.
``model/run_models.sh`` takes a little over 2 minutes in all.
