Ganga-CCE design review
=======================

The plan was reviewed against the requirements alone, before any design work, by working concrete cases through it. A
second review of the plan added cases S1 to S5. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Testbench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The eligible time was forwarded before it was final, so back-to-back descriptors on one limiter built on a stale
       time and the limiter passed several times its rate. A feedback write after a descriptor's overwrote its fields.
     - high
     - Each field is forwarded at the stage where it becomes final. Writes carry the mask of the fields that each
       requester changes.
     - ``limiter``
   * - R2
     - Tag writes and way clears held accepted descriptors, so a burst of new flows pushed a hit past 13 cycles.
     - high
     - Descriptors are held only at admission. A tag write uses a bubble made by holding ``desc_ready`` low. Way-valid
       bits are flops, so a release costs no slot.
     - ``lookup``
   * - R3
     - Timer recovery used only idle slots, so a saturated bank starved it, and stored times wrapped after 2\ :sup:`31`
       cycles.
     - high
     - Every update applies all timer stages since the cut time. Eligible times are clamped to 2\ :sup:`30` cycles
       ahead. A cut time older than 2\ :sup:`31` cycles counts as fully recovered.
     - ``limiter``, ``vectors``
   * - R4
     - An AHB-Lite access to the single-port rate table under sustained hits hung the bus or corrupted a rate.
     - medium
     - A table access takes one descriptor slot through an admission bubble.
     - ``rate``
   * - R5
     - The throughput check passed a design that stalled on every feedback frame, and events counted 1,000 by
       construction.
     - high
     - Allowed stalls are predicted from the stimulus and must equal the design's stall counters. Every queue event must
       be processed as the model does.
     - ``workload``
   * - R6
     - A reset of one domain alone made a write complete OKAY without executing, or made the core execute a phantom
       access.
     - high
     - Each reset is synchronized into the other domain, both toggles are held in reset while either domain is, and
       the bus side answers ERROR until it sees the core out of reset with equal toggles.
     - ``core_reset``, ``ahb_reset``
   * - R7
     - A core reset cleared the free map but not the way macros, so one limiter served two flows. Unknown macro words
       made control outputs unknown at power-up.
     - high
     - Way-valid and queue-valid bits are flops cleared by reset.
     - ``core_reset``, four-state reset simulation
   * - R8
     - Verdict times counted on an internal counter cleared by a core reset, so a reset alone shifted every later
       verdict.
     - high
     - Time comes from the queue manager on ``desc_time``.
     - ``core_reset``
   * - R9
     - With ``verdict_ready`` low, late stages held while feedback kept its slot, so two writes met on one bank.
     - high
     - The limiter stages never stall. Verdicts enter a queue sized for every descriptor in flight.
     - ``limiter``, one-write-per-bank assertion
   * - R10
     - Two packets of a new flow in consecutive cycles both missed and the flow got two limiters.
     - medium
     - Keys in D3 are compared with allocations waiting for their tag write.
     - ``lookup``
   * - R11
     - Forwarding and the index update from the bank's read data missed 0.833 ns.
     - high
     - The crossbar output is registered in D5, and the update runs from flops. Since P3 it is split over D6 and D7,
       with the index loop in D7.
     - ``make timing-final`` on run r05: index loop 243.3 ps of setup slack at SS, bank read data 270.1 ps
   * - R12
     - The tree builder does not balance gated branches under an own tree, and an ungated port flop arrived early.
     - high
     - Gates hang on a tap of their own beside the trunk, every gate's output net is listed for the tree builder, and
       each gate's registers are brought to the ungated mean arrival by delay buffers ahead of the gate.
     - ``make check-clock-tree`` on run r05: skew 63.3 ps over flops and macros; 27 port registers 30 to 38 ps late,
       open
   * - R13
     - With RVT clock cells the insertion delay from the corner pin exceeded 350 ps.
     - medium
     - Clock buffers and gates are LVT, and the tree is budgeted by stage to 330 ps.
     - ``make check-clock-tree`` on run r05: insertion 343.0 ps at SS with the final SPEF
   * - R14
     - The grid was sized from the average power density, but the bank array draws 5 to 7 W/mm2.
     - medium
     - The bump model is stated in the specification and the grid over the array is sized from its own density.
     - sign-off ``ir`` on run r05: VDD 3.57%, and 2.48% with the specification's macro powers alone; open
   * - R15
     - A ``desc_ready`` from a synchronously reset flop stayed high at the first edge inside reset.
     - medium
     - Ready outputs are ANDed with the synchronized reset, which asserts asynchronously.
     - every run (checked at each reset), ``core_reset``
   * - S1
     - Eligible time in whole cycles cannot express rates between full and half line rate for short frames.
     - high
     - The eligible time carries 8 fraction bits through forwarding, compare and add, and is rounded up only in the
       verdict.
     - ``vectors``
   * - S2
     - A limiter updated more often than the timer period lost the remainder at each update and never recovered by
       timer.
     - high
     - Timer stages count from the stored cut time, which only a cut or full recovery changes.
     - ``vectors``
   * - S3
     - A toggle cleared by one domain's reset looked like an acknowledgment, so a lost write returned OKAY, or a false
       access started in the core.
     - high
     - Each domain's reset state reaches the other through a synchronizer reset by the raw reset, so it is seen before
       any toggle changes. Toggles cross through three stages, and the link comes up by a round trip of the
       reset states.
     - ``core_reset``, ``ahb_reset``
   * - S4
     - A new flow in a full set, or with no free limiter, had no defined verdict.
     - medium
     - The verdict has a ``no_limiter`` bit. Such a frame passes and goes without a CN-TAG.
     - ``lookup``
   * - S5
     - The free scan could release a limiter that a request in the pipeline was about to use.
     - high
     - A release is cancelled when a descriptor in D3 to D5 or a feedback request in D4 or D5 names the limiter.
     - ``release``
   * - P1
     - Found in the specification during design. Feedback took the ``desc_time`` of the cycle it entered the banks, later
       than the descriptors ahead of it, so the next descriptor saw a cut time in the future, counted 255 timer stages
       and undid the cut.
     - high
     - Every request uses the ``desc_time`` of the descriptor slot it shares a stage with, so requests reach the update in
       the order of their time.
     - ``limiter``, ``vectors``
   * - P2
     - Found in the register crossing during design. With the reset state sent one way only, a short core reset let the
       core read the old request toggle and repeat an access, and a short bus reset gave OKAY before the old
       acknowledgment arrived.
     - high
     - The reset states make a round trip before either side reads the other's toggle.
     - ``core_reset``, ``ahb_reset``
   * - P3
     - Found at the first placement. The 11-cycle limiter pipeline missed 0.833 ns by about 650 ps in its update stage.
     - high
     - The update is split over D6 and D7, each result carries its timer stages for the next requests, the product and
       the eligible-time compare are prepared ahead of the loop, and the latency is 12 cycles.
     - placed timing at SS

B1 revision
-----------

The plan of the B1 revision was reviewed in the same way, by a reviewer given only the requirements and that plan. No
case gave a wrong result. The faults below are fixed in the specification (*B1 revision*) and the interface
specification (*Revisions A0 and B1*). The runs that cover them are those of run r08, *B1 on A0: the change script, its
sign-off and the XOR*, on its build b1-1, and of run r09, *Clean rebuild of A0, and B1 with its landings kept*, on its
build b1-4, which repeated each of them with the same outcome; B1 is not signed off, since its XOR shows M1 changed
(row R22).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The flag took ``stage_drop_pulse`` and ``rst_n_sync`` from the nets on which they enter ``cce_regs``. The value
       of a flop with only QN exists as a net only where synthesis left an inverter, and the net on its D pin would set
       the flag on edge *n* + 5, one cycle early.
     - medium
     - The flag takes ``~stage_drop_pulse`` from the QN of its flop, and ``rst_n_sync`` from the QN of the reset
       synchronizer's second stage or a buffer that A0 placed on that net. S8 is OR2(``~flag``, clear) and S9 is
       NAND2(``~stage_drop_pulse``, S8). The change script stops if an input is missing.
     - ``equiv`` and ``rtl`` of sign-off on B1 (run r08, b1-1: both pass), and the ``egress`` case of the patched
       testbench in which a drop for an event accepted on edge *n* sets the flag on edge *n* + 6 (``bench`` passes)
   * - R17
     - The A0 names of the command register's flops were not given, and address bits 9:2 also drive ``rate_index``, so
       the script could take the wrong flops.
     - medium
     - Every input of the gate tables is listed with its A0 instance and pin, read from the synthesized netlist, and
       with how the script finds it. The write bit and data flops carry the names ``rate_write`` and
       ``rate_write_data``, and the address flops ``command_address``.
     - the change script's log, which lists each input with its A0 instance, and ``equiv`` of sign-off on B1 (run r08,
       b1-1: passes)
   * - R18
     - The equivalence had no pairing of the flag register with its spare flop, and a patch that decoded address bits
       10:2 would differ from the gates at 0x088, which no access reaches.
     - medium
     - The specification pairs ``u_regs.sample_drop`` with F1, and gives the pairing of ``feedback_d7_cut`` and of the
       other 31 spare flops, compared with ``scan_en`` at 0. The patch decodes bits 10, 6 and 5:2 exactly as the
       gates do. The spare flop keeps its A0 name.
     - ``equiv`` and ``rtl`` of sign-off on B1 against the patched RTL (run r08, b1-1: both pass)
   * - R19
     - Hold buffers were not bounded, and the shortest new path into F1, from ``rst_n_sync`` through one gate, was
       missing from the timing table.
     - medium
     - The timing table adds that path and a hold budget of five ``BUFx2``, worked out from the FF Liberty and the
       skew bound and counted in the flag's 18 cells. The script reads the clock arrivals of the new paths' flops from
       the A0 database.
     - timing report of the change script at SS and FF (run r08, b1-1: every changed path met, no hold buffer used)
       and ``slack`` of sign-off on B1 (passes)
   * - R20
     - The masters of a spare group were not listed, so nothing showed that a group holds the ``OR2x2``, ``NOR2x1``,
       ``INVx2``, ``AND2x2``, ``NAND2x1`` and ``BUFx2`` that B1 needs.
     - medium
     - The specification lists the ten masters and the tie cell of a group.
     - ``make check-spares`` counts the spares but not their masters. The change script's log lists the free spares
       of each master and the one that each gate takes (run r08)
   * - R21
     - The flag was cleared only by a write with bit 2 set, so a write of 0x0 or 0x2 to ``STATUS`` left it set, against
       the requirement that it clears on write.
     - medium
     - Any write to ``STATUS`` clears the flag, whatever its data, and a drop on the same edge wins. ``RX_DROP`` keeps
       its A0 behaviour. The gate on data bit 2 is gone, and the flag takes 12 gates.
     - ``regs`` cases of the patched testbench that write 0x0, 0x2, 0x4 and 0x6 to ``STATUS`` (``status_write_0`` to
       ``status_write_6``), which fail on A0's RTL (``make b1-bench-a0``) and pass on B1's
   * - R22
     - The checks of a metal-only change were not planned. The plan named no XOR run, no B1 sign-off configuration and
       no B1 testbench cases, and did not say which flow steps the change script must not run.
     - medium
     - The specification names the XOR of B1 against A0 on the device, contact and M1 layers, the configuration
       ``signoff/ganga_cce_b1.toml`` with a ``[frozen]`` table from A0's final database, and the patched testbench's
       runs. The script runs no diode insertion, ``repair_design``, ``repair_timing``, detailed placement or filler
       insertion, and removes an antenna violation only by a change of layer.
     - the XOR run, sign-off on B1 and the patched testbench (runs r08 and r09). The XOR of b1-1 fails on M1 in 149
       pieces: the router lands VIA12s past the ends of pins. b1-4 (run r09), with new landings held inside their pins
       and A0's unused landings kept as M1 patches, fails it in 27, all at pins' side ends where the router's
       via-in-pin test does not look; so B1 is not signed off
   * - R23
     - ``ID`` reads 0x4343_4501 in both revisions, so software cannot tell B1 from A0.
     - low
     - The interface specification states that ``ID`` does not identify a metal revision. A third change was not asked
       for.
     - ``regs`` reads ``ID`` in A0, and the same case runs in the patched testbench
   * - R24
     - The register map still gave bits 31:2 of ``STATUS`` as reserved.
     - low
     - The ``STATUS`` row gives bit 2 as ``SAMPLE_DROP`` in B1 only.
     - ``regs`` reads ``STATUS`` with bit 2 clear in A0. The patched testbench's ``read_keeps_flag`` and
       ``flag_read_through_handshake`` read the flag set
   * - R25
     - The flag holds its value in most cycles but sits on an ungated leaf, against the rule of Clock gates.
     - low
     - The specification states the exception and its reason, since a metal-only change can add no clock gate.
     - none needed. The flop's clock power is in the ``power`` check of sign-off on B1

Revision C0
-----------

The plan's C0 section was reviewed once, by reading, before any C0 work.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A macro clock pin on the ``ICGx1`` gate: 25 fF gives about 270 ps of transition at SS against the 60 ps clock
       slew limit, a bank's two read pins exceed the gate's capacitance limit, and the resizer cannot upsize an
       ``ICG*`` cell.
     - high
     - Every macro gate is an ``ICGx8DC`` LVT cell in ``cce_macro_clock_gate``, with its model in ``tb/cells``. The
       gates near one leaf share a ``BUFx12f`` hung on the register tree where A0's macro buffers were.
     - The own clock check on C0's routed database (run r19: insertion 335.6 ps and skew 78.2 ps at SS, port
       registers within 27.3 ps of the mean after the port clock stage) and sign-off's clock slew at TT (``clocks``,
       47.6 ps, run r19).
   * - C2
     - A gate shared by macros "always accessed together" loses writes: bank halves are written in D8 and D11, and a
       way's tag write falls where its read enable is 0.
     - high
     - Each gate follows its own pin's port enable. The bank halves share only the read gate.
     - The locked testbench on C0 (``make c0-bench``) and ``make c0-clock-count``, whose shared-way and shared-bank-
       write copies fail (run r15).
   * - C3
     - 2,400 hold buffers cannot be met by restitching alone without cutting the tree's 12 ps hold margin, and a
       gate hung a level later moves the macro-input class by hundreds.
     - high
     - Chains stitched after the tree, leaf by leaf, before hold repair, with the 12 ps margin kept and a target of
       3,300.
     - ``scripts/hold_classes.tcl`` on both tree databases: A0 4,768, C0 2,850 with 63 on scan shift, and hold at
       the tree's end +11.5 ps (run r18). Sign-off's hold at FF (+3.7 ps) and ``make scan-shift`` on C0's routed
       database (run r19), where the port clock stage added 66 hold cells for the 17 registers it moved.

Mutation survivors
------------------

Sign-off's mutation check draws 30 mutants of each revision. Two survivors of earlier runs are caught by directed cases:
``no_limiter_read_race`` (``regs``) reads ``DESC`` and ``NO_LIMITER`` in the same cycle of a burst, so a counter
clocked on the wrong edge of its gate reads one off, and ``clamp_then_next_cycle`` (``limiter``) follows a clamped
eligible time with a descriptor on the same limiter in the next cycle, which catches bit 29 of ``time_step`` inverted.
The three below cannot change an output, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output changes
   * - timer shifter term for a shift above 23 stuck at 0 (``desc_d7_prepared_stages``)
     - ``TIMER_SHIFT`` resets to 9 and a write above 23 stores 23 (Interface, Registers). The limiter's one-hot select
       of the shift has bits 24 to 31 at 0 from one edge after reset, so each such term is 0.
   * - address bit 1 of the reset write of the pending-allocation table inverted (``pending_live``)
     - The mutant sends the reset write of entry 1 to entry 3. A stale entry can age for the first two edges after the
       core reset ends, but no descriptor is in D1 until two edges after release and the first lookup reaches D3 on the
       fourth edge, when the entry has expired. Its tag write lands in a way that the reset marked invalid, and an
       allocation there writes its own tag before a lookup reads that way.
   * - ``rst_n_sync`` stuck at 1 in the reset of ``command_valid``
     - ``core_ready`` comes from a two-stage synchronizer of the same cells on the same clock, cleared by
       ``rst_n & hresetn``, so it rises no sooner than ``rst_n_sync``. Whenever ``rst_n_sync`` is 0 at a ``clk`` edge,
       ``core_ready`` is 0 too, and the term is redundant.
