C0 through the clock tree: gates, chains leaf by leaf, hold by class
=====================================================================
Run r15 builds revision C0 from its sources through the clock tree and its repair, and reads the tree's database
against A0's, which the same session rebuilt into an empty build folder at commit c93e04d, with A0's stage keys unchanged.
C0's flow ran at 4 threads beside A0's at 10, so its figures repeat only at 4. Routing, sign-off and the views of C0
were not reached in this run. Commands: ``make c0-cts NUM_CORES=4``, ``make a0``, and the scripts named below on each
revision's ``4_cts.odb``.

Function and tests
------------------

B1's locked testbench passes unchanged on C0's RTL (``make c0-bench``, all 16 items), with B1's figures: latency 12,
975.34 descriptors and 24.66 allowed stalls per thousand cycles, 1,000 events. ``make c0-clock-count`` counts, in all
twelve runs of the bench, every macro clock pin's rising edges against its own port's accesses: the 40 pins of the 23
macros lose no access and take no extra edge (69,580 edges in the workload). Its three broken-gate copies fail, and
one of them, the queue state's write gate held open, passes the locked testbench, which only this test catches.
Coverage on C0 is 99.49% of lines and 98.87% of branches, and mutants 28 of 30 and 19 of 20, A0's figures, with A0's
three survivors. No mutant in a gate's enable survived.

Trials of the tree
------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - A0's tree script with the macro gates hung where A0's macro buffers were
     - The late-leaf loop of A0 raised 15 leaves onto the control registers' ``ICGx1`` output, 542 ps of slew, setup
       -157.6 ps before repair
   * - 2
     - a leaf is never raised onto a clock gate's output
     - 3,537 hold buffers, hold -7.1 ps left by the repair (RSZ-0064), control registers 42 ps after the mean
   * - 3
     - late register gates that share a net fed by a buffer of their own from the gate tap
     - 3,785 hold buffers, setup +1.1 ps and hold +7.5 ps at the tree's end, insertion 418.4 ps and skew 144.3 ps
   * - 4 (this commit)
     - the macro gates near one leaf share a ``BUFx12f`` fed from one level above the leaf's feed, and no gate is
       raised on its own
     - 2,916 hold buffers, setup +10.2 ps and hold +11.6 ps at the tree's end, insertion 362.5 ps and skew 49.6 ps

Between trials 2 and 3 a try that fed late gates from the trunk's end put 130 ps on every register (mean 470 ps) and
was stopped. Trial 3's tree was slow under the macro gates: an ``ICGx8DC`` clock pin loads 6.2 fF against a
``BUFx12f``'s 2.4 fF, so the 32 gates put 197 fF on the leaves' feed nets where A0's 23 buffers put 56 fF, and the 14
gates raised a level loaded the nets above. With a shared buffer for the gates of each leaf (trial 4), the ``clk``
registers' mean came to 335.4 ps after the tree builder and the leaf loop moved no leaf. In each trial the tree builder's repair of the gate tap's net reached the ``u_regs`` gates through two
buffers (``max_length9934`` and ``wire9933``), where A0 has one, so the control registers came 42 to 55 ps after the
``clk`` mean.

Tree stage, A0 against C0
-------------------------

Every figure below is read on the tree's database after hold repair (``4_cts.odb``), with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - C0, trial 3
     - C0, trial 4
     - Bar
   * - hold buffers, scan / macro / functional
     - 1,601 / 330 / 2,837
     - 52 / 329 / 3,404
     - 33 / 280 / 2,603
     -
   * - hold buffers in all
     - 4,768
     - 3,785
     - 2,916
     - 3,300
   * - standard-cell area, every cell but the macros (um2)
     - 9,528.6
     - 9,467.6
     - 9,404.9
     - (9,400 at sign-off)
   * - worst setup and hold slack (ps)
     - +10.3, +8.6
     - +1.1, +7.5
     - +10.2, +11.6
     -
   * - ``clk`` insertion at SS (ps)
     - 354.2 (before repair)
     - 418.4
     - 362.5
     - 350
   * - ``clk`` skew at SS, flops and macro clock pins (ps)
     - 51.1
     - 144.3
     - 49.6
     - 80
   * - worst port register from the mean (ps)
     - +21.8
     - -68.7
     - +27.0
     - 30
   * - macro clock mean at FF (ps)
     - 183.1
     - 191.1
     - 178.5
     - no later than A0
   * - scan chains
     - 1,236 x 8 and 84, by location
     - 1,237, 1,236 x 7 and 84, by leaf
     - 1,237, 1,236 x 7 and 84, by leaf, no hop to a later leaf
     -

The hold classes are counted by ``scripts/hold_classes.tcl``, which gives A0's tree-stage count of run r07 exactly. The
insertion and skew are those of ``scripts/check_clock_tree.tcl`` on the tree's database, where A0 too is 4 ps over the
insertion budget before routing, and 301.0 ps at sign-off after extraction. The macro clock arrivals are those of
``scripts/macro_clock_arrival.tcl``. In trial 4, 10 of C0's 40 macro clock pins come later than A0's at FF, by up to
6.5 ps: the read pins of banks 1, 2, 3 and 7, whose shared read gate drives two pins, and the staging ring.

Restitching the chains after the tree removed 1,568 of the 1,601 scan-shift hold buffers in trial 4. The functional
class follows the tree: it rose by 567 in trial 3, whose tree was skewed, and fell by 234 below A0's in trial 4. The
worst gate enable is a bank read gate, 44.7 ps of setup slack at SS in trial 4.

Functional hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_causes.tcl`` traces each functional chain to the shortest path through its first buffer, on A0's tree
database and on those of C0's trials 2 and 4.

.. list-table::
   :header-rows: 1

   * - Cause
     - A0 chains
     - C0, trial 2
     - C0, trial 4
   * - input ports, minimum input delay 0 from the registers' mean arrival (in C0 ``qevt_hdr`` 384, ``desc_data``
       124, ``cnm_rx_data`` 116, ``qevt_data`` 96, ``hwdata`` 90, ``desc_time`` 64, others 47)
     - 889
     - 921
     - 910
   * - into macro pins through logic
     - 379
     - 454
     - 332
   * - capture clock more than 12 ps after launch at FF
     - 11
     - 186
     - 2
   * - short paths between registers
     - 52
     - 149
     - 102
   * - functional chains in all
     - 1,331
     - 1,710
     - 1,346

Most functional buffers hold input ports in both revisions. The specification's port budgets allow an input to change
right at the registers' mean clock arrival, and the tree keeps a 12 ps hold margin, so each short input path takes one
to three buffers whatever the tree does. What trial 2 added was the tree's skew: 175 more chains between registers
whose capture clock comes late, 97 more short paths and 75 more into macros. Trial 4 has 2 skewed chains and 47 fewer
into macros than A0, and 50 more short paths, which were not traced further. In trial 2 the skewed paths came to a few
leaves: ``clknet_leaf_118`` (52 chains, capture 10.6 ps
after launch on average), ``clknet_leaf_127`` (45, 11.5 ps) and ``clknet_leaf_164`` (27, 28.3 ps).

Power of A0 by group
--------------------

Sign-off's power check on A0 (``signoff run signoff/ganga_cce.toml -D variant=eco --only power``, 156.4 mW), grouped
by ``scripts/power_groups.py``, with the workload's access rates per macro from ``make c0-clock-count``. C0's column
needs C0's routed database and is open.

.. list-table::
   :header-rows: 1

   * - Group
     - A0 (mW)
     - reads per cycle
     - writes per cycle
   * - limiter banks (16)
     - 105.4
     - 0.248
     - 0.122
   * - flow table ways (4)
     - 13.4
     - 0.975
     - 0.005
   * - rate table
     - 3.4
     - 0.974
     - 0.000
   * - queue state
     - 6.6
     - 1.000
     - 1.000
   * - staging ring
     - 3.4
     - 0.026
     - 0.026
   * - clock tree and gates
     - 7.4
     -
     -
   * - registers
     - 12.2
     -
     -
   * - logic
     - 4.7
     -
     -
   * - total
     - 156.4
     -
     -

What is open
------------

* The tree of trial 4 is 12.5 ps over the insertion budget on placement parasitics, as A0's is before routing, and 10
  macro clock pins come up to 6.5 ps later than A0's at FF. Both are judged again on the routed database.
* Routing, C0's sign-off and ``--release``, its views in ``views/c0``, the abstract check on them, its own layout
  checks and scan shift, the power column of C0 and the area at sign-off. The route of trial 4's tree was started at
  10 threads and stopped unfinished before landing, and no figure is taken from it.
* Release 1.2.
