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
