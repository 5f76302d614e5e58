# Beryl-BTB

Beryl-BTB is the split branch target buffer of one core's front end. Each cycle it predicts where one of
the core's two hardware threads fetches next, and it learns branches from lines passing on the fill bus,
from resolved branches and from lines that it prefetches ahead of predicted calls and returns. It holds an
unconditional table (2,048 entries in 8 x fakeram_256x64), a conditional table (1,024 entries in
4 x fakeregfile_128x64) and a return table (128 entries in 2 x fakeram7_64x28), two circular return
stacks, an AXI4-Lite control port, an IEEE 1149.1 TAP and a March C- memory BIST. It is one flat level,
`beryl_btb`, in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

![layout](doc/images/layout.png)

The final database of route-15, the run of record, 208 x 140 um, with the standard cells coloured by unit and the supply
grid and fill left out. The eight 256x64 and four 128x64 macros stand in two rows along the north and south
edges, with the two 64x28 macros in the west corners, and the logic fills the band between the rows. A
cell that the netlist names without a unit takes the unit of most of its loads.

## Targets and results

Figures come from route-15, the run of record: `make signoff` on a clean checkout of commit 46531fc, in
the workspace that holds the locked limits, with its build folder primed with the databases of route-14
through detailed routing (`make signoff` of 299a1c3 from scratch, whose stages up to routing 46531fc
leaves unchanged). Make ran the ECO stage, the GDS, the whole `signoff run signoff/beryl_btb.toml
--record` in every mode (main figures in runs/signoff.csv, which that command writes) and the project's
own checks (runs/route-14.rst). The verdict is SIGNOFF PASS at beryl_btb, the only level: 29 checks pass, and frozen, antenna, rebuilt, levels and record do not apply. The pending list is empty.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative, every mode | +5.5 ps at SS in func, capture and mbist, +18.9 ps in shift | route-15 sign-off |
| hold | not negative at SS, TT and FF | +9.6 ps at SS, +7.2 ps at TT and +3.0 ps at FF, every mode | route-15 sign-off |
| clock skew at port registers | within 5% of the period (58.8 ps) or 30 ps of the mean | 31.8 ps at SS, 25.0 ps at TT and 21.2 ps at FF, no port register over the bar; the earliest is u_select.cond_data[180] at 357.9 ps against a mean of 389.7 ps at SS | route-15 sign-off |
| macro clock pins | clocked with their registers | 18.4 ps before to 23.7 ps after the register mean at SS | route-15, own clock report |
| clock slew | at most 60 ps | 53.1 ps at TT | route-15 sign-off |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | route-15 sign-off, bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | route-15 sign-off, bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | route-15 sign-off, bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | route-15 sign-off, bench workload |
| fetch request to prediction | five cycles | five, checked on every request of the redirect run | bench redirect |
| die area | at most 29,047 um2 (outline fixed at RTL freeze) | 29,047 um2, 207.684 x 139.86 um | route-15 sign-off |
| instances | about 50,000 | 55,212 cells and 14 macros, the planned size as corrected in the specification's Size section; 2,535 hold buffers | route-15, size breakdown |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | 52.8% of the core fixed at freeze (runs/rtl-freeze.rst); 57.8% after routing | route-15, own layout figures |
| SLVT share | at most 25% of cells | 19.1% (10,533 of 55,212 cells) | route-15, own layout figures |
| static IR drop | at most 3% per rail | own check: 1.93% on VDD, 1.86% on VSS at 1.25 times the workload (extracted parasitics); sign-off: 1.81% on VDD, 1.80% on VSS | route-15 |
| scan chains | 16, lengths within one flop | 693 to 694 flops; the scan shift simulation of the final netlist passes every chain and leaves the 14 macros unchanged | route-15, own checks |
| reset | no control output unknown after reset | the four-state reset simulation passes on the RTL and the final netlist, 788 samples each with no finding | route-15, own checks |
| constraints by mode | budgets, derates and exceptions of the specification | sdc, constrained and exceptions pass every item in all four modes | route-15 sign-off |
| MBIST and review checks on the routed netlist | every macro passes | gate simulation passes all 24 runs on the synthesized and final netlists, MBIST and review-R3 included | route-15 sign-off |
| routing, DRC and LVS | clean | routing and LVS pass, and DRC passes on the windows that the command drew (59 of 294) | route-15 sign-off |
| slew | at most 0.32 ns | no pin over at any corner; worst 0.309 ns at SS and 0.317 ns at FF, on _53470_/A1 | route-15 sign-off |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 caught and 20 of 20 in control logic, with one more of each proved equivalent | route-15 sign-off |
| coverage | 90% of lines and branches from RTL freeze | 99.1% of lines, 98.8% of branches | route-15 sign-off |

## Status

Closed: the trial netlist, the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model, the full RTL, the testbench, the constraints of the four
modes and the whole flow to GDS. RAS_DEPTH is fixed at 12, and every high finding of both design reviews
has its bench check, all passing. Of the second review's four cases, the fill bus carries the requesting
thread in bit 555 and the prefetch request carries pf_req_thread, the walk owns every P0 cycle, scan_en
blocks macro writes, and the prediction queues hold six entries.

Closed with route-15: the block is signed off. SIGNOFF PASS comes with the project's scan shift
simulation, four-state reset check, layout figures and own IR check passing on the final database. The
misses of route-10 were each fixed at their cause. Port skew (61.0 ps at SS) came from gated groups that
the tree builder clocked early, among them the 112 output registers of the prediction port; the tree
stage now delays such gates toward the free registers, and the furthest port register sits 31.8 ps from
the mean (runs/cts-4.rst). The slew misses sat on BIST muxes that synthesis had merged across both macro
rows; each macro input now has its own mux, and slew is repaired 15% under the limit at placement. The
bench's review-R3 check now judges the macros themselves, so it holds on the RTL and the scanned netlists
alike and fails on a netlist whose macro enables are not held low in shift (runs/route-14.rst). The
memories have M5 straps of their own, which took the own IR check from 2.91% to 1.93% on VDD, and the
planned size in the specification is corrected from the run of record. Route-14, the whole run from
scratch, missed by two endpoints that its ECO stage left (0.03 ps of setup, 2.9 ps of hold on a scan hop);
the ECO stage now slows a register on a hold path without cells and allows more rounds, and route-15 ran
it again on route-14's routed database.

`make signoff` from scratch took 2 h 56 min on this machine (route-14: 15 cores, 48 GB, 14 threads for
routing and sign-off), of which detailed routing took 1 h 28 min and sign-off 26 min; route-15, from the
routed database, took 50 min 11 s.

Open:

- The 162 observation flops that the design review asks for are in the RTL and the synthesized netlist
  but not in the layout. They drive nothing until the chains are stitched, so the floorplan's dead logic
  removal takes them. Kept and clocked by clk, their at-speed capture paths through the parity trees cost
  the macro input paths their setup margin (runs/cts-5.rst). A design change is needed.

Known weaknesses:

- A mutant of the MBIST controller (`state == IDLE` with a bit stuck), drawn at commit 2c66615, survives the
  bench: it only moves the rise of the MBIST busy bit by one cycle, which the specification leaves free.
  The draw of the frozen RTL catches all of its mutants.
- The third phase of the random run (`+test=mixed`) is checked against the program image only, not
  against the exact table model, because the traffic task resets the exact mode.
- The reference model does not model MBIST or the TAP, and it compares prediction order, the fixed
  pipeline timing and register reads, not the predecoder's latency or the cycle of each install.
- The bench's review-R3 check counts macro writes and compares the macro contents through a shift; it does
  not see a read enable left high in shift, which the project's scan shift simulation checks.
- Sign-off's power figure counts each macro twice, its Liberty power and the specification's full-rate
  figure on top, so the power and IR figures of sign-off are high. The own IR check loads the macros with
  the specification's figure only.
- A whole detailed route takes about 1 h 20 min to 1 h 30 min on 14 threads of this machine (16 CPU hours,
  up to 32 GB). A reroute after an ECO costs nearly as much, so the ECO stage repairs only by
  threshold-voltage swaps; repair with new cells (ECO_REROUTE=1) has been tried on a window only.
- The ECO stage repairs slew only by a faster flavour of the driver. A miss that SLVT does not cure, or
  whose driver has less than 40 ps of hold slack, stays until a route repairs it with new cells.
- The 16 install-queue clock gates still need four delay buffers each for their short enables, which puts
  their 1,488 registers 80 to 100 ps after the mean; the enables' logic was not restructured.
- The stitch orders each chain through whole clock-gate groups, and a step between two groups can be long.
  Long hops are not buffered; route-15 has no slew miss on them.
- The SRAM timing rests on the typical-only macro views, so figures on paths through the macros are
  estimates.

## Release 1.0

Release 1.0 is the block as built by route-15 from commit 46531fc. It holds the RTL, the testbench and
reference model, the constraints of the four modes, the flow that rebuilds the block with `make signoff`,
the sign-off configuration with the locked limits and an empty pending list, the specification, the
integration notes (doc/integration.rst) with the TAP and MBIST register map in the interface
specification, and the run records. The hand-off views (GDS, LEF, Liberty at SS, TT and FF, the netlist
with and without supplies, SPEF, the SDC of each mode and the chain definition) are built from the final
database by `make handoff` and are not committed. The release run of sign-off on route-15's database, `signoff run signoff/beryl_btb.toml --release`, gave SIGNOFF PASS at beryl_btb with the release bars: 30 checks pass (record among them), and frozen, antenna, rebuilt and levels do not apply. What is closed, what is open and the known
weaknesses are listed under Status. `make signoff` from scratch took 2 h 56 min on a machine of 15 cores
and 48 GB (route-14), and from the routed database 50 min (route-15).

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
extracted SPEF, and then checks them against the RTL's ports. They were last built and checked from the final
database of route-15, the run of record (`make handoff handoff-check-test`, 8 min 22 s, every view checked). The integration
notes (doc/integration.rst) list them with the run and commit that built them. Nothing built is committed.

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
