Release 1.1: both revisions from a clean checkout
=================================================
Run r14 is the release run of 1.1. A clean clone of commit 14d4f3e, the release commit, was laid in a new folder on a
newly installed machine, with ``build/`` linked to an empty folder under ``/var/cache``, and one command built and
judged everything from the sources:

.. code-block:: text

   make -k -j4 release SIGNOFF_JOBS=6

That covers both revisions to GDS, the own checks, the index loop (``make timing-final``), both revisions' hand-off
views, A0's whole sign-off run, B1's build, the patched RTL's synthesis, B1's whole sign-off run (both with
``--record``), the XOR and its bad input, and ``signoff run --release`` on both revisions. The flow ran at 10 threads
(``NUM_CORES``), sign-off at 6 jobs, and nothing else ran on the machine but one run of ``.ci/run`` on
another clone of 14d4f3e (14:19 to 14:26, during placement and the clock tree; it passed, 8 of 8). The sign-off lock
folder lay beside the clone, so the lock check ran. Times are UTC and come from the timestamped log of the run.

Run r13, the first release run of 1.1 (A0 from commit 4ae0e19, the rest from 14d4f3e in the same build folder), was cut
off when its machine was shut down during B1's sign-off run; its build folder and logs went with the machine, and no
figure is taken from it.

Timeline
--------

The whole run took 2 h 36 min (14:10:05 to 16:45:44) and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - End
     - Result
   * - synthesis
     - 14:10
     - 14:11
     - 65,433 cells (sign-off ``size``)
   * - floorplan, global placement, placement, repair
     - 14:11
     - 14:17
     - chains of 1,236 (8) and 84 flops
   * - clock tree
     - 14:17
     - 14:21
     - 4,768 hold buffers
   * - global route
     - 14:21
     - 14:27
     - 
   * - detailed route
     - 14:27
     - 15:05
     - 24,593, 4,052, 2,992 and 104 markers after its first four passes, none at the end (38 min), as run r11
   * - fill, final report, GDS
     - 15:06
     - 15:08
     - 
   * - ECO stage (A0)
     - 15:08
     - 15:23
     - session 1 routed 55 changed nets; the check of the written-back database found one marker, on one signal net, which session 2 routed again; no marker left
   * - own checks, ``make timing-final``, A0 views
     - 15:23
     - 15:34
     - all PASS with their bad inputs; index loop 197.3 ps of setup slack at SS
   * - A0 whole sign-off (``--record``)
     - 15:26
     - 15:46
     - SIGNOFF PASS, 29 passed
   * - A0 ``--release``
     - 15:47
     - 16:05
     - SIGNOFF PASS, 30 passed
   * - B1 build (``make b1``)
     - 15:24
     - 16:07
     - as run r12 (below)
   * - B1 views, XOR and its bad input
     - 16:07
     - 16:11
     - XOR PASS: devices, contacts, M1 and markers identical
   * - B1 whole sign-off (``--record``)
     - 16:10
     - 16:28
     - SIGNOFF PASS, 30 passed
   * - B1 ``--release``
     - 16:28
     - 16:45
     - SIGNOFF PASS, 31 passed

A0 against release 1.0
----------------------

A0's sign-off figures equal run r11's to the last digit that sign-off writes: setup +14.041 ps at SS, hold +5.894 ps
at FF, 156.395 mW (132.100 mW in the macros), drop 1.4287% on VSS and 1.2608% on VDD, 28 of 30 mutants and 19 of 20
in control, 99.49% of lines and 98.85% of branches, 65,433 synthesized cells, 54.21% utilization, no router marker.
``--record`` left A0's rows of ``runs/signoff.csv`` as they were. The two runs differ in their counts: 29 checks passed
here against 27 in run r11, since ``lock`` ran with the lock beside the clone and ``rebuilt`` is new; the ``--release``
run adds ``record`` (30 passed). Own checks: utilization 54.21%, SLVT 10.75% (15.34% synthesized), spare cells 1,130 gates, 32
scan flops and 113 ties, clock insertion delay 301.0 ps and skew 51.1 ps, port registers within 15.6 ps of the mean
arrival, drop at the budget's powers 1.27% (VDD) and 1.31% (VSS), scan chains of 1,236 flops (8) and 84, scan shift and four-state reset PASS, each check
with its bad input rejected.

B1
--

B1 repeated run r12's build step for step: ``spare_flop_30`` for the flag, 52 changed nets routed in two scratch
sessions (session 1 left 12 markers on 4 signal nets, which session 2 routed again to none), 47 other nets whose wires
the router changed (no clock net), every changed path met without a hold buffer, the index loop at 199.2 ps of setup
slack at SS (19.5 ps of hold) and ``feedback_d6_cut`` to ``feedback_d7_cut`` at 513.2 ps (52.7 ps).

* Landing stage, round 1: 27 new landings reach past their pins. 21 vias moved into their pins to places that keep
  the M2 and V1 rules; no marker in the check of their 22 windows. For 5 (``b1_cut_below_32``, ``b1_status_clear``,
  ``u_limiter/_11169_``, ``u_limiter/u_crossbar/_1732_`` and ``u_limiter/u_crossbar/net8062``, the last the net of
  release 1.0's marker) no clear place exists; their nets were routed again with those pin ends closed, with no
  marker from the router or the check.
* Round 2: one new landing of ``u_limiter/u_crossbar/_1732_`` reaches past its pin and moved 18 nm into it, clear;
  after it no new landing reaches past its pin.
* 377 of A0's M1 landings are no longer used and stay as M1 patches on 81 nets; 90 nets differ from A0 in their M1
  items, and ``make b1-except-check`` on this build found ``signoff/ganga_cce_b1.toml`` listing exactly those 90.
* Final route check of the 99 nets that B1 changed: pass 1 423 markers, pass 2 205, pass 3 1, pass 4 2, each dropped
  as false by the rule of run r12; none stands. The counts equal run r12's.

XOR of B1's GDS against A0's: devices, contacts, M1 and markers identical; shapes differ on M2 (1,619), V1 (708), V2
(2,782), M3 (1,777), V3 (1,015), M4 (557), V4 (174), M5 (128), V5 (84), M6 (46), V6 (10) and M7 (5). Its bad input,
A0 with one M1 shape moved, failed as it must.

B1's whole sign-off run ended SIGNOFF PASS with 30 checks passed (``antenna``, ``levels``, ``faults`` and ``record``
not applicable) and its ``--release`` run SIGNOFF PASS with 31 (``record`` passed): setup +14.043 ps at SS, hold
+5.894 ps at FF, shift setup +573.1 ps, 156.396 mW (132.100 mW in the macros), drop 1.4287% on the worse rail, 28 of 30
mutants and 19 of 20 in control, 99.49% of lines and 98.87% of branches, 65,307 synthesized cells, 555,870 um of wire,
no router marker, routing, DRC and LVS clean, ``frozen`` 13 of 13 with the 90 nets as exceptions, and ``rebuilt``
4 of 4. ``--record`` left B1's rows of ``runs/signoff.csv`` as they were (wire length 555,870 um, as run r12).

After the run
-------------

``make a0`` in the same checkout ran only the constraint copy's compare and rebuilt no stage. Release 1.0's database
is gone with run r11's machine, so A0 is compared with release 1.0 by its sign-off figures, not byte for byte.
