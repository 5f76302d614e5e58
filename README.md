# Beryl-BTB

Beryl-BTB is the split branch target buffer of one core's front end. Each cycle it predicts where one of
the core's two hardware threads fetches next, and it learns branches from lines passing on the fill bus,
from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It holds an
unconditional table (2,048 entries in 8 x fakeram_256x64), a conditional table (1,024 entries in
4 x fakeregfile_128x64) and a return table (128 entries in 2 x fakeram7_64x28), two circular return
stacks, an AXI4-Lite control port, an IEEE 1149.1 TAP and a March C- memory BIST. It is one flat level,
`beryl_btb`, in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

![layout](doc/images/layout.png)

The final database of run route-10, 208 x 140 um, with the standard cells coloured by unit and the supply
grid and fill left out. The eight 256x64 and four 128x64 macros stand in two rows along the north and south
edges, with the two 64x28 macros in the west corners, and the logic fills the band between the rows
(runs/route-10.rst). A cell that the netlist names without a unit takes the unit of most of its loads.

## Targets and results

Figures come from run route-10: `make signoff` on a clean checkout of commit a1989c3, on the outline fixed
at RTL freeze, which rebuilt the block from the RTL through a whole detailed route, the ECO stage and the
GDS, ran the whole `signoff run signoff/beryl_btb.toml --record` in every mode (main figures in
runs/signoff.csv, which that command writes) and the project's own checks (runs/route-10.rst). The block
is not signed off: the verdict was SIGNOFF FAIL, and the misses that stand are listed in signoff/pending.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative, every mode | +4.7 ps at SS in func, capture and mbist, +37.2 ps in shift | route-10 sign-off |
| hold | not negative at SS, TT and FF | +10.3 ps at SS, +5.0 ps at TT and +0.7 ps at FF, every mode | route-10 sign-off |
| clock skew at port registers | within 5% of the period (58.8 ps) or 30 ps of the mean | missed: 61.0 ps at SS, 50 of 1,019 port registers over the bar in func, the earliest of the prediction port at 324.3 ps against a mean of 385.3 ps | route-10 sign-off |
| macro clock pins | clocked with their registers | 5.9 ps before to 27.7 ps after the register mean at SS | route-10, own clock report |
| clock slew | at most 60 ps | 54.0 ps | route-10 sign-off |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | route-10 sign-off, bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | route-10 sign-off, bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | route-10 sign-off, bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | route-10 sign-off, bench workload |
| fetch request to prediction | five cycles | five, checked on every request of the redirect run | bench redirect |
| instances | about 50,000 | 54,625 cells and 14 macros; the tree and global routing inserted 3,135 hold buffers | route-10 |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | the frozen RTL's cells with scan flops and its macros (14,558 um2) fill 52.8% of the core fixed at freeze, 203.364 x 135.54 um, which the flow uses; 57.6% after routing | runs/rtl-freeze.rst, route-10 |
| SLVT share | at most 25% of cells | 19.2% | route-10, own layout figures |
| static IR drop | at most 3% per rail | own check: 2.91% on VDD, 1.81% on VSS at 1.25 times the workload (extracted parasitics); sign-off: 2.43% | route-10 |
| scan chains | 16, lengths within one flop | 693 to 694 flops; the scan shift simulation of the final netlist passes every chain and leaves the 14 macros unchanged | route-10, own checks |
| reset | no control output unknown after reset | the four-state reset simulation passes, TCK stopped with trst_n asserted included | route-10, own checks |
| constraints by mode | budgets, derates and exceptions of the specification | sdc, constrained and exceptions pass every item in all four modes | route-10 sign-off |
| MBIST on the routed netlist | every macro passes | passes on the final netlist from every start | route-10 sign-off, gate simulation |
| routing, DRC and LVS | clean | routing and LVS pass, and DRC passes on the 66 of 330 windows that the command drew | route-10 sign-off |
| slew | at most 0.32 ns | three pins over at SS, 0.324 ns at worst, on the buffers of one BIST-mux net whose AO21x2 driver is already SLVT | route-10 sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 caught and 20 of 20 in control logic, with one more of each proved equivalent | route-10 sign-off |
| coverage | 90% of lines and branches from RTL freeze | 99.1% of lines, 98.8% of branches | route-10 sign-off |


## Status

Closed: the trial netlist. The specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the full RTL, the testbench, the constraints of the four
modes and the flow through placement are in. The placed design meets 1.176 ns at SS within the 5% that
placement allows, RAS_DEPTH is fixed at 12, and every high finding of both design reviews has its bench
check, all passing. The four cases of the second review are fixed in the design: the fill bus carries the
requesting thread in bit 555 and the prefetch request carries pf_req_thread, the walk owns every P0 cycle,
observation flops capture the macro inputs in test mode and scan_en blocks macro writes, and the
prediction queues hold six entries.

Open: the block is not signed off. `make signoff` runs from a clean checkout to its end in under three
hours on this machine (route-8 and route-10), the flow repeated route-7 exactly up to global routing, and
the router leaves no violation. On route-10, on the outline fixed at RTL freeze, setup and hold are met in every mode
at SS, TT and FF. Routing, DRC, LVS, equivalence, structure, crossings, placement, macros, the supply grid,
power, IR drop, constraints, coverage, mutants and the bench pass, and so do the project's scan shift,
reset and layout checks and the own IR check. Three checks miss. The clocks check fails on port skew at
SS, 61.0 ps against 58.8, because the mean arrival rose by 16 ps from route-8 while the earliest port
registers did not; its cause has not been traced. Three pins of one BIST-mux net miss the slew limit by up
to 4 ps. The gate simulation of the final netlist passes every run, MBIST included, except the bench's
review-R3 check (see below). Route-8, on the trial outline, missed hold at the input port registers,
because the flow's constraints counted port delays from a register behind a clock gate that later took
four delay buffers; commit a1989c3 reads them after those buffers, and route-10 meets hold. Route-7 ended
in detailed routing when its machine was shut down (runs/route-7.rst).

The RTL is frozen with its area and outline in runs/rtl-freeze.rst, and the flow uses that outline from
commit b70092e on. The floorplan's IR estimate loads the cells with the plan's 80 mW for the block less
the macros' 33.6 mW, rather than 80 mW on top of the macros, and reads 3.00% on VDD there; the own check
on the routed block reads 2.91%. The size bar of the locked limits, which plans 100,000 cells where the
requirements plan about 50,000 instances, and the instance count stand in signoff/pending.

Known weaknesses:

- A mutant of the MBIST controller (`state == IDLE` with a bit stuck), drawn at commit 2c66615, survives the
  bench: it only moves the rise of the MBIST busy bit by one cycle, which the specification leaves free.
  The draw of the frozen RTL catches all of its mutants.
- The third phase of the random run (`+test=mixed`) is checked against the program image only, not
  against the exact table model, because the traffic task resets the exact mode.
- The reference model does not model MBIST or the TAP, and it compares prediction order, the fixed
  pipeline timing and register reads, not the predecoder's latency or the cycle of each install.
- The bench's review-R3 check (macro contents survive a scan shift) expects the flops to keep their state
  through the shift, which holds only in the RTL, so it fails on every scanned netlist, the final one
  included. It stays in the bench. The project's scan shift simulation checks the property on the netlist
  instead: it loads every macro, shifts all chains and compares every word, and counts enabled macro clock
  edges (passing on the final database of route-10, failing on a copy with one macro's enables tied high).
- A whole detailed route takes about 1 h 20 min on 14 threads of this machine (16 CPU hours, up to 32 GB),
  most of it in the first three passes, which reroute every window of the die; route-4 took 4 h 13 min on
  a slower machine. On a window of the block the supply grid took about half of the router's time
  (runs/route-3.rst). A reroute after an ECO costs nearly as much, so the ECO stage repairs only by
  threshold-voltage swaps; repair with new cells (ECO_REROUTE=1) has been tried on a window only.
- The ECO stage repairs slew only by a faster flavour of the driver. A miss that SLVT does not cure, or
  whose driver has less than 40 ps of hold slack, stays until a route repairs it with new cells.
- The clock trees and global routing needed 3,135 hold buffers in route-10, against 1,648 in route-8,
  whose flow missed the port hold paths, which takes the instance count 9% over the plan with RAS_DEPTH already at its floor.
- The own IR check keeps only 0.09 points of margin on VDD on the frozen outline (2.91%), worst at a macro
  supply pin of the north row.
- The stitch orders each chain through whole clock-gate groups, and a step between two groups can be long:
  in route-8 a hop of 121 um left one scan input 10 ps over the slew limit. Long hops are not buffered.
- The SRAM timing rests on the typical-only macro views, so figures on paths through the macros are
  estimates.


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
| `signoff run signoff/beryl_btb.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/test` | the test command (`make test`): lock, design, every bench run, coverage, the mutants and the planted macro fault; the throughput goals are judged with the locked die-area goal in the whole run, which alone has the layout |
| `make model` | the reference model against the RTL on three seeds |
| `make synth`, `make floorplan`, `make place` | the flow up to a placed database in build/flow |
| `make cts`, `make route`, `make eco`, `make gds` | the flow on from placement to the clock trees, the routed database, the timing ECO on it and the GDS; `ROUTE_LAST_PASS=N` ends detailed routing after pass N, `ECO=0` leaves the ECO stage out and `ECO_REROUTE=1` lets it add cells and route them |
| `make signoff` | the flow to GDS, the whole `signoff run` with `--record` into runs/signoff.csv, and the own checks and own IR check on the final database; it fails if any of them fails |
| `make own-checks`, `make own-checks-selftest` | scan shift simulation through every chain, four-state reset check and layout figures, and each of them on its bad input |
| `make own-ir`, `make own-ir-selftest` | static IR drop from gate-level activity of the workload and MBIST runs at 1.25 times the heavier, and the check on a limit it cannot meet and on a power file that lacks an instance |
| `make check-power-sources`, `make check-power-sources-test` | the bump feed points of the floorplan against signoff/power_sources.toml, and the check on a changed copy |
| `make handoff`, `make handoff-check-test` | the integration views in build/handoff, checked against the RTL's ports, and the check on a broken copy |
| `make ci` | what CI runs (`.ci/run`): the test command, the model, the flow through placement, the layout check and its bad inputs, `signoff run --early` on the placed database and the feed-point check |

build/ should be a link to a folder outside the checkout, so that a fresh checkout starts empty.

## Hand-off views

`make handoff` writes the integration views into build/handoff from the routed database, its GDS and its
extracted SPEF, and then checks them against the RTL's ports. They were last built and checked from the database
of route-10 (`make handoff handoff-check-test`, 8 min), whose port delays count from the register nearest
the mean clock arrival.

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
