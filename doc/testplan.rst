.. ----------------------------------------------------------------------------
.. testplan.rst : testbench runs, checks and coverage
.. ----------------------------------------------------------------------------

=========================
Tungsten-MSB Test Plan
=========================

1 Testbench
===========

The testbench ``tungsten_msb_tb`` checks ``tungsten_msb`` at its ports
against a transaction-level reference model written from the Interface
Specification. It never looks inside the design, so the same runs serve the
RTL and the netlists. A launcher drives the four write ports under the
ingress contract, a sink takes beats at the PA port, and an APB master
programs and reads the registers. The model predicts every beat and every
register value, and the checks in section 3 run in every cycle of every
run. The components are listed below.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``tb/msb_tb_pkg.sv``       Write and workgroup classes, reference model
``tb/msb_launcher.sv``     Write port driver that keeps the ingress contract
``tb/msb_pa_sink.sv``      PA port sink, beat checks, first beat timing
``tb/msb_apb_master.sv``   APB3 master, protocol and reset checks on APB
``tb/tungsten_msb_tb.sv``  Top: clocks, resets, design, per-cycle checks, runs
``tb/bench.f``             File list: models, RTL in compile order, testbench
``tb/latency/``            Latency test (section 5.1) and its file list
``tb/internal/``           Checkers bound into the design, internal bench
                           file list (section 5.2)
=========================  ====================================================

``clk`` runs at the period given by ``+period_ns`` (0.952 ns at sign-off).
``pclk`` runs at 10 ns and starts 3.137 ns after time 0, so the two clocks
drift against each other. The testbench drives every input half a period
after a rising edge of its clock and samples every output on the rising
edge. The plusargs are listed below.

==================  =========  ===============================================
Plusarg             Default    Use
==================  =========  ===============================================
``+test=NAME``      workload   Selects the run (section 2)
``+seed=N``         1          Seeds ``$urandom`` for data, shapes and timing
``+period_ns=X``    0.952      ``clk`` period in ns
==================  =========  ===============================================

A run passes when its last line is ``BENCH PASS``. Every failed check
prints ``BENCH FAIL`` with the simulation time and the expected and seen
values. A run with failures ends with a summary line and ``$fatal``, so it
also fails on the exit code. Every run has a watchdog, and every wait for
the design has its own time-out, so a hang fails with a list of the
outstanding workgroups and the state of each port.

2 Runs
======

Each run starts with both resets asserted 0.1 ns after time 0, held for six
rising edges of each clock and released on their own clocks, and ends with an exact check of every counter and of STATUS
once the block has drained. The runs are listed below with the rules and
review findings that they cover. Section numbers refer to the Interface
Specification, and DR and SR numbers to the Design Review.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - Run
     - Stimulus
     - Checks beyond section 3
     - Covers
   * - ``test=workload``
     - The reference workload of section 4.2: 28 reference meshlets,
       descriptor on port 0, vertex v on port v mod 4 and primitive p on
       port p mod 4, every port kept valid, ``pa_ready`` held high.
       Counters are read over APB throughout.
     - Prints ``FIGURE meshlet_cycles``, the mean interval between the
       first beats of meshlets 5 to 25 (20 intervals) rounded up, and
       fails above 210. Also the activity run for power.
     - 4.2, DR7
   * - ``test=random``
     - 260 workgroups of random shape (TOTAL = 0, small, large, oversize),
       descriptors and words on random ports with random gaps, random
       values on idle ports, ``pa_ready`` always high, random or in
       bursts, a slot size of 4 to 16 units chosen by the seed, and stray
       words outside the window. Counters and STATUS read throughout.
     - At least two workgroups outstanding at once.
     - 3.3 to 3.5, 4, 5, 7, SR1
   * - ``test=slots``
     - Traffic at 12, 16, 4, 64, 20 and again 12 units, each with a
       workgroup whose TOTAL equals the slot size and one a word larger
       (at 64 units, the largest legal TOTAL of 2,176 words).
       ``pa_ready`` is held low until the launch window is full. Then a
       slot sweep at 4 to 10 and 32 units, in which each round fills the
       window with one shape, adds one write past every bound that the
       shape leaves room for, and only then raises ``pa_ready``. At 4
       units the seven shapes of section 4 and a full slot are used, at 5
       to 10 units a full slot, three quarters of a slot and two of the
       seven shapes. Then four rounds of bank pressure at 32 units and,
       last, sixteen rounds of bank saturation (section 4).
     - SLOTS and UNITS_IN_USE in STATUS at each size, the window filled to
       exactly SLOTS. SLOT_SIZE writes while enabled, while enabled and
       busy, while disabled and busy, and of 0, 3, 65 and 127 complete
       with ``pslverr`` and leave the register unchanged. Every write past
       a bound is dropped, and every slot returns each shape intact. In
       bank saturation no port stalls for more than 8 cycles in a row.
     - 3.3, 3.5, 5, 7, DR4, Design Specification 2.3
   * - ``test=dr1``
     - 200 workgroups in which each descriptor follows the words of the
       previous workgroup on its own port while its words go to the other
       ports, with ``pa_ready`` high or random. Every fourth workgroup
       sends one word before its descriptor, on another port, when its
       tag is in the window (the waiting case of section 3.5). Tags wrap
       past 128, so the tag map holds stale slots.
     - Data of older and newer meshlets. Fails unless at least one
       descriptor was taken within 3 cycles of a stall on its port with
       words of its workgroup taken on other ports within 3 cycles after
       it.
     - 3.4, 3.5, 7, DR1
   * - ``test=reset_clk``
     - Slot size 16 units and traffic up to tag 44, then ``rst_n`` falls
       half a ``clk`` period after the access phase of a STATUS read
       begins and stays low while seven registers are read, and four
       more with ``clk`` stopped. Before it rises, the launcher presents a new descriptor for tag 0
       and three writes from before the reset (two stale words and a
       stale descriptor). Traffic then restarts at tag 0. Last, counter
       and STATUS reads, four at each of 89 offsets, each with a 3-cycle
       ``rst_n`` pulse placed from one ``pclk`` period before the setup
       phase to past the end of the read, with traffic queued while the
       pin is low.
     - The STATUS read in flight and every STATUS or counter read with
       ``rst_n`` low, ``clk`` stopped or not, complete with ``pslverr``
       and 0. CTRL and SLOT_SIZE
       keep their values. The four first transfers complete at edge k+2.
       The stale writes are dropped and counted (DROP_COUNT = 3). A swept
       read ends in ``pslverr`` with 0 when ``rst_n`` is low as its access
       phase begins or falls within two ``clk`` periods after. Any other
       swept read ends so or returns a value that the register held at a
       ``clk`` edge of the access, after the reset when the pulse ended
       before the access phase began and before it when the pulse began
       later. Both outcomes, guaranteed errors and values after a pulse
       that ended before the access phase all occur. The RTL
       assertion ``a_holding_stable`` holds the holding register and its
       flag still from the acknowledge to the capture.
     - 5, 6, 6.1, DR3, DR5
   * - ``test=reset_pclk``
     - Slot size 16 units and traffic with workgroups partly written,
       then ``presetn`` falls during a STATUS read for about 7 ``pclk``
       cycles.
       Then, 85 times, a 4-unit workgroup whose beat is held at the PA port,
       a one-period ``presetn`` pulse and STATUS read back to back, with
       ``pa_ready`` raised at a cycle swept over 80 ns, and 12 rounds of
       CTRL, SLOT_SIZE and STATUS back to back at 12 and 64 units. The
       same again with ``clk`` at 30 ns inside the run.
     - The read does not complete. The first access, started after edge
       k+1, completes with no wait state and reads CTRL = 0. SLOT_SIZE
       reads 12. Allocated workgroups complete, then STATUS shows EMPTY,
       ENABLED = 0 and 12 units with 5 slots. Traffic then resumes. In
       the sweeps every STATUS read shows the old or the new size with
       its own SLOTS.
     - 5, 6, 6.2, DR4, DR5, SR2
   * - ``test=apb``
     - Reset values of all seven registers, CTRL with unused bits,
       writes to every read-only register, reads and writes at unmapped
       (0x1C to 0xFC) and unaligned addresses, SLOT_SIZE of 4, 64, 3, 65
       and 0, back-to-back accesses, then 60 random workgroups with stray
       words while counters and STATUS are read continuously.
     - ``pslverr`` exactly where section 5 gives it, no register changed
       by a refused write, unused bits read 0.
     - 5
   * - ``test=violations``
     - With the release tag held by a workgroup missing one word: four
       descriptors outside the window or for the allocated tag and twelve
       words outside their descriptor or the window. Then oversize
       descriptors of 769 words, of 4,097 words (counts past their field
       maximum) and of 4,080 words with six words each, the first one's
       words held back until it has retired, a TOTAL = 0 and a full
       768-word workgroup. Last, a descriptor and a descriptor outside the
       window taken on two ports at one edge.
       Then, each after a ``clk`` reset, seven descriptors of tag 0 with a
       count past its field maximum: VC 1 and VA 9 with eight vertex words
       behind it, VC 129, PC 129, PC 2 with PA 9, and three with TOTAL 0
       (VC 0 and VA 9, VC 129 and VA 0, PC 0 and PA 9).
     - DROP_COUNT = 35 and OVERSIZE_COUNT = 3 exactly. Each oversize
       descriptor gives one header-only beat, and its late words are
       dropped without a hang. The held workgroup and every later one are
       intact. Fails unless the two descriptors meet at one edge. Each
       field-limit descriptor gives one header-only beat within 500
       cycles, OVERSIZE_COUNT = 1 and every word behind it dropped and
       counted.
     - 3.2, 3.5, 4, 7, C1, C2
   * - ``test=zero``
     - 20 workgroups with TOTAL = 0 in a row with 5 slots and ``pa_ready``
       high, 20 more with random ``pa_ready``, then 40 alternating with
       small workgroups. Then 240 workgroups at 4 units, one in three with
       TOTAL = 0 and the others of 2 to 10 words, with each descriptor on
       the next port in turn and ``pa_ready`` in bursts, so that
       descriptors are taken back to back while one-beat meshlets are
       released.
     - One beat each with first = last = 1, keep = 0 and its header. All
       80 launched at 5 slots and all 320 in total, so the window kept
       moving.
     - 4, 7, SR1
   * - ``test=disable``
     - Two workgroups, a reference meshlet A in the reference placement,
       then B's descriptor behind A's words on port 0 with B's words on
       ports 1 to 3, and four more. CTRL.ENABLE is cleared as soon as B's
       descriptor is taken.
       Then 168 rounds in which CTRL <- 0 and a SLOT_SIZE write from 12 to
       16 units go back to back, with one descriptor at a cycle swept
       around them, in three shapes. The same again with ``clk`` at 30 ns
       inside the run (45 rounds).
     - SLOT_SIZE write refused while B is held. Everything allocated
       completes, EMPTY sets, ``apb_launch_enable`` is low, then a
       SLOT_SIZE write of 16 succeeds and traffic resumes at 4 slots. In
       the rounds, the late workgroup is released whole, a refused write
       needs the block busy, and STATUS keeps the old size while a
       workgroup taken before the write is outstanding and then shows the
       new one. The RTL assertion ``a_slot_size_settled`` holds the slot
       size sampled by ``clk`` still for two edges before each load.
     - 3.4, 5, SR2
   * - ``test=bound``
     - Eight single meshlets in an idle block (TOTAL 1 on each port, 5,
       10, 17 and 764 words), with the completing word held until 60
       cycles after every other word.
     - First beat between 11 and 20 cycles after the completing write
       (section 4 of this plan gives the count).
     - 4.1, DR6
   * - ``test=idle``
     - 12 reference meshlets, then 3,000 ``clk`` cycles with both clocks
       running, constant inputs and no APB access.
     - Prints ``FIGURE load_start_ns`` and ``load_end_ns`` (first beats
       of meshlets 3 and 11) and ``FIGURE idle_start_ns`` and
       ``idle_end_ns``. No beat and no transfer in the idle window.
     - Idle power, DR5

3 Checks in Every Run
=====================

The checks below run in every cycle of every run, whatever the stimulus.
Each names the rule of the Interface Specification that it holds the
design to.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Check
     - Failure reported
     - Rule
   * - Every accepted beat matches the oldest allocated workgroup in tag
       order from 0: ``pa_tag``, ``pa_first``, ``pa_last``, ``pa_keep``,
       ``pa_header`` and every kept word.
     - Field, beat number, workgroup shape, expected and seen values
     - 3.3, 4
   * - No kept word is released before its write, and no first beat comes
       earlier than 11 cycles after the completing write.
     - Word offset, or the distance in cycles
     - 4, 4.1
   * - No beat arrives while no workgroup is allocated.
     - Tag of the beat
     - 4
   * - While ``pa_valid`` is high and ``pa_ready`` low, ``pa_valid`` stays
       high and all 589 bits of the ``pa_*`` outputs hold.
     - Tag of the waiting beat
     - 4
   * - While ``rst_n`` is low, and in any ``clk`` cycle in which it was
       low, ``wrN_ready`` and ``pa_valid`` are 0, checked 10 ps after the
       pin falls and at every edge.
     - Ready bits or valid seen
     - 6, 6.1
   * - While ``presetn`` is low, and in any ``pclk`` cycle in which it was
       low, ``apb_pready`` and ``apb_launch_enable`` are 0.
     - Signal seen
     - 5, 6.2
   * - ``apb_launch_enable`` equals the last CTRL.ENABLE written, from the
       cycle after the write.
     - Both values
     - 5
   * - Out of reset, ``wrN_ready``, ``pa_valid``, ``apb_pready`` in an
       access phase, ``apb_pslverr`` and read data at completion are never
       unknown (four-state simulator).
     - Signal seen
     - 6, DR2
   * - Every STATUS read shows SLOTS = floor(64/UNITS_IN_USE) with
       UNITS_IN_USE from 4 to 64, and every read that ends in
       ``pslverr`` returns 0.
     - Value read
     - 5
   * - CTRL and SLOT_SIZE accesses complete with no wait state. Every APB
       access completes within 64 ``pclk`` cycles.
     - Address and wait states
     - 5
   * - The testbench's own master keeps APB3 rules: setup before access,
       request stable until completion.
     - Master rule broken
     - APB3
   * - The bench's own plan: no descriptor presented with the launch
       enable low, no window overrun, no word written twice, every write
       kept or dropped as the run intended.
     - ``bench fault`` with the write
     - 3.4
   * - At the end of the run, at most half of the kept words compared at
       the PA port are 0.
     - ``bench fault`` with both counts
     - 3.3

The Reference and Murphi Models document lists counterexamples that each
need a testbench case. They are covered as below.

===  ==========================================================================
ID   Testbench case
===  ==========================================================================
C1   Run ``test=violations``: the words of an oversize workgroup are held
     until it has retired, then sent, dropped and counted.
C2   The launcher keeps rule R12. Run ``test=violations`` presents a
     descriptor at R + SLOTS while R is held and expects it dropped.
C3   Run ``test=bound`` in the four-state simulator starts with a 1-word
     meshlet, so its only beat has three unwritten words with keep 0. Only
     kept words are compared.
C4   Run ``test=workload`` and its figure.
===  ==========================================================================

4 Reference Model
=================

The model holds, for each tag, the workgroup allocated to it and the data
of every word written. It takes each write at the edge of its transfer and
classifies it by the table of section 3.5 against the release tag R and the
slot size in use. A word whose tag is in the window but not yet allocated
is held until its descriptor arrives, as the design must hold it. R moves
when a last beat is accepted, and the counters count as section 5 defines
them.

The block may take a write some cycles after its transfer, and it may move
its own release tag as soon as a last beat is issued. The model therefore
gives exact values only where the timing is defined, and bounds elsewhere,
as listed below.

==================  ==========================================================
Register            Check while traffic runs
==================  ==========================================================
WRITE_COUNT         Equal to the model's value at some ``clk`` edge between
                    the start of the setup phase and the completing edge
MESHLET_COUNT       As WRITE_COUNT
DROP_COUNT          Not below the previous read, not above the model's count
OVERSIZE_COUNT      As DROP_COUNT
STATUS              UNITS_IN_USE and SLOTS exact, ENABLED = 1 (these reads
                    are made only while enabled), EMPTY = 0 while a workgroup
                    stayed allocated through the access, NEXT_TAG between R
                    at the start and R plus the outstanding workgroups at the
                    end
==================  ==========================================================

Once the block has drained (launcher idle, no workgroup allocated, then 64
more cycles) every counter and STATUS must equal the model exactly.

The slot sweep fills the whole window with workgroups of one shape, so
every slot holds that shape whatever slot each workgroup is given. The
seven shapes are listed below. Taken together, their counts set and clear
every bit of the four count fields, and each fits a slot of 4 units.

=====  ====  ====  ====  ====  =======
Shape  VC    VA    PC    PA    TOTAL
=====  ====  ====  ====  ====  =======
1      127   1     64    1     255
2      128   1     127   0     255
3      16    8     64    1     256
4      16    7     8     7     176
5      8     6     16    8     192
6      0     5     128   0     128
7      3     2     85    1     176
=====  ====  ====  ====  ====  =======

The writes past a bound are one vertex word at v = VC, one at a = VA, one
index word and one primitive attribute at p = PC, and one primitive
attribute at a = PA, each left out where the field is at its maximum. They
are presented once the descriptor is allocated and are taken before any
workgroup of the round retires.

Bank pressure fills the write queues of the slices while they are read.
At 32 units both slots start at a multiple of 2,048 words, so the words of
one bank class of a workgroup share one bank in every slice. A workgroup of
2,048 words is released while the words of one bank class of a second
workgroup go in at the full port rate, the four words of one group in each
cycle, with each port turning through the four slices. The release reads
each bank in about one cycle in four and holds its queue head, while
writes keep arriving. The four rounds take the four bank classes. The words are chosen
with ``hash_bank`` and ``hash_slice`` of the design's package, which only
shape the stimulus and set no expected value. The run prints the port
stall cycles of each round (132 to 142 at seed 1).

Bank saturation puts all four inputs of one slice on one bank. The bench
already has the twelve runs that the sign-off command allows, so it is the
last phase of ``test=slots``, which is set to 32 units by then. At 32 units
a workgroup of 2,048 words sends its 128 words of one bank class and one
slice first, each port taking every fourth of them, and the rest after.
While those words go in, no meshlet is released, so the bank is not read
and its arbiter grants one word in every cycle. By the round robin of the
Design Specification, section 2.3, each input is then granted once in four
cycles, and a port waits about four cycles for each word. The run fails
when a port that still has words for that bank stalls for more than 8
cycles in a row, which leaves as much again for the registered ready and
the skid FIFO. The sixteen rounds take every bank class in every slice, so
every bank's arbiter is saturated. The longest stall is 5 cycles on the
design, and 66 to 68 cycles on an arbiter whose order does not follow its
grants (section 9).

Test writes meant to be dropped are chosen so that the outcome cannot
depend on when the block checks them. A word sent outside the window gets
the tag R + 64 when it is presented, which no window of at most 16 tags
can reach while it is in flight. Descriptors outside the window are placed
behind R or past R + SLOTS while the workgroup at R is held incomplete.

The first beat timing is counted in ``clk`` edges. The completing write
transfers at edge w, and the first beat is seen valid at edge p, which is
the earliest edge at which it can be accepted. The distance p - w must be
11 to 20. The release latency of section 5 counts the same way from the
edge at which the issue register is seen valid.

5 Tests Beside the Sign-off Runs
================================

5.1 Latency test
----------------

The release latency is measured from the release engine's issue register,
which cannot be seen at the ports, so its test stands apart from the
sign-off runs. ``tungsten_msb_latency_tb`` in ``tb/latency/`` reuses the
launcher, sink and model, runs four reference meshlets and workgroups of
1, 0, 5 and 17 words with ``pa_ready`` held high, and pairs
every beat with the issue event of ``dut.u_release_engine.issue_valid``.
Because ``pa_ready`` never falls, every beat is uncontended. It prints
``release latency N cycles`` for the minimum and the maximum, fails when a
beat takes more than 7 cycles or other than the specified 5, and fails when
the number of issue events differs from the number of beats.

5.2 Internal bench
------------------

The sign-off command does not let its bench reach inside the design, so
the checks that need the clock gates or the slice boundary run in a bench
of their own. Its file list, ``tb/internal/internal.f``, adds two checkers
to the sign-off testbench and binds them into the design by module name.
They read the state of the ports from the testbench's package and count
their failures there, so a run passes or fails as a sign-off run does.
``make internal-bench`` builds it and makes the twelve sign-off runs. Its
checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Checker
     - Check
     - Rule
   * - Clock gate, bound into every ``ICGx1_ASAP7_75t_L``
     - The enable is high at every edge from the second edge at which the
       domain's reset pin is seen low to the second edge at which it is
       seen high again.
     - Design Specification, section 6, DR5
   * - Clock gate
     - Once the ports have been idle, with no workgroup allocated, for 4
       ``clk`` cycles, the enable is low and the gated clock does not
       pulse until the ports are busy again.
     - Design Specification, section 6
   * - Slice, bound into ``msb_slice``
     - In every cycle in which a holding buffer head requests a bank whose
       queue has room, exactly one requesting head is granted. No head is
       granted to a queue that holds 6 words and is read.
     - Design Specification, sections 2.3 and 2.4
   * - Slice
     - A queue writes its head into the SRAM in every cycle in which it
       holds a word and its bank is not read.
     - Design Specification, section 2.4
   * - Slice
     - A requesting head waits for at most three grants of its bank to
       other inputs.
     - Design Specification, section 2.3

The gate checker acts only on the units' own gates, whose cell instances
are named ``u_icg``, because synthesis adds gates of its own for load
enables. It tells ``clk`` from ``pclk`` by the instance name, because
``clk`` may run slower than ``pclk``. The two gates of the APB block get
the allowance of the Design Specification, section 6, for a slot size
request in flight, five ``pclk`` periods plus eight ``clk`` periods more. The
testbench counts the ``clk`` edges since the ports were last busy or a
workgroup was last allocated in the model, and the checker reads that
count. The slice checker rebuilds the holding buffers, the words in each
bank queue and the read cycles from the slice ports alone. A credit marks a
grant of that input's head at the edge before, an acknowledge marks a
queue write at the edge before, and a read request marks a read in the
next cycle. It starts again after each reset, once the pin has been high
for two edges, because the slice registers its reset once more. In each
bank saturation round it also requires at least 64 cycles in which all
four inputs request one bank, which shows that the round did saturate it.

All twelve runs passed on the RTL of this revision in Verilator (``make
internal-bench``) and in the four-state simulator. The gate checker found
all 56 gates of the units, and every run checked each of them through its
power-on reset, and every gate closed within its limit. The runs without
a slot size request in flight when the block was enabled left no gate
open more than 1 cycle after the ports fell quiet, against the limit of 4.
In ``test=reset_clk``, ``test=violations``, ``test=reset_pclk`` and
``test=disable`` the largest closure was 8, 10, 18 and 18 cycles, within
the APB gates' allowance of 65 cycles at the rated clock. In ``test=slots`` the bank queues were full in
2,324 cycles, 572 of them with a read, so the full flag is reached, and
all four inputs requested one bank in 3,642 cycles. No head waited for
more than 3 grants to other inputs in any run.

Each check was shown to fail on a bad input. Each patch in
``tests/cases/mutants/`` brings back one surviving mutant's change, in
every copy of its module, except the last three, which bring faults that
only the reset read checks find. ``clk_reset_unseen`` has the effect of
the top's mutant 16 of draw 1. ``make internal-cases`` builds the internal bench
with one patch at a time, leaves out the RTL's own assertions as the
sign-off command's mutant runs do, and requires the run named to fail with
the message given. The last six cases run the sign-off bench alone, for
its port check in bank saturation, its header check on every beat, the
RTL assertion ``a_served_after_reset`` and the three reset read checks of
``test=reset_clk``. The case ``after_reset_window`` alone keeps the RTL's
assertions, since only that assertion answers its mutant. The cases are
listed below.

=========================  ==========================  ============  ==========================
Case                       Change                      Run           Failure
=========================  ==========================  ============  ==========================
``gate_held_open``         Bank gate enable held at 1  ``idle``      Gate enabled after quiet
``gate_reset_dropped``     Reset left out of the bank  ``bound``     Gate closed in a reset
                           gate enable
``gate_reset_inverted``    Reset inverted in the bank  ``bound``     Gate closed in a reset
                           gate enable
``arbiter_gate_closed``    Arbiter gate enable held    ``bound``     Gate closed in a reset
                           at 0
``gate_test_enable``       Test enable of every gate   ``idle``      Gated clock pulsed after
                           inverted                                  quiet
``queue_full_inverted``    Full flag inverted          ``workload``  No grant with room
``queue_full_stuck``       Full flag held at 1         ``workload``  No grant with room
``arbiter_fixed_order``    Order updated without a     ``slots``     Input waited for 4 grants
                           grant
``arbiter_fixed_order``,   As above, sign-off bench    ``slots``     Port stalled more than 8
sign-off bench                                                       cycles
``header_every_beat``,     Return header loaded on     ``workload``  Header of a later beat
sign-off bench             every beat                                differs
``after_reset_window``,    Window of invalid answers   reset_clk     Read served after a reset
sign-off bench             after a ``clk`` reset cut                 answered valid
                           to one cycle
``valid_without_reset``,   Answer flag without the     reset_clk     No ``pslverr`` for a pulse
sign-off bench             ``clk`` reset term                        within two ``clk`` periods
``clk_reset_unseen``,      ``clk`` reset never         reset_clk     Read with ``clk`` stopped
sign-off bench             synchronized into ``pclk``                gets no ``pready``
``holding_every_edge``,    Holding register loaded     reset_clk     Counter value from after
sign-off bench             at every ``clk`` edge                     a later pulse
=========================  ==========================  ============  ==========================

5.3 Proofs
----------

Three mutants were claimed to change no output. Each claim is checked
with SymbiYosys by assertions over every state that the units concerned
can reach after a power-on reset, and all three are proved. Four of the
proofs use the ABC PDR engine, and ``slot_owner`` is closed by k-induction
with the Yices solver. The harnesses in
``tests/formal/`` instantiate the units' RTL with the project's model of
the clock gate cell, so the gated clocks and their latches are modelled.
Every clock and every other input is free, and each unit left out is
replaced by free inputs, which allows more behaviour than the design has.
``make proofs`` runs the five proofs, and only a PASS counts. A time-out,
an error or an undecided engine fails the target. The proofs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - Proof
     - Units
     - Assertion
     - Answers
   * - ``release_retire``
     - Release engine
     - ``issue_valid & issue_last`` equals ``issue_last``.
     - Top, draw 1, mutant 19
   * - ``release_busy``
     - Slot allocator, release engine
     - The current and the next meshlet hold valid tags, and
       ``~any_tag_valid & ~busy`` is the same with the busy term of the
       mutant.
     - Top, draw 2, mutant 110
   * - ``release_table``
     - Slot allocator, release-order table
     - A granted table read of a valid tag returns the slot that the tag
       map holds for it.
     - Supports ``slot_owner``
   * - ``slot_owner``
     - Slot allocator, release engine, empty flag
     - While the block's empty flag is set, no slot is allocated and no
       descriptor is in the allocator's capture or commit stage.
     - Premise of ``slot_base``
   * - ``slot_base``
     - Reset synchronizers, APB block, slot allocator, empty flag
     - Bit 2 of slot 13's base is 1 whenever a valid tag maps to slot 13,
       given the premise.
     - Top, draw 1, mutant 22

Each assertion closes its claim as follows. Mutant 19 feeds
``issue_last`` alone to the allocator's retire input, so the assertion is
the claim itself. The engine's busy term reaches nothing but the block's
empty flag, where it stands beside ``~any_tag_valid``, so the assertion of
``release_busy`` covers mutant 110. A slot's base is read only by the
address generators, for a word whose tag is valid, through the tag map, so
mutant 22's stuck bit would never be read at another value.

Slot 13 exists only at 4 units, where its base of 52 units has bit 2 set.
Its base could have that bit clear only if the slot size changed while
slot 13 could still be taken, and the size changes only while the block is
empty. ``slot_base`` takes as its premise that no slot is allocated then,
with the release engine left out, and is proved. Without the premise it
fails: with the engine's inputs free, a counterexample retires every tag
without returning its slot, changes the size to 32 units while 12 slots
stay allocated, and takes slot 13 with a base of 32 units.

``slot_owner`` proves the premise for every slot at once. Its harness
chooses the slot under proof from a free input during the reset and holds
it, and a register of the harness keeps the tag last committed into that
slot. The release-order table is replaced by a register that returns the
map's slot for a granted read of a valid tag, as ``release_table`` proves,
and every other field of the table is free. The assertions below hold for
any choice of slot and are inductive together, so k-induction over 10 steps
(five clock cycles) proves them. ``make proofs`` closed the proof in 30 s on
one CPU. Every invariant is asserted, and the harness assumes nothing but
the reset and a low ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Holds in every state after the reset
   * - ``proof_owner``
     - While the empty flag is set, the slot is free and neither the
       capture nor the commit stage holds a descriptor.
   * - ``proof_held``
     - An allocated slot is in the capture or commit stage, is the map's
       slot of the tag last committed into it while that tag is valid, or
       is in one of the three stages of its return.
   * - ``proof_capture``, ``proof_commit``, ``proof_stages``
     - The tags in the capture and commit stages are not valid in the map
       and differ from each other.
   * - ``proof_current``, ``proof_next``, ``proof_read``, ``proof_issue``
     - The engine's current and next meshlet, its table read in flight and
       its issue register hold valid tags, each with the slot that the map
       gives it.
   * - ``proof_tag_next``, ``proof_loaded``, ``proof_issue_tag``,
       ``proof_read_tag``
     - The following tag is the release tag plus one, a next meshlet is
       loaded only beside a current one, an issued beat carries the release
       tag (the one before it on a last beat), and a read in flight is for
       the tag that is due.

The last earlier form of the harness stated that every allocated slot had
an owner among all 128 tags. The PDR engine gave no answer on it in 1 h,
nor on two forms before it in 1.5 h each, and induction gave none in 25
minutes. Stating the invariants for one slot and one recorded tag removes
that search over the tags.

A proof's power-on reset holds each reset pin low until its clock has
risen twice. In ``slot_base`` both pins stay low until ``pclk`` has risen
six times and ``clk`` six times after that. Its clocks are free and may
stall, so this order stands in for the six edges of each clock that the
Integration Notes require. With six edges of each clock counted from time
0 alone, the proof finds a counterexample in which ``clk`` stalls, a slot
size answer given in the first ``pclk`` edge of the reset carries the
register's value from before the reset, and ``clk`` takes it after both
resets have ended. Running clocks leave no such gap. The proofs of
the table and of ``slot_owner`` hold ``scan_en`` low, because the macro is
disabled in scan and ``slot_owner`` takes its table read from the table's
proof. The premise, and with it the answer to mutant 22, is therefore
proved in function mode only, which is the mode of every bench run.
``slot_base`` leaves ``scan_en`` free. The ``slot_owner`` harness keeps the address generators'
one-line lookup of a head's tag in the map. Both slot harnesses leave the
busy flags of the other units free.

Each harness was shown to fail on a wrong property. ``make proof-cases``
patches one harness at a time with a patch from ``tests/cases/formal/`` and
requires a counterexample to the assertion named. The case of
``slot_owner`` replaces the empty flag by ``~any_tag_valid`` and fails on
the first edge after the reset, where a descriptor has taken a slot before
its tag is valid.

6 Readings of the Specification
===============================

Where the Interface Specification leaves a point open, the testbench takes
the reading below. A design that takes another reading will fail the
run named, and the point should then be settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Point
     - Reading of the testbench
     - Run
   * - Whether an oversize descriptor also counts in DROP_COUNT
     - It does not. It is allocated and counted in OVERSIZE_COUNT only,
       and its words are dropped and counted.
     - violations
   * - Counts above their maximum (section 3.2)
     - TOTAL is computed from the raw field values, so VC = 255, VA = 15,
       PC = 17 and PA = 15 give 4,097 words, which is oversize at every
       slot size and is not taken modulo 4,096.
     - violations
   * - The cycle count of the port-level bound of section 4.1
     - From the edge of the completing transfer to the first edge at
       which the beat is seen valid (section 4 of this plan).
     - bound
   * - Which ``pa_*`` bits must hold while a beat waits
     - All of them, including words whose keep bit is 0, as section 4
       says every output holds.
     - every run
   * - A descriptor already presented when ``apb_launch_enable`` falls
     - It stays presented until taken. Only new descriptors are held
       back (rule R13 of the Reference and Murphi Models).
     - disable, reset_pclk
   * - Launch order of descriptors (section 3.4)
     - The launcher presents the descriptor of tag T + 1 only once that of
       tag T has been taken (rule R12). Two descriptors then meet at one
       edge only when one of them breaks the contract, as in run
       ``test=violations``.
     - every run
   * - A word presented before its descriptor (sections 3.4 and 3.5)
     - It breaks the descriptor-first rule, but section 3.5 defines the
       outcome while its tag is in the window, so the testbench uses it.
     - dr1
   * - Wait states of unmapped, unaligned and read-only accesses
     - Any number up to the 64-cycle time-out.
     - apb
   * - SLOT_SIZE values with bits above bit 6 set
     - Not written. It is open whether the range check uses the whole
       word or the UNITS field.
     - none
   * - When ``rst_n`` falls late in the wait of a STATUS read
     - Not tested. The testbench asserts it early in the access phase.
     - reset_clk

7 Running
=========

The sign-off command builds the testbench in Verilator and runs it once
for each entry of the bench's plusargs list, adding ``+period_ns`` last.
The same runs can be made by hand from the project's root, as below.

.. code-block:: sh

   verilator --binary --timing --assert -Wno-fatal \
       --top-module tungsten_msb_tb -f tb/bench.f -Mdir build/tb/vl -j 4
   build/tb/vl/Vtungsten_msb_tb +test=random +seed=3 +period_ns=0.952

The project's four-state simulator runs the same file list with the same
plusargs, and the latency test from ``tb/latency/latency.f`` with top
``tungsten_msb_latency_tb``. Its command lines are kept under ``tools/``.
It shows unknown values that Verilator hides, so every run should pass in
both before a change lands.

The internal bench, its bad-input cases and the proofs of section 5 have
make targets of their own, which ``make ci`` does not run. The times are
those of runs on two or three CPUs of the project's machine while other
runs shared it. The proofs took 7.9 min and all four targets 12.4 min in
the last ``make survivors``, on four CPUs, and every target passed.

========================  ===================================================  ==========
Target                    What it does                                         Time
========================  ===================================================  ==========
``make internal-bench``   Builds the internal bench and makes the twelve runs  1.5 min
``make internal-cases``   Builds and runs the bench on each case of 5.2        15 min
``make proofs``           Runs the five proofs of section 5.3                  7.9 min
``make proof-cases``      Runs each harness on its wrong property              2 min
``make survivors``        The four targets above                               12.4 min
========================  ===================================================  ==========

8 Results
=========

Every run passed in both simulators on the RTL of this revision, with the
twelve plusargs entries below and ``+period_ns=0.952``. Run
``test=random`` also passed with seeds 2 to 9 in Verilator and 2 to 6 in
the four-state simulator. The times are wall-clock seconds, for the run
alone in Verilator, from the top's sign-off run of release 1.3, and for
compiling and running in the four-state simulator, from runs by hand,
three at a time, while other runs shared the machine. The figures
are from Verilator. The four-state simulator draws other random values, so
its seeded figures differ.

=========================  =========  ===========  ===============================
Run                        Verilator  Four-state   Figures
=========================  =========  ===========  ===============================
``test=workload``          0.11       1.04         ``meshlet_cycles`` 195
``test=random``            0.11       1.09         slot size 11 units at seed 1
``test=slots``             1.04       2.44         132 to 142 stall cycles under
                                                   bank pressure
``test=dr1``               0.14       1.14
``test=reset_clk``         0.41       1.81         356 swept reads, 68 ending in
                                                   ``pslverr``, 20 of them where
                                                   it is guaranteed
``test=reset_pclk``        0.51       1.11         1,533 STATUS reads checked in
                                                   the two sweeps
``test=apb``               0.06       0.94         at most 3 wait states
``test=violations``        0.03       0.71
``test=zero``              0.03       0.85
``test=disable``           0.86       1.64         213 slot size rounds
``test=bound``             0.01       0.79         first beat 15 cycles
``test=idle``              0.05       0.86         idle window 3043 to 5899 ns
Total                      3.36       14.42
=========================  =========  ===========  ===============================

The latency test gives 5 cycles on all 773 beats in both simulators. The
sign-off command's gate-level check passed all twelve runs on the
synthesized and the routed netlists of both levels in the release
sign-off runs of release 1.3 (24 of 24 items each).

In Verilator 5.046 a function call written inside the argument list of
``new()`` is passed as 0. Earlier revisions of the testbench built every
attribute word that way, so in Verilator every word was 0 and the word
checks compared zeros. The stimulus now evaluates such arguments into
locals first, and the check on zero words in section 3 fails any run in
which more than half of the kept words are 0.

Each check was shown to fail on a bad input before it was trusted. A
wrapper around the design, kept outside the repository, altered one port
behaviour at a time: a data, keep, first, last, tag or header bit of one
beat, ``pa_valid`` dropped or ``pa_data`` changed while a beat waited,
ready or valid high under reset, an unknown ``wrN_ready``, ``apb_pready``
high under ``presetn``, an inverted launch enable, no ``pslverr``, a wait
state on CTRL, a read that never completes, counters and STATUS fields off
by one, error data that is not 0, ready late after reset, a lost
descriptor, an index word taken with a nonzero attribute slot, a first
beat held back 8 cycles, a spurious beat and a throttled write port. Each
of the 29 cases failed the run meant to catch it, and the unaltered design
passed. The lower bound of 11 cycles, the same-edge descriptor case and
the check that no word is released before its write were shown to fail by
changing a copy of the testbench instead. The check on zero words failed
every run of a copy that builds words as before (all 21,392 kept words of
``test=workload`` were 0). The bank pressure rounds fail with a hang on a
copy of the bank queue whose full flag is held at 0 and whose assertions
are removed, while every other run passes on that copy. The slot sweep and
the back-to-back descriptors of ``test=zero`` each caught mutants that the
earlier runs missed (section 9). The port check of bank saturation fails
on the arbiter case of section 5.2 (ports 0 and 1 stalled for 68 and 66
cycles in a row).

9 Mutants and Coverage
======================

The sign-off command's coverage and mutant checks were run on both levels
with the twelve runs of this revision. Draw 1 comes from the release
sign-off run of each level in release 1.3, and draw 2 from ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 7 --seed
2`` into ``build/signoff/mut_top_d2`` and ``mut_slice_d2``. The slice is tested
where it stands in the top, so its figures come from the same runs. Draw 1
is the sign-off draw, and draw 2 shows that the runs are not tuned to one
draw. The bars are 26 of 30 mutants over all modules, 14 of 20 in control
logic, and 90% of lines and of branches. Every run passed, and the
results are listed below. No coverage exclusion is needed.

================  ====  ========  ========  =====  ========  ========
Level             Draw  All       Control   Lines  Branches  Run time
================  ====  ========  ========  =====  ========  ========
``tungsten_msb``  1     26 of 30  20 of 20  100%   100%      435 s
``tungsten_msb``  2     29 of 30  19 of 20  100%   100%      338 s
``msb_slice``     1     30 of 30  17 of 20  100%   100%      270 s
``msb_slice``     2     30 of 30  17 of 20  100%   100%      157 s
================  ====  ========  ========  =====  ========  ========

The twelve bench runs together took about 4 seconds of simulation in the
top's release sign-off run. The run time is the time from the start of
the sign-off run to the end of its mutant check. The runs of draw 1 shared
the machine with nothing else, and those of draw 2 ran side by side. The mutants that the sign-off
command proved equivalent or set aside are not counted above. The top's
RTL changed since the earlier draws, so its mutants are drawn afresh and
their numbers differ from those of earlier revisions. The slice's draws
are unchanged.

The mutants that survived the earlier runs, and those that still survive
in the sign-off command's check, are listed below for each level and
draw. A mutant answered by the internal bench or by a proof still counts
as a survivor there, because the sign-off bench may not reach inside the
design and the sign-off command's own proof gives up after about a
minute. Sections 5.2 and 5.3 describe the internal bench and the proofs.

The top level, draw 1, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Sign-off
     - Answered by
   * - 7
     - Bit 2 of ``after_reset_q`` loaded as 0 in a ``clk`` reset, which
       cuts the window in which a served read is answered invalid from
       four cycles to one
     - survives
     - RTL assertion ``a_served_after_reset`` in ``test=reset_clk`` (case
       ``after_reset_window``). The Interface Specification, section 6.1,
       leaves the outcome of a read that starts just after ``rst_n``
       rises free, so no port check can demand ``pslverr`` there.
   * - 11
     - Test pin of the clock gate of bank 2 in slice 0 inverted, so the
       gate stays open
     - survives
     - Gate check of the internal bench: the gated clock pulses in every
       idle cycle (case ``gate_test_enable``). Only power changes, so no
       port shows it.
   * - 19
     - ``issue_valid`` stuck at 1 in ``issue_valid & issue_last``
     - survives
     - Proof ``release_retire``.
   * - 22
     - Bit 2 of slot 13's base stuck at 1
     - survives
     - Proof ``slot_base``, under the premise that no slot is allocated
       while the block is empty, which proof ``slot_owner`` gives in
       function mode (section 5.3).

The top level, draw 2, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Sign-off
     - Answered by
   * - 18
     - First stage of the synchronizer of the ``pclk`` reset into ``clk``
       stuck at 1, so ``clk`` never sees both domains in reset
     - survives
     - The four-state run of the bench: the slot size request toggle is
       never cleared, stays unknown, and ``a_slot_size_settled`` fails.
       With both resets held as the Integration Notes require, a slot
       size answer reaches ``clk`` in reset, so two-state runs see no
       difference.
   * - 110
     - Current and next flags dropped from the release engine's busy term
     - survives
     - Proof ``release_busy``.

The slice, draw 1, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Sign-off
     - Answered by
   * - 93
     - Bank 2's clock gate held open
     - survives
     - Gate check of the internal bench: the enable stays high while idle
       (case ``gate_held_open``). Only power changes.
   * - 94
     - Reset dropped from bank 2's clock gate enable
     - survives
     - Gate check of the internal bench: the gate is closed in a reset
       (case ``gate_reset_dropped``). Only a power-up state that no input
       produces behaves differently at the ports.
   * - 102
     - Full flag of bank 0's queue inverted
     - survives
     - Room check of the internal bench: a request to a queue with room
       gets no grant in a read cycle (case ``queue_full_inverted``), which
       the Design Specification, section 2.4, forbids. At the ports only
       the cycle in which a word enters changes.
   * - 108
     - Grant term of the arbiter's order update inverted
     - caught, ``test=slots``
     - Bank saturation: two ports stall for 66 and 68 cycles. The round
       robin check of the internal bench fails as well (case
       ``arbiter_fixed_order``).

The slice, draw 2, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 48

   * - Mutant
     - Change
     - Sign-off
     - Answered by
   * - 94
     - Acknowledge slot loaded in every cycle in bank 2
     - survives
     - Interface Specification, section 8: ``ack_slot`` gives the slot of
       the word that ``ack_valid`` acknowledges and has no other meaning.
   * - 96
     - Reset inverted in bank 0's clock gate enable
     - survives
     - Gate check of the internal bench: the gate is closed in a reset
       (case ``gate_reset_inverted``).
   * - 97
     - As mutant 108 of draw 1
     - caught, ``test=slots``
     - Bank saturation, as mutant 108 of draw 1.
   * - 100
     - Full flag of bank 2's queue stuck at 1
     - survives
     - Room check of the internal bench (case ``queue_full_stuck``).
   * - 101
     - Arbiter's clock gate enable stuck at 0
     - caught, ``test=slots``
     - Bank saturation: the order flops keep their power-up value, which
       gives a fixed order. The gate check of the internal bench also
       fails in every reset (case ``arbiter_gate_closed``).

10 Limits
=========

The testbench sees only the ports, so some rules are checked less directly
than their wording asks. They are listed below so that other checks can
cover them.

* The stall of DR1 is produced by load and recognized by its signature at
  the ports: a descriptor taken within 3 cycles of a stall on its port,
  and words of its workgroup taken on other ports within 3 cycles after
  it. Whether the descriptor really waited inside the block is not
  visible. The early words of run ``test=dr1`` make the waiting case
  certain, but through the rule of section 3.5 rather than the contract.
* DROP_COUNT and OVERSIZE_COUNT are exact only once the block has
  drained. While traffic runs they are bounded.
* The 32-bit counters are never driven to their wrap.
* A word that waits for its descriptor also holds the later words of its
  port. Nothing at the ports shows this beyond the data checks.
* The lower bound of 11 cycles and the check that no word is released
  before its write cannot be provoked from outside the block.
* No access starts while ``rst_n`` is low and ends after it rises. The two
  resets fall together only at power-on.
* The faults of the holding register and of the slot size crossing are
  hazards of timing that a zero-delay simulation cannot show at the ports.
  Only the RTL assertions ``a_holding_stable`` and ``a_slot_size_settled``
  catch them, so a run without assertions, such as the sign-off command's
  mutant runs, would not.
* At the rated clock only 2 of the 85 ``presetn`` rounds of
  ``test=reset_pclk`` meet the one-cycle window in which the old design
  paired the new size with the old SLOTS, and that depends on the clock
  phase. The rounds at 30 ns meet it in every round.
* In the slot size rounds of ``test=disable`` only 6 of 168 rounds at the
  rated clock take a descriptor after the launch enable falls, all before
  the SLOT_SIZE write, and 21 of 45 at 30 ns. The shapes fit both sizes
  or neither, so a shape that fits only one size is not covered.
* The field-limit descriptors that stall the old design are found by a
  500-cycle time-out, not by a wrong beat.
* The typical 3 to 5 wait states of STATUS and counter reads are printed
  but not held as a limit, and the time EMPTY takes to set after the last
  beat is not bounded.
* ``scan_out`` is not checked, because it carries the chains in the
  netlists.
* Mutants that change only power, only outputs that the specification
  leaves undefined, or only the behaviour from a power-up state that no
  reset produces cannot be caught by the sign-off bench (section 9). The
  internal bench catches those in the clock gates and the bank queues, but
  the sign-off command's check does not see it, so they still count as
  survivors there.
* The internal bench runs on the RTL in both simulators, not on the
  netlists. In the netlists the gates are resized to other cells, and
  synthesis adds gates of its own, so the gate checker would find no gate
  of its kind. The slice checker is bound by module name and would act on
  the slice netlist, but it was not run there.
* A gate's closure is measured from the cycle in which the ports fall
  quiet and the model holds no workgroup, not from the unit's own last
  activity, which the checker cannot see. The rule is checked only while
  the buffer is enabled, because the APB block asks for the slot size
  while it is disabled and empty.
* The slice checker judges a grant one edge late, from the credit that the
  holding buffer returns from a register, and a queue write from its
  acknowledge. A slice whose credit or acknowledge timing changed would
  first fail these checks.
* The port check of bank saturation allows twice the stall that the round
  robin gives. An unfair order that delays a port by fewer than 4 extra
  cycles passes it, and only the internal bench's round robin check
  catches that.
* The bank pressure and saturation rounds choose their words with the
  design package's address hash. If the hash changes they still pass, but
  may no longer fill a queue or saturate a bank. The internal bench then
  fails its saturation count, and its queue figures show whether a queue
  still fills.
* Mutant 22 of the top's draw 1 is proved equivalent in function mode
  only, with ``scan_en`` low (section 5.3). The sign-off command's own
  analysis does not decide it and still counts it as a survivor.
* The proofs hold for the units in their harnesses, with every input that
  they leave out free, after a power-on reset in which each reset pin is
  low for two or three edges of its clock. They model the clock gate cell
  by the project's simulation model, and the table by a model without
  unknown values, with ``scan_en`` held low. Neither is the kit's or the
  macro's own view.
* Runs were made at the sign-off period only. The checks count cycles, so
  another period changes no expected value.
* Each random run covers the shapes that its seed draws. Only the seeds
  in the sign-off list are run there.
* WRITE_COUNT and MESHLET_COUNT may be read at any edge of the access, so a
  count that is wrong by exactly the change of a few cycles can pass a
  read made while traffic runs. The exact check after the drain catches
  it.
