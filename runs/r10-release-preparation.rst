Drop budget, B1's landings and the frozen exceptions on run r09's databases
==========================================================================
Run r10 tried the changes of release 1.0 on run r09's A0 (the ECO stage's database) and on B1's build b1-4, in the
build folder of run r09, before the release run (run r11) built both revisions again from an empty one.

Drop with the macros' own power
-------------------------------
The locked limits no longer add a macro power on top of each macro view's own, and the project's configurations no
longer add 3 mW to ``fakeregfile_64x64``. ``signoff run signoff/ganga_cce.toml -D variant=eco --only power,ir -j 4`` on
r09's A0 (sign-off 1.6d):

.. code-block:: text

   PASS  power        4 of 4 items passed, 402 s
   PASS  ir           2 of 2 items passed, 792 s
         drop/VSS: 1.4287 % (at most 2), 9 mV at u_limiter/g_bank[6].u_bank/u_high/g_64x64.u_macro (141.268, 109.92)
         drop/VDD: 1.2608 % (at most 2), 7.94 mV at u_limiter/g_bank[1].u_bank/u_high/g_64x64.u_macro (120.484, 29.952)
         note: nothing fails under the pending row ganga_cce:ir:drop/VSS in signoff 1.6d: remove the row if its fault is mended
   figures: power_mw=156.4 (macro_power_mw 132.1)

Before, with 3 mW added to every register file and 2 mW to every single-port macro, sign-off read 219.4 mW and 2.0644%
on ``VSS``. Each macro master's lowest instance power at the workload (``power/instances.tsv``) lies above the
budget's figure, so the drop with the views' power bounds the drop at the budget's:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
     - Lowest instance power
     - Budget
   * - ``fakeregfile_64x64`` (1R1W)
     - 16
     - 6.585 mW
     - 3 mW
   * - ``fakeregfile_128x64`` (1R1W)
     - 1
     - 6.582 mW
     - 3 mW
   * - ``fakeram7_256x34`` (single port)
     - 4
     - 3.355 mW
     - 2 mW
   * - ``fakeram7_256x32`` (single port)
     - 1
     - 3.359 mW
     - 2 mW
   * - ``fakeram7_64x256`` (single port)
     - 1
     - 3.356 mW
     - 2 mW

Both ``ir`` rows left ``signoff/pending``.

B1's landings moved into their pins
-----------------------------------
``flow/b1_landings.tcl`` is a stage of ``flow/b1.tcl`` after the route and before A0's unused landings are kept as
patches. Run by hand on b1-4's database (the change script's state before it taken from run r09's A0), at 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - round 1: new landings past their pins
     - 27
   * - moved along their M2 track into the pin
     - 26 on 25 nets; ``u_limiter/_11169_`` (``AOI221x1`` output) has no place in its pin on its track
   * - router's checker on a written copy
     - 8 markers on 3 moved nets (``u_limiter/u_crossbar/_1732_``, ``b1_cut_below_32``, ``b1_status_clear``),
       whose old wires were written back; then 0 markers on the 22 kept moves
   * - scratch route of the 4 nets left, their 4 pin ends closed by M1 obstructions
     - 0 markers from the router and from the check of the written-back database
   * - round 2
     - 1 new landing past its pin (``u_limiter/u_crossbar/_1732_``, at another bar's end), moved, 0 markers
   * - left
     - 0

That run lost the M1 patches of the 4 rerouted nets, since b1-4 had them before the stage ran, so its drawing was not
XORed. In the change script the stage runs before the patches are written.

Frozen exceptions
-----------------
The frozen check's failure names nets, and ``[frozen].except`` takes them as it prints them (``cp_mac[15]``, brackets
without escapes). Two runs of ``--only frozen`` on b1-4 against r09's A0:

* all 100 nets whose wires B1 changed, listed: FAIL, "10 frozen.except names that match no change"
  (``spare_flop_28_scan``, ``u_limiter/_03519_``, ``u_limiter/feedback_d6_cut[2]`` and others), 90 changes allowed;
* the 89 nets that hold an M1 shape that A0 lacks at its place, or lack one that A0 had: FAIL, "1 changes:
  net10457 (patch new at 132.804 91.06)", where A0 had a VIA12 and B1 keeps the same M1 rectangle as a patch.

The check thus counts an M1 item, a via on M1 at its point or a patch, that A0 did not have at that place, whatever
net held it there. ``flow/b1.tcl`` now writes exactly those nets to ``b1_m1_nets.txt``; on b1-4 that rule gives 90 nets,
the 89 and ``net10457``. ``make b1-except`` writes them into ``signoff/ganga_cce_b1.toml``, and ``make b1-except-check``
compares.

ECO stage with bracketed marker nets
------------------------------------
``make eco`` on r09's base database with the scratch route's lookup mended (commit fa955cb's files), 10 threads, 42
minutes beside the other runs of this record:

.. code-block:: text

   eco: scratch session 1: 0 markers from the router, 1 from the check of the written-back database, naming 1 signal nets
   eco: routing 1 nets in scratch session 2
   eco: scratch session 2: 0 markers from the router, 0 from the check of the written-back database
   eco: round 1, detailed route left 0 markers
   eco: round 1 routed and extracted: setup 0 endpoints below 0, hold 0 endpoints below 0, latest clock arrival 301.0 ps at SS

Before the fix, session 1's marker (``u_limiter/bank_read_data\[102\]``) named a net that the lookup did not find, and
the stage ended after it. Against r09's A0, the final DEF differs in that net's wiring alone; components, and every
other net, are unchanged. Sign-off did not run on this database; run r11 judges the same stage from an empty build
folder.

B1 with the landing stage
-------------------------
``make b1`` of commit be06a2d on the ECO stage's database above, 10 threads, 81 minutes beside run r11's A0 flow:

.. code-block:: text

   b1: scratch session 1: 12 markers from the router, 12 from the check of the written-back database, naming 4 signal nets
   b1: scratch session 2: 0 markers from the router, 0 from the check of the written-back database
   b1_landing: round 1: 27 new landings reach past their pins
   b1_landing: the checker found 8 markers, on 3 of the 25 moved nets: u_limiter/u_crossbar/_1732_ b1_cut_below_32 b1_status_clear
   b1_landing: the checker found 0 markers, on 0 of the 22 moved nets
   b1_landing: 4 nets routed again with 4 pin ends closed: b1_cut_below_32 b1_status_clear u_limiter/_11169_ u_limiter/u_crossbar/_1732_
   b1_landing: round 2: 1 new landings reach past their pins
   b1_landing: 0 new landings still reach past their pins: none
   b1: 379 of A0's M1 landings no longer used, each kept as an M1 patch on 81 nets
   b1: 400 new M1 landings, 0 of them reaching past their pins: none
   b1: the router changed the wires of 47 nets that B1 did not change, 0 of them clock nets
   b1: 90 nets differ from A0 in their M1 items, written to b1_m1_nets.txt
   b1: index loop                                         199.2 ps        19.5 ps

The session that opens the nets with bracketed names (``cp_mac\[15\]``, ``cp_mac\[21\]``) now follows the first
directly, so the route took two sessions where b1-4 took four. The 90 nets are those of b1-4.

* ``signoff run signoff/ganga_cce_b1.toml -D a0=eco --only frozen`` with those 90 nets as exceptions (commit 81f258c's
  configuration): PASS, 13 of 13 items, "frozen.except allows 90 changes".
* ``make xor``: XOR PASS, "devices, contacts, M1 and markers are identical"; differing shapes M2 1,624, V1 712, V2
  2,787, M3 1,792, V3 1,037, M4 573, V4 182, M5 136, V5 92, M6 52, V6 14, M7 7, none above.

The whole sign-off run of B1 was left to run r11.
