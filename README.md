# Ganga-CCE

Ganga-CCE is the congestion control engine of one 800 Gb/s port group of a 12.8 Tb/s Ethernet fabric chip, which
carries 16 copies. On the egress side it samples one queue event per cycle over 128 queues and sends IEEE 802.1Qau
congestion notification messages. On the ingress side it parses notifications from the fabric, keeps a rate limiter for
each active flow and returns a verdict for one descriptor per cycle: pass, or the cycle at which the frame becomes
eligible. It is one flat ASAP7 block, `ganga_cce`, at 1.2 GHz with 23 fakeram macros.

![routed layout](runs/layout.png)

## Targets and results

Figures come from run r07 (`runs/r07-closure-eco.rst`): RTL at commit a856a2a, flow at commit 1dfb5f3 for the base
database, judged by a whole sign-off run of the configuration at commit b05b6e1 with the feed points of the committed
`signoff/power_sources.toml` (unchanged since run r06). Timing is sign-off's, on the extracted layout with propagated
clocks, the worst over both modes. The project's own checks ran on the same database. `runs/signoff.csv` holds the
figures recorded by the sign-off run of the ECO stage's database (attempt 3 in the run record), which is not A0: it
left 19 nets unrouted. A0 is the base database (`A0_VARIANT=base`) until an ECO database is signed off.

| Target | Limit | Measured (r07 base) | From |
|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns) | setup slack -18.5 ps at SS (62 endpoints), +103.4 ps at TT | sign-off `slack` |
| Scan shift clock | 100 MHz | setup +573.1 ps at SS | sign-off `slack` |
| Index loop slack | at least 60 ps at SS | 195.9 ps | `make timing-final` |
| Hold | no negative slack | -0.5 ps at FF (1 endpoint); `scan_in[5]` now +3.5 ps | sign-off `slack` |
| Descriptor throughput | `desc + allowed_stall` at least 1,000 per kcycle | 975.34 + 24.66 = 1,000.0 | sign-off `goals` |
| Queue events | 1,000 per kcycle | 1,000 | sign-off `goals` |
| Verdict latency | at most 13 cycles | 12 | sign-off `goals` |
| Coverage | 90% of lines and branches | 99.5% and 98.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants` |
| Cells | about 50,000 (sign-off: at most 150,000 synthesized) | 65,433 synthesized | sign-off `size` |
| Outline | 3:2, die at most 32,125 um2 | die 219.51 x 146.34 um (32,123 um2), core 217.35 x 144.18 um | sign-off `placement`, `goals` |
| Starting utilization | 52% | 52.16% placed, 54.20% final with taps | `make check-utilization` |
| SLVT share | at most 35% of cells | 9.89% final, 15.34% synthesized | `make check-slvt` |
| Insertion delay, skew | 350 ps, 80 ps at SS | 354.8 ps latest at a bank macro (flops 351.8 ps, mean 324.2 ps), 60.4 ps | `make check-clock-tree` |
| Port registers | within 30 ps of the mean arrival | 1,530 registers, worst -23.5 ps | `make check-clock-tree`, sign-off `clocks` |
| Clock slew | 60 ps at TT | 75.2 ps (34 pins over, two gated leaves and one leaf of 40 registers) | sign-off `clocks` |
| Signal slew | 0.32 ns at SS | 0.364 ns (24 pins over, worst a scan output buffer) | sign-off `electrical` |
| Spare cells | at least 1,000 spread over the core, 32 scan flops | 1,130 gates and 32 scan flops, 113 ties, in every open tile; flops on leaves and chains | `make check-spares` |
| Scan chains | 8 in `clk`, 1 in `hclk` | 8 of 1,236 flops, 1 of 84, shifted through on the final netlist | `make scan-shift` |
| Static IR drop | 2% per rail | sign-off: VDD 1.82%, VSS 2.06% (pending, `tool:`); `flow/ir.tcl`: 1.27% VDD, 1.31% VSS | sign-off `ir`, `make check-ir` |
| Routing | no marker | none | sign-off `routing` |
| Power | | 218.1 mW at the workload (195.1 mW of it macros) | sign-off `power` |

![routed layout of run r07 with its clock trunk (blue) and tree (red)](runs/layout.png)

![ground drop of run r07 at sign-off, over the bank array](runs/ir_vss.png)

## Status

A0 is not signed off. The base database of run r07 ended SIGNOFF FAIL: 23 checks passed; clocks failed on the clock
slew at TT; slack, electrical and ir were open; routing and record failed only on a pending row that r07 closed and
on figures recorded from run r06. The ECO stage (`make eco`, flow variant `eco`) ran three times on it (see the run
record): moving late clock leaves higher made the tree later everywhere and was taken out; the third attempt fixed
the clock slew leaves and the hold miss and cut the slew misses from 24 pins to 6, but its repair timed new and
changed nets without parasitics, so sign-off still read setup -19.0 ps at 61 endpoints, and the incremental global
route had removed the wires of 19 nets whose pins a repair swapped, which the stage did not route. Its sign-off run
also found 53 routing-rule markers (end-of-line and corner spacing) between rerouted nets and the nets held as fixed
wiring, which the router had not reported. The stage now routes every net left without wires; it has not run again.

RTL freeze: the RTL is frozen at commit a856a2a. From then on, an RTL change needs a reason from a report, a review or
a failing test, written in its commit. B1's RTL change lives as a patch in `eco/b1` and never touches `rtl/`.

Closed: the specification and interface, the design review with its cases, the reference model, the RTL of every unit
at full size with 23 macros, `LIMITERS` = 512 and 22 clock gates, the testbench (12 runs), the constraints of both
modes, and the flow from synthesis to GDS in a fixed outline: constants tied at their loads, scan replacement and
stitching with buffered scan inputs, spare cells in every tile, the clock trunk and tree with balanced gates and macro
clock pins, global routing with no overflow, detailed routing with no marker, fill and GDS. Sign-off of run r07's base
database passes lock, placement, size, design, structure, bench, grid, equiv, crossings, coverage, parasitics, corners,
macros, lvs, power, gatesim, constrained, exceptions, sdc, drc, rtl, mutants and goals, and routing apart from the
stale row. The own checks of utilization, SLVT share, spares, static drop (`flow/ir.tcl`), scan shift and the
four-state reset pass, and each rejects its bad input. Against run r06, the M4 markers at the way macros, the spare
tile without a group, the port registers (now within 23.5 ps) and the hold miss at `scan_in[5]` are closed.

Open in A0:

- Static IR drop: sign-off reads 2.06% on VSS at the upper bank row after the third grid and floorplan design, while
  `flow/ir.tcl` with the specification's macro powers reads 1.27% and 1.31%. Sign-off adds the configuration's macro
  power to the fakeram views' own internal power, so it counts more than the specification's budget. The item is a
  `tool:` row in `signoff/pending`, and `make check-ir` (in `make own-checks` and `make signoff`) stands in for it.
- Clock tree: latest arrival 354.8 ps against 350 on the base database (own check). An ECO that fed the 48 late
  leaves from one level higher made the routed tree later everywhere (399.1 ps, skew 98.7 ps), so the ECO no longer
  moves leaves, and the item is open.
- Base database misses left for the ECO stage: clock slew 75.2 ps at TT on 34 pins behind three leaves; setup
  -18.5 ps at 62 endpoints; hold -0.5 ps at one; 24 signal pins over the slew limit. The ECO stage needs a timing
  pass on its routed and extracted result before it can close setup and slew (see the run record).
- Hold buffers: 4,768 at the tree (1,601 on scan-shift endpoints, 330 on macro inputs, 2,837 functional).
- Mutant survivors of the sign-off runs, listed as weaknesses of the testbench: the clock inverted at the gate of
  a counter (`u_regs.g_counter[6]`), which shows only when a read takes its response in the cycle of a count; a
  constant address bit of the lookup's pending-allocation table, not reached by bursts of new keys in one set; a
  timer-shifter term for shifts above 23, which cannot be reached because `TIMER_SHIFT` stores 23 for any larger
  value; and the command path's reset, not reached by a core reset at each of 24 offsets after a register write.

B1, the metal-only revision from spare cells, is planned, reviewed and scripted, and its change script has run through
to a routed database on run r06's A0, but B1 is not built from the A0 that ships, nor signed off. Its plan is in the
specification (*B1 revision*) and the interface (*Revisions A0 and B1*), and a fresh review of it gave design review
rows R16 to R25, each fixed in the plan. `eco/b1` holds the RTL, model and testbench changes. The patched testbench
passes 16 of 16 runs on the patched RTL and fails its 21 new cases on A0's RTL (`make b1-bench-a0`). `flow/b1.tcl`
takes the 8 gates of the cut limit and the 12 gates and spare flop of the drop flag from the nearest free spares,
checks that no cell is added, removed, moved or resized, and routes the changed nets on M2 to M7 in a scratch session
in which every other net is held as fixed wiring (`flow/route_scratch.tcl`); the routed wires are written back into the
database read from A0 (`flow/scratch_wires.tcl`). On run r06's database this routed the 53 changed nets and 63 nets
crossing the reconnected cells with no marker left, and every changed path met its timing at SS and FF (index loop
241.2 ps of setup slack). The script's own comparison then reported the wires of 12,756 other nets as changed: the
extractor writes every net's wires anew in its own order (the same metal as other segments; `extract_parasitics` on
A0's database alone re-encoded 73,293 nets), and the script now reads A0's wires after one extraction too. `signoff/ganga_cce_b1.toml` freezes placement, base layers, clock tree, pins and
outline from A0's final database and has not run. Release 1.0 is not made. The XOR check (`scripts/xor_gds.py`) fails
A0's GDS with one M1 shape moved (`make xor-bad`, 493 differing shapes) and passes A0 against itself. `make views`
built run r06's hand-off views; `doc/integration.rst` gives the integration notes.

`make signoff` (best with `make -k`) rebuilds both revisions from the sources, runs the own checks, both whole sign-off
runs and the XOR. From a build folder with its synthesis, run r07 took 2 h 44 min of flow at 10 threads (2 h 1 min of
it detailed routing), and the base sign-off run 42 minutes at 8 jobs beside other runs.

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
| `make a0` | A0's final database, of the variant `A0_VARIANT` (`base`, the default, or `eco`) |
| `make signoff` | both revisions to GDS, the own checks, both whole sign-off runs and the XOR; `make -k signoff` runs every part whatever fails |
| `make signoff-a0`, `make signoff-b1`, `make own-checks` | the parts of `make signoff` |
| `make layout-checks`, `make scan-shift`, `make reset-sim` | the own checks of utilization, SLVT share, spare cells, clock tree, static drop (`make check-ir`), scan shift and reset; each has a `-bad` target that passes only when the check rejects its bad input |
| `make b1-src`, `make b1-bench`, `make b1-bench-a0`, `make b1-synth` | B1's patched sources in `build/b1/src`, its testbench on them, the same testbench on A0's RTL (which must fail the new cases), and the patched RTL's synthesis |
| `make b1`, `make b1-dry-run`, `make b1-dry-run-bad` | B1 from A0's final database by `flow/b1.tcl`, finished to GDS as the flow variant `b1`; the script's choices without routing; its frozen check on a bad edit |
| `make xor`, `make xor-bad` | B1's GDS against A0's, layer by layer; the check on A0 with one M1 shape moved |
| `make views` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of a variant (`VARIANT=base`, the default, `eco` or `b1`) in `build/views` |
| `make power-sources` | the bump model's feed points for sign-off, from the final database |
| `make timing`, `make ir`, `make picture` | timing, static IR estimate and picture of the placed database |
| `make timing-final` | setup at SS on the final database with its SPEF, with the index loop |
| `make layout-picture`, `make ir-picture` | `runs/layout.png` from A0's final layout, and `runs/ir_vss.png` from the last sign-off run's ground drop |

Every stage is keyed on the content of its inputs and rebuilt when they change. Builds go to `build/`. A sign-off run
reads A0 from the flow variant `base`; the ECO stage's with `-D variant=eco`.
