Ganga-CCE specification
=======================

Ganga-CCE is the congestion control engine of one 800 Gb/s port group. The chip carries 16 instances of the block
``ganga_cce``. On the egress side it samples queue events and sends IEEE 802.1Qau congestion notification messages
(CNMs) to the sources of congested flows. On the ingress side it receives CNMs from the fabric, keeps a rate limiter for
each active flow and returns a verdict for every descriptor that the ingress queue manager offers: pass, or the cycle on
the queue manager's own count at which the frame becomes eligible.

The rate control follows the quantized controller of *Feedback Output Queuing: A Novel Architecture for Efficient
Switching*, Section 3 (the Gear-Box controller). A limiter's rate is an index into a geometric table, so that a cut or a
recovery is an index step rather than a multiply.

The block is one flat ASAP7 design at 1.2 GHz (0.833 ns) with 23 fakeram macros. Port and register behaviour is given in
the interface specification (*Ganga-CCE interface*). This document covers the units, the pipeline, the clocking and the
physical plan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.2 GHz (0.833 ns). One descriptor and one queue event per cycle.
   * - Bus clock ``hclk``
     - 500 MHz (2.0 ns), asynchronous to ``clk``
   * - Limiters (``LIMITERS``)
     - 512, in eight banks of 64 (chosen from the first synthesis, see Size)
   * - Flow table
     - 256 sets of 4 ways, a 24-bit tag and a 10-bit limiter index per way
   * - Queues sampled
     - 128
   * - Header staging
     - 64 samples of 256 bits
   * - Rate table
     - 256 entries of 32 bits
   * - Verdict latency
     - 12 cycles from acceptance to the verdict transfer, with ``verdict_ready`` high (limit 13)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
   * - Flow lookup and admission
     - ``cce_flow_lookup``
     - 4 x ``fakeram7_256x34`` (one per way)
   * - Limiter pipeline
     - ``cce_limiter``, ``cce_crossbar``, 8 x ``cce_limiter_bank``
     - 16 x ``fakeregfile_64x64`` (low and high words of each bank), 1 x ``fakeram7_256x32`` (rate table)
   * - Feedback parser
     - ``cce_parser``
     - none
   * - Congestion-point sampler
     - ``cce_sampler``
     - 1 x ``fakeregfile_128x64`` (queue state)
   * - Frame builder
     - ``cce_frame_builder``
     - 1 x ``fakeram7_64x256`` (header staging)
   * - Registers
     - ``cce_ahb_slave`` (``hclk``), ``cce_regs`` (``clk``)
     - none
   * - Wrappers
     - ``cce_sram_1r1w``, ``cce_sram_sp``, ``cce_clock_gate``, ``cce_sync``, ``cce_reset_sync``
     - the only modules that instantiate macros, clock gates or synchronizer flops

Descriptor pipeline
-------------------

A descriptor is accepted on a rising edge of ``clk`` where ``desc_valid`` and ``desc_ready`` are both high. The cycle
that follows the acceptance edge is D0. Once accepted, a descriptor never waits: every stage advances on every cycle.
Stalls are made only at admission, by holding ``desc_ready`` low, so that an empty slot (a bubble) travels down the
pipeline in place of a descriptor.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - D0
     - descriptor and ``desc_time`` registered, set and tag hashed
   * - D1
     - the four way macros read at the set, a row of 16 sets of way-valid flops read
   * - D2
     - way macro words registered, the set's way-valid flops selected
   * - D3
     - tag compare, compare with allocations that wait for their tag write, allocation from the free-index queue
   * - D4
     - bank arbitration (descriptor, feedback, free scan) and bank read
   * - D5
     - bank data registered, sources of the requests two to four ahead marked, cut times of the sources three and four
       ahead selected, allocated flags read as a group of 32
   * - D6
     - forwarding source selected, allocated flag picked from its group, timer stages for this slot's now and the next
       two, byte sum
   * - D7
     - index loop (select, index step or cut, write data), rate-table read, free-scan decision, elapsed time of the new
       cut time
   * - D8
     - low word written, partial products of length and time per byte, timer shift of the elapsed time, older
       eligible-time sources taken relative to now
   * - D9
     - product finished, eligible-time source taken relative to now
   * - D10
     - eligible-time loop, verdict formed and queued
   * - D11
     - verdict on the port, high word written

A descriptor accepted on edge *n* therefore transfers its verdict on edge *n* + 12 when ``verdict_ready`` is high and
the verdict queue is empty.

Hash
~~~~

The 32-bit flow key *K* maps to a set and a tag:

* set = K[7:0] xor K[15:8] xor K[23:16] xor K[31:24]
* tag = K[31:8]

The key is recovered exactly from set and tag, so two keys never share a way.

Flow lookup and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit is a way whose way-valid flop is set and whose stored tag equals the tag. The way-valid flops (1,024) are read in
two steps, a row of 16 sets in D1 and the set in D2, and each step is corrected for a release applied on the same edge,
so a release is always seen by the next lookup. The large flop arrays (way-valid, free map and the allocated map) are
written at the end of D4, one cycle after the decision, and the pending-allocation table and bypasses make every lookup
behave as if they were written at the end of D3.

On a miss the lookup allocates a limiter when limiting is enabled (``CTRL.LIMIT_EN``), the set has an invalid way and the
free-index queue is not empty. The lowest-numbered invalid way is taken. The new limiter is initialised by the
descriptor's own update (see Limiter update), so no read of its old state is needed. The tag and limiter index are
written to the way macro one bubble later: the allocation holds ``desc_ready`` low for one cycle, and the write is made
when that bubble reaches D1, where the macros are read.

Until its write is made, an allocation is held in a small table of pending allocations. Every D3 lookup compares its
set and tag with this table, and a pending entry overrides the macro's word for its set and way. Two packets of one new
flow in consecutive cycles therefore share one limiter, and two new flows in one set take different ways.

When the set has no invalid way, or no free index is queued, or limiting is disabled, the descriptor gets no limiter.
Its verdict is pass with ``no_limiter`` set and the queue manager sends the frame without a CN-TAG. Such a descriptor
takes no bank slot.

Free map and free-index queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free map holds one flop per limiter, set while the limiter is allocated or waiting in the free-index queue. A
background search fills a four-entry queue of free indices. The map is searched one group of 64 limiters per cycle,
the lowest free index of the group first, and the group pointer moves on when its group has no free limiter. The order in
which indices are handed out is therefore not specified beyond this, and a testbench takes the index from the verdict.

A release clears the limiter's free-map flop and its way-valid flop. It costs no descriptor slot and touches no macro.

Limiter state
~~~~~~~~~~~~~

Each limiter holds 128 bits in two macros of its bank. Limiter *L* is in bank L[2:0] at word L[8:3]. A build with 1,024
limiters has banks of 128 words in ``fakeregfile_128x64`` macros, with the word at L[9:3].

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - low
     - 7:0
     - ``index``
     - stored rate index, before timer recovery
   * - low
     - 31:8
     - ``bytes``
     - bytes sent since the last cut or byte-counter step
   * - low
     - 63:32
     - ``cut_time``
     - the ``desc_time`` of the last cut, start of timer recovery
   * - high
     - 39:0
     - ``eligible``
     - eligible time, 32 integer and 8 fraction bits of cycles on the queue manager's count
   * - high
     - 47:40
     - ``set``
     - flow-table set of the owning way
   * - high
     - 49:48
     - ``way``
     - flow-table way
   * - high
     - 63:50
     - zero
     -

Limiter update
~~~~~~~~~~~~~~

Every requester reads the bank in D4. The low word is written from D8 and the high word from D11, each with the mask of
the fields that the requester changes. *now* is the ``desc_time`` registered at the acceptance edge of the descriptor
slot in which the request enters D4, so that the descriptor, the feedback request and the free scan that share a stage
share one *now*, and requests reach the update in the order of their *now*. The timer period is 2\ :sup:`k` cycles with k =
``RECOVERY.TIMER_SHIFT``. The byte-counter limit *B* is ``RECOVERY.BYTE_LIMIT`` x 16,384 bytes, and 0 turns byte-counter
recovery off.

Timer stages. e = (now - cut_time) mod 2\ :sup:`32`. If e >= 2\ :sup:`31` then stages = 255, else stages = min(255,
floor(e / 2\ :sup:`k`)). The effective index is max(0, index - stages).

Descriptor with a limiter (allocation first replaces the state with index 0, bytes 0, cut_time = now, eligible = now
with fraction 0, and the new set and way):

#. If stages = 255, the state is normalised first: index = 0 and cut_time = now.
#. sum = bytes + length. If B > 0 and sum >= B, one byte step is made: bytes = sum - B and index = max(0, index - 1).
   Otherwise bytes = min(sum, 2\ :sup:`24` - 1).
#. The rate index is r = max(0, index - stages), using the stages of the (possibly normalised) cut_time.
#. t = ``RATE[r]``, the time per byte, unsigned with 16 integer and 16 fraction bits.
#. base = eligible if eligible is in the future, else now with fraction 0. Eligible is in the future when its integer
   part minus now, modulo 2\ :sup:`32`, lies in 1 to 2\ :sup:`30`, or equals 0 with a non-zero fraction.
#. The verdict is pass when base equals now with fraction 0. Otherwise the verdict time is the integer part of base
   rounded up (the fraction is never zero there, or the integer part is already ahead).
#. eligible = base + floor(length x t / 2\ :sup:`8`) in the 32.8 format, clamped to now + 2\ :sup:`30`.

The descriptor writes index, bytes, cut_time, eligible, and at allocation also set and way.

Feedback (a CNM for an allocated limiter):

#. cut = min(255, floor(QntzFb x ``FEEDBACK.CUT_GAIN`` / 16)).
#. index = min(255, max(0, index - stages) + cut), bytes = 0, cut_time = now.

Feedback writes the low word only. A CNM whose limiter is not allocated when the request is in D5 makes no change and is
counted as stale.

Free scan: reads a limiter in an idle bank slot and releases it when the limiter is allocated, its effective index is 0,
and the integer part of its eligible time lies at least 2\ :sup:`m` cycles before now (m = ``RECOVERY.IDLE_SHIFT``), or
stages = 255. It writes nothing.

Forwarding
~~~~~~~~~~

A request may find earlier requests to its limiter still in flight: up to four for the low word and seven for the
eligible time. Each field is forwarded at the stage where it becomes final: index, bytes and cut_time at D7 and the
eligible time at D10. Every update is
therefore seen by the next request to the same limiter, from any requester, with no bubble, and the result equals the
updates applied one at a time in pipeline order. Back-to-back updates to one limiter complete in one cycle.

Two loops limit the clock. The index loop holds the forwarding select, the saturating 8-bit index step and the
write-data mux. The eligible-time loop holds a forwarding select, the compare with now and the 40-bit add. Both start
from flops, never from macro outputs: the bank data is registered in D5 (design review R11). Each result carries its timer
stages already computed for the *now* of the next requests, so that no subtract or shift sits in the index loop. The cut
enters the index loop from its own flop. Both loops work out the result for each forwarding source in full and select
last. The eligible-time loop works on the eligible time less *now*, with the product prepared in D9 in the forms that the
loop adds, and its 48-bit sums are two 24-bit halves with a carry select.

Bank arbitration
~~~~~~~~~~~~~~~~

Three requesters reach the eight banks through the crossbar: the descriptor in D4, the head of the feedback queue, and
the free scan. At most one request reads a bank in one cycle, so at most one writes it in D8.

#. A descriptor with a limiter always takes its bank.
#. The head feedback request enters D4 in any cycle where the descriptor slot is empty or on another bank.
#. When the head feedback request has been refused in four cycles, ``desc_ready`` is held low for one cycle (a feedback
   stall), once for each head request. The request still takes the first cycle that allows it.
#. The free scan reads one limiter per cycle, so a full pass over idle banks takes ``LIMITERS`` cycles. It takes a bank
   that neither of the others uses, chosen round robin among three neighbouring banks, each
   bank with its own pointer over its words.

Release safety
~~~~~~~~~~~~~~

The free scan decides a release in D7 and hands it to the lookup from a D8 flop. The release is cancelled when a
descriptor in D3 hits or is allocated that limiter, or a descriptor or feedback request in D4 to D6 names it. A limiter
is busy, and not released, when any of the seven requests ahead of the scan names it. Requests further on were already forwarded to the
scan and show the limiter as busy. A feedback request that arrives after a release finds the limiter free and is counted
as stale, since its Flow ID names a flow that has gone.

Rate table
~~~~~~~~~~

``RATE[i]`` is the time per byte at index *i*, in cycles with 16 fraction bits. Index 0 is line rate and each step slows
the rate by a fixed ratio that software chooses when it fills the table (for example 31/32 per step, so that a 6-bit
feedback maps to a cut of about the controller's 1 - Gd Fb). At 800 Gb/s a cycle carries 83.3 bytes, so line rate is
``RATE[0]`` = 786 (0.012 cycles per byte).

The table is single-port and the descriptor path reads it in D7 every cycle. A bus access to the table holds
``desc_ready`` low for one cycle (a rate-table stall) and is made in the first cycle in which D7 holds no descriptor with a
limiter. ``RECOVERY`` fields are registered inside the limiter, so a write to ``RECOVERY`` while limiter requests are in
flight may apply the old value to some fields of a request and the new one to others. Software changes ``RECOVERY``
only while ``CTRL.LIMIT_EN`` is clear.

Verdict queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Verdicts enter a 16-entry queue after D10. ``desc_ready`` follows its free credits: it stays high while at most nine
descriptors are in D5 or later or in the queue, counting every descriptor in flight, so that ``verdict_ready`` low never
shifts a bank write (design review R9).

Admission
~~~~~~~~~

``desc_ready`` is a flop output ANDed with the synchronized core reset, which asserts asynchronously, so it falls in the
cycle that ``rst_n`` asserts (design review R15). It is held low in a cycle for these reasons, counted in this order of
priority, one counter each: credits, rate-table access, tag write, feedback. A request for a bubble made in cycle *c*
holds ``desc_ready`` low in cycle *c* + 1, and requests of one cycle make one low cycle, counted once under the first
reason in that order. The sum of the tag-write and feedback counts is the number of slots that the specification allows a
sustained workload to lose. The ready flop is set in reset, so a descriptor is accepted in the first cycle after the
synchronized reset is released.

Egress side
-----------

Sampler
~~~~~~~

The sampler takes one queue event per cycle. The queue state macro holds, for each of 128 queues, the depth at the last
sample and the bytes left to the next sample.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - ``old_depth``, bytes
   * - 48:24
     - ``countdown``, bytes to the next sample, signed
   * - 63:49
     - zero

A queue-valid flop per queue is cleared by reset. An event on a queue whose flop is clear uses old_depth = 0 and
countdown = ``SAMPLE_BYTES``, and sets the flop. The sampler has five stages. E0 captures the event and reads the macro,
E1 and E2 forward the state of the four events ahead whose writes land after this read, E3 holds the one-cycle countdown
loop, and E4 writes the macro and hands the sample to the builder. Back-to-back events on one queue therefore see each
other's state with no bubble. A stored countdown is never negative.

For each event with ``CTRL.SAMPLE_EN`` set: countdown = countdown - length. When countdown <= 0 the event is sampled:

* Qoff = depth - ``QEQ``, Qdelta = depth - old_depth (both signed)
* Fb = -(Qoff + 2\ :sup:`w` x Qdelta), with w = ``FEEDBACK.W_SHIFT``
* QntzFb = min(63, floor(-Fb / 2\ :sup:`s`)) when Fb < 0, else 0, with s = ``FEEDBACK.FB_SHIFT``
* old_depth = depth, countdown = ``SAMPLE_BYTES`` / 2\ :sup:`QntzFb[5:4]`

A sample with QntzFb > 0 from a frame that carries a CN-TAG (header bytes 12 and 13 equal 0x22E9) is staged for a
CNM. With ``CTRL.SAMPLE_EN`` clear the event changes no state, but it is still counted in ``EVENTS``. ``SAMPLES`` counts
every event whose countdown reaches zero or below, whether or not a CNM is staged.

In C0 an event reads each configuration field on one edge and carries the value with it: ``CTRL.SAMPLE_EN`` on the edge
that accepts it, ``QEQ`` and ``W_SHIFT`` on the E0-E1 edge, ``SAMPLE_BYTES`` on the E1-E2 edge and ``FB_SHIFT`` on the
E3-E4 edge. An event in flight at a register write therefore takes the old or the new value of each field. A0 and B1
read ``W_SHIFT`` again on the E2-E3 edge for the old-depth term, and ``SAMPLE_BYTES`` on the E3-E4 edge for the reload.
A write that falls between two reads of one field gives the depth and old-depth terms of one feedback sum different
weights, or a new queue's sample decision and its reload different values.

The staged word carries the sample fields in bits 255:192:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255:250
     - QntzFb
   * - 249:234
     - Qoff / 64, rounded down and saturated to 16 signed bits
   * - 233:218
     - Qdelta / 64, rounded down and saturated to 16 signed bits
   * - 217:211
     - queue
   * - 210:208
     - priority
   * - 207:192
     - frame length


Frame builder
~~~~~~~~~~~~~

Each staged sample is one 256-bit word in a 64-entry ring: 64 bits of sample fields and the 192-bit header. A sample
that finds the ring full is dropped and counted (the newest sample is the one lost). The builder holds up to two words
outside the ring while it forms frames, so a stopped builder keeps 64 to 66 samples before the first drop. The builder
reads the oldest word when the macro is not being written and sends one CNM of 66 bytes in five beats. A CNM starts at
least seven cycles after the previous one, which leaves two idle cycles between frames when ``cnm_tx_ready`` stays high.
An event accepted on edge *n* reaches the builder on edge *n* + 5, and with ``cnm_tx_ready`` high and the builder idle
its CNM transfers on edges *n* + 9 to *n* + 13. The layout is in the interface specification.

Feedback parser
~~~~~~~~~~~~~~~

The parser accepts one beat per cycle on ``cnm_rx``. A frame runs from a beat with ``cnm_rx_sop`` to the next beat with
``cnm_rx_eop``. It is well formed when its first beat has ``cnm_rx_sop``, no later beat has it, bytes 12-13 hold the
CN-TAG EtherType 0x22E9, bytes 16-17 hold the CNM EtherType (0x22E7 in C0, 0x22E9 in A0 and B1), the version is 0, the
Flow ID is below ``LIMITERS`` and the frame has at least two beats. ``cnm_rx_empty`` and reserved bits are not checked.
A well-formed frame with QntzFb > 0 queues one feedback request (limiter, cut), and one with QntzFb = 0 is accepted and
queues nothing. Every other run of beats up to an eop is dropped and counted once. ``cnm_rx_ready`` is low while the
four-entry feedback queue, counting the frames already accepted, is full, and while the core is in reset. After a core
reset in the middle of a frame, the rest of that frame counts as one dropped frame.

Clocks and resets
-----------------

``clk`` drives everything except the AHB-Lite slave, which runs on ``hclk``. Each clock has an active-low reset
(``rst_n``, ``hresetn``) that asserts asynchronously and is released through a two-stage synchronizer. All other flops
reset synchronously from the synchronized reset.

Register requests cross from ``hclk`` to ``clk`` by a request toggle and return by an acknowledge toggle. Address,
write data and read data are held stable until the toggle is seen on the far side, and the ``clk`` side copies address
and data into its own flops on the request edge. Toggles cross through three stages, a synchronizer and one more flop.

The link comes up by a round trip of reset states. The ``hclk`` side sends its ready state through a synchronizer, the
``clk`` side synchronizes it and returns it, and both of these synchronizers are reset by either raw reset, so each side
sees a reset of the other asynchronously, before any toggle there can change. The ``hclk`` side treats the core as
running only after the returned state arrives, and holds its toggle and acknowledge synchronizer in reset until then. The
``clk`` side holds its toggle and request synchronizer in reset, and starts nothing, until its copy of the ready state is
high. Each side therefore reads the other's toggle only after the other has cleared it. At the functional clocks the
link comes up seven ``hclk`` cycles after the later reset is released.

* A core reset alone ends with ERROR a waiting AHB access whose acknowledgment has not reached the ``hclk`` side, and
  every later access to a core register ends in ERROR until the link is up again. An access whose acknowledgment was
  already seen completes OKAY up to two ``hclk`` edges after the reset asserts, since it executed before the reset.
* An AHB reset alone makes the core ignore the request toggle until the AHB side is out of reset, so no false access
  starts.

Every access therefore executes once, or ends in ERROR. Limiters, flows, queue states and counters are cleared by a core
reset (by their valid flops). The macros keep their contents but are never read before they are written again, except
the rate table, which software fills while ``CTRL.LIMIT_EN`` is clear.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.833 ns, ``hclk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - 100 MHz tester clock on both clock ports

Full scan replaces every flop except the synchronizers with ``SDFHx`` cells. Eight chains run in ``clk`` and one in
``hclk``. Clock gates pass the clock when ``scan_en`` is high.

Clock gates
-----------

Registers that hold their value in most cycles sit behind an integrated clock gate (``ICGx1`` in ``cce_clock_gate``),
whose test enable is ``scan_en``. A gate opens in exactly the cycles in which its registers loaded before gating, so
nothing changes at the ports. Where the registers have a synchronous reset, the gate's enable includes the reset.
Pipelines that load in every cycle, the limiter, the lookup and the sampler are not gated. The B1 flag ``SAMPLE_DROP``
holds its value in most cycles but sits on an ungated leaf (see B1 revision).

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Flops
   * - ``u_regs.u_command_gate``
     - ``clk``
     - command start
     - 42
   * - ``u_regs.u_control_gate``
     - ``clk``
     - control register write, or reset
     - 130
   * - ``u_regs.u_response_gate``
     - ``clk``
     - read command done
     - 32
   * - ``u_regs.g_counter[i].u_counter_gate``, 14 gates
     - ``clk``
     - count, clear or reset of counter *i*
     - 32 each
   * - ``u_ahb.u_request_gate``
     - ``hclk``
     - request capture or write data capture
     - 42
   * - ``u_ahb.u_read_gate``
     - ``hclk``
     - read data capture
     - 32
   * - ``u_builder.u_frame_gate``
     - ``clk``
     - staging read pending
     - 256
   * - ``u_parser.u_field_gate``
     - ``clk``
     - first or second beat of a frame
     - 15
   * - ``u_parser.u_queue_gate``
     - ``clk``
     - feedback queue push or pop
     - 68

The 22 gates clock 1,065 flops, 991 on ``clk`` and 74 on ``hclk``.

Size
----

``LIMITERS`` was set from the first synthesis of the full design: 63,471 cells at 1,024 limiters and 56,932 at 512,
so 512 came nearest the planned 50,000. The numbers and the run are in the run record *Trial synthesis and the limiter
count*. Synthesis was later changed to map for delay, which brought the count at 512 to 66,796 cells, and the clock gates
removed the hold multiplexers of the gated registers, which brought it to 65,456 (run r05).

The planned size of the block is therefore about 65,000 cells at ``LIMITERS`` = 512, not the 50,000 first planned.
``LIMITERS`` is already at the lower end of its accepted range of 512 to 1,024, so the limiter count cannot bring the
size down further. The cells above the first synthesis are those that the 1.2 GHz clock needs, from mapping for delay
and from both limiter loops worked out for each forwarding source (run record *Delay mapping and placement repair*).

The core was sized from the synthesized netlist at 52% utilization, counting standard cells with their scan
replacements and the macros, as the placement check counts them, and the outline has been fixed at that size since the
RTL froze. The floorplan stage reports the starting utilization that a synthesis gives in the fixed core and stops above
53%. The figures are those of run r05 (run r06 synthesized the same netlist, 51.71%):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells with scan flops
     - 8,770
   * - 23 macros (16 ``fakeregfile_64x64``, 1 ``fakeregfile_128x64``, 4 ``fakeram7_256x34``, 1 ``fakeram7_256x32``, 1
       ``fakeram7_64x256``)
     - 7,434
   * - core at 52%
     - 31,338 at 3:2 on whole rows: 217.35 x 144.18 um
   * - die, with a 1.08 um margin
     - 219.51 x 146.34 um (32,123)

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west
     - descriptor and verdict pins, the lookup's capture and hash, the four way macros as a 2 x 2 group (ways 0 and 1
       facing ways 2 and 3 across a channel), and the rate table back to back with them, pins east toward the index
       update
   * - centre
     - the sixteen bank macros in two rows of four pairs, each pair one bank with its low word facing its high word
       across a channel. The channel between the rows holds the crossbar, forwarding and update logic
   * - north
     - ``cnm_rx`` pins over the west half above the parser, ``cnm_tx`` pins over the east half
   * - east
     - queue-event pins, the queue-state macro near the middle of the edge with its pins east, and the staging macro
       flush in the north-east corner with its pins west toward the frame builder
   * - south
     - ``clk`` and ``rst_n`` at the south-west corner, scan pins west of the bus, AHB-Lite about the centre with
       ``hclk`` west of centre

Every macro has its pins on one edge, so it is turned (R0 or MY) to face them to the logic that uses them. A gap beside
a macro is either a routing channel of 4 um without rows, or at least 18 um, so that rows beside a macro are 14 um or
longer and keep their taps. Soft blockages keep the placer out of the mouths of the pin channels. The floorplan script
finds each macro by master and instance name and places it from these rules. Signals route on M2 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 straps at 2.7 um pitch, M6 at 2.7 um, M7 at 5.4 um, and an M8 and M9 mesh of 2 um
straps at 6 um pitch that carries no signals. The M6 and M7 straps stand at twice the density of run r05, whose drop
over the bank array missed 2%, and take about a fifth of those layers' tracks. M8 and M9 straps are as wide as the
rules allow. Macros get M5 grids over their M4 supply pins. The register-file macros
of the bank array draw 5 to 7 W/mm2, about three times the block's average, so their grids are twice as dense (1.08 um
pitch) as the other macros'. Via arrays above M6 have a given cut pitch, since the generated arrays break the cut
spacing rules.

The grid is fed at bumps. The block assumes a fine-pitch flip-chip array over it, with the bumps of each rail on a
40 um grid, the two rails offset by half a pitch, and a feed point on each M9 strap under a 16 um pad. Feeding every M9
strap from end to end would hide the drop between bumps. The block is flat, so the whole static budget of 2% of 0.63 V
(12.6 mV per rail) is its own. Power for the budget counts 3 mW per 1R1W macro and 2 mW per single-port macro.

Two figures judge the budget, and they count the macros differently.

.. list-table::
   :header-rows: 1

   * - Figure
     - Macro power it counts
     - Cells and wires
   * - sign-off ``ir``
     - each macro's own view at the testbench workload: the fakeram views charge 1.345 pJ on each edge of every clock
       pin, 6.5 mW per 1R1W macro and 3.2 mW per single-port macro at 1.2 GHz
     - the workload's activity, at SS
   * - ``make check-ir`` (``flow/ir.tcl``)
     - the budget's 3 mW and 2 mW
     - an input activity of 0.2, at SS, with parasitics estimated from placement

Every macro instance draws more in its view than in the budget, and a resistive grid's drop only grows with each load
current, so sign-off's drop bounds the drop at the budget's macro powers. Run r05's grid missed the budget over the
bank array. The denser M6 and M7 straps and the bank rows centred between bump rows met it, and the figures of each
revision are in its run records.

Clock tree
----------

The ``clk`` pin is at the south-west corner, where the chip's clock spine ends, about 170 um along the rows from the
centre of the registers. ``flow/cts.tcl`` builds the tree in these steps.

1. The macros' clock pins leave the clock nets.
2. A trunk of ``BUFx12f`` LVT buffers, placed by the script at most 90 um apart, runs east along the south edge to the
   gap between the lookup's way macros and the bank array, north through that gap to the channel between the two bank
   rows, and east along the channel to the centre of the ``clk`` registers. The last buffer is the tap.
3. Every ``clk`` register hangs on the tap. The clock gates hang on a gate tap of their own, a second buffer beside the
   tap on the same trunk net. The ``hclk`` registers hang on a root buffer beside their pin, and the ``hclk`` gates stay
   on the pin's net.
4. The tree builder gets the tap net, the ``hclk`` root net and every gate's output net, and builds a balanced H-tree
   over each: ``BUFx4`` to ``BUFx12f``, LVT, clusters of at most 40 registers within 60 um, clock wires estimated on
   M5.
5. Each macro gets a ``BUFx12f`` beside its clock pins, fed from the net that feeds the nearest leaf buffer, so its
   pins switch with the registers' leaves.
6. The registers behind each gate are brought to the mean arrival of their clock's ungated registers: a gate whose
   registers come more than 12 ps early gets one ``BUFx2`` ahead of its clock pin in each round, for at most eight
   rounds. A gate whose registers come late keeps its place, and its offset is reported.
7. The constraints are read again with the tree in place, so that port budgets count from the registers' mean arrival,
   and setup and then hold are repaired at both corners.

The insertion budget from the pin at SS is 350 ps: trunk 125 ps (the pin's own input transition, one trunk buffer and
the tap), the H-tree and leaves 205 ps, and 20 ps in reserve. Gated registers pass the gate tap, the gate and a tree of
one or two levels, which is shorter than the ungated tree, and the delay buffers ahead of the gates make up the
difference. Skew over flops and macro clock pins is at most 80 ps, and registers on port paths sit within 30 ps of the
mean arrival. ``scripts/check_clock_tree.tcl`` measures both at SS with the constraints' derates.

Scan and spare cells
--------------------

After the floorplan every flop except the synchronizers' is replaced by an ``SDFHx`` cell with SE on ``scan_en``, under
its own instance name.
After global placement the flops are stitched by location into eight chains of ``clk`` flops (1,236 each in run r05)
and one of ``hclk`` flops (84), so no chain crosses between the clocks. Each ``clk`` chain snakes over a strip of the
core and starts and ends near the scan pins on the south edge. ``SDFHx`` has only QN, so every stage inverts the
shifted data.

Spare cells for metal-only changes are placed after global placement in groups. A group is a ``TIELOx1`` tie cell and
one cell of each of ten LVT masters in a row: ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``XOR2x1``, ``AO21x1``, ``OAI21x1`` and ``AOI22x1``. The groups stand on a uniform grid over the core, with a cluster of
20 groups beside the limiter's index registers and one of 10 beside the status register. Every input of a spare gate
is tied low by its group's tie cell, and the gates are dont_touch. 32 spare ``SDFHx1`` flops, with D on a group's tie
net, sit on ``clk`` leaves and join the chains, and stay free so that the tree builder can take them. Run r05 placed
1,242 spare cells in 110 groups, 80 of them on the grid: 1,100 gates, 32 scan flops and 110 tie cells.

B1 revision
-----------

B1 is the metal-only revision of A0 that the customer's incast qualification asked for. It limits the cut of one
feedback frame to 32 index steps, and it records in a sticky flag, ``STATUS.SAMPLE_DROP``, that a sample was dropped
because the staging ring was full. Both revisions ship. Their behaviour at the ports and registers is given in the
interface specification (*Revisions A0 and B1*). ``ID`` reads 0x4343_4501 in both, so it does not identify a metal
revision, and no register tells B1 from A0. A revision field would have been a third change, which was not asked for.

B1 is made by a change script on the routed A0 database. The script connects spare cells that A0 already holds (see Scan
and spare cells) and adds, removes, moves or resizes no cell. The clock tree is that of A0. Devices, contacts and M1 do
not change, so B1 differs from A0 only on M2 to M7 and the vias. A0 routes signals on M2 to M7 and reaches every cell
pin through a via from M2, so a connection can be made or broken on those layers alone. The A0 RTL and flow scripts stay
as they are. Both changes are also written as a patch to the A0 RTL, with the clamp on the input of the
``feedback_d7_cut`` register and the flag as a new register of ``cce_regs``, and the B1 netlist is proved equivalent to
the patched RTL (see Equivalence).

Inputs in the A0 netlist
~~~~~~~~~~~~~~~~~~~~~~~~

Every A0 flop outside the synchronizers is an ``SDFHx1`` cell with only a QN output. Its D pin carries the value that
the register loads, and its QN pin the complement of the value that it holds. The value itself exists as a net only
where synthesis left an inverter on QN, and a module port gives no such net of its own. The net on a D pin carries the
next value, one cycle early. The gates therefore take a register's value from its own QN pin, and a D-pin net only where
the change rewires that D pin. The instance names below are those of the A0 synthesized netlist. The scan swap rebuilds
each flop under its own name, so the names hold in the A0 database, where the brackets are escaped as shown. The change
script finds each flop by its name, checks its master, and stops with an error if a flop or a pin of the table is
missing.

.. list-table::
   :header-rows: 1

   * - Input
     - A0 instance and pin
     - Found by
   * - ``cut[i]``, i = 0 to 7
     - the net on the D pin of ``u_limiter/feedback_d7_cut\[i\]$_DFF_P_``
     - the D pin that it drives
   * - ``~command_address[k]``, k = 10, 6, 5, 4, 3 and 2
     - QN of ``u_regs/command_address\[k\]$_DFF_P_``
     - name
   * - ``~command_valid``
     - QN of ``u_regs/command_valid$_SDFFE_PP0P_``
     - name
   * - ``~command_write``
     - QN of ``u_regs/rate_write$_DFF_P_``
     - name
   * - ``~stage_drop_pulse``
     - QN of ``u_builder/stage_drop_pulse$_SDFF_PN0_``
     - name
   * - ``rst_n_sync``
     - QN of ``u_reset_sync/u_sync/u_stage2`` (``DFFASRHQNx1``), or a buffer that A0 placed on its net
     - name, then the buffers on the net
   * - ``~flag``
     - QN of F1
     - the spare ``SDFHx1`` nearest ``u_regs/rx_drop$_SDFFE_PN0P_``
   * - A0 read data bit 2
     - the net on the D pin of ``u_regs/response_read_data\[2\]$_DFF_P_``
     - the D pin that it drives

Synthesis named the command register's write bit and data after the ports that they drive, ``rate_write`` and
``rate_write_data``. The address flops keep the name ``command_address``, although bits 9:2 also drive ``rate_index``.
Bit 2 of the data is not an input of B1.

The synchronizer's second stage stores the complement of the first, so its QN is the synchronized reset itself, high
outside reset. The net has more than 2,000 loads, and A0's repair may have placed buffers on it. The script follows the
net from the QN pin through any such buffers and takes the buffer output nearest F1. It stops with an error if it meets
a cell other than a buffer, since an inverter would turn the reset over.

A D pin that the change rewires leaves its A0 net. The net keeps its driver, any hold buffer that A0 placed on it and
its other loads, and feeds the new gates instead. In the A0 netlist the net of each ``cut[i]`` is driven by an inverter
from the QN of ``feedback_d6_cut[i]``.

Feedback cut limit
~~~~~~~~~~~~~~~~~~

In B1 the cut of one feedback request is

* cut = min(32, floor(QntzFb x ``FEEDBACK.CUT_GAIN`` / 16))

and the rest of the update is that of A0 (see Limiter update), index = min(255, max(0, index - stages) + cut). The limit
applies to each request, so two requests on one limiter can raise its index by 64.

The cut enters the D7 index loop from its own register, ``feedback_d7_cut``, which loads ``feedback_d6_cut`` (see
Forwarding). B1 clamps the cut at the D pins of ``feedback_d7_cut``, in D6, so the loop keeps the cells and nets of A0
and the new gates sit on a path from register to register that has almost the whole cycle. This placement is chosen over
a clamp at the loop's adders, which would use the 60 ps of setup slack that A0 reserves in the loop for this change.

A cut of 32 or more has one of bits 7 to 5 set and is clamped to 32. A smaller cut passes unchanged.

.. list-table::
   :header-rows: 1

   * - Gate
     - Master
     - Inputs
     - Output
   * - C1
     - ``OR2x2``
     - ``cut[7]``, ``cut[6]``
     - cut[7] or cut[6]
   * - C2
     - ``NOR2x1``
     - C1, ``cut[5]``
     - the cut is below 32
   * - C3
     - ``INVx2``
     - C2
     - D of ``feedback_d7_cut[5]``
   * - C4 to C8
     - ``AND2x2``
     - ``cut[i]``, C2
     - D of ``feedback_d7_cut[i]``, i = 0 to 4
   * - tie
     - ``TIELOx1`` of a spare group
     - none
     - D of ``feedback_d7_cut[7]`` and ``feedback_d7_cut[6]``

The change takes 8 gates and joins two D pins to the tie net of the spare group nearest them. Its gates come from the
cluster of 20 groups that the spare script centres on the limiter's index registers. A group holds one cell of each
master, so the five ``AND2x2`` come from five groups. On run r06 the change script took groups 95, 88, 93, 47 and 81,
1.3 to 7.1 um from the pins that each gate joins, and the tie of group 95. For each gate the change script takes the nearest free spare
of its master to the pins that the gate joins. The shortest new path, from ``cut[i]`` through one ``AND2x2``, is one
gate longer than the A0 path that it replaces, so no hold buffer is budgeted for this change.

Sample drop flag
~~~~~~~~~~~~~~~~

The frame builder decides that staging is full when the ring's head and tail pointers are equal in their low six bits
and differ in the top bit (``ring_full`` in ``cce_frame_builder``). A sample that arrives then is not written, and the
builder registers the drop in ``stage_drop_pulse``, high for one cycle, which the register file already counts in
``STAGE_DROP``. B1 sets the flag from this pulse, on the edge on which the counter counts the drop. For an event
accepted on edge *n* that is edge *n* + 6.

The flag takes bit 2 of ``STATUS``, the lowest reserved bit, beside ``RX_DROP`` in bit 1. A drop sets it, and any
register write to ``STATUS`` clears it, whatever its data, as any write clears a counter. A drop on the edge of such a
write leaves the flag set, and the core reset clears it. ``RX_DROP`` keeps its A0 behaviour (write 1 to clear). The next
state of the flag is

* flag = ``rst_n_sync`` and (``stage_drop_pulse`` or (flag and not clear))

where clear is a register write to ``STATUS``. That is ``command_valid`` and ``command_write``, with
``command_address[10]`` and ``command_address[6]`` clear (neither the rate table nor a counter) and
``command_address[5:2]`` = 2, the decode of the ``RX_DROP`` clear without its data bit. Address bits 9:7 are not
decoded, as in A0, because the bus side answers ERROR to every address below 0x400 with one of them set, so none of
those accesses reaches the core. A ``STATUS`` read returns the flag in bit 2. The A0 read data bit 2 is 0 for every
``STATUS`` read, so B1 ORs in the flag, gated by the same decode of the ``STATUS`` address, at the D pin of
``response_read_data[2]``.

In the table, ``~x`` is the QN of register *x* (see Inputs in the A0 netlist), and the flag is held by the spare flop
F1.

.. list-table::
   :header-rows: 1

   * - Gate
     - Master
     - Inputs
     - Output
   * - S1
     - ``AND2x2``
     - ``~command_address[10]``, ``~command_address[6]``
     - neither the rate table nor a counter
   * - S2
     - ``AND2x2``
     - ``~command_address[5]``, ``~command_address[4]``
     - address bits 5 and 4 clear
   * - S3
     - ``AND2x2``
     - S1, S2
     - S1 and S2
   * - S4
     - ``NAND2x1``
     - S3, ``~command_address[2]``
     - not (S3 and address bit 2 clear)
   * - S5
     - ``OR2x2``
     - S4, ``~command_address[3]``
     - not a ``STATUS`` access
   * - S6
     - ``OR2x2``
     - ``~command_valid``, ``~command_write``
     - no write command
   * - S7
     - ``NOR2x1``
     - S5, S6
     - clear
   * - S8
     - ``OR2x2``
     - ``~flag``, S7
     - flag not held
   * - S9
     - ``NAND2x1``
     - ``~stage_drop_pulse``, S8
     - flag set or held
   * - S10
     - ``AND2x2``
     - ``rst_n_sync``, S9
     - D of F1
   * - S11
     - ``NOR2x1``
     - S5, ``~flag``
     - flag on a ``STATUS`` read
   * - S12
     - ``OR2x2``
     - A0 read data bit 2, S11
     - D of ``response_read_data[2]``
   * - F1
     - ``SDFHx1``
     - D from S10, SI and SE as in A0
     - ``~flag`` on QN

The change takes 12 gates, one spare flop and at most five ``BUFx2`` for hold (see Timing of the changed paths). Each
gate takes the free spare of its master nearest the cells that it joins. The command address flops stand at the south
edge and ``rate_write`` (the command's write bit) at x = 111 um, far from ``rx_drop``, so on run r06 the twelve gates
came from nine groups of the uniform grid (7, 8, 18, 19, 25, 31 and 40 among them), 4.6 to 25.2 um from their pins, and
only F1 from the status register's cluster. F1 is the spare ``SDFHx1`` nearest ``rx_drop``. The spare script puts flop
*k* of the 32 on group floor(*k* x *G* / 32) of its *G* groups, counted with the uniform grid first and the clusters
last. With the 110 groups of run r05 (80 on the grid, 20 beside the index loop and 10 beside the status register),
``spare_flop_30`` and ``spare_flop_31`` stand in the status register's cluster, and with the 107 groups of run r06 F1
is ``spare_flop_30``, 6.8 um from ``rx_drop``. The synchronized reset reaches F1's gate S10 through A0's buffer tree
of ``rst_n_sync`` (43 buffers); the change script takes the buffer output nearest F1.

F1 is clocked by ``clk`` from an ungated leaf of the A0 tree, like every spare flop. It has no reset pin, so S10 ANDs
its D with ``rst_n_sync``, the core's synchronized reset, which falls with ``rst_n`` and rises two ``clk`` edges after
``rst_n`` is released. The flag therefore clears on the first ``clk`` edge of a core reset, as ``RX_DROP`` does, and
``hresetn`` does not reach it. F1 holds the flag itself, so its QN gives ``~flag`` to S8 and S11 without an inverter.
Its SI, SE and QN stay connected as A0 stitched them, so its chain keeps its order and length, and in shift mode SE
selects SI as for every other flop. S8 and S11 join the chain net that QN already drives.

The flag holds its value in most cycles, and by the rule of Clock gates it would sit behind a clock gate. It is an
exception, because a metal-only change can add no clock gate and every spare flop hangs on an ungated leaf. It costs the
clock power of one flop.

Equivalence
~~~~~~~~~~~

Sign-off proves the B1 netlist equal, register by register, to the synthesized patched RTL (``equiv``) and to the
patched RTL itself (``rtl``). The patch makes exactly the logic of the gate tables.

* In ``cce_limiter``, ``feedback_d7_cut`` loads min(32, ``feedback_d6_cut``).
* In ``cce_regs``, the register ``sample_drop`` is cleared by ``rst_n_sync``, set by ``stage_drop_pulse``, and
  otherwise cleared by ``register_write`` with ``command_counter`` clear and ``command_address[5:2]`` = 2, as the
  ``RX_DROP`` clear but without its data bit. The ``STATUS`` read returns it in bit 2.

Both decode address bits 10, 6 and 5:2 and no others, exactly as the gates do. A patch that decoded all of bits 10:2
would differ from the gates at 0x088, which no access can reach but a proof finds.

The registers pair as in this table. Sign-off takes no name map, and pairs renamed registers by their function. The
spare flop keeps its A0 name, because the frozen check counts a renamed cell as one removed and one added. The change
script writes the name of the flop that it takes as F1 into its log.

.. list-table::
   :header-rows: 1

   * - Patched RTL
     - B1 netlist
   * - ``u_regs.sample_drop``
     - F1, the spare flop that the change script takes (``spare_flop_30`` or ``spare_flop_31`` with the groups of run
       r05)
   * - ``u_limiter.feedback_d7_cut[5:0]``
     - the A0 flops of the same names
   * - ``u_limiter.feedback_d7_cut[7:6]``, constant 0, which synthesis removes
     - the A0 flops of these names, with D on a tie net, which hold 0 from the first ``clk`` edge
   * - none
     - the other 31 spare flops, with D on their group's tie net as in A0

The B1 configuration compares in functional mode with ``scan_en`` held at 0 and leaves the scan ports out, as the A0
configuration does (``[[inserted]]``). With ``scan_en`` at 0 every spare flop loads its D, so the 31 unused ones hold 0
and reach no compared point. ``feedback_d7_cut[7:6]`` feed the index loop, so the equivalence run must show that the
checker takes them as the constant 0.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B1 is judged against the A0 targets: a clock of 0.833 ns, 25 ps of setup uncertainty, 8 ps of hold uncertainty and 5%
OCV, in both modes and at every corner, with the parasitics extracted from the B1 routing. The index loop must keep at
least 60 ps of setup slack at SS. In A0 it had 243.3 ps on run r05 (design review R11) and has 197.3 ps in the release run of 1.1 (``make timing-final``, run r14). B1 adds
no cell to the loop, but new wires pass near it, so its slack is measured again.

The new paths end at F1 on an ungated leaf, at ``response_read_data[2]`` on a leaf of ``u_response_gate`` and at
``feedback_d7_cut`` on ungated leaves. They start at F1, ``stage_drop_pulse``, ``feedback_d6_cut`` and the
synchronizer's second stage on ungated leaves, and at the command registers on leaves of ``u_command_gate``, which the
delay buffers ahead of the gates bring to the ungated mean arrival (see Clock tree). Before it connects anything, the
change script reads the clock arrivals of these flops at SS and FF from the A0 database.

The hold budget is worked out from the FF Liberty. With ideal clocks and 1.5 fF of wire on each net, OpenSTA gives the
new gates 37 ps of hold slack from ``rst_n_sync`` to F1, 42 ps from ``stage_drop_pulse`` to F1 and 47 ps from F1 to
``response_read_data[2]``, after the 8 ps of hold uncertainty. A clock buffer's delay at FF is 0.58 of its delay at SS,
so the skew bound of 80 ps at SS is about 46 ps at FF, and the 5% derates add about 10 ps on the part of the tree that
two flops do not share. A capture clock that late leaves shortfalls of 19, 14 and 9 ps, and a ``BUFx2`` adds about 12 ps
at FF. The budget is therefore two ``BUFx2`` on each input path of F1 and one on the read path, five in all, from the
status register's cluster. A budgeted buffer is connected only where the script's FF report shows a miss, at the input
of S10 from ``rst_n_sync``, at the input of S9 from ``~stage_drop_pulse`` or between S11 and S12. The script stops with
an error if a path still misses with its budget used. The other paths pass at least five gates, start and end on F1, or
are longer than the A0 path that they replace. The change script measures the B1 figures of this table on B1's own
extraction; those below are from the release run of 1.1 (run r14, commit 14d4f3e), which needed none of the budgeted
hold buffers.

.. list-table::
   :header-rows: 1

   * - Path
     - Gates on the path
     - Hold buffers budgeted
     - Setup at SS
     - Hold at FF
   * - index loop, the D7 and D8 index registers to themselves
     - none added
     - none
     - at least 60 ps; B1 199.2 ps (A0 197.3 ps, ``make timing-final``, run r14)
     - 19.5 ps
   * - ``feedback_d6_cut`` to ``feedback_d7_cut``
     - at most 3 (C1, C2, and C3 or an ``AND2x2``), at least 1 (an ``AND2x2``)
     - none
     - 513.2 ps
     - 52.7 ps
   * - command register to the flag
     - at most 8 (S1, S3, S4, S5, S7, S8, S9, S10), at least 5 (S6 to S10)
     - none
     - 315.5 ps
     - 85.8 ps
   * - ``stage_drop_pulse`` to the flag
     - 2 (S9, S10)
     - 2
     - 568.4 ps
     - 53.7 ps
   * - ``rst_n_sync`` to the flag
     - 1 (S10)
     - 2
     - 422.5 ps
     - 144.7 ps
   * - flag to itself
     - 3 (S8, S9, S10)
     - none
     - 519.6 ps
     - 104.9 ps
   * - command register to ``response_read_data[2]``
     - 6 (S1, S3, S4, S5, S11, S12)
     - none
     - 127.9 ps
     - 60.1 ps
   * - flag to ``response_read_data[2]``
     - 2 (S11, S12)
     - 1
     - 529.1 ps
     - 62.6 ps

Gate count
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Count
     - Limit
   * - feedback cut limit
     - 1 ``OR2x2``, 1 ``NOR2x1``, 1 ``INVx2``, 5 ``AND2x2``, and a spare group's tie net
     - 8
     - 30
   * - sample drop flag
     - 4 ``AND2x2``, 2 ``NAND2x1``, 4 ``OR2x2``, 2 ``NOR2x1``, 1 ``SDFHx1``, and up to 5 ``BUFx2`` for hold
     - 13 (12 gates and the flop), at most 18 with the hold buffers
     - 30

Making and checking B1
~~~~~~~~~~~~~~~~~~~~~~

The change script reads A0's final database and writes B1's as a flow variant of its own, ``b1``. It connects the spares
of the gate tables, removes the wires of every net that it changes and routes those nets again on M2 to M7. The route
runs in a scratch session read from the libraries' LEF and the changed design's DEF, with every other routed net held
as fixed special wiring, so that the router touches no other net; nets whose M1 or M2 wires cross a cell of a changed
net are routed again with the changed nets, since they can take a pin's every access. The routed nets' wires are then
written back into the database read from A0. M1 stays as A0 drew it: the router's pin access and detailed route take
M1 as their via-in-pin layer, so that a new VIA12 lands only where its M1 enclosure (18 x 22 nm) lies wholly inside
its pin, and each of A0's VIA12 landings that the new route no longer uses stays as an M1 patch of the net that now
holds its pin, so that the part of its enclosure beyond the pin stays too. The script counts new landings that reach
past their pins, and the XOR judges the drawing. A route in the session of A0's database stopped with DRT-1231 on a pin of
an untouched neighbour, and with the nets held there the router crashed when it wrote its access points; the scratch
session reads no stored access points. It runs no antenna diode insertion, no ``repair_design`` or
``repair_timing``, no detailed placement and no filler insertion, since each of these adds, moves or resizes cells. An
antenna violation on a changed net is removed only by a change of layer in its route. A0's fillers and tie cells stay in
place. Run without writing, the script lists each input that it found, the spare that it would take for each gate and
the clock arrivals that it read, so that its choices can be checked before any wire changes.

B1 is accepted by these runs. Run r08 made each of them on build b1-1 (*B1 on A0: the change script, its sign-off and
the XOR*), where the router landed VIA12s past the ends of M1 pins and the XOR failed on M1 in 149 pieces. Run r09
(*Clean rebuild of A0, and B1 with its landings kept*) held new landings inside their pins and kept A0's unused
landings, which left 27 pieces, each a VIA12 at the end of a pin's short horizontal bar near the cell's side, where the
router's via-in-pin test measures only the horizontal overreach. The change script now moves such vias along their M2
track into the pin, but only to a place where the moved M2 and cut keep the kit's M2 and V1 rules to every shape of
another net around them, or routes their nets again with those pin ends closed. The release run of 1.0 (run r11,
*Release 1.0: both revisions from a clean checkout*) failed sign-off's routing check on one such move, whose marker the
script's own check had left out near the router checker's tile edges. The script now checks the moves, and at its end
every net that it changed, with the checker in passes whose tile edges differ, and drops a marker as false only where
another pass that lies clear of its edges does not report it (run r12, *B1's landings checked where the checker sees
them*). The release run of 1.1 (run r14, *Release 1.1: both revisions from a clean checkout*) made every run below, the layout runs on that script's build.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - XOR of the B1 GDS against the A0 GDS
     - no difference on the device, contact and M1 layers
   * - sign-off with ``signoff/ganga_cce_b1.toml``
     - every check of A0, with the same locked limits, on the B1 database and the patched RTL. Its ``[frozen]`` table
       starts from A0's final database and keeps placement, base layers, clock tree, ports, pins, pin order and
       outline, with M1 among its layers; the nets whose M1 items the change script changed (new VIA12s inside their
       pins, unused landings kept as patches) are its exceptions, so any other M1 change fails
   * - the testbench patched for B1
     - the cases of the revision tables in the interface specification, in the ``regs``, ``egress``, ``limiter``,
       ``vectors``, ``forwarding``, ``core_reset`` and ``ahb_reset`` runs

C0 revision
-----------

C0 is the all-layer revision for the chip's next tape-out. It has B1's function except in two cases, A0's outline, pins
and macro placement, and every macro clock pin is driven through a clock gate that opens only in the cycles in which
that pin's own port reads or writes. A fakeram view charges 1.345 pJ on each edge of each clock pin whether the macro
is accessed or not, so in A0 the 23 macros draw 132.1 mW of the block's 156.4 mW at SS (run r14). C0's sources are
B1's patched sources with C0's changes applied on top (``eco/c0/rtl.patch``, written by ``make c0-src`` into
``build/c0/src``). A0's and B1's sources, scripts and stage keys do not change.

The two cases are seen at the ports. C0 sends and requires 0x22E7, the EtherType that IEEE 802.1Qau allocates to CNMs,
at bytes 16-17 of a CNM. A0 and B1 send and require 0x22E9 there, so they drop C0's CNMs as malformed and C0 drops
theirs (see Feedback parser). In C0 a queue event reads each configuration field once. In A0 and B1 a register write
while an event is in flight can give that event two values of ``W_SHIFT``, one for the depth term of its feedback sum
and one for the old-depth term, or two values of ``SAMPLE_BYTES``, one for a new queue's sample decision and one for
its reload (see Sampler).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each gate is an ``ICGx8DC_ASAP7_75t_L`` cell in the wrapper ``cce_macro_clock_gate``, with SE on ``scan_en``, so every
gate is open in shift. A macro clock pin loads 25 fF, which the ``ICGx1`` gate of the register gates would drive with
about 270 ps of transition at SS, and ``ICG*`` cells are kept from the resizer. The x8 gate drives one pin with about 30
ps of transition at TT and two pins with about 55 ps, under the 60 ps clock slew limit. Two pins share a gate only where
one signal enables both.

.. list-table::
   :header-rows: 1

   * - Macros
     - Pins
     - Gate
     - Enable
     - Stage
   * - limiter bank, both halves (8 pairs of ``fakeregfile_64x64``)
     - ``rclk`` of ``u_low`` and ``u_high``
     - ``u_read_gate``
     - ``bank_read_enable``, the bank's read request
     - D4
   * - limiter bank, low word
     - ``wclk`` of ``u_low``
     - ``u_low_write_gate``
     - ``bank_low_write_enable``
     - D8
   * - limiter bank, high word
     - ``wclk`` of ``u_high``
     - ``u_high_write_gate``
     - ``bank_high_write_enable``
     - D11
   * - flow table ways (4 ``fakeram7_256x34``)
     - ``clk``
     - ``u_clock_gate``
     - the chip enable, lookup read or tag write of the way
     - D1
   * - rate table (``fakeram7_256x32``)
     - ``clk``
     - ``u_clock_gate``
     - the chip enable, the descriptor's read or the bus access
     - D7
   * - queue state (``fakeregfile_128x64``)
     - ``rclk``
     - ``u_read_gate``
     - ``e0_valid``
     - e0
   * - queue state
     - ``wclk``
     - ``u_write_gate``
     - ``e4_valid``
     - e4
   * - staging ring (``fakeram7_64x256``)
     - ``clk``
     - ``u_clock_gate``
     - the chip enable, a ring write or read
     - frame builder

That makes 32 gates. Every enable is the macro port's own enable pin at the same edge, decoded from registers by a few
gates, and no cycle of latency is added. The gate's latch closes at the rising edge of its own clock, which comes one
gate delay before the macro's, and the flow and sign-off time that edge as the gate's setup check. The bank read enables
are the latest, since they carry the D4 arbitration between descriptor, feedback and background scan. On the tree's
database of run r15 the worst of them had 44.7 ps of setup slack at SS on placement parasitics, on run r16's routed
and extracted database 43.8 ps (bank 5's read gate), and on run r17's 32.8 ps (bank 4's read gate), so no enable was
moved a stage earlier. Neither run r18's database nor run r19's was measured for it; their sign-off setup slack at SS is +9.9 ps over
all paths, these included. Should a later build take
that margin, the bank read enable is the one to compute in D3 from the lookup's registers.

Clock tree and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/c0_cts.tcl`` is A0's tree script with four changes. The macro gates leave the clock nets before the tree is
built and stand afterwards beside their macro's clock pins. The gates whose nearest leaf is the same share one
``BUFx12f`` at their centre, fed from one level above the net that feeds that leaf. A gate's clock pin loads 6.2 fF
against the buffer's 2.4 fF, and the gates hung straight on the leaves' feeds slowed every leaf below them. Once the
tree is balanced, each macro clock pin's arrival at FF is compared with A0's on A0's tree database
(``flow/c0_macro_clock_a0.txt``, written by ``make c0-macro-reference``), and a gate with a pin later than A0's leaves
its shared buffer and hangs straight on the net that fed it, a stage earlier. That is done once, since a moved gate
loads that net with its clock pin and wire and slows everything below it. A moved gate that is still late then goes back
to its buffer, which stays until then even when all its gates have moved and goes only if none comes back, and each buffer that still has a late pin behind it, the latest first, is hung on the net above its feed;
such a move stays only where the latest of the 40 pins comes earlier, or stays where it was while the sum of the pins'
lateness falls. Only late gates move, since an earlier macro clock needs hold buffers on the macro's read data. The
leaf loop never moves a leaf onto a clock gate's output. Late register gates that share a net get a ``BUFx12f`` of
their own at their centre, fed from the gate tap, ahead of A0's balance loop, since the tree builder's repair of the
gate tap's net can reach them through two buffers; a gate still late behind that shared buffer then gets a ``BUFx12f``
of its own beside it, fed from the gate tap, and the balance loop delays it from there.

``flow/c0_scan_stitch.tcl`` stitches the chains once no register moves to another leaf, before hold repair, spare flops
included. The ``clk`` leaves are taken by the x of their registers and cut into eight chains of near equal length, and
the ``hclk`` flops make the ninth chain. Inside a chain the leaves follow in order of falling clock arrival at FF, so no
shift path goes to a later leaf, and the flops of a leaf follow their nearest neighbour. The script stops with an error
if a hop goes to a later leaf.

The tree script's loop for port registers finds them by the timer's names, without the database's escapes, so it moves
only those whose names hold no bracket. C0's late port registers move after the ECO stage instead, on the routed
database, in ``flow/c0_port_clock.tcl``: the port registers more than 20 ps after the mean clock arrival at SS are
clustered by their leaf's feed net, and each cluster gets a buffer of its own (``BUFx16f``, or ``BUFx4f`` for four
registers or fewer) on its leaf's feed or on the net above that, whichever is estimated nearer the mean, if that
estimate is nearer than the cluster is now. The stage routes the changed nets, extracts, repairs by flavour, and then
repairs the hold that the earlier clock costs the moved registers' data paths and scan hops in a second routed and
extracted round. A feed net that gains a buffer is routed again as a whole, so the other arrivals on it move too. The
moved registers' scan hops to their old leaves' flops go to a later clock, and their hold comes from the repair.

Budgets
~~~~~~~

The specification's limits for C0 are A0's with two goals of its own: power at most 100 mW and standard-cell area at
most 9,400 um2, both at SS. Hold buffers are budgeted at 3,300 in all, counted by class by
``scripts/hold_classes.tcl`` on the tree's database. The clock budgets are A0's (see Clock tree).

The macro power follows from the access rates of the workload. A clock pin that runs every cycle draws 3.23 mW at 1.2
GHz. On the workload each limiter bank half reads in 0.248 of the cycles and writes in about 0.122, the ways and the
rate table are accessed in 0.97 to 0.98, the queue state reads and writes every cycle, and the staging ring is accessed
in 0.05 (``make c0-clock-count``). The 40 clock pins then run 12.9 pin-cycles per cycle against A0's 40, which puts the
macros' clock power near 42 mW against A0's 129 mW, and the block near 70 mW. This is an estimate from the views'
charge per edge. The budget is judged by sign-off's power check on C0's routed database, which gave 45.7 mW in run r16, 45.8 mW in run r17 on A0's pins, and 46.0 mW in runs r18 and r19 with the repaired RTL.

C0 keeps A0's pins: ``flow/c0_pins.tcl`` places every signal pin at its shape in A0's committed abstract before the pin
placer runs, and ``make abstract-check-c0`` compares C0's abstract with A0's in size, pins and layers.
