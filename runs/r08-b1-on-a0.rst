B1 on A0: the change script, its sign-off and the XOR
=====================================================
Run r08 applied the B1 change script (``flow/b1.tcl``) to A0, the database of run r07's seventh ECO attempt, and
judged the result with sign-off (``signoff/ganga_cce_b1.toml``) and the project's XOR (``scripts/xor_gds.py``). Each
build ran by hand on copies of A0's database, SPEF and SDC, at the thread count given, with the commands that ``make
b1`` runs; the flow's final report and GDS step then finished the variant ``b1``. B1 is not signed off: the change
adds and removes M1 where it lands its vias.

Builds
------
.. list-table::
   :header-rows: 1

   * - Build
     - Script (commit)
     - What it did
     - Result
   * - trial
     - 6b83a49, on ECO attempt 6's database, 4 threads
     - took the 8 gates of the cut limit and the 12 gates and spare flop of the flag from the nearest free spares;
       routed 52 changed nets and 49 nets whose M1 or M2 wires crossed a reconnected spare in a scratch session with
       every other net held as fixed wiring, patches included; a second session for the 2 nets that the route check
       named
     - every changed path met at SS and FF with no hold buffer (index loop 199.2 ps at SS). The router had changed
       the wires of 4 clock nets among the crossing nets, against the frozen clock tree: clock nets are now held in
       every session and the script stops if a clock net's wires change (commit df1b9fd)
   * - b1-1
     - df1b9fd, on A0, 4 threads, 60 minutes
     - the same gates and spares (F1 is ``spare_flop_30``), 52 changed and 45 crossing nets in session 1, 2 nets in
       session 2, no clock net changed
     - routed with no marker; changed paths met (table below). Sign-off: SIGNOFF FAIL on ``frozen`` (layer M1),
       ``ir`` (no B1 row in ``signoff/pending`` yet) and ``record`` (no row yet); XOR FAIL on M1, 149 shapes
   * - b1-2
     - working copy after df1b9fd, 8 threads
     - crossing nets no longer routed again; M1 obstructions in the 12 nm strips around every M1 pin of the nets to
       route, so that the router lands its VIA12s inside the pins
     - the router's markers fell from 541 after its first pass to 65 and stayed there for four passes; stopped by
       hand after its fifth pass to free memory for the next build. Its markers were not read
   * - b1-3
     - 05213ee, 8 threads
     - as b1-2, with A0's own landings on each pin left open to the router (8,966 obstructions beside 383 pins, 388
       A0 landings left open), and every A0 landing that the new route does not repeat to be kept as an M1 patch of
       the net that now owns the pin
     - session 1 ended after its tenth pass with 114 router markers: 45 shorts, each between a VIA12 landing and the
       obstructions beyond a pin's end (18 x 11 nm, on spare inputs of the tie nets, ``b1_cut_below_32`` and others),
       60 end-of-line keep-outs and 9 spacings; the route check named 19 nets. Session 2 could not start, since the
       hook file had been taken out of the working copy while the build ran. The router found no access inside
       those pins, so the obstructions cannot hold it; the script went back to b1-1's (commit 62b2e14)

Changed paths of b1-1
---------------------
Measured by the change script on the B1 routing's own extraction (copy extracted in a session of its own):

.. code-block:: text

   path                                            setup at SS     hold at FF
   index loop                                         199.5 ps        19.6 ps
   feedback_d6_cut to feedback_d7_cut                 515.2 ps        52.9 ps
   command register to the flag                       315.2 ps        86.5 ps
   stage_drop_pulse to the flag                       566.7 ps        54.4 ps
   rst_n_sync to the flag                             423.6 ps       144.2 ps
   flag to itself                                     521.9 ps       103.6 ps
   command register to response_read_data[2]          127.7 ps        58.2 ps
   flag to response_read_data[2]                      530.9 ps        61.9 ps

Sign-off of b1-1
----------------
``signoff run signoff/ganga_cce_b1.toml -D a0=eco -j 4 --out build/signoff-b1`` (sign-off 1.6d), 59 minutes beside
other runs: SIGNOFF FAIL, 27 checks passed.

.. code-block:: text

   FAIL  frozen       layer/M1: 89 changes: b1_address_5_4_clear (VIA12 new at 173.421 25.425),
                      b1_address_low_clear (VIA12 new at 168.345 10.953), ... and 84 more
   FAIL  ir           drop/VSS: 2.0644 % (at most 2), as A0
   ERROR record       runs/signoff.csv has no row for ganga_cce_b1
   PASS  lock, placement, size, structure, design, crossings, lvs, parasitics, electrical, slack, corners, grid,
         power, exceptions, clocks, constrained, sdc, bench, routing, coverage, equiv, macros, gatesim, rtl, drc,
         mutants, goals
   figures: setup +14.3 ps, hold +5.9 ps; 65,307 cells synthesized from the patched RTL; power 219.4 mW

With the two rows of ``signoff/pending`` for B1 (``ir``, the ``tool:`` row as A0's, and ``frozen`` on M1, a plain
row), a second whole run, ``signoff run signoff/ganga_cce_b1.toml -D a0=eco -j 6 --record --out build/signoff-b1``
(37 minutes), ended SIGNOFF OPEN with the same 27 checks passed and open ``frozen`` and ``ir``; its figures are
B1's rows of ``runs/signoff.csv``. B1 is not signed off: its ``frozen`` row is new against A0's list.

Mutants: 26 of 30 caught, 19 of 20 in control. The survivors are three that A0's run also left (the clock inverted at
a counter's gate, an address bit of the lookup's pending-allocation table, ``rst_n_sync`` stuck at 1 in the command
path) and one that A0's draw did not take: bit 29 of ``time_step`` inverted in ``32'h4000_0000 - time_step`` of the
limiter, which the bench does not reach with so large a timer step. No test was added for it.

``equiv`` proves the B1 netlist equal to the synthesized patched RTL, and ``rtl`` to the patched RTL; the patched
testbench passes (``bench``); the other 11 items of ``frozen`` pass: placement, base layers, clock tree, pins, pin
order, outline and the layers V0, V7, M8, V8 and M9; no cell was added, removed, moved or resized (goals).

XOR of b1-1 against A0
----------------------
``scripts/xor_gds.py`` on A0's and b1-1's GDS, 109 layers in 625 seconds at 4 threads: XOR FAIL on M1 drawing
(19/0), 149 differing shapes. No device or contact layer differs. M2 differs in 1,467 shapes, V1 in 550, V2 in 2,681.

Every M1 difference is a VIA12 landing, 18 nm wide and 22 nm tall, that reaches past the end of its pin's vertical
bar by up to 11 nm, or past a horizontal bar 18 nm tall by 2 nm. 75 pieces are in A0 only and 74 in B1 only; in most
places a landing moved from one end of a pin to the other. They lie on every net that the script routed again:
the spare groups' tie nets, which lose the reconnected inputs and are routed again whole, the crossing nets, and the
changed nets' unchanged pins. The router chooses a pin's access point afresh for every net that it routes, and takes
the ends of pins as readily as their middles. By the net of the VIA12 under each piece (A0's DEF for the removed, B1's
for the added):

.. code-block:: text

                 new B1 nets   spare tie nets   other nets routed again
   added (B1)         12             18                  44
   removed (A0)        0             25                  50

So most of the change comes from routing existing nets again, not from the new connections: a route that kept the
tie nets' and crossing nets' wires, and every landing of an unchanged pin, would leave the 12 pieces of the new nets
and those of the changed nets' new pins.

Findings
--------
The frozen check and M1. Sign-off's ``frozen`` counts each via with its bottom on M1 as a change of M1, per net. A
metal-only change that reconnects a cell pin on M1 must add or move a VIA12 on some net, since every pin of the kit's
cells is on M1, so this item cannot pass for any such change, while the requirements let vias differ and keep only
the M1 drawing. The XOR compares the M1 drawing itself. Where the XOR shows M1 unchanged, the ``frozen`` item is a
case for a ``tool:`` row; b1-1's XOR shows M1 changed, so the item fails on its merits.

Memory. The clean rebuild of A0 (a new clone of commit dc670e3, ``make final`` at 10 threads) was killed by the
system after 1 h 50 min of detailed routing, at 27 GB, when b1-1's XOR and a second reading of both GDS files ran
beside it. Its stages up to global routing had the same keys as run r07's, and its first three routing passes the
same marker counts (24,593, 4,052 and 2,992); it was not restarted.
