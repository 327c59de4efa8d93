B1's landings checked where the checker sees them
==================================================
Run r12 finds why run r11's B1 failed sign-off's routing check on one marker, changes B1's landing stage at that
cause, adds a route check that leaves no marker out unseen, and builds B1 again on release 1.0's A0 (the build
folder of run r11, whose A0 stage keys are those of this commit). The flow ran at 10 threads, the probes at 8.

The marker
----------

Sign-off's routing check on run r11's B1 found one corner-spacing marker on M2, box (131.693, 81.864) to (131.710,
81.882), between ``u_limiter/bank_read_data\[551\]`` and ``u_limiter/u_crossbar/net8062``. Read from that database
(``flow/b1_landings.tcl`` procedures on run r11's ``6_final.odb``, and its DEF):

* The landing stage had moved ``net8062``'s new VIA12 18 nm along its M2 track, from (131.661, 81.855) to (131.679,
  81.855), with a piece of M2 from the old place to the new. The via's M2 enclosure is 28 x 18 nm, so the net's M2 now
  ended at x 131.693, 18 nm further east than before.
* On the next M2 track up, ``bank_read_data\[551\]``'s VIA12 at (131.733, 81.891) carries a patch that the router drew
  on M2 from x 131.710 to 131.733 (``RECT ( -23 -9 0 9 )``), whose lower-left corner lay 17 nm east and 18 nm north of
  the moved enclosure's upper-right corner. The kit's M2 corner spacing is 20 nm in both directions
  (``LEF58_CORNERSPACING CONVEXCORNER ... SPACING 0.02``). Before the move the gap was 35 nm in x.
* The stage's check, ``check_windows`` of the scratch route (shared with A0's ECO stage), ran the router's checker on
  a written copy, and the checker did report the marker: windows of 0.8, 1.5, 5 and 40 um around it all gave it. But
  ``check_windows`` leaves out every marker with an edge within 45 nm of the checker's tile edges, which lie every 7
  global-routing cells (3.99 um) from the grid's origin, since the checker reports false markers along them. The
  marker's west edge, 131.693 um, lies 23 nm from the tile edge at 131.670 um, so the stage never saw it.

The tile edges follow the global-routing grid, not the window: a 40 um window (110 to 150 um by 60 to 100 um) gave 84
markers, every one within 45 nm of a tile edge; with the grid's origin moved by half a tile (1.995 um) in a copy, the
same window gave 51, of which 49 lay along the new edges, one was sign-off's marker and one lay 51 nm from a new edge.

The fix
-------

Both changes are B1's own files (``flow/b1_landings.tcl``, ``flow/b1_check.tcl``, ``flow/b1.tcl``), so A0's stage
keys, the ECO stage's scratch-route procedures among them, stay as they were.

1. A landing moves only to a place where it keeps the rules. ``landing_move`` tries the places on the via's M2 track
   where its M1 enclosure lies inside the pin, nearest first and then every 9 nm on, up to 60 nm, and takes the first
   that ``move_clear`` passes: the M2 from the old place to the new and the new cut must keep, to every M2 shape and
   V1 cut of another net within 200 nm that the old place kept them to, 18 nm of side spacing, 31 nm end to end, the
   corner spacing of 20 nm, the end-of-line keepout (31 nm ahead, 12.5 nm aside) and 18 nm between cuts. The shapes
   are the nets' wires and vias, the supply followpins, and the router's patches, read from a DEF of the block, since
   OpenROAD's path iterator leaves patches out. On run r11's database ``move_clear`` reports
   ``bank_read_data\[551\]``'s patch for the move to 131.679 and nothing for a move of 9 nm. A landing with no such
   place keeps its old wires and its net is routed again with the pin end closed, as the stage already did for
   landings with no room in their pin.
2. No marker is left out unseen. ``route_check`` runs the router's checker on a written copy in passes whose tile edges
   differ (``flow/b1_check.tcl``, a session each): pass 1 on the grid, pass 2 with the grid's origin moved half a tile
   in x and y. A point near pass 1's edges in x and pass 2's in y is near both, so the markers near the edges of both
   are checked again in 4 um windows by pass 3 (origin moved in x only) and pass 4 (in y only). A marker is dropped as
   false only when it lies within 100 nm of the edges of the pass that reported it and another pass that checked its
   place, with the marker more than 100 nm from that pass's edges, does not report it; every other marker stands. The
   landing stage checks 4 um windows around each moved via, and reverts the nets that a standing marker names. The B1
   build then ends with the same check over the 40 um windows of every net whose wires differ from A0's or whose M1
   items changed, and stops if a marker stands.

The check on run r11's B1
-------------------------

``route_check`` on run r11's B1 database over the 100 nets whose NETS entries differ between run r11's A0 and B1 DEFs
(``tests/cases/b1_r11_changed_nets.txt``, written by ``scripts/def_changed_nets.py``; ``make b1-route-check
B1_CHECK_ODB=... B1_CHECK_NAMES=tests/cases/b1_r11_changed_nets.txt``) fails, as it must, and reports sign-off's
marker and no other. Passes 1 and 2 checked 14 windows of 40 um each in about 6 minutes a pass at 8 threads; passes 3
and 4 checked 17 windows of about 4 um.

.. list-table::
   :header-rows: 1

   * - Pass
     - Tile origin (nm)
     - Markers
     - Dropped as false
     - Standing
   * - 1
     - 0, 0
     - 424
     - 423
     - 1
   * - 2
     - -1995, -1995
     - 205
     - 204
     - 1
   * - 3
     - -1995, 0
     - 2
     - 1
     - 1
   * - 4
     - 0, -1995
     - 3
     - 2
     - 1

The standing marker in every pass is sign-off's: Corner Spacing on M2 between ``bank_read_data\[551\]`` and
``net8062``. It lies 23 nm from pass 1's edges in x and 69 nm from pass 2's in y, so passes 3 and 4 checked it again,
and every pass reports it. Each of the 630 dropped markers lies within 51 nm of the edges of the pass that reported
it and is absent from another pass in which it lies at least 101 nm from the edges; the summary names each with both
distances. By kind: 372 end-of-line keepouts, 82 spacings, 49 end-of-line spacings and 24 minimum widths of one net
against itself, 74 corner spacings and 28 end-of-line keepouts between two nets, and 1 corner spacing of one net. With
passes 1 and 2 alone, 24 markers stood: 23 lay near pass 1's edges in one axis and pass 2's in the other, and passes 3
and 4 settled them.

How it ran: passes 1 and 2 were run by ``route_check`` itself, which then stopped on a fault in its own verdict step
(a variable read from the wrong frame); passes 3 and 4 were run by ``flow/b1_check.tcl`` on the 17 windows that the
committed ``markers_again`` gives, and the verdict above is that of the committed ``route_verdicts`` run by
``tclsh`` on the four passes' reports. The pass script has not changed since. Run r11's B1 database was then
overwritten by this run's build, so ``make b1-route-check`` as committed has not run on it in one piece.

A 4 um window around the moved via, as the landing stage now checks it, run through the committed ``route_check`` and
``marked_nets``, gave the marker in all four passes, and ``marked_nets`` named ``net8062`` for its old wires.

B1 built again
--------------

``make b1`` at commit 2dd73ea, in run r11's build folder on its A0 (release 1.0), 05:33 to 07:02 beside run r13's A0
detailed route. Up to the landing stage it repeated run r11's build: the same spares, 52 changed nets in two scratch
sessions, no marker, every changed path met without a hold buffer.

* Landing stage, round 1: 27 new landings reach past their pins, as in run r11. ``move_clear`` found no clear place
  for 4 of them, among them ``net8062``'s: its move to 131.679 comes too close to ``bank_read_data\[551\]``'s patch,
  and those of ``u_limiter/u_crossbar/_1732_``, ``b1_cut_below_32`` and ``b1_status_clear`` to other nets' M2 (the
  three nets whose moves the checker had marked in run r11). ``u_limiter/_11169_``'s has no room in its pin. 21 vias
  of 21 nets moved (3,550 M2 shapes and cuts read within 200 nm of the 27); the route check of 22 windows of 4 um around them
  left no marker in passes 1 and 2. The 5 nets were routed again with their pin ends closed, with no marker. Round 2:
  ``_1732_``'s new route left one landing past its pin, which moved 18 nm clear of other nets, with no marker.
  No new landing reaches past its pin.
* 377 unused A0 landings stay as M1 patches on 81 nets (379 in run r11); 398 new landings, none past its pin. The router
  changed the wires of 47 nets that B1 did not change, no clock net among them. 90 nets differ from A0 in their M1
  items, the same 90 that ``signoff/ganga_cce_b1.toml`` lists (``make b1-except-check`` passes).
* The route check of the 99 nets whose wires or M1 items differ from A0's, 14 windows of 40 um, 15 minutes at 10
  threads: pass 1 423 markers, pass 2 205, pass 3 1 and pass 4 2 (16 windows of about 4 um), all dropped as false,
  none standing. Each dropped marker lies within 51 nm of the edges of the pass that reported it and at least 101 nm
  from those of a pass that does not report it.
* The changed paths on B1's own extraction: index loop 199.2 ps of setup at SS and 19.5 ps of hold at FF,
  ``feedback_d6_cut`` to ``feedback_d7_cut`` 513.2 and 52.7 ps (514.1 and 52.8 in run r11), the flag's paths as in
  run r11.

``make b1-except-check`` and ``make xor`` on this build: the frozen exceptions match, and the XOR passes with devices,
contacts, M1 and markers identical to A0's; the shapes that differ are M2 1,619, V1 708, V2 2,782, M3 1,777, V3 1,015,
M4 557, V4 174, M5 128, V5 84, M6 46, V6 10 and M7 5 (442 s at 4 threads). ``make views-b1`` wrote B1's views, and
``make views-commit`` committed both revisions' abstract and timing models (A0's from run r11's build, unchanged
since). B1's abstract equals A0's; its timing models differ in their figures.

Sign-off
--------

``make signoff-b1 SIGNOFF_JOBS=6`` on this build, 07:16 to 07:53, with ``signoff/pending`` still holding run r11's
routing row: SIGNOFF FAIL with 29 checks passed, and routing failed only because nothing failed under that row
("nothing fails under the pending row ...: remove the row"). Sign-off's routing check found no marker on B1; rebuilt,
frozen (13 items), lvs, drc, slack (48 items), ir, power and mutants passed. The row was removed, and run r14, the
release run of 1.1, judges B1 again with ``--release``.
