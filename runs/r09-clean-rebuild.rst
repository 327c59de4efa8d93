Clean rebuild of A0, and B1 with its landings kept
===================================================
Run r09 rebuilt A0 from the sources in an empty build folder, on a new machine of the same kind, with the flow and
ECO stage of commit 595caba (whose flow and ECO files are those of commit 4151cec), by ``make a0`` at 10 threads, and
judged it with a whole sign-off run and the own checks. It then applied the B1 change script of commit 99b4d0e to it
(``make b1``), with the new landings held inside their pins and A0's unused landings kept, signed B1 off and XORed it
against A0.

A0 from a clean build folder
----------------------------
Every stage ran from an empty ``build/`` (a link to a folder under ``/var/cache``), with the stage keys of the
committed files. The ECO stage's key differs from run r07's seventh attempt, since its shared procedures changed
afterwards without a change in what they do for A0 (commits df1b9fd, 5e22019, 08f4403); this run is the first of the
stage with them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result, against run r07 and its seventh ECO attempt
     - Wall time
   * - synthesis
     - 65,456 cells, as r07
     - 2 min
   * - floorplan, global placement, placement and repair
     - as r07
     - 12 min
   * - clock tree
     - 4,768 hold buffers (1,601 scan, 330 macro, 2,837 functional), as r07
     - 8 min
   * - global route
     - 169 hold buffers in its repair, as r07
     - 11 min
   * - detailed route
     - 24,593, 4,052 and 2,992 markers after its first three passes and none at the end, as r07; 30.0 GB peak
     - 1 h 39 min
   * - fill, final report, GDS
     - base database: setup -18.503 ps at 62 endpoints and hold -0.464 ps on the ECO stage's own measure, as r07
     - 4 min
   * - ECO stage
     - 165 cells to SLVT for setup, 12 for slew, 9 to LVT for hold, the clock tree's 447 buffers and inverters to
       SLVT, 5 resized and 25 new cells (20 hold buffers); 55 changed and 71 crossing nets routed in one scratch
       session, no router marker, one checker marker that names no signal net; latest clock arrival 301.0 ps,
       ``scan_out[7]`` at its slew limit on the stage's measure; as attempt 7
     - 37 min
   * - in all
     - ``make a0``, 11:51 to 14:44
     - 2 h 53 min

``signoff run signoff/ganga_cce.toml -D variant=eco -j 8 --record`` (``make signoff-a0 NUM_CORES=8``, sign-off 1.6d),
32 minutes beside B1's build: SIGNOFF OPEN, 27 checks passed; ``runs/signoff.csv`` came out unchanged to the last
digit, so every figure equals run r07's seventh ECO attempt.

.. code-block:: text

   OPEN  ir           drop/VSS: 2.0644 %, 13 mV at u_limiter/g_bank[6].u_bank/u_high/g_64x64.u_macro (tool: row)
   PASS  lock, placement, size, design, structure, grid, equiv, parasitics, electrical, slack, crossings, corners,
         lvs, bench, coverage, macros, constrained, exceptions, clocks, sdc, gatesim, power, routing, drc, mutants,
         rtl, goals
   figures: setup +14.0 ps (func, SS); hold +5.9 ps (FF); clock slew 47.4 ps at TT; port skew 14.1 ps (clk, SS);
            power 219.4 mW; 555,340 um of wire; mutants 27 of 30, 19 of 20 in control

The ``tool:`` row of ``ir`` was tried again on this database with the same sign-off version, and reads the same.

Own checks (``make -k own-checks``, 20 minutes beside the sign-off run), each also rejecting its bad input:

.. code-block:: text

   utilization PASS   final 53.81% (cells and macros), 54.21% with taps
   slvt PASS          7,833 of 72,863 cells are SLVT, 10.75% (final); 10,035 of 65,433, 15.34% (synthesized)
   spares PASS        1,130 gates, 32 scan flops, 113 ties; least 10 gates in an open tile; 32 flops on leaves and chains
   clock_tree PASS    clk insertion 301.0 ps at a bank macro (flops 298.4 ps), skew 51.1 ps, mean 277.5 ps;
                      1,530 port registers, worst +15.6 ps from the mean; hclk 105.5 ps, skew 25.0 ps
   ir PASS            flow/ir.tcl: VDD 1.27%, VSS 1.31% (at most 2%)
   scan shift PASS    8 chains of 1,236 and one of 84 shifted through on the final netlist
   reset PASS         four-state reset simulation of the final netlist

A0's hand-off views (``make views-files VARIANT=eco``, 1 minute) were written again, each timing model in a session
that holds only its corner's libraries. Read from the models: ``cnm_tx_eop`` leaves ``clk`` after 254 ps in the FF
model, 308 ps in TT and 408 ps in SS (first table entry), so the fast model does not carry the slow corner's
clock-to-output.

B1 with its landings kept
-------------------------
Build b1-1 of run r08 changed M1 in 149 pieces: 74 new VIA12 landings whose M1 enclosure (18 x 22 nm) reached past
the end of a pin, and 75 of A0's landings that the new route no longer used. The change script of commit 99b4d0e
answers both: B1's scratch route (``flow/b1_scratch.tcl``) gives the pin access and the detailed route M1 as the
via-in-pin layer, so that the router keeps only vias whose M1 enclosure lies inside the pin's shapes, and the script
keeps each unused A0 landing's enclosure as an M1 patch of the net that now holds its pin.

Checks made before the build:

- Pin access with M1 as the via-in-pin layer (``pin_access``, 3 threads) on run r09's placed database: 71,599
  instances in 385 unique classes, 236,589 pins, none without an access point (``#stdCellPinNoAp = 0``), 12 minutes.
- The landing bookkeeping of ``flow/b1.tcl`` (its procedures, taken out of the script) run with run r09's base database
  as the start and its ECO database as the result: 219,824 VIA12 landings in the start, 321 unused in the result and
  written back as M1 patches on 95 nets (318 of them seen as ``RECT ( -9 -11 9 11 )`` patches on M1 in the written
  DEF, the rest of other via sizes), 6 of them on no pin of their start net (the ECO resized those scan-out drivers),
  and 370 new landings, 172 of them reaching past their pins, as expected of a route without via-in-pin.

Trial on the base database (commit 99b4d0e, by hand at 4 threads on a copy of the scripts): the same spares and gates
as b1-1 (F1 is ``spare_flop_30``), 52 changed and 45 crossing nets. The first scratch session's markers went 368, 64,
49, 23, 22 and stayed at 12 from the seventh pass to the tenth: end-of-line spacing and keep-out on M2, each between
the rerouted crossing net ``net9668`` (an inverted command-address bit with about 40 loads) and one of
``cp_mac\[15\]``, ``cp_mac\[21\]`` (held) and ``u_regs/net8484``. The route check opened only 2 of those nets: it
looks a net up by the report's name with the escapes taken out, while the database keeps them, so nets with brackets in
their names are never routed again. The second session (2 nets) ended at 8 markers. The trial was then stopped by a
process match meant for the B1 build of the same script, so its later steps did not run. Commit f88f27d lets the
script open such nets itself.

Build b1-4 (``make b1`` at commit f88f27d, 10 threads, 68 minutes, on run r09's A0): the same spares and gates as
b1-1 (F1 is ``spare_flop_30``), 52 changed and 45 crossing nets. The scratch route went as the trial did through three
sessions (12, then 8, then 5 markers, each session naming one or two nets); the script then found ``cp_mac\[15\]`` and
``cp_mac\[21\]`` named by the markers and not opened, and routed them with the last session's net: no marker from the
router and none from the check of the written-back database. No clock net changed, no hold buffer went in, and every
changed path met:

.. code-block:: text

   path                                            setup at SS     hold at FF
   index loop                                         199.3 ps        19.5 ps
   feedback_d6_cut to feedback_d7_cut                 513.6 ps        52.8 ps
   command register to the flag                       308.9 ps        88.9 ps
   stage_drop_pulse to the flag                       568.4 ps        53.7 ps
   rst_n_sync to the flag                             422.6 ps       144.7 ps
   flag to itself                                     519.7 ps       104.9 ps
   command register to response_read_data[2]          128.3 ps        60.3 ps
   flag to response_read_data[2]                      528.9 ps        62.7 ps

Landings: 381 of A0's VIA12 landings were no longer used and stay as M1 patches on 81 nets; of 402 new landings, 27
reach past their pins by the script's count.

Sign-off of b1-4: ``signoff run signoff/ganga_cce_b1.toml -D a0=eco -j 10 --record --out build/signoff-b1`` (``make
signoff-b1``, with the patched RTL's synthesis), 27 minutes beside the XOR runs: SIGNOFF OPEN, 27 checks passed; its
figures are B1's rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  frozen       layer/M1: 90 changes, each a new VIA12 on a net (b1_address_5_4_clear at 173.421 25.425, ...)
   OPEN  ir           drop/VSS: 2.0644 % (tool: row, as A0)
   PASS  lock, placement, size, design, structure, grid, equiv, parasitics, electrical, slack, crossings, corners,
         lvs, bench, coverage, macros, constrained, exceptions, clocks, sdc, gatesim, power, routing, drc, mutants,
         rtl, goals
   figures: setup +14.0 ps (func, SS); hold +5.9 ps (FF); power 219.4 mW; 555,872 um of wire; 65,307 cells
            synthesized from the patched RTL; mutants 26 of 30, 19 of 20 in control

The other 11 items of ``frozen`` pass (placement, base layers, clock tree, pins, pin order, outline, and the layers V0,
V7, M8, V8 and M9), and no cell was added, removed, moved or resized (``goals``). The mutants that survived are, of 30,
the counter's clock gate, the pending-allocation table's address bit, the timer shifter's term above 23 and bit 29 of
``time_step`` in ``32'h4000_0000 - time_step``, and, of the 20 in control, the command path's reset.

XOR of b1-4 against A0 (``make xor``, 9 minutes): XOR FAIL on M1 drawing (19/0) with 27 differing shapes, exactly the
27 landings that the script counted; no device or contact layer differs, so the patches of the unused landings left no
difference. M2 differs in 1,625 shapes, V1 in 716, V2 in 2,788, M3 in 1,785 and V3 in 1,034. Each of the 27 is a
VIA12 whose M1 enclosure, 22 nm tall, sits on the end of an 18 nm horizontal bar of its pin, 11 nm past it, within
54 nm (three M1 widths) of the cell's left or right side: there the router's via-in-pin test (``FlexPA::viaMaxExt``)
measures only the horizontal overreach, so such an access point passes. On the kit's C- and L-shaped pins a VIA12 fits
only on the vertical bar. 7 of the 27 are on new B1 nets, 6 on spare tie nets and 14 on other nets that the script
routed again.

Trial of a correction on b1-4's database (by hand, not part of the flow): each of the 27 vias moved along its M2 track
onto the pin's vertical bar, where the enclosure lies inside the pin, with an M2 segment from the old place to the new.
26 could move, by 18 nm or less; the landing of ``u_limiter/_11169_`` at the lower end of an ``AOI221x1`` output lies
on the one M2 track that meets the pin only at its horizontal bar, and needs another track.
The router's checker (``flow/check_route.tcl``) on the corrected copy, over the 8 windows of 40 um that the 25 moved
nets cross, found 8 markers at 3 of the moved vias: end-of-line keep-out and metal spacing on M2 between
``u_limiter/u_crossbar/_1732_`` and ``u_limiter/_03515_``, corner spacing between ``b1_cut_below_32`` and
``u_limiter/u_crossbar/_3031_``, and end-of-line keep-out between ``b1_status_clear`` and ``b1_address_5_4_clear``. So
23 of the 27 moves hold as they are; the other 4 landings need their nets routed again with the pins' side ends
closed to the router. The correction is not a stage of the flow yet, and its database was not streamed or XORed.

``make xor-bad`` on run r09's A0: A0 with one M1 shape moved fails with 492 differing M1 shapes, A0 with one M2 shape
moved passes and counts 2 on M2, and A0 against itself passes with no difference on any layer, as in run r07. B1's
views (``make views-files VARIANT=b1``) were written from b1-4.
