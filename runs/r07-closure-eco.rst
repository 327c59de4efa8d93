Closure run with the floorplan on the bump pattern, and the ECO stage
====================================================================
Run r07 took the frozen RTL (commit a856a2a) through the flow of commit 1dfb5f3 (the fixes found in run r06) from a
build folder that held only run r06's synthesis, whose key was unchanged, to GDS at 10 threads. A whole sign-off run
judged the base database. The ECO stage (``flow/eco.tcl``, flow variant ``eco``) then repaired what the base run left,
on the routed database, in seven attempts. The seventh (commit 6b83a49) is A0: its whole sign-off run ended SIGNOFF
OPEN with only the IR ``tool:`` row pending, and every own check passes. A0 is not SIGNOFF PASS.

Changes against run r06
-----------------------
.. list-table::
   :header-rows: 1

   * - r06 finding
     - Fix in the flow (commit 1dfb5f3)
     - Result in r07
   * - two M4 markers where the upper way of a column abutted the lower way's top read-data pin
     - a 4 um channel between the ways of a column
     - no marker; sign-off ``routing`` passes its rules (the pending row had nothing left to fail)
   * - VSS drop 2.12% at the upper bank row, midway between two ground bump rows
     - each bank row centred between a ground and a supply bump row (rows at 30 and 110 um)
     - 2.06% at sign-off (13.0 mV at ``g_bank[6].u_high``); ``flow/ir.tcl`` 1.27% VDD and 1.31% VSS
   * - latest clock arrival 364.5 ps against 350
     - leaves more than 22 ps after the mean fed from one level higher at the tree step
     - 354.8 ps at a bank macro, 351.8 ps at flops (own check on the base database)
   * - two port registers at +34.4 ps
     - port registers found as the own check finds them
     - worst port register -23.5 ps from the mean; the tree step itself still reports 18 port registers, so its search
       differs from the check's (see Findings)
   * - one spare tile without a group
     - spare groups fill every tile that the grid misses
     - 1,275 spare instances, 1,130 gates in every open tile; ``make check-spares`` passes
   * - hold buffers counted at the top level only
     - counted in every hierarchy
     - 4,768 at the tree: 1,601 on scan-shift endpoints, 330 on macro inputs, 2,837 functional

Flow
----
.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - floorplan
     - fixed outline, starting utilization 51.71%; 24 static nets tied at 168 loads
     - 2 min
   * - global placement
     - 1,275 spare instances (83 grid groups, 30 in clusters, 32 scan flops); chains 8 x 1,236 and 84
     - 10 min
   * - placement and repair
     - placed utilization 52.16%; ``flow/ir.tcl`` at placement 1.27% VDD, 1.31% VSS
     - 3 min
   * - clock tree
     - 237 leaves upsized to ``BUFx16f``, 2 late leaves fed one level higher, 4,768 hold buffers; setup +10.3 ps,
       hold +8.6 ps at placement estimates
     - 9 min
   * - global route
     - no overflow, 26.0% of the derated capacity used; setup repaired from -94.7 ps to +5.1 ps, hold from -11.1 ps
       to +8.0 ps (169 buffers)
     - 13 min 44 s
   * - detailed route
     - 555,379 um of wire; 24,593 markers after the first pass, none after the eighth
     - 2 h 1 min
   * - fill, final report, GDS
     - SPEF of the typical extraction rules
     - 4 min

Sign-off of the base database
-----------------------------
``signoff run signoff/ganga_cce.toml -D variant=base -j 8``: 23 checks passed, 3 failed and 3 open, in 42 minutes
beside other runs.

.. code-block:: text

   OPEN  electrical   slew/*/SS: 24 pins over; worst scan_out_buffer_6/Y 0.3638 ns, u_lookup/_26368_/A 0.3349 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.018503 ns, u_limiter/desc_d7_use_feedback to desc_d8_later_elapsed[17]; 62 of 21806
                      hold/*/FF: -0.000464 ns, u_limiter/scan_candidate_select[0][8] to u_regs/cp_mac_low[28]/SI; 1 of 21728
   FAIL  clocks       slew/*/TT: 75.21 ps (at most 60), u_regs/rate_write_data[17]/CLK; 34 of 9986 pins over
   OPEN  ir           drop/VSS: 2.0624 % (at most 2), 13 mV at u_limiter/g_bank[6].u_bank/u_high; VDD passes
   FAIL  routing      pending/rules/Metal_Spacing/M4: nothing fails under the pending row: remove the row
   FAIL  record       hold_slack_ns differs from the recorded run r06
   PASS  lock, placement, size, structure, design, equiv, grid, parasitics, crossings, corners, lvs, bench, power,
         coverage, gatesim, constrained, exceptions, sdc, macros, drc, mutants, rtl, goals

Own checks on the base database: utilization PASS (52.16% placed, 54.20% final with taps), SLVT PASS (9.89%), spares
PASS, clock_tree FAIL (insertion 354.8 ps against 350; skew 60.4 ps; mean 324.2 ps; port registers within 23.5 ps).

ECO
---
``flow/eco.tcl`` on the base database reads the flow's SDC on the base run's own extraction, so that the port budgets
count from the layout's measured mean arrival: it then read setup -18.503 ps and hold -0.464 ps, sign-off's figures
to the picosecond. It ran three times.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it did
     - Result
   * - 1
     - fed the 48 leaves with a register clock pin after 340 ps at SS from one level higher; gave the 8 leaves with a
       register clock pin over 55 ps of slew at SS a ``BUFx16f`` (seven upsized: five macro clock buffers and two
       gated leaves) or a second one (the leaf of 40 registers split in two); repaired slew, setup (10 ps margin) and
       hold (5 ps), and routed 603 changed nets and 806 crossing nets in a scratch session
     - stopped after 51 minutes of detailed routing, at its last step, on the input net of a leaf that had been fed
       from higher up, which kept one pin and no wires; such nets are now left out
   * - 2
     - the same, with one-pin nets left out: setup -34.4 ps at 90 endpoints after the clock changes, repaired to
       +11.0 ps; hold -19.0 ps, mended by 267 buffers; 1,408 nets routed with 4,959 markers after the first pass and
       none after the eighth (39 minutes at 12 threads), 66 minutes in all
     - worse than the base database. Own check: insertion 399.1 ps, skew 98.7 ps, 81 port registers more than 30 ps
       from the mean. Sign-off (stopped after its timing checks): setup -49.2 ps at 106 endpoints, hold -35.0 ps at
       332 endpoints at FF, 6 slew pins. The raised leaves loaded the trunk nets and made the whole tree later, and the
       ECO timed the changed clock nets without parasitics, so it did not see that before routing
   * - 3
     - the same without moving late leaves: slew 22 buffers on 17 nets; the 8 slow clock leaves as in attempt 1;
       setup -18.5 ps at 87 endpoints repaired to +10.2 ps (24 resized cells, one buffer, one clone, 11 pin swaps);
       hold -3.2 ps mended by 15 buffers; 161 changed nets and 183 crossing nets routed, 1,431 markers after the first
       pass and none at the end (29 minutes of detailed routing at 12 threads), 44 minutes in all
     - better on clock slew, hold and signal slew, but not signed off: its repair timed new and changed nets without
       parasitics (setup still -19.0 ps at sign-off), and 19 nets lost their wires (see below)
   * - 4
     - repair by threshold flavour first (``flow/vt_swap.tcl``, commit d997b0e): an LVT cell and its SLVT twin have
       the same outline and pins, so a swap needs no routing and times exactly on the base extraction. The 456 clock
       tree buffers and inverters to SLVT (latest arrival 354.8 to 304.7 ps, setup -18.5 to -13.7 ps); 12 drivers of
       pins near the slew limit to SLVT; 165 cells on setup paths under 10 ps to SLVT and 9 on hold paths under 5 ps
       back to LVT: setup and hold met on the base extraction. Then, routed: the three slow clock leaves split (two
       gated leaves also ``BUFx12f`` to ``BUFx16f``), three scan-out port drivers ``BUFx2`` to ``BUFx6f``, two
       buffers for load clusters at the slew limit, and 20 hold buffers that the resizer put in against the new,
       not yet extracted clock nets; 55 nets and 71 crossing nets routed in 20 minutes with no router marker. The
       router's checker on the written-back database found 18 markers on 9 nets; routing those nets again three
       times left the same 18. The result extracted and timed again: setup and hold met, latest clock arrival
       300.9 ps, no register clock pin over 55 ps at SS, one pin over the slew limit that no cell change could
       mend (a second round changed nothing). 67 minutes in all
     - lvs failed on 10 wire ends missing from the GDS, and routing and drc on thousands of corner-spacing markers: the
       extraction in the stage's own session had dropped every patch of the wires (see below)
   * - 5
     - the same repairs, with the route check and the extraction on written copies in sessions of their own, and the
       router's two-point stubs with an extension written back as patches (commit acea082). Session 1 left the same
       18 markers; the 9 nets routed again in session 2 left one, a single net's end-of-line keep-out on M6 at a way
       macro's pin. Extracted and timed again: setup and hold met, latest arrival 300.9 ps, no register clock pin
       over 55 ps at SS, no pin over the slew limit. 42 minutes
     - sign-off (``-j 12 --record``, 29 minutes beside attempt 6): 25 checks passed, among them slack, electrical,
       clocks, lvs and drc; failed: parasitics, 21 nets with partial parasitics (``scan_out[5]`` to ``[7]`` and 18
       more), since the extractor drops patches and long router paths written as patches had carried those nets'
       connections; and routing, one corner-spacing marker on M2 at (99.797, 55.755) um between the rerouted
       ``net9479`` and the held ``u_limiter/_13820_``, which the router does not check against held wiring and its
       checker did not report
   * - 6
     - the same, with only stubs no longer than half the layer's width written as patches: those lie inside the
       extension of the wire they continue, and the extractor does not need them
     - Session 1 and 2 as in attempt 5; after extraction one pin read over the slew limit on the stage's own
       measure, which a second round could not mend and sign-off's electrical check passes. 49 minutes beside a
       sign-off run. Sign-off: SIGNOFF OPEN with the routing marker of attempt 5 (below)
   * - 7
     - the same, with the held nets' patches held too (commit 6b83a49). The scratch session copies each held net's
       wires as special wiring through the wire path iterator, which gives segments and vias but no patches (RECT):
       119,784 of the router's own patches, on 46,791 nets, were missing from the held wiring, and the marker of
       attempts 5 and 6 lay between ``net9479``'s new M2 wire and a 23 nm patch of ``u_limiter/_13820_`` beside its
       via. The patches are now read from the session's DEF and held as special boxes
     - A0. Session 1: 55 changed and 71 crossing nets routed with no router marker, and the check of the
       written-back database found none on a signal net (attempts 5 and 6: 18 markers on 9 nets, then a second
       session). Extracted and timed again: setup and hold met, latest clock arrival 301.0 ps, no register clock pin
       over 55 ps at SS; one pin at the slew limit on the stage's measure (``scan_out[7]``, already ``BUFx6f``), which
       sign-off's electrical check passes. 41 minutes beside the clean rebuild's detailed route. Sign-off: SIGNOFF
       OPEN with only the IR ``tool:`` row (below)

Sign-off of A0 (ECO attempt 7)
------------------------------
``signoff run signoff/ganga_cce.toml -D variant=eco -j 8 --record`` (sign-off 1.6d, flow and ECO of commit 6b83a49),
37 minutes beside the clean rebuild's detailed route: SIGNOFF OPEN, 27 checks passed; its figures are in
``runs/signoff.csv``.

.. code-block:: text

   OPEN  ir           drop/VSS: 2.0644 % (at most 2) (tool: row)
   PASS  lock, placement, size, design, structure, grid, equiv, parasitics, electrical, slack, crossings, corners,
         lvs, bench, coverage, macros, constrained, exceptions, clocks, sdc, gatesim, power, routing, drc, mutants,
         rtl, goals
   figures: setup +14.0 ps (func, SS), +108.5 ps (TT); shift +573.1 ps; hold +5.9 ps (FF); clock slew 47.4 ps;
            skew 43.6 ps; port skew 15.8 ps; power 219.4 mW; 0 router and 0 DRC markers; 555,338 um of wire

Own checks on A0 (``make layout-checks scan-shift reset-sim`` with their ``-bad`` targets, on the same database):

.. code-block:: text

   utilization PASS   placed 52.16% (cells and macros), 52.56% with taps; final 53.81%, 54.21% with taps
   slvt PASS          7,833 of 72,863 cells are SLVT, 10.75% (final); 10,035 of 65,433, 15.34% (synthesized)
   spares PASS        1,162 spares without ties (1,130 gates, 32 flops), 113 ties; least 10 gates in an open tile
   clock_tree PASS    clk insertion 301.0 ps at a bank macro (flops 298.4 ps), skew 51.1 ps, mean 277.5 ps;
                      1,530 port registers, worst +15.6 ps from the mean; hclk 105.5 ps, skew 25.0 ps
   ir PASS            flow/ir.tcl: VDD 1.27%, VSS 1.31% (at most 2%)
   scan shift PASS    6_final.v: 8 chains of 1,236 and one of 84 traced and shifted
   reset PASS         four-state reset simulation of the final netlist

Sign-off of the ECO database (attempt 6)
----------------------------------------
``signoff run signoff/ganga_cce.toml -D variant=eco -j 14 --record`` (sign-off 1.6d, flow and ECO of commit 4b7ae86),
27 minutes: SIGNOFF OPEN, 26 checks passed; its figures are in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  routing      rules/Corner_Spacing/M2: 1, net9479 and u_limiter/_13820_ at 99.797 55.755 um (pending row)
   OPEN  ir           drop/VSS: 2.0644 % (at most 2) (tool: row)
   PASS  lock, placement, size, design, structure, bench, grid, crossings, equiv, coverage, macros, electrical,
         parasitics, slack, corners, gatesim, lvs, power, drc, mutants, exceptions, constrained, clocks, sdc, rtl, goals
   figures: setup +14.1 ps (func, SS), +108.5 ps (TT); shift +573.1 ps; hold +5.9 ps (FF); clock slew 47.4 ps;
            skew 43.6 ps; port skew 15.8 ps; power 219.4 mW; 0 DRC markers

``net9479`` was routed again by the ECO; ``u_limiter/_13820_`` was held as fixed wiring during that route, without
its patches, which the held wiring lacked (attempt 7). The router's checker on the written-back database did not
report this marker, which lies off the checker's tile lines. Own checks on attempt 6: utilization PASS (54.21% with
taps), SLVT PASS (10.75%), spares PASS, clock_tree PASS (insertion 300.9 ps at a bank macro, flops 298.3 ps, skew
51.1 ps, mean 277.4 ps, port registers within 16.0 ps), ir PASS (``flow/ir.tcl`` 1.27% VDD, 1.31% VSS), scan shift
PASS, four-state reset PASS; the index loop keeps 197.3 ps of setup slack at SS (``make timing-final``).

Sign-off of the ECO database (attempt 3)
----------------------------------------
``signoff run signoff/ganga_cce.toml -D variant=eco -j 13 --record``: 20 checks passed, 7 failed and 1 open, in 33
minutes beside the test command; its figures are in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  routing      opens: 19 nets; rules: 53 markers (corner spacing M2/M4/M5, end-of-line keep-out M2/M4/M5,
                      end-of-line spacing M4/M5, metal spacing M5) between rerouted and held nets
   FAIL  lvs          opens: the same 19 nets
   FAIL  parasitics   the same 19 nets have no or partial parasitics
   FAIL  drc          rule M4.S.2: 6 markers
   FAIL  slack        setup/func/SS: -0.018968 ns, u_reset_sync/u_sync/u_stage2 to u_lookup/way_valid[743]; 61 endpoints;
                      hold passes in every mode and corner
   FAIL  clocks       slew/*/TT: 64.35 ps at 6 pins (75.21 ps at 34 before)
   FAIL  electrical   slew/*/SS: 6 pins, worst u_lookup/_25984_/A 0.3294 ns (24 pins, 0.3638 ns before)
   OPEN  ir           drop/VSS (tool: row)
   PASS  lock, placement, size, structure, design, equiv, grid, crossings, coverage, macros, bench, corners, gatesim,
         power, mutants, exceptions, constrained, sdc, rtl, goals

The 19 open nets are nets whose pins ``repair_timing`` swapped: the incremental global route removed their wires, and
the stage routed only the nets of new, resized and moved cells. The rule markers show that the router, which reported
none, does not hold its new wires to every rule against the held special wiring (end-of-line and corner spacing among
them), so a route with held nets needs sign-off's routing and drc checks, or a check of its own, before it is trusted.
The own checks on this database: utilization PASS (54.21% final with taps), spares PASS, clock_tree FAIL (insertion
356.9 ps, skew 61.8 ps, port registers within 23.5 ps).

Sign-off of the ECO database (attempt 4)
----------------------------------------
``signoff run signoff/ganga_cce.toml -D variant=eco -j 6 --record`` (sign-off 1.6d), beside the B1 trial and the
fifth ECO attempt: setup and hold met in every mode and corner, no signal pin over the slew limit, clock slew within
60 ps at TT, parasitics complete; slack, electrical and clocks failed only on their pending rows, which had nothing
left to fail. ``lvs`` failed on one item:

.. code-block:: text

   FAIL  lvs          gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 87.774 12.843 um,
                      on M2 at 9.114 14.697 um, on M2 at 204.636 27.585 um, on M2 at 132.816 55.197 um, on M2 at 33.054 56.205 um
                      and 5 more
   FAIL  electrical   pending/slew/*: nothing fails under the pending row
   FAIL  slack        pending/setup/func/SS, pending/hold/*/FF: nothing fails under the pending rows
   FAIL  clocks       pending/slew/*/TT: nothing fails under the pending row
   OPEN  ir           drop/VSS: 2.0644 % (tool: row)

Each missing piece is the last few nanometres of an M2 wire of a written-back net, where the database's DEF reads
``VIA23 ( 87780 * ) ( 87777 * 0 )``: the router had written the 3 nm stub to 87777 as a path of its own,
``NEW M2 ( 87780 12843 ) ( 87777 * 0 )``, and the database joined it to the path that ended at 87780. The database
still extends that path by half a width past 87780 (to 87771), the GDS streamed from the DEF does not. The base
database has no such joined path (none of 184 in the ECO database); the router writes them only into its own
database. The scratch route's write-back now writes such a stub as a patch (``RECT``) at its first point, which
both readers take alike (attempt 5).

The cause of the other failures is the extraction inside the ECO session. Sign-off's ``routing`` found thousands of
markers (Corner_Spacing 737 on M2, 5,877 on M3, 1,604 on M4; Min_Area among them) over the whole die, on nets that
the ECO never touched, and ``drc`` found 279 M2.S.6 and 1,801 M3.S.6 corner-to-corner markers in the GDS. The base
database extracted once and written again, with nothing else changed, gives the same markers at sign-off (``signoff
run --only routing`` on such a copy: 735, 5,913 and 1,629 corner-spacing markers, 23,319 Min_Area on M2), with sign-off's
note that ``extract_parasitics`` drops every patch of the wires. The final report writes its database and DEF before
it extracts, which is why the base and earlier ECO databases were clean. The fifth attempt extracts and checks a
written copy in a session of its own (``flow/extract_copy.tcl``, ``flow/check_route.tcl``, commit acea082). B1's change
script still extracts in its own session and needs the same change before it runs on A0.


Findings
--------
Routing. No marker at the way macros: the channel between the ways of a column removed both. Detailed routing took
2 h 1 min at 10 threads, beside the B1 trials.

ECO stage. Repair by threshold flavour settles most of what the base run left without touching a wire: the clock
tree in SLVT took the latest arrival from 354.8 to 304.7 ps and skew from 60.4 to about 51 ps, and 165 cells to
SLVT closed setup on the base extraction. The clock slews at TT were the leaf nets' wires, not the drivers (in SLVT
the three leaves still read 74.1 ps), so they needed the splits. Two traps in the stage's first tries: swapping a
cell while the incremental global route is open makes it take the cell's nets for changed, and it removed the wires
of 899 nets when it ended, so swaps now run outside it; and the resizer's hold repair, run before the new clock
nets were extracted, put in 20 hold buffers that the extracted result may not have needed.

The router's checker. ``drt::check_drc`` over a window reports false markers, one net's end-of-line, spacing or
width against itself, along lines every 7 global-routing cells (3.99 um) from the die's corner, wherever the window
lies: 563 of 581 markers on the fourth attempt's first route, and 289 of 310 in five windows of the third attempt's
database. Shifting the window by three cells did not move them. The stage leaves out markers within 45 nm of such a
line. Of the 18 left, the same 18 came back after the 9 nets they name were routed again three times; the scratch
session's own check of its DEF found none at those places, which points at the write-back (see the lvs item above).
The checker over the whole die at once took more than 46 GB and was stopped by the system.

Held wiring without patches. The scratch route holds every untouched net by copying its wires into special wiring
through the wire path iterator, which gives a net's segments and vias but not its patches. On A0's base database
119,784 patches on 46,791 nets (the router puts short M2 to M7 rectangles beside vias for minimum area and
end-of-line rules) were therefore not in the held wiring, and the router saw no metal there. The last routing marker
of attempts 5 and 6 was at such a patch. With the patches read from the session's DEF and held as special boxes
(attempt 7), the first session left no marker on a signal net where attempts 4 to 6 left 18 on 9 nets, and sign-off's
routing check passes. The route check (``drt::check_drc`` on the written copy) did not report the attempt-6 marker,
so it is not the same check as sign-off's; sign-off's ``routing`` remains the judge.

Static IR drop. The bank rows centred between a ground and a supply bump row lowered sign-off's ground drop from 2.12%
to 2.06%; VDD reads 1.82%. The worst pins are still on the upper bank row (``runs/ir_vss.png``). ``flow/ir.tcl``, with
the specification's macro powers and the same grid and bumps, reads 1.27% and 1.31%. Sign-off adds the
configuration's ``power.macro_mw`` to the fakeram views' own internal power (``signoff help layout``, section ir), so
its figure counts more macro power than the specification's budget. With three grid and floorplan designs tried, the
row in ``signoff/pending`` now starts with ``tool:``, and ``make check-ir`` runs ``flow/ir.tcl`` on A0 under ``make
own-checks`` and ``make signoff`` against 2% per rail.

Clock tree. The tree step's port-register search found 18 registers where the own check finds 1,530 on the same
search. The step reads the constraints before the tree exists, when the port delays count from the ideal clock; that
is the likely cause, not tested yet. The own check finds every port register within 23.5 ps of the mean, so no port register
needed a move. The late-leaf step moved two leaves at placement estimates, but the routed tree still reached 354.8 ps
at a bank macro and 351.8 ps at flops; the ECO stage moves late leaves on the extracted layout. The clock slew at TT
rose to 75.2 ps at 34 pins, all behind three leaves: two leaves of a gated tree on ``BUFx12f`` over registers spread
across the register block, and one leaf of 40 registers.

Hold buffers at the tree, by endpoint class counted in every hierarchy: 1,601 scan shift, 330 macro inputs, 2,837
functional, 4,768 in all. The macro class is a quarter of run r06's count by the earlier tracing (1,309), which counted
a buffer by the endpoints of its fanout; the two counts are not the same measure.

Slack. The base database missed setup by 18.5 ps at 62 endpoints of the limiter's descriptor stage and hold by 0.5 ps
at one scan input at FF; ``scan_in[5]``, r06's hold miss, now has 3.5 ps. The index loop keeps 195.9 ps of setup slack
at SS (``make timing-final``).

B1 on run r06's database. The change script's route in a scratch session, with every other net held as special wiring
and the nets crossing the reconnected cells opened, routed the 53 changed nets and 63 crossing nets with no marker in
10 passes; the written-back database met every changed path (index loop 241.2 ps at SS, hold at least 17.9 ps at FF).
Its comparison of wires before and after reported 12,756 other nets changed, 408 of them clock nets; read for two
clock nets, their shapes cover the same metal as A0's but as other segments. ``extract_parasitics`` alone on A0's
database changed the encoding of 73,293 nets' wires (``hclk`` from 223 wire codes to 86), so the extractor writes the
wires anew, and the script now reads A0's wires after one extraction as well. The XOR of a B1 GDS is what will show
that no metal moved.

The own checks on the base database
-----------------------------------
.. code-block:: text

   utilization PASS   placed 52.16% (cells and macros), 52.56% with taps; final 53.80%, 54.20% with taps
   slvt PASS          7,204 of 72,838 cells are SLVT, 9.89% (final); 10,035 of 65,433, 15.34% (synthesized)
   spares PASS        1,162 spares without ties (1,130 gates, 32 flops), 113 ties; least 10 gates in an open tile
   clock_tree FAIL    insertion 354.8 ps (at most 350), skew 60.4 ps, mean 324.2 ps; port registers within 23.5 ps
   ir PASS            flow/ir.tcl: VDD 1.27%, VSS 1.31% (at most 2%)
   SCAN SHIFT PASS    6_final.v: 8 chains of 1,236 and one of 84 traced and shifted
   index loop         195.9 ps of setup slack at SS (make timing-final)
