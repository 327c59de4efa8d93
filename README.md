# Ganga-CCE

Ganga-CCE is the congestion control engine of one 800 Gb/s port group of a 12.8 Tb/s Ethernet fabric chip, which
carries 16 copies. On the egress side it samples one queue event per cycle over 128 queues and sends IEEE 802.1Qau
congestion notification messages. On the ingress side it parses notifications from the fabric, keeps a rate limiter for
each active flow and returns a verdict for one descriptor per cycle: pass, or the cycle at which the frame becomes
eligible. It is one flat ASAP7 block, `ganga_cce`, at 1.2 GHz with 23 fakeram macros. A0 is the first tape-out
database; B1 is its metal-only revision from spare cells, which adds the cut-limit clamp and the sample drop flag. C0 is
the all-layer revision for the next tape-out: B1's function on A0's outline and pins, with every macro clock pin behind a
clock gate of its own port's enable and the scan chains stitched after the clock tree. C0 also sends and requires the CNM
EtherType of IEEE 802.1Qau (0x22E7) at bytes 16-17, and its sampler takes one value of each configuration field for each
event. C0 with those repairs is rebuilt and routed (run r18); a stage after its ECO moves its late port registers onto
clock buffers of their own, and it ends SIGNOFF PASS with every own check passing (run r19). 16 of its 40 macro clocks
come later than A0's, and release 1.2 is not made (see *Signed off and open*).

![routed layout of A0 (run r07) with its clock trunk (blue) and tree (red)](runs/layout.png)

![routed layout of C0 (run r19) with its clock trunk (blue) and tree (red)](runs/layout_c0.png)

## Targets and results

A0's and B1's figures come from run r14 (`runs/r14-release.rst`), the release run of 1.1: a clean checkout of commit 14d4f3e
into an empty build folder and one `make -k -j4 release`, with both whole sign-off runs (sign-off 1.6d, `--record`,
figures in `runs/signoff.csv`), both `--release` runs and the own checks on the same databases. A0's figures equal
release 1.0's (run r11) to the last digit.

C0's column comes from run r19 (`runs/r19-c0-port-clock.rst`): run r18's database (`runs/r18-c0-repair.rst`, C0 with
the EtherType and sampler repairs, rebuilt from synthesis at commit d351201 into an empty build folder and taken
through its ECO stage) with the port clock stage of commit 49bc704 on it, its whole sign-off run (`make signoff-c0`,
sign-off 1.6d, `--record`, figures in `runs/signoff.csv`), its `--release` run and the own checks on the same
database.

| Target | Limit | A0 | B1 | C0 (r19) | From |
|---|---|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns) | setup +14.0 ps at SS | +14.0 ps at SS | setup +9.9 ps at SS | sign-off `slack` |
| Scan shift clock | 100 MHz | setup +573.1 ps at SS | met (48 of 48) | setup +604.1 ps at SS | sign-off `slack` |
| Hold | no negative slack | +5.9 ps at FF | +5.9 ps at FF | +3.7 ps at FF | sign-off `slack` |
| Index loop | at least 60 ps of setup slack at SS | 197.3 ps (`make timing-final`) | 199.2 ps (the change script) | not measured in runs r18 and r19 (190.8 ps in run r17) | |
| Descriptor throughput | `desc + allowed_stall` at least 1,000 per kcycle | 975.34 + 24.66 | 975.34 + 24.66 | 975.34 + 24.66 (the bench with C0's CNM EtherType) | sign-off `goals` |
| Queue events | 1,000 per kcycle | 1,000 | 1,000 | 1,000 | sign-off `goals` |
| Verdict latency | at most 13 cycles | 12 | 12 | 12 | sign-off `goals` |
| Coverage | 90% of lines and branches | 99.5%, 98.8% | 99.5%, 98.9% | 99.5%, 98.9% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Cells | about 50,000 (at most 150,000 synthesized) | 65,433 synthesized, and 23 macros | A0's, 21 spares connected | 65,441 synthesized, 32 macro clock gates | sign-off `size` |
| Outline | 3:2, die at most 32,125 um2 | 219.51 x 146.34 um (32,123 um2) | A0's | A0's outline and pins (`make abstract-check-c0`: 0 differences, 805 pins) | sign-off `placement`, `frozen` |
| Starting utilization | 52% | 54.21% final with taps | A0's cells | 52.27% placed, 53.87% final with taps | `make check-utilization` |
| SLVT share | at most 35% of cells | 10.75% final, 15.34% synthesized | A0's cells | 10.88% final, 15.32% synthesized | `make check-slvt` |
| Insertion delay, skew | 350 ps, 80 ps at SS | 301.0 ps, 51.1 ps | A0's tree | 335.6 ps, 78.2 ps | `make check-clock-tree` |
| Port registers | within 30 ps of the mean arrival | worst +15.6 ps | passes | worst -27.3 ps, after the port clock stage moved 17 late ones (run r18: 15 over 30 ps, worst +38.7 ps); sign-off's port skew 24.5 ps against its 41.65 ps | `make check-clock-tree`, sign-off `clocks` |
| Clock slew | 60 ps at TT | 47.4 ps | passes | 47.6 ps | sign-off `clocks` |
| Signal slew | 0.32 ns at SS | no pin over | no pin over | no pin over | sign-off `electrical` |
| Spare cells | at least 1,000 over the core, 32 scan flops | 1,130 gates, 32 scan flops, 113 ties | 21 of them used | 1,130 gates, 32 scan flops, 113 ties | `make check-spares`, the change script |
| Scan chains | 8 in `clk`, 1 in `hclk` | 8 of 1,236 flops, 1 of 84, shifted through | A0's chains | 1,243 x 5 and 1,242 x 3, 1 of 84, stitched leaf by leaf with no hop to a later leaf, shifted through; the 17 moved port registers' hops now reach later flops, and are hold-repaired | `make scan-shift` |
| Static IR drop | 2% per rail | 1.43% VSS, 1.26% VDD (macros at their views' power); 1.31%, 1.27% at the budget's | 1.43% on the worse rail | 0.57% on the worse rail (macros at their views' power); 1.39% VDD, 1.00% VSS at the budget's | sign-off `ir`, `make check-ir` |
| Routing, DRC, LVS | clean | clean | clean; no marker stands in the route check of the 99 nets B1 changed | clean | sign-off `routing`, `drc`, `lvs` |
| Metal-only change | devices, contacts and M1 unchanged | | devices, contacts and M1 identical; the 90 M1 nets are exactly `frozen`'s exceptions | does not apply | `make xor`, sign-off `frozen` |
| Hand-off views | committed views equal the built ones | abstract, Liberty SS/TT/FF | abstract, Liberty SS/TT/FF | abstract, Liberty SS/TT/FF (of the r19 database) | sign-off `rebuilt` |
| Power | at most 100 mW for C0 | 156.4 mW at the workload (132.1 mW macros) | 156.4 mW (132.1 mW macros) | 46.0 mW (22.0 mW macros) | sign-off `power` |

## Signed off and open

Release 1.1 (commit 14d4f3e, run r14) is signed off on both revisions. A0 ends SIGNOFF PASS with 29 checks and
`--release` PASS with 30; B1 ends SIGNOFF PASS with 30 checks and `--release` PASS with 31 (`antenna`, `levels` and
`faults` do not apply to this block, and `frozen` to A0). `signoff/pending` is empty. The committed views equal the
ones the run built (`rebuilt` passes on both revisions), and `make a0` at 14d4f3e rebuilds nothing.

The RTL was frozen at commit a856a2a. The RTL changes since are B1's patch (`eco/b1/rtl.patch`, applied by
`make b1-src`): the feedback cut limit and the sticky sample drop flag, which the customer's incast qualification asked
for, and C0's patch on B1's sources (`eco/c0/rtl.patch`, applied by `make c0-src`); A0's RTL is unchanged.

C0's sources are B1's patched sources with `eco/c0/rtl.patch` and the bench patch `eco/c0/tb.patch`. Against B1, C0
sends and requires 0x22E7 at bytes 16-17 of a CNM, where A0 and B1 use 0x22E9, so C0 drops their CNMs and they drop
C0's; and each queue event takes one value of each sampler field, where in A0 and B1 a `W_SHIFT` or `SAMPLE_BYTES`
write can mix two values in one event (*Ganga-CCE interface*, *Revision C0*). C0 passes the locked testbench with its
own CNM EtherType and B1's figures, its clock-count test, and its test of register writes with queue events in flight,
which fails on both copies whose sampler reads a field twice.

C0 ships as the flow variant of its port clock stage (`flow/c0_port_clock.tcl`, `make c0`), which runs on the ECO
stage's routed database. In run r18 the own clock check found 15 port registers, 13 of them `u_lookup/d0_length`, 33.3
to 38.7 ps after the mean arrival against the specification's 30 ps; the stage moved the 17 port registers more than
20 ps late onto three buffers of their own on an earlier net of the tree, routed, extracted and repaired the hold that
the earlier clock costs (66 cells). On that database (run r19) C0 ends SIGNOFF PASS with 29 checks (`--record`) and
`--release` PASS with 30 (`record` 21 of 21), and every own check passes with its bad input rejected: no port register
lies more than 27.3 ps from the mean, insertion is 335.6 ps and skew 78.2 ps at SS. The committed views in `views/c0`
equal the built ones, and its abstract equals A0's. Power is 46.0 mW at SS on the workload against A0's 156.4 mW, and
the standard-cell area at sign-off is 9,322.2 um2 against the limit of 9,400.

In run r18 A0 and B1 were rebuilt from the sources into an empty build folder and repeat release 1.1's
databases: A0's sign-off figures and both revisions' views equal release 1.1's, and both end SIGNOFF PASS and
`--release` PASS (A0 29 and 30 checks, B1 30 and 31). That run's one `make -k -j4 release SIGNOFF_JOBS=6` took 58 min
and ended with exit status 2, from C0's own clock check alone, which the port clock stage has since mended.

Open, with its reason:

- **C0's macro clocks.** On the extracted databases 16 of C0's 40 macro clock pins arrive at FF later than A0's, by up
  to 8.5 ps (bank 1's read pins), with the mean 156.2 ps against A0's 160.6 ps (run r19). The port clock stage made
  ways 1 and 3 later (+6.7 and +4.4 ps against +3.9 and -6.4 in run r18), since it loads and reroutes the net above
  their gates. Run r17 had 5 late by up to 5.4 ps.
- **C0's clock margins.** The port clock stage reroutes each feed net that it loads as a whole, which moved other
  arrivals on that net by up to 15 ps: skew rose to 78.2 ps against 80, insertion to 335.6 ps against 350 (run r19).
- **The tree scripts' port loop** (`flow/cts.tcl`, `flow/c0_cts.tcl`) finds registers by a name without escapes and so
  sees only 18 of the 1,519 port registers; taken by their database names, moving the late ones made the tree later
  everywhere (run r18, trials 9 and 10). C0's late port registers are moved by the port clock stage instead; A0
  meets its port budget without it.
- **Scan hops against the clock.** Chains are stitched leaf by leaf with no hop to a later leaf, but on the finished
  database 917 of C0's 10,016 hops reach a flop clocked later at FF by more than 0.5 ps (897 before the port clock
  stage), by up to 39.0 ps for a moved register (`make c0-scan-hops`, run r19). Their hold is sign-off's, and passes.
- **Release 1.2** is not made: no `make release` from a clean checkout has been run since C0's port clock stage. A0's
  and B1's parts of it passed in run r18.
- The functional hold class (A0 2,837, C0 2,538 in run r18) is mostly input ports held by their minimum input delay of 0 from the
  registers' mean arrival with the tree's 12 ps margin, and paths into macro pins through logic (runs r15 to r18).
- `flow/c0_cts.tcl` and `flow/c0_scan_stitch.tcl` repeat A0's `flow/cts.tcl` and `flow/scan_stitch.tcl` with C0's
  changes, `flow/c0_port_clock.tcl` repeats the session setup, scan-enable hold-off and flavour list of A0's
  `flow/eco.tcl`, and `scripts/port_registers.tcl` the port search of both tree scripts, since editing A0's scripts
  would change A0's stage keys.

- 20 hold buffers from A0's ECO stage went in before the new clock nets were extracted, and the extracted result may
  not need them all. 4,768 hold buffers came from the tree.
- A0's ECO stage checks its route with the router's checker in one pass and leaves out markers within 45 nm of its
  3.99 um tile edges; sign-off's routing check judges the result. B1's stages use the check in passes whose tile edges
  differ (`route_check`), which leaves no marker out unseen; moving A0's stage onto it would change A0's stage key.
- Mutant survivors that no test can catch, with the proof of each in the design review (*Mutation survivors*): the
  pending-allocation table's reset write address, the timer shifter's terms above 23 and `rst_n_sync` in the command
  path's reset.
- Every figure that rests on the fakeram macros' timing or power is an estimate.

The long status of each run is in `runs/` (`runs/index.rst` lists them), and the integration notes are in
`doc/integration.rst`.

## Releases

| Release | Commit | Run | A0 | B1 | C0 |
|---|---|---|---|---|---|
| 1.2 | not made | r18, r19 | SIGNOFF PASS, `--release` PASS (r18) | SIGNOFF PASS, `--release` PASS (r18) | run r19: SIGNOFF PASS and `--release` PASS, own checks pass; no clean-checkout release make since |
| 1.1 | 14d4f3e | r14 | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS | |
| 1.0 | 81f258c | r11 | SIGNOFF PASS, `--release` PASS | built, not signed off (one routing marker) | |

Each release's abstract and timing models at SS, TT and FF are committed in `views/a0` and `views/b1` (`views/BUILT`
names the command and commit that wrote them), and sign-off's `rebuilt` check compares them with the views that the
run builds. C0's, of run r19's database, are in `views/c0` (`views/c0/BUILT`). GDS, netlists, SPEF and SDC are built by `make views` and `make views VARIANT=b1` into `build/views/eco`
and `build/views/b1`, and are not committed.

## Tools

The project needs OpenROAD-flow-scripts (in `$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout (and its Python module in `$PYTHON_EXE`), Python 3 with pytest, and the `signoff`
command, which is the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: model tests; sign-off of lock, design, testbench, coverage and mutants on A0, and of lock, design and testbench on C0; C0's clock-count test and its test of register writes with queue events in flight, with that test's bad inputs; the four-state reset simulation, the frozen exception list and the abstract check, each with its bad input; the flow through global placement with its checks and their bad inputs, and `signoff run --early` |
| `make -k -j4 signoff SIGNOFF_JOBS=6` | both revisions to GDS, the own checks and the index loop, both revisions' views, both whole sign-off runs with `--record` (which compare the committed views with the built ones), the XOR and its bad input, the parts side by side |
| `make -k -j4 release SIGNOFF_JOBS=6` | `make signoff` and then `signoff run --release` on the three revisions (run r14, A0 and B1: 2 h 36 min from an empty build folder) |
| `make a0`, `make eco` | A0's final database (the flow variant `eco`, the ECO stage on the base database, `A0_VARIANT`) |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the base flow's stages |
| `make signoff-a0`, `make signoff-b1`, `make own-checks` | the parts of `make signoff` |
| `make layout-checks`, `make scan-shift`, `make reset-sim` | own checks of utilization, SLVT share, spare cells, clock tree, static drop at the budget's powers (`check-ir`), scan shift and reset; each has a `-bad` target that passes only when the check rejects its bad input |
| `make b1` | B1 from A0's final database by `flow/b1.tcl`, finished to GDS as the flow variant `b1` |
| `make b1-src`, `make b1-bench`, `make b1-bench-a0`, `make b1-synth` | B1's patched sources, its testbench on them and on A0's RTL, the patched RTL's synthesis |
| `make b1-except`, `make b1-except-check` | the frozen check's exceptions from B1's build, written into or compared with `signoff/ganga_cce_b1.toml` |
| `make xor`, `make xor-bad` | B1's GDS against A0's, layer by layer; the check on A0 with one M1 shape moved |
| `make views`, `make views VARIANT=b1` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views/eco` and `build/views/b1` |
| `make views-commit` | copies both revisions' LEF and Liberty into `views/a0` and `views/b1`, with `views/BUILT` |
| `make b1-route-check` | B1's route check in passes with shifted tile edges, again on a finished B1 database; fails when a marker stands |
| `make power-sources` | the bump model's feed points for sign-off |
| `make c0-src`, `make c0-bench` | C0's sources (B1's patched sources with `eco/c0/rtl.patch` and `eco/c0/tb.patch`) and the testbench on them |
| `make c0-clock-count`, `make c0-clock-count-bad` | every macro clock pin's edges against its port's accesses, and the workload's access rates; three broken-gate copies that must fail |
| `make c0-config-in-flight`, `make c0-config-in-flight-bad` | `W_SHIFT` and `SAMPLE_BYTES` written with queue events in flight, each sample against the old and the new value; two copies whose sampler reads a field twice, which must fail |
| `make c0-synth` to `make c0-cts`, `make c0-eco`, `make c0` | C0's flow stages in `build/c0/flow`: synthesis, floorplan, placement, repair, tree (`c0-tree`), chains and hold repair (`c0-cts`), route, final, ECO (`c0-eco`), and the port clock stage (`c0`), whose flow variant `port` C0 ships as |
| `make c0-scan-hops` | scan hops of C0's final database whose capturing flop is clocked later at FF than its launching one |
| `make hold-classes` | hold buffers by class and standard-cell area on both revisions' tree databases |
| `make abstract-check`, `make abstract-check-bad` | a LEF against A0's in outline, pins and layers, and nine bad abstracts that must fail |
| `make c0-macro-reference` | A0's macro clock arrivals on its tree database (`flow/c0_macro_clock_a0.txt`), which C0's tree must not come after at FF |
| `make views-c0`, `make views-commit-c0` | C0's views in `build/views/c0`, and their LEF and Liberty copied into `views/c0` with `views/c0/BUILT` |
| `make own-checks-c0`, `make abstract-check-c0`, `make signoff-c0`, `make release-c0`, `make c0-power` | C0's own checks with their bad inputs, its abstract against A0's, its whole sign-off run with `--record` and its release bars, and the power of A0 against C0 by group |
| `make c0-layout-picture` | `runs/layout_c0.png` from C0's final database |

Every stage is keyed on the content of its inputs. Builds go to `build/`. The flow runs at `NUM_CORES` = 10 threads,
since the router's result depends on the count; C0's runs at 4 through the clock tree and 10 from global routing on
(`C0_CORES`, `C0_ROUTE_CORES`). A whole-block detailed route peaks near 30 GB, so A0's and C0's take one lock in turn
(`build/route.lock`), which the ECO stages and B1's build share among themselves.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, four-state reset testbench, macro and cell models |
| `model/`, `tests/` | Python reference model, its tests, test inputs written here (`cases/`) and their generator |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | OpenROAD-flow-scripts configuration and the project's own stages (ECO, B1) |
| `scripts/`, `mk/` | the own checks, the XOR, drop maps, and their make targets |
| `signoff/` | sign-off configurations, locked limits, bump feed points, open items (`pending`) |
| `views/` | the committed hand-off views of both revisions (abstract, timing models) |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | B1's change to the RTL, model and testbench, and C0's change to B1's RTL, as patches |
| `runs/` | run table, run records, pictures and the sign-off figures |
