C0's port registers on clock buffers of their own
=================================================
Run r19 adds one stage to C0's flow after its ECO stage, ``flow/c0_port_clock.tcl`` (``make c0``; the ECO stage is now
``make c0-eco``), and runs it on run r18's ECO database, which is unchanged: every stage before it found its key built
and ran nothing. C0 then got its views, its own checks, its whole sign-off run with ``--record`` and its
``--release`` run again, on the new stage's flow variant ``port``. A0 and B1 were not built or signed off again.
The stage ran at 10 threads, from commit 49bc704; the views were written from that commit.

Why
---

In run r18 C0's own clock check failed: 15 registers on ``clk`` port paths lay more than 30 ps after the mean clock
arrival at SS (286.2 ps), 13 of them ``u_lookup/d0_length`` registers from +33.3 to +38.7 ps. They hang on
``clknet_leaf_89_clock_tap_out`` below ``clknet_5_11_0_clock_tap_out``, whose feed ``clknet_3_2_0_clock_tap_out`` spans
about 40 x 50 um with 18 loads: on run r18's extraction its driver switches at 210.0 ps and its far loads at 265 to
268 ps, its load ``clkbuf_5_11_0`` at 244.3 ps, the leaf buffer at 288.7 ps and the registers at 319.5 to 324.9 ps.
The tree script's own port loop does not see them (run r18), so the move is made on the routed database.

The stage
---------

The stage takes the port registers from ``scripts/port_registers.tcl``, the procedure that the own clock check now
uses too, and clusters those more than 20 ps after the mean by their leaf's feed and by distance (15 um). A cluster
moves to a buffer of its own on its leaf's feed or on the net above that, whichever is estimated nearer the mean (the
arrival at that net's load nearest the cluster, plus 30 ps), and only if that estimate is nearer the mean than its
latest register. On run r18's database:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Latest before
     - Estimates (leaf's feed, net above)
     - Moved to
   * - ``u_lookup/allocated[172]``
     - +37.1 ps
     - +33.0, -7.0 ps
     - ``port_clock_0``, a ``BUFx4f`` on ``clknet_3_2_0``
   * - 13 ``u_lookup/d0_length`` registers and ``u_lookup/way_valid[895]``
     - +38.7 ps
     - +32.4, +12.3 ps
     - ``port_clock_1``, a ``BUFx16f`` on ``clknet_3_2_0``
   * - ``u_lookup/d0_length[5]``, ``u_lookup/way_valid[665]``
     - +27.5 ps
     - +12.3, -75.2 ps
     - ``port_clock_2``, a ``BUFx4f`` on ``clknet_3_2_0``

The first round placed the three buffers and routed the 10 changed nets in a scratch session; the check of the
written-back database found markers on 3 nets, routed again in a second session, which left none. Extracted: setup
+9.9 ps, hold -49.0 ps, no port register more than 27.3 ps from the mean. The second round repaired hold with 66 new
cells and routed 105 nets; the check found markers on 2 nets, and the second session none. Extracted and mended by
flavour: setup +9.9 ps and hold +3.7 ps on the stage's extraction. The stage took 25 min 30 s with its final report
and GDS.

An earlier attempt on the same database, run by hand with the stage's first script, hung every late cluster on the
net above its leaf's feed and gave every cluster a ``BUFx16f``: the cluster of ``d0_length[5]`` and ``way_valid[665]``
(+27.5 ps) stayed, since that net is a level-2 net about 75 ps early for them, and the worst port register was
+28.1 ps from the mean after repair by flavour. Its hold misses after the first round, read by hand
on its extraction, were the moved registers' scan hops to their chain neighbours on the old leaves (-46.3 ps for
``allocated[172]``, -12 to -21 ps for the others), their paths to ``u_lookup/d1_length`` (-7 to -16 ps) and six paths
into the write data of ways 1 and 3 (down to -2.6 ps). Its final database was not written, since the script stopped
on an edit made while it ran; the committed script is the second.

Clock tree
----------

``make -k own-checks-c0`` on the stage's database (``results/asap7/ganga_cce/port``), each with its bad input,
all PASS, in 10 min; ``make abstract-check-c0`` PASS with 0 differences:

* clock tree: insertion 335.6 ps (``u_lookup/way_valid[738]``) and skew 78.2 ps at SS, against 350 and 80 ps; mean
  arrival 287.6 ps; 1,534 registers on ``clk`` port paths, the worst -27.3 ps from the mean
  (``u_sampler/e4_sampled``), against 30 ps;
* utilization 52.27% placed and 53.47% final (53.87% with taps); SLVT 10.88% final, 15.32% synthesized; spare cells
  1,130 gates, 32 scan flops and 113 ties, all 32 flops on ``clk`` leaves and chains; drop at the budget's powers
  1.39% (VDD) and 1.00% (VSS);
* scan chains of 1,243 flops (five), 1,242 (three) and 84 shifted through; the four-state reset simulation of C0's
  RTL.

Insertion rose from 325.0 ps and skew from 67.6 ps. The route of ``clknet_3_2_0`` is new, since the net gained three
loads and was routed again as a whole, and on it the input of ``clkbuf_5_11_0`` now switches at 253.8 ps, 9.5 ps
later than in run r18, and that of way 3's gate at 251.9 ps, 14.6 ps later, while the leaves nearest the new buffers
switch 10 ps earlier. The latest register is one of ``clkbuf_5_11_0``'s. The margins left are 14.4 ps of insertion
and 1.8 ps of skew.

Sign-off's ``clocks`` reads the port registers at 24.5 ps against its bar of 41.65 ps (run r18: 33.8 ps), the
clock slew at TT 47.6 ps.

Scan hops (``make c0-scan-hops``, ``scripts/scan_hops.tcl``): on run r18's ECO database 897 of the 10,016 hops already
went to a flop clocked more than 0.5 ps later at FF, by up to 17.6 ps, since the stitch orders leaves by their mean
arrival when the tree stands and the arrivals moved afterwards. On this run's database 917 do, by up to 39.0 ps
(``allocated[172]`` to ``free_map[172]``), then 17.7 ps and less; the stitch's rule of no hop to a later leaf no
longer holds for the moved registers, whose hops the hold repair above covers.

Macro clock arrival on the extracted databases (``scripts/macro_clock_arrival.tcl`` with ``SPEF``, against A0's of run
r18): 16 of the 40 pins come later than A0's at FF, by up to 8.5 ps (bank 1's read pins, as in run r18), against 15 in
run r18. Way 1's pin is now +6.7 ps (run r18 +3.9) and way 3's +4.4 ps (-6.4), both behind gates on
``clknet_3_2_0``; the mean is 156.2 ps against A0's 160.6 ps.

Sign-off
--------

``make signoff-c0 SIGNOFF_JOBS=8`` (sign-off 1.6d, ``--record``): SIGNOFF PASS, 29 passed, in 15 min 32 s.
``signoff run signoff/ganga_cce_c0.toml -D variant=port -j 8 --release``: SIGNOFF PASS, 30 passed (``record`` 21 of 21),
in 13 min 24 s. The committed views in
``views/c0``, written by ``make views-commit-c0`` at commit 49bc704, equal the built ones (``rebuilt`` 4 of 4); the
abstract is unchanged and the three timing models are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0, r18
     - C0, r19
     - Limit
   * - setup at SS, function
     - +9.9 ps
     - +9.9 ps
     - 0
   * - hold at FF, function
     - +2.4 ps
     - +3.7 ps
     - 0
   * - setup at SS, shift
     - +604.1 ps
     - +604.1 ps
     - 0
   * - port registers (sign-off ``port_skew``, SS)
     - 33.8 ps
     - 24.5 ps
     - 41.65 ps
   * - power at SS on the workload
     - 46.0 mW (macros 22.0 mW)
     - 46.0 mW (macros 22.0 mW)
     - 100 mW
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 9,316.9 um2
     - 9,322.2 um2
     - 9,400 um2
   * - wire length
     - 550,904 um
     - 551,149 um
     -
   * - clock slew at TT
     - 47.6 ps
     - 47.6 ps
     - 60 ps
   * - static drop, worse rail (macros at their views' power)
     - 0.57% (VDD)
     - 0.57% (VDD)
     - 2%

Power by group (``scripts/power_groups.py`` on A0's whole run of run r18 and C0's of this run, with the access rates
of run r18's clock-count test) gives run r18's table to the tenth of a milliwatt.

What is open
------------

* C0's macro clocks: 16 pins later than A0's at FF (above).
* The tree scripts' port loop (``flow/cts.tcl`` and ``flow/c0_cts.tcl``) still finds only the port registers whose
  names hold no bracket; C0's late ones are moved by this stage instead.
* The stage reroutes each feed net that it loads as a whole, which moved other arrivals on it by up to 15 ps and left
  C0's skew 1.8 ps inside its limit.
* ``flow/c0_port_clock.tcl`` repeats ``flow/eco.tcl``'s session setup, its scan-enable hold-off and its list of
  flavour swaps, and ``scripts/port_registers.tcl`` the port search of both tree scripts, since editing A0's scripts
  would change A0's stage keys.
* The index loop of C0 and the macro gate enables were not measured in this run.
