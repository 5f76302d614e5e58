# Beryl-BTB

Beryl-BTB is the split branch target buffer of one core's front end. Each cycle it predicts where one of
the core's two hardware threads fetches next, and it learns branches from lines passing on the fill bus,
from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It holds an
unconditional table (2,048 entries in 8 x fakeram_256x64), a conditional table (1,024 entries in
4 x fakeregfile_128x64) and a return table (128 entries in 2 x fakeram7_64x28), two circular return
stacks, an AXI4-Lite control port, an IEEE 1149.1 TAP and a March C- memory BIST. It is one flat level,
`beryl_btb`, in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

![placement](doc/images/placement.png)

Placement of the frozen RTL with the flow of commit 7260fcf (run cts-3, as CI builds it), 213 x 143 um.
The two macro rows (dark) face their pin channels, and standard cells are coloured by unit: issue and P0
red, P2 select orange, P3 target yellow, prediction queues purple, return stacks violet, NRU bits blue,
predecoder light green, fill register dark green (the band across the middle), install queue and engine
teal, update unit dark blue, prefetch queue olive, AXI, TAP and MBIST pink.

## Targets and results

Bench figures come from the test command in a clean checkout at commit da25456, placement figures from
runs place-5 (commit da25456) and cts-3 (commit 7260fcf, the flow of CI), and tree and routing figures
from runs route-2 (commit 520b3ec) and cts-3; the records are in runs/. No run has reached a routed
database yet, so none of these figures is signed off. Placement figures use estimated parasitics and
ideal clocks, tree-stage figures estimated parasitics with propagated clocks, global-route figures
global-route parasitics, and the IR figure is the project's own check on the placed database of cts-2.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative | -5.2 ps after placement, -13.9 ps after the clock tree and -16.1 ps after global routing, at three clock-gate enables (cts-3); route-2 read -41.9 ps after global routing | cts-3, route-2 |
| clock skew at port registers | within 5% of the period (58.8 ps) or 30 ps of the mean | every port register within 24.3 ps of the clk mean at SS (cts-3); in route-2, 112 prediction port registers up to 69.8 ps off, behind a delayed clock gate | cts-3, route-2 |
| macro clock pins | clocked with their registers | 4.7 to 26.6 ps from the register mean at SS | cts-3 |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| fetch request to prediction | five cycles | five, checked on every request of the redirect run | bench redirect |
| instances | about 50,000 | 48,415 placed cells and 14 macros after placement, 54,535 after the clock tree with 3,111 hold buffers (cts-3); 57,569 after global routing in route-2, with 6,194 hold buffers | cts-3, route-2 |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | the frozen RTL's cells with scan flops and its macros (14,558 um2) fill 52.8% of the core fixed at freeze, 203.364 x 135.54 um; the flow still uses the trial core (50.2%), because the floorplan IR estimate of the frozen one reads 3.12% on VDD | runs/rtl-freeze.rst |
| SLVT share | at most 25% of cells | 19.2% after the clock tree | cts-3 |
| static IR drop | at most 3% per rail | 2.06% on VSS, 1.78% on VDD at 1.25 times the workload (estimated parasitics) | own IR check on the placed database that cts-2 started from |
| scan chains | 16, lengths within one flop | 693 to 694 flops, 486 steps between clock branches; the scan shift simulation of the placed netlist passes every chain and leaves the 14 macros unchanged | cts-3 |
| constraints by mode | budgets, derates and exceptions of the specification | early sign-off passes sdc (40 of 40), constrained (33 of 33) and exceptions (3 of 3) in all four modes | early run of CI on the placed database |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 caught and 20 of 20 in control logic, with one more of each draw proved equivalent | test command |
| MBIST on the routed netlist | every macro passes | passes on the RTL and on the tree-stage netlist of cts-2 (gate simulation of sign-off); no routed netlist yet | bench mbist, cts-2 |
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

Open: the block is not signed off, and no pass has reached a routed database, so no GDS and no whole
`signoff run` exist yet. The flow to GDS, `make signoff`, the hand-off views and the own IR check are in
the repository. route-2 took the frozen RTL through the clock trees and global routing without overflow
(-41.9 ps at SS), but the first pass of detailed routing took 13 CPU hours and the run was stopped in the
second (runs/route-2.rst). Its hold repair had placed 5,963 of the platform's barred HB4xp67 delay cells,
because the chains stepped between clock branches 7,786 times. The flow now stitches the chains by
clock-gate group and repairs hold with buffers, and leaves undelayed the clock gates of port registers:
in cts-3 (runs/cts-3.rst) the tree needed 3,111 buffers and no delay cell, missed setup by 13.9 ps, and
kept every port register within 24.3 ps of the clk mean, and global routing had no overflow and missed
setup by 16.1 ps. Detailed routing of that database has not been run. On the tree-stage netlist of cts-2, sign-off proved equivalence and passed structure and crossings,
and its gate simulation fails only the bench's review-R3 check (see below). The RTL is frozen with its
area and outline in runs/rtl-freeze.rst, but the flow keeps the trial outline until the IR estimate of
the frozen one, 3.12% on VDD, is brought within 3%. Every check of `signoff` that needs the routed level
stands in signoff/pending with its best figure, as do the size bar of the locked limits, which plans
100,000 cells where the requirements plan about 50,000 instances, and the instance count.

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
  bench. The project's scan shift simulation checks the property on the netlist instead: it loads every
  macro, shifts all chains and compares every word, and counts enabled macro clock edges (passing on the
  placed database of cts-3, failing on a copy with one macro's enables tied high).
- The IR figure comes from the project's own check on the placed database with estimated parasitics and
  ideal clocks, so the clock tree's power is missing from it.
- The clock tree of cts-3 needed 3,111 hold buffers, which takes the instance count 9% over the plan with
  RAS_DEPTH already at its floor.
- Detailed routing needed up to 30 GB, and its first pass 13 CPU hours, with the HB delay cells in the
  database. Without them (cts-3) the router did about a third less work up to 30% of its first pass, so
  a whole detailed route still takes hours, and the rest of its load has not been traced.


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
| `make cts`, `make route`, `make eco`, `make gds` | the flow on from placement to the clock trees, the routed database, the timing ECO on it and the GDS; `ROUTE_LAST_PASS=N` ends detailed routing after pass N and `ECO=0` leaves the ECO stage out |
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
| beryl_btb_chains.json | the 16 scan chains traced from the scan ports of the final database: ends, length, clock runs, lockup latches and flops in shift order |

Each timing model is written with only its own corner loaded, because the model generator merges the
arrivals of every loaded corner. Clock ports carry no driving cell in the models, so that the integrator's
clock driver is not counted twice. Port delays refer to a register clock pin near the mean clock arrival,
so they apply only to the delivered netlist. The SRAM timing rests on the typical-only macro view with a
10% derate, so figures that depend on it are estimates.
