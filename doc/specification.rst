.. ----------------------------------------------------------------------------
.. specification.rst : architecture, pipeline, clocking and budgets
.. ----------------------------------------------------------------------------

=====================================
Tungsten-MSB Design Specification
=====================================

1 Design
========

Tungsten-MSB is the mesh-shader output staging buffer of one geometry
cluster. Four shader write ports deliver 128-bit attribute words, the words
are stored in 64 KB of single-port SRAM spread over four identical slices,
and whole meshlets are released in tag order to primitive assembly at 512
bits per cycle. The block runs at 1.05 GHz (952 ps) on ASAP7 and is built in
two levels, the top ``tungsten_msb`` and the hardened partition
``msb_slice``, which is placed four times (``u_slice0`` to ``u_slice3``,
west to east).

The memory release for this design withdraws the 256x128 single-port shape.
Each logical bank of 256 x 128 bits is therefore built from two
``fakeram_256x64`` macros side by side, so each slice holds eight macros and
the top holds two ``fakeram7_128x64``, 34 macros in all. The ports,
formats, registers and ordering rules are given in the Interface
Specification. This document gives the architecture behind them.

The main figures are listed below.

========================================  ===================================
Item                                      Value
========================================  ===================================
Clock ``clk``                             952 ps (1.05 GHz)
Clock ``pclk``                            10 ns, asynchronous to ``clk``
Write ports                               4 x 128 bits per cycle
Release port                              512 bits per cycle
Capacity                                  4,096 words of 128 bits
Slots                                     1 to 16, 256 to 4,096 words each
Tags                                      128, consecutive modulo 128
Release latency                           5 cycles (limit 7)
Reference meshlet rate                    at most 210 cycles per meshlet
========================================  ===================================

2 Units and Pipeline
====================

The units are listed below in data-flow order. Each unit is one module or a
few, one module per file.

============================  =====  =========================================
Unit                          Level  Function
============================  =====  =========================================
Ingress port (x4)             top    Port register, skid FIFO, registered
                                     ready
Slot allocator                top    Free list, tag-to-slot map, one valid
                                     flop per tag, descriptor capture
Address generator (x4)        top    Checks, word offset and slot base, hash
Crossbar                      top    One broadcast bus per port with a valid
                                     per slice, two credits per bus and slice
Slice input                   slice  Holding buffer of 2 entries per bus,
                                     credit return
Bank arbiter                  slice  Round-robin grant per bank, one cycle
Bank queue (x4)               slice  ``WRITE_QUEUE_DEPTH`` entries of data,
                                     row and slot
Bank (x4)                     slice  Two ``msb_sram_256x64`` (bits 63:0 and
                                     127:64)
Read port                     slice  Read request register, read priority,
                                     read data register
Completion scoreboard         top    Write counter per slot, counted from
                                     the slice acknowledges
Release engine                top    Walks tags in order, issues one beat
                                     per cycle
Return and output stage       top    Word reordering, 7-entry output FIFO,
                                     PA registers
APB block                     top    Registers on ``pclk``, crossings,
                                     counter snapshots
============================  =====  =========================================

2.1 Write path
--------------

A word accepted at port N enters the port register and then a skid FIFO.
The ready output comes from a register, so the FIFO is sized to take every
word already presented when ready falls. At the FIFO head the address
generator splits descriptors from attribute words. A descriptor goes to the
slot allocator, which needs no credit and captures at most one descriptor
per cycle in round-robin order. An attribute word is checked against the
window and its descriptor (Interface Specification, section 3.5), and its
offset, slot base and hash are computed in a second stage. The word then
waits in the crossbar register until the port holds a credit for the
target slice.

Every tag has a valid flop, set when its descriptor is captured and
cleared when its last beat is issued. A word whose tag lies in the window
but is not valid waits at its address generator. This closes the
interleaving in which a word overtakes its own descriptor on another port
and is addressed through the map entry of the tag 128 earlier.

In the slice, each bus has a holding buffer of two entries. For each bank
the arbiter grants one of the buffer heads that target it, in round-robin
order and in one cycle, when the bank queue has room. A bank writes its
queue head into its SRAM in every cycle in which it is not being read, and
acknowledges the write with the word's slot one cycle later. A word is
counted only when its acknowledge arrives, so a meshlet is complete only
when every word is in the SRAM, and no release read can overtake a queued
write.

2.2 Release path
----------------

The release engine keeps the release tag R, reads the release-order table
entry (slot and total) and the header of tag R, and waits until the slot's
write counter equals its total. It then issues ceil(TOTAL/4) beats, or one
header-only beat for a total of 0, at most one per cycle and only while the
output FIFO has room for the beat and for every beat in flight. The room
count is registered, so the FIFO holds one entry more than the beats in
flight (DR7). After the last beat the valid flop of R clears and R
advances. The slot returns to the free list three cycles later, once the
last reads have passed the SRAM.

The release request of a beat is the cycle in which the issue register
holds it. The cycle plan below gives a latency of 5 cycles to ``pa_valid``.
It cannot be pipelined away, so at most one spare cycle may be spent on
wire, and only if placed timing shows the need.

=====  ================================  ====================================
Cycle  Register                          Location
=====  ================================  ====================================
0      Release issue register            Top, east end of the band
1      Slice read request register       Slice, north edge
2      SRAM address captured             Slice, bank macros
3      Slice read data register          Slice, north edge
4      Top return register, reordered    Top, east end of the band
5      PA output register                Top, east column
=====  ================================  ====================================

2.3 Bank arbiter
----------------

Each bank of a slice has its own arbiter over the heads of the four
holding buffers, one for each write port's bus. A head requests the bank of
its word. In every cycle in which at least one head requests a bank and that
bank's queue has room (section 2.4), exactly one of the requesting heads is
granted, and its word enters the queue at that edge. A bank with room never
leaves a request waiting.

The order is round robin for each bank. After a grant to input g the order
is g+1, g+2, g+3 and g, counted modulo 4, and after a reset it is 0, 1, 2
and 3. A head that
keeps requesting a bank therefore waits for at most three grants of that
bank to other inputs. While a bank is not read, its queue takes a word in
every cycle, so such a head waits at most three cycles.

2.4 Write queue
---------------

Each bank queue holds up to ``WRITE_QUEUE_DEPTH`` words (6). A granted word
enters the queue at the edge of its grant. The queue writes its head into
the SRAM at every edge at which it holds a word and the bank is not read,
and the bank acknowledges that write one cycle later.

The full flag guards the occupancy against the depth. It is computed for
the occupancy after the current edge's push and pop, and it is set when
that occupancy equals the depth. The queue's room, which the arbiter sees
from a register, is removed only for a cycle in which the flag is set and
the bank is read, since only then does no word leave a full queue. In every
other cycle, a read cycle included, a granted word enters at once. Room is
therefore not removed for a read alone, which would delay writes that the
queue could hold.

The flag is reachable. A queue fills when its bank is read while its
words keep arriving at the full port rate, which the bank pressure rounds
of the Test Plan, section 4, produce.

3 Memories
==========

Each slice stores 1,024 words of 128 bits. The memories are listed below.

======================  ===================  =====  ================  =========================
Memory                  Shape                Count  Size (um)         Contents
======================  ===================  =====  ================  =========================
Bank half               ``fakeram_256x64``   32     16.72 x 42.00     Attribute words
Descriptor memory       ``fakeram7_128x64``  1      16.72 x 21.60     Header per tag
Release-order table     ``fakeram7_128x64``  1      16.72 x 21.60     Slot and total per tag
======================  ===================  =====  ================  =========================

The macros have only a typical timing view, so every timing figure that
depends on them is an estimate and carries a 10% derate. Their output is
valid 218 ps after the clock (240 ps derated), and setup and hold at their
inputs are 50 ps. The ``fakeram7_128x64`` shape ships without a simulation
model, and the ``fakeram_256x64`` model ORs each write into the old
contents, so the project keeps its own model of both. SRAM contents are
never reset. Every valid bit and pointer that decides what is read lives in
flops reset by ``rst_n``, so nothing is read from a macro before it has
been written (DR2).

The withdrawn 256x128 shape is removed from a run-time copy of the
platform at every build, and every flow step uses that copy. A check shows
the shape absent from every netlist and DEF.

4 Address Hash
==============

A word's address is ``A = k*S + offset`` for slot k of size S. Its group is
``A[11:2]`` and its lane ``A[1:0]``. Bank and row depend on the group alone,
and the slice is the lane XOR a function of the group, so the four words of
one beat lie in four slices, in the same bank and row. The functions are
given below.

===========  ===========================================================
Field        Function
===========  ===========================================================
Slice        ``A[1:0] ^ A[4:3]``
Bank         ``G[1:0] ^ G[3:2] ^ G[5:4] ^ G[7:6] ^ G[9:8]`` with G = A[11:2]
Row          ``G[9:2]``
===========  ===========================================================

Bank and row together are a one-to-one map of the group, since the row
gives G[9:2] and the bank then gives G[1:0]. Under the reference workload
the four ports write vertices 4k to 4k+3 at once. Their addresses differ by
8, so ``A[4:3]`` differs and the four words go to four different slices.
The choice was made with the reference model (section 8).

5 Ordering and Flow Control
===========================

The ingress contract is given in the Interface Specification, section 3.4.
Under it no word waits for a slot, and the release cannot deadlock. A
descriptor waits only for the allocator, and a word waits only for its
descriptor or for credits, which return as the bank queues drain without
any new write.

Flow control is registered at every boundary. The top sends a word on a
slice bus only with a credit for that bus, and the slice returns the credit
from a register when the holding buffer entry is freed. Each bank
acknowledges its SRAM writes with the slot number, up to 16 acknowledges
per cycle across the slices. The scoreboard registers them and adds them
to the slot counters in the next cycle.

6 Clocks, Resets, Test and Power
================================

``clk`` and ``pclk`` are asynchronous. The configuration registers live in
the ``pclk`` domain. ENABLE reaches the ``clk`` domain through a
two-flop synchronizer. While the buffer is disabled and empty, or in
reset, the ``clk`` domain asks for the slot size with a toggle request.
``pclk`` answers by copying SLOT_SIZE and its slot count into a holding
register and toggling an acknowledge, and ``clk`` loads the size and the
count together once the acknowledge has passed its two-flop synchronizer.
The holding register changes only in answer to a request, so it is stable
whenever ``clk`` samples it, and the copy is a qualified crossing. STATUS
and the counters live in the ``clk`` domain and are read through the same
scheme in the other direction, with the value held in a register that
``pclk`` samples only after the acknowledge. EMPTY and the reset state of
each domain cross through two-flop synchronizers. The slices use ``clk``
alone.

A reset of one domain never moves a handshake. The request toggles are
cleared only while both domains are in reset, the acknowledges follow the
synchronized requests, and the synchronizers of requests and acknowledges
have no reset. A holding register therefore changes only in answer to a
request. A request served while ``rst_n`` is asserted, or in the four
cycles after it, is answered invalid, so that the read ends in
``pslverr``.

Each reset is synchronized by its own two-flop synchronizer, which asserts
with the pin and releases on the clock. The logic uses the synchronized
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset. Only the synchronizer flops with an asynchronous clear are left out
of scan: the two stages of each reset synchronizer and of the ``clk``
synchronizer of ENABLE, six flops in all.
Every clock gate enable includes its domain's reset, so that the
synchronous reset always sees clock edges, and the ingress gates open on
``wrN_valid``. ``wrN_ready``, ``pa_valid`` and ``apb_pready`` are gated by
the synchronized reset, so no handshake completes while a reset pin is low
(DR5). The cycle in which each port accepts its first transfer after each
reset is given in the Interface Specification, section 6.

Full scan uses ``SDFH`` flops, swapped in after the floorplan and stitched
by location after the first global placement. Each slice has 6 chains and
the top has 12 chains on ``clk`` and 1 on ``pclk``. The top holds about
11,000 flops on ``clk``, so ten chains would each hold about 1,100 flops.
Twelve chains keep each under 1,000 with room for growth. No chain ends on
a synchronizer's first stage. Clock
gates are ``msb_clock_gate`` around the ASAP7 ``ICG`` cell, with the test
enable on ``scan_en``. The SRAM enables are forced off while ``scan_en`` is
high.

Idle power, with clocks running and no traffic, must stay under 15% of the
full-load standard-cell power. Every unit has a gate opened by its own
registered activity one cycle ahead, and data registers are gated by their
load enables.

The idle figure rests on the gates closing. The ports are idle while no
write and no beat is presented, no APB access is under way, both reset pins
are high and the buffer is enabled. Once they are idle and no workgroup is
allocated, every unit's gate enable is low within 4 ``clk`` cycles and stays
low, and no gated clock pulses, until the ports are busy again. The two
gates of the APB block may first finish a slot size request that was in
flight when the block was enabled, which takes at most five ``pclk``
periods plus eight ``clk`` periods more. While the
buffer is disabled and empty, the ``clk`` gate of the APB block opens for
one cycle in each slot size request, which takes about three ``pclk``
cycles.

Every gate enable is high at each edge of its clock from the second edge at
which its domain's reset pin is seen low to the second edge at which it is
seen high again (DR5). The slice's own reset register delays its units by
one edge, which is why the rule starts at the second edge.

7 Size, Floorplan and Budgets
=============================

The requirements estimated about 22,000 instances per slice and 14,000 of
the top's own, and planned a write queue depth of 4 within an accepted
range of 2 to 6. They also expected the rate to fall to one meshlet per
240 cycles at depth 2. Neither the reference model nor the RTL shows that
fall. The three figures for depth 2 are compared below. The model and RTL
figures come from ``make depth-rate`` on commit 85b4a2d.

==========================  ==============  =================================
Source                      meshlet_cycles  Basis
==========================  ==============  =================================
Requirements                240             Stated without its derivation
Reference model             193.0           Reference workload, 40 meshlets
RTL testbench               195             Run ``test=workload``, seed 1
==========================  ==============  =================================

The model gives 193.0 and the RTL 195 at every depth from 2 to 6, so the
depth does not set the rate under the reference workload. The RTL is 2
cycles slower because its slot allocator sets a tag's valid flop 2 cycles
later than the model does, and the first words of each meshlet wait for
it. The design is held to the limit of 210 cycles in the Interface
Specification, section 4.2, as measured by the testbench on the RTL.
Neither the requirements' 240 cycles nor the model's figure is a limit.
The depth was therefore chosen by size alone and set to 6, the depth
nearest the planned slice size. The measured sizes after synthesis at the
slow corner replace the estimates and are given below.

=====================  ============  ======  ==============================
Level                  Instances     Flops   Largest part
=====================  ============  ======  ==============================
``msb_slice``          10,875        4,770   Bank queues, 6 x 140 bits each
``tungsten_msb`` own   about 31,000  11,016  Output FIFO, 7 x 589 bits
=====================  ============  ======  ==============================

Nothing was padded or cut to meet the estimates. The slice and top
outlines, the utilization and the scan chain lengths are derived from the
measured sizes in the Floorplan and Budgets document and the Top Floorplan
document, together with the band's track count and the port budgets.

8 Verification
==============

A cycle-level Python reference model predicts the meshlet rate for every
queue depth and checks data and order, and two Murphi models check the
ordering rules. Both are described in the Reference and Ordering Models
document. The self-checking top-level testbench is written from the
Interface Specification by an engineer other than the RTL's author. Its
runs are listed in the Test Plan.
