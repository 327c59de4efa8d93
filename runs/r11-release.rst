Release 1.0: both revisions from a clean checkout
=================================================
Run r11 is the release run. A clean clone of commit be06a2d was laid in a new folder with ``build/`` linked to an empty
folder under ``/var/cache``, and one command built and judged everything:

.. code-block:: text

   make -k -j4 signoff SIGNOFF_JOBS=6

That covers A0 from the sources to GDS, the own checks, A0's whole sign-off run, B1's build, the patched RTL's
synthesis, B1's whole sign-off run (both with ``--record``), the XOR and its bad input. ``make views`` and ``make views
VARIANT=b1`` followed in the same folder. The flow ran at 10 threads (``NUM_CORES``), sign-off at 6 jobs.

At 20:44, with A0's detailed route running, the clone's checkout moved from be06a2d to 81f258c. That commit adds
only the frozen check's exceptions to ``signoff/ganga_cce_b1.toml`` (the 90 nets of run r10's B1 build) and changes
documents; no step that reads those files had started, and every stage key is the same at both commits. A first start
at commit ec02735 (19:15) stopped after 25 seconds: under ``-j4`` the flow's own make started Yosys before its
canonical RTL was written, and both syntheses failed. Commit be06a2d runs the flow's sub-makes one target at a time.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Result
   * - synthesis
     - 19:22
     - 19:25
     - 65,433 cells
   * - floorplan, global placement, placement, repair
     - 19:25
     - 19:41
     - chains of 1,236 (8) and 84 flops
   * - clock tree
     - 19:41
     - 19:52
     -
   * - global route
     - 19:52
     - 20:17
     -
   * - detailed route
     - 20:17
     - 22:12
     - 24,593, 4,052 and 2,992 markers after its first three passes, none at the end, as run r09
   * - fill, final report, GDS
     - 22:12
     - 22:17
     -
   * - ECO stage (A0)
     - 22:17
     - 23:02
     - session 1 routed 55 changed and 71 crossing nets; the check's one marker named
       ``u_limiter/bank_read_data\[102\]``, which session 2 routed again; no marker left
   * - own checks (``make own-checks``)
     - 23:02
     - 23:54
     - every check PASS, every bad input rejected
   * - A0's sign-off run
     - 23:02
     - 23:52
     - SIGNOFF PASS, 27 passed
   * - XOR's bad input (``make xor-bad``)
     - 23:02
     - 23:20
     - A0 with one M1 shape moved fails, M2 moved counted, A0 against itself passes
   * - B1 build (``make b1``)
     - 23:02
     - 00:31
     - no router marker left, 27 landings past their pins corrected, 90 nets with changed M1 items, exactly the committed exceptions
   * - B1's sign-off run
     - 00:31
     - 01:26
     - SIGNOFF FAIL, 27 passed, routing failed (one marker)
   * - XOR of B1 against A0
     - 00:31
     - 00:42
     - XOR PASS: devices, contacts and M1 identical
   * - ``make views``, ``make views VARIANT=b1``
     - 01:26
     - 01:40
     - both built, exit code 0

The detailed route took 1 h 55 min, 16 minutes more than run r09's, beside run r10's B1 build and a CI run.

A0
--
A0's final database is that of run r10's ECO stage: the DEF's components, pins, nets and special nets are identical
section by section. Against run r09's A0 only ``u_limiter/bank_read_data\[102\]`` is wired differently.

``signoff run signoff/ganga_cce.toml -D variant=eco -j 6 --record --out build/signoff`` (sign-off 1.6d):

.. code-block:: text

   SIGNOFF PASS ganga_cce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack        setup/func/SS 0.014041 ns, output_setup/func/SS 0.026552 ns, recovery/func/SS 0.50021 ns
   ir           drop/VSS 1.4287 % (9 mV), drop/VDD 1.2608 % (7.94 mV), both at bank register files
   power        156.4 mW at the workload, SS (macros 132.1 mW)
   mutants      28 of 30 caught (93.3 %), 19 of 20 in control
   clocks       port skew 14.1 ps (clk), 15.8 ps (hclk), clock slew 47.4 ps at TT
   coverage     lines 99.49 %, branches 98.85 %

``runs/signoff.csv`` changed only in ``power_mw`` (219.395 to 156.395, since no macro power is added) and in
``wire_length_um`` (555,338 to 555,337). Mutant survivors: the pending-allocation table's reset write address, the
timer shifter's terms above 23 and, in control, ``rst_n_sync`` in ``command_valid``, none of which can change an
output (*Ganga-CCE design review*, *Mutation survivors*).

Each macro master's lowest instance power at the workload (``power/instances.tsv``) against the budget:

.. list-table::
   :header-rows: 1

   * - Master
     - Instances
     - Lowest instance power
     - Budget
   * - ``fakeregfile_64x64``
     - 16
     - 6.585 mW
     - 3 mW
   * - ``fakeregfile_128x64``
     - 1
     - 6.582 mW
     - 3 mW
   * - ``fakeram7_256x34``
     - 4
     - 3.355 mW
     - 2 mW
   * - ``fakeram7_256x32``
     - 1
     - 3.359 mW
     - 2 mW
   * - ``fakeram7_64x256``
     - 1
     - 3.356 mW
     - 2 mW

Own checks, each also rejecting its bad input:

.. code-block:: text

   utilization PASS   54.21% with taps
   slvt PASS          7,833 of 72,863 cells are SLVT, 10.75% (final); 10,035 of 65,433, 15.34% (synthesized)
   spares PASS        1,130 gates, 32 scan flops, 113 ties; least 10 gates in an open tile; 32 flops on leaves and chains
   clock_tree PASS    clk insertion 301.0 ps at a bank macro (flops 298.4 ps), skew 51.1 ps, mean 277.5 ps;
                      hclk 105.5 ps, skew 25.0 ps
   ir PASS            flow/ir.tcl at the budget's macro powers: VDD 1.27%, VSS 1.31% (at most 2%)
   scan shift PASS    8 chains of 1,236 and one of 84 shifted through on the final netlist
   reset PASS         four-state reset simulation

B1
--
B1's change script (``make b1``, 10 threads, 89 minutes beside A0's sign-off run and own checks) repeated run r10's
build step for step: 12 markers naming 4 nets after the first session and none after the second, the landing stage's
27 landings (23 moved, 3 of them written back after 8 checker markers, 4 nets routed again with their pin ends closed,
1 more moved in a second round, none left), 379 unused A0 landings kept as patches, and the index loop at 199.2 ps
SS and 19.5 ps FF. ``b1_m1_nets.txt`` lists exactly the 90 nets of the configuration (``make b1-except-check``).

``signoff run signoff/ganga_cce_b1.toml -D a0=eco -j 6 --record --out build/signoff-b1``:

.. code-block:: text

   SIGNOFF FAIL ganga_cce_b1 (not signed off): 27 passed; failed: routing; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  routing      rules/Corner_Spacing/M2: 1 in .../signoff-b1/routing/violations.txt: u_limiter/bank_read_data[551] and
                      u_limiter/u_crossbar/net8062 at 131.702 81.873 um
   PASS  frozen       13 of 13 items, layer/M1 0 changes, frozen.except allows 90 changes
   slack              setup/func/SS 0.014043 ns, hold/func/FF 0.005894 ns
   ir                 drop/VSS 1.4287 %, drop/VDD 1.2608 %
   power              156.4 mW
   mutants            28 of 30, 19 of 20 in control (survivors as A0's)

The marker lies at a VIA12 of ``u_limiter/u_crossbar/net8062`` that the landing stage moved from x = 131.661 to
131.679 um, with a piece of M2 from the old place, against a wire of ``u_limiter/bank_read_data[551]``. The stage's
check (``check_windows``, shared with the ECO stage) drops every marker within 45 nm of its 3.99 um tile lines as one
of the checker's false markers, and 131.67 um is such a line, 32 nm away, so the stage never saw it. Run r10's build
has the same move and so the same marker; its frozen-only sign-off run did not check routing. The fix is for the
landing stage to check its moves in windows placed so that no tile line passes within 45 nm of a moved via, or to
keep the markers near moved vias, and to build B1 again.

``make xor``: XOR PASS, "devices, contacts, M1 and markers are identical"; differing shapes M2 1,624, V1 712, V2
2,787, M3 1,792, V3 1,037, M4 573, V4 182, M5 136, V5 92, M6 52, V6 14, M7 7. ``runs/signoff.csv`` changed in
``power_mw`` (219.395 to 156.396) and ``wire_length_um`` (555,872 to 555,873).

Release
-------
``signoff run signoff/ganga_cce.toml -D variant=eco -j 6 --release`` on A0, 00:35 to 01:22, beside B1's sign-off run:

.. code-block:: text

   SIGNOFF PASS ganga_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same run on B1 (``-j 4``, from 00:57) was stopped at 01:23, once B1's whole sign-off run had failed routing, since
the release bars allow nothing open. ``lock`` is not applicable in the release clone, which has no lock folder beside
it; the project's working checkout compares it.

``make -k signoff`` ended with exit code 2 at 01:26, from B1's sign-off failure alone. ``make views`` and ``make
views VARIANT=b1`` then ran in the same folder (their results are in the next section).

Views
-----
``make views`` (01:26 to 01:33) and ``make views VARIANT=b1`` (01:33 to 01:40) both ended with exit code 0, each
writing GDS, LEF, netlist, SPEF, the SDC of both modes and Liberty at SS, TT and FF, one timing model a session, to
``build/views/eco`` and ``build/views/b1``. The models' contents were not read in this run.
