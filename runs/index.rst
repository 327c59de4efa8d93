Ganga-CCE runs
==============

Each row is one run of the flow, on the commit named. Up to r04, slack is setup at SS with placement parasitics, 5%
derates and 25 ps of uncertainty, ideal clocks, and hold, overflow and DRC are not measured before the clock tree and
routing. From r05, slack and hold are sign-off's, on the extracted layout with propagated clocks, the worst over both
modes and all corners, and DRC is the router's markers. Area is the synthesized cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01
     - 7fecc7b
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,471 (1,024 limiters), 56,932 (512)
     - 7,940, 7,142
     - r01-trial-synthesis
   * - r02
     - 7fecc7b
     - detailed placement
     - -342.96
     - -213.29
     - not run
     - not run
     - not run
     - 65,019
     - 7,900
     - r02-first-placement
   * - r03
     - 8eb4288
     - detailed placement
     - -114.43
     - -9.39
     - not run
     - not run
     - not run
     - 56,625
     - 8,196 with scan
     - r03-limiter-restructure
   * - r04
     - f9447c0
     - placement repair
     - +18.90 (before repair -42.22)
     - 0.00 (before repair -0.27)
     - not run
     - not run
     - not run
     - 66,796
     - 8,903 with scan
     - r04-delay-mapping
   * - r05
     - a856a2a (RTL), 0b67ca1 (flow)
     - GDS, whole sign-off
     - -0.80
     - -0.0008
     - -3.0 ps, 3 endpoints
     - 0
     - 2 markers
     - 65,456
     - 8,770 with scan
     - r05-first-full-pass
   * - r06
     - a856a2a (RTL), 2f0061e (flow)
     - GDS, whole sign-off
     - -29.2
     - -0.052
     - -27.7 ps, 1 endpoint (SS); -20.1 ps, 2 (FF)
     - 0
     - 2 markers
     - 65,456
     - 8,770 with scan
     - r06-closure-pass
   * - r07
     - a856a2a (RTL), 1dfb5f3 (flow)
     - GDS, whole sign-off of the base database; ECO stage
     - -18.5
     - -0.345
     - -0.5 ps, 1 endpoint (FF)
     - 0
     - none
     - 65,456
     - 8,770 with scan
     - r07-closure-eco
   * - r07 ECO
     - 4b7ae86 (ECO stage on r07's base, attempt 6)
     - GDS of the flow variant ``eco``, whole sign-off
     - +14.1
     - 0.000
     - +5.9 ps (FF)
     - 0
     - 1 marker at sign-off (pending)
     - 65,456
     - 8,770 with scan
     - r07-closure-eco
   * - r07 ECO 7
     - 6b83a49 (ECO stage on r07's base, attempt 7)
     - GDS of the flow variant ``eco`` (A0), whole sign-off
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off
     - 65,456
     - 8,770 with scan
     - r07-closure-eco
   * - r08
     - df1b9fd (B1 change script on A0, build b1-1)
     - B1 database, GDS, whole sign-off of B1, XOR against A0
     - +14.3
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off; XOR: M1 changed in 149 pieces
     - 65,307 (patched RTL)
     - n/a
     - r08-b1-on-a0
   * - r09
     - 595caba (flow and ECO stage from an empty build folder, A0)
     - GDS of the flow variant ``eco`` (A0), whole sign-off
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off
     - 65,456
     - 8,770 with scan
     - r09-clean-rebuild
   * - r09 B1
     - f88f27d (B1 change script on r09's A0, build b1-4)
     - B1 database, GDS, whole sign-off of B1, XOR against A0
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off; XOR: M1 changed in 27 pieces
     - 65,307 (patched RTL)
     - n/a
     - r09-clean-rebuild
   * - r10
     - be06a2d (ECO stage with the mended marker lookup on r09's base; B1 with the landing stage)
     - GDS of ``eco`` and ``b1``; sign-off ``power``, ``ir`` and ``frozen`` only, XOR
     - n/a
     - n/a
     - n/a
     - 0
     - XOR: devices, contacts and M1 unchanged
     - as r09
     - as r09
     - r10-release-preparation
   * - r11
     - be06a2d, 81f258c (release run from an empty build folder, A0)
     - GDS of ``eco`` (A0), whole sign-off, own checks, views
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off
     - 65,456
     - 8,770 with scan
     - r11-release
   * - r11 B1
     - be06a2d, 81f258c (release run, B1 on r11's A0)
     - B1 database, GDS, whole sign-off of B1, XOR against A0, views
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - 1 corner-spacing marker at sign-off; XOR: devices, contacts and M1 unchanged
     - 65,307 (patched RTL)
     - n/a
     - r11-release
   * - r12 B1
     - 2dd73ea (B1 on r11's A0)
     - B1 database, GDS, whole sign-off of B1, XOR against A0, views; the route check on r11's B1
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off (routing failed only on the stale pending row); route check: r11's marker on r11's B1, none on r12's
     - 65,307 (patched RTL)
     - n/a
     - r12-b1-landing-check
   * - r13
     - 4ae0e19, 14d4f3e (first release run of 1.1)
     - cut off by the machine's shutdown during B1's sign-off run; its build and logs were lost, and no figure is taken from it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r14-release
   * - r14
     - 14d4f3e (release run of 1.1 from an empty build folder, A0)
     - GDS of ``eco`` (A0), whole sign-off and ``--release``, own checks, index loop, views
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off
     - 65,456
     - 8,770 with scan
     - r14-release
   * - r14 B1
     - 14d4f3e (release run of 1.1, B1 on r14's A0)
     - B1 database, GDS, whole sign-off and ``--release`` of B1, XOR against A0, views
     - +14.0
     - 0.000
     - +5.9 ps (FF)
     - 0
     - none at sign-off; route check: none standing of 631 on 99 nets; XOR: devices, contacts and M1 unchanged
     - 65,307 (patched RTL)
     - n/a
     - r14-release
   * - r15 C0
     - this record's commit (C0 to the clock tree, beside A0 rebuilt at c93e04d)
     - C0 tree and hold repair, placement parasitics; not routed
     - +10.2 (tree, SS)
     - 0.000
     - +11.6 ps (tree, FF)
     - n/a
     - n/a
     - 65,362
     - 9,404.9 at the tree, every cell
     - r15-c0-tree-trials
   * - r16 C0
     - ba7ceb3 (C0 from r15's placement; pins differ from A0's)
     - C0 tree with late macro gates a stage up, route, ECO, whole sign-off and ``--release``, views
     - +10.6
     - 0.000
     - +5.5 ps (FF)
     - 0
     - none at sign-off
     - 65,339
     - 9,269.8 at sign-off (``cell_area_um2``)
     - r16-c0-signoff
   * - r17 C0
     - 00f19ea (C0 on A0's pins, rebuilt from synthesis; sign-off at 9000890)
     - C0 tree with late macro gates back or a level higher, route, ECO, views, own checks, abstract check, whole
       sign-off
     - +18.9
     - 0.000
     - +5.5 ps (FF)
     - 0
     - none at sign-off
     - 65,339
     - 9,286.9 at sign-off (``cell_area_um2``)
     - r17-c0-a0-pins
   * - r18 C0, A0, B1
     - d351201 (C0 with the EtherType and sampler repairs, rebuilt from synthesis; A0 and B1 from e4d2b81; release
       make at 4f7170d)
     - all three revisions into an empty build folder, C0's tree trials, route, ECO, views, own checks, whole sign-off
       and ``--release`` on each
     - +9.9 (C0)
     - 0.000
     - +2.4 ps (FF, C0)
     - 0
     - none at sign-off
     - 65,441 (C0)
     - 9,316.9 at sign-off (``cell_area_um2``, C0)
     - r18-c0-repair
   * - r19 C0
     - 49bc704 (C0's port clock stage on run r18's ECO database)
     - port clock stage, views, own checks, whole sign-off and ``--release`` of C0
     - +9.9
     - 0.000
     - +3.7 ps (FF)
     - 0
     - none at sign-off
     - 65,441
     - 9,322.2 at sign-off (``cell_area_um2``)
     - r19-c0-port-clock
