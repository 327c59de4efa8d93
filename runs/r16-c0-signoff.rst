C0 routed and signed off: macro gates a stage up where later than A0
=====================================================================
Run r16 builds revision C0 from run r15's placement through a tree whose late macro gates move a stage up, then
routes it, runs the ECO stage, writes its views and signs it off. The build folder held run r15's C0 stages through
placement repair, whose keys did not change, and A0's release 1.1 build. C0's stages ran at 4 threads through the tree
and hold repair and at 10 from global routing on (``C0_CORES`` and ``C0_ROUTE_CORES`` in ``mk/c0_flow.mk``), so its
figures repeat only at those counts. Commands: ``make c0-macro-reference``, ``make c0``, ``make views-c0``,
``make own-checks-c0``, ``make abstract-check-c0``, ``make signoff-c0`` and ``make release-c0``. Release 1.2 was not
made in this run.

Macro clock arrival, trials
---------------------------

The specification wants every macro clock to arrive no later than in A0 at FF. In run r15's trial 4, 10 of the 40 pins
came later, by up to 6.5 ps. The bank read gates were the cause: each drives the read pins of both halves, and that wire
made them 10 to 13 ps later than the write pins behind the same shared ``BUFx12f``. Each trial below started from run
r15's placement and was read on placement parasitics. The A0 arrivals are those of ``scripts/macro_clock_arrival.tcl``
on A0's tree database (``flow/c0_macro_clock_a0.txt``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from trial 4
     - Result
   * - 5
     - read gates on a ``BUFx12f`` of their own, fed two levels above the leaf's feed
     - read pins 168 to 175 ps, but the eight buffers on level-2 nets made the registers' mean 345.7 ps (335.3 in trial
       4) and 8 gates later than A0, by up to 9.7 ps; stopped at the tree
   * - 6
     - read gates on a ``BUFx12f`` of their own, fed one level above the leaf's feed
     - 7 gates later than A0, by up to 4.9 ps; stopped at the tree
   * - 7
     - read gates straight on the feed one level above the leaf's, with no buffer
     - the staging ring and 3 bank write pins later than A0, by up to 5.5 ps; 3,127 hold buffers (4 threads)
   * - 8
     - as trial 7, and every gate alone in its group straight on that feed too
     - 3 write pins later, by up to 1.6 ps; 3,329 hold buffers (repair at 10 threads), over the budget of 3,300, since
       the rate table's gate, which was already early, moved as well
   * - 9
     - each gate with a pin later than A0's moves from its shared buffer to the net that fed that buffer, for up to
       three rounds
     - rounds 2 and 3 moved six bank write gates, so the nine gates of banks 1 to 3 hung on one net, and 4 read pins
       came up to 4.5 ps later than A0's; stopped at the tree
   * - 10 (this record)
     - as trial 9, one round
     - 7 gates moved (read gates of banks 1, 2, 3, 5, 6 and 7, and the staging ring); 3 write pins of banks 2 and 3
       later than A0, by 0.6, 1.2 and 2.0 ps; 2,715 hold buffers

Trial 10 is in ``flow/c0_cts.tcl``. Moving a gate puts its 6.2 fF on the feed net above, which slows the gates left
behind the buffer; in trial 10 that made the write pins of banks 2 and 3 later than A0 by up to 2.0 ps on placement
parasitics. A bank's two halves, and the feed they share with banks 1 to 3, leave no further stage to take out
without loading that net more (trial 9).

Tree stage
----------

Read on the tree's database after hold repair (``4_cts.odb``), with placement parasitics, by the scripts that run r15
used.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - C0, r15 trial 4
     - C0, r16
     - Bar
   * - hold buffers, scan / macro / functional
     - 1,601 / 330 / 2,837
     - 33 / 280 / 2,603
     - 33 / 226 / 2,456
     -
   * - hold buffers in all
     - 4,768
     - 2,916
     - 2,715
     - 3,300
   * - standard-cell area, every cell but the macros (um2)
     - 9,528.6
     - 9,404.9
     - 9,389.3
     - (9,400 at sign-off)
   * - worst setup and hold slack (ps)
     - +10.3, +8.6
     - +10.2, +11.6
     - +12.0, +12.0
     -
   * - ``clk`` insertion at SS (ps)
     - 354.2
     - 362.5
     - 363.8
     - 350 (judged at sign-off)
   * - ``clk`` skew at SS, flops and macro clock pins (ps)
     - 51.1
     - 49.6
     - 51.6
     - 80
   * - worst port register from the mean (ps)
     - +21.8
     - +27.0
     - +25.1
     - 30
   * - macro clock mean at FF (ps)
     - 183.1
     - 178.5
     - 177.3
     -
   * - macro clock pins later than A0 at FF
     - 
     - 10, by up to 6.5 ps
     - 3, by up to 2.0 ps
     - none

``scripts/hold_causes.tcl`` traces the 1,376 functional chains of run r16's tree: 911 from input ports (``qevt_hdr``
384, ``desc_data`` 124, ``cnm_rx_data`` 116, ``qevt_data`` 96, ``hwdata`` 90, ``desc_time`` 64, others 37), 295 into
macro pins through logic, 55 with the capture clock more than 12 ps after the launch clock and 115 short paths between
registers. Against trial 4 (910, 332, 2 and 102) there are 37 fewer chains into macros and 53 more skewed ones, which
came to two leaves: ``clknet_leaf_127`` (47 chains, capture 12.8 ps after launch on average) and ``clknet_leaf_118``
(33, 5.8 ps).

Global route: no overflow on any layer, setup +5.8 ps against its 5 ps margin and hold +8.0 ps after its repair.

Route, ECO and final database
-----------------------------

Detailed routing took 1 h 56 min at 10 threads (15 h 46 min of CPU, 29.7 GB at its peak), with 24,301, 3,836,
2,661, 81, 11 and 11 markers after its first six passes and none at the end. A0's detailed route of run r15, on the
same machine, in the same build folder and at the same 10 threads, took 2 h 07 min (15 h 53 min of CPU, 30.6 GB at its
peak) with 24,593 markers after its first pass against C0's 24,301, so C0's route costs what A0's costs. An earlier
edition of this record compared C0's total with the 46 min and 5 h 44 min of CPU of A0's second pass alone and called
C0's route 2.7 times A0's; that comparison was wrong. Run r14's 38 min for A0's route came from the machine
that ran r14.

The ECO stage started from setup -13.3 ps on 38 endpoints and no hold miss on the routed, extracted base database. It
moved 430 clock tree cells to SLVT, 10 slew drivers and 53 setup cells, split one slow leaf of 40 sinks, upsized the
``scan_out[6]`` and ``scan_out[7]`` drivers, put two slew buffers on crossbar nets and routed 11 nets in a scratch
session; the check of the written-back database found one marker on two signal nets, which a second session routed
again to none. Round 2 changed no cell.

Sign-off
--------

``signoff run signoff/ganga_cce_c0.toml -D variant=eco -j 10 --record`` (sign-off 1.6d, ``make signoff-c0``) ended
SIGNOFF PASS with 29 checks passed (``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not applicable), in
25 minutes. ``rebuilt`` compared the views in ``views/c0``, written by ``make views-commit-c0`` from this run's
database, with the ones built, 4 of 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run r14)
     - C0 (this run)
     - Limit
   * - setup at SS, function
     - +14.0 ps
     - +10.6 ps
     - 0
   * - hold at FF, function
     - +5.9 ps
     - +5.5 ps
     - 0
   * - setup at SS, shift
     - +573.1 ps
     - +660.6 ps
     - 0
   * - power at SS on the workload
     - 156.4 mW
     - 45.7 mW
     - 100 mW
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 9,428.7 um2
     - 9,269.8 um2
     - 9,400 um2
   * - synthesized cells
     - 65,433
     - 65,339
     - 150,000
   * - wire length
     - 555,337 um
     - 542,076 um
     -
   * - clock slew at TT
     - 47.4 ps
     - 47.0 ps
     - 60 ps
   * - coverage, lines and branches
     - 99.49%, 98.85%
     - 99.49%, 98.87%
     - 90%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26, 14
   * - index loop, setup at SS (``flow/report_timing.tcl``)
     - 197.3 ps
     - 272.1 ps
     - 60 ps
   * - worst macro gate enable, setup at SS
     -
     - +43.8 ps (bank 5 read gate)
     -

Own checks on the same database (``make own-checks-c0``), each with its bad input rejected: utilization 52.59% placed
and 53.70% final with taps, SLVT 11.40% (15.84% synthesized), spare cells 1,130 gates, 32 scan flops and 113 ties with
all 32 flops on ``clk`` leaves and chains, clock insertion 290.6 ps and skew 38.0 ps at SS, port registers within
22.2 ps of the mean, drop at the budget's powers 1.07% (VDD) and 1.04% (VSS), scan chains of 1,237, 1,236 x 7 and 84
flops shifted through, and the four-state reset simulation of C0's RTL PASS.

Macro clock arrival on the extracted databases (``scripts/macro_clock_arrival.tcl`` with ``SPEF``, A0's ECO database of
release 1.1 against C0's): every one of C0's 40 macro clock pins arrives at FF at least 3.0 ps before A0's (means 150.2
ps against 160.6 ps). The three write pins that came later on placement parasitics are not later here.

The abstract check fails
------------------------

``make abstract-check-c0`` compares C0's abstract with A0's committed one and FAILS with 1,550 differences: outline,
pin names, directions, layers and OBS layers agree, but the pin shapes do not. A0's pin script (``flow/pins.tcl``) sets
each port group's edge and span and leaves the order within it to the pin placer, which follows the netlist, so C0's
pins came to other places on the same edges (``cnm_rx_data[0]`` at x 103.872 against A0's 108.0). C0 therefore does not
keep A0's pins, which the specification asks for, and this database cannot replace A0 at the chip's top.

``flow/c0_pins.tcl``, in ``flow/c0_config.mk`` as the hook before pin placement, places every signal pin at its shape
in ``views/a0/ganga_cce.lef`` before the placer runs. On run r15's ``3_1_place_gp_skip_io.odb`` it placed all 803
signal pins, the placer had none left, and the abstract written from that database compared with A0's at 0 differences.
It changes C0's placement key, so C0 rebuilds from synthesis. That rebuild, its route and sign-off, and the views of it,
are not part of this run; the views in ``views/c0`` and the figures above are of this run's database, whose pins differ
from A0's.

Power by group
--------------

Sign-off's power check of A0 (run r15's ``--only power`` run on release 1.1's database) and of C0 (this run), grouped by
``scripts/power_groups.py``, with the access rates of ``make c0-clock-count`` on the bench's workload:

.. list-table::
   :header-rows: 1

   * - Group
     - A0 (mW)
     - C0 (mW)
     - reads per cycle
     - writes per cycle
   * - limiter banks
     - 105.4
     - 13.1
     - 0.248
     - 0.122
   * - flow table ways
     - 13.4
     - 5.0
     - 0.975
     - 0.005
   * - rate table
     - 3.4
     - 1.3
     - 0.974
     - 0.000
   * - queue state
     - 6.6
     - 2.4
     - 1.000
     - 1.000
   * - staging ring
     - 3.4
     - 0.2
     - 0.026
     - 0.026
   * - clock tree and gates
     - 7.4
     - 7.1
     -
     -
   * - registers
     - 12.2
     - 12.1
     -
     -
   * - logic
     - 4.7
     - 4.5
     -
     -
   * - total
     - 156.4
     - 45.7
     -
     -

The five macro groups come to 22.0 mW in C0 against 132.2 mW in A0. The groups do not all follow the clock-count rates: the queue state's
two pins are gated open in every cycle of the count's workload, yet its power fell from 6.6 to 2.4 mW, and the ways'
from 13.4 to 5.0 mW at 0.975 accesses per cycle. Sign-off computes power on its own activity run, whose accesses were
not compared with the count's in this run.

Traced after this run, from this run's ``activity/activity.tcl`` and ``activity/run.log``: the count's rates are per
cycle of the workload's 4,096-cycle window, while sign-off's activity run covers the whole run from power-on, 11,902
cycles of ``clk`` (9,926.7 ns). It gives the queue state's ``rclk`` and ``wclk`` 0.344 rising edges per cycle and the
staging ring's ``clk`` 0.0178, which are the count's 4,100 and 212 edges over the whole run: C0's gates stay closed
before and after the window, where A0's macro clocks run in every cycle. The clock-count report now has a second group
table over the whole run, and ``scripts/power_groups.py`` prints its edges per cycle beside the power.

Release bars
------------

``signoff run signoff/ganga_cce_c0.toml -D variant=eco -j 10 --release`` on the same database ended SIGNOFF PASS with 30
checks passed; ``record`` compared the 21 figures of the ``--record`` run with ``runs/signoff.csv``. The bars pass on a
database whose pins are not A0's, so this is not a release of C0.

What is open
------------

* C0's pins differ from A0's (above). C0 is to be rebuilt with ``flow/c0_pins.tcl``, routed, signed off with
  ``--record`` and ``--release``, and its views committed again; the abstract check must then pass.
* A detailed route of A0 or C0 takes about 2 h at 10 threads on this machine, so release 1.2, which routes both in
  turn, takes about 6 h here.
* Release 1.2 was not made.
