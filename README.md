# Ganga-CCE

Ganga-CCE is the congestion control engine of one 800 Gb/s port group of a 12.8 Tb/s Ethernet fabric chip, which
carries 16 copies. On the egress side it samples one queue event per cycle over 128 queues and sends IEEE 802.1Qau
congestion notification messages. On the ingress side it parses notifications from the fabric, keeps a rate limiter for
each active flow and returns a verdict for one descriptor per cycle: pass, or the cycle at which the frame becomes
eligible. It is one flat ASAP7 block, `ganga_cce`, at 1.2 GHz with 23 fakeram macros.

![routed layout](runs/layout.png)

## Targets and results

Figures come from run r07 (`runs/r07-closure-eco.rst`): RTL at commit a856a2a, flow at commit 1dfb5f3 to the base
database, then the ECO stage (`make eco`, flow variant `eco`) of commit 6b83a49 on it, its seventh attempt, which is
A0 (`A0_VARIANT=eco`). Run r09 (`runs/r09-clean-rebuild.rst`) rebuilt A0 by `make a0` from an empty build folder at
commit 595caba, whose flow and ECO files are those of commit 4151cec, and its whole sign-off run wrote
`runs/signoff.csv` unchanged to the last digit: every figure below holds for both. Sign-off figures are those of the
whole sign-off run of that database (sign-off 1.6d, `--record`, see the run records), on the extracted layout with
propagated clocks, the worst over both modes, with the feed points of the committed `signoff/power_sources.toml`
(unchanged since run r06). The project's own checks ran on the same database in both runs. The column "r07 base"
gives the base database's figures before the ECO stage, for comparison.

| Target | Limit | Measured (A0, r07 with ECO) | r07 base | From |
|---|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns) | setup slack +14.0 ps at SS, +108.5 ps at TT | -18.5 ps at SS (62 endpoints) | sign-off `slack` |
| Scan shift clock | 100 MHz | setup +573.1 ps at SS | +573.1 ps | sign-off `slack` |
| Index loop slack | at least 60 ps at SS | 197.3 ps | 195.9 ps | `make timing-final` |
| Hold | no negative slack | +5.9 ps at FF | -0.5 ps at FF (1 endpoint) | sign-off `slack` |
| Descriptor throughput | `desc + allowed_stall` at least 1,000 per kcycle | 975.34 + 24.66 = 1,000.0 | same | sign-off `goals` |
| Queue events | 1,000 per kcycle | 1,000 | same | sign-off `goals` |
| Verdict latency | at most 13 cycles | 12 | same | sign-off `goals` |
| Coverage | 90% of lines and branches | 99.5% and 98.8% | same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Cells | about 50,000 (sign-off: at most 150,000 synthesized) | 65,433 synthesized | same | sign-off `size` |
| Outline | 3:2, die at most 32,125 um2 | die 219.51 x 146.34 um (32,123 um2), core 217.35 x 144.18 um | same | sign-off `placement`, `goals` |
| Starting utilization | 52% | 52.16% placed, 54.21% final with taps | 54.20% final | `make check-utilization` |
| SLVT share | at most 35% of cells | 10.75% final, 15.34% synthesized | 9.89% final | `make check-slvt` |
| Insertion delay, skew | 350 ps, 80 ps at SS | 301.0 ps latest at a bank macro (flops 298.4 ps, mean 277.5 ps), 51.1 ps | 354.8 ps, 60.4 ps | `make check-clock-tree` |
| Port registers | within 30 ps of the mean arrival | 1,530 registers, worst +15.6 ps | worst -23.5 ps | `make check-clock-tree`, sign-off `clocks` |
| Clock slew | 60 ps at TT | 47.4 ps | 75.2 ps (34 pins over) | sign-off `clocks` |
| Signal slew | 0.32 ns at SS | no pin over | 0.364 ns (24 pins over) | sign-off `electrical` |
| Spare cells | at least 1,000 spread over the core, 32 scan flops | 1,130 gates and 32 scan flops, 113 ties, in every open tile; flops on leaves and chains | same | `make check-spares` |
| Scan chains | 8 in `clk`, 1 in `hclk` | 8 of 1,236 flops, 1 of 84, shifted through on the final netlist | same | `make scan-shift` |
| Static IR drop | 2% per rail | sign-off: VSS 2.06%, VDD passes (pending, `tool:`); `flow/ir.tcl`: 1.27% VDD, 1.31% VSS | sign-off VSS 2.06%, VDD 1.82% | sign-off `ir`, `make check-ir` |
| Routing | no marker | none | none | sign-off `routing` |
| Power | | 219.4 mW at the workload (195.1 mW of it macros) | 218.1 mW | sign-off `power` |

![routed layout of A0 with its clock trunk (blue) and tree (red)](runs/layout.png)

![ground drop of A0 at sign-off, over the bank array](runs/ir_vss.png)

## Status

A0 is not signed off. The whole sign-off run of A0 (the ECO stage's seventh attempt) ended SIGNOFF OPEN: 27 checks
passed, among them slack, electrical, clocks, routing, parasitics, lvs, drc, gatesim, mutants and rtl; open is only
`ir`, the `tool:` row of `signoff/pending` (see Open in A0). Every own check passes on it. Run r09 rebuilt the same
database from an empty build folder (`make a0`, 2 h 53 min at 10 threads) with the ECO stage's files as they now
stand, and its sign-off run and own checks gave the same verdict and the same figures.

A0 is the ECO stage's database on run r07's base (`A0_VARIANT=eco`, the default). The stage repairs by threshold
flavour first (`flow/vt_swap.tcl`): an LVT cell and its SLVT twin share outline and pins, so a swap needs no routing
and times exactly on the extraction. The clock tree's buffers and inverters went to SLVT (latest arrival 354.8 to
301.0 ps), 165 cells on setup paths to SLVT and 9 on hold paths back to LVT. Only what a swap cannot mend changed
cells: the three slow clock leaves were split, three scan-out drivers and two load clusters at the slew limit got
stronger drive, and 20 hold buffers went in; those 55 nets and 71 crossing nets were routed in a scratch session
with every other net held as fixed wiring, patches included, checked by the router's checker on a written copy,
extracted on a copy and timed again. Seven attempts are in the run record: feeding late leaves from higher up made the
tree later everywhere; repairing new nets without parasitics left setup at -19.0 ps; extracting the routed database in
the stage's own session dropped every wire patch (thousands of corner-spacing and minimum-area markers at sign-off);
writing every router stub as a patch left 21 nets with partial parasitics; the sixth left one corner-spacing marker
against a held net's patch, because the held wiring lacked the router's patches; the seventh holds them.

RTL freeze: the RTL is frozen at commit a856a2a. From then on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit. B1's RTL change lives as a patch in `eco/b1` and never touches `rtl/`.

Closed: the specification and interface, the design review with its cases, the reference model, the RTL of every unit
at full size with 23 macros, `LIMITERS` = 512 and 22 clock gates, the testbench (12 runs), the constraints of both
modes, and the flow from synthesis to GDS in a fixed outline: constants tied at their loads, scan replacement and
stitching with buffered scan inputs, spare cells in every tile, the clock trunk and tree with balanced gates and macro
clock pins, global routing with no overflow, detailed routing with no marker, fill and GDS, and the ECO stage. Against
run r07's base database, the ECO closed setup, hold, signal slew, clock slew at TT and the clock tree's insertion
delay (own check). The own checks of utilization, SLVT share, spares, clock tree with port registers, static drop
(`flow/ir.tcl`), scan shift through every chain of the final netlist and the four-state reset pass on A0, and each
rejects its bad input.

Open in A0:

- Static IR drop: sign-off reads 2.06% on VSS at the upper bank row after the third grid and floorplan design,
  while `flow/ir.tcl` with the specification's macro powers reads 1.27% and 1.31%. Sign-off adds the configuration's
  macro power to the fakeram views' own internal power, so it counts more than the specification's budget; sign-off
  1.6d reads the same. The item is a `tool:` row in `signoff/pending`, and `make check-ir` (in `make own-checks` and
  `make signoff`) stands in for it.
- Hold buffers: 4,768 at the tree (1,601 on scan-shift endpoints, 330 on macro inputs, 2,837 functional), and 20
  more from the ECO stage, put in before the new clock nets were extracted; the extracted result may not need them all.
- The ECO stage's route check (`drt::check_drc`) reports false markers along its 3.99 um tile lines, which the stage
  leaves out within 45 nm of such a line, at the risk of missing a true marker there. It also missed the marker that
  sign-off found on the sixth attempt, so it is not the same check as sign-off's; sign-off's routing check judges the
  result.
- The scratch route's check looks up the nets that its markers name with the report's escapes taken out, so it never
  opens a net whose name holds brackets, which the database keeps escaped. On A0 the one marker of the ECO stage's
  check names such a net (`u_limiter/bank_read_data\[102\]`, an end-of-line keep-out on M6 that sign-off's routing
  check does not find), and it was left. The shared procedure is kept as it is, since a fix would change A0; B1's
  script opens such nets itself.
- Mutant survivors of the sign-off runs, listed as weaknesses of the testbench: the clock inverted at the gate of
  a counter (`u_regs.g_counter[6]`), which shows only when a read takes its response in the cycle of a count; a
  constant address bit of the lookup's pending-allocation table, not reached by bursts of new keys in one set; a
  timer-shifter term for shifts above 23, which cannot be reached because `TIMER_SHIFT` stores 23 for any larger
  value; and the command path's reset, not reached by a core reset at each of 24 offsets after a register write.

B1, the metal-only revision from spare cells, is built from A0 by its change script and judged, but it is not signed
off: as built it changes M1 in 27 small pieces (run r09, `runs/r09-clean-rebuild.rst`; run r08,
`runs/r08-b1-on-a0.rst`, for the builds before). Its plan is in the specification (*B1 revision*) and the interface
(*Revisions A0 and B1*), and a fresh review of it gave design review rows R16 to R25, each fixed in the plan. `eco/b1`
holds the RTL, model and testbench changes. The patched testbench passes 16 of 16 runs on the patched RTL and fails
its 21 new cases on A0's RTL (`make b1-bench-a0`). `flow/b1.tcl` takes the 8 gates of the cut limit and the 12 gates
and spare flop of the drop flag from the nearest free spares, checks that no cell is added, removed, moved or resized,
routes the changed nets on M2 to M7 in a scratch session in which every other net, every clock net among them, is held
as fixed wiring with its patches, extracts a written copy and times the changed paths. To keep A0's M1, the route
takes M1 as the router's via-in-pin layer (`flow/b1_scratch.tcl`), so that new VIA12s land inside their pins, and each
A0 landing that the new route no longer uses stays as an M1 patch.

On A0 (build b1-4, `make b1` at commit f88f27d, 68 minutes at 10 threads) every changed path met at SS and FF without
a hold buffer, the index loop keeps 199.3 ps of setup slack at SS, and the route left no marker. Sign-off of B1
(`signoff/ganga_cce_b1.toml`, `--record`, SIGNOFF OPEN, 27 checks passed, figures in `runs/signoff.csv`) proves the B1 netlist equal
to the patched RTL (`equiv`, `rtl`), and passes the patched testbench, slack (setup +14.0 ps, hold
+5.9 ps), electrical, clocks, routing, lvs and drc; open are `ir`, A0's `tool:` row, and `frozen` on M1. The
project's XOR (`scripts/xor_gds.py`) finds no device or contact layer changed and M1 changed in 27 pieces (149 in
build b1-1): the unused A0 landings kept as patches left no difference, and every piece is a new VIA12 on the end of a
pin's short horizontal bar near the cell's side, where the router's via-in-pin test measures only the horizontal
overreach.

| Target | Limit | B1 (run r09, build b1-4) | From |
|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns) | setup +14.0 ps at SS | sign-off `slack` |
| Index loop slack | at least 60 ps at SS | 199.3 ps | the change script's timing report |
| Hold | no negative slack | +5.9 ps at FF | sign-off `slack` |
| Gates per change | at most 30 | 8 (cut limit), 13 (flag), no hold buffer | the change script |
| Cells added, removed, moved, resized | none | none | sign-off `goals`, `frozen` |
| Equivalence | B1 netlist equal to the patched RTL | proved | sign-off `equiv`, `rtl` |
| Patched testbench | every run passes | 16 of 16 | sign-off `bench` |
| Mutants | as A0 | 26 of 30, 19 of 20 in control | sign-off `mutants` |
| Devices, contacts | unchanged from A0 | unchanged | `make xor` |
| M1 | unchanged from A0 | 27 pieces changed (pending) | `make xor`, sign-off `frozen` |
| Static IR drop | 2% per rail | VSS 2.06% (pending, `tool:`), as A0 | sign-off `ir` |
| Power | | 219.4 mW | sign-off `power` |

Open in B1:

- M1: the XOR must show M1 unchanged; 27 new landings reach 11 nm past a pin. A trial on b1-4's database moved each
  such via along its M2 track onto the pin's vertical bar, with an M2 segment from the old place: 26 could move (by 18
  nm or less), and the landing of `u_limiter/_11169_`, on the one track that meets its `AOI221x1` output only at the
  horizontal bar, needs another track. The router's checker on the corrected copy found 8 markers at 3 of the moved
  vias (end-of-line keep-out, spacing and corner spacing on M2 against a neighbour), so 23 of the 27 moves hold as
  they are and the other 4 landings need those nets routed again with the pins' side ends closed. That correction is
  not yet a stage of the flow. The `frozen` item counts every new VIA12 as an M1 change (90 nets in b1-4), which any
  reconnection of an M1 pin makes; once the XOR shows M1 unchanged, that item is a case for a `tool:` row.
- Release 1.0 is not made: B1 is not signed off, and A0 carries the `ir` `tool:` row, so `signoff run --release`,
  which allows nothing open, cannot pass.
- Mutant survivors of B1's sign-off run (run r09), listed as weaknesses of the testbench: the counter's clock gate,
  the pending-allocation table's address bit and the timer shifter's term above 23, as in A0's run; bit 29 of
  `time_step` inverted in the limiter's `32'h4000_0000 - time_step`, which the bench does not reach with a timer step
  that large; and in control the command path's reset. No test was added for them.

The XOR check fails A0's GDS with one M1 shape moved (`make xor-bad` on A0, 492 differing shapes), counts a moved M2
shape on M2 and passes A0 against itself. `make views` built A0's hand-off views (`build/views/eco`, run r09) and B1's of build b1-4 (`build/views/b1`);
`doc/integration.rst` gives the integration notes.

`make signoff` (best with `make -k`) rebuilds both revisions from the sources, runs the own checks, both whole sign-off
runs (with `--record`) and the XOR. From an empty build folder, run r09 took 2 h 53 min for `make a0` at 10 threads
(1 h 39 min of it detailed routing, at a peak of 30.0 GB, so nothing heavy may run beside it on a 48 GB machine; the
ECO stage 37 minutes), 32 minutes for A0's sign-off run at 8 jobs and 20 minutes for the own checks beside it; then
68 minutes for `make b1` at 10 threads, 27 minutes for B1's sign-off run at 10 jobs, 9 minutes for `make xor` and 14
for `make xor-bad`. Those parts ran as separate `make` targets of `make signoff`, not as one `make signoff` command.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, the four-state reset testbench, the macros' behavioural models and models of two kit cells |
| `model/` | Python reference model |
| `tests/` | model tests, test inputs written here (`cases/`) and their generator |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl and Python hooks and the project's own stages |
| `scripts/` | the project's own checks, the XOR and the drop maps |
| `mk/` | make targets of the own checks |
| `signoff/` | sign-off configuration, locked limits, the bump model's feed points and open items |
| `doc/` | specification, interface, design review, integration notes |
| `eco/` | B1's change to the RTL, model and testbench, as patches |
| `runs/` | run table, run records, layout picture and the sign-off figures |

## Tools

The project needs OpenROAD-flow-scripts (in `$FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout (and its Python module in `$PYTHON_EXE`), Python 3 with pytest, and the `signoff` command, which is the project's sign-off.
Only a run that ends in SIGNOFF PASS is signed off.

## Building

| Command | Result |
|---|---|
| `make ci` | the test command: model tests; sign-off of lock, design, testbench, coverage and mutants, and the four-state reset simulation with its bad input, beside the flow through global placement with its checks and their bad inputs and `signoff run --early` |
| `make synth`, `make place`, `make place-repair` | synthesized netlist, placed database, setup repair of the placed database |
| `make cts`, `make route`, `make final` | clock tree, routed database, final database with netlist, SPEF and GDS |
| `make eco` | the ECO stage on the routed database, finished to GDS as the flow variant `eco` |
| `make a0` | A0's final database, of the variant `A0_VARIANT` (`eco`, the default, or `base`) |
| `make signoff` | both revisions to GDS, the own checks, both whole sign-off runs and the XOR; `make -k signoff` runs every part whatever fails |
| `make signoff-a0`, `make signoff-b1`, `make own-checks` | the parts of `make signoff` |
| `make layout-checks`, `make scan-shift`, `make reset-sim` | the own checks of utilization, SLVT share, spare cells, clock tree, static drop (`make check-ir`), scan shift and reset; each has a `-bad` target that passes only when the check rejects its bad input |
| `make b1-src`, `make b1-bench`, `make b1-bench-a0`, `make b1-synth` | B1's patched sources in `build/b1/src`, its testbench on them, the same testbench on A0's RTL (which must fail the new cases), and the patched RTL's synthesis |
| `make b1`, `make b1-dry-run`, `make b1-dry-run-bad` | B1 from A0's final database by `flow/b1.tcl`, finished to GDS as the flow variant `b1`; the script's choices without routing; its frozen check on a bad edit |
| `make xor`, `make xor-bad` | B1's GDS against A0's, layer by layer; the check on A0 with one M1 shape moved |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of a variant (`VARIANT`: A0's variant by default, or `base`, `eco`, `b1`) in `build/views` |
| `make power-sources` | the bump model's feed points for sign-off, from the final database |
| `make timing`, `make ir`, `make picture` | timing, static IR estimate and picture of the placed database |
| `make timing-final` | setup at SS on the final database with its SPEF, with the index loop |
| `make layout-picture`, `make ir-picture` | `runs/layout.png` from A0's final layout, and `runs/ir_vss.png` from the last sign-off run's ground drop |

Every stage is keyed on the content of its inputs and rebuilt when they change. Builds go to `build/`. `make signoff-a0`
runs sign-off with `-D variant=$(A0_VARIANT)`; the configuration's own default variant is `base`. The flow runs at
`NUM_CORES` = 10 threads by default, the count of run r07: the router's result depends on it.
