.. ----------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and ordering rules
.. ----------------------------------------------------------------------------

=======================================
Tungsten-MSB Interface Specification
=======================================

1 Overview
==========

Tungsten-MSB accepts 128-bit attribute words from four shader write ports,
stores them in 64 KB of single-port SRAM, and releases whole meshlets in tag
order to primitive assembly, four words (512 bits) per beat. It has two clock
domains. ``clk`` (952 ps) runs the data path and ``pclk`` (10 ns) runs the APB
configuration slave. The clocks are asynchronous to each other.

Every rule in this document is stated at the ports of ``tungsten_msb``, except
section 8, which gives the ports of the partition ``msb_slice``. All
handshakes complete at a rising edge of their clock with valid and ready both
high.

2 Top-Level Ports
=================

The ports of ``tungsten_msb`` are listed below. N is 0 to 3.

========================  =====  ======  =====  ===========================================
Port                      Dir    Width   Clock  Function
========================  =====  ======  =====  ===========================================
``clk``                   in     1       ..     Data path clock, 1.05 GHz
``rst_n``                 in     1       ..     Data path reset, active low, asynchronous
``pclk``                  in     1       ..     APB clock, 100 MHz
``presetn``               in     1       ..     APB reset, active low, asynchronous
``wrN_valid``             in     1       clk    Write valid
``wrN_ready``             out    1       clk    Write ready
``wrN_kind``              in     2       clk    Write kind (table in section 3.1)
``wrN_tag``               in     7       clk    Workgroup tag
``wrN_index``             in     7       clk    Vertex or primitive index
``wrN_attr``              in     3       clk    Attribute slot
``wrN_data``              in     128     clk    Attribute word or descriptor
``pa_valid``              out    1       clk    Beat valid
``pa_ready``              in     1       clk    Beat ready
``pa_data``               out    512     clk    Four words, word i in bits 128i+127:128i
``pa_keep``               out    4       clk    Word i of the beat is part of the meshlet
``pa_first``              out    1       clk    First beat of a meshlet
``pa_last``               out    1       clk    Last beat of a meshlet
``pa_tag``                out    7       clk    Tag of the meshlet
``pa_header``             out    64      clk    Meshlet header, on every beat
``apb_psel``              in     1       pclk   APB select
``apb_penable``           in     1       pclk   APB enable
``apb_pwrite``            in     1       pclk   APB write
``apb_paddr``             in     8       pclk   APB byte address
``apb_pwdata``            in     32      pclk   APB write data
``apb_prdata``            out    32      pclk   APB read data
``apb_pready``            out    1       pclk   APB ready
``apb_pslverr``           out    1       pclk   APB error
``apb_launch_enable``     out    1       pclk   Copy of CTRL.ENABLE for the launcher
``scan_en``               in     1       ..     Scan shift enable, 0 in functional mode
``scan_in``               in     37      ..     Scan chain inputs
``scan_out``              out    37      ..     Scan chain outputs
========================  =====  ======  =====  ===========================================

Scan chains 0 to 11 are on ``clk`` in the top, chain 12 is on ``pclk``, and
chain 13 + 6s + c is chain c of slice s. Scan chains are stitched in the
layout, so in the RTL ``scan_out`` is driven low and ``scan_in`` is unused.
``scan_en`` also holds every clock gate open and forces the SRAM enables off.

3 Write Ports
=============

3.1 Write kinds
---------------

Each transfer on a write port carries one word, identified by its kind, tag,
index and attribute slot as follows.

====  ================  ===================  ======================
Kind  Name              ``wrN_index``        ``wrN_attr``
====  ================  ===================  ======================
0     Vertex attribute  Vertex v             Attribute a
1     Primitive index   Primitive p          Must be 0
2     Primitive attr.   Primitive p          Attribute a
3     Descriptor        Ignored              Ignored
====  ================  ===================  ======================

3.2 Descriptor format
---------------------

A descriptor (kind 3) describes one workgroup. Its fields are placed in
``wrN_data`` as shown below.

==========  ==================  =============================================
Bits        Field               Meaning
==========  ==================  =============================================
63:0        HEADER              Meshlet header, sent on every beat
71:64       VERTEX_COUNT (VC)   Vertices, 0 to 128
75:72       VERTEX_ATTRS (VA)   Attributes per vertex, 0 to 8
83:76       PRIM_COUNT (PC)     Primitives, 0 to 128
87:84       PRIM_ATTRS (PA)     Attributes per primitive, 0 to 8
127:88      Reserved            Ignored
==========  ==================  =============================================

The workgroup's word total is ``TOTAL = VC*VA + PC + PC*PA``. A descriptor
with a count above its maximum could never complete, because the index and
attribute slot fields cannot name the missing words. It is handled as an
oversized descriptor (section 3.5). A
reference meshlet has VC = 64, VA = 8, PC = 126 and PA = 1, so TOTAL = 764.

3.3 Word layout
---------------

The words of a workgroup are placed in its slot at the offsets below, so
the beats of the release carry the vertex attributes first, then the
primitive index words, then the primitive attributes.

====  ================================
Kind  Offset in the slot
====  ================================
0     ``v*VA + a``
1     ``VC*VA + p``
2     ``VC*VA + PC + p*PA + a``
====  ================================

Beat g of a meshlet carries offsets 4g to 4g+3, word i in ``pa_data`` bits
128i+127:128i, and ``pa_keep[i]`` is 1 when 4g+i is below TOTAL. A meshlet
has ceil(TOTAL/4) beats, and at least one.

3.4 Ingress contract
--------------------

The block relies on the following rules from the cluster's launcher.

===================  ==========================================================
Rule                 Contract
===================  ==========================================================
Descriptor first     The first transfer of a workgroup is its descriptor. No
                     other write of that workgroup is presented on any port
                     before the descriptor transfer has completed.
Tag order            The descriptor of tag T+1 is presented only after the
                     descriptor transfer of tag T has completed.
Launch window        At most SLOTS workgroups are outstanding. A workgroup is
                     outstanding from its descriptor transfer until its last
                     beat is accepted at the PA port.
Exactly once         Each word of the descriptor's layout is written once.
Launch enable        No new descriptor is presented once ``apb_launch_enable``
                     is seen low through the launcher's own synchronizer. A
                     descriptor already presented is held until accepted.
Reset                After ``rst_n`` the launcher restarts at tag 0 with no
                     workgroup outstanding, and presents no write of a
                     workgroup from before the reset.
===================  ==========================================================

Tags are consecutive modulo 128. ``wrN_ready`` can be low in any cycle, and
the launcher must hold a presented word until it is accepted.

3.5 Checks and dropped writes
-----------------------------

Every transfer that completes is counted in WRITE_COUNT. The window is the
set of tags from the release tag R (the next tag to be released) to
R + SLOTS - 1, modulo 128. A write that fails a check below is dropped and
counted in DROP_COUNT. It has no other effect.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Descriptor, tag outside the window          Dropped and counted
Descriptor, tag already allocated           Dropped and counted (section 7)
Descriptor, oversized                       Allocated with TOTAL = 0 and
                                            VC = PC = 0, and counted in
                                            OVERSIZE_COUNT
Word, tag outside the window                Dropped and counted
Word, tag in the window, not allocated      Waits at the port until the
                                            descriptor is allocated
Kind 0, v >= VC or a >= VA                  Dropped and counted
Kind 1, p >= PC or attribute slot not 0     Dropped and counted
Kind 2, p >= PC or a >= PA                  Dropped and counted
==========================================  ===================================

A descriptor is oversized when TOTAL is above the slot size, when VC or PC
is above 128, or when VA or PA is above 8. A word that waits for its
descriptor also holds every later word of its port.
This cannot deadlock under the contract, because a descriptor waits only
for the slot allocator and never for a write.

4 Primitive Assembly Port
=========================

Meshlets are released whole and in tag order, starting at tag 0 after
``rst_n``. A meshlet is released once all TOTAL of its words have been
written into the SRAM, and its beats follow each other in order. Once
``pa_valid`` is high it stays high, and every ``pa_*`` output holds its
value, until the beat is accepted. ``pa_tag`` is valid on every beat.
``pa_header`` carries the meshlet's header on every beat of the meshlet,
and a word whose keep bit is 0 has no defined value.

A workgroup with TOTAL = 0, including one whose descriptor was oversized,
is released as a single beat with ``pa_first`` and ``pa_last`` high,
``pa_keep`` = 0 and its header. That beat retires the workgroup.

4.1 Latency
-----------

The release request of a beat is the cycle in which the release engine's
issue register holds it. With ``pa_ready`` high and the output queue empty,
the beat is valid at ``pa_data`` exactly 5 cycles after its release
request, against the specification's limit of 7. The issue register cannot
be seen at the ports, so an assertion in the RTL checks every uncontended
beat.

At the ports, the first beat of a meshlet is valid at most 20 cycles after
the transfer of its completing write (its descriptor when TOTAL is 0), when that write is the only one in
flight, every earlier meshlet has been released and ``pa_ready`` is high.
The path holds at least 11 registers, so the first beat never comes
earlier than 11 cycles.

4.2 Throughput
--------------

The reference workload sends the reference meshlet repeatedly, with every
port kept valid and ``pa_ready`` held high. Port 0 carries the descriptor.
Vertex v goes to port v mod 4, with its attributes in slot order, and then
primitive p goes to port p mod 4, its index word followed by its attribute.
The figure ``meshlet_cycles`` is the mean number of cycles between the
first beats of consecutive meshlets over at least 16 meshlets in steady
state. It must be at most 210.

5 APB Registers
===============

The APB slave follows APB3 with 32-bit data. Addresses are byte addresses,
and an address whose low two bits are not 0 completes with ``pslverr``.
The registers are listed below.

=======  ===============  ======  ==========================================
Address  Name             Access  Fields
=======  ===============  ======  ==========================================
0x00     CTRL             RW      [0] ENABLE, reset 0
0x04     SLOT_SIZE        RW      [6:0] UNITS, slot size in 64-word units,
                                  reset 12 (768 words)
0x08     STATUS           RO      [6:0] UNITS_IN_USE, [12:8] SLOTS,
                                  [16] EMPTY, [17] ENABLED, [30:24] NEXT_TAG
0x0C     WRITE_COUNT      RO      Transfers completed at the write ports
0x10     MESHLET_COUNT    RO      Last beats accepted at the PA port
0x14     DROP_COUNT       RO      Writes and descriptors dropped
0x18     OVERSIZE_COUNT   RO      Oversized descriptors (section 3.5)
=======  ===============  ======  ==========================================

An access to any other address completes with ``pslverr`` and changes
nothing, and a write to a read-only register completes with ``pslverr``
and changes nothing. Reads
return 0 in unused bits. Counters are 32 bits wide and wrap.

CTRL and SLOT_SIZE complete with no wait state. A write to SLOT_SIZE
completes with ``pslverr`` and is not stored when the 32-bit write data is
outside 4 to 64, when ENABLE is 1, or when the EMPTY flag, synchronized into
``pclk``, is 0.

STATUS and the counters live in the ``clk`` domain. A read of one of them
sends a request into the ``clk`` domain, which copies the register into a
holding register and acknowledges, and the access completes with wait
states, typically 3 to 5 ``pclk`` cycles. The value returned is the
register at one ``clk`` edge between the start of the access and its end.
Whether an update at that edge is included is free. While ``rst_n`` is
asserted, the access completes with ``pslverr`` and returns 0. So does an
access during whose wait ``rst_n`` is asserted within two ``clk`` periods
after the access phase begins, however short the pulse. A later
assertion gives either outcome: ``pslverr`` and 0, or the register at a
``clk`` edge before the reset. A pulse that ends before the access phase
begins gives ``pslverr`` and 0, or the register at a ``clk`` edge after
the reset.

SLOTS is ``floor(64/UNITS_IN_USE)``, 5 at the reset value. EMPTY is 1 when
no workgroup is allocated, no word is held in the block and no beat waits
for the PA port. ENABLED is ENABLE as the ``clk`` domain sees it. NEXT_TAG
is the release tag R.

``apb_launch_enable`` is ENABLE, driven from its register and low while
``presetn`` is asserted. The block itself never refuses a descriptor:
disabling stops launches at the launcher, and every allocated workgroup
completes and drains. While ENABLED is 0 and EMPTY is 1, and while
``rst_n`` is asserted, the ``clk`` domain fetches SLOT_SIZE again and
again and loads UNITS_IN_USE and SLOTS together, so STATUS never shows
the size of one fetch beside the SLOTS of another. In that state
UNITS_IN_USE shows a SLOT_SIZE write within five ``pclk`` periods plus
eight ``clk`` periods. The slot size in use never changes while a
workgroup is allocated. After a power-on reset it is 12 until the first
fetch.

6 Resets
========

Each reset asserts asynchronously and releases on its own clock, through a
two-flop synchronizer. No handshake completes in a cycle in which a reset
pin of its domain is low, because ``wrN_ready``, ``pa_valid`` and
``apb_pready`` are gated by the synchronized reset.

6.1 Reset of ``clk`` alone
--------------------------

While ``rst_n`` is low, ``wrN_ready`` and ``pa_valid`` are 0. Every tag is
made invalid, the release tag returns to 0, queued words and beats are
discarded, and the counters return to 0. The APB configuration keeps its
values. STATUS and counter reads complete with ``pslverr``, as section 5
gives, also while ``clk`` is stopped, and a read whose setup phase starts
within four ``pclk`` periods plus eight ``clk`` periods after ``rst_n``
rises may also end in ``pslverr``. A meshlet whose last beat had not been
accepted is lost, and primitive assembly must discard its partial beats.

If ``rst_n`` rises at least a setup time before rising edge k of ``clk``,
``wrN_ready`` is high after edge k+1, and a transfer presented in that
cycle completes at edge k+2.

6.2 Reset of ``pclk`` alone
---------------------------

While ``presetn`` is low, ``apb_pready`` is 0, CTRL and SLOT_SIZE return
to their reset values, and ``apb_launch_enable`` is 0. The ``clk`` domain
sees ENABLE fall, keeps accepting words and descriptors, and completes and
drains every allocated workgroup. Once it is empty it takes the slot size
from SLOT_SIZE (768 words). If ``presetn`` rises at least a setup time
before rising edge k of ``pclk``, an access whose setup phase starts after
edge k+1 is served as usual.

7 Ordering Rules
================

Where requests meet on one address or resource, the outcome is as below.

===============================================  ==============================
Case                                             Outcome
===============================================  ==============================
Two ports write one bank in one cycle            Both are stored. The order
                                                 is free, since every word
                                                 has its own address.
Release read against a queued write              Cannot meet on one word: a
                                                 word is counted only once it
                                                 is in the SRAM. A read and a
                                                 write to one bank in one cycle
                                                 take the read first.
Descriptors on several ports in one cycle        All are allocated, one per
                                                 cycle. The slot each gets is
                                                 free and not visible.
Two descriptors of one tag while it is           One is allocated and the other
outstanding                                      is dropped and counted, which
                                                 one is free.
Word arrives before its descriptor is allocated  Waits (section 3.5)
APB read against a counter update                Either value (section 5)
APB write to SLOT_SIZE while a workgroup starts  The slot size in use changes
                                                 only while disabled and empty
===============================================  ==============================

8 Partition Ports
=================

``msb_slice`` holds four banks of 256 words of 128 bits. It runs on ``clk``
alone. The ports are listed below, with N from 0 to 3.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``clk``               in   1      Clock
``rst_n``             in   1      Synchronous reset, active low
``wrN_valid``         in   1      Write to this slice on bus N
``wrN_bank``          in   2      Bank
``wrN_row``           in   8      Row
``wrN_slot``          in   4      Slot, returned with the acknowledge
``wrN_data``          in   128    Word
``wrN_credit``        out  1      One holding-buffer entry of bus N was freed
``rd_valid``          in   1      Read request
``rd_bank``           in   2      Bank to read
``rd_row``            in   8      Row to read
``rd_data_valid``     out  1      Read data valid
``rd_data``           out  128    Read data
``ack_valid``         out  4      Bank b wrote a word into its SRAM
``ack_slot``          out  16     Slot of that word, bank b in bits 4b+3:4b
``scan_en``           in   1      Scan shift enable
``scan_in``           in   6      Scan chain inputs
``scan_out``          out  6      Scan chain outputs
====================  ===  =====  ============================================

Each bus has a holding buffer of two entries, and the sender starts with two
credits for each bus after reset. ``wrN_credit`` and ``ack_valid`` are
one-cycle pulses from registers. A read request in cycle t is answered by
``rd_data_valid`` in cycle t+3, and reads have priority over writes in their
bank.
