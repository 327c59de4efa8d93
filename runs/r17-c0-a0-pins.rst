C0 rebuilt on A0's pins
=======================
Run r17 rebuilds revision C0 from synthesis with every signal pin at its shape in A0's committed abstract
(``flow/c0_pins.tcl``), through the tree, hold repair, routing and the ECO stage, writes its views and signs it off.
The build folder held release 1.1's A0 build of run r15 and run r16's C0 stages, whose keys the pin change replaced.
C0's stages ran at 4 threads through the tree and hold repair and at 10 from global routing on, so its figures repeat
only at those counts. Commands: ``make c0-cts`` (three times, for the builds below), ``make c0``, ``make views-c0``,
``make views-commit-c0``, ``make own-checks-c0``, ``make abstract-check-c0``, the sign-off runs named below, and
``scripts/power_groups.py``. Release 1.2 was not made in this run.

Tree with A0's pins
-------------------

With A0's pins the placement moved, and run r16's tree script gave a different tree. Each build below started from
the same placement (``3_place_repaired.odb`` of the pin change) and was read on the tree's database with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree script
     - Result
   * - 1
     - run r16's (commit 2d2e56a): one round of late macro gates a stage up
     - 10 gates moved; 10 macro clock pins later than A0 at FF, by up to 12.3 ps (banks 1, 2 and 4); 2,979 hold buffers
       (scan 50, macro 261, functional 2,668), 9,406.9 um2, setup +4.05 ps and hold +11.98 ps; stopped in detailed
       routing
   * - 2
     - as 1, then a moved gate that is still late goes back to its buffer, and each buffer with a late pin is hung on
       the net above its feed where that makes the latest pin earlier
     - 5 pins later than A0, by up to 3.3 ps; 2,919 hold buffers; the own clock check on the tree's database: insertion
       382.8 ps, skew 72.8 ps, port registers up to +43.8 ps from the mean (2 over 30 ps); stopped before routing
   * - 3 (this record)
     - as 2, and a register gate still late behind a shared feed gets a feed of its own
     - 5 pins later than A0, by up to 3.3 ps; 2,907 hold buffers; insertion 369.7 ps, skew 59.7 ps, port registers up
       to +30.7 ps; routed

In build 1, five of the ten moved gates landed on one net, ``clknet_3_4_0_clock_tap_out``, whose driver then carried
12 loads and 61.2 fF at 37 ps of slew at FF. The read gate of bank 2 reached its pins at 191.7 ps against A0's 179.4
ps either way, and the gates left behind ``clock_macro_9`` and ``clock_macro_10`` came up to 12 ps later than before.
Probes on build 1's tree database, with the same script's measure and not committed, settled the rule of build 2:

* ``clkbuf_3_4_0`` as a ``BUFx24``: 12 pins late, by up to 14.0 ps.
* all nine moved bank gates back on their buffers: 16 pins late, by up to 11.6 ps.
* a ``BUFx12f`` of its own beside each of the five gates on that net: up to 15.5 ps.
* the moved gates that were still late back on their buffers: up to 7.7 ps; with ``clock_macro_9`` and
  ``clock_macro_10`` then hung on ``clknet_2_2_0_clock_tap_out``, 5 pins late by up to 3.3 ps, the write pins of
  banks 3, 4 and 6.
* ``clock_macro_7`` (bank 4's writes) then hung on ``clknet_2_1_0_clock_tap_out`` too: bank 4's read pins and the rate
  table came 7.9 ps late, so build 2 keeps a hang only where the pins come earlier; the script reverts this one.

In builds 1 and 2 the control registers (``u_regs/u_control_gate``, 130 flops) came 28 ps after the ungated
registers: the balance loop had moved 15 late gates to one ``BUFx12f`` at their centre, whose wire reached that gate
107.6 ps after its input at SS. ``cut_gain[4]`` and ``scan_d7_set[1]``, on port paths, were then 43.8 and 30.7 ps
from the mean arrival. With a feed of its own for that gate (build 3) the control registers came 4.0 ps before the
ungated mean.

Tree stage
----------

Read on the tree's database after hold repair (``4_cts.odb``), with placement parasitics, by the scripts of run r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - C0, r16
     - C0, r17
     - Bar
   * - hold buffers, scan / macro / functional
     - 1,601 / 330 / 2,837
     - 33 / 226 / 2,456
     - 39 / 257 / 2,611
     -
   * - hold buffers in all
     - 4,768
     - 2,715
     - 2,907
     - 3,300
   * - standard-cell area, every cell but the macros (um2)
     - 9,528.6
     - 9,389.3
     - 9,402.1
     - (9,400 at sign-off)
   * - worst setup and hold slack (ps)
     - +10.3, +8.6
     - +12.0, +12.0
     - +5.5, +12.0
     -
   * - ``clk`` insertion at SS (ps)
     - 354.2
     - 363.8
     - 369.7
     - 350 (judged at sign-off)
   * - ``clk`` skew at SS, flops and macro clock pins (ps)
     - 51.1
     - 51.6
     - 59.7
     - 80
   * - worst port register from the mean (ps)
     - +21.8
     - +25.1
     - +30.7
     - 30 (judged at sign-off)
   * - macro clock mean at FF (ps)
     - 183.1
     - 177.3
     - 176.1
     -
   * - macro clock pins later than A0 at FF
     -
     - 3, by up to 2.0 ps
     - 5, by up to 3.3 ps
     - none

``scripts/hold_causes.tcl`` traces the 1,396 functional chains of this tree: 883 from input ports (``qevt_hdr`` 384,
``desc_data`` 124, ``cnm_rx_data`` 116, ``qevt_data`` 96, ``desc_time`` 64, ``hwdata`` 64, others 35), 361 into macro
pins through logic, 71 with the capture clock more than 12 ps after the launch clock and 81 short paths between
registers. Against run r16 (911, 295, 55 and 115) there are 66 more chains into macros, whose clocks now come earlier
on average, and 16 more skewed ones. The skewed chains gather on five leaves: ``clknet_leaf_118`` (34 chains, capture
7.6 ps after launch on average), ``clknet_leaf_117`` (21, 16.2 ps), ``clknet_leaf_223`` (13, 16.1 ps),
``clknet_leaf_2`` (12, 14.8 ps) and ``clknet_leaf_116`` (9, 17.4 ps), the last the leaf of ``scan_d7_set[1]`` above.

Route and ECO stage
-------------------

Global route: no overflow on any layer (M2 39.5%, M3 35.6% of resources used). Detailed routing took 1 h 57 min at
10 threads (15 h 48 min of CPU, 29.8 GB at its peak), with 25,027, 3,780, 2,882, 86, 6 and 3 markers after its
first six passes and none at the end, as run r16's route and A0's of run r15 on this machine.

The ECO stage started from setup -8.4 ps on 21 endpoints and hold -2.1 ps on one endpoint on the routed, extracted
base database. It moved 431 clock tree cells, 13 slew drivers and 36 setup cells to SLVT and 11 cells to LVT for
hold, split five slow leaves, upsized the ``scan_out[5]`` to ``scan_out[7]`` drivers, put five slew buffers on lookup
and crossbar nets, and routed 70 nets in a scratch session; the check of the written-back database found markers on
4 signal nets, which a second session routed again to none. After round 1, routed and extracted, no setup or hold
endpoint was below 0, and round 2 changed no cell.

Own checks, abstract and macro clocks
-------------------------------------

Own checks on the ECO stage's database (``make own-checks-c0``), each with its bad input rejected: utilization 52.18%
placed and 53.36% final (52.58% and 53.76% with taps), SLVT 11.35% (15.84% synthesized), spare cells 1,130 gates, 32
scan flops and 113 ties with all 32 flops on ``clk`` leaves and chains, clock insertion 323.2 ps and skew 67.9 ps at
SS, port registers within 20.2 ps of the mean, drop at the budget's powers 1.47% (VDD) and 1.06% (VSS), scan chains
of 1,237, 1,236 x 7 and 84 flops shifted through, and the four-state reset simulation of C0's RTL PASS. Against run
r16 the tree is 32.6 ps longer and 29.9 ps more skewed at SS, within the bars.

``make abstract-check`` on the abstract built from this database against ``views/a0/ganga_cce.lef``: PASS, 0
differences in outline, 805 pins with 875 shapes, and 13 OBS layers. C0 now keeps A0's pins; run r16's database had
1,550 pin shapes off.

Macro clock arrival on the extracted databases (``scripts/macro_clock_arrival.tcl`` with ``SPEF``, A0's ECO database
of release 1.1 against C0's): 35 of the 40 pins arrive at FF before A0's (means 151.2 ps against 160.6 ps), but five
come later: bank 4's four pins by 4.3 to 5.4 ps (``rclk`` of ``u_low`` 162.4 ps against 157.0 ps) and the rate
table's by 1.2 ps. At the tree bank 4's write pins were 2.6 and 3.3 ps late and its read pins early; the read gate
hangs straight on ``clknet_3_3_0`` with the bank's write buffer ``clock_macro_7``, whose hang a level higher the tree
script rejected since it made bank 4's reads and the rate table 7.9 ps late. Run r16's database, with other pins, had
all 40 pins at least 3.0 ps early. The specification's rule that no macro clock comes later than A0's is therefore
not met on this database for five pins; a fix needs a further rebuild of C0 from the tree.

Sign-off
--------

``signoff run signoff/ganga_cce_c0.toml -D variant=eco -j 10 --record --out build/signoff-c0`` (sign-off 1.6d) at
commit 9000890 ended SIGNOFF PASS with 29 checks passed (``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``
not applicable), in 25 minutes. ``rebuilt`` compared the views in ``views/c0``, written by ``make views-commit-c0``
from this database, with the ones built, 4 of 4. ``--record`` rewrote C0's rows of ``runs/signoff.csv``. ``signoff run signoff/ganga_cce_c0.toml -D variant=eco -j 10
--release --out build/signoff-release-c0`` on the same database, after that, ended SIGNOFF PASS with 30 checks passed;
``record`` compared 21 figures with ``runs/signoff.csv``, 21 of 21.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run r14)
     - C0, r16
     - C0, r17
     - Limit
   * - setup at SS, function
     - +14.0 ps
     - +10.6 ps
     - +18.9 ps
     - 0
   * - hold at FF, function
     - +5.9 ps
     - +5.5 ps
     - +5.5 ps
     - 0
   * - setup at SS, shift
     - +573.1 ps
     - +660.6 ps
     - +634.9 ps
     - 0
   * - power at SS on the workload
     - 156.4 mW
     - 45.7 mW
     - 45.8 mW (macros 22.0 mW)
     - 100 mW
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 9,428.7 um2
     - 9,269.8 um2
     - 9,286.9 um2
     - 9,400 um2
   * - synthesized cells
     - 65,433
     - 65,339
     - 65,339
     - 150,000
   * - wire length
     - 555,337 um
     - 542,076 um
     - 550,170 um
     -
   * - clock slew at TT
     - 47.4 ps
     - 47.0 ps
     - 49.7 ps
     - 60 ps
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 93.3%, 95.0% (28 of 30, 19 of 20)
     - 26, 14
   * - index loop, setup at SS (``flow/report_timing.tcl``)
     - 197.3 ps
     - 272.1 ps
     - 190.8 ps
     - 60 ps
   * - worst macro gate enable, setup at SS
     -
     - +43.8 ps (bank 5 read gate)
     - +32.8 ps (bank 4 read gate)
     -

The gate enable figure comes from a script run by hand on the extracted database (``find_timing_paths`` to each
``ICGx8DC`` ``ENA`` pin), which is not committed; the bank read enables stay the latest, with 32.8 ps to spare.

Power by group
--------------

Sign-off's power check of A0 (run r15's ``--only power`` run on release 1.1's database) and of C0 (this run), grouped
by ``scripts/power_groups.py`` with the rates of ``make c0-clock-count``:

Reads and writes are per cycle of the workload's window; clock edges are each macro's rising edges on all its clock pins per cycle of the whole run of 11871 cycles, which sign-off's power averages.

.. list-table::
   :header-rows: 1

   * - Group
     - A0 (mW)
     - C0 (mW)
     - reads per cycle
     - writes per cycle
     - clock edges per cycle, whole run
   * - limiter banks
     - 105.4
     - 13.1
     - 0.248
     - 0.122
     - 0.212
   * - flow table ways
     - 13.4
     - 5.0
     - 0.975
     - 0.005
     - 0.349
   * - rate table
     - 3.4
     - 1.3
     - 0.974
     - 0.000
     - 0.366
   * - queue state
     - 6.6
     - 2.4
     - 1.000
     - 1.000
     - 0.691
   * - staging ring
     - 3.4
     - 0.2
     - 0.026
     - 0.026
     - 0.018
   * - clock tree and gates
     - 7.4
     - 7.1
     -
     -
     -
   * - registers
     - 12.2
     - 12.1
     -
     -
     -
   * - logic
     - 4.7
     - 4.6
     -
     -
     -
   * - total
     - 156.4
     - 45.8
     -
     -
     -

In A0 every macro clock pin runs every cycle: 2 edges per cycle for a bank half or the queue state, 1 for the others.
Each group's C0 power follows its edges over the whole run, which the window's rates do not show: the queue state,
open in every cycle of the window, runs 0.691 edges per cycle over the run and falls from 6.6 to 2.4 mW.

What is open
------------

* Five macro clock pins later than A0's at FF on the extracted databases (above).
* ``flow/c0_cts.tcl`` builds its own feed the way it builds a delay buffer, in lines of the same shape, and repeats
  A0's ``flow/cts.tcl`` there; changing it changes C0's tree key, so it was left.
* The layout picture found 503 of 504 clock nets routed; sign-off's routing check found no open.
* Release 1.2 was not made (see the README).
