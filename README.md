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

Figures of the trial netlist. Bench figures come from the test command at commit 2c66615; layout
figures from run place-4 (commit 1f2aa8b, the flow of CI; records in runs/). Placement figures use estimated parasitics
and ideal clocks, and the IR figure is the project's own estimate on the floorplan, so none of them is
signed off.

| target | requirement | measured | run |
|---|---|---|---|
| clock at SS (0.63 V, 100 C) | 1.176 ns, setup slack not negative | -7.1 ps worst setup slack after placement (5% of the period is -59 ps) | place-4 |
| lookups, two threads | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| lookups, one thread | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| bubbles per taken prediction (x100) | at most 200 | 200 | bench workload |
| fill lines predecoded | at least 1,000 per 1,000 cycles | 1,000 | bench workload |
| fetch request to prediction | five cycles | five, checked on every request of the redirect run | bench redirect |
| instances | about 50,000 | 48,565 placed cells and 14 macros; about 52,200 predicted after routing | place-4 |
| RAS_DEPTH | 12 to 24, nearest the planned size | 12 | place-2 |
| utilization at RTL freeze | 53% | 51.9% after placement | place-4 |
| SLVT share | at most 25% of cells | 21.7% | place-4 |
| static IR drop | at most 3% per rail | 2.82% on VSS, 2.26% on VDD (estimate) | place-4, own IR script |
| scan chains | 16, lengths within one flop | 693 to 694 flops | place-4 |
| constraints by mode | budgets, derates and exceptions of the specification | early sign-off passes sdc (40 of 40), constrained (33 of 33) and exceptions (3 of 3) in all four modes | early run of CI on the placed database |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 caught, and the control-logic draw passes | test command |
| MBIST on the routed netlist | every macro passes | passes on the RTL (bench mbist); no routed netlist yet | bench mbist |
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

Open: the block is not signed off. A first clock tree missed setup by 170 ps with 218 ps of skew on clk
(runs/cts-1.rst), and no routing or GDS has been made yet, so every layout, timing, deck and netlist
check of `signoff` stands in signoff/pending with its best figure. Coverage is
already measured in CI. The size bar of the locked limits plans 100,000 cells where the requirements plan
about 50,000 instances; it is listed as pending too.

Known weaknesses:

- One mutant survives the bench (`state == IDLE` in the MBIST controller with a bit stuck): it only moves
  the rise of the MBIST busy bit by one cycle, which the specification leaves free.
- The third phase of the random run (`+test=mixed`) is checked against the program image only, not
  against the exact table model, because the traffic task resets the exact mode.
- The reference model does not model MBIST or the TAP, and it compares prediction order, the fixed
  pipeline timing and register reads, not the predecoder's latency or the cycle of each install.
- The IR figure is an estimate of the project's own script on the floorplan with 80 mW spread over the
  cells; it leaves 0.18% to the 3% limit on VSS.
- The instance count is predicted at about 52,200 after routing, about 2,200 above the plan, with
  RAS_DEPTH already at its floor.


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
| `make own-checks`, `make own-checks-selftest` | scan shift simulation through every chain, four-state reset check and layout figures, and each of them on its bad input |
| `make ci` | what CI runs (`.ci/run`): the test command, the model, the flow through placement, the layout check and its bad inputs, and `signoff run --early` on the placed database |

build/ should be a link to a folder outside the checkout, so that a fresh checkout starts empty.
