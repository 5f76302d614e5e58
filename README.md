# Beryl-BTB

Beryl-BTB is the split branch target buffer of one core's front end. Each cycle it predicts where one of
the core's two hardware threads fetches next, and it learns branches from lines passing on the fill bus,
from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It holds an
unconditional table (2,048 entries in 8 x fakeram_256x64), a conditional table (1,024 entries in
4 x fakeregfile_128x64) and a return table (128 entries in 2 x fakeram7_64x28), two circular return
stacks, an AXI4-Lite control port, an IEEE 1149.1 TAP and a March C- memory BIST. It is one flat level,
`beryl_btb`, in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

![placement](doc/images/placement.png)

Placement of run place-4 (commit 1f2aa8b, as CI builds it), 213 x 143 um. The two macro rows (dark) face their pin
channels, and standard cells are coloured by unit: issue and P0 red, P2 select orange, P3 target yellow,
prediction queues purple, return stacks violet, NRU bits blue, predecoder light green, fill register dark
green (the band across the middle), install queue and engine teal, update unit dark blue, prefetch queue
olive, AXI, TAP and MBIST pink.

## Targets and results

Bench figures come from the test command in a clean checkout at commit da25456, placement figures from
runs place-4 (commit 1f2aa8b) and place-5 (commit da25456, the flow of CI), and clock-tree and routing figures from runs cts-2 and route-1 (commit abff6fa);
the records are in runs/. No run has reached a routed database yet, so none of these figures is signed
off. Placement figures use estimated parasitics and ideal clocks, tree-stage figures estimated parasitics
with propagated clocks, and the IR figure is the project's own check on the placed database.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative | +1.9 ps after placement of the frozen RTL; on the RTL before it, -7.1 ps after placement, -4.4 ps after the clock tree and -28.2 ps after global routing | place-5; place-4, cts-2, route-1 |
| clock skew at port registers | within 5% of the period (58.8 ps) or 30 ps of the mean | one register 85.6 ps off at SS, the gated head of chain 3 (since moved to an ungated flop) | cts-2 |
| macro clock pins | clocked with their registers | -2.4 to 28.3 ps from the register mean at SS | cts-2 |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| fetch request to prediction | five cycles | five, checked on every request of the redirect run | bench redirect |
| instances | about 50,000 | 48,565 placed cells and 14 macros after placement, 57,554 after the clock tree with 5,979 hold buffers | place-4, cts-2 |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | the frozen RTL's cells with scan flops and its macros (14,558 um2) fill 52.8% of the core fixed at freeze, 203.364 x 135.54 um; the flow still uses the trial core (50.2%), because the floorplan IR estimate of the frozen one reads 3.12% on VDD | runs/rtl-freeze.rst |
| SLVT share | at most 25% of cells | 21.7% after placement, 18.3% after the clock tree | place-4, cts-2 |
| static IR drop | at most 3% per rail | 2.06% on VSS, 1.78% on VDD at 1.25 times the workload (estimated parasitics) | own IR check on the placed database that cts-2 started from |
| scan chains | 16, lengths within one flop | 693 to 694 flops | place-4, cts-2 |
| constraints by mode | budgets, derates and exceptions of the specification | early sign-off passes sdc (40 of 40), constrained (33 of 33) and exceptions (3 of 3) in all four modes | early run of CI on the placed database |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 caught and 20 of 20 in control logic, with one more of each draw proved equivalent | test command |
| MBIST on the routed netlist | every macro passes | passes on the RTL and on the tree-stage netlist (gate simulation of sign-off); no routed netlist yet | bench mbist, cts-2 |
| coverage | 90% of lines and branches from RTL freeze | 99.1% of lines, 98.8% of branches | test command |


## Status

Closed: the trial netlist. The specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the full RTL, the testbench, the constraints of the four
modes and the flow through placement are in. The placed design meets 1.176 ns at SS within the 5% that
placement allows, RAS_DEPTH is fixed at 12, and every high finding of both design reviews has its bench
check, all passing. The four cases of the second review are fixed in the design: the fill bus carries the
requesting thread in bit 555 and the prefetch request carries pf_req_thread, the walk owns every P0 cycle,
observation flops capture the macro inputs in test mode and scan_en blocks macro writes, and the
prediction queues hold six entries.

Open: the block is not signed off, and the first full pass has not reached a routed database. The flow
to GDS, `make signoff`, the hand-off views and the own IR check are in the repository, and the clock
trees are designed (runs/cts-2.rst): the macros are clocked within 30 ps of their registers, axi_clk
reaches the mean of clk within 17 ps, and setup misses by 4.4 ps after the tree. Global routing had no
overflow and missed setup by 28.2 ps, but detailed routing took 1 h 47 min for its first pass and was
stopped in its second (runs/route-1.rst), so no GDS and no whole `signoff run` exist yet. Global routing
now keeps M2 and M3 freer for the next run, which has not been tried. On the tree-stage netlist sign-off
proved equivalence and passed structure and crossings. Its rtl check found registers renamed and
constant bits removed by synthesis, which the RTL now avoids (the check passes on a floorplan netlist of
the changed RTL), and its gate simulation fails the bench's review-R3 check (see below). The RTL is frozen with its area and outline in runs/rtl-freeze.rst, but the flow
keeps the trial outline until the IR estimate of the frozen one, 3.12% on VDD, is brought within 3%. Every check of `signoff` that needs the routed level stands in signoff/pending
with its best figure, as does the size bar of the locked limits, which plans 100,000 cells where the
requirements plan about 50,000 instances, and the instance count, 57,554 after the tree.

Known weaknesses:

- A mutant of the MBIST controller (`state == IDLE` with a bit stuck), drawn at commit 2c66615, survives the
  bench: it only moves the rise of the MBIST busy bit by one cycle, which the specification leaves free.
  The draw of the frozen RTL catches all of its mutants.
- The third phase of the random run (`+test=mixed`) is checked against the program image only, not
  against the exact table model, because the traffic task resets the exact mode.
- The reference model does not model MBIST or the TAP, and it compares prediction order, the fixed
  pipeline timing and register reads, not the predecoder's latency or the cycle of each install.
- The bench's review-R3 check (macro contents survive a scan shift) expects the flops to keep their state
  through the shift, which holds only in the RTL, so it fails on every scanned netlist. It stays in the
  bench; a check of the same property on the netlist, through the chains, is still to be written.
- The IR figure comes from the project's own check on the placed database with estimated parasitics and
  ideal clocks, so the clock tree's power is missing from it.
- The clock tree needed 5,979 hold buffers, mostly on scan paths between flops of different branches,
  which takes the instance count 15% over the plan with RAS_DEPTH already at its floor.
- Detailed routing needs about 25 GB and took 1 h 47 min for its first pass on 8 threads.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `btb_pkg.sv` first |
| tb/ | the self-checking testbench and the behavioural models of the three macros |
| model/ | the Python reference model and its comparison with the RTL |
| constraints/ | SDC by mode (func, shift, capture, mbist), in ps, and the parts they share |
| flow/ | OpenROAD-flow-scripts configuration, hooks and the floorplan generator |
| scripts/ | the project's own checks and report scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification (plan, interface) and the design review |
| runs/ | the table of flow runs and a record of each run that decided something |
| tests/ | bad inputs for the project's own checks, the model's harness and the bench's planted fault |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts with OpenROAD,
Yosys with read_slang, Verilator 5 and Icarus Verilog 13, Python 3.11, and the ASAP7 kit of
OpenROAD-flow-scripts. Only SIGNOFF PASS from `signoff` signs the block off.

## Commands

| command | what it does |
|---|---|
| `signoff run signoff/beryl_btb.toml --only lock,design,bench,goals,coverage,mutants,faults --out build/signoff/test` | the test command (`make test`): lock, design, every bench run, the throughput goals, coverage, the mutants and the planted macro fault |
| `make model` | the reference model against the RTL on three seeds |
| `make synth`, `make floorplan`, `make place` | the flow up to a placed database in build/flow |
| `make cts`, `make route`, `make gds` | the flow on from placement to the clock trees, the routed database and the GDS |
| `make signoff` | the flow to GDS, the whole `signoff run` with `--record` into runs/signoff.csv, and the own checks and own IR check on the final database; it fails if any of them fails |
| `make own-checks`, `make own-checks-selftest` | scan shift simulation through every chain, four-state reset check and layout figures, and each of them on its bad input |
| `make own-ir`, `make own-ir-selftest` | static IR drop from gate-level activity of the workload and MBIST runs at 1.25 times the heavier, and the check on a limit it cannot meet and on a power file that lacks an instance |
| `make check-power-sources`, `make check-power-sources-test` | the bump feed points of the floorplan against signoff/power_sources.toml, and the check on a changed copy |
| `make handoff`, `make handoff-check-test` | the integration views in build/handoff, checked against the RTL's ports, and the check on a broken copy |
| `make ci` | what CI runs (`.ci/run`): the test command, the model, the flow through placement, the layout check and its bad inputs, `signoff run --early` on the placed database and the feed-point check |

build/ should be a link to a folder outside the checkout, so that a fresh checkout starts empty.

## Hand-off views

`make handoff` writes the integration views into build/handoff from the routed database, its GDS and its
extracted SPEF, and then checks them against the RTL's ports.

| file | contents |
|---|---|
| beryl_btb.gds | the final layout; the SRAM macros are empty cells, because the PDK has no layout for them |
| beryl_btb.lef | abstract with every routing layer obstructed over the block, signal pins on M4 to M7, and VDD and VSS on the M9 straps |
| beryl_btb.v, beryl_btb_pg.v | the final netlist, without and with supply ports and physical cells |
| beryl_btb.spef | extracted parasitics |
| beryl_btb_slow.lib, beryl_btb_fast.lib, beryl_btb_typical.lib | timing model per corner (SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C) under the functional constraints |
| beryl_btb_func.sdc, _shift.sdc, _capture.sdc, _mbist.sdc | the constraints of each mode as timed on the built tree, in ps and fF |

Each timing model is written with only its own corner loaded, because the model generator merges the
arrivals of every loaded corner. Clock ports carry no driving cell in the models, so that the integrator's
clock driver is not counted twice. Port delays refer to a register clock pin near the mean clock arrival,
so they apply only to the delivered netlist. The SRAM timing rests on the typical-only macro view with a
10% derate, so figures that depend on it are estimates.
