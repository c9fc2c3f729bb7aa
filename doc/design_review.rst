.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and coverage
.. ----------------------------------------------------------------------------

============================
Tungsten-MSB Design Review
============================

1 Findings
==========

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it. Each finding that held is
listed below with its failing case, its severity, the fix made to the
architecture and the test or run that covers it. Testbench runs are named
by their plusargs (Test Plan, section 2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A word of tag 37 reaches its address generator while descriptor 37
       still waits behind a credit-starved word on another port. The map
       still holds the slot of tag 37 from 128 tags earlier, now owned by
       tag 34, so a word of tag 34 is overwritten.
     - high
     - One valid flop per tag, set at descriptor capture. A word whose tag
       is in the window but not valid waits.
     - Message model with this interleaving; run ``test=dr1``; RTL
       assertion that no word is addressed through an invalid tag.
   * - DR2
     - After reset the release engine reads an unwritten table entry, and
       ``pa_valid`` goes unknown or releases garbage.
     - high
     - Valid bits and the release pointer live in flops reset by
       ``rst_n``. The SRAMs hold only data written before its valid bit is
       set.
     - The four-state reset check (``make reset-x``) on the RTL and the
       synthesized netlists of both levels, the sign-off gate-level runs
       from random and all-ones starts, and every testbench run in the
       four-state simulator.
   * - DR3
     - ``rst_n`` pulses with tags 40 to 44 outstanding, and the launcher's
       window never reopens.
     - high
     - ``rst_n`` is a cluster reset. The launcher restarts at tag 0, and a
       word whose tag lies outside the window is dropped and counted.
     - Run ``test=reset_clk``, with a stale-tag word and a transfer in the
       first cycle after reset.
   * - DR4
     - ``presetn`` returns the slot size register to 768 while 1,024 is in
       use, so software launches five workgroups into four slots.
     - medium
     - The slot size in use lives in the ``clk`` domain and changes only
       while disabled and empty. Other slot size writes get ``pslverr``,
       and STATUS shows the size in use, SLOTS and EMPTY.
     - Runs ``test=reset_pclk`` and ``test=slots``.
   * - DR5
     - The synchronized reset lags the pin by up to three edges, so writes
       are accepted under reset, and a unit whose gate never opens sees no
       reset edge.
     - medium
     - Synchronizers assert with the pin. Ready and valid outputs are gated
       by the synchronized reset, and every gate enable includes the reset.
     - Runs ``test=reset_clk`` and ``test=reset_pclk``, the testbench's
       check that no handshake completes with a reset pin low, and the
       RTL assertion of the same rule.
   * - DR6
     - The 5-cycle plan starts at an internal register, so a port-level
       check of 7 cycles fails on every meshlet.
     - medium
     - The release request is the issue register event. An RTL assertion
       checks every uncontended beat, and a separate port-level bound is
       specified.
     - RTL assertion in every run, the latency test, and run
       ``test=bound``.
   * - DR7
     - Six output FIFO entries equal the release credit loop, so with a
       registered room count six beats pass in seven cycles and a
       meshlet takes 223 cycles.
     - high
     - Registered room count and a FIFO of the beats in flight plus one
       (7 entries).
     - Reference model at full rate, and ``FIGURE meshlet_cycles`` of run
       ``test=workload``.
   * - DR8
     - Choosing the queue depth by cell count alone can pick depth 2,
       which misses 210 cycles.
     - medium
     - The depth is chosen nearest the size only among depths at which
       the model meets 210 cycles. Outline, utilization and chains follow
       the chosen depth.
     - Synthesis record of every depth tried, and the model's depth
       study.
   * - DR9
     - About 925 nets cross the north band between ``u_slice1`` and
       ``u_slice2``, more than a 45 um band with two macros in it offers.
     - medium
     - No macro in the band. The band height comes from a track count.
     - Top global route with no overflow at the band, and the track count
       in the Top Floorplan document, section 2.
   * - SR1
     - A culled workgroup with a total of 0 has no beat, so its tag never
       retires and five such workgroups stop the launch window.
     - high
     - A total of 0 releases one header-only beat with ``pa_keep`` = 0,
       ``pa_first`` and ``pa_last`` high, and no SRAM read. It retires tag
       and slot.
     - Both Murphi models, runs ``test=zero`` and ``test=random``.
   * - SR2
     - Disabling in mid-traffic stops a descriptor at a port head, which
       holds back the remaining words of an allocated workgroup, so the
       buffer never empties.
     - high
     - The block never refuses a descriptor. ENABLE is driven out as
       ``apb_launch_enable``, and the launcher stops new launches.
     - Message model, runs ``test=disable`` and ``test=reset_pclk``.
